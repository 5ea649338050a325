#!/bin/sh
# RTL simulation of a testbench, with the kit's cell models for the clock gates: rtl_sim.sh TOP FILE_LIST [+ARG ...]
set -e
top=$1
files=$2
shift 2
threads=${SIM_THREADS:-4}
exec poppy sim -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" --top "$top" -f "$files" "$@"
