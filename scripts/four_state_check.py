#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILE_LISTS = ["rtl/crb_slice.f", "rtl/crb_top.f"]
BENCH = "tb/scan/crb_reset_x_tb.sv"
TOP = "crb_reset_x_tb"


# List the RTL files of both levels, taken from the given folder
def sources(rtl_dir):
    result = []
    for file_list in FILE_LISTS:
        with open(os.path.join(REPO, file_list)) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                path = os.path.join(rtl_dir, os.path.basename(line))
                if path not in result:
                    result.append(path)
    return result


def main():
    parser = argparse.ArgumentParser(description="Simulate crb_top from an unknown state and check that no "
                                                 "control output is unknown after reset.")
    parser.add_argument("--rtl-dir", default=os.path.join(REPO, "rtl"), help="folder of the RTL to simulate")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob(os.path.join(REPO, "macros", "*.v"))))
    parser.add_argument("--out", default=os.path.join(REPO, "build", "scan", "four_state"))
    parser.add_argument("--simulator", default=os.path.join(REPO, "tools", "scan_sim.sh"))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Write the file list
    files = sources(os.path.abspath(args.rtl_dir)) + [os.path.abspath(path) for path in args.macros]
    files.append(os.path.join(REPO, BENCH))
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Run the bench
    print("Simulating crb_top from %s in four states" % os.path.relpath(args.rtl_dir, os.getcwd()), flush=True)
    log_path = os.path.join(out, "four_state.log")
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen([args.simulator, "rtl", out, TOP, file_list], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if re.search(r"released|unknown|^read |rror", line):
                print("  " + line.rstrip(), flush=True)
            if "core cycles checked" in line:
                summary = line
        status = process.wait()

    # Report each output
    if summary is None:
        print("FAIL: the bench did not finish (status %d, see %s)" % (status, log_path))
        return 1
    counts = [int(value) for value in re.findall(r"(\d+) unknown", summary)]
    failed = sum(1 for count in counts if count)
    if status != 0 and not failed:
        print("FAIL: the simulator ended with status %d (see %s)" % (status, log_path))
        return 1
    for name, count in zip(["lane_out_valid", "lane_out_lock", "reg_ack"], counts):
        print("%s: %s" % (name, "known after reset" if count == 0 else "FAIL, unknown in %d cycles" % count))
    print("%d passed, %d failed" % (len(counts) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
