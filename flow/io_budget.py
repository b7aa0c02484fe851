#!/usr/bin/env python3
# ============================================================================
# io_budget.py
# SDRAM and bridge budgets against routed I/O delays
# ============================================================================

# A pin is launched or captured either by a fabric flip-flop, through the
# routing to its pad, or by the ODDRX1F or IDDRX1F in its own I/O cell. The
# routed net delays come from nextpnr's detailed report and the cell delays
# from the Trellis timing database of the speed grade. Clock-tree
# differences between the I/O cells and the fabric are in neither and are
# left out. Figures marked (a) are the specification's assumed values.

import argparse
import json
import os
import re
import sys

from iocells import load_top, port_cells

# Specification, interface timing: SDRAM budget
CLOCK_MINUS_COMMAND = (-2.2, 3.2)
READ_DELAY = (1.5, 5.8)

# Specification, interface timing: bridge budget, in ns (all assumed)
BRIDGE_PERIOD = 10.0
BRIDGE_CLOCK_PAD = 1.0
BRIDGE_BOARD = 0.2
BRIDGE_CLOCK_TO_OUTPUT = 7.0
BRIDGE_OUTPUT_HOLD = 1.0
BRIDGE_INPUT_SETUP = 1.0
BRIDGE_INPUT_HOLD = 0.0
FPGA_SETUP = 0.3
FPGA_HOLD = 0.6

# sdram_cke and sdram_dqm are driven by constants and have no launch edge
SDRAM_COMMANDS = r"sdram_(a\[\d+\]|ba\[\d+\]|cs_n|ras_n|cas_n|we_n)$"
SDRAM_READS = r"sdram_dq\[\d+\]$"
BRIDGE_INPUTS = r"ft_(data\[\d+\]|be\[\d+\]|txe_n|rxf_n)$"
BRIDGE_OUTPUTS = r"ft_(data\[\d+\]|be\[\d+\]|wr_n|rd_n|oe_n)$"


def timing_database(speed):
    for root in (os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
        if root and os.path.isfile(path):
            with open(path) as handle:
                return json.load(handle)
    sys.exit("io_budget: Trellis timing database not found (set TRELLIS_DB)")


def path_delay(cells, cell_type, source, sink):
    for entry in cells[cell_type]:
        if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
            return entry["rising"][0] / 1000.0, entry["rising"][2] / 1000.0
    sys.exit(f"io_budget: no {source} to {sink} delay for {cell_type}")


def widen(values):
    return min(v[0] for v in values), max(v[1] for v in values)


def slowest(found):
    return "slowest " + max(found, key=lambda name: found[name][1])


class Delays:
    def __init__(self, database, report, placed):
        self.pad_out = path_delay(database, "PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
        self.pad_in = path_delay(database, "PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
        self.oddr = path_delay(database, "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
        self.oreg = path_delay(database, "IOLOGIC:MODE=OREG", "CLK", "IOLDO")
        clock_to_q = [path_delay(database, "SLOGICB", "CLK", pin) for pin in ("Q0", "Q1")]
        self.clock_to_q = widen(clock_to_q)

        with open(report) as handle:
            nets = json.load(handle).get("detailed_net_timings")
        if not nets:
            sys.exit("io_budget: the report has no detailed net timings")
        self.ports = port_cells(load_top(placed))
        self.into, self.out_of = {}, {}
        for net in nets:
            for endpoint in net["endpoints"]:
                self.into[(endpoint["cell"], endpoint["port"])] = (net["driver"], net["port"],
                                                                   tuple(endpoint["delay"]))
            self.out_of.setdefault((net["driver"], net["port"]), []).extend(
                tuple(endpoint["delay"]) for endpoint in net["endpoints"])

    def output(self, name):
        """Clock edge to pad, or None when a LUT sits before the pad."""
        entry = self.ports[name]
        if entry["data_out"]:
            register = self.oddr if "ODDRX1" in entry["mode"] else self.oreg
            link = self.into.get((entry["data_out"], "IOLDO"), (None, None, (0.0, 0.0)))[2]
            return (register[0] + link[0] + self.pad_out[0], register[1] + link[1] + self.pad_out[1])
        driver = self.into.get((entry["pad"], "I"))
        if driver is None or driver[1] != "Q":
            return None
        return (self.clock_to_q[0] + driver[2][0] + self.pad_out[0],
                self.clock_to_q[1] + driver[2][1] + self.pad_out[1])

    def input(self, name):
        """Pad to capture register."""
        entry = self.ports[name]
        routed = self.out_of.get((entry["pad"], "O"))
        if entry["data_in"] and not routed:
            # The pad reaches its own IDDRX1F on a dedicated wire
            routed = [(0.0, 0.0)]
        if not routed:
            return None
        return (self.pad_in[0] + min(d[0] for d in routed), self.pad_in[1] + max(d[1] for d in routed))


def pins(delays, pattern, kind, expected):
    found, errors, untimed = {}, [], []
    for name, entry in sorted(delays.ports.items()):
        if not re.match(pattern, name):
            continue
        if entry is None:
            errors.append(f"{name} has no pad cell")
            continue
        if (kind == "out" and entry["constant"]) or (kind == "in" and entry["unread"]):
            untimed.append(name)
            continue
        value = delays.output(name) if kind == "out" else delays.input(name)
        if value is None:
            errors.append(f"{name} is not {'launched by a register' if kind == 'out' else 'read'} "
                          f"next to its pad")
        else:
            found[name] = value
    if len(found) + len(errors) + len(untimed) != expected:
        errors.append(f"{len(found) + len(errors) + len(untimed)} pins match {pattern}, {expected} expected")
    if untimed:
        print(f"  not timed, {'tied to a constant' if kind == 'out' else 'never read'}: {' '.join(untimed)}")
    return found, errors


def row(name, values, limits=None, minimum=None, note=""):
    low, high = values
    state = note
    met = True
    if limits:
        met = limits[0] <= low and high <= limits[1]
        state += f"limits {limits[0]:+.1f} .. {limits[1]:+.1f} ns: {'met' if met else 'NOT MET'}"
    if minimum is not None:
        met = low >= minimum
        state = f"margin at least {minimum:.1f} ns: {'met' if met else 'NOT MET'}"
    figure = f"{low:6.2f} .. {high:6.2f}" if high != low else f"{low:16.2f}"
    print(f"  {name:32s} {figure} ns  {state}")
    return met


def sdram(delays):
    print("SDRAM")
    clock = delays.output("sdram_clk") if delays.ports.get("sdram_clk") else None
    commands, errors = pins(delays, SDRAM_COMMANDS, "out", 13 + 2 + 4)
    reads, read_errors = pins(delays, SDRAM_READS, "in", 16)
    errors += read_errors
    if clock is None:
        errors.append("sdram_clk is not launched next to its pad")
    for error in errors:
        print("  " + error)
    if errors:
        return False
    command = widen(commands.values())
    read = widen(reads.values())
    skew = (clock[0] - command[1], clock[1] - command[0])
    window = (clock[0] + read[0], clock[1] + read[1])
    met = row("d_clk (forwarded clock to pad)", clock)
    met &= row("d_cmd (launch to pad)", command, note=slowest(commands))
    met &= row("d_clk - d_cmd", skew, CLOCK_MINUS_COMMAND)
    met &= row("D = d_clk + d_in", window, READ_DELAY, note=slowest(reads) + ", ")
    return met


def bridge(delays):
    print("Bridge")
    outputs, errors = pins(delays, BRIDGE_OUTPUTS, "out", 32 + 4 + 3)
    inputs, input_errors = pins(delays, BRIDGE_INPUTS, "in", 32 + 4 + 2)
    errors += input_errors
    for error in errors:
        print("  " + error)
    if errors:
        return False
    d_out = widen(outputs.values())
    d_in = widen(inputs.values())
    capture = BRIDGE_PERIOD + BRIDGE_CLOCK_PAD
    input_setup = capture - (BRIDGE_CLOCK_TO_OUTPUT + BRIDGE_BOARD + d_in[1]) - FPGA_SETUP
    input_hold = (BRIDGE_PERIOD + BRIDGE_OUTPUT_HOLD + BRIDGE_BOARD + d_in[0]) - capture - FPGA_HOLD
    output_setup = BRIDGE_PERIOD - BRIDGE_INPUT_SETUP - (BRIDGE_CLOCK_PAD + d_out[1] + BRIDGE_BOARD)
    output_hold = BRIDGE_CLOCK_PAD + d_out[0] + BRIDGE_BOARD - BRIDGE_INPUT_HOLD
    met = row("d_in (pad to capture register)", d_in, note=slowest(inputs))
    met &= row("d_out (clock to pad)", d_out, note=slowest(outputs))
    met &= row("input setup margin", (input_setup, input_setup), minimum=0.0)
    met &= row("input hold margin", (input_hold, input_hold), minimum=0.0)
    met &= row("output setup margin", (output_setup, output_setup), minimum=0.0)
    met &= row("output hold margin", (output_hold, output_hold), minimum=0.0)
    return met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--placed", required=True, help="nextpnr --write of the same run")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()

    delays = Delays(timing_database(args.speed), args.report, args.placed)
    met = sdram(delays)
    met &= bridge(delays)
    if not met:
        sys.exit(1)


if __name__ == "__main__":
    main()
