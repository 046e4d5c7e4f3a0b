#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
#   tools/eqcheck.sh [--remove-port PORT].. [--constant PORT=VALUE].. TOP RESET NETLIST STAGES WORK RTL...
set -euo pipefail

# Read the outputs left out of the proof, such as stitched scan outputs, and the inputs held constant
removed=()
constants=()
while [ $# -gt 0 ]; do
    case $1 in
        --remove-port) removed+=("$2"); shift 2 ;;
        --constant) constants+=("$2"); shift 2 ;;
        *) break ;;
    esac
done
if [ ${#constants[@]} -eq 0 ]; then
    constants=(scan_en=0)
fi

top=$1
reset=$2
netlist=$3
stages=$4
work=$5
shift 5

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
    libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done

# The checker refuses links and inputs beside the job, so work in the real folder, inputs one below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
cp "$netlist" "$work/inputs/netlist.v"
for port in "${removed[@]}"; do
    python3 - "$work/inputs/netlist.v" "$port" <<'STRIP'
import re
import sys

# Turn the output into a plain wire of the module, out of its port list
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head, _, rest = text.partition(";")
names = [name.strip() for name in head[head.index("(") + 1:head.rindex(")")].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(name for name in names if name != port) + ")"
rest, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, rest)
if count != 1:
    sys.exit("no output %s in %s" % (port, path))
open(path, "w").write(head + ";" + rest)
STRIP
done
cp -r "$stages" "$work/inputs/stages"

echo "eqcheck: writing the reference of $top"
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
removed_args=()
for port in "${removed[@]}"; do
    removed_args+=(--remove-port "$port")
done
# Read the clock gates as the kit's cells, as synthesis does, so that the gated registers pair up
gatesyn ref --top "$top" -D CRB_KIT_CELLS "${lib_args[@]}" --lib "$lib_dir/fakeregfile_32x46.lib" \
    --lib "$lib_dir/fakeregfile_128x64.lib" "${removed_args[@]}" --findings "$work/inputs/ref.found" \
    -o "$work/inputs/ref.v" "$@" > "$work/ref.log" 2>&1

quoted=$(printf "'%s', " "${libs[@]}" "$lib_dir/fakeregfile_32x46.lib" "$lib_dir/fakeregfile_128x64.lib")
held=$(printf "%s, " "${constants[@]/=/: }")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
reset: {${reset}: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {${held%, }}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['inputs/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: proving the netlist of $top equal to its RTL"
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
    tail -3 run.log
    echo "eqcheck: $top is equivalent"
else
    status=$?
    tail -20 run.log
    echo "eqcheck: $top failed with exit $status"
    exit 1
fi
