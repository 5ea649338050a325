#!/bin/sh
# Equivalence of a placed netlist with the RTL, by eqcheck
#   equiv.sh LEVEL DIR STAGES "RTL" CLOCKS REMOVED_PORTS [BLACKBOXES] [PARAMETERS]
# DIR holds netlist_noscan.v; the check runs in DIR/equiv, with its inputs in DIR/equiv/in.
set -e
level=$1
dir=$(realpath "$2")/equiv
stages=$(realpath "$3")

# eqcheck takes no path through a link, nor inputs in its own folder
rm -rf "$dir"
mkdir -p "$dir/in"
cp "$dir/../netlist_noscan.v" "$dir/in/netlist.v"
cp -r "$stages" "$dir/in/stages"

LEVEL=$level BUILD_DIR=$(dirname "$dir") EQUIV_TOP=$level EQUIV_DIR=$dir EQUIV_RTL="$4" EQUIV_CLOCKS=$5 EQUIV_REMOVE="$6" \
EQUIV_BLACKBOX="$7" EQUIV_PARAMS="$8" EQUIV_SCAN_ENABLE=scan_en EQUIV_BUDGET=${EQUIV_BUDGET:-600} THREADS=${THREADS:-8} \
  gatesyn tools/equiv.tcl > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; exit 1; }

cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (eqcheck exit $status)"
  exit 1
fi
echo "equivalence: pass"
