#!/usr/bin/env bash
# Runs the testbench on a copy of the RTL with BANKS set to 1 in srb_pkg.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/one_bank

rm -rf "$build/rtl"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.sv "$build/rtl/"
sed -i -E 's/(localparam[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*)[0-9]+/\11/' "$build/rtl/srb_pkg.sv"
if ! grep -Eq 'localparam[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*1;' "$build/rtl/srb_pkg.sv"; then
  echo "one_bank: could not set BANKS to 1 in srb_pkg.sv"
  exit 1
fi

# The workload run is left out because its rate and bank figures assume two banks.
"$root/tools/bench.sh" --rtl "$build/rtl" --build "$build" \
  "+test=random_traffic +seed=3" "+test=back_to_back" "+test=queued_rounds" \
  "+test=single_cell_egress" "+test=egress_backpressure" "+test=egress_capacity" "+test=error_counts" \
  "+test=register_access" "+test=core_reset" "+test=apb_reset"
