#!/usr/bin/env python3
# ============================================================================
# release_race.py
# Packets placed around a slot's release, measured in hb_top
# ============================================================================

import argparse
import json
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)
import compare  # noqa: E402
from model import packet_path, reference, scenario  # noqa: E402
from model.link import SAMPLES_PER_US, airtime_samples  # noqa: E402

CONN_RELEASE = 0x07
PACKET = 0x01
GUARD = 10 * SAMPLES_PER_US
EDGE = 4

# Sync lies this far after the start of a packet on air, to within a frame
SYNC_AFTER_START = packet_path.SYNC_BITS * 88 + packet_path.SYNC_LATENCY


# ----------------------------------------------------------------------------
# Scenario
#   Links that each terminate in their first event, so that each slot is
#   released once, at a decision time that the reference gives. One empty
#   PDU with the link's address is placed at its own offset from that time,
#   on a data channel of its own choice so that the bins vary. Sync and
#   decision times share the 44-sample frame grid unless the widening
#   differs, so the links cycle through every SCA. The generator holds the
#   advertising channels free for 3 ms before each request, hence the
#   spacing of 3.5 ms between links.
# ----------------------------------------------------------------------------
def links(count, seed, spacing_us):
    return {"name": "release_race", "seed": seed, "noise_rms": 40.0, "b_delay": 2.3,
            "duration_us": 300 + count * spacing_us + 8000,
            "connections": [{"setup": "legacy", "start_us": 300 + k * spacing_us, "interval": 6,
                             "win_size": 1, "win_offset": 0, "sca": k % 8, "ppm": 0.0,
                             "terminate_at": 0, "snr_db": [25.0, 30.0]}
                            for k in range(count)]}


def channel_free(transmissions, channel, start, end):
    return all(t["channel"] != channel or t["start"] + t["samples"] + GUARD <= start
               or end + GUARD <= t["start"] for t in transmissions)


def place_probes(scene, build, offsets, seed):
    releases = {}
    for record in reference.run_packet_level(scene, 0, 0, build):
        if record.type == CONN_RELEASE:
            releases[record.words[4]] = record.ts
    order = list(offsets)
    random.Random(seed).shuffle(order)
    samples = airtime_samples(0)
    probes = []
    for number, connection in enumerate(scene["connections"]):
        if connection["aa"] not in releases or number >= len(order):
            continue
        start = releases[connection["aa"]] + order[number] - SYNC_AFTER_START
        for step in range(37):
            channel = (number * 7 + step * 11) % 37
            if channel_free(scene["transmissions"] + probes, channel, start, start + samples):
                break
        else:
            raise RuntimeError(f"link {number}: no free channel for its probe")
        probes.append({"id": 0, "start": int(start), "samples": samples, "channel": channel,
                       "aa": connection["aa"], "crc_init": connection["crc_init"],
                       "pdu": "0100", "phy": 1, "corrupt_crc": False, "snr_a": 30.0,
                       "snr_b": 30.0, "freq_offset": 0.0, "link": connection["link"],
                       "probe": True})
    scene["transmissions"] += probes
    for number, item in enumerate(sorted(scene["transmissions"], key=lambda t: t["start"])):
        item["id"] = number
    scene["transmissions"].sort(key=lambda t: t["id"])
    scene["samples"] = max(scene["samples"],
                           max(p["start"] for p in probes) + 4000 * SAMPLES_PER_US)
    return probes


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(simulator, out, scene, build):
    from model import regs
    host = os.path.join(out, "host_race.txt")
    with open(host, "w") as handle:
        for when, op, address, data in scene["host"]:
            if not regs.unmapped(address, build, True):
                handle.write(f"{when:08x} {op:x} {address:04x} {data:08x}\n")
    command = [simulator, f"+case_dir={out}", "+host_file=host_race.txt",
               f"+samples={scene['samples']}", "+lanes_aligned=1",
               f"+timeout_ms={scene['samples'] // 88_000 + 40}"]
    with open(os.path.join(out, "sim.log"), "w") as log:
        return subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode


# ----------------------------------------------------------------------------
# Outcome of each receiver copy
# ----------------------------------------------------------------------------
def outcomes(out, scene, probes):
    testbench = compare.read_testbench(os.path.join(out, "tb_result.txt"))
    problems = list(testbench["problems"])
    problems += [f"testbench check {name} failed: {detail}"
                 for ok, name, detail in testbench["checks"] if not ok]
    if not testbench["end"]:
        problems.append("testbench ended without END")
    ts0 = {"a": testbench["ts0"].get("TS0_A", -1), "b": testbench["ts0"].get("TS0_B", -1)}
    if min(ts0.values()) < 0:
        return [], problems + ["TS0 not measured"]
    records, parse_problems = compare.read_records(os.path.join(out, "stream.txt"))
    problems += parse_problems
    releases = {r.words[4]: r.ts for r in records if r.kind == CONN_RELEASE and len(r.words) > 4}

    rows = []
    for probe in probes:
        if probe["aa"] not in releases:
            problems.append(f"link {probe['link']}: no CONN_RELEASE in the stream")
            continue
        released = releases[probe["aa"]]
        sync = {"a": packet_path.sync_timestamp(ts0["a"], probe["start"]),
                "b": packet_path.sync_timestamp(ts0["b"], probe["start"] + scene["b_delay"])}
        found = [r for r in records if r.kind == PACKET and len(r.words) > 5
                 and r.words[5] == probe["aa"] and r.words[3] & 0x3F == probe["channel"]
                 and abs(r.ts - sync["a"]) <= 2 * packet_path.COPY_WINDOW]
        if len(found) > 1:
            problems.append(f"link {probe['link']}: {len(found)} records of its probe")
            continue
        seen = (found[0].words[3] >> 6) & 3 if found else 0

        # The model's sync can be a frame off where the last address bit ends
        # within a few samples of a frame edge. The kept copy's own timestamp
        # replaces it, and a copy near an edge that was not kept is left out.
        certain = {}
        for copy, start in (("a", probe["start"]), ("b", probe["start"] + scene["b_delay"])):
            phase = (ts0[copy] + start + packet_path.SYNC_BITS * 88 + packet_path.SYNC_PHASE) % 44
            certain[copy] = EDGE <= phase < 44 - EDGE
        if found:
            kept = "b" if found[0].words[3] >> 15 & 1 else "a"
            if abs(found[0].ts - sync[kept]) > 44:
                problems.append(f"link {probe['link']}: kept copy at {found[0].ts}, "
                                f"{sync[kept]} predicted")
            sync[kept] = found[0].ts
            certain[kept] = True
        for bit, copy in enumerate(("a", "b")):
            if not certain[copy]:
                continue
            rows.append({"link": probe["link"], "copy": copy, "channel": probe["channel"],
                         "offset": sync[copy] - released, "taken": bool(seen >> bit & 1)})
    return rows, problems


def summary(rows, problems, label):
    taken = [r["offset"] for r in rows if r["taken"]]
    refused = [r["offset"] for r in rows if not r["taken"]]
    before, after = reference.RELEASE_RACE_BEFORE, reference.RELEASE_RACE_AFTER
    for text in problems:
        print(f"release_race: {label}: {text}")
    outside = [r for r in rows if (r["offset"] < -before and not r["taken"])
               or (r["offset"] >= after and r["taken"])]
    for r in outside:
        print(f"release_race: {label}: link {r['link']} copy {r['copy']} at {r['offset']:+d} "
              f"{'taken' if r['taken'] else 'refused'}, outside the reference's window")
    print(f"release_race: {label}: {len(rows)} copies, {len(taken)} taken, {len(refused)} refused")
    if taken and refused and max(taken) < min(refused):
        print(f"release_race: {label}: outcome changes between {max(taken):+d} (last taken) "
              f"and {min(refused):+d} (first refused)")
    elif taken and refused:
        print(f"release_race: {label}: both outcomes seen from {min(refused):+d} "
              f"to {max(taken):+d}")
    print(f"release_race: {label}: reference window {-before:+d} to {after:+d}")
    decided = bool(taken) and bool(refused) and min(refused) > min(r["offset"] for r in rows) \
        and max(taken) < max(r["offset"] for r in rows)
    if not decided:
        print(f"release_race: {label}: the offsets do not bracket the change of outcome")
    return not problems and not outside and decided


def main(argv=None):
    parser = argparse.ArgumentParser(prog="release_race.py")
    parser.add_argument("--binaries", required=True, help="directory holding <build>/Vtb_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", choices=["full", "export"], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offsets", default="-600:400:25", help="first:last:step in samples")
    parser.add_argument("--spacing-us", type=int, default=3500)
    parser.add_argument("--analyse", action="store_true", help="outcomes of an earlier run only")
    args = parser.parse_args(argv)

    first, last, step = (int(v) for v in args.offsets.split(":"))
    offsets = list(range(first, last + 1, step))
    out = os.path.abspath(os.path.join(args.out, f"{args.build}_seed{args.seed}"))
    os.makedirs(out, exist_ok=True)
    label = f"{args.build} seed {args.seed}"

    if args.analyse:
        with open(os.path.join(out, "scenario.json")) as handle:
            scene = json.load(handle)
        probes = [t for t in scene["transmissions"] if t.get("probe")]
    else:
        scene = scenario.generate(links(len(offsets), args.seed, args.spacing_us))
        probes = place_probes(scene, args.build, offsets, args.seed)
        scenario.write_stimulus(scene, out)
        code = simulate(os.path.join(os.path.abspath(args.binaries), args.build, "Vtb_top"),
                        out, scene, args.build)
        if code != 0:
            print(f"release_race: {label}: simulation exited with {code}")
            return 1

    rows, problems = outcomes(out, scene, probes)
    with open(os.path.join(out, "outcomes.txt"), "w") as handle:
        for r in sorted(rows, key=lambda r: r["offset"]):
            handle.write(f"{r['offset']:+6d} {r['copy']} {'taken  ' if r['taken'] else 'refused'} "
                         f"link {r['link']:3d} channel {r['channel']:2d}\n")
    return 0 if summary(rows, problems, label) else 1


if __name__ == "__main__":
    sys.exit(main())
