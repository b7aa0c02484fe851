#!/usr/bin/env python3
# ============================================================================
# pnr.py
# Place and route both builds on several seeds
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def check(name, *arguments):
    result = subprocess.run([sys.executable, os.path.join(HERE, name)] + list(arguments),
                            capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr).rstrip()


def run_one(build, seed, args, picture, out_dir=None):
    out = os.path.join(out_dir or args.out_dir, build, f"seed{seed}")
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(args.synth_dir, f"hb_top_{build}.json")
    report = os.path.join(out, "report.json")
    placed = os.path.join(out, "placed.json")
    for stale in (report, placed, os.path.join(out, "hb_top.config"), os.path.join(out, "hb_top.bit")):
        if os.path.exists(stale):
            os.remove(stale)

    command = [
        "nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
        "--json", netlist, "--lpf", args.lpf,
        "--placer", "static", "--seed", str(seed),
    ] + ([] if args.free else ["--pre-place", os.path.join(HERE, "shell_bind.py")]) + [
        "--report", report, "--detailed-timing-report",
        "--textcfg", os.path.join(out, "hb_top.config"),
        "--write", placed,
    ]
    environment = dict(os.environ, HB_SHELL_PLACE=os.path.abspath(args.shell_place or ""))

    start = time.time()
    with open(os.path.join(out, "nextpnr.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit, env=environment)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    record = {"build": build, "seed": seed, "exit": code, "seconds": round(time.time() - start)}

    if os.path.isfile(report):
        summary = subprocess.run(
            [sys.executable, os.path.join(HERE, "report.py"), "--routed", report,
             "--json-out", os.path.join(out, "summary.json"), "--summary-only"],
            capture_output=True, text=True)
        record["summary"] = summary.stdout
        if os.path.isfile(os.path.join(out, "summary.json")):
            with open(os.path.join(out, "summary.json")) as handle:
                record.update(json.load(handle))
    else:
        record["summary"] = "no report written"
        record["setup_met"] = False

    have_both = os.path.isfile(report) and os.path.isfile(placed)
    record["hold_met"], record["hold"] = check("hold.py", "--report", report, "--placed", placed) \
        if have_both else (False, "no report")
    record["io_budget_met"], record["io_budget"] = check(
        "io_budget.py", "--report", report, "--placed", placed) if have_both else (False, "no report")
    record["crossings_met"], record["crossings"] = check(
        "crossings.py", "--report", report, "--spec", args.spec) if os.path.isfile(report) else (False, "no report")

    bitstream = os.path.join(out, "hb_top.bit")
    if code == 0 and os.path.isfile(os.path.join(out, "hb_top.config")):
        packed = subprocess.run(["ecppack", os.path.join(out, "hb_top.config"), bitstream],
                                capture_output=True, text=True)
        record["bitstream"] = packed.returncode == 0
    else:
        record["bitstream"] = False

    if picture and os.path.isfile(placed):
        subprocess.run([sys.executable, os.path.join(HERE, "placement_png.py"),
                        placed, os.path.join(out, "placement.png")])

    with open(os.path.join(out, "record.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    return record


def digest(path):
    if not os.path.isfile(path):
        return None
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def met(record):
    return record["exit"] == 0 and bool(record.get("setup_met")) and record["hold_met"]


# A build is closed when its committed seed (the first) meets every check and
# all but one of the other seeds meet timing
def build_closed(records):
    first = records[0]
    committed_ok = met(first) and first["io_budget_met"] and first["crossings_met"]
    others = sum(1 for record in records[1:] if met(record))
    return committed_ok and others >= max(len(records) - 2, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--shell-place", help="committed shell placement file")
    parser.add_argument("--free", action="store_true",
                        help="place the shell freely, the run that make shell-place extracts from")
    parser.add_argument("--spec", default=os.path.join(os.path.dirname(HERE), "doc", "specification.rst"))
    parser.add_argument("--builds", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=8)
    # A full-build job routes in 52 to 57 minutes with eight jobs side by side
    # (runs 13 and 15), and took 86 minutes with simulations sharing the
    # machine (run 17, seed 3), where two others were stopped at 90 minutes.
    # The limit stops a job that hangs; it is not a target.
    parser.add_argument("--time-limit", type=int, default=9000, help="seconds for one nextpnr run")
    parser.add_argument("--again", metavar="DIR",
                        help="route the first seed of each build a second time into DIR")
    args = parser.parse_args()

    if args.free == bool(args.shell_place):
        sys.exit("pnr: give either --shell-place or --free")
    if args.again and os.path.abspath(args.again) == os.path.abspath(args.out_dir):
        sys.exit("pnr: --again needs a folder other than --out-dir")
    if not args.free:
        fresh, text = check("shell_place.py", "check", "--placement", args.shell_place,
                            "--shell-netlist", os.path.join(args.synth_dir, "shell.json"))
        print(text)
        if not fresh:
            sys.exit("pnr: the shell placement does not belong to this shell netlist")

    jobs = [(build, seed, seed == args.seeds[0], None) for build in args.builds for seed in args.seeds]
    count = len(jobs)
    if args.again:
        jobs += [(build, args.seeds[0], False, args.again) for build in args.builds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(job[0], job[1], args, job[2], job[3]), jobs))
    records, repeated = results[:count], results[count:]

    closed = True
    committed = {}
    for build in args.builds:
        mine = [r for r in records if r["build"] == build]
        committed[build] = mine[0]
        closed &= build_closed(mine)
        for record in mine:
            print(f"== {build} seed {record['seed']}: exit {record['exit']}, {record['seconds']} s, "
                  f"timing {'met' if met(record) else 'not met'}, bitstream {record['bitstream']}")
            print(record["summary"].rstrip())
            print("hold: " + record["hold"])
            print("Interface budgets:\n" + record["io_budget"])
            print("Clock crossings:\n" + record["crossings"])

        placed = os.path.join(args.out_dir, build, f"seed{args.seeds[0]}", "placed.json")
        in_cells, text = check("io_check.py", placed) if os.path.isfile(placed) else (False, "no placed netlist")
        print(f"== {build}: SDRAM and bridge registers in the I/O cells\n{text}")
        closed &= in_cells

    if args.free:
        print("== shell placement: free in this run, reuse not checked")
        closed = False
    elif "full" in committed and "export" in committed:
        seed_dirs = {b: os.path.join(args.out_dir, b, f"seed{args.seeds[0]}") for b in ("full", "export")}
        same, text = check("shell_place.py", "compare",
                           "--full-placed", os.path.join(seed_dirs["full"], "placed.json"),
                           "--export-placed", os.path.join(seed_dirs["export"], "placed.json"),
                           "--full-report", os.path.join(seed_dirs["full"], "report.json"),
                           "--export-report", os.path.join(seed_dirs["export"], "report.json"),
                           "--placement", args.shell_place)
        print(f"== shell placement, seed {args.seeds[0]}, full against export\n{text}")
        closed &= same

    # A second routing of the same netlist and seed; its result does not
    # change the closure status
    for record in repeated:
        bitstream = os.path.join(record["build"], f"seed{record['seed']}", "hb_top.bit")
        first, second = (digest(os.path.join(root, bitstream)) for root in (args.out_dir, args.again))
        state = "missing" if not (first and second) else "the same" if first == second else "different"
        print(f"== {record['build']} seed {record['seed']} again: exit {record['exit']}, "
              f"{record['seconds']} s, bitstream {state}")
    if args.again:
        with open(os.path.join(args.again, "records.json"), "w") as handle:
            json.dump(repeated, handle, indent=1)

    with open(os.path.join(args.out_dir, "records.json"), "w") as handle:
        json.dump(records, handle, indent=1)
    if not closed:
        sys.exit("pnr: not every build met timing, the interface budgets, the crossings, the I/O "
                 "cell check and the shell placement on the committed seed, and timing on all but "
                 "one of the others")


if __name__ == "__main__":
    main()
