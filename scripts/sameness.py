#!/usr/bin/env python3
# Port-by-port comparison of the grade's RTL with the reference RTL

import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Revision 2 with the register port's core reset taken through a synchronizer
REFERENCE = "8151c11"
TRACE_MODULE = os.path.join(REPO, "tests", "sameness", "crb_port_trace.sv")
KNOWN_FAILURES = os.path.join(REPO, "tests", "sameness", "bench_failures.txt")
# Exit status of a comparison that found a difference, apart from the 1 of a crash
DIFFERED = 3
LANE_PORTS = ("lane_in_valid", "lane_in_i", "lane_in_q", "lane_in_slot", "lane_out_valid", "lane_out_i",
              "lane_out_q", "lane_out_slot", "lane_out_lock")


# Take the reference RTL out of the repository's history
def extract_reference(work):
    found = subprocess.run(["git", "-C", REPO, "rev-parse", "--verify", "--quiet", REFERENCE + "^{commit}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        print("sameness: commit %s (the reference) is not reachable in %s; fetch the full history"
              % (REFERENCE, REPO), flush=True)
        sys.exit(2)
    root = os.path.join(work, "reference")
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    archive = subprocess.run(["git", "-C", REPO, "archive", REFERENCE, "rtl"], capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", root], input=archive.stdout, check=True)
    print("reference: rtl/ of %s in %s" % (found.stdout.strip()[:12], root), flush=True)
    return root


# Copy the working tree's RTL, patched if asked
def copy_grade(work, patch):
    root = os.path.join(work, "grade")
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(root, "rtl"))
    if patch:
        print("grade: applying %s to a copy of rtl/" % patch, flush=True)
        subprocess.run(["patch", "-s", "-p1", "-d", root, "-i", os.path.abspath(patch)], check=True)
    print("grade: rtl/ of the working tree%s in %s" % (" with the patch" if patch else "", root), flush=True)
    return root


# Sources of one RTL, in the order of its own lists
def rtl_sources(root):
    sources = sorted(glob.glob(os.path.join(REPO, "macros", "*.v")))
    for listing in ("crb_slice.f", "crb_top.f"):
        with open(os.path.join(root, "rtl", listing)) as handle:
            for line in handle.read().split():
                path = os.path.join(root, "rtl", os.path.basename(line))
                if path not in sources:
                    sources.append(path)
    return sources + [TRACE_MODULE]


# Held bench runs from the design description, then the own cases
def list_runs(period, only):
    with open(os.path.join(REPO, "designs", "crb_top.json")) as handle:
        bench = json.load(handle)["bench"]
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = "_".join(word.lstrip("+").replace("=", "-").replace(".", "-") for word in words)
        runs.append({"name": name, "label": plusargs, "top": bench["top"],
                     "files": [os.path.join(REPO, path) for path in bench["files"]],
                     "inc": [os.path.join(REPO, path) for path in bench["inc"]],
                     "plusargs": words + ["+period_ns=" + period]})
    for path in sorted(glob.glob(os.path.join(REPO, "tests", "cases", "sameness_*.sv"))):
        top = os.path.splitext(os.path.basename(path))[0]
        runs.append({"name": top, "label": "tests/cases/" + os.path.basename(path), "top": top, "files": [path],
                     "inc": [os.path.dirname(path)], "plusargs": ["+period_ns=" + period]})
    if only:
        runs = [run for run in runs if any(word in run["name"] for word in only)]
    return runs


def read_known_failures():
    known = {}
    label = None
    with open(KNOWN_FAILURES) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("+"):
                label = line.strip()
                known[label] = []
            else:
                known[label].append(line.strip())
    return known


def simulate(simulator, side, root, run, work):
    folder = os.path.join(work, side)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, run["name"] + ".f")
    with open(file_list, "w") as handle:
        for path in run["inc"]:
            handle.write("+incdir+%s\n" % path)
        handle.write("\n".join(rtl_sources(root) + run["files"]) + "\n")
    log_path = os.path.join(folder, run["name"] + ".log")
    trace_path = os.path.join(folder, run["name"] + ".trace")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run([simulator, run["top"], file_list] + run["plusargs"] + ["+port_trace=" + trace_path],
                                cwd=REPO, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip()]
    verdict = "BENCH FAIL" if "BENCH FAIL" in lines else "BENCH PASS" if "BENCH PASS" in lines else "no verdict"
    errors = [line for line in lines if line.startswith("ERROR")]
    return {"status": status, "verdict": verdict, "errors": errors, "log": log_path, "trace": trace_path,
            "seconds": time.time() - start}


# Judge one side's run on its own: a finished trace and the verdict that the run must give
def judge_run(result, expected_errors):
    trace = result["trace"]
    if not os.path.exists(trace) or os.path.getsize(trace) == 0:
        return "no trace (%s)" % result["log"]
    with open(trace, "rb") as handle:
        handle.seek(max(0, os.path.getsize(trace) - 200))
        if b"# end " not in handle.read().splitlines()[-1]:
            return "trace cut short (%s)" % result["log"]
    if expected_errors is None:
        if result["status"] != 0 or result["verdict"] != "BENCH PASS" or result["errors"]:
            first = result["errors"][0] if result["errors"] else result["log"]
            return "%s, status %d: %s" % (result["verdict"], result["status"], first)
    elif result["verdict"] != "BENCH FAIL" or result["errors"] != expected_errors:
        return "expected BENCH FAIL with the %d errors listed in %s, got %s with %d errors" % (
            len(expected_errors), os.path.relpath(KNOWN_FAILURES, REPO), result["verdict"], len(result["errors"]))
    return None


# Lanes whose field of a lane bus differs; a digit printed as x or z counts as four such bits
def lane_detail(reference, grade):
    def bits(value):
        return "".join(digit.lower() * 4 if digit in "xXzZ" else format(int(digit, 16), "04b") for digit in value)

    reference_bits = bits(reference)[::-1]
    grade_bits = bits(grade)[::-1]
    width = len(reference_bits) // 8
    lanes = [str(k) for k in range(8)
             if reference_bits[width * k:width * (k + 1)] != grade_bits[width * k:width * (k + 1)]]
    return " (lane %s)" % ", ".join(lanes)


# Walk both traces line by line; return the first difference and the count of differing edges
def compare_traces(reference_path, grade_path):
    first = None
    differing = 0
    edges = 0
    with open(reference_path) as reference, open(grade_path) as grade:
        header = reference.readline().split()
        if grade.readline().split() != header:
            return "the traces name different ports", 1, 0
        ports = header[4:]
        for reference_line, grade_line in zip(reference, grade):
            if reference_line.startswith("#") or grade_line.startswith("#"):
                if reference_line != grade_line and first is None:
                    first = "one trace ends before the other (%s / %s)" % (reference_line.strip(),
                                                                            grade_line.strip())
                    differing += 1
                break
            edges += 1
            if reference_line == grade_line:
                continue
            differing += 1
            if first is not None:
                continue
            reference_words = reference_line.split()
            grade_words = grade_line.split()
            if reference_words[:3] != grade_words[:3]:
                first = "clock edges out of step: %s against %s" % (" ".join(reference_words[:3]),
                                                                   " ".join(grade_words[:3]))
                continue
            clock, edge, time_ps = reference_words[:3]
            changes = []
            for port, reference_value, grade_value in zip(ports, reference_words[3:], grade_words[3:]):
                if reference_value != grade_value:
                    direction, name = port.split(":")
                    detail = lane_detail(reference_value, grade_value) if name in LANE_PORTS else ""
                    changes.append("%s %s%s: reference %s, grade %s" % (direction, name, detail, reference_value,
                                                                         grade_value))
            first = "%s cycle %s (%.3f ns): %s" % (clock, edge, int(time_ps) / 1000.0, "; ".join(changes))
        else:
            leftover_reference = reference.readline()
            leftover_grade = grade.readline()
            if leftover_reference != leftover_grade and first is None:
                first = "one trace is longer than the other"
                differing += 1
    return first, differing, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="hook: TOP FILELIST PLUSARGS...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="a change to apply to the copy of the grade's RTL")
    parser.add_argument("--period", default="0.908", help="core clock period in ns")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="runs whose name contains one of these words")
    args = parser.parse_args()
    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Both RTLs and the runs
    reference_root = extract_reference(work)
    grade_root = copy_grade(work, args.patch)
    known = read_known_failures()
    runs = list_runs(args.period, args.only)
    if not runs:
        print("sameness: no run selected")
        sys.exit(2)
    print("sameness: %d runs at %s ns on both RTLs, %d at a time" % (len(runs), args.period, args.jobs), flush=True)

    # Simulate every run on both sides
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for run in runs:
            for side, root in (("reference", reference_root), ("grade", grade_root)):
                futures[pool.submit(simulate, args.simulator, side, root, run, work)] = (run["name"], side)
        for future in concurrent.futures.as_completed(futures):
            name, side = futures[future]
            result = future.result()
            results[(name, side)] = result
            print("  ran %-9s %-40s %-10s %5.1f s" % (side, name, result["verdict"], result["seconds"]), flush=True)

    # Judge each run and compare its traces
    failed = []
    differed = []
    for run in runs:
        expected = known.get(run["label"])
        problems = []
        for side in ("reference", "grade"):
            problem = judge_run(results[(run["name"], side)], expected)
            if problem:
                problems.append("%s: %s" % (side, problem))
        reference = results[(run["name"], "reference")]["trace"]
        grade = results[(run["name"], "grade")]["trace"]
        first = None
        if os.path.exists(reference) and os.path.exists(grade) and os.path.getsize(reference) and os.path.getsize(grade):
            first, differing, edges = compare_traces(reference, grade)
        if first:
            differed.append(run["label"])
            print("DIFF %s: %d edges differ, first at %s" % (run["label"], differing, first), flush=True)
        if problems:
            failed.append(run["label"])
            for problem in problems:
                print("FAIL %s: %s" % (run["label"], problem), flush=True)
        if not first and not problems:
            note = " (fails the held bench on both, as listed)" if expected is not None else ""
            print("SAME %s: %d clock edges, every port equal%s" % (run["label"], edges, note), flush=True)

    bad = len(set(failed) | set(differed))
    print("sameness: %d passed, %d failed in %.0f s" % (len(runs) - bad, bad, time.time() - start))
    if differed:
        sys.exit(DIFFERED)
    if failed:
        sys.exit(2)


if __name__ == "__main__":
    main()
