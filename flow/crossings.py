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
# runs. Skew between the bits of a Gray pointer is not measured.

import argparse
import json
import re
import sys

DOMAINS = ("clk_core", "clk_rxb", "clk_sdram", "clk_host", "clk_ctrl", "adc_a_dco")

# Clock nets that nextpnr names differently from the domains. The free-running
# PLL output of receiver A feeds only the clock monitor ahead of the clk_core
# gate, so it counts as clk_core.
ALIASES = {"clk_core_free": "clk_core", "adc_a_dco$TRELLIS_IO_IN": "adc_a_dco"}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report of a routed run")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()

    table = read_table(args.spec)
    with open(args.report) as handle:
        paths = json.load(handle).get("critical_paths")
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
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
