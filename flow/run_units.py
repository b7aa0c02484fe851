#!/usr/bin/env python3
# ============================================================================
# run_units.py
# Unit testbenches, run side by side
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

UNITS = {
    "channelizer": ["bash", "tb/unit/channelizer/run.sh"],
    "demod":       [sys.executable, "tb/unit/demod/run_demod.py"],
    "addr_table":  [sys.executable, "tb/unit/addr_table/run_addr_table.py"],
    "ccm":         [sys.executable, "tb/unit/ccm/run_ccm.py"],
    "combiner":    [sys.executable, "tb/unit/combiner/run_combiner.py"],
    "follower":    ["bash", "tb/unit/follower/run.sh"],
    "l2cap":       [sys.executable, "tb/unit/l2cap/run_l2cap.py"],
    "shell_host":  ["bash", "tb/unit/shell_host/run.sh"],
    "shell_rf":    ["bash", "tb/unit/shell_rf/run.sh"],
    "trigger":     [sys.executable, "tb/unit/trigger/run_trigger.py"],
}

SUMMARY = re.compile(r"^\s*(?:\w+:\s*)?(\d+) passed, (\d+) failed")
TIME_LIMIT = 1200


def python_first(build_dir):
    # Scripts call python3; give them the interpreter that runs this check
    bin_dir = os.path.abspath(os.path.join(build_dir, "bin"))
    os.makedirs(bin_dir, exist_ok=True)
    link = os.path.join(bin_dir, "python3")
    if os.path.islink(link) or os.path.exists(link):
        os.remove(link)
    os.symlink(sys.executable, link)
    return bin_dir + os.pathsep + os.environ.get("PATH", "")


def run(name, command, build_dir, path):
    log_path = os.path.join(build_dir, f"{name}.log")
    start = time.time()
    environment = dict(os.environ, PATH=path)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT, env=environment)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    with open(log_path) as log:
        lines = log.read().splitlines()
    counts = None
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            counts = (int(match.group(1)), int(match.group(2)))
    return name, code, counts, round(time.time() - start), lines[-15:], log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default="build/units")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("units", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.build_dir, exist_ok=True)
    path = python_first(args.build_dir)

    selected = args.units or list(UNITS)
    unknown = [u for u in selected if u not in UNITS]
    if unknown:
        sys.exit(f"run_units: unknown unit {' '.join(unknown)}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda u: run(u, UNITS[u], args.build_dir, path), selected))

    passed = failed = 0
    for name, code, counts, seconds, tail, log_path in results:
        # A unit that crashed, timed out or printed no summary counts as failed
        if counts is None or code != 0:
            state = f"FAILED (exit {code}, summary {counts})"
            failed += max(1, counts[1] if counts else 1)
            passed += counts[0] if counts else 0
            print(f"unit {name}: {state}, {seconds} s, log {log_path}")
            print("\n".join("    " + line for line in tail))
        else:
            passed += counts[0]
            failed += counts[1]
            print(f"unit {name}: {counts[0]} passed, {counts[1]} failed, {seconds} s")
    print(f"units: {passed} passed, {failed} failed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
