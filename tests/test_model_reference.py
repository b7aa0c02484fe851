# ============================================================================
# test_model_reference.py
# Scenarios end to end against the generator's own truth
# ============================================================================

import collections
import json
import os
import subprocess
import sys

import pytest

from model import reference, render, scenario

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TS0_A = 1000
TS0_B = 996


def load(name):
    return scenario.generate(scenario.load_case(os.path.join(CASES, name + ".json")))


def label_errors(generated, build, planned=False):
    """Counts labels that differ from what the generator sent.

    A missed packet makes the next one in its direction look like a
    retransmission and puts the packet counter out of step, so those checks
    are skipped until the direction has been heard again or resynchronized.
    """
    cores = []
    stream = reference.run_packet_level(generated, TS0_A, TS0_B, build, cores, planned=planned)
    sent = {t["id"]: t for t in generated["transmissions"]}
    connections = generated["connections"]
    heard = {packet.source for packet, _ in cores[0].labelled if packet.crc_ok}
    previous = {}
    last_of = {}
    by_event = collections.defaultdict(list)
    by_link = collections.defaultdict(list)
    for tx in sorted(generated["transmissions"], key=lambda t: t["id"]):
        if tx["link"] >= 0 and tx["event"] >= 0:
            key = (tx["link"], tx["dir"])
            previous[tx["id"]] = last_of.get(key)
            last_of[key] = tx["id"]
            by_event[(tx["link"], tx["event"])].append(tx)
            by_link[tx["link"]].append(tx["id"])

    def more_data(tx):
        return bool(bytes.fromhex(tx["pdu"])[0] & 0x10)

    # The follower trusts an encrypted PDU's SN only when no transmission of
    # the link was missed since the previous one of its direction, and an
    # event boundary only after a heard closing exchange (MD 0 both ways)
    def sn_decidable(tx, before):
        between = [i for i in by_link[tx["link"]] if before < i < tx["id"]]
        if any(i not in heard for i in between):
            return False
        if sent[before]["event"] == tx["event"]:
            return True
        last = by_event[(tx["link"], tx["event"] - 1)][-2:]
        return sent[before]["event"] == tx["event"] - 1 and len(last) == 2 \
            and [t["dir"] for t in last] == [1, 2] and all(t["id"] in heard for t in last) \
            and not any(more_data(t) for t in last)
    undecided = {r.words[4] for r in stream if r.type == 0x06 and (r.words[3] >> 8) & 3 == 2}
    deciding = {}

    errors = collections.Counter()
    checked = 0
    outside = {}
    tainted = set()
    for packet, _ in sorted(cores[0].labelled, key=lambda item: item[0].source):
        tx = sent[packet.source]
        if tx["link"] < 0 or tx["event"] < 0 or not packet.crc_ok:
            continue
        checked += 1
        if packet.slot == 127:
            errors["unlabelled"] += 1
            continue
        key = (tx["link"], tx["dir"])
        before = previous[tx["id"]]
        if before is not None and before not in heard:
            tainted.add(key)

        # labels follow timestamps until re-anchoring on a later event start
        if packet.flags & 4:
            outside[tx["link"]] = tx["event"]
        if tx["link"] in outside and tx["event"] <= outside[tx["link"]] + 3:
            continue
        errors["event"] += packet.event_counter != tx["event"]
        errors["direction"] += packet.dir != tx["dir"]
        if before is None or (before in heard
                              and (not tx["encrypted"] or sn_decidable(tx, before))):
            errors["retransmit"] += bool(packet.flags & 1) != tx["retransmit"]
        errors["encrypted"] += bool(packet.flags & 8) != tx["encrypted"]

        # An unreadable map update leaves the check off until a readable one.
        # The event whose first packet decides an unknown algorithm keeps the
        # CSA #2 prediction of its OPEN, so its later packets may be DESYNC.
        connection = connections[tx["link"]]
        readable = planned and build == "full" and connection["key_loaded"]
        blind = connection["encryption"] and "chan_map_at" in connection["updates"] and not readable
        if packet.aa in undecided and packet.dir == 1:
            deciding.setdefault(tx["link"], tx["event"])
        decision = deciding.get(tx["link"]) == tx["event"] and packet.dir == 2
        errors["desync"] += bool(packet.flags & 2) and not blind and not decision
        if planned and build == "full" and tx["encrypted"] and connection["key_loaded"]:
            if packet.flags & 16 and packet.pdu[0] & 3 in (2, 3):
                tainted.discard(key)
            if key not in tainted:
                errors["decrypt"] += not packet.flags & 16
    return checked, +errors, stream, cores[0]


# ----------------------------------------------------------------------------
# Packet-level scenarios
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("build", ["full", "export"])
def test_link_features_labels(build):
    generated = load("link_features")
    checked, errors, stream, core = label_errors(generated, build)
    assert checked > 400 and not errors
    kinds = collections.Counter(r.type for r in stream)
    assert kinds[0x06] == 6 and kinds[0x09] == 1 and kinds[0x07] == 3
    assert not kinds[0x10] and not kinds[0x11] and not kinds[0x20]
    assert not any(p.flags & 48 for p, _ in core.labelled)

    # the encrypted connection update cannot be read, so the slot re-anchors
    assert core.follower.stats["reacquire"] >= 1


def test_link_features_planned_units():
    generated = load("link_features")
    checked, errors, stream, core = label_errors(generated, "full", planned=True)
    assert checked > 400 and not errors
    sent = {t["id"]: t for t in generated["transmissions"]}
    keyless = {c["link"] for c in generated["connections"] if not c["key_loaded"]}
    failed = {sent[p.source]["link"] for p, _ in core.labelled if p.flags & 32}
    assert core.follower.stats["decrypted"] > 100 and failed == keyless
    assert any(r.type == 0x10 for r in stream)


def test_busy48_labels_and_occupancy():
    generated = load("busy48")
    checked, errors, stream, core = label_errors(generated, "full")
    assert checked > 3000 and not errors
    live = 0
    peak = 0
    for record in sorted(stream, key=lambda r: r.emit):
        if record.type == 0x06:
            live += 1
        elif record.type == 0x07:
            live -= 1
        peak = max(peak, live)
    assert peak == 48
    full = [r for r in stream if r.type == 0x08]
    assert full and all(r.words[3] == 127 and len(r.words) == 5 for r in full)


def test_busy48_export_trigger():
    generated = load("busy48")
    checked, errors, stream, core = label_errors(generated, "export")
    assert not errors
    kinds = collections.Counter(r.type for r in stream)
    assert kinds[0x08] == 0 and not kinds[0x20]
    checked, errors, stream, core = label_errors(generated, "export", planned=True)
    kinds = collections.Counter(r.type for r in stream)
    assert kinds[0x20] > 5 and kinds[0x08] == 0 and 0 < kinds[0x06] < 52


def test_generator_is_deterministic():
    first = load("conn_exchange")
    second = load("conn_exchange")
    assert json.dumps(first, sort_keys=True) == json.dumps(second, sort_keys=True)


# ----------------------------------------------------------------------------
# Bit-exact path against the packet-level path
# ----------------------------------------------------------------------------
def dsp_available():
    try:
        reference.dsp_modules()
        return True
    except RuntimeError:
        return False


def strong(name):
    """The case with every level at 24 dB or more, where the table's PER is zero."""
    case = scenario.load_case(os.path.join(CASES, name + ".json"))
    for group in ("advertisers", "connections"):
        for spec in case.get(group, []):
            for key in [k for k in spec if k.endswith(("snr_a", "snr_b"))]:
                del spec[key]
            spec["snr_db"] = [24.0, 30.0]
    return scenario.generate(case)


@pytest.mark.slow
@pytest.mark.parametrize("name", ["adv_primary", "crc_errors", "conn_exchange"])
def test_bit_exact_agrees_with_packet_level(tmp_path, name):
    if not dsp_available():
        pytest.fail("model/channelizer.py and model/front.py are needed")
    generated = strong(name)
    scenario.write_stimulus(generated, str(tmp_path))
    exact = reference.run_bit_exact(str(tmp_path), generated, TS0_A, TS0_B, "full")
    level = reference.run_packet_level(generated, TS0_A, TS0_B, "full")

    def key(record):
        words = list(record.words)
        if record.type == 0x01:
            words[4] &= 0xFFFF
        return record.type, record.ts, words

    assert [key(r) for r in exact] == [key(r) for r in level]
    assert sum(r.type == 0x01 for r in exact) >= 6


# ----------------------------------------------------------------------------
# Command line and file formats
# ----------------------------------------------------------------------------
def run(*args):
    return subprocess.run([sys.executable, "-m", *args], cwd=ROOT, capture_output=True,
                          text=True, timeout=300)


def test_command_line_files(tmp_path):
    out = tmp_path / "stim"
    result = run("model.scenario", os.path.join(CASES, "conn_exchange.json"), "--out", str(out))
    assert result.returncode == 0, result.stderr
    generated = json.loads((out / "scenario.json").read_text())
    for name in ("samples_a.txt", "samples_b.txt"):
        lines = (out / name).read_text().splitlines()
        assert len(lines) == generated["samples"]
        for line in lines[:1000]:
            i, q = line.split(" ")
            assert len(i) == 3 and len(q) == 3
            int(i, 16), int(q, 16)
    i, q = render.read_samples(str(out / "samples_a.txt"))
    assert abs(i).max() <= 2047 and abs(q).max() <= 2047

    expected = tmp_path / "expected.txt"
    result = run("model.reference", str(out), "--ts0-a", str(TS0_A), "--ts0-b", str(TS0_B),
                 "--build", "full", "--out", str(expected), "--path", "packet")
    assert result.returncode == 0, result.stderr
    lines = expected.read_text().splitlines()
    k = 0
    records = 0
    while k < len(lines):
        assert lines[k].startswith("# "), lines[k]
        header = int(lines[k + 1], 16)
        count = header & 0xFFFF
        assert 5 <= count <= 72
        words = lines[k + 1:k + 1 + count]
        assert all(len(w) == 8 and int(w, 16) >= 0 for w in words)
        k += 1 + count
        records += 1
    assert records > 10


def test_render_is_chunk_independent():
    generated = load("adv_primary")
    whole = render.Renderer(generated, "b").chunk(10_000, 50_000)
    renderer = render.Renderer(generated, "b")
    parts = [renderer.chunk(10_000 + k, 10_000) for k in range(0, 50_000, 10_000)]
    for index in (0, 1):
        joined = [v for part in parts for v in part[index]]
        assert list(whole[index]) == joined


def test_register_responses_follow_the_build():
    generated = load("busy48")
    commands = generated["host"]
    cases = (("full", False, (0x14, 0x16)), ("export", False, (0x14, 0x16)),
             ("full", True, (0x16,)), ("export", True, (0x14,)))
    for build, planned, missing in cases:
        stream = reference.run_packet_level(generated, TS0_A, TS0_B, build, planned=planned)
        responses = [r for r in stream if r.type == 0xF0]
        assert len(responses) == len(commands)
        assert any(op == 2 for _, op, _, _ in commands)
        for tag, ((_, op, address, _), record) in enumerate(zip(commands, responses)):
            assert len(record.words) == 5 and record.words[1:3] == [0, 0]
            assert record.words[3] == address | ((tag & 0xFF) << 16)
            error = (record.words[0] >> 16) & 1
            assert error == (address >> 8 in missing)
