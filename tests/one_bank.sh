#!/usr/bin/env bash
# Usage: tests/one_bank.sh [--rtl DIR] [--tb DIR] [--build DIR] ["+test=NAME" ...]
# Runs the testbench on a copy of the RTL with BANKS set to 1 in srb_pkg. Run entries given here
# are added to the list below.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
tb_dir=$root/tb
build=$root/build/one_bank
extra=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --tb) tb_dir=$(cd "$2" && pwd); shift 2 ;;
    --build) mkdir -p "$2"; build=$(cd "$2" && pwd); shift 2 ;;
    +*) extra+=("$1"); shift ;;
    *) echo "one_bank: unknown argument $1" >&2; exit 2 ;;
  esac
done

rm -rf "$build/rtl"
mkdir -p "$build/rtl"
cp "$rtl_dir"/*.sv "$build/rtl/"
sed -i -E 's/(localparam[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*)[0-9]+/\11/' "$build/rtl/srb_pkg.sv"
if ! grep -Eq 'localparam[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*1;' "$build/rtl/srb_pkg.sv"; then
  echo "one_bank: could not set BANKS to 1 in srb_pkg.sv"
  exit 1
fi

# The workload run is left out because its rate and bank figures assume two banks.
"$root/tools/bench.sh" --rtl "$build/rtl" --tb "$tb_dir" --build "$build" \
  "+test=random_traffic +seed=3" "+test=back_to_back" "+test=queued_rounds" \
  "+test=single_cell_egress" "+test=egress_backpressure" "+test=egress_capacity" "+test=error_counts" \
  "+test=register_access" "+test=core_reset" "+test=apb_reset" ${extra[@]+"${extra[@]}"}
