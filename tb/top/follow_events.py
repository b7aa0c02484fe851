#!/usr/bin/env python3
# ============================================================================
# follow_events.py
# Share of connection events the image followed
# ============================================================================

import argparse
import bisect
import collections
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import compare  # noqa: E402

PACKET = 0x01
CONN_CREATE = 0x06
CONN_RELEASE = 0x07
TABLE_FULL = 0x08
MINIMUM_WORDS = {PACKET: 6, CONN_CREATE: 5, CONN_RELEASE: 5, TABLE_FULL: 5}
RELEASE_TIMEOUT = 0
SYNC_SAMPLES = 40 * 88
SLOT_NONE = 127
DIR_CENTRAL = 1
FLAG_DESYNC = 1 << 1
FLAG_OUTSIDE = 1 << 2
FLAG_CREATE = 1 << 7
HEADER_CRC_OK = 1 << 0
ADV_AA = 0x8E89BED6
REQUEST_TYPE = 0x05
REQUEST_LENGTH = 34
COPY_SAMPLES = 88

# A packet is found within this many samples of its expected sync timestamp.
# Packets of one event on one channel are at least 150 us apart.
MATCH_SAMPLES = 600


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
class Stream:
    def __init__(self, path):
        records, problems = compare.read_records(path)
        for record in records:
            if len(record.words) < MINIMUM_WORDS.get(record.kind, 3):
                problems.append(f"{path}:{record.line}: {record.name} record of "
                                f"{len(record.words)} words")
        if problems:
            raise ValueError("; ".join(problems[:3]))
        if not records:
            raise ValueError(f"{path}: no records")
        self.packets = collections.defaultdict(list)
        self.created = collections.defaultdict(list)
        self.refused = {}
        self.refusals = []
        self.released = collections.defaultdict(list)
        self.requests = []
        self.advertising = 0
        for record in records:
            if record.kind == PACKET:
                chan = record.words[3] & 0x3F
                self.packets[(record.words[5], chan)].append(record)
                if record.words[5] == ADV_AA and not record.optional:
                    self.advertising += 1
                    self._request(record)
            elif record.kind == CONN_CREATE:
                self.created[record.words[4]].append((record.ts, record.words[3] & 0x7F))
            elif record.kind == CONN_RELEASE:
                self.released[record.words[4]].append((record.ts, (record.words[3] >> 8) & 0xFF,
                                                       record.words[3] >> 16))
            elif record.kind == TABLE_FULL:
                cause = (record.words[3] >> 8) & 1
                self.refused[record.words[4]] = cause
                self.refusals.append((record.ts, record.words[4], cause))
        for bucket in self.packets.values():
            bucket.sort(key=lambda r: r.ts)
        self.times = {key: [r.ts for r in bucket] for key, bucket in self.packets.items()}

    # Connection requests with a good CRC, as the packet path takes them
    def _request(self, record):
        header = (record.words[0] >> 16) & 0xFF
        pdu = b"".join(word.to_bytes(4, "little") for word in record.words[6:])
        if not header & HEADER_CRC_OK or len(pdu) < 18:
            return
        if pdu[0] & 0x0F != REQUEST_TYPE or pdu[1] != REQUEST_LENGTH:
            return
        self.requests.append({"ts": record.ts, "aa": int.from_bytes(pdu[14:18], "little"),
                              "slot": (record.words[3] >> 8) & 0x7F,
                              "create": bool((record.words[3] >> 24) & FLAG_CREATE)})

    def find(self, aa, chan, ts):
        times = self.times.get((aa, chan), [])
        low = bisect.bisect_left(times, ts - MATCH_SAMPLES)
        best = None
        for index in range(low, len(times)):
            if times[index] > ts + MATCH_SAMPLES:
                break
            if best is None or abs(times[index] - ts) < abs(times[best] - ts):
                best = index
        return None if best is None else self.packets[(aa, chan)][best]

    def release_before(self, aa, ts):
        """Reason and counter of a release of the address that no later
        CONN_CREATE before ts undid, else None."""
        history = [(when, None) for when, _ in self.created.get(aa, [])]
        history += [(when, (reason, counter)) for when, reason, counter in self.released.get(aa, [])]
        history = sorted(item for item in history if item[0] <= ts)
        return history[-1][1] if history else None

    def slot_at(self, aa, ts):
        slot = None
        for when, value in self.created.get(aa, []):
            if when <= ts:
                slot = value
        return slot


def judge(stream, event, ts):
    """None when the event's central packet is labelled as the event, else the cause."""
    record = stream.find(event["aa"], event["channel"], ts)
    if record is None:
        released = stream.release_before(event["aa"], ts)
        if released is not None:
            return (f"no PACKET record, slot released before it "
                    f"(reason {released[0]} at counter {released[1]})")
        return "no PACKET record"
    slot = (record.words[3] >> 8) & 0x7F
    direction = (record.words[3] >> 16) & 3
    flags = record.words[3] >> 24
    counter = record.words[4] & 0xFFFF
    if slot == SLOT_NONE:
        if event["aa"] in stream.refused:
            return f"unlabelled, request refused (TABLE_FULL cause {stream.refused[event['aa']]})"
        return "unlabelled" + ("" if stream.created.get(event["aa"]) else ", no CONN_CREATE")
    created = stream.slot_at(event["aa"], record.ts)
    causes = []
    if created is not None and slot != created:
        causes.append(f"slot {slot}, created {created}")
    if counter != event["counter"] & 0xFFFF:
        causes.append(f"counter {counter}")
    if direction != DIR_CENTRAL:
        causes.append(f"direction {direction}")
    if flags & FLAG_OUTSIDE:
        causes.append("OUTSIDE")
    if flags & FLAG_DESYNC:
        causes.append("DESYNC")
    return ", ".join(causes) or None


# ----------------------------------------------------------------------------
# Events of the scenario
# ----------------------------------------------------------------------------
def scenario_events(scene):
    grouped = collections.defaultdict(list)
    for tx in scene["transmissions"]:
        if tx.get("link", -1) >= 0 and tx.get("event", -1) >= 0:
            grouped[(tx["link"], tx["event"])].append(tx)
    events = []
    for (link, counter), sent in sorted(grouped.items()):
        first = min(sent, key=lambda t: t["start"])
        levels = [v for v in (first["snr_a"], first["snr_b"]) if v is not None]
        events.append({"link": link, "counter": counter, "aa": first["aa"],
                       "channel": first["channel"], "start": first["start"],
                       "phy": first.get("phy", 1), "central": first["dir"] == DIR_CENTRAL,
                       "snr": max(levels) if levels else None})
    return events


def read_ts0(path):
    testbench = compare.read_testbench(path)
    if testbench["problems"]:
        raise ValueError(f"{path}: " + "; ".join(testbench["problems"][:3]))
    if not testbench["end"]:
        raise ValueError(f"{path}: no END line, the simulation did not finish")
    if testbench["segments"]:
        raise ValueError("the timestamp base changed during the file (gap or reset), "
                         "events can only be scored on one base")
    ts0 = testbench["ts0"].get("TS0_A", -1)
    if ts0 < 0:
        raise ValueError("TS0_A not measured")
    return ts0


# ----------------------------------------------------------------------------
# Slots and refusals
# ----------------------------------------------------------------------------
def slot_accounting(image, model, gated, out):
    """Prints who held a slot and who was refused, and returns the faults:
    a CONN_CREATE or TABLE_FULL that differs from the model, a request that
    got neither, and advertising records lost against the model."""
    faults = []

    def tally(stream):
        causes = collections.Counter(cause for _, _, cause in stream.refusals)
        return f"{len(stream.created)}, {causes[0]} and {causes[1]}"

    print(f"  slots: connections that held a slot, requests refused with TABLE_FULL cause 0 "
          f"and cause 1: {tally(image)} (model {tally(model)})"
          + (", as recorded behind the capture gate" if gated else ""), file=out)

    for aa in sorted(set(image.created) | set(model.created)):
        if (aa in image.created) != (aa in model.created):
            side = "image" if aa in image.created else "model"
            faults.append(f"aa {aa:08x}: CONN_CREATE in the {side} only")
    for aa in sorted(set(image.refused) | set(model.refused)):
        if image.refused.get(aa) != model.refused.get(aa):
            faults.append(f"aa {aa:08x}: TABLE_FULL cause {image.refused.get(aa)} in the image, "
                          f"{model.refused.get(aa)} in the model")

    # The gate can keep a request and discard the record of its outcome
    if gated:
        print(f"  requests: {len(image.requests)} recorded, outcome not checked behind the "
              f"capture gate", file=out)
    else:
        answered = 0
        for request in image.requests:
            refused = [cause for ts, aa, cause in image.refusals
                       if aa == request["aa"] and abs(ts - request["ts"]) <= COPY_SAMPLES]
            if refused and (request["create"] or request["slot"] != SLOT_NONE):
                faults.append(f"request aa {request['aa']:08x} at {request['ts']}: TABLE_FULL but "
                              f"slot {request['slot']}{' and CREATE' if request['create'] else ''}")
            elif not refused and not (request["create"] and request["slot"] != SLOT_NONE):
                faults.append(f"request aa {request['aa']:08x} at {request['ts']}: "
                              f"neither a slot nor TABLE_FULL")
            else:
                answered += 1
        print(f"  requests: {answered} of {len(image.requests)} got a slot or TABLE_FULL "
              f"(model {len(model.requests)} requests)", file=out)

    print(f"  advertising: {image.advertising} PACKET records, model {model.advertising} "
          f"not optional", file=out)
    if image.advertising < model.advertising:
        faults.append(f"{model.advertising - image.advertising} advertising records fewer "
                      f"than the model")
    for fault in faults:
        print(f"  SLOT FAULT {fault}", file=out)
    return faults


# ----------------------------------------------------------------------------
# Score
# ----------------------------------------------------------------------------
def score(case_dir, build, threshold, bar, stream_name="stream.txt", expected_name="expected.txt",
          out=sys.stdout, first_counter=0):
    with open(os.path.join(case_dir, "scenario.json")) as handle:
        scene = json.load(handle)
    ts0 = read_ts0(os.path.join(case_dir, "tb_result.txt"))
    image = Stream(os.path.join(case_dir, stream_name))
    model = Stream(os.path.join(case_dir, expected_name))
    gated = build == "export" and bool(scene.get("trigger"))

    counted = 0
    followed = 0
    misses = []
    skipped = collections.Counter()
    links = collections.defaultdict(lambda: [0, 0])
    for event in scenario_events(scene):
        if event["counter"] < first_counter:
            skipped[f"before counter {first_counter}"] += 1
            continue
        if event["snr"] is None or event["snr"] < threshold:
            skipped[f"below {threshold:g} dB"] += 1
            continue
        if event["phy"] != 1:
            skipped["not on LE 1M"] += 1
            continue
        if not event["central"]:
            skipped["central packet not sent"] += 1
            continue
        ts = ts0 + event["start"] + SYNC_SAMPLES
        if model.refused.get(event["aa"]) == 0:
            skipped["connection refused for want of a slot"] += 1
            continue
        # The generator keeps a link alive through silences longer than its
        # supervision timeout, so events after the model's timeout release
        # belong to no live connection
        model_cause = judge(model, event, ts)
        released = model.release_before(event["aa"], ts)
        if released is not None and released[0] == RELEASE_TIMEOUT \
                and model.find(event["aa"], event["channel"], ts) is None:
            skipped["connection past its supervision timeout, released in the model"] += 1
            continue
        if gated and released is None and model.find(event["aa"], event["channel"], ts) is None:
            skipped["no record in the model, discarded by its capture gate"] += 1
            continue
        counted += 1
        links[event["link"]][1] += 1
        cause = judge(image, event, ts)
        if cause is None:
            followed += 1
            links[event["link"]][0] += 1
        else:
            misses.append((event, cause, model_cause or "followed"))

    share = 100.0 * followed / counted if counted else 0.0
    met = counted > 0 and share >= bar
    held = " of the connections that held a slot" if 0 in model.refused.values() else ""
    print(f"{scene['name']}: {followed} of {counted} connection events{held} at or above "
          f"{threshold:g} dB followed, {share:.2f}% against {bar:g}%, "
          f"{'met' if met else 'NOT MET'}", file=out)
    whole = sum(1 for done, total in links.values() if done == total)
    print(f"  connections: {len(links)} with counted events, {whole} with every one followed",
          file=out)
    for reason, count in sorted(skipped.items()):
        print(f"  not counted: {count} event{'s' if count != 1 else ''}, {reason}", file=out)
    if slot_accounting(image, model, gated, out):
        met = False
        print(f"{scene['name']}: slots or records differ from the model, NOT MET", file=out)
    if misses:
        print(f"  {len(misses)} missed events:", file=out)
    for event, cause, model_cause in misses:
        print(f"  MISSED connection {event['link']} aa {event['aa']:08x} counter {event['counter']} "
              f"channel {event['channel']} snr {event['snr']:.1f} dB: {cause} (model: {model_cause})",
              file=out)
    return met, followed, counted


def main(argv=None):
    parser = argparse.ArgumentParser(prog="follow_events.py")
    parser.add_argument("case_dir", help="case directory of run_cases.py")
    parser.add_argument("--build", choices=["full", "export"], required=True)
    parser.add_argument("--threshold", type=float, default=15.0, help="per-channel SNR, dB")
    parser.add_argument("--bar", type=float, default=99.0, help="share to meet, percent")
    parser.add_argument("--stream", default="stream.txt")
    parser.add_argument("--expected", default="expected.txt")
    args = parser.parse_args(argv)
    try:
        met, _, _ = score(args.case_dir, args.build, args.threshold, args.bar, args.stream,
                          args.expected)
    except (OSError, ValueError, KeyError) as error:
        print(f"follow_events.py: cannot score {args.case_dir}: {error}")
        return 1
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
