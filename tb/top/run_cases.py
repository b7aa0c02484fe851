#!/usr/bin/env python3
# ============================================================================
# run_cases.py
# Stimulus, simulation, reference and compare for each case
# ============================================================================

import argparse
import concurrent.futures
import io
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import compare  # noqa: E402

ADV_AA = 0x8E89BED6
SAMPLES_PER_US = 88


def run(command, log, cwd, timeout):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {timeout} s\n")
            return None
    return result.returncode


# ----------------------------------------------------------------------------
# Colliding access addresses
#   Index functions of the address table: two ways of 512 sets, walked by
#   an eviction chain of 8 steps from either way.
# ----------------------------------------------------------------------------
TABLE_SETS = 512
TABLE_CHAIN = 8


def reverse9(value):
    return int(f"{value & 0x1FF:09b}"[::-1], 2)


def table_indexes(aa):
    way0 = (aa ^ (aa >> 9) ^ (aa >> 18) ^ (aa >> 27)) & 0x1FF
    turned = ((aa << 13) | (aa >> 19)) & 0xFFFFFFFF
    way1 = (reverse9(turned) ^ (turned >> 9) ^ (turned >> 18) ^ (turned >> 27) ^ (aa >> 4)) & 0x1FF
    return way0, way1


def valid_access_address(aa):
    bits = f"{aa:032b}"
    if aa == ADV_AA or "000000" in bits or "111111" in bits:
        return False
    return sum(bits[k] != bits[k + 1] for k in range(31)) <= 24


def address_with(rng, way0, way1):
    """An access address whose way-0 and way-1 indexes are the ones given.
    The upper 23 bits are drawn and the lower 9 set for way 0."""
    while True:
        upper = rng.getrandbits(23) << 9
        low = (way0 ^ (upper >> 9) ^ (upper >> 18) ^ (upper >> 27)) & 0x1FF
        aa = upper | low
        if table_indexes(aa) == (way0, way1) and valid_access_address(aa):
            return aa


def colliding_addresses(seed):
    """Two share way 0, a third shares both indexes with the second and
    forces a relocation, a fourth then finds every chain full, and a fifth
    shares the relocated entry's way-1 index."""
    rng = random.Random(seed)
    way0, first_way1, second_way1, spare_way0 = 0x155, 0x0A6, 0x0C7, 0x1E3
    return [address_with(rng, way0, first_way1), address_with(rng, way0, second_way1),
            address_with(rng, way0, second_way1), address_with(rng, way0, second_way1),
            address_with(rng, spare_way0, first_way1)]


def collide_scenario(directory, seed):
    sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
    from model import scenario as generator  # the model's own writer
    path = os.path.join(directory, "scenario.json")
    with open(path) as handle:
        scene = json.load(handle)
    addresses = colliding_addresses(seed)
    for link, aa in zip(sorted({c["link"] for c in scene["connections"]}), addresses):
        for connection in scene["connections"]:
            if connection["link"] == link:
                connection["aa"] = aa
        for tx in scene["transmissions"]:
            if tx.get("link") != link:
                continue
            if tx["aa"] == ADV_AA:
                pdu = bytearray.fromhex(tx["pdu"])
                if pdu[0] & 0x0F == 0x05 and pdu[1] == 34:
                    pdu[14:18] = aa.to_bytes(4, "little")
                    tx["pdu"] = pdu.hex()
            else:
                tx["aa"] = aa
    generator.write_stimulus(scene, directory)
    return addresses


# ----------------------------------------------------------------------------
# Reference stretches
#   A gap or a receiver restart moves the timestamp of a file sample. The
#   reference takes one ts0 per receiver, so it is run once for each stretch
#   of the file with constant offsets and the records are taken by timestamp.
# ----------------------------------------------------------------------------
# One receiver restarts a few samples ahead of the other after a reset or a
# gap, and the short stretch between them holds no packet
SETTLE_SAMPLES = 1000


def offset_stretches(ts0, segments):
    offset = {"A": ts0["TS0_A"], "B": ts0["TS0_B"]}
    stretches = [(0, offset["A"], offset["B"])]
    for receiver, index, value in sorted(segments, key=lambda s: s[1]):
        offset[receiver] = value
        start = stretches[-1][0]
        if index == start or (len(stretches) > 1 and index - start < SETTLE_SAMPLES):
            stretches[-1] = (start, offset["A"], offset["B"])
        elif (offset["A"], offset["B"]) != stretches[-1][1:]:
            stretches.append((index, offset["A"], offset["B"]))
    return stretches


def gap_times(stream):
    """Hold and resume timestamps of each clock gap, from the GAP_START and
    GAP_END records of the host stream."""
    records, _ = compare.read_records(stream)
    starts = [r.ts for r in records if r.kind == 0x02]
    ends = [r.ts for r in records if r.kind == 0x03]
    return list(zip(starts, ends))


def reference_runs(stretches, gaps):
    """Stretches grouped into reference runs. A stretch that starts at a gap's
    resume joins the run before it as a gap, so that the reference holds the
    follower there and runs RESUME as the core does."""
    runs = []
    for start, offset_a, offset_b in stretches:
        resumed = [(hold, resume) for hold, resume in gaps
                   if abs(start + offset_a - resume) < SETTLE_SAMPLES]
        if runs and resumed:
            runs[-1]["gaps"].append(resumed[0] + (offset_a, offset_b))
            runs[-1]["offsets"].append((offset_a, offset_b))
        else:
            runs.append({"start": start, "offsets": [(offset_a, offset_b)], "gaps": []})

    # A gap whose advance was exact leaves the offsets as they were and so
    # starts no stretch. It still goes to the run that holds it, or the
    # reference would decode the packets sent while the receivers stopped.
    for hold, resume in gaps:
        if any(gap[0] == hold for run in runs for gap in run["gaps"]):
            continue
        owner = None
        for run in runs:
            if run["start"] + run["offsets"][0][0] <= hold:
                owner = run
        if owner is not None:
            owner["gaps"].append((hold, resume) + owner["offsets"][-1])
            owner["gaps"].sort()
    return runs


def merge_references(stretches, parts, path):
    """Each stretch keeps the records of its own file samples, read in its
    own timestamp base, since a core reset can move the base backwards."""
    records = []
    for number, (start, offset_a, offset_b) in enumerate(stretches):
        if (offset_a, offset_b) not in parts:
            continue
        end = stretches[number + 1][0] if number + 1 < len(stretches) else 1 << 62
        part, problems = compare.read_records(parts[(offset_a, offset_b)])
        if problems:
            raise ValueError("; ".join(problems))
        records += [r for r in part if start + offset_a <= r.ts < end + offset_a
                    or (r.kind == compare.RESPONSE and number == 0)]
    with open(path + ".merged", "w") as handle:
        for record in records:
            handle.write(f"# {record.name} {record.ts}{' optional' if record.optional else ''}\n")
            for word in record.words:
                handle.write(f"{word:08x}\n")
    os.replace(path + ".merged", path)


def collide_checks(stream, addresses):
    """Outcome the table's index functions give: the fourth address is
    refused with TABLE_FULL cause 1, every other one gets a slot."""
    records, _ = compare.read_records(stream)
    created = {r.words[4] for r in records if r.kind == 0x06 and len(r.words) > 4}
    refused = {r.words[4]: (r.words[3] >> 8) & 1 for r in records if r.kind == 0x08 and len(r.words) > 4}
    checks = []
    for number, aa in enumerate(addresses):
        if number == 3:
            checks.append((refused.get(aa) == 1, "collide_refused",
                           f"{aa:08x}: TABLE_FULL cause {refused.get(aa)}, created {aa in created}"))
        else:
            checks.append((aa in created and aa not in refused, "collide_created",
                           f"{aa:08x}: created {aa in created}, refused {aa in refused}"))
    return checks


# ----------------------------------------------------------------------------
# Case checks on both streams
#   A case for a review row names the records that show its condition was
#   reached, so that a scenario which misses it cannot pass unseen.
# ----------------------------------------------------------------------------
def expect_checks(expected, stream, wanted):
    checks = []
    for item in wanted:
        kind = compare.NAMES.get(item["type"], str(item["type"]))
        word = item.get("word", 0)
        mask = int(item.get("mask", "0"), 16)
        value = int(item.get("value", "0"), 16)
        for label, path in (("model", expected), ("image", stream)):
            records, _ = compare.read_records(path)
            count = sum(1 for r in records if r.kind == item["type"] and len(r.words) > word
                        and r.words[word] & mask == value
                        and len(r.words) >= item.get("words", 0))
            low = item.get("min", 0 if "max" in item else 1)
            high = item.get("max")
            wanted = f"at least {low}" if high is None else f"{low} to {high}"
            checks.append((count >= low and (high is None or count <= high), f"expect_{kind}_{label}",
                           f"{count} records with word {word} & {mask:08x} = {value:08x}, "
                           f"{wanted} wanted"))
    return checks


# Shell records are not in the reference, so a case names the ones that its
# host writes must give in the image stream, before or after the mark
def image_checks(stream, wanted):
    records, _ = compare.read_records(stream)
    checks = []
    for item in wanted:
        kind = compare.NAMES.get(item["type"], str(item["type"]))
        word = item.get("word", 0)
        mask = int(item.get("mask", "0"), 16)
        value = int(item.get("value", "0"), 16)
        before = item.get("before_mark", False)
        count = sum(1 for r in records if r.kind == item["type"] and r.after_mark != before
                    and len(r.words) > word and r.words[word] & mask == value)
        low = item.get("min", 0 if "max" in item else 1)
        high = item.get("max")
        wanted_text = f"at least {low}" if high is None else f"{low} to {high}"
        checks.append((count >= low and (high is None or count <= high),
                       f"image_{kind}{'_before_mark' if before else ''}",
                       f"{count} records with word {word} & {mask:08x} = {value:08x}, {wanted_text} wanted"))
    return checks


def resume_checks(expected, stream, wanted):
    """PACKET records after the first GAP_END of the image that carry the slot
    of their connection's CONN_CREATE, in both streams."""
    records, _ = compare.read_records(stream)
    ends = [r.ts for r in records if r.kind == 0x03]
    checks = []
    for label, path in (("model", expected), ("image", stream)):
        if not ends:
            checks.append((False, f"followed_after_gap_{label}", "no GAP_END in the image stream"))
            continue
        found, _ = compare.read_records(path)
        slots = {r.words[4]: r.words[3] & 0x7F for r in found if r.kind == 0x06 and len(r.words) > 4}
        count = sum(1 for r in found if r.kind == 0x01 and len(r.words) > 5 and r.ts > ends[0]
                    and slots.get(r.words[5]) == (r.words[3] >> 8) & 0x7F)
        checks.append((count >= wanted, f"followed_after_gap_{label}",
                       f"{count} labelled PACKET records after the gap, at least {wanted} wanted"))
    return checks


# ----------------------------------------------------------------------------
# Combined copies
#   Taken from the scenario and not from the reference, whose combiner
#   mirrors the RTL cycle by cycle and so predicts its doubled records too.
#   A record belongs to the transmission on its channel with its access
#   address and length whose sync lies nearest, within RECORD_SPAN.
# ----------------------------------------------------------------------------
SYNC_SAMPLES = 40 * SAMPLES_PER_US
RECORD_SPAN = 100 * SAMPLES_PER_US


def combined_checks(out, stream, testbench):
    """Every packet heard by both receivers gives one PACKET record seen by
    both, and the combiner counts each packet once."""
    with open(os.path.join(out, "scenario.json")) as handle:
        scene = json.load(handle)
    ts0 = testbench["ts0"].get("TS0_A", -1)
    if ts0 < 0 or testbench["segments"]:
        return [(False, "combined_once", "receiver A's timestamp offset is not constant over the file")]
    use_b = scene.get("receiver_b", True)
    sent = scene["transmissions"]
    heard = {t["id"]: (t["snr_a"] is not None) + (use_b and t["snr_b"] is not None) for t in sent}
    both = [t for t in sent if heard[t["id"]] == 2]
    if not both:
        return [(False, "combined_once", "no packet of the scenario is heard by both receivers")]

    found = {t["id"]: [] for t in sent}
    records, _ = compare.read_records(stream)
    for record in records:
        if record.kind != 0x01 or len(record.words) < 7:
            continue
        chan = record.words[3] & 0x3F
        length = (record.words[6] >> 8) & 0xFF
        near = [(abs(record.ts - ts0 - t["start"] - SYNC_SAMPLES), t["id"]) for t in sent
                if t["channel"] == chan and t["aa"] == record.words[5]
                and bytes.fromhex(t["pdu"])[1] == length]
        if near and min(near)[0] <= RECORD_SPAN:
            found[min(near)[1]].append(record)

    checks = []
    for t in both:
        copies = found[t["id"]]
        seen = [("A" if r.words[3] >> 6 & 1 else "") + ("B" if r.words[3] >> 7 & 1 else "") or "none"
                for r in copies]
        checks.append((seen == ["AB"], "combined_once",
                       f"transmission {t['id']} on channel {t['channel']} at file sample {t['start']}: "
                       f"{len(copies)} PACKET records, rx_seen {' '.join(seen) or '-'}, "
                       f"one seen by A and B wanted"))

    counts = testbench["combiner"]
    if counts is None:
        return checks + [(False, "combiner_counters", "no COMBINER line in the testbench result")]
    drops = f"QUEUE_DROPS {counts['QUEUE_DROPS']}, INPUT_DROPS {counts['INPUT_DROPS']}"
    singles = sum(1 for count in heard.values() if count == 1)
    checks.append((counts["MATCHED"] == len(both), "combiner_matched",
                   f"MATCHED {counts['MATCHED']}, {len(both)} wanted ({drops})"))
    checks.append((counts["SINGLES"] == singles, "combiner_singles",
                   f"SINGLES {counts['SINGLES']}, {singles} wanted ({drops})"))
    return checks


# ----------------------------------------------------------------------------
# Whole PDUs
#   Each connection PDU of the scenario gives one PACKET record with a good
#   CRC and its own bytes, seen by every receiver that hears it, and each of
#   those receivers one descriptor with a good CRC and the sent length. The
#   reference shares the demodulator with the RTL bit for bit, so these
#   checks take the scenario as the truth.
# ----------------------------------------------------------------------------
CRC_GOOD = 1 << 16
DIRECTIONS = {1: "central", 2: "peripheral"}


def read_descriptors(path):
    """Receiver, timestamp, channel, access address, length and CRC flag of
    every demodulator descriptor that the testbench wrote."""
    descriptors = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6:
                descriptors.append((fields[0], int(fields[1]), int(fields[2]), int(fields[3], 16),
                                    int(fields[4]), int(fields[5])))
    return descriptors


def pdu_checks(out, stream, testbench):
    with open(os.path.join(out, "scenario.json")) as handle:
        scene = json.load(handle)
    ts0 = testbench["ts0"]
    if ts0.get("TS0_A", -1) < 0 or ts0.get("TS0_B", -1) < 0 or testbench["segments"]:
        return [(False, "pdu_whole", "the timestamp offsets are not constant over the file")]
    sent = [t for t in scene["transmissions"] if t["aa"] != ADV_AA]
    if not sent:
        return [(False, "pdu_whole", "no connection PDU in the scenario")]

    def owner(ts, offset, chan, aa):
        near = [(abs(ts - offset - t["start"] - SYNC_SAMPLES), t["id"]) for t in sent
                if t["channel"] == chan and t["aa"] == aa]
        return min(near)[1] if near and min(near)[0] <= RECORD_SPAN else None

    records = {t["id"]: [] for t in sent}
    for record in compare.read_records(stream)[0]:
        if record.kind == 0x01 and len(record.words) >= 7:
            found = owner(record.ts, ts0["TS0_A"], record.words[3] & 0x3F, record.words[5])
            if found is not None:
                records[found].append(record)

    copies = {t["id"]: {"A": [], "B": []} for t in sent}
    unread = None
    try:
        descriptors = read_descriptors(os.path.join(out, "descriptors.txt"))
    except (OSError, ValueError) as error:
        descriptors = []
        unread = f"descriptors not read ({error}), the case needs the testbench setting descriptors"
    for rx, ts, chan, aa, length, crc_ok in descriptors:
        found = owner(ts, ts0["TS0_" + rx], chan, aa)
        if found is not None:
            copies[found][rx].append((ts, length, crc_ok))

    use_b = scene.get("receiver_b", True)
    checks = []
    for t in sent:
        pdu = bytes.fromhex(t["pdu"])
        hearing = ("A" if t["snr_a"] is not None else "") + ("B" if use_b and t["snr_b"] is not None else "")
        where = (f"transmission {t['id']} (link {t['link']} {DIRECTIONS.get(t['dir'], 'unknown')}, "
                 f"channel {t['channel']}, file sample {t['start']}, "
                 f"grid phase {(t['start'] + ts0['TS0_A']) % 44})")

        texts = []
        whole = len(records[t["id"]]) == 1
        for record in records[t["id"]]:
            body = b"".join(word.to_bytes(4, "little") for word in record.words[6:])
            seen = ("A" if record.words[3] >> 6 & 1 else "") + ("B" if record.words[3] >> 7 & 1 else "")
            good = bool(record.words[0] & CRC_GOOD)
            whole = whole and good and body[:len(pdu)] == pdu and seen == hearing
            texts.append(f"{'good' if good else 'bad'} CRC, seen {seen or '-'}, "
                         f"ts +{record.ts - ts0['TS0_A'] - t['start']}, {body[:body[1] + 5].hex()}")
        checks.append((whole, "pdu_whole",
                       f"{where}: {len(records[t['id']])} PACKET records ({'; '.join(texts) or 'none'}), "
                       f"one with a good CRC and the sent bytes {pdu.hex()}, seen {hearing}, wanted"))

        for rx in hearing:
            if unread:
                checks.append((False, f"pdu_copy_{rx}", f"{where}: {unread}"))
                continue
            got = copies[t["id"]][rx]
            ok = len(got) == 1 and got[0][2] == 1 and got[0][1] == pdu[1]
            texts = [f"length {length}, CRC {'good' if crc_ok else 'bad'}, "
                     f"ts +{ts - ts0['TS0_' + rx] - t['start']}" for ts, length, crc_ok in got]
            checks.append((ok, f"pdu_copy_{rx}",
                           f"{where}: {len(got)} descriptors ({'; '.join(texts) or 'none'}), "
                           f"one with a good CRC and length {pdu[1]} wanted"))
    return checks


# ----------------------------------------------------------------------------
# Whole records
#   The host finds each record from the length in the one before it,
#   starting at the first word it received. The raw upstream words must
#   frame that way into records with valid headers and end at a boundary,
#   across every clk_host reset.
# ----------------------------------------------------------------------------
def read_upstream(path):
    words = []
    resets = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text == "# RESET":
                resets.append(len(words))
            elif text:
                words.append(int(text, 16))
    return words, resets


def around(words, first, last, resets):
    text = []
    for k in range(max(0, first), min(len(words), last)):
        if k in resets:
            text.append("| reset |")
        text.append(f"{words[k]:08x}")
    return " ".join(text)


def whole_record_checks(path):
    name = "whole_records_framing"
    try:
        words, resets = read_upstream(path)
    except (OSError, ValueError) as error:
        return [(False, name, f"upstream words not read: {error}")]
    if not words:
        return [(False, name, "no upstream words")]

    position = 0
    records = 0
    spanning = []
    while position < len(words) and compare.header_valid(words[position]):
        length = words[position] & 0xFFFF
        spanning += [(position, reset) for reset in resets if position < reset < position + length]
        position += length
        records += 1
    if position == len(words):
        return [(True, name, f"{records} records in {len(words)} words, {len(resets)} clk_host resets")]

    if position > len(words):
        detail = f"{records} records framed, the last ends {position - len(words)} words past the end"
    else:
        detail = (f"{records} records framed, then word {position} ({words[position]:08x}) "
                  f"is no valid header: {around(words, position - 4, position + 4, resets)}")
    for start, reset in spanning:
        kind = compare.NAMES.get(words[start] >> 24, f"type 0x{words[start] >> 24:02x}")
        detail += (f"; the {words[start] & 0xFFFF}-word {kind} record at word {start} spans the clk_host "
                   f"reset at word {reset}: {around(words, start, reset + 8, resets)}")
    return [(False, name, detail)]


def follow_check(out, build, settings):
    import follow_events
    text = io.StringIO()
    try:
        met, followed, counted = follow_events.score(out, build, settings.get("threshold", 15.0),
                                                     settings.get("bar", 99.0), out=text,
                                                     first_counter=settings.get("first_counter", 0))
    except (OSError, ValueError, KeyError) as error:
        return [(False, "events_followed", f"not scored: {error}")]
    with open(os.path.join(out, "events.txt"), "w") as handle:
        handle.write(text.getvalue())
    return [(met, "events_followed", f"{followed} of {counted}, see events.txt")]


# ----------------------------------------------------------------------------
# Host commands and reference time
# ----------------------------------------------------------------------------
def write_host_file(root, out, scene, build, planned):
    """Commands of the scenario that the build decodes. With planned units the
    key store (full) or the trigger (export) is written as well."""
    sys.path.insert(0, root)
    from model import regs
    name = f"host_{build}{'_planned' if planned else ''}.txt"
    with open(os.path.join(out, name), "w") as handle:
        for when, op, address, data in scene["host"]:
            if not regs.unmapped(address, build, planned):
                handle.write(f"{when:08x} {op:x} {address:04x} {data:08x}\n")
    return name


# The bit-exact reference runs at 5,000 to 16,000 samples per second
def reference_timeout(scene):
    return max(3600, scene["samples"] // 1000)


# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
def plusargs(settings, scene):
    args = []
    transmissions = sorted(scene["transmissions"], key=lambda t: t["start"])
    for key, value in settings.items():
        if isinstance(value, str) and value.startswith("packet_middle:"):
            # middle of the n-th packet at least 200 us long
            index = int(value.split(":")[1])
            long_packets = [t for t in transmissions if t["samples"] >= 200 * SAMPLES_PER_US]
            if not long_packets:
                raise ValueError(f"{key}: no packet long enough")
            target = long_packets[min(index, len(long_packets) - 1)]
            value = target["start"] + target["samples"] // 2
        args.append(f"+{key}={value}")
    return args


def run_case(root, build, name, timeout, binaries, recompare=False):
    began = time.time()
    try:
        return case_steps(root, build, name, timeout, binaries, recompare)
    except Exception as error:  # noqa: BLE001
        return (build, name, 0, 1, f"case runner crashed: {error!r}", time.time() - began)


def case_steps(root, build, name, timeout, binaries, recompare):
    out = os.path.join(binaries, "cases", f"{build}_{name}")
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "case.log")
    if not recompare:
        open(log, "w").close()
    report = os.path.join(out, "compare.txt")
    began = time.time()

    def failed(reason):
        with open(report, "w") as handle:
            handle.write(f"MISMATCH {reason}\n0 passed, 1 failed\n")
        return (build, name, 0, 1, reason, time.time() - began)

    case_path = os.path.join(HERE, "cases", name + ".json")
    try:
        with open(case_path) as handle:
            case = json.load(handle)
    except (OSError, ValueError) as error:
        return failed(f"case file: {error}")

    # The outputs of an earlier run compared again, after a change of the
    # case's checks or of the compare itself
    if recompare:
        missing = [f for f in ("stream.txt", "expected.txt", "tb_result.txt")
                   if not os.path.exists(os.path.join(out, f))]
        if missing:
            return failed(f"nothing to compare again, missing {' '.join(missing)}")
        addresses = colliding_addresses(case.get("collide_seed", 11)) if case.get("collide") else []
        return compare_case(out, build, name, case, [], addresses, began)

    simulator = os.path.join(binaries, build, "Vtb_top")
    if not os.path.exists(simulator):
        return failed(f"no simulator for the {build} build (Verilator build failed)")

    # Stimulus, with the build's own additions to the scenario (a capture
    # trigger for the export build, say)
    if "scenario" in case and f"model_{build}" not in case:
        model_case = os.path.join(root, case["scenario"])
    else:
        model = case.get("model")
        if model is None:
            with open(os.path.join(root, case["scenario"])) as handle:
                model = json.load(handle)
        model = dict(model, **case.get(f"model_{build}", {}))
        model_case = os.path.join(out, "model_case.json")
        with open(model_case, "w") as handle:
            json.dump(model, handle, indent=1)
    code = run([sys.executable, "-m", "model.scenario", model_case, "--out", out], log, root, 600)
    if code != 0:
        return failed("model.scenario failed")
    addresses = []
    if case.get("collide"):
        try:
            addresses = collide_scenario(out, case.get("collide_seed", 11))
        except Exception as error:  # noqa: BLE001
            return failed(f"colliding scenario: {error}")
        with open(log, "a") as handle:
            handle.write("colliding addresses " + " ".join(f"{a:08x}" for a in addresses) + "\n")
    with open(os.path.join(out, "scenario.json")) as handle:
        scene = json.load(handle)
    planned = case.get("planned", True)
    host_file = write_host_file(root, out, scene, build, planned)

    # Simulation
    try:
        settings = dict(case.get("testbench", {}))
        settings.update(case.get(f"testbench_{build}", {}))
        extra = plusargs(settings, scene)
    except ValueError as error:
        return failed(str(error))
    command = [simulator, f"+case_dir={out}", f"+host_file={host_file}",
               f"+samples={scene['samples']}"] + extra
    for stale in ("tb_result.txt", "stream.txt", "expected.txt", "upstream.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    code = run(command, os.path.join(out, "sim.log"), out, timeout)
    if code is None:
        return failed(f"simulation time-out after {timeout} s")
    if code != 0:
        return failed(f"simulation exited with {code}")
    testbench = compare.read_testbench(os.path.join(out, "tb_result.txt"))
    if not testbench["end"]:
        return failed("simulation ended without a result")

    # Reference, once per stretch of constant timestamp offsets, except that
    # a gap is run inside the stretch before it
    ts0 = testbench["ts0"]
    expected = os.path.join(out, "expected.txt")
    notes = []
    if ts0.get("TS0_A", -1) >= 0 and ts0.get("TS0_B", -1) >= 0:
        stretches = offset_stretches(ts0, testbench["segments"])
        runs = reference_runs(stretches, gap_times(os.path.join(out, "stream.txt")))
        parts = {}
        for number, reference in enumerate(runs):
            if all(offsets in parts for offsets in reference["offsets"]):
                continue
            offset_a, offset_b = reference["offsets"][0]
            path = expected if number == 0 else os.path.join(out, f"expected_{number}.txt")
            gap_args = [str(value) for gap in reference["gaps"] for value in ("--gap",) + gap]
            start_args = [str(value) for rx in ("A", "B") for ts in testbench["chan_starts"][rx]
                          for value in (f"--chan-start-{rx.lower()}", ts)]
            code = run([sys.executable, "-m", "model.reference", out, "--ts0-a", str(offset_a),
                        "--ts0-b", str(offset_b), "--build", build, "--out", path]
                       + gap_args + start_args + (["--planned"] if planned else []),
                       log, root, reference_timeout(scene))
            if code != 0 and number == 0:
                return failed("model.reference failed")
            if code != 0:
                notes.append(f"model.reference failed for the stretch from file sample {reference['start']} "
                             f"(ts0 A {offset_a}, B {offset_b}), its records are not expected")
                continue
            for offsets in reference["offsets"]:
                parts.setdefault(offsets, path)
        if len(stretches) > 1:
            merge_references(stretches, parts, expected)
    else:
        notes.append("ts0 not measured, so no reference records were computed")
        with open(expected, "w") as handle:
            handle.write("# no reference\n")

    return compare_case(out, build, name, case, notes, addresses, began)


def compare_case(out, build, name, case, notes, addresses, began):
    expected = os.path.join(out, "expected.txt")
    stream = os.path.join(out, "stream.txt")
    report = os.path.join(out, "compare.txt")
    checks = collide_checks(stream, addresses) if addresses else []
    checks += expect_checks(expected, stream, case.get(f"expect_{build}", []))
    checks += image_checks(stream, case.get(f"image_{build}", []))
    if "followed_after_gap" in case:
        checks += resume_checks(expected, stream, case["followed_after_gap"])
    if f"follow_{build}" in case:
        checks += follow_check(out, build, case[f"follow_{build}"])
    if case.get("expect_combined"):
        checks += combined_checks(out, stream, compare.read_testbench(os.path.join(out, "tb_result.txt")))
    if case.get("pdus_whole"):
        checks += pdu_checks(out, stream, compare.read_testbench(os.path.join(out, "tb_result.txt")))
    checks += whole_record_checks(os.path.join(out, "upstream.txt"))
    with open(report, "w") as handle:
        passed, failures = compare.compare(expected, stream, os.path.join(out, "tb_result.txt"),
                                           out=handle, notes=notes, checks=checks,
                                           shell=case.get(f"shell_{build}", {}))
    first = ""
    window = None
    with open(report) as handle:
        for line in handle:
            if line.startswith("MISMATCH") and not first:
                first = line.strip()[9:]
            match = re.fullmatch(r"optional window: (\d+) records of (\d+)", line.strip())
            if match:
                window = f"optional {match.group(1)} of {match.group(2)}"

    # A compare that does not report its optional window fails the case
    if window is None:
        failures += 1
        window = "no optional window line in compare.txt"
    return (build, name, passed, failures, f"[{window}] {first}".rstrip(), time.time() - began)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="run_cases.py")
    parser.add_argument("--root", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500, help="simulation wall time, s")
    parser.add_argument("--binaries", help="directory holding full/Vtb_top and export/Vtb_top, "
                        "default build/tb_top")
    parser.add_argument("--known-misses", help="file of build:name cases that fail for a listed RTL fault")
    parser.add_argument("--recompare", action="store_true",
                        help="compare the outputs of the last run again, without simulating")
    parser.add_argument("cases", nargs="+", help="build:name")
    args = parser.parse_args(argv)

    # Known misses still run; a listed case that passes is a failure too, so
    # the list cannot outlive the fault it names
    known = {}
    if args.known_misses:
        with open(args.known_misses) as handle:
            for line in handle:
                text = line.split("#", 1)[0].strip()
                if text:
                    case, _, reason = text.partition(" ")
                    known[case] = reason.strip()

    jobs = []
    for item in args.cases:
        match = re.fullmatch(r"(full|export):(\w+)", item)
        if not match:
            print(f"bad case name {item}")
            return 2
        jobs.append((match.group(1), match.group(2)))

    results = []
    misses = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        binaries = os.path.abspath(args.binaries or os.path.join(args.root, "build", "tb_top"))
        futures = [pool.submit(run_case, args.root, build, name, args.timeout, binaries, args.recompare)
                   for build, name in jobs]
        for future in futures:
            build, name, passed, failures, first, seconds = future.result()
            case = f"{build}:{name}"
            status = "ok  " if failures == 0 else "FAIL"
            if case in known:
                # A line may give the number of checks that its fault fails, so
                # that another failure in the same case still fails the run
                count, _, _ = known[case].partition(" ")
                if failures and count.isdigit() and failures != int(count):
                    first = f"{failures} checks failed, the known miss accounts for {count}: {first}"
                elif failures:
                    status = "MISS"
                    misses.append((case, failures, known[case]))
                    failures = 0
                else:
                    status = "FAIL"
                    failures = 1
                    first = "listed as a known miss but passed: take it off the list"
            results.append((build, name, passed, failures))
            print(f"{status} {build:6s} {name:14s} {passed:5d} passed {failures:4d} failed "
                  f"{seconds:6.0f} s  {first}", flush=True)

    for case, failures, reason in misses:
        print(f"known miss {case}: {failures} checks failed ({reason})")
    total_passed = sum(r[2] for r in results)
    total_failed = sum(r[3] for r in results)
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
