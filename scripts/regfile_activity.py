#!/usr/bin/env python3
# Register-file activity over every bench run

import argparse
import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="hook: TOP FILELIST PLUSARGS...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="a change to apply to a copy of the RTL first")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Copy the RTL and apply the patch, if there is one
    rtl = os.path.join(REPO, "rtl")
    if args.patch:
        copy = os.path.join(args.work, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl, copy)
        print("Applying %s to a copy of the RTL" % args.patch, flush=True)
        subprocess.run(["patch", "-s", "-p1", "-d", args.work, "-i", os.path.abspath(args.patch)], check=True)
        rtl = copy

    # List the macro models, the RTL of both levels and the bench
    sources = []
    for name in sorted(os.listdir(os.path.join(REPO, "macros"))):
        if name.endswith(".v"):
            sources.append(os.path.join(REPO, "macros", name))
    for listing in ("crb_slice.f", "crb_top.f"):
        with open(os.path.join(REPO, "rtl", listing)) as handle:
            for line in handle.read().split():
                path = os.path.join(rtl, os.path.basename(line))
                if path not in sources:
                    sources.append(path)
    sources += [os.path.join(REPO, "tb", "crb_tb_pkg.sv"), os.path.join(REPO, "tb", "crb_tb.sv")]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % os.path.join(REPO, "tb"))
        handle.write("\n".join(sources) + "\n")

    # Run every bench run with the checks bound into the macros
    with open(os.path.join(REPO, "tb", "runs.txt")) as handle:
        runs = [line.split() for line in handle if line.strip()]
    failed = []
    for plusargs in runs:
        name = "_".join(word.lstrip("+").replace("=", "-").replace(".", "-") for word in plusargs)
        log_path = os.path.join(args.work, name + ".log")
        with open(log_path, "w") as log:
            status = subprocess.run([args.simulator, "crb_tb", file_list] + plusargs + ["+period_ns=1"],
                                    cwd=REPO, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path, errors="replace") as log:
            lines = [line.strip() for line in log if line.strip()]
        errors = [line for line in lines if line.startswith("ERROR") or "register file" in line]
        passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines and not errors
        print("%-4s %s%s" % ("PASS" if passed else "FAIL", " ".join(plusargs),
                             "" if passed else " (status %d, %s)" % (status, errors[0] if errors else log_path)),
              flush=True)
        if not passed:
            failed.append(" ".join(plusargs))

    if failed:
        print("regfile_activity: %d of %d runs failed" % (len(failed), len(runs)))
        sys.exit(1)
    print("regfile_activity: all %d runs passed" % len(runs))


if __name__ == "__main__":
    main()
