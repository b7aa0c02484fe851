#!/usr/bin/env python3
# ============================================================================
# crossings.py
# Routed clock crossings against the specification's bounds
# ============================================================================

# nextpnr reports one worst path for every pair of clocks, and times none
# of them against a period. Each pair is checked against the tightest bound
# of the rows of the "Clock crossings" table that join its two domains. A
# row joins its domains in both directions, because every FIFO pointer and
# handshake has a return path, so the bound is taken whichever way the pair
# runs.
#
# Every Gray pointer is then measured bit by bit from the detailed net
# timings, which give the arrival at each bit's first synchronizer flip-flop
# from the launching clock edge. The spread over the bits (latest arrival
# less earliest) must be below the shorter of the two clock periods, and
# the latest arrival below the destination period. The destination period
# is the rule of the specification. The source period is added because a
# pointer can step on successive source edges, and only a spread below it
# keeps two steps in order at the synchronizer. A pointer with a bit that
# is missing, or that reaches its synchronizer through logic, fails.

import argparse
import json
import re
import sys

DOMAINS = ("clk_core", "clk_rxb", "clk_sdram", "clk_host", "clk_ctrl", "adc_a_dco")

# Clock nets that nextpnr names differently from the domains. The free-running
# PLL outputs ahead of the clk_core and clk_host gates count as their gated
# domains.
ALIASES = {"clk_core_free": "clk_core", "clk_host_free": "clk_host",
           "adc_a_dco$TRELLIS_IO_IN": "adc_a_dco"}

# Gray pointers: specification row, pointer register, its synchronizer, bits
GRAY_POINTERS = [
    ("2", "u_shell.u_fifo_b.write_gray", "u_shell.u_fifo_b.u_sync_pointer", 5),
    ("3", "u_shell.u_shell_host.core_buffer.read_gray",
          "u_shell.u_shell_host.core_buffer.sync_read_pointer", 10),
    ("4", "u_shell.u_shell_host.ctrl_buffer.read_gray",
          "u_shell.u_shell_host.ctrl_buffer.sync_read_pointer", 6),
    ("5", "u_shell.u_shell_host.host_buffer.read_gray",
          "u_shell.u_shell_host.host_buffer.sync_read_pointer", 10),
    ("6", "u_shell.u_shell_host.response_buffer.read_gray",
          "u_shell.u_shell_host.response_buffer.sync_read_pointer", 5),
    ("7", "u_shell.u_shell_host.command_buffer.g_gray.write_gray",
          "u_shell.u_shell_host.command_buffer.g_gray.sync_write_pointer", 3),
    ("7", "u_shell.u_shell_host.command_buffer.read_gray",
          "u_shell.u_shell_host.command_buffer.sync_read_pointer", 3),
]

DATA_PORTS = ("DI", "M")


def short(clock):
    return clock.split()[-1].replace("$glbnet$", "").split(".")[-1]


def domain(clock):
    name = ALIASES.get(short(clock), short(clock))
    return name if name in DOMAINS else None


def domains_in(text):
    if "every clock" in text or "each domain" in text:
        return set(DOMAINS)
    found = set(re.findall(r"clk_[a-z]+|adc_a_dco", text))
    if "B I/O cells" in text:
        found.add("clk_rxb")
    return found & set(DOMAINS)


def read_table(path):
    """Rows of the Clock crossings table: number, from, to, bound in ns."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Clock crossings")
    except ValueError:
        sys.exit(f"crossings: no 'Clock crossings' section in {path}")
    rules = [i for i in range(start, len(lines)) if re.match(r"^\s+=+(\s+=+)+\s*$", lines[i])]
    if len(rules) < 3:
        sys.exit(f"crossings: the Clock crossings table in {path} is not a simple table")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        fields = [line[a:b if k + 1 < len(columns) else len(line)].strip()
                  if len(line) > a else "" for k, (a, b) in enumerate(columns)]
        if fields[0]:
            rows.append({"number": fields[0], "from": fields[1], "to": fields[2], "bound": fields[4]})
        elif rows:
            rows[-1]["from"] += " " + fields[1]
            rows[-1]["to"] += " " + fields[2]
            rows[-1]["bound"] += " " + fields[4]
    table = []
    for row in rows:
        match = re.search(r"(\d+(?:\.\d+)?)\s*ns", row["bound"])
        table.append((row["number"], domains_in(row["from"]), domains_in(row["to"]),
                      float(match.group(1)) if match else None))
    if not table:
        sys.exit(f"crossings: the Clock crossings table in {path} has no rows")
    return table


def periods(report):
    """Constrained period in ns of each domain, from the fmax section."""
    result = {}
    for clock, figures in (report.get("fmax") or {}).items():
        name = domain(clock)
        if name and figures.get("constraint"):
            result[name] = 1000.0 / figures["constraint"]
    return result


def pointer_bits(timings, register, synchronizer):
    """Each bit of a pointer register that drives its synchronizer: the net,
    the launch and capture clocks, the data port and the arrival [min, max]
    at the first synchronizer flip-flop."""
    bits = []
    for net in timings:
        if not (net["net"].startswith(register + "[") or net["driver"].startswith(register + "_")):
            continue
        for endpoint in net["endpoints"]:
            if endpoint["cell"].startswith(synchronizer + "."):
                bits.append({"net": net["net"], "port": net["port"], "sink_port": endpoint["port"],
                             "from": net["event"], "to": endpoint["event"],
                             "delay": [float(value) for value in endpoint["delay"]]})
    return bits


def gray_check(report, table):
    """Prints the Gray pointer table and returns True when every pointer
    passes."""
    timings = report.get("detailed_net_timings")
    if timings is None:
        print("crossings: the report has no detailed_net_timings (nextpnr --detailed-timing-report), "
              "so no Gray pointer is measured")
        return False
    period = periods(report)
    rows = {number: (froms, tos) for number, froms, tos, _ in table}
    measured = set()
    ok = True

    print("Gray pointers")
    print(f"{'Pointer':56s} {'Row':>3s} {'Bits':>5s}  {'From':9s} {'To':9s} {'Earliest':>8s} {'Latest':>8s} "
          f"{'Spread':>8s} {'Bound':>8s}  State")
    for row, register, synchronizer, width in GRAY_POINTERS:
        bits = pointer_bits(timings, register, synchronizer)
        measured |= {bit["net"] for bit in bits}
        sources = {domain(bit["from"]) for bit in bits}
        sinks = {domain(bit["to"]) for bit in bits}
        source, sink = next(iter(sources), None), next(iter(sinks), None)
        froms, tos = rows.get(row, (set(), set()))

        problems = []
        if len({bit["net"] for bit in bits}) != width or len(bits) != width:
            problems.append(f"{len(bits)} of {width} bits found")
        if any(bit["port"] != "Q" or bit["sink_port"] not in DATA_PORTS for bit in bits):
            problems.append("a bit does not run from a flip-flop to a synchronizer data input")
        if len(sources) > 1 or len(sinks) > 1 or None in sources | sinks or sources == sinks:
            problems.append(f"clocks {sorted(map(str, sources))} to {sorted(map(str, sinks))}")
        elif not ((source in froms and sink in tos) or (sink in froms and source in tos)):
            problems.append(f"row {row} does not join {source} and {sink}")
        elif source not in period or sink not in period:
            problems.append(f"no constrained period for {source if source not in period else sink}")
        if problems:
            ok = False
            print(f"{register:56s} {row:>3s} {len(bits):2d}/{width:<2d}  FAILED: {'; '.join(problems)}")
            continue

        earliest = min(bit["delay"][0] for bit in bits)
        latest = max(bit["delay"][1] for bit in bits)
        spread = latest - earliest
        bound = min(period[source], period[sink])
        met = spread < bound and latest < period[sink]
        ok &= met
        print(f"{register:56s} {row:>3s} {len(bits):2d}/{width:<2d}  {source:9s} {sink:9s} "
              f"{earliest:5.2f} ns {latest:5.2f} ns {spread:5.2f} ns {bound:5.2f} ns  "
              f"{'met' if met else 'NOT MET'}")
        for bit in sorted(bits, key=lambda bit: bit["net"]):
            print(f"    {bit['net']:62s} {bit['delay'][0]:5.2f} to {bit['delay'][1]:5.2f} ns")

    # A Gray register that the list does not name is a crossing left unmeasured
    for net in timings:
        if "gray" not in net["net"].lower() or net["net"] in measured:
            continue
        for endpoint in net["endpoints"]:
            if domain(net["event"]) != domain(endpoint["event"]):
                ok = False
                print(f"{net['net']} -> {endpoint['cell']}: Gray crossing NOT LISTED")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report of a routed run")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()

    table = read_table(args.spec)
    with open(args.report) as handle:
        report = json.load(handle)
    paths = report.get("critical_paths")
    if paths is None:
        sys.exit("crossings: the report has no critical_paths section")

    checked, failed = 0, False
    print(f"{'From':14s} {'To':10s} {'Routed':>9s} {'Bound':>9s}  Rows")
    for path in paths:
        source, sink = domain(path["from"]), domain(path["to"])
        if "<async>" in (path["from"], path["to"]) or source == sink:
            continue
        delay = sum(step["delay"] for step in path["path"])
        if source is None or sink is None:
            print(f"{path['from']} -> {path['to']}: clock not known to the specification")
            failed = True
            continue
        rows = [(number, bound) for number, froms, tos, bound in table
                if (source in froms and sink in tos) or (sink in froms and source in tos)]
        checked += 1
        bounds = [bound for _, bound in rows if bound is not None]
        numbers = " ".join(number for number, _ in rows)
        if not rows:
            state = "NOT LISTED"
        elif not bounds:
            state = "synchronizer only"
        else:
            state = "met" if delay <= min(bounds) else "NOT MET"
        failed |= state in ("NOT LISTED", "NOT MET")
        bound_text = f"{min(bounds):6.2f} ns" if bounds else "      -  "
        print(f"{short(path['from']):14s} {short(path['to']):10s} {delay:6.2f} ns {bound_text}  "
              f"{numbers or '-'}  {state}")
    if checked == 0:
        print("crossings: no cross-domain path in the report")
        failed = True

    print()
    failed |= not gray_check(report, table)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
