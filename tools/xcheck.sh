#!/usr/bin/env bash
# Usage: tools/xcheck.sh [--rtl DIR] [--tb DIR] [--seed N] [--threads N]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
tb_dir=$root/tb
seed=1
threads=${THREADS:-4}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --tb) tb_dir=$(cd "$2" && pwd); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

# SOURCES
mapfile -t rtl_files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$root/designs/srb_top.json")
[ ${#rtl_files[@]} -gt 0 ] || { echo "xcheck: no RTL files in designs/srb_top.json" >&2; exit 2; }

files=()
for file in "${rtl_files[@]}"; do
  case $file in
    rtl/*) files+=("$rtl_dir/${file#rtl/}") ;;
    *) files+=("$root/$file") ;;
  esac
done
files+=("$tb_dir/srb_tb_pkg.sv" "$tb_dir/fakeram_256x128.sv" "$tb_dir/fakeregfile_128x64.sv"
        "$tb_dir/srb_xcheck_tb.sv")
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "xcheck: missing $file" >&2; exit 2; }
done

# CLOCK GATE CELL
# A model in tb/ is preferred. Otherwise the kit's own cell is read as a library, with its
# specify blocks off so that the delayed copies of its pins follow the pins.
cell_options=()
gate_model=$(grep -lE '^[[:space:]]*module[[:space:]]+ICGx1_ASAP7_75t_R\b' "$tb_dir"/*.sv "$tb_dir"/models/*.sv 2>/dev/null | head -n 1 || true)
if [ -n "$gate_model" ]; then
  files+=("$gate_model")
else
  kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -f "$kit_cells" ] || { echo "xcheck: no model of ICGx1_ASAP7_75t_R and no $kit_cells" >&2; exit 2; }
  cell_options=(-v "$kit_cells" -nospecify)
fi

# The reset synchronizers' bypass gate is a kit cell too.
simple_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
[ -f "$simple_cells" ] || { echo "xcheck: no model of AND2x2_ASAP7_75t_R in $simple_cells" >&2; exit 2; }
cell_options+=(-v "$simple_cells" -nospecify)

# SIMULATION
# Four-state from the start: no register initialization option is given.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
poppy sim --top srb_xcheck_tb --seed "$seed" --threads "$threads" --timescale 1ns/1ps --no-outside=files \
  "${files[@]}" "${cell_options[@]}" 2>&1 | tee "$log" || status=$?

summary=$(grep -E '^xcheck: [0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "xcheck: the simulation ended without a summary (exit $status)"
  exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
