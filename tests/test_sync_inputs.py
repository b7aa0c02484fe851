# ============================================================================
# test_sync_inputs.py
# Synchronizer inputs of shell_host driven by flip-flops
# ============================================================================

import json
import os
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PACKAGES = "rtl/pkg/hb_pkg.sv rtl/pkg/hb_regs_pkg.sv"
HOST = "u_shell_host."

# build_code is a constant of hb_top, an input of the shell
INPUT_FED = {"u_shell_host.sync_build"}

# Status synchronizers of the SYS block, which must be found
STATUS = {"u_shell_host.sync_sdram_status", "u_shell_host.sync_core_status",
          "u_shell_host.sync_host_status"}

FLIP_FLOPS = {"TRELLIS_FF", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe",
              "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}


@pytest.fixture(scope="module")
def shell(tmp_path_factory):
    out_dir = tmp_path_factory.mktemp("synth_shell")
    env = dict(os.environ, OUT_DIR=str(out_dir), PACKAGES=PACKAGES)
    result = subprocess.run(["yosys", "-q", "-l", str(out_dir / "synth_shell.log"), "-c",
                             "flow/synth_shell.tcl"], cwd=ROOT, env=env,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    with open(out_dir / "shell.json") as handle:
        return json.load(handle)["modules"]["shell"]


def drivers(module):
    found = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    found[bit] = (cell["type"], port, cell["attributes"].get("src", ""))
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                found[bit] = ("input " + name, "", "")
    return found


def synchronizers(module, driven_by):
    """Instances whose first stage comes from cdc_sync.sv, by path."""
    nets = module["netnames"]
    found = set()
    for name, net in nets.items():
        if not (name.startswith(HOST) and name.endswith(".stage")):
            continue
        path = name[:-len(".stage")]
        if path + ".d" not in nets:
            continue
        sources = [driven_by.get(bit, ("", "", ""))[2] for bit in net["bits"]
                   if not isinstance(bit, str)]
        if any("cdc_sync.sv" in source for source in sources):
            found.add(path)
    return found


def test_status_synchronizers_found(shell):
    found = synchronizers(shell, drivers(shell))
    assert STATUS <= found, "not found: %s" % sorted(STATUS - found)


def test_every_synchronizer_input_is_a_flip_flop(shell):
    driven_by = drivers(shell)
    bad = []
    for path in sorted(synchronizers(shell, driven_by)):
        for index, bit in enumerate(shell["netnames"][path + ".d"]["bits"]):
            if isinstance(bit, str):
                continue
            kind, port, _ = driven_by.get(bit, ("undriven", "", ""))
            if kind in FLIP_FLOPS and port == "Q":
                continue
            if kind.startswith("input ") and path in INPUT_FED:
                continue
            bad.append("%s.d[%d] from %s %s" % (path, index, kind, port))
    assert not bad, "synchronizer inputs not driven by a flip-flop:\n" + "\n".join(bad)
