#!/usr/bin/env bash
# Usage: tests/power/gate_activity.sh --build DIR --level srb_partition|srb_top --run idle|workload
#          --out DIR [--cycles N] [--settle N] [--start ready|reset]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=
level=
run=
out=
cycles=
settle=0
start=

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$(cd "$2" && pwd); shift 2 ;;
    --level) level=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --out) mkdir -p "$2"; out=$(cd "$2" && pwd); shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --settle) settle=$2; shift 2 ;;
    --start) start=$2; shift 2 ;;
    *) echo "gate_activity: unknown argument $1"; exit 2 ;;
  esac
done

if [ -z "$build" ] || [ -z "$out" ]; then
  echo "gate_activity: --build and --out are required"
  exit 2
fi

case $run in
  idle) bench_top=srb_power_idle_tb; cycles=${cycles:-4000}; start=${start:-ready} ;;
  workload) bench_top=srb_tb; cycles=${cycles:-0}; start=${start:-reset} ;;
  *) echo "gate_activity: --run must be idle or workload"; exit 2 ;;
esac

case $level in
  srb_partition) scope=$bench_top.dut.u_partition0 ;;
  srb_top) scope=$bench_top.dut ;;
  *) echo "gate_activity: --level must be srb_partition or srb_top"; exit 2 ;;
esac

netlist=$build/$level/6_final.v
if [ ! -s "$netlist" ]; then
  echo "gate_activity: no routed netlist $netlist"
  exit 1
fi

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=$out/models
mkdir -p "$models"

# IDLE RUN IN ICARUS
# Every level is simulated from its routed netlist, so one run carries both levels' nets.
# Icarus keeps every net of a netlist scope, which Verilator folds into the inlined cells.
if [ "$run" = idle ]; then
  for flavour in R L SL; do
    model=$models/icarus_$flavour.v
    # Registers, latches and memories start at 0, because an X that nothing overwrites
    # in an idle run leaves its nets without activity.
    for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^(\s*)table\s*$/\1initial q = 1'"'"'b0;\n\1table/' "$file"
    done > "$model"
  done
  partition_netlist=$build/srb_partition/6_final.v
  top_netlist=$build/srb_top/6_final.v
  for file in "$partition_netlist" "$top_netlist"; do
    [ -s "$file" ] || { echo "gate_activity: no routed netlist $file"; exit 1; }
  done
  printf '`timescale 1ns/1ps\n' > "$models/timescale.v"
  iverilog -g2012 -s $bench_top -o "$out/bench.vvp" \
    -DPOWER_SCOPES="$bench_top.dut,$bench_top.dut.u_partition0" \
    "$models"/icarus_{R,L,SL}.v "$models/timescale.v" "$root/tests/power/sram_models.v" \
    "$partition_netlist" "$top_netlist" "$root/tests/power/window.sv" "$root/tests/power/idle_tb.sv" \
    > "$out/build.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$out/build.log" | head -20
    echo "gate_activity: build failed, see $out/build.log"
    exit 1
  }
  vvp -n "$out/bench.vvp" +period_ns=0.952 +power_vcd="$out/activity.vcd" +power_start=$start \
    +power_cycles=$cycles +power_settle=$settle > "$out/run.log" 2>&1 || true
  if ! grep -qx "IDLE PASS" "$out/run.log" || [ ! -s "$out/activity.vcd" ]; then
    grep -E 'FAIL|ERROR|error' "$out/run.log" | head -20 || true
    echo "gate_activity: idle run failed, see $out/run.log"
    exit 1
  fi
  echo "$scope" > "$out/scope.txt"
  grep -E '^(POWER WINDOW|IDLE READY)' "$out/run.log"
  echo "gate_activity: $out/activity.vcd, scope $scope"
  exit 0
fi

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells share their function, so the models
# are copied with the suffix changed. The clock gate's UDP latch is replaced by a latch that
# Verilator accepts.
for flavour in R L SL; do
  model=$models/cells_$flavour.v.new
  : > "$model"
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
    awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$file" |
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" >> "$model"
  done
  for gate in $(grep -oE '^module ICG[A-Za-z0-9]+_ASAP7_75t_R' "$cells"/asap7sc7p5t_SEQ_RVT_*.v | sed -E 's/.*module (ICG[A-Za-z0-9]+)_ASAP7_75t_R/\1/'); do
    cat >> "$model" <<MODEL
module ${gate}_ASAP7_75t_$flavour (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
  done
  # Kept unchanged where the content is the same, so that the bench is not built again.
  if cmp -s "$model" "${model%.new}"; then rm "$model"; else mv "$model" "${model%.new}"; fi
done

# SOURCES
files=("$root/rtl/srb_pkg.sv")
for file in "$root"/rtl/*.sv; do
  case $(basename "$file") in
    srb_pkg.sv|$level.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=("$root/tb/srb_tb_pkg.sv" "$netlist" "$models"/cells_{R,L,SL}.v "$root/tb/fakeram_256x128.sv" "$root/tb/fakeregfile_128x64.sv"
        "$root/tests/power/window.sv")
if [ "$run" = idle ]; then
  files+=("$root/tests/power/idle_tb.sv")
else
  files+=("$root/tb/srb_tb.sv" "$root/tests/power/bind_workload.sv")
fi

# The netlist and its cells' ports are traced, not the RTL around it. The netlist's own nets
# are mostly named _N_, which Verilator leaves out of the trace without --trace-underscore.
cat > "$out/trace.vlt.new" <<CONFIG
\`verilator_config
tracing_off -scope "$bench_top.*"
tracing_on -scope "$scope" -levels 2
CONFIG
if cmp -s "$out/trace.vlt.new" "$out/trace.vlt"; then rm "$out/trace.vlt.new"; else mv "$out/trace.vlt.new" "$out/trace.vlt"; fi

# BUILD
# The bench is built again only when one of its sources is newer than it.
if [ -x "$out/obj/bench" ] && [ -z "$(find "$out/trace.vlt" "${files[@]}" -newer "$out/obj/bench")" ]; then
  echo "gate_activity: bench up to date"
else
  verilator --binary --timing --trace --trace-underscore --x-initial unique --x-assign unique -j "${THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-UNOPTFLAT --timescale 1ns/1ps \
    --top-module $bench_top -Mdir "$out/obj" -o bench "$out/trace.vlt" "${files[@]}" > "$out/build.log" 2>&1 || {
    grep -E '%Error' "$out/build.log" | head -20
    echo "gate_activity: build failed, see $out/build.log"
    exit 1
  }
fi

# RUN
plusargs=(+verilator+rand+reset+2 +verilator+seed+1 +period_ns=0.952 +power_vcd="$out/activity.vcd"
          +power_start=$start +power_cycles=$cycles +power_settle=$settle)
[ "$run" = workload ] && plusargs+=(+test=workload +seed=1)
(cd "$root" && "$out/obj/bench" "${plusargs[@]}") > "$out/run.log" 2>&1 || true

verdict=$([ "$run" = idle ] && echo "IDLE PASS" || echo "BENCH PASS")
if ! grep -qx "$verdict" "$out/run.log" || grep -q '%Error' "$out/run.log" || [ ! -s "$out/activity.vcd" ]; then
  grep -E 'FAIL|ERROR|%Error' "$out/run.log" | head -20 || true
  echo "gate_activity: $run run failed, see $out/run.log"
  exit 1
fi
echo "$scope" > "$out/scope.txt"
grep '^POWER WINDOW' "$out/run.log"
echo "gate_activity: $out/activity.vcd, scope $scope"
