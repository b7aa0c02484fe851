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
RELEASE_TIMEOUT = 0
SYNC_SAMPLES = 40 * 88
SLOT_NONE = 127
DIR_CENTRAL = 1
FLAG_DESYNC = 1 << 1
FLAG_OUTSIDE = 1 << 2

# A packet is found within this many samples of its expected sync timestamp.
# Packets of one event on one channel are at least 150 us apart.
MATCH_SAMPLES = 600


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
class Stream:
    def __init__(self, path):
        records, problems = compare.read_records(path)
        if problems:
            raise ValueError(f"{path}: " + "; ".join(problems[:3]))
        self.packets = collections.defaultdict(list)
        self.created = collections.defaultdict(list)
        self.refused = {}
        self.released = collections.defaultdict(list)
        for record in records:
            if record.kind == PACKET and len(record.words) >= 6:
                chan = record.words[3] & 0x3F
                self.packets[(record.words[5], chan)].append(record)
            elif record.kind == CONN_CREATE and len(record.words) >= 5:
                self.created[record.words[4]].append((record.ts, record.words[3] & 0x7F))
            elif record.kind == CONN_RELEASE and len(record.words) >= 5:
                self.released[record.words[4]].append((record.ts, (record.words[3] >> 8) & 0xFF,
                                                       record.words[3] >> 16))
            elif record.kind == TABLE_FULL and len(record.words) >= 5:
                self.refused[record.words[4]] = (record.words[3] >> 8) & 1
        for bucket in self.packets.values():
            bucket.sort(key=lambda r: r.ts)
        self.times = {key: [r.ts for r in bucket] for key, bucket in self.packets.items()}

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
    if testbench["segments"]:
        raise ValueError("the timestamp base changed during the file (gap or reset), "
                         "events can only be scored on one base")
    ts0 = testbench["ts0"].get("TS0_A", -1)
    if ts0 < 0:
        raise ValueError("TS0_A not measured")
    return ts0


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
        cause = judge(image, event, ts)
        if cause is None:
            followed += 1
        else:
            misses.append((event, cause, model_cause or "followed"))

    share = 100.0 * followed / counted if counted else 0.0
    met = counted > 0 and share >= bar
    print(f"{scene['name']}: {followed} of {counted} connection events at or above "
          f"{threshold:g} dB followed, {share:.2f}% against {bar:g}%, "
          f"{'met' if met else 'NOT MET'}", file=out)
    for reason, count in sorted(skipped.items()):
        print(f"  not counted: {count} event{'s' if count != 1 else ''}, {reason}", file=out)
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
