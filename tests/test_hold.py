# ============================================================================
# test_hold.py
# Hold bound of flow/hold.py on small routed designs
# ============================================================================

import json
import os
import subprocess
import sys

FLOW = os.path.join(os.path.dirname(__file__), "..", "flow")
sys.path.insert(0, FLOW)

import hold
from handoff import read_hold

# Timing database with one slice, one EBR and one I/O cell, in ps
DATABASE = {
    "SLOGICB": [
        {"type": "IOPath", "from_pin": "CLK", "to_pin": "Q0", "rising": [328, 360, 393], "falling": [328, 360, 393]},
        {"type": "SetupHold", "pin": "DI0", "clock": ["posedge", "CLK"], "hold": [213, 222, 232], "setup": [0, 0, 0]},
        {"type": "SetupHold", "pin": "CE", "clock": ["posedge", "CLK"], "hold": [113, 114, 116], "setup": [0, 0, 0]},
    ],
    "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG": [
        {"type": "IOPath", "from_pin": "CLKB", "to_pin": "DOB0", "rising": [4246] * 3, "falling": [4246] * 3},
        {"type": "SetupHold", "pin": "WEB", "clock": ["posedge", "CLKB"], "hold": [323] * 3, "setup": [0] * 3},
        {"type": "SetupHold", "pin": "ADB0", "clock": ["posedge", "CLKB"], "hold": [86] * 3, "setup": [174] * 3},
    ],
    "IOLOGIC:MODE=OREG": [
        {"type": "IOPath", "from_pin": "CLK", "to_pin": "IOLDO", "rising": [1018] * 3, "falling": [1018] * 3},
        {"type": "SetupHold", "pin": "TXDATA0", "clock": ["posedge", "CLK"], "hold": [0] * 3, "setup": [113] * 3},
    ],
}

CELLS = {"ff": "TRELLIS_FF", "ram": "DP16KD", "out": "IOLOGIC", "pad": "TRELLIS_IO", "mult": "MULT18X18D"}


def endpoint(cell, port, delay, event="posedge clk"):
    return {"cell": cell, "port": port, "delay": [delay, delay + 0.5], "event": event}


def good_endpoints():
    return [endpoint("ff", "DI", 0.40), endpoint("ff", "CE", 0.60), endpoint("ram", "WEB", 0.30),
            endpoint("ram", "ADB7", 0.50), endpoint("out", "TXDATA0", 0.45),
            endpoint("pad", "I", 0.10, event="<async>")]


def run(tmp_path, endpoints, report_extra=None, listing=False):
    database = tmp_path / "db" / "ECP5" / "timing" / "speed_8"
    database.mkdir(parents=True, exist_ok=True)
    (database / "cells.json").write_text(json.dumps(DATABASE))
    report = {"fmax": {}, "detailed_net_timings": [
        {"net": "n", "driver": "ff", "port": "Q", "event": "posedge clk", "endpoints": endpoints}]}
    report.update(report_extra or {})
    (tmp_path / "report.json").write_text(json.dumps(report))
    placed = {"modules": {"top": {"cells": {name: {"type": kind, "connections": {}}
                                            for name, kind in CELLS.items()}}}}
    (tmp_path / "placed.json").write_text(json.dumps(placed))
    command = [sys.executable, os.path.join(FLOW, "hold.py"), "--report", str(tmp_path / "report.json"),
               "--placed", str(tmp_path / "placed.json")] + (["--list"] if listing else [])
    return subprocess.run(command, capture_output=True, text=True,
                          env=dict(os.environ, TRELLIS_DB=str(tmp_path / "db")))


def test_every_register_input_kind_is_bounded(tmp_path):
    result = run(tmp_path, good_endpoints(), listing=True)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    # 0.328 + 0.30 - 0.323 - 0.20 at the EBR write enable
    assert lines[0].startswith("hold: 5 endpoints, worst bound +0.105 ns at ram.WEB")
    assert "hold 0.323 ns" in lines[0]
    assert any(line.split()[:3] == ["IOLOGIC", "TXDATA", "1"] for line in lines)
    assert any(line.split()[:3] == ["DP16KD", "WEB", "1"] for line in lines)
    assert "1 unclocked endpoints" in lines[-1]


def test_summary_is_read_by_the_handoff(tmp_path):
    result = run(tmp_path, good_endpoints())
    figures = read_hold(result.stdout, "run")
    assert figures["endpoints"] == 5 and figures["at"] == "ram.WEB" and figures["hold"] == 0.323


def test_port_with_no_database_entry_fails(tmp_path):
    result = run(tmp_path, good_endpoints() + [endpoint("mult", "C3", 2.0)])
    assert result.returncode != 0
    assert "MULT18X18D.C (1)" in result.stderr


def test_port_of_another_cell_type_fails(tmp_path):
    # WEB is a DP16KD input, not an input of the slice flip-flop
    result = run(tmp_path, good_endpoints() + [endpoint("ff", "WEB", 2.0, event="posedge other")])
    assert result.returncode != 0
    assert "TRELLIS_FF.WEB (1)" in result.stderr


def test_delay_controls_are_counted_on_the_io_cell_only(tmp_path):
    controls = [endpoint("out", "MOVE", 2.0), endpoint("out", "DIRECTION", 2.0), endpoint("out", "LOADN", 2.0)]
    result = run(tmp_path, good_endpoints() + controls, listing=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[0].startswith("hold: 5 endpoints")
    assert "DIRECTION 1, LOADN 1, MOVE 1" in result.stdout

    result = run(tmp_path, good_endpoints() + [endpoint("ff", "MOVE", 2.0)])
    assert result.returncode != 0
    assert "TRELLIS_FF.MOVE (1)" in result.stderr


def test_report_without_net_timings_fails(tmp_path):
    result = run(tmp_path, [], report_extra={"detailed_net_timings": []})
    assert result.returncode != 0
    assert "no detailed net timings" in result.stderr


def test_path_below_the_bound_fails(tmp_path):
    result = run(tmp_path, good_endpoints() + [endpoint("ram", "ADB3", 0.15)])
    assert result.returncode != 0
    assert "worst bound -0.045 ns at ram.ADB3" in result.stdout


def test_endpoint_missing_from_the_netlist_fails(tmp_path):
    result = run(tmp_path, good_endpoints() + [endpoint("elsewhere", "DI", 1.0)])
    assert result.returncode != 0
    assert "not in the routed netlist" in result.stderr


def test_installed_database_has_the_control_inputs():
    holds, clock_to_q = hold.timing_cells(hold.trellis_timing("8"))
    expected = {"DP16KD": ("WEA", "WEB", "CSA", "CSB", "CEA", "CEB", "OCEA", "OCEB"),
                "IOLOGIC": ("TXDATA", "TSDATA", "DI", "CE", "LSR"),
                "SDPRAME": ("WAD", "WD", "WRE"),
                "MULT18X18D": ("A", "B", "CE", "RST", "SIGNEDA", "SIGNEDB"),
                "SLOGICB": ("DI", "M", "CE", "LSR")}
    for name, kinds in expected.items():
        assert set(kinds) <= set(holds[name]), name
    assert max(hold for pins in holds.values() for hold in pins.values()) == holds["DP16KD"]["WEB"]
    assert clock_to_q["SLOGICB"] == 0.328
