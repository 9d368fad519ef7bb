#!/usr/bin/env bash
# Usage: tools/bench.sh [--rtl DIR] [--tb DIR] [--design FILE] [--build DIR] [--period NS] [--gates | --new-gates]
#                       ["+test=NAME +seed=N" ...]
# Without run entries, the runs of the design file (designs/srb_top.json) are used. With --gates the bench runs
# under tb/srb_gate_tb.sv, which checks every clock gate's enable in every cycle. --new-gates adds
# tests/gates/srb_gate_new_tb.sv around it, which also checks the gates of release 1.1.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
tb_dir=$root/tb
design=$root/designs/srb_top.json
build_dir=$root/build/bench
period=0.952
entries=()
gates=0
summaries=0

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --tb) tb_dir=$(cd "$2" && pwd); shift 2 ;;
    --design) design=$(realpath "$2"); shift 2 ;;
    --build) mkdir -p "$2"; build_dir=$(cd "$2" && pwd); shift 2 ;;
    --period) period=$2; shift 2 ;;
    --gates) gates=1; summaries=3; gate_benches=("srb_gate_tb.sv"); shift ;;
    --new-gates) gates=1; summaries=14; gate_benches=("srb_gate_tb.sv" "$root/tests/gates/srb_gate_new_tb.sv"); shift ;;
    *) entries+=("$1"); shift ;;
  esac
done

if [ ${#entries[@]} -eq 0 ]; then
  mapfile -t entries < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design")
fi
[ ${#entries[@]} -gt 0 ] || { echo "bench: no runs in $design" >&2; exit 2; }
if [ $gates -eq 1 ]; then
  gate_benches[0]=$tb_dir/${gate_benches[0]}
fi

mkdir -p "$build_dir"

# The standard-cell clock gate is modelled here because the kit ships it only as a
# gate-level model with a UDP latch. The reset bypass gate and the revision's tie cells come
# along with it.
cat > "$build_dir/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module AND2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module TIEHIx1_ASAP7_75t_R (output logic H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output logic L);
  assign L = 1'b0;
endmodule
MODEL

files=("$rtl_dir/srb_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = srb_pkg.sv ] || files+=("$file")
done
files+=("$tb_dir/srb_tb_pkg.sv" "$tb_dir/fakeram_256x128.sv" "$tb_dir/fakeregfile_128x64.sv"
        "$build_dir/icg_model.sv" "$tb_dir/srb_tb.sv")
top=srb_tb
if [ $gates -eq 1 ]; then
  files+=("${gate_benches[@]}")
  top=$(basename "${gate_benches[-1]}" .sv)
fi

verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module $top -Mdir "$build_dir/obj" -o srb_tb "${files[@]}" > "$build_dir/build.log" 2>&1 || {
  grep -E '%Error' "$build_dir/build.log" | head -30
  echo "bench build failed, see $build_dir/build.log"
  exit 1
}

status=0
for entry in "${entries[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log=$build_dir/$name.log
  start=$(date +%s.%N)
  run_options=()
  # A gate run goes on past a gate fault, so that the log also shows whether the bench saw it.
  if [ $gates -eq 1 ]; then
    run_options=(+verilator+error+limit+1000000)
  fi
  (cd "$root" && "$build_dir/obj/srb_tb" $entry +period_ns=$period "${run_options[@]}") > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $gates -eq 1 ]; then
    # The gate summary follows the verdict, and a gate fault is reported with %Error.
    last=$(grep -v -E "^- |^GATES " "$log" | tail -n 1)
    if grep -q "%Error" "$log"; then
      last="$(grep -m 1 "%Error" "$log") ($(grep -m 1 -E "^BENCH (PASS|FAIL)" "$log" || echo "no bench verdict"))"
    elif [ "$(grep -c "^GATES " "$log")" -ne $summaries ]; then
      last="no gate summary"
    fi
  fi
  printf '%-40s %6.1f s  %s\n' "$name" "$seconds" "$last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
