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

from model import records, reference, regs, render, scenario
from model.packet_path import Packet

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
            # synced before its slot's releasing CLOSE and ended after it
            released = cores[0].released.get(packet.aa)
            if released is None or not packet.ts < released <= packet.arrival:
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


def test_empty_pdus_are_never_encrypted():
    generated = load("conn_encrypted")
    sent = [t for t in generated["transmissions"] if t["link"] >= 0 and t["event"] >= 0]
    started = {}
    for tx in sorted(sent, key=lambda t: t["start"]):
        if tx["encrypted"]:
            started.setdefault((tx["link"], tx["dir"]), tx["start"])
    assert len(started) == 2

    # no MIC alone, and empty PDUs still sent once encryption is on
    length = {t["id"]: bytes.fromhex(t["pdu"])[1] for t in sent}
    assert all(length[t["id"]] >= 5 for t in sent if t["encrypted"])
    late_empty = [t for t in sent if length[t["id"]] == 0
                  and t["start"] > started.get((t["link"], t["dir"]), 1 << 62)]
    assert late_empty

    # plain in the records, and each direction's counter is its count of new
    # encrypted PDUs
    checked, errors, stream, core = label_errors(generated, "full", planned=True)
    assert checked and not errors
    by_source = {p.source: p for p, _ in core.labelled}
    for tx in late_empty:
        assert by_source[tx["id"]].flags & 0x38 == 0
    assert all(p.flags & 16 for p, _ in core.labelled if p.flags & 8)
    session = next(iter(core.follower.slots.values())).session
    for direction in (1, 2):
        new = [t for t in sent if t["encrypted"] and t["dir"] == direction and not t["retransmit"]]
        assert session.directions[direction].next == len(new)


# A 20 ms link whose central sends LL_TERMINATE_IND and 60-byte fragments in
# event 3. The widening of SCA 0 puts the last central packet's sync 1,056
# samples before the CLOSE, that of SCA 7 only 212, inside the release race.
@pytest.mark.parametrize("sca,optional", [(0, False), (7, True)])
def test_packet_across_release_passes_unlabelled(sca, optional):
    case = {"name": "release", "seed": 5, "duration_us": 90000, "noise_rms": 40.0,
            "connections": [{"setup": "legacy", "start_us": 100, "interval": 16, "sca": sca,
                             "ppm": 0.0, "win_size": 1, "win_offset": 0, "fragment": 60,
                             "sdus": [[3, "c", 700]], "terminate_at": 3,
                             "snr_db": [25.0, 30.0]}]}
    generated = scenario.generate(case)
    cores = []
    stream = reference.run_packet_level(generated, TS0_A, TS0_B, "full", cores)
    release = [r for r in stream if r.type == 0x07]
    assert len(release) == 1 and (release[0].words[3] >> 8) & 0xFF == 1
    decided = release[0].emit

    # the last central packet syncs before the CLOSE and ends after it
    aa = generated["connections"][0]["aa"]
    packets = [r for r in stream if r.type == 0x01 and r.words[5] == aa]
    last = packets[-1]
    assert (last.words[3] >> 8) & 0x7F == 127 and last.words[4] & 0xFFFF == 0
    assert last.ts < decided < last.emit
    assert ("optional" in last.text) == optional
    assert all("optional" not in r.text for r in packets[:-1])

    # the peripheral's reply to it syncs after the CLOSE and is not passed on
    sent = [t for t in generated["transmissions"] if t["aa"] == aa and t["event"] == 3]
    first = min(t["start"] for t in sent) + TS0_A
    assert len(sent) == 8 and len([r for r in packets if r.ts > first]) == 7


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


# ----------------------------------------------------------------------------
# Shell events from host writes
# ----------------------------------------------------------------------------
def adv_record(end, payload=37):
    pdu = bytes([0x00, payload]) + bytes(payload)
    packet = Packet(rx=0, chan=5, aa=0x8E89BED6, aa_adv=True, ts=end - (payload + 5) * 8 * 88,
                    pdu=pdu, crc_ok=True, rssi=100)
    packet.rx_seen = 1
    return records.packet(packet, pdu, end)


def test_sdram_reset_fills_the_crossing_buffer():
    # 60 records of 16 words, one every 20 us, with clk_sdram held in reset
    # from 300 us to 1,100 us by writes every microsecond
    host = [(when * 1000, regs.HOST_WRITE, reference.SYS_RESET, 2) for when in range(300, 1101)]
    stream = [adv_record(TS0_A + 88 * 20 * k) for k in range(80)]
    kept = reference.shell_effects(list(stream), host, TS0_A)
    assert all(len(r.words) == 16 for r in stream)
    dropped = [k for k, r in enumerate(stream) if r not in kept]
    optional = [k for k, r in enumerate(kept) if r.text.endswith("optional")]
    held = [k for k in range(80) if 300 < 20 * k < 1100 - 40 and stream[k] in kept
            and not stream[k].text.endswith("optional")]
    assert 27 <= len(held) <= reference.CROSSING_WORDS // 16
    assert dropped and min(dropped) > max(held) and max(dropped) * 20 < 1100
    assert optional and len(kept) + len(dropped) == 80


def test_writes_elsewhere_leave_the_stream_alone():
    host = [(when * 1000, regs.HOST_WRITE, 0x0008, 2) for when in range(300, 1101)]
    stream = [adv_record(TS0_A + 88 * 20 * k) for k in range(80)]
    kept = reference.shell_effects(list(stream), host, TS0_A)
    assert kept == stream and not any(r.text.endswith("optional") for r in kept)


def test_trim_write_makes_packets_in_the_air_optional():
    host = [(1_000_000, regs.HOST_WRITE, reference.ALIGN_TRIM, 1)]
    stream = [adv_record(TS0_A + 88 * us) for us in (900, 1100, 1500)]
    kept = reference.shell_effects(list(stream), host, TS0_A)
    assert [r.text.endswith("optional") for r in kept] == [False, True, False]


# ----------------------------------------------------------------------------
# Channelizer sign from the image's starts
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("start, first_ts, parity", [
    (0, 30468, 1),          # first frame 30492, 693 frames after the start
    (44, 30468, 0),         # 692 frames
    (30492, 30468, 0),      # started on the first frame itself
    (30536, 30468, 0),      # a later start is not the one before the file
])
def test_first_sign_follows_the_last_start(start, first_ts, parity):
    class Chan:
        frames_since_restart = 0
    chan = Chan()
    reference.first_sign(chan, first_ts, [start])
    assert chan.frames_since_restart == parity


def test_first_sign_without_a_start_keeps_plus_one():
    class Chan:
        frames_since_restart = 0
    chan = Chan()
    reference.first_sign(chan, 30468, [])
    assert chan.frames_since_restart == 0
