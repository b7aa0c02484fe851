#!/usr/bin/env python3
# ============================================================================
# run_coverage.py
# RTL line coverage of the top-level testbench cases
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TARGET = 90.0
RTL_DIRS = ("rtl/",)
EXCLUDED_DIRS = ("sim/", "tb/")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
POINT = re.compile(r"^C '.*' \d+$")


def top_makefile(variable):
    """A variable of the top-level testbench's own Makefile, so the
    coverage build follows its sources and flags."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", os.path.join(ROOT, "tb", "top"),
                             "--eval", "print-%: ; @echo $($*)", f"print-{variable}"],
                            capture_output=True, text=True)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise RuntimeError(f"tb/top/Makefile gives no {variable}: {result.stderr.strip()}")
    return value


def build(out, build_name, build_value, log, jobs):
    sources = top_makefile("SOURCES").split()
    flags = shlex.split(top_makefile("VERILATOR_FLAGS"))
    for index, flag in enumerate(flags[:-1]):
        if flag == "-j":
            flags[index + 1] = str(jobs)
    directory = os.path.join(out, build_name)
    os.makedirs(directory, exist_ok=True)
    binary = os.path.join(directory, "Vtb_top")
    command = ["verilator"] + flags + ["--coverage-line", f"-GBUILD={build_value}",
                                       "--Mdir", os.path.join(directory, "obj"), "-o", "../Vtb_top"] + sources

    # Kept when the same command, compile jobs aside, already built it from
    # unchanged sources
    stamp = os.path.join(directory, "command.txt")
    key = " ".join(word for index, word in enumerate(command)
                   if word != "-j" and command[index - 1] != "-j")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            same = handle.read() == key
        newest = max(os.path.getmtime(os.path.join(ROOT, path)) for path in sources)
        if same and os.path.getmtime(binary) > newest:
            return True
    for stale in (binary, stamp):
        if os.path.exists(stale):
            os.remove(stale)

    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode == 0 and os.path.exists(binary):
        with open(stamp, "w") as handle:
            handle.write(key)
    return result.returncode == 0 and os.path.exists(binary)


# ----------------------------------------------------------------------------
# lcov records: per file, the highest count of each line
# ----------------------------------------------------------------------------
def read_info(path):
    files = {}
    problems = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith(("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:",
                                            "BRH:", "LF:", "LH:")):
                continue
            if line.startswith("SF:"):
                current = files.setdefault(os.path.realpath(line[3:]), {})
            elif line.startswith("DA:") and current is not None:
                fields = line[3:].split(",")
                try:
                    line_number, count = int(fields[0]), int(fields[1])
                except (IndexError, ValueError):
                    problems.append(f"{path}:{number}: unparsed {line}")
                    continue
                current[line_number] = max(current.get(line_number, 0), count)
            elif line == "end_of_record":
                current = None
            else:
                problems.append(f"{path}:{number}: unparsed {line}")
    return files, problems


def report(info, cases_run, case_failures):
    files, problems = read_info(info)
    rows = []
    for path, lines in files.items():
        relative = os.path.relpath(path, ROOT)
        if relative.startswith(EXCLUDED_DIRS) or not relative.startswith(RTL_DIRS):
            continue
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((relative, covered, len(lines)))

    # Every RTL file must be compiled by the testbench. One without any
    # coverage point has no statements (a package of constants, say).
    try:
        compiled = {os.path.relpath(path, ROOT) for path in top_makefile("SOURCES").split()}
    except RuntimeError as error:
        compiled = set()
        problems.append(str(error))
    listed = {r[0] for r in rows}
    for directory in ("rtl/pkg", "rtl/shell", "rtl/front", "rtl/follower", "rtl/ccm", "rtl/l2cap",
                      "rtl/trigger", "rtl/top"):
        for name in sorted(os.listdir(os.path.join(ROOT, directory))):
            relative = os.path.join(directory, name)
            if not name.endswith(".sv") or relative in listed:
                continue
            if relative in compiled:
                rows.append((relative, 0, 0))
            else:
                problems.append(f"{relative} is not compiled by the testbench")

    total_covered = sum(r[1] for r in rows)
    total_lines = sum(r[2] for r in rows)
    percent = 100.0 * total_covered / total_lines if total_lines else 0.0

    print(f"{'File':40s} {'Lines':>7s} {'Covered':>8s} {'Percent':>8s}")
    for relative, covered, lines in sorted(rows):
        share = f"{100.0 * covered / lines:7.1f}%" if lines else "       -"
        print(f"{relative:40s} {lines:7d} {covered:8d} {share}")
    print()
    print("Ten least covered")
    measured = [r for r in rows if r[2]]
    for relative, covered, lines in sorted(measured, key=lambda r: (r[1] / r[2], r[0]))[:10]:
        print(f"  {relative:38s} {100.0 * covered / lines:6.1f}%  "
              f"{lines - covered} of {lines} lines missed")
    print()
    for problem in problems:
        print(f"Problem: {problem}")
    print(f"Cases run {cases_run}, of which {case_failures} failed their own checks")
    print(f"Total line coverage {percent:.2f}% ({total_covered} of {total_lines}), target {TARGET:.0f}%")

    return [(not problems, "coverage data complete"),
            (percent >= TARGET, f"line coverage {percent:.2f}% against {TARGET:.0f}%")]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="run_coverage.py")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--cases", default="COVERAGE_CASES",
                        help="case list of tb/top/Makefile (COVERAGE_CASES, SHORT_CASES or "
                        "FULL_CASES), or build:name cases separated by spaces")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3000, help="simulation wall time per case, s")
    parser.add_argument("--report-only", nargs="*", metavar="DAT",
                        help="merge and report the coverage files given, nothing is built or run")
    args = parser.parse_args(argv)

    began = time.time()
    os.makedirs(args.out, exist_ok=True)
    checks = []
    case_failures = 0

    if args.report_only is not None:
        data = args.report_only
        cases_run = len(data)
    else:
        # Coverage builds of both BUILD values
        try:
            cases = args.cases.split() if ":" in args.cases else top_makefile(args.cases).split()
        except RuntimeError as error:
            print(f"FAIL  {error}")
            print("0 passed, 1 failed")
            return 1
        for build_name, build_value in (("full", 0), ("export", 1)):
            if any(case.startswith(build_name + ":") for case in cases):
                log = os.path.join(args.out, f"build_{build_name}.log")
                ok = build(args.out, build_name, build_value, log, args.jobs)
                checks.append((ok, f"coverage build {build_name}" + ("" if ok else f", see {log}")))

        # Cases through the testbench's own runner
        for case in cases:
            build_name, name = case.split(":")
            stale = os.path.join(args.out, "cases", f"{build_name}_{name}", "coverage.dat")
            if os.path.exists(stale):
                os.remove(stale)
        command = [sys.executable, os.path.join(ROOT, "tb", "top", "run_cases.py"), "--root", ROOT,
                   "--binaries", args.out, "--jobs", str(args.jobs), "--timeout", str(args.timeout)] + cases
        print("$ " + " ".join(command), flush=True)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        match = RESULT.match(result.stdout.strip().splitlines()[-1]) if result.stdout.strip() else None
        if match is None:
            checks.append((False, "case runner gave no result line"))
        else:
            case_failures = sum(1 for line in result.stdout.splitlines() if line.startswith("FAIL"))
        data = []
        for case in cases:
            build_name, name = case.split(":")
            path = os.path.join(args.out, "cases", f"{build_name}_{name}", "coverage.dat")
            exists = os.path.exists(path)
            checks.append((exists, f"coverage written by {case}"))
            if exists:
                data.append(path)
        cases_run = len(cases)

    # Every line of every data file must be a point, so a cut file fails
    for path in data:
        with open(path, errors="replace") as handle:
            lines = handle.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        bad = [n for n, line in enumerate(lines, 1)
               if not POINT.match(line) and not line.startswith("# SystemC::Coverage")]
        checks.append((lines and not bad, f"coverage file {os.path.relpath(path, ROOT)} read"
                       + (f", unparsed line {bad[0]}" if bad else "")))

    # Merge and report
    info = os.path.join(args.out, "coverage.info")
    if os.path.exists(info):
        os.remove(info)
    if data:
        result = subprocess.run(["verilator_coverage", "--write-info", info] + data,
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(info):
            checks.append((False, f"verilator_coverage failed: {result.stderr.strip()[:200]}"))
    if os.path.exists(info):
        checks += report(info, cases_run, case_failures)
    else:
        checks.append((False, "no merged coverage"))

    print()
    for ok, name in checks:
        print(f"{'PASS' if ok else 'FAIL'}  {name}")
    passed = sum(1 for ok, _ in checks if ok)
    print(f"Run time {time.time() - began:.0f} s")
    print(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
