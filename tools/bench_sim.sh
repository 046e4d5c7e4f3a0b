#!/bin/sh
# Simulator hook for the register-file activity check

set -e

# Read the top and the file list; the rest are the run's plusargs
top=$1
filelist=$2
shift 2

# Build with the macro checks bound and run in the current folder, where the bench finds its cases
exec poppy sim -f "$filelist" --top "$top" +define+CRB_MACRO_CHECKS --seed 1 --threads 2 --build-threads 4 "$@"
