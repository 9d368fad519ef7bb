#!/usr/bin/env bash
set -euo pipefail
netlist=$(realpath "$1")
chains=$(realpath "$2")
partition_chains=$(realpath "$3")
work=$4
seed=${5:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"
cd "$work"

# CELL MODELS FROM THE SLOW LIBERTY
# As for the partition's test: the kit's models time their flops through specify blocks only.
libs=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    source_lib=$platform/lib/NLDM/asap7sc7p5t_$group
    case $source_lib in
      *.gz) zcat "$source_lib" > "${group%.gz}" ;;
      *) cp "$source_lib" "$group" ;;
    esac
    libs+=("${group%.gz}")
  done
done
if [ ! -s cells.v ]; then
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir ${libs[*]}; write_verilog -noattr cells.v"
fi

# SHIFT SIMULATION
# The partitions are shift registers of their routed chains' lengths, which the partition's own
# test covers flop by flop.
cat > files.f <<FILES
cells.v
$root/scripts/scan/icg.v
$root/scripts/scan/partition_chains.sv
$netlist
$root/scripts/scan/scan_shift_top_tb.sv
FILES
poppy sim -f files.f --top scan_shift_top_tb --seed "$seed" +chains="$chains" +partition_chains="$partition_chains" \
  +seed="$seed"
