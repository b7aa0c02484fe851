#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Planted faults: draw table rows, run each against its checks
# ============================================================================

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "flow/mutations.tsv"
FIELDS = ["id", "file", "operator", "line", "status", "note"]

# ----------------------------------------------------------------------------
# Operators: name -> (applies to, pattern, replacement)
# ----------------------------------------------------------------------------
OPERATORS = {
    "eq-to-ne":      ("rtl", re.compile(r"==(?!=)"), "!="),
    "ne-to-eq":      ("rtl", re.compile(r"!=(?!=)"), "=="),
    "and-to-or":     ("rtl", re.compile(r"&&"), "||"),
    "or-to-and":     ("rtl", re.compile(r"\|\|"), "&&"),
    "plus-to-minus": ("rtl", re.compile(r"(?<=[\w\)\]]) \+ (?=[\w\(])"), " - "),
    "ge-to-lt":      ("rtl", re.compile(r"(?<=[\w\)\]]) >= (?=[\w\(])"), " < "),
    "const-plus-one": ("rtl", re.compile(r"(?<![\w'.])(\d+)'d(\d+)\b"), None),
    "zero-to-one":   ("rtl", re.compile(r"(?<![\w'.])1'b0\b"), "1'b1"),
    "lpf-halve-frequency": ("lpf", re.compile(r"(FREQUENCY PORT \"[^\"]+\"\s+)([\d.]+)"), None),
    "lpf-cmos-for-lvds":   ("lpf", re.compile(r"IO_TYPE=LVDS"), "IO_TYPE=LVCMOS25"),
    "lpf-drop-drive":      ("lpf", re.compile(r" DRIVE=8"), ""),
}

# ----------------------------------------------------------------------------
# Checks by file
# ----------------------------------------------------------------------------
CHECKS = [
    ("rtl/front/channelizer", ["flow/run_units.py", "channelizer"]),
    ("rtl/front/demod",       ["flow/run_units.py", "demod"]),
    ("rtl/front/addr_table",  ["flow/run_units.py", "addr_table", "demod"]),
    ("rtl/front/combiner",    ["flow/run_units.py", "combiner"]),
    ("rtl/follower/",         ["flow/run_units.py", "follower"]),
    ("rtl/ccm/",              ["flow/run_units.py", "ccm"]),
    ("rtl/l2cap/",            ["flow/run_units.py", "l2cap"]),
    ("rtl/trigger/",          ["flow/run_units.py", "trigger"]),
    ("rtl/shell/shell_host",  ["flow/run_units.py", "shell_host"]),
    ("rtl/shell/host_",       ["flow/run_units.py", "shell_host"]),
    ("rtl/shell/sdram_",      ["flow/run_units.py", "shell_host"]),
    ("rtl/shell/record_",     ["flow/run_units.py", "shell_host"]),
    ("rtl/shell/regbus_",     ["flow/run_units.py", "shell_host"]),
    ("rtl/shell/cdc_",        ["flow/run_units.py", "shell_host", "shell_rf"]),
    ("rtl/shell/",            ["flow/run_units.py", "shell_rf"]),
    ("constraints/",          ["flow/pinplan.py", "--check", "constraints/hb_top.lpf"]),
]

CANDIDATE_DIRS = ("rtl/front", "rtl/follower", "rtl/shell")


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def read_table():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [r for r in csv.DictReader(handle, delimiter="\t")]
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"mutate: {TABLE} row {row.get('id')} has fields {sorted(row)}")
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def mutated(operator, line):
    kind, pattern, replacement = OPERATORS[operator]
    match = pattern.search(line)
    if not match:
        return None
    if operator == "const-plus-one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
        return line[:match.start()] + new + line[match.end():]
    if operator == "lpf-halve-frequency":
        value = float(match.group(2))
        return line[:match.start(2)] + f"{value / 2:.1f}" + line[match.end(2):]
    return line[:match.start()] + replacement + line[match.end():]


def is_code(line):
    text = line.strip()
    return bool(text) and not text.startswith(("//", "#", "*", "/*"))


# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------

def draw(args):
    rows = read_table()
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    generator = random.Random(args.seed)

    rtl_files = sorted(os.path.join(d, f) for d in CANDIDATE_DIRS if os.path.isdir(d)
                       for f in os.listdir(d) if f.endswith(".sv"))
    lpf_files = ["constraints/hb_top.lpf"]
    if args.files:
        missing = [path for path in args.files if not os.path.isfile(path)]
        if missing:
            sys.exit(f"mutate: no file {' '.join(missing)}")
        rtl_files = sorted(path for path in args.files if path.endswith(".sv"))
        lpf_files = sorted(path for path in args.files if path.endswith(".lpf"))
    candidates = {"rtl": [], "lpf": []}
    for path in rtl_files + lpf_files:
        kind = "lpf" if path.endswith(".lpf") else "rtl"
        with open(path) as handle:
            lines = handle.read().splitlines()
        counts = {}
        for line in lines:
            counts[line.strip()] = counts.get(line.strip(), 0) + 1
        for line in lines:
            text = line.strip()
            if not is_code(line) or counts[text] != 1:
                continue
            for operator, (applies, _, _) in OPERATORS.items():
                if applies == kind and mutated(operator, text) and (path, text, operator) not in taken:
                    candidates[kind].append((path, text, operator))

    picks = []
    if args.lpf:
        picks += generator.sample(candidates["lpf"], args.lpf)
    picks += generator.sample(candidates["rtl"], args.count - args.lpf)
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    for path, text, operator in picks:
        rows.append({"id": str(next_id), "file": path, "operator": operator, "line": text,
                     "status": "active", "note": f"drawn with seed {args.seed}"})
        print(f"mutate: drew {next_id}: {operator} in {path}: {text}")
        next_id += 1
    write_table(rows)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def locate(row, files):
    # The fault follows its line when the line moves or its file is renamed
    hits = []
    for path in [row["file"]] + [f for f in files if f != row["file"]]:
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines):
            if line.strip() == row["line"]:
                hits.append((path, number))
        if hits:
            break
    return hits


def check_copy(work_dir, label, tracked, change, command, args):
    """The check run in a copy of the tracked files, with one line changed
    when change is (path, number, text). Returns the exit code, None on a
    time-out, and the lines worth printing."""
    work = tempfile.mkdtemp(prefix=f"{label}-", dir=work_dir)
    for name in tracked:
        target = os.path.join(work, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    if change:
        path, number, text = change
        with open(os.path.join(work, path)) as handle:
            lines = handle.read().split("\n")
        lines[number] = text
        with open(os.path.join(work, path), "w") as handle:
            handle.write("\n".join(lines))
    try:
        result = subprocess.run([sys.executable] + command, cwd=work, capture_output=True, text=True,
                                timeout=args.time_limit)
        code, output = result.returncode, (result.stdout + result.stderr).strip().splitlines()
    except subprocess.TimeoutExpired:
        code, output = None, [f"time-out after {args.time_limit} s"]
    failures = [line.strip() for line in output if re.search(r"\bFAIL|MISMATCH|NOT caught|error", line)]
    if not args.keep:
        shutil.rmtree(work, ignore_errors=True)
    return code, failures[:3] + output[-2:]


def run(args):
    rows = read_table()
    if not rows:
        sys.exit(f"mutate: {TABLE} has no rows")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    sources = [f for f in tracked if f.endswith((".sv", ".lpf"))]

    # Rows to run, and the line each one changes
    verdicts = {}
    planned = {}
    for row in rows:
        if row["status"] not in ("active", "missed"):
            verdicts[row["id"]] = (None, f"{row['status']} ({row['note']}), not run", [])
            continue
        hits = locate(row, sources)
        if len(hits) != 1:
            verdicts[row["id"]] = (False, f"line found {len(hits)} times, the row must be made to "
                                          f"follow it", [])
            continue
        path, number = hits[0]
        command = check_for(path)
        if command is None:
            verdicts[row["id"]] = (False, f"no check is mapped to {path}", [])
            continue
        with open(path) as handle:
            original = handle.read().split("\n")[number]
        change = mutated(row["operator"], original)
        if change is None:
            verdicts[row["id"]] = (False, f"operator {row['operator']} no longer applies to its line", [])
            continue
        planned[row["id"]] = (row, path, number, change, command)

    # Each check once on the unmodified copy, so that a check that fails
    # anyway cannot count as a catch, then every mutant, side by side
    commands = sorted({tuple(item[4]) for item in planned.values()})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {command: pool.submit(check_copy, args.work_dir, "baseline", tracked, None,
                                          list(command), args)
                     for command in commands}
        mutants = {key: pool.submit(check_copy, args.work_dir, f"mutant{key}", tracked,
                                    (path, number, change), command, args)
                   for key, (row, path, number, change, command) in planned.items()}

        for key, (row, path, number, change, command) in planned.items():
            where = f"{row['operator']} at {path}:{number + 1}"
            check = " ".join(command)
            base_code, base_lines = baselines[tuple(command)].result()
            code, lines = mutants[key].result()
            if base_code != 0:
                verdicts[key] = (False, f"undecided, {check} fails on the unmodified copy ({where})",
                                 base_lines)
            elif code is None:
                verdicts[key] = (False, f"undecided, {check} timed out ({where})", lines)
            elif code != 0 and row["status"] == "active":
                verdicts[key] = (True, f"caught by {check} ({where})", lines)
            elif code != 0:
                verdicts[key] = (False, f"caught by {check}, but listed as missed: make the row "
                                        f"active ({where})", lines)
            elif row["status"] == "missed":
                verdicts[key] = (None, f"listed miss, not caught by {check} ({where}): "
                                       f"{row['note']}", lines)
            else:
                verdicts[key] = (False, f"NOT caught by {check} ({where})", lines)

    caught = failed = listed = 0
    for row in rows:
        ok, text, lines = verdicts[row["id"]]
        print(f"mutate {row['id']}: {text}")
        for line in lines:
            print("    " + line)
        caught += ok is True
        failed += ok is False
        listed += ok is None and row["status"] == "missed"
    print(f"mutants: {caught} passed, {failed} failed, {listed} listed misses")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, default=3)
    drawing.add_argument("--lpf", type=int, default=1, help="rows drawn from the constraints")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--files", nargs="+", help="draw from these files only")
    running = sub.add_parser("run")
    running.add_argument("--work-dir", default="build/mutants")
    running.add_argument("--time-limit", type=int, default=1500)
    running.add_argument("--jobs", type=int, default=4, help="checks run side by side")
    running.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        os.makedirs(args.work_dir, exist_ok=True)
        args.work_dir = os.path.abspath(args.work_dir)
        run(args)


if __name__ == "__main__":
    main()
