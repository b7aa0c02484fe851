#!/usr/bin/env python3
# ============================================================================
# hold.py
# Hold check of a routed design from nextpnr's net timings
# ============================================================================

# nextpnr-ecp5 analyses setup only. This check takes a lower bound on every
# same-clock data arrival: the smallest register clock-to-output among the
# cell types of the design plus the smallest routed delay of the net that
# reaches the endpoint, which every path has to cross. That bound must exceed
# the largest hold time of any ECP5 cell input plus an assumed global clock
# skew.
#
# The register inputs are the pins with a setup-hold entry in the Trellis
# timing database, on the timing cells behind each packed cell type. A clocked
# endpoint that matches no entry fails the check, because its hold time is
# unknown.

import argparse
import collections
import json
import os
import sys

from iocells import load_top

SKEW_ASSUMED_NS = 0.20

# Timing cells behind the packed slice types, other types use their own name
TIMING_CELLS = {
    "TRELLIS_FF":   ("SLOGICB", "SCCU2C", "SDPRAME"),
    "TRELLIS_COMB": ("SDPRAME",),
    "TRELLIS_RAMW": ("SRAMWB",),
    "SIOLOGIC":     ("IOLOGIC",),
}

# The DELAYF controls enter through the I/O cell, and nextpnr times them
# against its register clock. The delay line has no clock and the database no
# setup-hold entry for them, so they are counted and left unbounded. The tap
# engine holds DIRECTION for a cycle before and after each MOVE pulse.
DELAY_CONTROLS = {"IOLOGIC": ("LOADN", "MOVE", "DIRECTION")}


def trellis_timing(speed):
    for root in (os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
        if root and os.path.isfile(path):
            with open(path) as handle:
                return json.load(handle)
    sys.exit("hold: Trellis timing database not found (set TRELLIS_DB)")


def kind_of(pin):
    return pin.rstrip("0123456789")


def timing_cells(cells):
    """Hold time of each register input kind and the clock-to-output, per timing cell.

    Variants of one cell (DP16KD:REGMODE_A=..., IOLOGIC:MODE=...) are merged,
    keeping the largest hold time and the smallest clock-to-output."""
    holds = collections.defaultdict(dict)
    clock_to_q = {}
    for key, table in cells.items():
        name = key.split(":")[0]
        clocks = set()
        for entry in table:
            if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                continue
            kind = kind_of(entry["pin"])
            holds[name][kind] = max(holds[name].get(kind, 0.0), max(entry["hold"]) / 1000.0)
            clocks.add(entry["clock"][1])

        for entry in table:
            if entry.get("type") == "IOPath" and entry.get("from_pin") in clocks:
                delay = min(entry["rising"][0], entry.get("falling", entry["rising"])[0]) / 1000.0
                clock_to_q[name] = min(clock_to_q.get(name, delay), delay)
    return holds, clock_to_q


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--placed", required=True, help="nextpnr --write of the same run")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--list", action="store_true", help="endpoints of each cell input kind")
    args = parser.parse_args()

    holds, clock_outputs = timing_cells(trellis_timing(args.speed))
    hold_max = max(hold for pins in holds.values() for hold in pins.values())

    with open(args.report) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("hold: the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
    types = {name: cell["type"] for name, cell in load_top(args.placed)["cells"].items()}

    # Clock-to-output over the register cell types in the design
    present = {name for cell_type in set(types.values()) for name in TIMING_CELLS.get(cell_type, (cell_type,))}
    launches = [clock_outputs[name] for name in present if name in clock_outputs]
    if not launches:
        sys.exit("hold: no register cell of the design has a clock-to-output in the timing database")
    clock_to_q = min(launches)

    # Endpoints
    worst = None
    kinds = collections.Counter()
    worst_of_kind = {}
    unknown = collections.Counter()
    delay_controls = collections.Counter()
    missing = set()
    crossing = 0
    unclocked = 0
    for net in nets:
        launch = net.get("event", "")
        for endpoint in net["endpoints"]:
            capture = endpoint.get("event", "")
            if not capture.startswith(("posedge", "negedge")):
                unclocked += 1
                continue
            if endpoint["cell"] not in types:
                missing.add(endpoint["cell"])
                continue
            cell_type = types[endpoint["cell"]]
            kind = kind_of(endpoint["port"])
            if kind in DELAY_CONTROLS.get(cell_type, ()):
                delay_controls[kind] += 1
                continue
            if not any(kind in holds.get(name, {}) for name in TIMING_CELLS.get(cell_type, (cell_type,))):
                unknown[f"{cell_type}.{kind}"] += 1
                continue
            if capture != launch:
                crossing += 1
                continue

            kinds[(cell_type, kind)] += 1
            slack = clock_to_q + endpoint["delay"][0] - hold_max - SKEW_ASSUMED_NS
            if (cell_type, kind) not in worst_of_kind or slack < worst_of_kind[(cell_type, kind)]:
                worst_of_kind[(cell_type, kind)] = slack
            if worst is None or slack < worst[0]:
                worst = (slack, net["net"], endpoint["cell"], endpoint["port"])

    if missing:
        sys.exit(f"hold: {len(missing)} endpoint cells are not in the routed netlist "
                 f"(for example {sorted(missing)[0]}); report and netlist must come from one run")
    if worst is None:
        sys.exit("hold: no same-clock register endpoint found in the report")

    slack, net, cell, port = worst
    print(f"hold: {sum(kinds.values())} endpoints, worst bound {slack:+.3f} ns at {cell}.{port} (net {net}); "
          f"clock-to-Q {clock_to_q:.3f} ns, hold {hold_max:.3f} ns, skew {SKEW_ASSUMED_NS:.2f} ns assumed")
    if args.list:
        print(f"{'Cell type':14s} {'Input':8s} {'Endpoints':>9s} {'Own hold':>9s} {'Worst bound':>12s}")
        for (cell_type, kind), count in sorted(kinds.items()):
            own = max(holds.get(name, {}).get(kind, 0.0) for name in TIMING_CELLS.get(cell_type, (cell_type,)))
            print(f"{cell_type:14s} {kind:8s} {count:9d} {own:7.3f} ns {worst_of_kind[(cell_type, kind)]:+9.3f} ns")
        print(f"{crossing} clocked endpoints of another clock and {unclocked} unclocked endpoints not bounded")
        if delay_controls:
            listed = ", ".join(f"{kind} {count}" for kind, count in sorted(delay_controls.items()))
            print(f"DELAYF controls not bounded (no clock in the delay line): {listed}")

    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        sys.exit(f"hold: clocked endpoints with no setup-hold entry in the timing database: {listed}")
    if slack < 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
