#!/usr/bin/env bash
# Usage: tests/gates/gate_faults.sh [--rtl DIR] [--build DIR] [--jobs N] [NAME ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$root/rtl
build_dir=$root/build/gate_faults
jobs=4
selected=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --build) mkdir -p "$2"; build_dir=$(cd "$2" && pwd); shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

mkdir -p "$build_dir"

# FAULTS
# Name, file, text of the enable, faulty text and the gate that must be reported, split at #.
# Each text must occur exactly once in its file, or the fault is not applied and the run fails.
faults=(
  "head_open#srb_ingress_port.sv#assign head_load = head_free && (skid_valid || valid);#assign head_load = 1'b1;#u_head_gate"
  "head_closed#srb_ingress_port.sv#assign head_load = head_free && (skid_valid || valid);#assign head_load = head_free && valid;#u_head_gate"
  "skid_open#srb_ingress_port.sv#assign skid_load = !head_free && !skid_valid && valid;#assign skid_load = 1'b1;#u_skid_gate"
  "skid_closed#srb_ingress_port.sv#assign skid_load = !head_free && !skid_valid && valid;#assign skid_load = 1'b0;#u_skid_gate"
  "crossbar_open#srb_ingress_xbar.sv#.enable    (|grant[partition]),#.enable    (1'b1),#u_out_gate"
  "crossbar_closed#srb_ingress_xbar.sv#.enable    (|grant[partition]),#.enable    (|grant[partition][2:0]),#u_out_gate"
  "in_beat_open#srb_top.sv#.enable  (xbar_in_valid[partition]),#.enable  (1'b1),#u_in_beat.u_clock_gate"
  "in_beat_closed#srb_top.sv#.enable  (xbar_in_valid[partition]),#.enable  (1'b0),#u_in_beat.u_clock_gate"
  "out_beat_open#srb_top.sv#.enable  (out_valid[partition]),#.enable  (1'b1),#u_out_beat.u_clock_gate"
  "out_beat_closed#srb_top.sv#.enable  (out_valid[partition]),#.enable  (1'b0),#u_out_beat.u_clock_gate"
  "egress_open#srb_egress_port.sv#.enable    (!rst_n || grant_q || egress_valid),#.enable    (1'b1),#u_egress_port.u_output_gate"
  "egress_closed#srb_egress_port.sv#.enable    (!rst_n || grant_q || egress_valid),#.enable    (!rst_n || grant_q),#u_egress_port.u_output_gate"
  "input_open#srb_partition.sv#.enable    (in_valid),#.enable    (1'b1),#u_input_gate"
  "input_closed#srb_partition.sv#.enable    (in_valid),#.enable    (1'b0),#u_input_gate"
  "beat_open#srb_partition.sv#.enable    (input_valid),#.enable    (1'b1),#u_beat_gate"
  "beat_closed#srb_partition.sv#.enable    (input_valid),#.enable    (1'b0),#u_beat_gate"
  "staging_open#srb_egress_stage.sv#.enable    (|load),#.enable    (1'b1),#u_staging_gate"
  "staging_closed#srb_egress_stage.sv#.enable    (|load),#.enable    (load[0]),#u_staging_gate"
  "queue_open#srb_egress_stage.sv#.enable    (take[q] || |arrive),#.enable    (1'b1),#u_queue_gate"
  "queue_closed#srb_egress_stage.sv#.enable    (take[q] || |arrive),#.enable    (|arrive),#u_queue_gate"
  "output_open#srb_egress_stage.sv#.enable    (!rst_n || select_port != out_port || loaded[select_port]),#.enable    (1'b1),#u_egress.u_output_gate"
  "output_closed#srb_egress_stage.sv#.enable    (!rst_n || select_port != out_port || loaded[select_port]),#.enable    (!rst_n || select_port != out_port),#u_egress.u_output_gate"
  "output_loaded_reset#srb_egress_stage.sv#loaded[q] <= 1'b1;#loaded[q] <= 1'b0;#u_egress.u_output_gate"

  # Gate-enable survivors of sign-off's mutants on the release 1.1 RTL, applied to every instance
  "mutant_partition_17#srb_bank.sv#assign active = read_a || read_b || align_valid ||#assign active = read_a || read_b || !align_valid ||#u_bank_gate"
  "mutant_partition_20#srb_egress_stage.sv#|| loaded[select_port]),#|| !loaded[select_port]),#u_egress.u_output_gate"
  "mutant_partition_90#srb_bank.sv#assign active = read_a || read_b#assign active = 1'b1 || read_a || read_b#u_bank_gate"
  "mutant_partition_94#srb_bank.sv#|| lead != '0;#|| 1'b1;#u_bank_gate"
  "mutant_partition_110_top_94#srb_partition.sv#.enable    (!reset_n || head_valid || candidate_valid[b] || bank_active),#.enable    (1'b0 || head_valid || candidate_valid[b] || bank_active),#u_bank_gate"
)


# Applies one fault to a fresh copy of the RTL, runs the gate check on it and prints one line.
run_fault() {
  local name=$1 file=$2 text=$3 faulty=$4 gate=$5
  local dir=$build_dir/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$rtl_dir"/*.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$file" "$text" "$faulty" <<'PATCH'
import sys
path, text, faulty = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{source.count(text)} occurrences of the enable text")
open(path, "w").write(source.replace(text, faulty))
PATCH
  then
    printf '%-22s NOT APPLIED\n' "$name"
    return 1
  fi

  THREADS=1 "$root/tools/bench.sh" --new-gates --rtl "$dir/rtl" --build "$dir" > "$dir/runs.txt" 2>&1 || true
  local first bench_pass caught
  first=$(grep -m 1 "%Error" "$dir/runs.txt" || true)
  bench_pass=$(grep -c "(BENCH PASS)" "$dir/runs.txt" || true)
  caught=$(grep -c "%Error.*clock gate [^ ]*$gate " "$dir/runs.txt" || true)
  if [ "$caught" -gt 0 ]; then
    printf '%-22s CAUGHT in %2d of 12 runs, bench passed %2d of them: %s\n' "$name" "$caught" "$bench_pass" \
      "${first#*%Error: }"
  else
    printf '%-22s MISSED: %s\n' "$name" "${first:-$(tail -n 1 "$dir/runs.txt")}"
    return 1
  fi
}

# RUNS
status=0
pids=()
for fault in "${faults[@]}"; do
  IFS='#' read -r name file text faulty gate <<< "$fault"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_fault "$name" "$file" "$text" "$faulty" "$gate" > "$build_dir/$name.result" 2>&1 &
  pids+=("$!:$name")
done

for entry in "${pids[@]}"; do
  wait "${entry%%:*}" || true
  result=$build_dir/${entry#*:}.result
  cat "$result" 2>/dev/null || printf '%-22s NO RESULT\n' "${entry#*:}"
  grep -q " CAUGHT " "$result" 2>/dev/null || status=1
done
exit $status
