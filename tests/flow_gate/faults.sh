#!/usr/bin/env bash
# Copies of a level's final DEF and gate report with one more input port left without a load, and
# with an allowed one read, each of which the flow gate must fail.
set -uo pipefail

usage="usage: faults.sh LEVEL DEF REPORT PORT FOLDER"
level=${1:?$usage}
def=${2:?$usage}
report=${3:?$usage}
port=${4:?$usage}
out=${5:?$usage}
if [ -z "${FAULT_PNR:-}" ] || [ -z "${FAULT_LEFS:-}" ] || [ ! -f "$def" ] || [ ! -f "$report" ]; then
  echo "flow gate faults: needs FAULT_PNR, FAULT_LEFS, $def and $report"
  exit 1
fi
mkdir -p "$out"
wrong=0

# Unread input names of a DEF, as the final stage finds them in its database
names_of() {
  FAULT_DEF=$1 FAULT_NAMES=$2 $FAULT_PNR tests/flow_gate/unread.tcl > "$2.log" 2>&1 && [ -s "$2" ] || {
    echo "flow gate faults: no names from $1 (see $2.log)"
    return 1
  }
  sed -i 's/^$/none/' "$2"
}

# The report with its unread names replaced
report_with() {
  awk -v names="$1" '$1 == "unread_input_names" { print "unread_input_names " names; next } { print }' "$report"
}

gate() {
  python3 scripts/flow_gate.py --pending /dev/null "$level=$1"
}

# ORIGINAL
if ! names_of "$def" "$out/original.names"; then
  exit 1
fi
if [ "$(cat "$out/original.names")" != "$(awk '$1 == "unread_input_names" { print $2 }' "$report")" ]; then
  echo "original: the DEF's unread inputs differ from the report's"
  wrong=$((wrong + 1))
fi
report_with "$(cat "$out/original.names")" > "$out/original.rpt"
if gate "$out/original.rpt" > "$out/original.log" 2>&1; then
  echo "original: passed as it must"
else
  echo "original: the gate failed"
  grep unread "$out/original.log"
  wrong=$((wrong + 1))
fi

# ONE MORE UNREAD INPUT
# The port's net keeps its pin and loses every cell pin on its first line.
awk -v port="$port" '
  /^NETS [0-9]+ ;/ { inside = 1 }
  /^END NETS/ { inside = 0 }
  inside && $1 == "-" && $2 == port { gsub(/\( [^P][^ ]* [^ )]+ \)/, "") }
  { print }' "$def" > "$out/unloaded.def"
if cmp -s "$def" "$out/unloaded.def"; then
  echo "unloaded $port: nothing was changed"
  wrong=$((wrong + 1))
elif ! names_of "$out/unloaded.def" "$out/unloaded.names"; then
  wrong=$((wrong + 1))
else
  report_with "$(cat "$out/unloaded.names")" > "$out/unloaded.rpt"
  if gate "$out/unloaded.rpt" > "$out/unloaded.log" 2>&1; then
    echo "unloaded $port: the gate passed"
    wrong=$((wrong + 1))
  elif ! grep -qF "$port" "$out/unloaded.log"; then
    echo "unloaded $port: the gate failed without naming the port"
    wrong=$((wrong + 1))
  else
    echo "unloaded $port: failed as it must"
    grep unread_inputs "$out/unloaded.log" | sed 's/^/  /'
  fi
fi
rm -f "$out/unloaded.def"

# AN ALLOWED INPUT READ
allowed=$(python3 -c '
import sys
sys.path.insert(0, "scripts")
from flow_gate import allowed_unread
print(",".join(allowed_unread(sys.argv[1])))' "signoff/$level.toml")
if [ -n "$allowed" ]; then
  first=${allowed%%,*}
  rest=$(tr ',' '\n' < "$out/original.names" | grep -vxF "$first" | paste -sd, -)
  report_with "${rest:-none}" > "$out/read.rpt"
  if gate "$out/read.rpt" > "$out/read.log" 2>&1; then
    echo "read $first: the gate passed"
    wrong=$((wrong + 1))
  else
    echo "read $first: failed as it must"
    grep unread_inputs "$out/read.log" | sed 's/^/  /'
  fi
else
  echo "read: $level allows no unread input, so there is none to read"
fi

echo "flow gate faults: $wrong wrong"
[ $wrong -eq 0 ]
