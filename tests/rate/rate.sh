#!/usr/bin/env bash
# Usage: tests/rate/rate.sh [--rtl DIR] [--build DIR] [--banks 2|1] [--orders NAME,...] [--seeds N]
#                           [--rounds N] [--details]
# An order is staggered, stride, one_apart, back_to_back, partition_pairs or random, optionally
# followed by :skewN (port p starts N * p cycles after port 0) or :address (banks numbered by
# cell[2:0] instead of partition first). Exit 0 when every order meets the target, 1 when one
# misses it, 2 when a run cannot be measured.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$root/rtl
build=$root/build/rate
banks_list=(2 1)
orders=(staggered stride one_apart back_to_back partition_pairs random
        staggered:skew1 stride:skew1 one_apart:skew1 back_to_back:skew1 partition_pairs:skew1
        back_to_back:address)
seeds=4
rounds=3000
details=0
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --build) mkdir -p "$2"; build=$(cd "$2" && pwd); shift 2 ;;
    --banks) banks_list=("$2"); shift 2 ;;
    --orders) IFS=, read -r -a orders <<< "$2"; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --rounds) rounds=$2; shift 2 ;;
    --details) details=1; shift ;;
    *) echo "rate: unknown argument $1" >&2; exit 2 ;;
  esac
done

names='staggered|stride|one_apart|back_to_back|partition_pairs|random'
for order in "${orders[@]}"; do
  if ! [[ $order =~ ^($names)(:skew[0-9]+|:address)*$ ]]; then
    echo "rate: unknown order $order" >&2
    exit 2
  fi
done
for banks in "${banks_list[@]}"; do
  [[ $banks == 1 || $banks == 2 ]] || { echo "rate: BANKS must be 1 or 2" >&2; exit 2; }
done

mkdir -p "$build"

# CELL MODELS
# The clock gate and the revision's tie cells exist only as library cells, so they are modelled
# here as in the testbench's runner.
cat > "$build/cells.sv" <<'MODEL'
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

# BUILDS
# One copy of the RTL per BANKS value, built side by side on half the threads each.
build_one() {
  local banks=$1
  local dir=$build/banks$banks
  rm -rf "$dir/rtl" "$dir/logs"
  mkdir -p "$dir/rtl" "$dir/logs"
  cp "$rtl_dir"/*.sv "$dir/rtl/"
  local pattern='localparam[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*'
  sed -i -E "s/($pattern)[0-9]+/\\1$banks/" "$dir/rtl/srb_pkg.sv"
  if ! grep -Eq "$pattern$banks;" "$dir/rtl/srb_pkg.sv"; then
    echo "could not set BANKS to $banks in srb_pkg.sv" > "$dir/build.log"
    return 1
  fi
  local files=("$dir/rtl/srb_pkg.sv")
  for file in "$dir"/rtl/*.sv; do
    [ "$(basename "$file")" = srb_pkg.sv ] || files+=("$file")
  done
  files+=("$root/tests/power/sram_models.v" "$build/cells.sv" "$root/tests/rate/rate_tb.sv")
  verilator --binary --timing -j "$2" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module rate_tb -Mdir "$dir/obj" -o rate_tb "${files[@]}" > "$dir/build.log" 2>&1
}

build_threads=$(( threads / ${#banks_list[@]} ))
[ "$build_threads" -ge 1 ] || build_threads=1
build_pids=()
for banks in "${banks_list[@]}"; do
  build_one "$banks" "$build_threads" &
  build_pids+=($!)
done
status=0
for index in "${!banks_list[@]}"; do
  if ! wait "${build_pids[$index]}"; then
    banks=${banks_list[$index]}
    grep -E '%Error|could not' "$build/banks$banks/build.log" | head -20 || true
    echo "rate: build for BANKS = $banks failed, see $build/banks$banks/build.log"
    status=2
  fi
done
[ $status -eq 0 ] || exit $status

# RUNS
# Every run is one simulator process, at most $threads at a time.
runs=()
for banks in "${banks_list[@]}"; do
  for order in "${orders[@]}"; do
    if [[ $order == random* ]]; then
      for seed in $(seq 1 "$seeds"); do
        runs+=("$banks $order $seed")
      done
    else
      runs+=("$banks $order 1")
    fi
  done
done

log_name() {
  echo "$build/banks$1/logs/${2//:/_}_seed$3.log"
}

run_one() {
  local banks=$1 order=$2 seed=$3
  local name=${order%%:*}
  local plusargs=("+order=$name" "+seed=$seed" "+rounds=$rounds")
  local modifiers modifier
  IFS=: read -r -a modifiers <<< "${order#"$name"}"
  for modifier in "${modifiers[@]}"; do
    case $modifier in
      skew*) plusargs+=("+skew=${modifier#skew}") ;;
      address) plusargs+=("+address_walk") ;;
    esac
  done
  local log
  log=$(log_name "$banks" "$order" "$seed")
  local code=0
  timeout 120 "$build/banks$banks/obj/rate_tb" "${plusargs[@]}" > "$log" 2>&1 || code=$?
  echo "EXIT $code" >> "$log"
}

for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  read -r banks order seed <<< "$run"
  run_one "$banks" "$order" "$seed" &
done
wait

# FIGURES
# A random order reports its slowest seed.
for banks in "${banks_list[@]}"; do
  if [ "$banks" = 2 ]; then target=17.00; else target=34.00; fi
  for order in "${orders[@]}"; do
    worst=
    problem=
    seed_list=1
    [[ $order == random* ]] && seed_list=$(seq 1 "$seeds")
    for seed in $seed_list; do
      log=$(log_name "$banks" "$order" "$seed")
      if [ ! -f "$log" ]; then
        problem="no log, seed $seed"
        break
      fi
      rate=$(sed -n 's/^RATE \([0-9][0-9]*\.[0-9][0-9]\)$/\1/p' "$log")
      if ! grep -q '^EXIT 0$' "$log"; then
        problem="simulator exit $(sed -n 's/^EXIT //p' "$log"), seed $seed"
      elif grep -q '%Error' "$log"; then
        problem="simulator error, seed $seed"
      elif ! grep -q '^BENCH PASS$' "$log"; then
        problem="$(grep -m 1 -E '^ERROR|^BENCH' "$log" || echo 'no verdict'), seed $seed"
      elif [ -z "$rate" ]; then
        problem="no rate in the log, seed $seed"
      fi
      if [ -n "$problem" ]; then
        break
      fi
      if [ -z "$worst" ] || awk -v a="$rate" -v b="$worst" 'BEGIN { exit !(a > b) }'; then
        worst=$rate
      fi
      if [ $details -eq 1 ]; then
        echo "  banks $banks order $order seed $seed: $rate"
        grep -E '^(PORT|PARTITION) ' "$log" | sed 's/^/    /'
      fi
    done
    if [ -n "$problem" ]; then
      echo "order $order banks $banks: not measured ($problem), see $log"
      status=2
      continue
    fi
    echo "order $order banks $banks: $worst cycles per eight cells (target $target)"
    if awk -v a="$worst" -v b="$target" 'BEGIN { exit !(a > b) }' && [ $status -eq 0 ]; then
      status=1
    fi
  done
done
exit $status
