#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# SETTINGS
threads=${THREADS:-4}
partition_jobs=${SIGNOFF_PARTITION_JOBS:-10}
top_jobs=${SIGNOFF_TOP_JOBS:-14}
signoff_args=${SIGNOFF_ARGS:-}
out=build/make_signoff

top_dir=build/srb_top
top_config=signoff/srb_top.toml
top_out=build/signoff/srb_top
summary=$out/summary.txt

# EMPTY BUILD FOLDER
# Every level is rebuilt from nothing, so whatever earlier work or a CI run left in build/ is removed
# first. A link to a folder elsewhere is kept and its folder emptied.
mkdir -p build
emptied=$(find -L build -mindepth 1 -maxdepth 1 | wc -l)
find -L build -mindepth 1 -maxdepth 1 -exec rm -rf {} +
if [ -n "$(ls -A build)" ]; then
  echo "make signoff: build/ could not be emptied"
  exit 2
fi
mkdir -p "$out"

commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
changes=$(git status --porcelain 2>/dev/null | grep -v '^?? build$' | wc -l)
started=$(date +%s)
{
  echo "make signoff on commit $commit ($changes uncommitted changes), started $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "threads $threads, partition sign-off -j $partition_jobs, top sign-off -j $top_jobs, arguments '$signoff_args'"
  echo "build/ emptied first ($emptied entries removed)"
} > "$out/header.txt"

# PARTS
# Each part leaves its log in build/make_signoff and one line in the results file. A sign-off part
# passes only on SIGNOFF PASS; OPEN and PARTIAL are misses.
results=$out/results.txt
: > "$results"

part() {
  local name=$1
  shift
  local log=$out/$name.log
  local begin=$(date +%s)
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=FAIL
  if [ $status -eq 0 ]; then
    verdict=PASS
  fi
  local last=$(grep -v '^\s*$' "$log" | tail -n 1 | cut -c1-160)
  printf '%-20s %-5s %6d s  %s\n' "$name" "$verdict" $(( $(date +%s) - begin )) "$last" >> "$results"
  return $status
}

skipped() {
  printf '%-20s %-5s %6d s  %s\n' "$1" FAIL 0 "not run: $2" >> "$results"
}

# RELEASE 1.2.1 ECO, BESIDE BOTH LEVELS' FLOWS
# Release 1.2.1's own tree builds its partition, release 1.2's base top and the ECO on it in
# build/release_1_2_1, which no other make here touches. The job's status is the build's.
(
  part build-eco make eco-release THREADS="$threads"
  status=$?
  if [ $status -eq 0 ]; then
    part eco-base-check make eco-release-base-check
    part eco-scan make eco-release-scan THREADS="$threads"
    part eco-flat-timing make eco-release-flat-timing THREADS="$threads"
  else
    for name in eco-base-check eco-scan eco-flat-timing; do
      skipped "$name" "the ECO did not build"
    done
  fi
  exit $status
) &
eco_job=$!

# PARTITION TO GDS AND VIEWS
if part build-partition make partition-final THREADS="$threads"; then

  # PARTITION SIGN-OFF, BESIDE THE TOP'S FLOW
  mkdir -p build/signoff
  ( part signoff-partition bash -c "set -o pipefail; signoff run -j $partition_jobs signoff/srb_partition.toml \
      --out build/signoff/srb_partition $signoff_args | tee build/signoff/srb_partition.log | tail -n 200 && \
      tail -n 1 build/signoff/srb_partition.log | grep -q '^SIGNOFF PASS '" ) &
  partition_signoff=$!

  part partition-clocks make partition-clock-report THREADS="$threads"
  part partition-scan make check-scan THREADS="$threads"

  # TOP TO GDS, VIEWS AND PROJECT CHECKS
  if part build-top make top-final THREADS="$threads"; then
    part floorplan make check-floorplan
    part spares make check-spares
    part top-scan make top-check-scan THREADS="$threads"
    part flat-timing make top-flat-timing THREADS="$threads"
    part top-clocks make top-clock-report THREADS="$threads"
    part bus-delays make top-bus-delays THREADS="$threads"
    part vt-share make vt-share VT_SHARE_NETLISTS="build/srb_partition/6_final.v $top_dir/6_final.v"
    part flow-gate make flow-gate
    part flow-gate-faults make flow-gate-faults THREADS="$threads"
    top_built=1
  else
    for name in floorplan spares top-scan flat-timing top-clocks bus-delays vt-share flow-gate flow-gate-faults; do
      skipped "$name" "the top did not build"
    done
    top_built=0
  fi
  part xcheck make xcheck THREADS="$threads"
  part gates make check-gates THREADS="$threads"
  part lockstep make lockstep THREADS="$threads"
  part one-bank make one-bank THREADS="$threads"
  part rate make rate THREADS="$threads"

  # HAND-OFF, BESIDE THE TOP'S SIGN-OFF
  # Its sessions take one core each and now check three corners, so they overlap the top's sign-off.
  # No other make runs until they end, because two makes in one build folder race on its stamps.
  handoff_job=
  if [ "$top_built" = 1 ]; then
    ( if part handoff make -j 4 handoff THREADS="$threads"; then
        part handoff-check make -j 4 handoff-check THREADS="$threads"
      else
        skipped handoff-check "the hand-off was not written"
      fi ) &
    handoff_job=$!
  else
    skipped handoff "the top did not build"
    skipped handoff-check "the top did not build"
  fi

  # TOP SIGN-OFF, AFTER THE PARTITION'S
  wait "$partition_signoff"
  partition_passed=$?
  if [ "$top_built" = 1 ] && [ $partition_passed -eq 0 ]; then
    part signoff-top bash -c "set -o pipefail; signoff run -j $top_jobs $top_config \
        --out $top_out $signoff_args | tee $top_out.log | tail -n 200 && \
        tail -n 1 $top_out.log | grep -q '^SIGNOFF PASS '"
    if [ -n "$handoff_job" ]; then
      wait "$handoff_job"
    fi
    part ir-sum make ir-sum IR_SUM_TOP=$top_out/ir
  else
    if [ -n "$handoff_job" ]; then
      wait "$handoff_job"
    fi
    skipped signoff-top "the top did not build, or the partition's sign-off did not pass"
    skipped ir-sum "no top sign-off"
  fi
else
  for name in signoff-partition partition-clocks partition-scan build-top handoff handoff-check floorplan spares \
      top-scan flat-timing top-clocks bus-delays vt-share flow-gate flow-gate-faults xcheck gates lockstep one-bank rate signoff-top ir-sum; do
    skipped "$name" "the partition did not build"
  done
fi

# ECO SIGN-OFF, AFTER THE TOP'S
# Two whole sign-off runs of the top do not fit in this machine's memory side by side.
wait "$eco_job"
if [ $? -eq 0 ]; then
  mkdir -p build/signoff
  part signoff-top-eco bash -c "set -o pipefail; signoff run -j $top_jobs signoff/srb_top_eco.toml \
      --out build/signoff/srb_top_eco $signoff_args | tee build/signoff/srb_top_eco.log | tail -n 200 && \
      tail -n 1 build/signoff/srb_top_eco.log | grep -q '^SIGNOFF PASS '"
  part eco-ir-sum make ir-sum IR_SUM_TOP=build/signoff/srb_top_eco/ir IR_SUM_REPORT=build/signoff/ir_sum_eco.rpt
else
  skipped signoff-top-eco "the ECO did not build"
  skipped eco-ir-sum "no sign-off of the ECO"
fi

# SUMMARY
# A failed part whose miss stands in signoff/pending, with the part named as (make PART), leaves the
# run open rather than failed, as sign-off's own verdict does.
failed=$(grep -c ' FAIL ' "$results")
listed=()
while read -r name _; do
  grep -qF "(make $name)" signoff/pending && listed+=("$name")
done < <(grep ' FAIL ' "$results")
total=$(wc -l < "$results")
{
  cat "$out/header.txt"
  echo
  cat "$results"
  echo
  echo "make signoff: $((total - failed)) of $total parts passed in $(( ($(date +%s) - started) / 60 )) minutes"
  if [ ${#listed[@]} -gt 0 ]; then
    echo "make signoff: failed and listed in signoff/pending: ${listed[*]}"
  fi
  if [ "$failed" -eq 0 ]; then
    echo "MAKE SIGNOFF PASS"
  elif [ "$failed" -eq ${#listed[@]} ]; then
    echo "MAKE SIGNOFF OPEN"
  else
    echo "MAKE SIGNOFF FAIL"
  fi
} > "$summary"
cat "$summary"
[ "$failed" -eq ${#listed[@]} ]
