#!/bin/sh
# Simulator hook for the scan checks

set -e

# Read the source kind (rtl or netlist), the work folder, the bench's top and the file list
kind=$1
workdir=$2
top=$3
filelist=$4

# Run in four states; turn the cell models' timing paths off for netlists
options="--seed 1 --threads 4 --build-threads 4"
if [ "$kind" = netlist ]; then
    options="$options -nospecify"
fi

cd "$workdir"
exec poppy sim -f "$filelist" --top "$top" $options
