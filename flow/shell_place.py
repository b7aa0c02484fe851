#!/usr/bin/env python3
# ============================================================================
# shell_place.py
# Shell placement file: write, check and compare
# ============================================================================

import argparse
import collections
import hashlib
import json
import os
import re
import sys

from iocells import port_cells

HEADER = "# shell_place.tsv"

# Cells of the shell in the packed netlist. Every top-level port belongs to
# the shell, so its I/O and IOLOGIC cells do too.
SHELL_PREFIXES = ("u_shell.", "$gbuf$u_shell.")

PORT_GROUPS = {
    "ADC lanes": re.compile(r"^adc_[ab]_(data\[\d+\]|dco)$"),
    "SDRAM":     re.compile(r"^sdram_"),
    "bridge":    re.compile(r"^ft_"),
}


def is_shell(name):
    return name.startswith(SHELL_PREFIXES) or "$tr_io" in name


def shell_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def load_top(path):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"shell_place: cannot read {path}: {error}")
    return modules["top"] if "top" in modules else next(iter(modules.values()))


# ----------------------------------------------------------------------------
# Netlist walking
# ----------------------------------------------------------------------------

def connectivity(cells):
    drivers, users = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"][port] == "output":
                    drivers[bit] = (name, port)
                else:
                    users[bit].append((name, port))
    return drivers, users


def driver_of(cells, drivers, name, port):
    bits = cells[name]["connections"].get(port, [])
    return drivers.get(bits[0]) if bits and not isinstance(bits[0], str) else None


def carry_chains(cells, drivers):
    """Carry chains in order, from the FCI to FCO links."""
    previous = {}
    for name in cells:
        source = driver_of(cells, drivers, name, "FCI")
        if source and source[1] == "FCO":
            previous[name] = source[0]
    following = {before: after for after, before in previous.items()}
    chains = []
    for start in following:
        if start in previous:
            continue
        chain = [start]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains.append(chain)
    return chains


def shell_keys(cells):
    """Stable key of every shell cell, and the cells the placer must keep free.

    The packer's own carry cells are numbered across the whole netlist, so
    they are named by the first shell cell of their chain and their offset
    from it. A LUT or carry cell and the flip-flop on its output are packed
    as one cluster, so a pair split between shell and core cannot be bound
    half and the shell half is left to the placer."""
    drivers, _ = connectivity(cells)
    keys = {name: name for name in cells if is_shell(name)}
    for chain in carry_chains(cells, drivers):
        anchors = [index for index, name in enumerate(chain) if name.startswith(SHELL_PREFIXES)]
        if not anchors:
            continue
        anchor = anchors[0]
        for index, name in enumerate(chain):
            if not is_shell(name) and name.startswith("$nextpnr"):
                keys[name] = f"@{chain[anchor]}{index - anchor:+d}"

    free = set()
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        source = driver_of(cells, drivers, name, "DI")
        if not source or source[1] not in ("F", "OFX"):
            continue
        if (name in keys) != (source[0] in keys):
            free.add(keys.get(name) or keys[source[0]])
    return keys, free


# ----------------------------------------------------------------------------
# Placement file
# ----------------------------------------------------------------------------

def read_placement(path):
    if not os.path.isfile(path):
        sys.exit(f"shell_place: {path} is missing (run make shell-place)")
    digest, rows = None, {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"# shell\.json sha256 ([0-9a-f]{64})$", line)
            if match:
                digest = match.group(1)
            if not line or line.startswith("#"):
                continue
            key, bel = line.split("\t")
            rows[key] = bel
    if digest is None:
        sys.exit(f"shell_place: {path} has no shell.json hash")
    return digest, rows


def pick_run(run_dir, seeds):
    """The lowest seed that routed and met every clock, else the routed seed
    with the fastest clk_core. An unrouted placement is no basis for binding."""
    routed = []
    for seed in seeds:
        path = os.path.join(run_dir, f"seed{seed}", "record.json")
        if not os.path.isfile(path):
            print(f"shell_place: seed {seed}: no record")
            continue
        with open(path) as handle:
            record = json.load(handle)
        core = [c[2] for c in record.get("clocks", []) if c[0] == "clk_core"]
        print(f"shell_place: seed {seed}: exit {record.get('exit')}, setup "
              f"{'met' if record.get('setup_met') else 'not met'}, clk_core "
              f"{core[0] if core else 0:.2f} MHz")
        if record.get("exit") == 0:
            routed.append((not record.get("setup_met"), -(core[0] if core else 0), seed))
    if not routed:
        sys.exit(f"shell_place: no run in {run_dir} routed")
    met = [r[2] for r in routed if not r[0]]
    seed = min(met) if met else min(routed, key=lambda r: r[1])[2]
    print(f"shell_place: taking seed {seed}" + ("" if met else ", which did not meet every clock"))
    return seed


def extract(args):
    args.seed = pick_run(args.run_dir, args.seeds)
    args.placed = os.path.join(args.run_dir, f"seed{args.seed}", "placed.json")
    top = load_top(args.placed)
    cells = top["cells"]
    keys, free = shell_keys(cells)
    unplaced = [name for name in keys if "NEXTPNR_BEL" not in cells[name]["attributes"]]
    if unplaced:
        sys.exit(f"shell_place: {len(unplaced)} shell cells have no bel in {args.placed}, "
                f"for example {unplaced[0]}")

    lines = [
        HEADER,
        "# Generated by flow/shell_place.py extract from the placed and routed full",
        f"# build (seed {args.seed}, shell placed freely); regenerate with make shell-place.",
        "# Both builds are placed with it through flow/shell_bind.py. A bel of - is",
        "# a cell packed together with a core flip-flop, which the placer places.",
        f"# shell.json sha256 {shell_hash(args.shell_netlist)}",
    ]
    for name in sorted(keys, key=keys.get):
        key = keys[name]
        bel = "-" if key in free else cells[name]["attributes"]["NEXTPNR_BEL"]
        lines.append(f"{key}\t{bel}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"shell_place: {len(keys)} shell cells written to {args.out}, {len(free)} left free")


def check(args):
    digest, rows = read_placement(args.placement)
    actual = shell_hash(args.shell_netlist)
    if digest != actual:
        sys.exit(f"shell_place: {args.placement} is stale: written for shell.json {digest[:12]}, "
                 f"the netlist is {actual[:12]} (run make shell-place)")
    print(f"shell_place: {args.placement} matches {args.shell_netlist}, {len(rows)} cells")


# ----------------------------------------------------------------------------
# Comparison of the two builds
# ----------------------------------------------------------------------------

def io_delays(report_path, top):
    """Routed delay of every net between a port's I/O cells and the fabric."""
    with open(report_path) as handle:
        nets = json.load(handle).get("detailed_net_timings")
    if not nets:
        sys.exit(f"shell_place: {report_path} has no detailed net timings")
    owner = {}
    for port, entry in port_cells(top).items():
        if entry:
            owner[entry["pad"]] = port
            if entry["iologic"]:
                owner[entry["iologic"]] = port
    delays = {}
    for net in nets:
        source = owner.get(net["driver"])
        for endpoint in net["endpoints"]:
            sink = owner.get(endpoint["cell"])
            if source and not sink:
                key = f"{source} in"
            elif sink and not source:
                key = f"{sink} out"
            else:
                continue
            delays[key] = max(endpoint["delay"][1], delays.get(key, 0.0))
    return delays


def compare(args):
    # Which cells share a cluster with a core cell depends on each build's
    # packing, so a cell left free in either build or in the file is placed by
    # each run and only counted here.
    placements, tops, unbound = {}, {}, set()
    for label, placed in (("full", args.full_placed), ("export", args.export_placed)):
        tops[label] = load_top(placed)
        cells = tops[label]["cells"]
        keys, free = shell_keys(cells)
        unbound |= free
        placements[label] = {key: cells[name]["attributes"].get("NEXTPNR_BEL") for name, key in keys.items()}
    if args.placement:
        _, rows = read_placement(args.placement)
        unbound |= {key for key, bel in rows.items() if bel == "-"}
    full = {key: bel for key, bel in placements["full"].items() if key not in unbound}
    export = {key: bel for key, bel in placements["export"].items() if key not in unbound}
    missing = sorted(set(full) ^ set(export))
    moved = sorted(key for key in set(full) & set(export) if full[key] != export[key])
    failed = bool(missing or moved)

    print(f"Shell cells compared: {len(set(full) & set(export))}, on different bels: {len(moved)}, "
          f"in one build only: {len(missing)}, left free in a build or the file: {len(unbound)}")
    for key in (moved + missing)[:20]:
        print(f"  {key}: full {full.get(key)}, export {export.get(key)}")

    if args.placement:
        listed = {key: bel for key, bel in rows.items() if key not in unbound}
        off = sorted(key for key, bel in listed.items() if full.get(key) != bel)
        print(f"Cells off their bel in {args.placement}: {len(off)}")
        for key in off[:20]:
            print(f"  {key}: file {listed[key]}, full {full.get(key)}")
        failed |= bool(off)

    delays = {"full": io_delays(args.full_report, tops["full"]),
              "export": io_delays(args.export_report, tops["export"])}
    # "in" is a net from the port's pad or I/O logic into the fabric, "out" a
    # net from the fabric into them (for an ADC lane, its delay controls)
    print(f"\n{'Interface':10s} {'dir':>4s} {'nets':>5s} {'full ns':>15s} {'export ns':>15s} "
          f"{'largest difference':>30s}")
    for group, pattern in PORT_GROUPS.items():
        names = sorted(n for n in delays["full"] if pattern.match(n.split()[0]))
        if not names:
            print(f"{group:10s} no nets found")
            failed = True
            continue
        absent = [n for n in names if n not in delays["export"]]
        if absent:
            print(f"{group:10s} {len(absent)} nets missing in the export build, for example {absent[0]}")
            failed = True
            continue
        for direction in ("in", "out"):
            chosen = [n for n in names if n.endswith(" " + direction)]
            if not chosen:
                continue
            worst = max(chosen, key=lambda n: abs(delays["full"][n] - delays["export"][n]))
            full_range = (min(delays["full"][n] for n in chosen), max(delays["full"][n] for n in chosen))
            export_range = (min(delays["export"][n] for n in chosen), max(delays["export"][n] for n in chosen))
            difference = delays["export"][worst] - delays["full"][worst]
            print(f"{group:10s} {direction:>4s} {len(chosen):5d} {full_range[0]:6.2f} .. {full_range[1]:5.2f} "
                  f"{export_range[0]:6.2f} .. {export_range[1]:5.2f} {difference:+8.3f} ns ({worst})")
    if failed:
        sys.exit("shell_place: the shell is not placed the same in both builds")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("extract", help="write the placement file from a placed build")
    command.add_argument("--run-dir", required=True, help="flow/pnr.py --free output of the full build")
    command.add_argument("--seeds", nargs="+", type=int, required=True)
    command.add_argument("--shell-netlist", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="fail when the placement file is stale")
    command.add_argument("--placement", required=True)
    command.add_argument("--shell-netlist", required=True)

    command = commands.add_parser("compare", help="shell bels and I/O delays of both builds")
    command.add_argument("--full-placed", required=True)
    command.add_argument("--export-placed", required=True)
    command.add_argument("--full-report", required=True)
    command.add_argument("--export-report", required=True)
    command.add_argument("--placement")

    args = parser.parse_args()
    {"extract": extract, "check": check, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
