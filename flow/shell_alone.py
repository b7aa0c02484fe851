#!/usr/bin/env python3
# ============================================================================
# shell_alone.py
# Whole shell timed in its pin harness
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

from report import lpf_ports, top_ports

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

PACKAGES = "rtl/pkg/hb_pkg.sv rtl/pkg/hb_regs_pkg.sv"
STUB = "flow/shell_alone_core.sv"

# Input clocks a third above their frequencies. The PLLs and the clk_ctrl
# buffer pass the factor on, which puts clk_sdram at 166.5 MHz.
TARGETS = {"adc_a_dco": 117.0, "adc_b_dco": 117.0, "osc_25m": 33.3, "ft_clk": 133.0}

DOMAINS = ("clk_core", "clk_rxb", "clk_sdram", "clk_host", "clk_ctrl")


def yosys(script, log, out_dir, **variables):
    environment = dict(os.environ, OUT_DIR=out_dir, PACKAGES=PACKAGES, TMPDIR="/tmp", **variables)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-c", script], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=ROOT, env=environment)
    if result.returncode != 0:
        sys.exit(f"shell_alone: {script} failed, see {log}")


def write_lpf(source, target):
    with open(source) as handle:
        text = handle.read()
    for port, frequency in TARGETS.items():
        pattern = rf'^FREQUENCY PORT "{port}"\s+[0-9.]+ MHZ;$'
        text, count = re.subn(pattern, f'FREQUENCY PORT "{port}" {frequency:.1f} MHZ;', text, flags=re.M)
        if count != 1:
            sys.exit(f"shell_alone: {source} has {count} FREQUENCY lines for {port}, expected 1")
    with open(target, "w") as handle:
        handle.write(text)


def place(seed, netlist, lpf, out_dir, time_limit):
    report = os.path.join(out_dir, f"seed{seed}.json")
    log = os.path.join(out_dir, f"seed{seed}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
               "--json", netlist, "--lpf", lpf, "--placer", "static", "--seed", str(seed),
               "--report", report, "--detailed-timing-report"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=time_limit).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return seed, code, round(time.time() - start)


def domain(clock):
    names = [name for name in DOMAINS if re.search(rf"\b{name}$", clock.replace("$", " ").replace(".", " "))]
    return names[0] if names else clock


def limiting_path(report, clock):
    for path in report.get("critical_paths", []):
        ends = {re.sub(r"^(posedge|negedge) ", "", path.get(end, "")) for end in ("from", "to")}
        if ends != {clock}:
            continue
        steps = path.get("path") or []
        if not steps:
            return None
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        return {"source": steps[0]["from"]["cell"], "sink": steps[-1]["to"]["cell"],
                "logic_ns": round(logic, 2), "routing_ns": round(routing, 2),
                "cells": sum(1 for step in steps if step["type"] == "logic")}
    return None


def judge(seed, code, log, report_path):
    problems = []
    if code != 0:
        problems.append(f"nextpnr exit {code}")
    try:
        with open(log) as handle:
            if "Program finished normally" not in handle.read():
                problems.append("nextpnr did not finish normally")
    except OSError:
        problems.append("no log")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return {"seed": seed, "clocks": {}, "problems": problems + ["no report"]}

    fmax = report.get("fmax")
    if not fmax:
        return {"seed": seed, "clocks": {}, "problems": problems + ["fmax section missing"]}
    if not report.get("critical_paths"):
        problems.append("critical_paths section missing")

    clocks = {}
    for clock, figures in fmax.items():
        achieved, constraint = figures["achieved"], figures["constraint"]
        entry = {"net": clock, "achieved": round(achieved, 2), "constraint": round(constraint, 2),
                 "met": achieved >= constraint}
        if not entry["met"]:
            entry["path"] = limiting_path(report, clock)
            problems.append(f"{domain(clock)} {achieved:.2f} MHz against {constraint:.2f} MHz")
            if entry["path"] is None:
                problems.append(f"{domain(clock)}: no critical path in the report")
        clocks[domain(clock)] = entry
    for name in DOMAINS:
        if name not in clocks:
            problems.append(f"{name} missing from the fmax section")
    return {"seed": seed, "clocks": clocks, "problems": problems}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out-dir", default="build/shell_alone")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "hb_top.lpf"))
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for one nextpnr run")
    parser.add_argument("--check-only", action="store_true",
                        help="judge the reports already in --out-dir")
    args = parser.parse_args()
    out_dir = os.path.abspath(args.out_dir)
    os.makedirs(out_dir, exist_ok=True)

    # Reports judged again keep no nextpnr exit code, so their logs decide
    runs = {seed: (seed, 0, None) for seed in args.seeds}
    if not args.check_only:
        # Synthesis: the shell as the flow makes it, the stub core, the link
        yosys("flow/synth_shell.tcl", os.path.join(out_dir, "synth_shell.log"), out_dir)
        yosys("flow/synth_core.tcl", os.path.join(out_dir, "synth_core.log"), out_dir,
              BUILD="full", CORE_SOURCES=STUB)
        yosys("flow/link.tcl", os.path.join(out_dir, "link.log"), out_dir, BUILD="full")

        # Every port at its pin with its standard
        netlist = os.path.join(out_dir, "hb_top_full.json")
        located, standards = lpf_ports(args.lpf)
        loose = [port for port in top_ports(netlist) if port not in located & standards]
        if loose:
            sys.exit(f"shell_alone: no pin or I/O standard in {args.lpf} for {' '.join(loose)}")
        lpf = os.path.join(out_dir, "shell_alone.lpf")
        write_lpf(args.lpf, lpf)

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            done = pool.map(lambda seed: place(seed, netlist, lpf, out_dir, args.time_limit), args.seeds)
            runs = {seed: (seed, code, seconds) for seed, code, seconds in done}

    # Judgement
    results = []
    for seed in args.seeds:
        _, code, seconds = runs[seed]
        result = judge(seed, code, os.path.join(out_dir, f"seed{seed}.log"),
                       os.path.join(out_dir, f"seed{seed}.json"))
        result["seconds"] = seconds
        results.append(result)

    print(f"{'seed':>4s} " + " ".join(f"{name:>18s}" for name in DOMAINS))
    for result in results:
        cells = []
        for name in DOMAINS:
            entry = result["clocks"].get(name)
            cells.append(f"{'-':>18s}" if entry is None else
                         f"{entry['achieved']:8.2f}/{entry['constraint']:6.2f} {'ok' if entry['met'] else 'NO'}")
        print(f"{result['seed']:4d} " + " ".join(cells))
    for result in results:
        for name, entry in result["clocks"].items():
            path = entry.get("path")
            if path:
                print(f"seed {result['seed']} {name}: {path['source']} -> {path['sink']}, "
                      f"{path['cells']} logic cells, logic {path['logic_ns']} ns, routing {path['routing_ns']} ns")
        for problem in result["problems"]:
            print(f"seed {result['seed']}: {problem}")

    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    if any(result["problems"] for result in results):
        sys.exit("shell_alone: a clock missed its target or a run is incomplete")


if __name__ == "__main__":
    main()
