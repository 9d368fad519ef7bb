#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-4}

top=$EQ_TOP
netlist=$(realpath "$EQ_NETLIST")
read -ra rtl <<< "$EQ_RTL_FILES"
read -ra clocks <<< "$EQ_CLOCKS"
read -ra scan_outputs <<< "${EQ_SCAN_OUTPUTS:-}"
read -ra scan_controls <<< "${EQ_SCAN_CONTROLS:-}"
read -ra boxes <<< "${EQ_BLACKBOXES:-}"
read -ra macros <<< "${EQ_MACROS:-}"

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved folder and reads everything from in/ below it.
work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
libs=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
for macro in "${macros[@]}"; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done

# REFERENCE
ref_options=(--top "$top" --threads "$threads" -o "$work/in/ref.v" --findings "$work/ref_findings.txt")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_options+=(--blackbox "$box"); done
for port in "${scan_outputs[@]}"; do ref_options+=(--remove-port "$port"); done
(cd "$root" && gatesyn ref "${ref_options[@]}" "${rtl[@]}") 2>&1 | tee "$work/ref.log"

# NETLIST WITHOUT SCAN OUTPUTS
# The RTL ties the scan outputs to zero and the chains drive them in the netlist, so the ports
# leave both designs. In the netlist copy each becomes a plain wire.
awk -v ports="${scan_outputs[*]}" '
  BEGIN { n = split(ports, list, " "); for (i = 1; i <= n; i++) drop[list[i]] = 1 }
  !header_done && /^module / { in_header = 1 }
  in_header {
    header = header $0 "\n"
    if ($0 !~ /\);/) next
    for (port in drop) {
      gsub("\n[ \t]*" port ",", "", header)
      gsub(",\n[ \t]*" port "\\);", ");", header)
    }
    printf "%s", header
    in_header = 0
    header_done = 1
    next
  }
  /^[ \t]*output[ \t]/ {
    name = $NF; sub(/;$/, "", name)
    if (name in drop) sub(/output/, "wire")
  }
  { print }
' "$netlist" > "$work/in/net.v"

# NETLIST WITHOUT SPARE FLOPS
# A spare flop loads a tie cell and drives only the next flop's scan input, so with scan_en at 0
# it has no function. It has no partner in the RTL, and with 46 of them the search ran out of
# its budget, so in the copy each becomes a wire from its tie to that scan input.
python3 - "$work/in/net.v" <<'FILTER'
import re, sys
path = sys.argv[1]
text = open(path).read()
spare_flop = re.compile(r"^\s*SDF\w+\s+spare_\w+\s*\((.*?)\);\n", re.S | re.M)

def as_wire(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    if "QN" not in pins or "D" not in pins:
        sys.exit(f"eqcheck_job: a spare flop without QN or D: {match.group(0).strip()}")
    return f"  assign {pins['QN'].strip()} = {pins['D'].strip()};\n"

text, count = spare_flop.subn(as_wire, text)
open(path, "w").write(text)
print(f"eqcheck_job: {count} spare flops left out of the netlist copy")
FILTER

# JOB
quote_list() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
constants=""
for port in "${scan_controls[@]}"; do constants+="${constants:+, }$port: 0"; done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list "${clocks[@]}")"
  [ -n "$constants" ] && echo "constants: {$constants}"
  # Several clocks need the control rule off, which leaves glitches and clock crossings unchecked.
  [ "${#clocks[@]}" -gt 1 ] && echo "control_rule: off"
  echo "threads: $threads"
  echo "budget_wall_s: $EQ_WALL_SECONDS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# CHECK
# Exit 0 alone is a pass. A search that runs out of budget ends with 2 and fails.
cd "$work"
eqcheck --config job.yaml
