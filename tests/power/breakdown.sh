#!/usr/bin/env bash
# Usage: tests/power/breakdown.sh BUILD [OUT] [STEP ...]
# Steps: clocks (register clock pins with every clock running), idle, workload (the self-check)
# and signoff (the sign-off tables); all four by default.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: tests/power/breakdown.sh BUILD [OUT] [STEP ...]"
  exit 2
fi
build=$(cd "$1" && pwd)
out=${2:-$root/build/power}
mkdir -p "$out/tables"
out=$(cd "$out" && pwd)
shift $(( $# < 2 ? $# : 2 ))
steps=("$@")
[ ${#steps[@]} -gt 0 ] || steps=(clocks idle workload signoff)

classify() {
  python3 "$root/scripts/power_breakdown.py" --build "$build" --limits "$root/signoff/srb_partition.limits.toml" "$@"
}

signoff_mw() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"])' \
    "$build/signoff/$1/report.json"
}

# The top's own cells on the sign-off workload: its total less four partitions.
own_mw() {
  python3 -c 'import sys; print(float(sys.argv[1]) - 4 * float(sys.argv[2]))' "$(signoff_mw srb_top)" "$(signoff_mw srb_partition)"
}

# Per-instance power of one level from a dump of the given scope.
dump_power() {
  local level=$1 run=$2 vcd=$3 scope=$4
  local dir=$out/$level/$run
  mkdir -p "$dir"
  python3 "$root/scripts/vcd_pins.py" --netlist "$build/$level/6_final.v" --vcd "$vcd" \
    --scope "$scope" --out "$dir/pins.vcd" --held "$dir/held.tsv"
  POWER_BUILD=$build POWER_LEVEL=$level POWER_VCD=$dir/pins.vcd POWER_HELD=$dir/held.tsv POWER_SCOPE=power \
    POWER_OUT=$dir sta -no_init -no_splash -exit "$root/scripts/power_instances.tcl" > "$dir/power.log" 2>&1 || {
    grep -E 'POWER|Error' "$dir/power.log" | tail -5
    echo "breakdown: power of the $run run of $level failed, see $dir/power.log"
    exit 1
  }
  grep -E '^POWER (SPEF|HELD|UNANNOTATED)' "$dir/power.log"
}

# Gate-level activity, then the per-instance power of it.
activity_power() {
  local level=$1 run=$2
  local dir=$out/$level/$run
  "$root/tests/power/gate_activity.sh" --build "$build" --level "$level" --run "$run" --out "$dir"
  dump_power "$level" "$run" "$dir/activity.vcd" "$(cat "$dir/scope.txt")"
}

for step in "${steps[@]}"; do
  case $step in
    signoff)
      # The register clock pins are taken from the own workload run, or else from the run with
      # every clock pin toggling, which counts the gated registers as always enabled.
      for level in srb_partition srb_top; do
        pins=()
        for run in workload clocks; do
          if [ -s "$out/$level/$run/clock_pins.tsv" ]; then
            pins=(--clock-pins "$out/$level/$run/clock_pins.tsv")
            echo "breakdown: $level register clock pins from the $run run"
            break
          fi
        done
        partition=()
        [ $level = srb_top ] && partition=(--partition "$out/tables/srb_partition_workload.json")
        classify --level $level --table "$build/signoff/$level/power/instances.tsv" "${pins[@]}" "${partition[@]}" \
          --label "workload, sign-off table" --reference-mw "$(signoff_mw $level)" \
          --out "$out/tables/${level}_workload"
      done
      ;;
    clocks)
      for level in srb_partition srb_top; do
        mkdir -p "$out/$level/clocks"
        POWER_CLOCKS_ONLY=1 POWER_BUILD=$build POWER_LEVEL=$level POWER_OUT=$out/$level/clocks \
          sta -no_init -no_splash -exit "$root/scripts/power_instances.tcl" > "$out/$level/clocks/power.log" 2>&1 || {
          grep -E 'POWER|Error' "$out/$level/clocks/power.log" | tail -5
          echo "breakdown: clock-pin run of $level failed"
          exit 1
        }
      done
      ;;
    idle)
      # One gate-level run of the whole chip carries both levels' nets.
      "$root/tests/power/gate_activity.sh" --build "$build" --level srb_top --run idle --out "$out/idle"
      dump_power srb_partition idle "$out/idle/activity.vcd" srb_power_idle_tb.dut.u_partition0
      classify --level srb_partition --table "$out/srb_partition/idle/instances.tsv" \
        --clock-pins "$out/srb_partition/idle/clock_pins.tsv" --label idle --out "$out/tables/srb_partition_idle"
      dump_power srb_top idle "$out/idle/activity.vcd" srb_power_idle_tb.dut
      classify --level srb_top --table "$out/srb_top/idle/instances.tsv" \
        --clock-pins "$out/srb_top/idle/clock_pins.tsv" --partition "$out/tables/srb_partition_idle.json" \
        --label idle --out "$out/tables/srb_top_idle"
      ;;
    workload)
      # The same script on a workload run of the top's netlist around RTL partitions must land
      # within 2 % of the sign-off check's figure for the top's own cells.
      activity_power srb_top workload
      classify --level srb_top --table "$out/srb_top/workload/instances.tsv" \
        --clock-pins "$out/srb_top/workload/clock_pins.tsv" --label "workload, own run" \
        --own-only --reference-mw "$(own_mw)" --out "$out/tables/srb_top_workload_own"
      ;;
    *) echo "breakdown: unknown step $step"; exit 2 ;;
  esac
done
