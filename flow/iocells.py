# ============================================================================
# iocells.py
# I/O and IOLOGIC cells of each port in a packed netlist
# ============================================================================

import json
import sys

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")


def load_top(path):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cannot read {path}: {error}")
    return modules["top"] if "top" in modules else next(iter(modules.values()))


def net_of(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if bits and not isinstance(bits[0], str) else None


def port_cells(top):
    """For every port bit: its pad cell, its IOLOGIC cell and how they connect.

    The pad cell is found through the pad net, because a pad buffer that is
    instantiated below the top level takes the instance's name."""
    cells = top["cells"]
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            pads[net_of(cell, "B")] = name

    drivers, users = {}, {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"][port] == "output":
                    drivers[bit] = (name, port)
                else:
                    users.setdefault(bit, []).append((name, port))

    result = {}
    for port, info in top["ports"].items():
        bits = info["bits"]
        for index, bit in enumerate(bits):
            label = port if len(bits) == 1 else f"{port}[{index}]"
            pad = pads.get(bit)
            if pad is None:
                result[label] = None
                continue
            cell = cells[pad]
            entry = {"pad": pad, "dir": cell["parameters"].get("DIR", ""), "iologic": None,
                     "data_out": None, "enable": None, "data_in": False, "constant": False,
                     "unread": not users.get(net_of(cell, "O"))}
            for pad_port, key in (("IOLDO", "data_out"), ("IOLTO", "enable")):
                source = drivers.get(net_of(cell, pad_port))
                if source and cells[source[0]]["type"] in IOLOGIC_TYPES:
                    entry[key] = source[0]
                    entry["iologic"] = source[0]
            for user, user_port in users.get(net_of(cell, "O"), []):
                if cells[user]["type"] in IOLOGIC_TYPES and user_port in ("PADDI", "DI"):
                    entry["data_in"] = True
                    entry["iologic"] = user
            entry["mode"] = cells[entry["iologic"]]["parameters"].get("MODE", "") if entry["iologic"] else ""
            source = drivers.get(net_of(cell, "I"))
            if cell["connections"].get("I") and (source is None or source[0].startswith("$PACKER_")):
                entry["constant"] = True
            result[label] = entry
    return result
