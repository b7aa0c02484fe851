#!/usr/bin/env python3
# ============================================================================
# io_check.py
# SDRAM and bridge registers in the I/O cells
# ============================================================================

import argparse
import re
import sys

from iocells import load_top, port_cells

# Port, then what its IOLOGIC must hold: output register, tristate
# register, input register
REQUIRED = [
    (r"sdram_clk$",                         ("out",)),
    (r"sdram_(cke|cs_n|ras_n|cas_n|we_n)$", ("out",)),
    (r"sdram_a\[\d+\]$",                    ("out",)),
    (r"sdram_ba\[\d+\]$",                   ("out",)),
    (r"sdram_dqm\[\d+\]$",                  ("out",)),
    (r"sdram_dq\[\d+\]$",                   ("out", "enable", "in")),
    (r"ft_data\[\d+\]$",                    ("out", "enable", "in")),
    (r"ft_be\[\d+\]$",                      ("out", "enable", "in")),
    (r"ft_(txe_n|rxf_n)$",                  ("in",)),
    (r"ft_(wr_n|rd_n|oe_n)$",               ("out",)),
]
EXPECTED_BITS = 1 + 5 + 13 + 2 + 2 + 16 + 32 + 4 + 2 + 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="packed netlist written by nextpnr --write")
    args = parser.parse_args()

    ports = port_cells(load_top(args.netlist))
    checked, placed, constant, errors = 0, 0, [], []
    for pattern, needs in REQUIRED:
        names = sorted(name for name in ports if re.match(pattern, name))
        if not names:
            errors.append(f"no port matches {pattern}")
        for name in names:
            entry = ports[name]
            checked += 1
            if entry is None:
                errors.append(f"{name}: no pad cell")
                continue
            # A pad tied to a constant has no launch edge, and an input that
            # is never read has nothing to capture
            untimed_out = entry["constant"] and entry["data_out"] is None
            untimed_in = entry["unread"]
            if (untimed_out or "out" not in needs) and (untimed_in or "in" not in needs):
                constant.append(name)
                continue
            missing = []
            if "out" in needs and entry["data_out"] is None and not untimed_out:
                missing.append("output register")
            if "enable" in needs and entry["enable"] is None and not untimed_out:
                missing.append("tristate register")
            if "in" in needs and not entry["data_in"] and not untimed_in:
                missing.append("input register")
            if not missing:
                placed += 1
            if missing:
                errors.append(f"{name}: no IOLOGIC {' or '.join(missing)} (pad {entry['pad']})")

    if checked != EXPECTED_BITS:
        errors.append(f"{checked} port bits checked, {EXPECTED_BITS} expected")
    for error in errors[:30]:
        print("io_check: " + error)
    if len(errors) > 30:
        print(f"io_check: ... {len(errors) - 30} more")
    print(f"io_check: {checked} SDRAM and bridge port bits, {placed} in IOLOGIC, {len(constant)} "
          f"constant or never read ({' '.join(constant) or 'none'}), {len(errors)} errors")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
