#!/usr/bin/env python3
# ============================================================================
# size_causes.py
# Per-submodule unit sizes from hierarchical synthesis
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ooc import PACKAGES, UNITS  # noqa: E402
from sizes import ESTIMATES  # noqa: E402

# The shell is synthesized alone as flow/synth_shell.tcl does
SHELL = ("shell", sorted(glob.glob("rtl/shell/*.sv")), {})
ESTIMATE_KEY = {"follower48": "follower", "follower96": "follower", "l2cap48": "l2cap",
                "l2cap96": "l2cap"}

TYPES = ("LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D")
EBR_TYPES = ("DP16KD", "PDPW16KD")
EBR_BITS = 18432
EBR_DEPTH = {1: 16384, 2: 8192, 4: 4096, 9: 2048, 18: 1024, 36: 512}
DPR_BITS = 64
OVER = 1.5


class SizeError(Exception):
    pass


def lut_equivalent(counts):
    # A CCU2C fills two LUT4 sites, a TRELLIS_DPR16X4 four (two RAM slices)
    return (counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
            + 4 * counts.get("TRELLIS_DPR16X4", 0))


def ebr(counts):
    return sum(counts.get(t, 0) for t in EBR_TYPES)


# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

def unit_spec(name):
    if name == "shell":
        return SHELL
    if name not in UNITS:
        raise SizeError(f"unknown unit {name}")
    return UNITS[name]


def synthesize(name, out):
    top, sources, parameters = unit_spec(name)
    primitives = os.path.join(subprocess.check_output(["yosys-config", "--datdir"], text=True).strip(),
                              "ecp5", "cells_bb.v")
    include = "rtl/shell" if name == "shell" else "rtl/front"
    library = "read_verilog -lib +/ecp5/cells_sim.v; " if name == "shell" else ""
    generics = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    synth = f"synth_ecp5 -nowidelut -abc9 -noflatten -top {top}"
    script = "; ".join([
        f"{library}read_slang --best-effort-hierarchy -I {include} "
        f"{' '.join([primitives] + PACKAGES + sources)} --top {top} {generics}",
        f"hierarchy -top {top}",
        f"{synth} -run begin:map_ram",
        f"tee -q -o {out}/{name}_memories.il dump t:$mem_v2",
        f"{synth} -run map_ram:",
        f"tee -q -o {out}/{name}_hier_stat.txt stat -top {top}",
        f"write_json {out}/{name}_hier.json",
    ])
    log_path = os.path.join(out, f"{name}_hier_yosys.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise SizeError(f"{name}: yosys exit {result.returncode} (log {log_path})")
    return top


# ----------------------------------------------------------------------------
# Stat report
# ----------------------------------------------------------------------------

STAT_LINE = re.compile(r"^\s+(\d+|-)(\s+)(\S.*?)\s*$")
STAT_KINDS = ("wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
              "memories", "memory bits", "processes", "cells", "submodules")


def parse_stat(path):
    """Per-module local cell counts and the hierarchy totals of a stat report."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")

    sections = {}
    section = None
    kind = None
    for number, line in enumerate(lines, 1):
        heading = re.match(r"^=== (.+) ===$", line)
        if heading:
            section = {"cells": {}, "blocks": 0, "has_cells": False}
            sections[heading.group(1)] = section
            kind = None
            continue
        stripped = line.strip()
        if not stripped or stripped.startswith("+--") or stripped == "|" or section is None:
            if stripped.startswith("+--") and section is not None:
                section["blocks"] += 1
                section["cells"] = {} if section["blocks"] > 1 else section["cells"]
                kind = None
            continue
        match = STAT_LINE.match(line)
        if not match:
            raise SizeError(f"{path}:{number}: unparsed stat line: {line!r}")
        count, nested, label = match.group(1), len(match.group(2)) > 1, match.group(3)
        if label in STAT_KINDS and not nested:
            kind = label
            section["has_cells"] |= label == "cells"
            continue
        if kind == "cells" and nested and count != "-":
            section["cells"][label] = int(count)
        elif kind in ("submodules", None):
            # Submodule names, and the per-module totals of the hierarchy tree
            pass
        else:
            raise SizeError(f"{path}:{number}: unexpected stat line: {line!r}")

    hierarchy = sections.pop("design hierarchy", None)
    if not sections:
        raise SizeError(f"{path}: no module section")
    for module, section in sections.items():
        if not section["has_cells"]:
            raise SizeError(f"{path}: module {module} has no cell count")
    if len(sections) > 1 and (hierarchy is None or not hierarchy["has_cells"]):
        raise SizeError(f"{path}: no design hierarchy totals")
    totals = hierarchy["cells"] if hierarchy else next(iter(sections.values()))["cells"]
    return {m: s["cells"] for m, s in sections.items()}, totals


# ----------------------------------------------------------------------------
# Netlist walk
# ----------------------------------------------------------------------------

def instance_tree(netlist, top):
    """(path, module, parent path) for every instance under top, parents first."""
    modules = netlist["modules"]
    rows = []

    def walk(module, path, parent):
        rows.append((path, module, parent))
        for cell_name, cell in sorted(modules[module]["cells"].items()):
            if cell["type"] in modules and not modules[cell["type"]]["attributes"].get("blackbox"):
                walk(cell["type"], f"{path}/{cell_name.lstrip(chr(92))}", path)

    if top not in modules:
        raise SizeError(f"top {top} not in netlist")
    walk(top, top, None)
    return rows


def local_counts(module):
    counts = {}
    for cell in module["cells"].values():
        if cell["type"] in TYPES:
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts


def add(into, counts, times=1):
    for key, value in counts.items():
        into[key] = into.get(key, 0) + times * value


def flip_flop_groups(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0) or name.startswith("$")
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            best = names.get(bit)
            if best is None or (best[0], len(best[1])) > (hidden, len(name)):
                names[bit] = (hidden, name)
    groups = {}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        bit = cell["connections"]["Q"][0]
        hidden, name = names.get(bit, (1, ""))
        label = "(unnamed)" if hidden else re.sub(r"\[\d+\]", "[]", name)
        groups[label] = groups.get(label, 0) + 1
    return groups


def logic_groups(module):
    """LUT4 equivalents grouped by the signal that autoname gave each cell."""
    groups = {}
    weight = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
    for name, cell in module["cells"].items():
        if cell["type"] not in weight:
            continue
        root = re.split(r"_(?:LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D)_",
                        name.lstrip("\\"))[0]
        root = re.sub(r"(\.\d+)+$", "", root)
        label = "(unnamed)" if root.startswith("$") else re.sub(r"\[\d+\]", "[]", root)
        groups[label] = groups.get(label, 0) + weight[cell["type"]]
    return groups


def parse_memories(path, log_path, top):
    """Shapes of the inferred memories and the mapping yosys chose for each."""
    try:
        with open(path) as handle:
            dump = handle.read()
        with open(log_path) as handle:
            log = handle.read()
    except OSError as error:
        raise SizeError(f"cannot read memory dump: {error}")

    mapping = {}
    for match in re.finditer(r"^mapping memory (\S+) via (\S+)$", log, re.M):
        mapping[match.group(1)] = match.group(2).strip("$_")
    for match in re.finditer(r"^using FF mapping for memory (\S+)$", log, re.M):
        mapping[match.group(1)] = "FF"

    memories = []
    module = top
    current = None
    for line in dump.splitlines():
        found = re.match(r"^module \\?(\S+)$", line)
        if found:
            module = found.group(1)
            continue
        found = re.match(r"^\s+cell \$mem_v2 \\?(\S+)$", line)
        if found:
            current = {"module": module, "memory": found.group(1)}
            memories.append(current)
            continue
        found = re.match(r"^\s+parameter \\(SIZE|WIDTH|RD_PORTS|WR_PORTS) (\d+)$", line)
        if found and current is not None:
            current[found.group(1).lower()] = int(found.group(2))
    for memory in memories:
        if any(k not in memory for k in ("size", "width", "rd_ports", "wr_ports")):
            raise SizeError(f"{path}: memory {memory.get('memory')} has no shape")
        key = f"{memory['module']}.{memory['memory']}"
        if key not in mapping:
            raise SizeError(f"{log_path}: no mapping line for memory {key}")
        memory["mapping"] = mapping[key]
    return memories


def memory_cells(module, memory_name):
    """Primitive cells that memory_libmap made of one memory, by name."""
    pattern = re.compile(re.escape(memory_name) + r"(\.\d+)+$")
    return [cell for name, cell in module["cells"].items()
            if cell["type"] in EBR_TYPES + ("TRELLIS_DPR16X4",) and pattern.match(name.lstrip("\\"))]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                       for i, (c, w) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * w for w in widths))
    return lines


def analyse(name, out, flat_dir, groups_shown):
    top, _, _ = unit_spec(name)
    local, stat_totals = parse_stat(os.path.join(out, f"{name}_hier_stat.txt"))
    with open(os.path.join(out, f"{name}_hier.json")) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    tree = instance_tree(netlist, top)

    # Totals per instance, checked against the stat report
    totals = {}
    for path, module, _ in reversed(tree):
        counts = dict(local_counts(modules[module]))
        for child_path, _, parent in tree:
            if parent == path:
                add(counts, totals[child_path])
        totals[path] = counts
    for kind in TYPES:
        if totals[top].get(kind, 0) != stat_totals.get(kind, 0):
            raise SizeError(f"{name}: netlist has {totals[top].get(kind, 0)} {kind}, "
                            f"stat report {stat_totals.get(kind, 0)}")
    for module in {m for _, m, _ in tree}:
        stat_local = {k: v for k, v in local.get(module, {}).items() if k in TYPES}
        if module not in local or stat_local != local_counts(modules[module]):
            raise SizeError(f"{name}: stat section of {module} disagrees with the netlist")

    lines = [f"unit {name} (top {top})", ""]
    rows = []
    for path, module, _ in tree:
        counts = totals[path]
        depth = path.count("/")
        rows.append(("  " * depth + path.rsplit("/", 1)[-1] if depth else path,
                     lut_equivalent(counts), counts.get("LUT4", 0), counts.get("TRELLIS_FF", 0),
                     counts.get("CCU2C", 0), counts.get("TRELLIS_DPR16X4", 0), ebr(counts),
                     counts.get("MULT18X18D", 0)))
    lines += table(("instance (totals with submodules)", "LUT4eq", "LUT4", "FF", "CCU2C", "DPR16X4",
                    "EBR", "MULT18"), rows)

    # Memories
    memories = parse_memories(os.path.join(out, f"{name}_memories.il"),
                              os.path.join(out, f"{name}_hier_yosys.log"), top)
    rows = []
    memory_rows = []
    for memory in memories:
        module = modules.get(memory["module"])
        cells = memory_cells(module, memory["memory"]) if module else []
        blocks = [c for c in cells if c["type"] in EBR_TYPES]
        bits = memory["size"] * memory["width"]
        if memory["mapping"].endswith("DP16KD") or memory["mapping"].endswith("PDPW16KD"):
            widths = sorted({int(c["parameters"].get("DATA_WIDTH_A", "0"), 2) for c in blocks})
            config = "/".join(f"{EBR_DEPTH.get(w, 0)}x{w}" for w in widths)
            capacity = len(blocks) * EBR_BITS
            primitive = f"{len(blocks)} EBR {config}"
        elif memory["mapping"].endswith("DPR16X4"):
            capacity = len(cells) * DPR_BITS
            primitive = f"{len(cells)} DPR16X4"
        else:
            capacity = bits
            primitive = f"{bits} FF"
        if memory["mapping"] != "FF" and not cells:
            raise SizeError(f"{name}: no cells found for memory {memory['module']}.{memory['memory']}")
        used = f"{100.0 * bits / capacity:.1f}" if capacity else "-"
        instance = next((p for p, m, _ in tree if m == memory["module"]), memory["module"])
        memory_rows.append(dict(memory, instance=instance, blocks=len(blocks), cells=len(cells),
                                bits=bits, capacity=capacity))
        rows.append((f"{instance}:{memory['memory']}", f"{memory['size']} x {memory['width']}",
                     f"{memory['rd_ports']}R{memory['wr_ports']}W", primitive, used))
    rows.sort(key=lambda r: (-int(r[3].split()[0]) if "EBR" in r[3] else 0, r[0]))
    lines += ["", "memories"]
    lines += table(("memory", "depth x width", "ports", "mapped to", "bits used %"), rows) if rows \
        else ["  none"]

    # Flip-flop groups
    groups = {}
    for path, module, _ in tree:
        for label, count in flip_flop_groups(modules[module]).items():
            key = f"{path}:{label}"
            groups[key] = groups.get(key, 0) + count
    ranked = sorted(groups.items(), key=lambda item: -item[1])
    lines += ["", f"largest flip-flop groups ({len(groups)} groups, {sum(groups.values())} FF)"]
    lines += table(("signal", "FF"), [(k, v) for k, v in ranked[:groups_shown]])

    # Logic by nearest named signal, a guide only because autoname picks one neighbour
    logic = {}
    for path, module, _ in tree:
        for label, count in logic_groups(modules[module]).items():
            key = f"{path}:{label}"
            logic[key] = logic.get(key, 0) + count
    ranked_logic = sorted(logic.items(), key=lambda item: -item[1])
    lines += ["", f"largest LUT4-equivalent groups by autoname signal ({len(logic)} groups)"]
    lines += table(("signal", "LUT4eq"), [(k, v) for k, v in ranked_logic[:groups_shown]])

    # Flat out-of-context figures of flow/ooc.py, where given
    flat = None
    if flat_dir:
        flat_path = os.path.join(flat_dir, f"{name}_stat.txt")
        if name != "shell" or os.path.isfile(flat_path):
            _, flat = parse_stat(flat_path)

    estimate = ESTIMATES.get(ESTIMATE_KEY.get(name, name))
    summary = {"unit": name, "hier": totals[top], "lut4eq": lut_equivalent(totals[top]),
               "ebr": ebr(totals[top]), "flat": flat, "estimate": estimate,
               "instances": {p: totals[p] for p, _, _ in tree}, "memories": memory_rows,
               "ff_groups": ranked, "logic_groups": ranked_logic}
    with open(os.path.join(out, f"{name}_causes.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, f"{name}_causes.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out-dir", default="build/size_causes")
    parser.add_argument("--flat", help="output folder of flow/ooc.py, for the flat figures")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--groups", type=int, default=15, help="flip-flop groups listed per unit")
    parser.add_argument("--no-synth", action="store_true", help="analyse the netlists already in --out-dir")
    parser.add_argument("units", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    names = args.units or list(UNITS) + ["shell"]

    failed = []
    if not args.no_synth:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(synthesize, n, args.out_dir): n for n in names}
            for future in concurrent.futures.as_completed(futures):
                try:
                    future.result()
                except (SizeError, subprocess.CalledProcessError) as error:
                    failed.append(futures[future])
                    print(f"size_causes: {error}", file=sys.stderr)

    summaries = []
    for name in names:
        if name in failed:
            continue
        try:
            summaries.append(analyse(name, args.out_dir, args.flat, args.groups))
        except (SizeError, OSError, ValueError, KeyError) as error:
            failed.append(name)
            print(f"size_causes: {name}: {error}", file=sys.stderr)

    rows = []
    for s in summaries:
        lut_estimate, ebr_estimate = (s["estimate"][0], s["estimate"][1]) if s["estimate"] else (None, None)
        lut_ratio = s["lut4eq"] / lut_estimate if lut_estimate else None
        ebr_ratio = s["ebr"] / ebr_estimate if ebr_estimate else None
        over = any(r is not None and r > OVER for r in (lut_ratio, ebr_ratio))
        flat = s["flat"]
        rows.append((s["unit"], s["lut4eq"], s["hier"].get("LUT4", 0), s["hier"].get("TRELLIS_FF", 0),
                     s["hier"].get("CCU2C", 0), s["hier"].get("TRELLIS_DPR16X4", 0), s["ebr"],
                     s["hier"].get("MULT18X18D", 0),
                     lut_equivalent(flat) if flat else "-", ebr(flat) if flat else "-",
                     lut_estimate or "-", ebr_estimate if ebr_estimate is not None else "-",
                     f"{lut_ratio:.2f}" if lut_ratio else "-",
                     f"{ebr_ratio:.2f}" if ebr_ratio is not None and ebr_estimate else "-",
                     "over" if over else ""))
    report = table(("unit", "LUT4eq", "LUT4", "FF", "CCU2C", "DPR16X4", "EBR", "MULT18", "flat LUT4eq",
                    "flat EBR", "est LUT4", "est EBR", "LUT x", "EBR x", f">{OVER}x"), rows)
    print("\n".join(report))
    with open(os.path.join(args.out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    if failed:
        sys.exit(f"size_causes: failed for {' '.join(sorted(set(failed)))}")


if __name__ == "__main__":
    main()
