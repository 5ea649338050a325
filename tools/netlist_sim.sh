#!/bin/sh
# Four-state simulation of a netlist with the kit's cell models: netlist_sim.sh TOP FILE_LIST
set -e
top=$1
files=$2
threads=${SIM_THREADS:-4}
exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" --top "$top" -f "$files"
