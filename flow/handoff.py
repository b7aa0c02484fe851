#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Generated tables of the hand-off document
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

import crossings
import io_budget
import pinplan

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

MARKER = re.compile(r"^\.\. handoff\.py (begin|end) ([a-z_]+)$")
BUILD_NAMES = ("full", "export")
SIDES = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 5: "bottom", 6: "left", 7: "left"}
VCCIO = {"LVDS": "2.5 V", "LVCMOS25": "2.5 V", "LVCMOS33": "3.3 V"}
RECORD_KEYS = ("exit", "seconds", "clocks", "setup_met", "hold_met", "hold", "io_budget_met", "io_budget",
               "crossings_met", "crossings", "bitstream", "utilization")
BUDGET_ITEMS = (("SDRAM", "d_clk (forwarded clock to pad)"), ("SDRAM", "d_cmd (launch to pad)"),
                ("SDRAM", "d_clk - d_cmd"), ("SDRAM", "D = d_clk + d_in"),
                ("Bridge", "d_in (pad to capture register)"), ("Bridge", "d_out (clock to pad)"),
                ("Bridge", "input setup margin"), ("Bridge", "input hold margin"),
                ("Bridge", "output setup margin"), ("Bridge", "output hold margin"))
RESOURCES = (("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "flip-flops"), ("DP16KD", "EBR"),
             ("MULT18X18D", "MULT18"), ("TRELLIS_IO", "I/O pads"), ("EHXPLLL", "PLLs"),
             ("DCCA", "clock buffers"))


def fail(message):
    sys.exit(f"handoff: {message}")


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{path} is missing ({what})")
    with open(path, errors="replace") as handle:
        return handle.read()


def read_json(path, what):
    text = read_text(path, what)
    try:
        return json.loads(text)
    except ValueError as error:
        fail(f"{path} is not valid JSON ({what}): {error}")


def sha256(path, what):
    if not os.path.isfile(path):
        fail(f"{path} is missing ({what})")
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def table(caption, header, rows, wrap=None):
    """Simple table, with the columns named in wrap folded onto continuation lines"""
    wrap = wrap or {}
    cells = [list(header)] + [[str(c) for c in row] for row in rows]
    for row in cells:
        if len(row) != len(header) or not row[0]:
            fail(f"table {caption!r}: malformed row {row}")
    folded = []
    for row in cells:
        parts = [textwrap.wrap(c, wrap[n]) if n in wrap and n > 0 else [c] for n, c in enumerate(row)]
        depth = max(len(p) for p in parts)
        folded.append([[p[k] if k < len(p) else "" for p in parts] for k in range(depth)])
    widths = [max(len(line[n]) for row in folded for line in row) for n in range(len(header))]
    rule = "   " + "  ".join("=" * w for w in widths)

    def text(line):
        return ("   " + "  ".join(c.ljust(w) for c, w in zip(line, widths))).rstrip()

    body = [text(line) for row in folded[1:] for line in row]
    return [f".. table:: {caption}", "", rule] + [text(line) for line in folded[0]] + [rule] + body + [rule]


def ns(value):
    return f"{value:.2f} ns"


def span(values):
    low, high = values
    return f"{low:.2f} to {high:.2f} ns" if high != low else ns(low)


# ----------------------------------------------------------------------------
# Committed inputs
# ----------------------------------------------------------------------------

def read_lpf(path):
    frequency, site, attributes = {}, {}, {}
    for number, line in enumerate(read_text(path, "constraint file").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ;', text)
        if match:
            frequency[match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)";', text)
        if match:
            site[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+);', text)
        if match:
            attributes[match.group(1)] = dict(pair.split("=") for pair in match.group(2).split())
            continue
        fail(f"{path}:{number}: line not understood: {text}")
    for port in set(site) ^ set(attributes):
        fail(f"{path}: {port} has a pin or an IOBUF line but not both")
    for port in frequency:
        if port not in site:
            fail(f"{path}: clock {port} has no pin")
    return frequency, site, attributes


def read_plan(lpf_path, site, attributes):
    rows = pinplan.plan()
    if pinplan.lpf_text(rows) != read_text(lpf_path, "constraint file"):
        fail(f"{lpf_path} differs from the plan of flow/pinplan.py (run make pinplan)")
    errors, info = pinplan.check(rows)
    if errors:
        fail("pin plan: " + "; ".join(errors))
    for port, pin, _, standard, _ in rows:
        if site.get(port) != pin or attributes.get(port, {}).get("IO_TYPE") != standard:
            fail(f"{lpf_path}: {port} is not on {pin} as {standard}")
    return rows, info


def read_simple_table(path, caption):
    """Rows of the simple table under '.. table:: caption', with continuation lines joined"""
    lines = read_text(path, "specification").splitlines()
    try:
        start = lines.index(f".. table:: {caption}")
    except ValueError:
        fail(f"{path}: no table {caption!r}")
    rules = [n for n in range(start, min(start + 200, len(lines)))
             if re.match(r"^\s+=+(\s+=+)+\s*$", lines[n])][:3]
    if len(rules) < 3:
        fail(f"{path}: table {caption!r} is not a simple table")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]

    def split(line):
        return [line[a:b if k + 1 < len(columns) else len(line)].strip() if len(line) > a else ""
                for k, (a, b) in enumerate(columns)]

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        fields = split(line)
        if fields[0]:
            rows.append(fields)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], fields)]
    if not rows:
        fail(f"{path}: table {caption!r} has no rows")
    return split(lines[rules[0] + 1]), rows


def read_clock_gen(path):
    text = re.sub(r"//[^\n]*", "", read_text(path, "clock generator RTL"))
    pattern = re.compile(r"(?:\(\*(?P<attributes>[^*]*)\*\)\s*)?(?P<type>EHXPLLL|DCCA)\s*"
                         r"(?:#\s*\((?P<parameters>.*?)\)\s*)?(?P<name>\w+)\s*\((?P<ports>.*?)\);", re.S)
    plls, buffers = {}, {}
    for match in pattern.finditer(text):
        ports = {k: v.strip() for k, v in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group("ports"))}
        if match.group("type") == "DCCA":
            buffers[ports.get("CLKO", "")] = (match.group("name"), ports.get("CLKI", ""))
            continue
        parameters = {k: v.strip().strip('"') for k, v in
                      re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group("parameters") or "")}
        plls[match.group("name")] = {
            "parameters": parameters, "ports": ports,
            "attributes": dict(re.findall(r'(\w+)\s*=\s*"([^"]*)"', match.group("attributes") or ""))}
    if not plls:
        fail(f"{path}: no EHXPLLL instance found")
    return plls, buffers


def pll_figures(name, pll, frequency, path):
    parameters, ports = pll["parameters"], pll["ports"]
    for key in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOP_CPHASE", "CLKOP_FPHASE", "FEEDBK_PATH"):
        if key not in parameters:
            fail(f"{path}: {name} has no {key}")
    if parameters["FEEDBK_PATH"] != "CLKOP" or ports.get("CLKFB") != ports.get("CLKOP"):
        fail(f"{path}: {name} is not fed back from CLKOP")
    source = ports.get("CLKI")
    if source not in frequency:
        fail(f"{path}: {name} input {source} has no FREQUENCY constraint")
    reference = frequency[source]
    clkop = reference * int(parameters["CLKFB_DIV"]) / int(parameters["CLKI_DIV"])
    vco = clkop * int(parameters["CLKOP_DIV"])
    outputs = {"CLKOP": (clkop, int(parameters["CLKOP_DIV"]), parameters["CLKOP_CPHASE"],
                         parameters["CLKOP_FPHASE"])}
    if ports.get("CLKOS"):
        outputs["CLKOS"] = (vco / int(parameters["CLKOS_DIV"]), int(parameters["CLKOS_DIV"]),
                            parameters["CLKOS_CPHASE"], parameters["CLKOS_FPHASE"])
    stated = pll["attributes"]
    for pin, value in (("CLKI", reference), ("CLKOP", clkop)) + \
            ((("CLKOS", outputs["CLKOS"][0]),) if "CLKOS" in outputs else ()):
        given = stated.get(f"FREQUENCY_PIN_{pin}")
        if given is None or abs(float(given) - value) > 0.01:
            fail(f"{path}: {name} FREQUENCY_PIN_{pin} is {given}, the dividers give {value:.2f} MHz")
    return source, reference, vco, outputs


# ----------------------------------------------------------------------------
# Run outputs
# ----------------------------------------------------------------------------

def read_run(run_dir, build, seed):
    folder = os.path.join(run_dir, build, f"seed{seed}")
    if not os.path.isdir(folder):
        fail(f"{folder} is missing (no {build} build on seed {seed} in {run_dir})")
    record = read_json(os.path.join(folder, "record.json"), f"{build} seed {seed} record")
    for key in RECORD_KEYS:
        if key not in record:
            fail(f"{folder}/record.json has no {key!r} section")
    if record["exit"] != 0:
        fail(f"{folder}: nextpnr exit {record['exit']}, the run did not finish")
    report = read_json(os.path.join(folder, "report.json"), f"{build} seed {seed} nextpnr report")
    if not report.get("fmax"):
        fail(f"{folder}/report.json has no fmax section")
    placed = read_json(os.path.join(folder, "placed.json"), f"{build} seed {seed} placed netlist")
    modules = placed.get("modules") or {}
    top = modules.get("top") or next(iter(modules.values()), None)
    if not top or "ports" not in top or "cells" not in top:
        fail(f"{folder}/placed.json has no top module with ports and cells")
    bitstream = os.path.join(folder, "hb_top.bit")
    return {
        "folder": folder, "record": record, "report": report, "top": top,
        "clocks": read_fmax(report, folder),
        "hold": read_hold(record["hold"], folder),
        "budget": read_budget(record["io_budget"], folder),
        "pairs": read_pairs(record["crossings"], folder),
        "gray": read_gray(record["crossings"], folder),
        "bitstream": sha256(bitstream, f"{build} seed {seed} bitstream"),
        "bitstream_size": os.path.getsize(bitstream),
        "part": read_part(bitstream),
    }


def read_fmax(report, folder):
    clocks = {}
    for name, figures in report["fmax"].items():
        if "achieved" not in figures or "constraint" not in figures:
            fail(f"{folder}/report.json: fmax of {name} has no achieved or constraint figure")
        clocks[crossings.short(name).split("$")[0]] = (figures["constraint"], figures["achieved"])
    return clocks


def read_hold(text, folder):
    match = re.fullmatch(r"hold: (\d+) endpoints, worst bound ([+-]\d+\.\d+) ns at (\S+) \(net (.+)\); "
                         r"clock-to-Q (\d+\.\d+) ns, hold (\d+\.\d+) ns, skew (\d+\.\d+) ns assumed",
                         text.strip())
    if not match:
        fail(f"{folder}/record.json: hold section not understood: {text.strip()[:120]}")
    return {"endpoints": int(match.group(1)), "bound": float(match.group(2)), "at": match.group(3),
            "clock_to_q": float(match.group(5)), "hold": float(match.group(6)),
            "skew": float(match.group(7))}


def read_budget(text, folder):
    figures, section = {}, None
    for line in text.splitlines():
        if line in ("SDRAM", "Bridge"):
            section = line
            continue
        if line.startswith("  not timed, "):
            reason, names = line[len("  not timed, "):].split(":", 1)
            figures.setdefault((section, "not timed"), []).append((reason, names.split()))
            continue
        match = re.fullmatch(r"  (.{32}) +(-?\d+\.\d+)(?: \.\. +(-?\d+\.\d+))? ns(?:  (.*))?", line)
        if not match or section is None:
            fail(f"{folder}/record.json: interface budget line not understood: {line.strip()}")
        low = float(match.group(2))
        high = float(match.group(3)) if match.group(3) else low
        figures[(section, match.group(1).strip())] = (low, high, (match.group(4) or "").strip())
    for key in figures:
        if key not in BUDGET_ITEMS and key[1] != "not timed":
            fail(f"{folder}/record.json: interface budget item {key[1]!r} is not known")
    for key in BUDGET_ITEMS:
        if key not in figures:
            fail(f"{folder}/record.json: interface budget has no {key[0]} figure {key[1]!r}")
    return figures


def read_gray(text, folder):
    gray = {}
    parts = text.split("\n\nGray pointers\n")
    if len(parts) != 2:
        fail(f"{folder}/record.json: crossings section has no Gray pointer table")
    lines = parts[1].splitlines()
    if not lines or not lines[0].split()[:3] == ["Pointer", "Row", "Bits"]:
        fail(f"{folder}/record.json: Gray pointer table has no header")
    for line in lines[1:]:
        if not line.strip() or re.fullmatch(r"\s+\S+\[\d+\]\s+\d+\.\d+ to\s+\d+\.\d+ ns", line):
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)/(\d+)\s+(\S+)\s+(\S+)\s+(\d+\.\d+) ns\s+"
                             r"(\d+\.\d+) ns\s+(\d+\.\d+) ns\s+(\d+\.\d+) ns\s+(met|NOT MET|NOT LISTED)", line)
        if not match:
            fail(f"{folder}/record.json: Gray pointer line not understood: {line.strip()}")
        gray[match.group(1)] = {"row": match.group(2), "bits": int(match.group(4)),
                                "found": int(match.group(3)), "source": match.group(5),
                                "sink": match.group(6), "latest": float(match.group(8)),
                                "spread": float(match.group(9)), "bound": float(match.group(10)),
                                "state": match.group(11)}
    if not gray:
        fail(f"{folder}/record.json: Gray pointer table lists no pointer")
    return gray


def read_pairs(text, folder):
    pairs = {}
    text = text.split("\n\nGray pointers\n")[0]
    lines = text.splitlines()
    if not lines or not re.fullmatch(r"From\s+To\s+Routed\s+Bound\s+Rows", lines[0].strip()):
        fail(f"{folder}/record.json: crossings section has no header")
    for line in lines[1:]:
        match = re.fullmatch(r"(\S+)\s+(\S+)\s+(\d+\.\d+) ns\s+(?:(\d+\.\d+) ns|-)\s+(.+?)\s+"
                             r"(met|NOT MET|NOT LISTED|synchronizer only)", line.strip())
        if match:
            source, sink = (crossings.ALIASES.get(name, name) for name in match.group(1, 2))
            pairs[(source, sink)] = {"routed": float(match.group(3)),
                                     "bound": float(match.group(4)) if match.group(4) else None,
                                     "rows": match.group(5), "state": match.group(6)}
            continue
        match = re.fullmatch(r"(.+) -> (.+): clock not known to the specification", line.strip())
        if match:
            pairs[(match.group(1), match.group(2))] = {"routed": None, "bound": None, "rows": "-",
                                                        "state": "clock not known"}
            continue
        fail(f"{folder}/record.json: crossings line not understood: {line.strip()}")
    if not pairs:
        fail(f"{folder}/record.json: crossings section lists no clock pair")
    return pairs


def read_part(path):
    with open(path, "rb") as handle:
        match = re.search(rb"Part: ([\w-]+)", handle.read(256))
    if not match or match.group(1) != b"LFE5U-85F-8CABGA554":
        fail(f"{path}: the header names no part or another part than LFE5U-85F-8CABGA554")
    return match.group(1).decode()


def yosys_version(synth_dir, build):
    path = os.path.join(synth_dir, f"synth_core_{build}.log")
    match = re.search(r"^\s*Yosys (\S+)", read_text(path, f"{build} synthesis log"), re.M)
    if not match:
        fail(f"{path}: no Yosys version line")
    return match.group(1)


def installed(command, pattern):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} cannot be run: {error}")
    match = re.search(pattern, result.stdout + result.stderr)
    if not match:
        fail(f"{command[0]} --version printed no version")
    return match.group(1)


def shell_compare(runs, placement):
    full, export = runs["full"], runs["export"]
    command = [sys.executable, os.path.join(HERE, "shell_place.py"), "compare",
               "--full-placed", os.path.join(full["folder"], "placed.json"),
               "--export-placed", os.path.join(export["folder"], "placed.json"),
               "--full-report", os.path.join(full["folder"], "report.json"),
               "--export-report", os.path.join(export["folder"], "report.json"),
               "--placement", placement]
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout
    counts = re.search(r"Shell cells compared: (\d+), on different bels: (\d+), in one build only: (\d+), "
                       r"left free in a build or the file: (\d+)", text)
    off = re.search(r"Cells off their bel in \S+: (\d+)", text)
    if not counts or not off:
        fail("shell_place.py compare gave no cell counts: " + (result.stdout + result.stderr).strip()[-300:])
    groups = re.findall(r"^(ADC lanes|SDRAM|bridge)\s+(in|out)\s+(\d+)\s+(\d+\.\d+) \.\.\s+(\d+\.\d+)\s+"
                        r"(\d+\.\d+) \.\.\s+(\d+\.\d+)\s+([+-]\d+\.\d+) ns \((.+)\)$", text, re.M)
    if not groups:
        fail("shell_place.py compare gave no pad-net delays: " + text.strip()[-300:])
    return {"compared": int(counts.group(1)), "moved": int(counts.group(2)),
            "one_build": int(counts.group(3)), "free": int(counts.group(4)), "off": int(off.group(1)),
            "groups": groups, "passed": result.returncode == 0}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# First of the Makefile's SEEDS
COMMITTED_SEED = 1

def run_block(args, runs, again):
    rows = [("Run", f"{args.run}, commit {args.commit}"), ("Builds", ", ".join(runs)),
            ("Seed", f"{args.seed}, the committed seed" if args.seed == COMMITTED_SEED
                     else f"{args.seed}, not the committed seed {COMMITTED_SEED}")]
    for build, run in runs.items():
        rows.append((f"{build.capitalize()} build", f"nextpnr exit 0 in {run['record']['seconds']} s, "
                     f"setup {'met' if run['record']['setup_met'] else 'NOT MET'}, "
                     f"hold {'met' if run['record']['hold_met'] else 'NOT MET'}"))
    rows.append(("Second routing", "compared in Rebuilding the Bitstreams" if again else "not made"))
    lines = ["Every table of this sheet except the resets table is written by flow/handoff.py",
             "(make handoff) from the committed constraints, RTL and specification and from",
             "the place-and-route run given in the following table.", ""]
    lines += table("Run of the generated tables", ("Item", "Value"), rows)
    absent = [build for build in BUILD_NAMES if build not in runs]
    if absent:
        lines += [""] + textwrap.wrap(f"The {' and '.join(absent)} build{'s were' if len(absent) > 1 else ' was'} "
                                      "not in this run, so the tables below have no column for "
                                      f"{'them' if len(absent) > 1 else 'it'}.", 78)
    return lines


def bank_block(rows):
    banks = {}
    for port, _, bank, standard, _ in rows:
        entry = banks.setdefault(bank, {"ports": 0, "pins": 0, "standards": set()})
        entry["ports"] += 1
        entry["pins"] += 2 if standard == "LVDS" else 1
        entry["standards"].add(standard)
    body = []
    for bank in sorted(banks):
        levels = {VCCIO[s] for s in banks[bank]["standards"]}
        if len(levels) != 1:
            fail(f"bank {bank} mixes VCCIO {sorted(levels)}")
        body.append((str(bank), SIDES[bank], levels.pop(), str(banks[bank]["ports"]),
                     str(banks[bank]["pins"]), ", ".join(sorted(banks[bank]["standards"]))))
    body.append(("Total", "\\-", "\\-", str(sum(b["ports"] for b in banks.values())),
                 str(sum(b["pins"] for b in banks.values())), "\\-"))
    return table("Banks", ("Bank", "Side", "VCCIO", "Ports", "Pins", "Standards"), body)


def directions(top):
    result = {}
    for name, port in top["ports"].items():
        bits = port["bits"]
        for index in range(len(bits)):
            result[name if len(bits) == 1 else f"{name}[{index}]"] = port["direction"]
    return result


def pin_block(rows, info, attributes, runs):
    seen = None
    for build, run in runs.items():
        found = directions(run["top"])
        if seen is not None and found != seen:
            fail(f"the ports of the {build} build differ from those of the other build")
        seen = found
    short = {"input": "in", "output": "out", "inout": "inout"}
    body = []
    for port, pin, bank, standard, use in rows:
        if port not in seen:
            fail(f"port {port} of the pin plan is not in the placed netlist")
        given = attributes[port]
        if given.get("DIFFRESISTOR"):
            electrical = f"{given['DIFFRESISTOR']} ohm differential on chip"
        elif given.get("DRIVE"):
            electrical = f"{given['DRIVE']} mA, {given.get('SLEWRATE', 'default').lower()} slew"
        else:
            electrical = "default"
        _, complement, _ = info[port]
        body.append((port, short[seen[port]], pin, complement or "\\-", str(bank), VCCIO[standard],
                     standard, electrical, use))
    extra = sorted(set(seen) - {row[0] for row in rows})
    if extra:
        fail(f"ports without a pin in the plan: {', '.join(extra)}")
    return table("Pins", ("Port", "Dir", "Pin", "Compl.", "Bank", "VCCIO", "IO_TYPE",
                          "Termination or drive", "Use"), body)


def pll_block(plls, frequency, site, runs, path):
    builds = list(runs)
    body = []
    for name, pll in plls.items():
        source, reference, vco, outputs = pll_figures(name, pll, frequency, path)
        bels = []
        for build in builds:
            cells = runs[build]["top"]["cells"]
            cell = next((c for n, c in cells.items() if n.endswith(f"u_clock_gen.{name}")), None)
            if cell is None or "NEXTPNR_BEL" not in cell.get("attributes", {}):
                fail(f"{runs[build]['folder']}/placed.json: no placed cell for {name}")
            bels.append(cell["attributes"]["NEXTPNR_BEL"].split("/")[-1])
        parameters = pll["parameters"]
        dividers = f"{parameters['CLKI_DIV']} / {parameters['CLKFB_DIV']} / {parameters['CLKOP_DIV']}"
        for output, (value, divider, coarse, fine) in outputs.items():
            net = pll["ports"][output]
            dynamic = output == "CLKOS" and parameters.get("DPHASE_SOURCE") == "ENABLED"
            body.append((name, " / ".join(sorted(set(bels))), f"{source} ({site[source]})",
                         f"{reference:g} MHz", dividers, f"{vco:g} MHz", f"{output} to {net}",
                         str(divider), f"{coarse} / {fine}" + (", stepped" if dynamic else ""),
                         f"{value:g} MHz"))
    return table("PLL settings", ("PLL", "Site", "Input (pin)", "Input", "CLKI/FB/OP div", "VCO",
                                  "Output", "Div", "CPHASE / FPHASE", "Output freq."), body)


def trace_clock(clock, plls, buffers, frequency, path):
    """Source and nominal frequency of a clock net of clock_gen."""
    steps = []
    net = clock
    if net in buffers:
        steps.append(f"DCCA {buffers[net][0]}")
        net = buffers[net][1]
    if net in frequency:
        return " from ".join(steps + [net]), frequency[net]
    for name, pll in plls.items():
        source, _, _, outputs = pll_figures(name, pll, frequency, path)
        for output, figures in outputs.items():
            if pll["ports"][output] == net:
                return " from ".join(steps + [f"{name} {output}", source]), figures[0]
    fail(f"{path}: clock {clock} has no PLL, buffer or constrained port behind it")


def timing_block(plls, buffers, frequency, runs, path):
    names = [d for d in crossings.DOMAINS if d != "adc_a_dco"]
    for run in runs.values():
        names += [c for c in run["clocks"] if c not in names]
    header = ["Clock", "Source", "Nominal"]
    for build in runs:
        header += [f"{build.capitalize()} Fmax", "Margin"]
    body = []
    for clock in names:
        if clock in frequency:
            source, nominal = f"pin {clock}", frequency[clock]
        else:
            source, nominal = trace_clock(clock, plls, buffers, frequency, path)
        row = [clock, source, f"{nominal:g} MHz"]
        for build, run in runs.items():
            if clock not in run["clocks"]:
                fail(f"{run['folder']}/report.json: no fmax figure for {clock}")
            constraint, achieved = run["clocks"][clock]
            if abs(constraint - nominal) > 0.01:
                fail(f"{run['folder']}/report.json: {clock} constrained at {constraint} MHz, "
                     f"the clock plan gives {nominal:g} MHz")
            slack = 1000.0 / constraint - 1000.0 / achieved
            row += [f"{achieved:.2f} MHz", f"{100.0 * (achieved / constraint - 1.0):+.1f}%, {slack:+.2f} ns"]
        body.append(row)
    return table("Achieved clock frequencies", header, body)


def hold_block(runs):
    body = []
    for build, run in runs.items():
        hold = run["hold"]
        body.append((build, str(hold["endpoints"]), f"{hold['bound']:+.3f} ns", f"{hold['clock_to_q']:.3f} ns",
                     f"{hold['hold']:.3f} ns", f"{hold['skew']:.2f} ns (a)",
                     "met" if hold["bound"] >= 0 else "NOT MET"))
    return table("Hold bound", ("Build", "Endpoints", "Worst bound", "Clock-to-Q", "Largest hold",
                                "Clock skew", "Result"), body)


def crossing_block(spec, runs):
    _, rows = read_simple_table(spec, "Clock crossings")
    body = []
    for number, source, sink, cell, bound, _ in rows:
        froms, tos = crossings.domains_in(source), crossings.domains_in(sink)
        row = [number, source, sink, cell, bound]
        for run in runs.values():
            routed = [p["routed"] for (a, b), p in run["pairs"].items() if p["routed"] is not None and
                      ((a in froms and b in tos) or (b in froms and a in tos))]
            row.append(ns(max(routed)) if routed else "no path")
        body.append(row)
    header = ["No.", "From", "To", "Cell and rule", "Bound"] + [f"{b.capitalize()} worst" for b in runs]
    return table("Crossings and routed delays", header, body, wrap={1: 22, 2: 22, 3: 40, 4: 13})


def gray_block(runs):
    keys = []
    for run in runs.values():
        keys += [key for key in run["gray"] if key not in keys]
    header = ["Pointer", "Row", "Bits", "From", "To", "Bound"]
    for build in runs:
        header += [f"{build.capitalize()} spread", f"{build.capitalize()} latest"]
    header.append("Result")
    body = []
    for key in keys:
        known = [run["gray"][key] for run in runs.values() if key in run["gray"]]
        first = known[0]
        row = [key.replace("u_shell.", "").replace("u_shell_host.", ""), first["row"], str(first["bits"]),
               first["source"], first["sink"], ns(min(g["bound"] for g in known))]
        states = []
        for run in runs.values():
            pointer = run["gray"].get(key)
            if pointer is None:
                row += ["not reported", "\\-"]
                states.append("not reported")
            else:
                row += [ns(pointer["spread"]), ns(pointer["latest"])]
                states.append(pointer["state"])
        row.append("met" if all(state == "met" for state in states) else "NOT MET")
        body.append(row)
    return table("Gray pointer bits at their first synchronizer", header, body)


def pair_block(runs):
    keys = []
    for run in runs.values():
        keys += [key for key in run["pairs"] if key not in keys]
    header = ["From", "To", "Bound", "Rows"]
    for build in runs:
        header += [f"{build.capitalize()} routed", "Result"]
    body = []
    for key in keys:
        known = [run["pairs"][key] for run in runs.values() if key in run["pairs"]]
        bound = known[0]["bound"]
        row = [key[0], key[1], ns(bound) if bound is not None else "\\-", known[0]["rows"]]
        for run in runs.values():
            pair = run["pairs"].get(key)
            if pair is None:
                row += ["not reported", "\\-"]
            else:
                row += [ns(pair["routed"]) if pair["routed"] is not None else "\\-", pair["state"]]
        body.append(row)
    return table("Routed clock pairs", header, body)


def untimed(runs, section):
    lines = []
    for build, run in runs.items():
        for reason, names in run["budget"].get((section, "not timed"), []):
            lines += [""] + textwrap.wrap(f"The {build} build leaves {', '.join(names)} out of the "
                                          f"budget, because {'it is' if len(names) == 1 else 'they are'} "
                                          f"{reason}.", 78)
    return lines


def sdram_block(runs):
    limits = {"d_clk - d_cmd": io_budget.CLOCK_MINUS_COMMAND, "D = d_clk + d_in": io_budget.READ_DELAY}
    items = (("d_clk (forwarded clock to pad)", "Forwarded clock, launch to pin (d_clk)"),
             ("d_cmd (launch to pad)", "Command, launch to pin (d_cmd)"),
             ("d_clk - d_cmd", "Clock less command (d_clk - d_cmd)"),
             ("D = d_clk + d_in", "Read delay D = d_clk + d_in"))
    header = ["Item", "Limit"] + [f"{b.capitalize()}" for b in runs] + ["Least margin"]
    body = []
    for key, label in items:
        values = [run["budget"][("SDRAM", key)] for run in runs.values()]
        row = [label]
        if key in limits:
            low, high = limits[key]
            row.append(f"{low:+.1f} to {high:+.1f} ns (a)")
        else:
            row.append("\\-")
        row += [span(v[:2]) for v in values]
        if key in limits:
            margin = min(min(v[0] for v in values) - limits[key][0], limits[key][1] - max(v[1] for v in values))
            row.append(f"{margin:+.2f} ns")
        else:
            row.append("\\-")
        body.append(row)
    return table("SDRAM budget from the routed run", header, body) + untimed(runs, "SDRAM")


def bridge_block(runs):
    items = (("d_in (pad to capture register)", "Pin to capture register (d_in)"),
             ("d_out (clock to pad)", "Clock to pin (d_out)"),
             ("input setup margin", "Input setup margin"), ("input hold margin", "Input hold margin"),
             ("output setup margin", "Output setup margin"), ("output hold margin", "Output hold margin"))
    header = ["Item"] + [b.capitalize() for b in runs] + ["Result"]
    body = []
    for key, label in items:
        values = [run["budget"][("Bridge", key)] for run in runs.values()]
        if "margin" in key:
            state = "met" if all(v[0] >= 0 for v in values) else "NOT MET"
        else:
            state = "\\-"
        body.append([label] + [span(v[:2]) for v in values] + [state])
    return table("Bridge budget from the routed run", header, body) + untimed(runs, "Bridge")


def assumed_block():
    body = [("Bridge period", f"{io_budget.BRIDGE_PERIOD:.1f} ns"),
            ("ft_clk pad delay, not compensated", f"{io_budget.BRIDGE_CLOCK_PAD:.1f} ns (a)"),
            ("Board delay", f"{io_budget.BRIDGE_BOARD:.1f} ns (a)"),
            ("Bridge clock to output", f"{io_budget.BRIDGE_CLOCK_TO_OUTPUT:.1f} ns (a)"),
            ("Bridge output hold", f"{io_budget.BRIDGE_OUTPUT_HOLD:.1f} ns (a)"),
            ("Bridge input setup", f"{io_budget.BRIDGE_INPUT_SETUP:.1f} ns (a)"),
            ("Bridge input hold", f"{io_budget.BRIDGE_INPUT_HOLD:.1f} ns (a)"),
            ("FPGA input register setup", f"{io_budget.FPGA_SETUP:.1f} ns (a)"),
            ("FPGA input register hold", f"{io_budget.FPGA_HOLD:.1f} ns (a)")]
    return table("Bridge figures used by the budget", ("Figure", "Value"), body)


def adc_block(spec):
    header, rows = read_simple_table(spec, "ADC lane budget")
    return table("ADC lane budget", header, rows)


def floorplan_block(placement, runs, compare):
    rows, digest = [], None
    for line in read_text(placement, "shell placement").splitlines():
        match = re.match(r"# shell\.json sha256 ([0-9a-f]{64})$", line)
        if match:
            digest = match.group(1)
        if line and not line.startswith("#"):
            parts = line.split("\t")
            if len(parts) != 2:
                fail(f"{placement}: line not understood: {line}")
            rows.append(parts)
    if digest is None or not rows:
        fail(f"{placement}: no shell.json hash or no cells")
    kinds = {}
    for key, bel in rows:
        kind = bel.split("/")[-1]
        if bel == "-":
            label = "left to the placer"
        elif key.startswith("@"):
            label = "nextpnr carry cells of shell chains"
        elif ".K" in kind or "RAMW" in kind:
            label = "LUT and RAM write cells"
        elif ".FF" in kind:
            label = "flip-flops"
        elif kind.startswith("PIO"):
            label = "pads"
        elif "IOLOGIC" in kind:
            label = "I/O logic"
        elif kind.startswith("EBR"):
            label = "EBR"
        elif "DCC" in kind:
            label = "clock buffers"
        elif kind.startswith("EHXPLL"):
            label = "PLLs"
        else:
            label = "other"
        kinds[label] = kinds.get(label, 0) + 1
    order = ("LUT and RAM write cells", "flip-flops", "nextpnr carry cells of shell chains", "EBR",
             "I/O logic", "pads", "PLLs", "clock buffers", "other", "left to the placer")
    body = [(label, str(kinds[label])) for label in order if label in kinds]
    body.append(("Total", str(len(rows))))
    lines = table(f"Shell placement file (shell.json {digest[:12]})", ("Cells", "Count"), body)
    if compare:
        lines += ["", "The compare of the committed seed of both builds gave the figures in the",
                  "following table.", ""]
        body = [("Shell cells on the same bel in both builds", str(compare["compared"] - compare["moved"])),
                ("Shell cells on different bels", str(compare["moved"])),
                ("Shell cells in one build only", str(compare["one_build"])),
                ("Cells off their bel in the placement file", str(compare["off"])),
                ("Cells placed by each run", str(compare["free"]))]
        lines += table("Shell placement in both builds", ("Item", "Result"), body)
        lines += ["", "The routed delays of the pad nets, which each build routes itself, are given",
                  "in the following table.", ""]
        body = [(group, direction, nets, f"{f_low} to {f_high} ns", f"{e_low} to {e_high} ns",
                 f"{difference} ns ({worst})")
                for group, direction, nets, f_low, f_high, e_low, e_high, difference, worst in compare["groups"]]
        lines += table("Pad-net delays", ("Interface", "Dir", "Nets", "Full", "Export", "Largest difference"),
                       body)
    else:
        lines += ["", "The two builds were not compared, because this run holds only the "
                  f"{' and '.join(runs)} build."]
    lines += ["", "The resources used by each build are given in the following table.", ""]
    header = ["Resource"] + [b.capitalize() for b in runs] + ["Available"]
    body = []
    for key, label in RESOURCES:
        row = [label]
        total = None
        for build, run in runs.items():
            used = run["record"]["utilization"].get(key)
            if not used:
                fail(f"{run['folder']}/record.json: utilization has no {key}")
            row.append(f"{used[0]:,} ({100.0 * used[0] / used[1]:.0f}%)")
            total = used[1]
        body.append(row + [f"{total:,}"])
    return lines + table("Resources", header, body)


def bitstream_block(runs, again, synth_dir):
    lines = ["The bitstream of each build and its SHA-256 are given in the following table.", ""]
    header = ["Build", "Bytes", "SHA-256", "Second routing"]
    body = []
    for build, run in runs.items():
        if again is None:
            second = "not made"
        else:
            second = "the same" if again[build]["bitstream"] == run["bitstream"] else "DIFFERENT"
        body.append((build, f"{run['bitstream_size']:,}", run["bitstream"], second))
    lines += table("Bitstreams", header, body)
    lines += ["", "The tools are given in the following table. The synthesis logs record the",
              "Yosys version. nextpnr and ecppack record none, so their versions are those",
              "installed where the tables were written.", ""]
    yosys = {yosys_version(synth_dir, build) for build in runs}
    body = [("Yosys", ", ".join(sorted(yosys)), "synthesis logs"),
            ("nextpnr-ecp5", installed(["nextpnr-ecp5", "--version"], r"\(Version ([^)]+)\)"), "installed"),
            ("ecppack", installed(["ecppack", "--version"], r"Version (\S+)"), "installed"),
            ("Device in the bitstreams", ", ".join(sorted({run["part"] for run in runs.values()})),
             "bitstream header")]
    return lines + table("Tools", ("Tool", "Version", "Read from"), body)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def splice(path, blocks):
    lines = read_text(path, "hand-off document").splitlines()
    output, current, found = [], None, set()
    for number, line in enumerate(lines, 1):
        match = MARKER.match(line)
        if match and match.group(1) == "begin":
            if current or match.group(2) not in blocks:
                fail(f"{path}:{number}: unexpected marker {line}")
            current = match.group(2)
            output += [line, ""] + blocks[current] + [""]
            continue
        if match:
            if match.group(2) != current:
                fail(f"{path}:{number}: marker {line} does not close {current}")
            found.add(current)
            current = None
        if current is None:
            output.append(line)
    if current:
        fail(f"{path}: block {current} is not closed")
    missing = set(blocks) - found
    if missing:
        fail(f"{path}: no markers for {', '.join(sorted(missing))}")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr-dir", required=True, help="flow/pnr.py output folder of the release run")
    parser.add_argument("--again-dir", help="second routing of the same commit and seed")
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--builds", nargs="+", default=list(BUILD_NAMES), choices=BUILD_NAMES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", default="make pnr", help="how the run was made")
    parser.add_argument("--commit", required=True, help="commit of the run's source")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "hb_top.lpf"))
    parser.add_argument("--shell-place", default=os.path.join(ROOT, "constraints", "shell_place.tsv"))
    parser.add_argument("--clock-gen", default=os.path.join(ROOT, "rtl", "shell", "clock_gen.sv"))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "handoff.rst"))
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        fail(f"--commit {args.commit!r} is not a commit hash")

    # Committed inputs
    frequency, site, attributes = read_lpf(args.lpf)
    rows, info = read_plan(args.lpf, site, attributes)
    plls, buffers = read_clock_gen(args.clock_gen)

    # Run outputs
    runs = {build: read_run(args.pnr_dir, build, args.seed) for build in args.builds}
    again = None
    if args.again_dir:
        again = {}
        for build in args.builds:
            folder = os.path.join(args.again_dir, build, f"seed{args.seed}")
            again[build] = {"bitstream": sha256(os.path.join(folder, "hb_top.bit"),
                                                f"{build} second build bitstream")}
    compare = shell_compare(runs, args.shell_place) if len(runs) == 2 else None

    blocks = {
        "run": run_block(args, runs, again),
        "banks": bank_block(rows),
        "pins": pin_block(rows, info, attributes, runs),
        "plls": pll_block(plls, frequency, site, runs, args.clock_gen),
        "clocks": timing_block(plls, buffers, frequency, runs, args.clock_gen),
        "crossings": crossing_block(args.spec, runs),
        "pairs": pair_block(runs),
        "gray": gray_block(runs),
        "sdram": sdram_block(runs),
        "bridge": bridge_block(runs),
        "assumed": assumed_block(),
        "adc": adc_block(args.spec),
        "hold": hold_block(runs),
        "floorplan": floorplan_block(args.shell_place, runs, compare),
        "bitstreams": bitstream_block(runs, again, args.synth_dir),
    }
    text = splice(args.out, blocks)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"handoff: {args.out} written from {args.pnr_dir} ({', '.join(runs)}, seed {args.seed})")

    # Open items leave the document written but the command failed
    open_items = []
    for build in BUILD_NAMES:
        if build not in runs:
            open_items.append(f"the {build} build is not in this run")
    if again is None:
        open_items.append("no second routing was compared (--again-dir)")
    for build, run in runs.items():
        record = run["record"]
        for key, label in (("setup_met", "setup"), ("hold_met", "hold"), ("io_budget_met", "interface budgets"),
                           ("crossings_met", "clock crossings"), ("bitstream", "bitstream packing")):
            if not record[key]:
                open_items.append(f"{build}: {label} not met")
        if again and again[build]["bitstream"] != run["bitstream"]:
            open_items.append(f"{build}: the bitstream of the second routing differs")
    if compare and not compare["passed"]:
        open_items.append("the shell is not placed the same in both builds")
    for build, run in runs.items():
        for pointer, figures in run["gray"].items():
            if figures["state"] != "met":
                open_items.append(f"{build}: Gray pointer {pointer} {figures['state']}")
    for item in open_items:
        print(f"handoff: open: {item}")
    if open_items:
        sys.exit(3)


if __name__ == "__main__":
    main()
