#!/bin/sh
# Simulator hook for the clock gate check

set -e

# Read the work folder, the top, the file list and the plusargs
workdir=$1
top=$2
filelist=$3
shift 3

# Build with every clock gate open and run in the current folder, where the bench finds its cases.
# GATE_SIMULATOR=verilator builds with Verilator instead of poppy.
case "${GATE_SIMULATOR:-poppy}" in
poppy)
    exec poppy sim -f "$filelist" --top "$top" +define+CRB_CLOCK_GATES_OPEN --seed 1 --threads 4 \
        --build-threads 4 "$@"
    ;;
verilator)
    verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+CRB_CLOCK_GATES_OPEN \
        --top-module "$top" -f "$filelist" --Mdir "$workdir/verilator" -o gate_sim > "$workdir/verilator.log" 2>&1 \
        || { tail -20 "$workdir/verilator.log"; exit 1; }
    exec "$workdir/verilator/gate_sim" "$@"
    ;;
*)
    echo "gate_sim.sh: unknown simulator $GATE_SIMULATOR"
    exit 1
    ;;
esac
