#!/bin/sh
# Simulator hook for the sameness comparison

set -e

# Read the top and the file list; the rest are the run's plusargs
top=$1
filelist=$2
shift 2

# Build and run on one thread in the current folder, where the held bench finds its cases
exec poppy sim -f "$filelist" --top "$top" --seed 1 --threads 1 --build-threads 1 "$@"
