# ============================================================================
# test_tb_compare.py
# Record compare of the top-level testbench
# ============================================================================

import importlib
import io
import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tb", "top"))
import compare  # noqa: E402
import follow_events  # noqa: E402
import run_cases  # noqa: E402


def packet(ts, chan, aa, payload):
    pdu = bytes([0x00, len(payload)]) + bytes(payload) + b"\x11\x22\x33"
    padded = pdu + bytes(-len(pdu) % 4)
    body = [chan | (1 << 6) | (127 << 8), 0x00A1_0000, aa]
    body += [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]
    words = [(0x01 << 24) | (0x03 << 16) | (3 + len(body)), ts & 0xFFFFFFFF, ts >> 32] + body
    return words


def slip(ts):
    return [(0x04 << 24) | (0x02 << 16) | 4, ts & 0xFFFFFFFF, ts >> 32, 0x0001_0800]


def write_stream(path, records, mark_before=0, optional=()):
    with open(path, "w") as handle:
        for index, words in enumerate(records):
            if index == mark_before:
                handle.write("# MARK\n")
            handle.write(f"# record {index}{' optional' if index in optional else ''}\n")
            for word in words:
                handle.write(f"{word:08x}\n")


def write_result(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines + ["END"]) + "\n")


RECORDS = [packet(13420, 37, 0x8E89BED6, range(37)),
           packet(48620, 38, 0x8E89BED6, range(12)),
           packet(90000, 39, 0x8E89BED6, range(5))]


def run(tmp_path, expected, actual, result_lines=None, mark_before=0, optional=()):
    expected_path = tmp_path / "expected.txt"
    actual_path = tmp_path / "stream.txt"
    result_path = tmp_path / "tb_result.txt"
    write_stream(expected_path, expected, optional=optional)
    write_stream(actual_path, actual, mark_before)
    write_result(result_path, result_lines or ["CHECK PASS capture_A 0 errors"])
    out = io.StringIO()
    passed, failed = compare.compare(str(expected_path), str(actual_path), str(result_path), out=out)
    return passed, failed, out.getvalue()


def test_identical_streams_pass(tmp_path):
    passed, failed, text = run(tmp_path, RECORDS, RECORDS)
    assert failed == 0
    assert text.strip().endswith(f"{passed} passed, 0 failed")


def test_corrupted_word_fails(tmp_path):
    corrupted = [list(r) for r in RECORDS]
    corrupted[1][7] ^= 0x0000_0100
    passed, failed, text = run(tmp_path, RECORDS, corrupted)
    assert failed == 2
    assert "PACKET ts 48620 missing" in text
    assert "w7 expected" in text
    assert "unexpected" in text
    assert text.strip().endswith(f"{passed} passed, 2 failed")


def test_missing_and_extra_records_fail(tmp_path):
    _, failed, text = run(tmp_path, RECORDS, RECORDS[:2] + [packet(99999, 12, 0x1234_5678, [1])])
    assert failed == 2
    assert "PACKET ts 90000 missing" in text
    assert "PACKET ts 99999 unexpected" in text


def test_excuse_window(tmp_path):
    lines = ["EXCUSE 40000 50000", "CHECK PASS gap 0"]
    _, failed, _ = run(tmp_path, RECORDS, [RECORDS[0], RECORDS[2]], lines)
    assert failed == 0
    _, failed, _ = run(tmp_path, RECORDS, [RECORDS[0], RECORDS[1]], lines)
    assert failed == 1


def test_optional_records(tmp_path):
    _, failed, text = run(tmp_path, RECORDS, [RECORDS[0], RECORDS[2]], optional=(1,))
    assert failed == 0 and "1 optional records absent" in text
    assert "optional window: 1 records of 3" in text
    _, failed, text = run(tmp_path, RECORDS, RECORDS, optional=(1,))
    assert failed == 0 and "absent" not in text

    # present but different, or another record optional
    changed = [list(r) for r in RECORDS]
    changed[1][7] ^= 0x0000_0100
    _, failed, text = run(tmp_path, RECORDS, changed, optional=(1,))
    assert failed == 1 and "PACKET ts 48620 unexpected" in text
    _, failed, text = run(tmp_path, RECORDS, [RECORDS[0], RECORDS[2]], optional=(2,))
    assert failed == 1 and "PACKET ts 48620 missing" in text

    # the other receiver's copy only, then one outside the copy span
    other = list(RECORDS[1])
    other[1] += 44
    other[3] ^= (1 << 6) | (1 << 7) | (1 << 15)
    other[4] = 0x9900_0000
    _, failed, text = run(tmp_path, RECORDS, [RECORDS[0], other, RECORDS[2]], optional=(1,))
    assert failed == 0 and "absent" not in text
    other[1] += 48
    _, failed, text = run(tmp_path, RECORDS, [RECORDS[0], other, RECORDS[2]], optional=(1,))
    assert failed == 1 and "PACKET ts 48712 unexpected" in text


def test_case_fails_without_optional_window(tmp_path, monkeypatch):
    write_stream(tmp_path / "expected.txt", RECORDS, optional=(1,))
    write_stream(tmp_path / "stream.txt", RECORDS)
    write_upstream(tmp_path / "upstream.txt", RECORDS, -1)
    write_result(tmp_path / "tb_result.txt", ["CHECK PASS capture_A 0 errors"])
    result = run_cases.compare_case(str(tmp_path), "full", "case", {}, [], [], 0.0)
    assert result[3] == 0 and result[4] == "[optional 1 of 3]"

    # a compare whose summary has lost the line
    def silent(expected, actual, testbench, out, notes, checks, shell):
        print("9 passed, 0 failed", file=out)
        return 9, 0
    monkeypatch.setattr(run_cases.compare, "compare", silent)
    result = run_cases.compare_case(str(tmp_path), "full", "case", {}, [], [], 0.0)
    assert result[3] == 1 and "no optional window line" in result[4]


def test_reference_stretches(tmp_path):
    ts0 = {"TS0_A": 1000, "TS0_B": 1001}
    segments = [("B", 5000, 1002), ("A", 5000, 1007), ("B", 9000, 1007)]
    stretches = run_cases.offset_stretches(ts0, segments)
    assert stretches == [(0, 1000, 1001), (5000, 1007, 1002), (9000, 1007, 1007)]
    first = tmp_path / "first.txt"
    second = tmp_path / "second.txt"
    write_stream(first, [packet(3000, 37, 0x8E89BED6, [1]), packet(7000, 38, 0x8E89BED6, [2])],
                 optional=(0,))
    write_stream(second, [packet(3007, 37, 0x8E89BED6, [1]), packet(7007, 38, 0x8E89BED6, [2])])
    merged = tmp_path / "merged.txt"
    parts = {(1000, 1001): str(first), (1007, 1002): str(second), (1007, 1007): str(second)}
    run_cases.merge_references(stretches, parts, str(merged))
    records, problems = compare.read_records(str(merged))
    assert not problems
    assert [r.ts for r in records] == [3000, 7007]
    assert [r.optional for r in records] == [True, False]


def test_shell_record_counts(tmp_path):
    actual = RECORDS + [slip(50000)]
    _, failed, text = run(tmp_path, RECORDS, actual)
    assert failed == 1
    assert "SLIP records after setup: 1, expected 0" in text
    _, failed, _ = run(tmp_path, RECORDS, actual, ["SHELL SLIP 1"])
    assert failed == 0
    _, failed, _ = run(tmp_path, RECORDS, [slip(10)] + RECORDS, mark_before=1)
    assert failed == 0


def test_shell_counts_of_the_case(tmp_path):
    actual = RECORDS + [slip(50000)]
    out = io.StringIO()
    run(tmp_path, RECORDS, actual)
    paths = [str(tmp_path / name) for name in ("expected.txt", "stream.txt", "tb_result.txt")]
    _, failed = compare.compare(*paths, out=out, shell={"SLIP": 1})
    assert failed == 0
    _, failed = compare.compare(*paths, out=out, shell={"SLIP": 2})
    assert failed == 1


def test_image_checks_before_and_after_the_mark(tmp_path):
    write_stream(tmp_path / "stream.txt", [slip(10)] + RECORDS + [slip(50000)], mark_before=1)
    wanted = [{"type": 4, "before_mark": True, "min": 1, "max": 1},
              {"type": 4, "mask": "00030000", "value": "00020000", "min": 1, "max": 1},
              {"type": 5, "min": 1}]
    checks = run_cases.image_checks(str(tmp_path / "stream.txt"), wanted)
    assert [ok for ok, _, _ in checks] == [True, True, False]
    assert checks[0][1] == "image_SLIP_before_mark" and checks[2][1] == "image_RING_DROP"


def write_upstream(path, records, reset_at):
    words = [word for record in records for word in record]
    with open(path, "w") as handle:
        for index, word in enumerate(words):
            if index == reset_at:
                handle.write("# RESET\n")
            handle.write(f"{word:08x}\n")


def test_whole_records_across_a_reset(tmp_path):
    path = tmp_path / "upstream.txt"
    write_upstream(path, RECORDS, len(RECORDS[0]))
    checks = run_cases.whole_record_checks(str(path))
    assert checks == [(True, "whole_records_framing", "3 records in 37 words, 1 clk_host resets")]


def test_record_cut_by_a_reset_fails(tmp_path):
    path = tmp_path / "upstream.txt"
    cut = packet(20000, 12, 0x8E89BED6, range(12))[:4]
    write_upstream(path, [RECORDS[0], cut] + RECORDS[1:], len(RECORDS[0]) + 4)
    (ok, name, detail), = run_cases.whole_record_checks(str(path))
    assert not ok and name == "whole_records_framing"
    assert "the 11-word PACKET record at word 17 spans the clk_host reset at word 21" in detail
    assert "0103000b 00004e20 00000000 00007f4c | reset | 0103000b 0000bdec" in detail


def test_whole_records_without_a_stream_fail(tmp_path):
    (ok, _, detail), = run_cases.whole_record_checks(str(tmp_path / "upstream.txt"))
    assert not ok and "not read" in detail
    write_upstream(tmp_path / "upstream.txt", [RECORDS[0][:-1]], -1)
    (ok, _, detail), = run_cases.whole_record_checks(str(tmp_path / "upstream.txt"))
    assert not ok and "past the end" in detail


def test_failed_check_and_missing_end(tmp_path):
    _, failed, text = run(tmp_path, RECORDS, RECORDS, ["CHECK FAIL sdram_timing 1 violations"])
    assert failed == 1
    assert "check sdram_timing" in text
    result_path = tmp_path / "tb_result.txt"
    result_path.write_text("CHECK PASS capture_A\n")
    out = io.StringIO()
    _, failed = compare.compare(str(tmp_path / "expected.txt"), str(tmp_path / "stream.txt"),
                                str(result_path), out=out)
    assert failed == 1
    assert "did not finish" in out.getvalue()


def test_unparsed_line_fails(tmp_path):
    write_stream(tmp_path / "expected.txt", RECORDS)
    with open(tmp_path / "stream.txt", "w") as handle:
        handle.write("0103001\nzz\n")
    write_result(tmp_path / "tb_result.txt", [])
    out = io.StringIO()
    _, failed = compare.compare(str(tmp_path / "expected.txt"), str(tmp_path / "stream.txt"),
                                str(tmp_path / "tb_result.txt"), out=out)
    assert failed >= 4


@pytest.mark.parametrize("seed", [1, 11, 23])
def test_colliding_addresses(seed):
    addresses = run_cases.colliding_addresses(seed)
    indexes = [run_cases.table_indexes(aa) for aa in addresses]
    assert indexes[0][0] == indexes[1][0] == indexes[2][0] == indexes[3][0]
    assert indexes[1] == indexes[2] == indexes[3]
    assert indexes[4][1] == indexes[0][1]
    assert len(set(addresses)) == 5
    assert all(run_cases.valid_access_address(aa) for aa in addresses)


@pytest.mark.parametrize("seed", [1, 11, 23])
def test_colliding_addresses_fill_the_model_table(seed):
    front = importlib.import_module("model.front")
    addresses = run_cases.colliding_addresses(seed)
    assert all(run_cases.table_indexes(aa) == (front.table_hash(aa, 0), front.table_hash(aa, 1))
               for aa in addresses)
    table = front.AddressTable()
    assert [table.insert(aa, slot, 0x555555) for slot, aa in enumerate(addresses)] \
        == [True, True, True, False, True]


# ----------------------------------------------------------------------------
# Event following
# ----------------------------------------------------------------------------
EVENT_AA = 0x5A3C_96E1
TS0 = 20_000


def labelled(ts, chan, slot, counter, direction=1, flags=0):
    words = packet(ts, chan, EVENT_AA, [0x00])
    words[3] = chan | (1 << 6) | (slot << 8) | (direction << 16) | (flags << 24)
    words[4] = (words[4] & 0xFFFF_0000) | counter
    return words


def created(ts, slot):
    return [(0x06 << 24) | 10, ts, 0, slot, EVENT_AA, 0x123456, 6, 72, 0xFFFFFFFF, 0x11F]


def event_case(tmp_path, image, levels=(20.0, 20.0, 20.0, 12.0)):
    starts = [100_000 + 660_000 * k for k in range(len(levels))]
    channels = [3, 17, 29, 8]
    transmissions = [{"link": 0, "event": k, "dir": 1, "start": start, "channel": channels[k],
                      "aa": EVENT_AA, "snr_a": level, "snr_b": None, "phy": 1}
                     for k, (start, level) in enumerate(zip(starts, levels))]
    scene = {"name": "events", "transmissions": transmissions}
    (tmp_path / "scenario.json").write_text(json.dumps(scene))
    write_result(tmp_path / "tb_result.txt", [f"TS0_A {TS0}", f"TS0_B {TS0}"])
    model = [created(50_000, 0)] + [labelled(TS0 + s + 3520, c, 0, k)
                                    for k, (s, c) in enumerate(zip(starts, channels))]
    write_stream(tmp_path / "expected.txt", model)
    shown = [image(k, TS0 + s + 3520 + 44, c) for k, (s, c) in enumerate(zip(starts, channels))]
    write_stream(tmp_path / "stream.txt", [created(50_000, 0)] + shown)
    out = io.StringIO()
    met, followed, counted = follow_events.score(str(tmp_path), "full", 15.0, 99.0, out=out)
    return met, followed, counted, out.getvalue()


def test_every_event_followed(tmp_path):
    met, followed, counted, text = event_case(tmp_path, lambda k, ts, c: labelled(ts, c, 0, k))
    assert met and (followed, counted) == (3, 3)
    assert "1 event, below 15 dB" in text


def test_wrong_counter_and_outside_are_misses(tmp_path):
    def image(k, ts, chan):
        if k == 1:
            return labelled(ts, chan, 0, 2)
        if k == 2:
            return labelled(ts, chan, 0, 2, flags=0x04)
        return labelled(ts, chan, 0, k)
    met, followed, counted, text = event_case(tmp_path, image)
    assert not met and (followed, counted) == (1, 3)
    assert "MISSED connection 0 aa 5a3c96e1 counter 1 channel 17 snr 20.0 dB: counter 2" in text
    assert "counter 2 channel 29 snr 20.0 dB: OUTSIDE (model: followed)" in text


def test_unlabelled_and_lost_packets_are_misses(tmp_path):
    def image(k, ts, chan):
        return labelled(ts, chan, 127, 0, direction=0) if k == 0 else labelled(ts + 5_000, chan, 0, k)
    met, followed, counted, text = event_case(tmp_path, image)
    assert not met and followed == 0
    assert "unlabelled" in text and "no PACKET record" in text


def test_expected_records_counted_in_both_streams(tmp_path):
    write_stream(tmp_path / "expected.txt", RECORDS)
    write_stream(tmp_path / "stream.txt", RECORDS[:1])
    wanted = [{"type": 1, "word": 3, "mask": "0000003f", "value": "00000026"},
              {"type": 16, "max": 0}]
    checks = run_cases.expect_checks(str(tmp_path / "expected.txt"), str(tmp_path / "stream.txt"),
                                     wanted)
    results = {name: ok for ok, name, _ in checks}
    assert results == {"expect_PACKET_model": True, "expect_PACKET_image": False,
                       "expect_L2CAP_SDU_model": True, "expect_L2CAP_SDU_image": True}


def test_event_after_supervision_timeout_not_counted(tmp_path):
    met, followed, counted, text = event_case(tmp_path, lambda k, ts, c: labelled(ts, c, 0, k))
    released = [(0x07 << 24) | 5, TS0 + 1_000_000, 0, (6 << 16) | 0, EVENT_AA]
    records, _ = compare.read_records(str(tmp_path / "expected.txt"))
    kept = [r.words for r in records if not (r.kind == 1 and r.ts > TS0 + 1_000_000)]
    write_stream(tmp_path / "expected.txt", kept + [released])
    out = io.StringIO()
    met, followed, counted = follow_events.score(str(tmp_path), "full", 15.0, 99.0, out=out)
    assert met and (followed, counted) == (2, 2)
    assert "1 event, connection past its supervision timeout" in out.getvalue()


# ----------------------------------------------------------------------------
# Combined copies
# ----------------------------------------------------------------------------
def copy_record(ts, chan, seen):
    words = packet(ts, chan, 0x8E89BED6, range(5))
    words[3] = (words[3] & ~(3 << 6)) | (seen << 6)
    return words


def combined_case(tmp_path, image, counters="2 0 0 0", extra=()):
    pdu = bytes([0x00, 5]) + bytes(range(5))
    transmissions = [{"id": k, "start": 8800, "channel": 12 + k, "aa": 0x8E89BED6, "pdu": pdu.hex(),
                      "snr_a": 24.4, "snr_b": 23.5} for k in range(2)]
    (tmp_path / "scenario.json").write_text(json.dumps({"transmissions": transmissions}))
    lines = [f"TS0_A {TS0}", f"TS0_B {TS0}"] + list(extra)
    write_result(tmp_path / "tb_result.txt", lines + ([f"COMBINER {counters}"] if counters else []))
    write_stream(tmp_path / "stream.txt", image)
    testbench = compare.read_testbench(str(tmp_path / "tb_result.txt"))
    assert not testbench["problems"]
    checks = run_cases.combined_checks(str(tmp_path), str(tmp_path / "stream.txt"), testbench)
    return [(name, ok) for ok, name, _ in checks], checks


def test_combined_once(tmp_path):
    sync = TS0 + 8800 + 3520 + 132
    results, _ = combined_case(tmp_path, [copy_record(sync, 12, 3), copy_record(sync, 13, 3)])
    assert results == [("combined_once", True), ("combined_once", True),
                       ("combiner_matched", True), ("combiner_singles", True)]

    # one packet passed twice, by A alone and by B alone
    doubled = [copy_record(sync, 12, 3), copy_record(sync, 13, 1), copy_record(sync + 44, 13, 2)]
    results, checks = combined_case(tmp_path, doubled, "1 2 0 0")
    assert results == [("combined_once", True), ("combined_once", False),
                       ("combiner_matched", False), ("combiner_singles", False)]
    assert "2 PACKET records, rx_seen A B" in checks[1][2]

    # a packet lost, the counters unread, the timestamp base moved
    results, _ = combined_case(tmp_path, [copy_record(sync, 12, 3)])
    assert results[1] == ("combined_once", False)
    results, _ = combined_case(tmp_path, [copy_record(sync, 12, 3), copy_record(sync, 13, 3)], None)
    assert results[-1] == ("combiner_counters", False)
    results, _ = combined_case(tmp_path, [], extra=["SEGMENT B 5000 20002"])
    assert results == [("combined_once", False)]
