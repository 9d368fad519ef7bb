#!/usr/bin/env bash
# Makes bad copies of the routed top DEF and requires the floorplan check to fail on each.
set -uo pipefail

def=${1:?usage: floorplan_faults.sh DEF FOLDER}
out=${2:?usage: floorplan_faults.sh DEF FOLDER}
if [ -z "${FLOORPLAN_CHECK:-}" ] || [ ! -f "$def" ]; then
  echo "floorplan_faults: needs FLOORPLAN_CHECK and $def"
  exit 1
fi
mkdir -p "$out"
wrong=0

first_line() {
  pattern=$1 awk -v from="${2:-1}" 'NR >= from && $0 ~ ENVIRON["pattern"] { print NR; exit }' "$def"
}

# A fault is a sed edit on one line of the DEF and a message the check must print for it.
fault() {
  local name=$1 line=$2 edit=$3 expected=$4
  local copy=$out/$name.def
  if [ -z "$line" ]; then
    echo "fault $name: no line to edit"
    wrong=$((wrong + 1))
    return
  fi
  sed "${line}${edit}" "$def" > "$copy"
  if cmp -s "$def" "$copy"; then
    echo "fault $name: the edit changed nothing"
    wrong=$((wrong + 1))
  elif $FLOORPLAN_CHECK --def "$copy" > "$out/$name.log" 2>&1; then
    echo "fault $name: the check passed"
    wrong=$((wrong + 1))
  elif ! grep -q "^FAIL: .*$expected" "$out/$name.log"; then
    echo "fault $name: the check failed, but not on '$expected'"
    grep "^FAIL" "$out/$name.log" | head -3
    wrong=$((wrong + 1))
  else
    echo "fault $name: failed as it must"
    grep "^FAIL" "$out/$name.log" | head -3 | sed 's/^/  /'
  fi
  rm -f "$copy"
}

# ORIGINAL
if $FLOORPLAN_CHECK --def "$def" > "$out/original.log" 2>&1; then
  echo "original: passed"
else
  echo "original: the check fails on the routed DEF"
  grep "^FAIL" "$out/original.log" | head -5
  wrong=$((wrong + 1))
fi

# INSTANCE IN THE KEEP-OUT
line=$(first_line '^    - [^ ]+ [A-Z0-9a-z]+_ASAP7_75t_[RL] \+ PLACED')
fault instance_in_keepout "$line" 's/( [0-9]* [0-9]* )/( 20034 197100 )/' "in the keep-out: instance"

# PIN ON THE SOUTH EDGE
# The pin's shape is moved to touch y = 0, whatever its layer.
start=$(first_line '^    - egress0_cell\[0\] ')
layer=$(first_line '\+ LAYER ' "$start")
place=$(first_line '\+ PLACED ' "$start")
bottom=$(sed -n "${layer}p" "$def" | awk '{ print -$6 }')
fault pin_on_south_edge "$place" "s/( [0-9]* [0-9]* )/( 300000 $bottom )/" "egress0_cell\\[0\\] is on the bottom edge"

# PARTITION MOVED
# 22 pitches of M5 to the west, so the origin stays on the grid.
line=$(first_line '^    - u_partition2 srb_partition ')
fault partition_moved "$line" 's/( 235968 0 )/( 234912 0 )/' "u_partition2 is at"

# PARTITION TURNED
line=$(first_line '^    - u_partition1 srb_partition ')
fault partition_turned "$line" 's/ FS ;/ N ;/' "u_partition1 is N"

# SIGNAL WIRE ON M8
nets=$(first_line '^NETS ')
line=$(first_line '^      NEW M7 \( [0-9]+ [0-9]+ \) \( ' "$nets")
fault signal_wire_on_m8 "$line" 's/NEW M7 /NEW M8 /' "signal nets have wires or vias on M8"

# M3 STRAP INTO THE KEEP-OUT
line=$(first_line '^      NEW M3 90 \+ SHAPE STRIPE \( 1350 217066 \)')
fault strap_in_keepout "$line" 's/( 1350 217066 )/( 1350 210000 )/' "in the keep-out: supply VSS on M3"

# SUPPLY PIN BELOW M8
start=$(first_line '^    - VDD \+ NET VDD ')
line=$(first_line '\+ LAYER M8 ' "$start")
fault supply_pin_on_m7 "$line" 's/LAYER M8 /LAYER M7 /' "supply pins on signal layers"

if [ "$wrong" -gt 0 ]; then
  echo "floorplan_faults: $wrong wrong"
  exit 1
fi
echo "floorplan_faults: every fault failed the check, the original passed"
