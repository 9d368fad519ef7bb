#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${1:-poppy}
seed=${2:-1}
build=${LANE_BUILD:-${TMPDIR:-/tmp}/srb_lane_test}

case $simulator in
  poppy)
    exec poppy sim -F "$root/tests/lane/lane.f" --top lane_tb --seed "$seed" --threads 1 +seed="$seed"
    ;;
  verilator)
    verilator --binary --timing -j 4 --top-module lane_tb -Mdir "$build" -F "$root/tests/lane/lane.f" > "$build.log"
    exec "$build/Vlane_tb" +seed="$seed"
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
