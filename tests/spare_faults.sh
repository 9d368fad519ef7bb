#!/usr/bin/env bash
# Makes copies of a final DEF with spare groups taken out and requires the reach check to fail on each.
set -uo pipefail

def=${1:?usage: spare_faults.sh DEF FOLDER}
out=${2:?usage: spare_faults.sh DEF FOLDER}
if [ -z "${SPARE_CHECK:-}" ] || [ ! -f "$def" ]; then
  echo "spare_faults: needs SPARE_CHECK and $def"
  exit 1
fi
mkdir -p "$out"
wrong=0

# The command holds a quoted mix, so it goes through eval.
check() {
  eval "$SPARE_CHECK --def '$1' --report '$2'"
}

# Drops every component whose name matches the pattern and corrects the section's count.
drop() {
  pattern=$1 awk '
    /^COMPONENTS [0-9]+ ;/ { inside = 1 }
    inside && $1 == "-" && $2 ~ ENVIRON["pattern"] { dropped++; next }
    /^END COMPONENTS/ { inside = 0 }
    { lines[++count] = $0 }
    END {
      for (i = 1; i <= count; i++) {
        line = lines[i]
        if (line ~ /^COMPONENTS [0-9]+ ;/) {
          split(line, words, " ")
          line = "COMPONENTS " (words[2] - dropped) " ;"
        }
        print line
      }
    }' "$def"
}

fault() {
  local name=$1 pattern=$2 expected=$3
  local copy=$out/$name.def
  drop "$pattern" > "$copy"
  if cmp -s "$def" "$copy"; then
    echo "fault $name: nothing was dropped"
    wrong=$((wrong + 1))
  elif check "$copy" "$out/$name.rpt" > "$out/$name.log" 2>&1; then
    echo "fault $name: the check passed"
    wrong=$((wrong + 1))
  elif ! grep -q "$expected" "$out/$name.log"; then
    echo "fault $name: the check failed, but without '$expected'"
    tail -n 3 "$out/$name.log"
    wrong=$((wrong + 1))
  else
    echo "fault $name: failed as it must"
    grep -E "most|beyond|incomplete|FAIL" "$out/$name.log" | head -4 | sed 's/^/  /'
  fi
  rm -f "$copy"
}

# ORIGINAL
if check "$def" "$out/original.rpt" > "$out/original.log" 2>&1; then
  echo "original: passed"
else
  echo "original: the check fails on the final DEF"
  tail -n 3 "$out/original.log"
  wrong=$((wrong + 1))
fi

# GROUPS REMOVED
# Groups 0 to 9 are the grid's southern points, from the west edge.
fault groups_removed '^spare_[0-9]_' "cells beyond"

# A GROUP WITHOUT ITS FLOP
# Every flop is dropped, so no group is complete.
fault flops_removed '^spare_[0-9]+_sdfh_' "incomplete groups"

if [ $wrong -gt 0 ]; then
  echo "spare_faults: $wrong of 3 cases wrong"
  exit 1
fi
echo "spare_faults: all 3 cases right"
