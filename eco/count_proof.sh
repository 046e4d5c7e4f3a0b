#!/usr/bin/env bash
# Reseed count cone against the saturating reference
#   eco/count_proof.sh pass|fail NETLIST CUT WORK LIBERTY...
set -euo pipefail

expect=$1
netlist=$2
cut=$3
work=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$work"
python3 "$here/count_cone.py" "$netlist" "$cut" --liberty "$@" --out "$work/cone.v"

# Read the combinational cells' functions, then prove the miter of cone and reference
reads=""
for lib in "$@"; do
    case $lib in
        *_SEQ_*) ;;
        *) reads="$reads read_liberty $lib;" ;;
    esac
done
echo "count_proof: proving $(basename "$netlist") against the saturating count"
status=0
yosys -q -l "$work/proof.log" -p "$reads read_verilog -sv $work/cone.v $here/count_reference.v;
    miter -equiv -flatten -make_assert count_reference count_cone miter; hierarchy -top miter;
    sat -verify -prove-asserts -show-ports miter" > /dev/null 2>&1 || status=$?

# A failing case must fail on a model that the solver found, not on a crash
if grep -q "no model found: SUCCESS" "$work/proof.log" && [ $status -eq 0 ]; then
    verdict=pass
elif grep -q "model found: FAIL" "$work/proof.log"; then
    verdict=fail
    grep -E '\\in_(count|enable|run) ' "$work/proof.log" | sed 's/^/count_proof:   /'
else
    tail -5 "$work/proof.log"
    echo "count_proof: the proof did not run to an end (exit $status)"
    exit 1
fi
echo "count_proof: $verdict, expected $expect"
[ "$verdict" = "$expect" ]
