#!/usr/bin/env python3
# ============================================================================
# run_combiner.py
# Combiner unit test against the cycle model
# ============================================================================

import argparse
import os
import subprocess
import sys
from dataclasses import replace

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import front  # noqa: E402

BUILD = os.environ.get("COMBINER_TB_OUT", os.path.join(ROOT, "build", "front", "tb_combiner"))
SOURCES = ["rtl/pkg/hb_pkg.sv", "rtl/pkg/hb_regs_pkg.sv", "rtl/front/combiner_fifo.sv",
           "rtl/front/combiner.sv", "tb/unit/combiner/tb_combiner.sv"]
STAGES = 2
COMBINER_BASE = 0x1200
COUNTERS = (0x04, 0x08, 0x0C, 0x10, 0x14)   # matched, single, queue, input, absent
REGISTER_CYCLES = 11


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Script:
    """Stimulus lines with the model fed in step."""

    def __init__(self, bad=False):
        self.bad = bad
        self.lines = []
        self.time = 0
        self.model = front.Combiner()
        self.b_present = True
        self.expected = []
        self.payload = {}            # (side, bin) -> words at descriptor time
        self.words = {}              # id(packet) -> words

    def advance(self, cycles):
        self.lines.append("N %d" % cycles)
        self.time += cycles
        self.expected += self.model.run(self.time, self.b_present)

    def present(self, value):
        self.expected += self.model.run(self.time, self.b_present)
        self.lines.append("P %d" % int(value))
        self.b_present = value

    def stall(self, mode):
        self.lines.append("S %d" % mode)

    def window(self, cycles):
        self.lines.append("G %04x %08x" % (COMBINER_BASE, cycles))
        self.model.window = cycles
        self.advance(REGISTER_CYCLES)

    def send(self, side, pkt, words):
        for k, w in enumerate(words):
            self.lines.append("W %d %d %d %08x" % (side, pkt.bin, k, w))
        self.lines.append("D %d %d %08x %d %d %d %016x %04x %06x %d %d" % (
            side, pkt.bin, pkt.aa, pkt.aa_adv, pkt.table_hit, pkt.table_slot, pkt.ts,
            pkt.header, pkt.crc, pkt.crc_ok, pkt.rssi))
        pkt = replace(pkt, rx=side)
        self.payload[(side, pkt.ts, pkt.bin)] = list(words)
        if self.bad:
            self.lines.append("W %d %d 0 %08x" % (side, pkt.bin, words[0] ^ 1))
        self.model.push(side, pkt, self.time + STAGES)

    def finish(self):
        self.advance(4000)
        for offset in COUNTERS:
            self.lines.append("R %04x" % (COMBINER_BASE + offset))
        return "\n".join(self.lines) + "\n"


def packet(rng, ts, bin_index=None, length=None, aa=None):
    b = int(rng.integers(2, 42)) if bin_index is None else bin_index
    n = int(rng.integers(0, 256)) if length is None else length
    return front.Packet(
        bin=b, chan=front.bin_to_channel(b),
        aa=int(rng.integers(0, 1 << 32)) if aa is None else aa, aa_adv=0,
        table_hit=int(rng.integers(0, 2)), table_slot=int(rng.integers(0, 128)), ts=ts,
        header=int(rng.integers(0, 256)) | n << 8, length=n,
        crc=int(rng.integers(0, 1 << 24)), crc_ok=int(rng.integers(0, 2)),
        rssi=int(rng.integers(0, 256)))


def random_words(rng, length):
    return [int(x) for x in rng.integers(0, 1 << 32, front.pdu_words(length))]


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
def scene_copies(rng, script):
    base = 1 << 40
    if script.bad:
        script.window(10)
    for k in range(60):
        ts = base + 44 * (3000 * k)
        p = packet(rng, ts)
        q = replace(p, ts=ts + 44 * int(rng.integers(-2, 3)), rssi=int(rng.integers(0, 256)),
                    crc_ok=int(rng.integers(0, 2)), crc=int(rng.integers(0, 1 << 24)))
        if k % 7 == 0:
            q.rssi = p.rssi
        first, second = (0, 1) if k % 2 else (1, 0)
        pair = {0: p, 1: q}
        script.send(first, pair[first], random_words(rng, p.length))
        gap = int(rng.integers(0, 200))
        if gap:
            script.advance(gap)
        script.send(second, pair[second], random_words(rng, p.length))
        script.advance(int(rng.integers(1, 400)))


def scene_singles(rng, script):
    base = 2 << 40
    for k in range(40):
        ts = base + 44 * (3000 * k)
        p = packet(rng, ts)
        kind = k % 4
        script.send(k % 2, p, random_words(rng, p.length))
        if kind == 1:
            q = replace(p, ts=ts + 132)
        elif kind == 2:
            q = replace(p, length=(p.length + 1) % 256,
                        header=(p.header & 0xFF) | ((p.length + 1) % 256) << 8)
        elif kind == 3:
            q = replace(p, aa=p.aa ^ 1)
        else:
            q = None
        if q is not None:
            script.advance(int(rng.integers(1, 100)))
            script.send(1 - k % 2, q, random_words(rng, q.length))
        script.advance(int(rng.integers(300, 600)))


def scene_absent(rng, script):
    base = 3 << 40
    script.present(script.bad)
    for k in range(20):
        ts = base + 44 * (3000 * k)
        p = packet(rng, ts)
        script.send(0, p, random_words(rng, p.length))
        script.send(1, replace(p), random_words(rng, p.length))
        script.advance(int(rng.integers(5, 300)))
    script.present(True)
    script.advance(10)


def scene_burst(rng, script):
    """Many bins at once on both sides, with random follower stalls."""
    base = 4 << 40
    script.stall(1)
    for frame in range(3):
        bins = rng.permutation(np.arange(2, 42))[:12]
        for b in sorted(bins):
            ts = base + 44 * (5000 * frame + int(b))
            p = packet(rng, ts, bin_index=int(b), length=int(rng.integers(0, 40)))
            script.send(0, p, random_words(rng, p.length))
            if b % 3:
                script.send(1, replace(p, rssi=int(rng.integers(0, 256))),
                            random_words(rng, p.length))
            script.advance(1)
        script.advance(3000)
    script.stall(0)


def scene_full(rng, script):
    """Follower stalled: the queue fills and packets are dropped, not held."""
    base = 5 << 40
    script.stall(0 if script.bad else 2)
    for k in range(40):
        ts = base + 44 * (3000 * k)
        p = packet(rng, ts, bin_index=2 + k, length=250)
        script.send(0, p, random_words(rng, p.length))
        script.advance(1 if script.bad else 300)
    script.stall(0)


def scene_short(rng, script):
    """Short windows, so that expiries of one side meet takes of the other."""
    base = 6 << 40
    for window in (1, 2, 3, 5, 8, 20):
        script.window(10 if script.bad else window)
        for k in range(40):
            ts = base + 44 * (3000 * (40 * window + k))
            p = packet(rng, ts, bin_index=2 + k, length=int(rng.integers(0, 24)))
            q = replace(p, ts=ts + 44 * int(rng.integers(-2, 3)), rssi=int(rng.integers(0, 256)),
                        crc_ok=int(rng.integers(0, 2)), crc=int(rng.integers(0, 1 << 24)))
            first = int(rng.integers(0, 2))
            pair = {first: p, 1 - first: q}
            script.send(first, pair[first], random_words(rng, p.length))
            if rng.integers(0, 4):
                gap = int(rng.integers(0, 2 * window + 8))
                if gap:
                    script.advance(gap)
                script.send(1 - first, pair[1 - first], random_words(rng, p.length))
            script.advance(int(rng.integers(1, 12)))
        script.advance(600)


SCENES = [("copies", scene_copies), ("singles", scene_singles), ("absent", scene_absent),
          ("burst", scene_burst), ("full", scene_full), ("short", scene_short)]


# ----------------------------------------------------------------------------
# Run and compare
# ----------------------------------------------------------------------------
def build():
    os.makedirs(BUILD, exist_ok=True)
    cmd = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--top-module", "tb_combiner", "-Mdir", BUILD, "-o", "tb_combiner"]
    cmd += [os.path.join(ROOT, s) for s in SOURCES]
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("verilator build failed")


def run_rtl(name, text):
    stim = os.path.join(BUILD, name + ".stim")
    log = os.path.join(BUILD, name + ".log")
    with open(stim, "w") as out:
        out.write(text)
    result = subprocess.run([os.path.join(BUILD, "tb_combiner"), "+stim=" + stim, "+out=" + log],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise RuntimeError("simulation failed: " + result.stdout[-2000:] + result.stderr[-2000:])
    descs, words, registers, ended = [], [], [], False
    current = []
    with open(log) as lines:
        for line in lines:
            parts = line.split()
            if parts[0] == "O":
                v = parts[1:]
                descs.append(front.Packet(
                    rx=int(v[0]), bin=int(v[1]), chan=int(v[2]), aa=int(v[3], 16),
                    aa_adv=int(v[4]), table_hit=int(v[5]), table_slot=int(v[6]),
                    ts=int(v[7], 16), header=int(v[8], 16), length=int(v[9]),
                    crc=int(v[10], 16), crc_ok=int(v[11]), rssi=int(v[12]),
                    rx_seen=int(v[13]), rssi_a=int(v[14]), rssi_b=int(v[15])))
            elif parts[0] == "Y":
                current.append(int(parts[1], 16))
                if parts[2] == "1":
                    words.append(current)
                    current = []
            elif parts[0] == "R":
                registers.append(int(parts[3], 16))
            elif parts[0] == "E":
                ended = True
    if not ended:
        raise RuntimeError("simulation log ends early")
    return descs, words, registers[-len(COUNTERS):]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


FIELDS = front.RECEPTION_FIELDS + front.DIVERSITY_FIELDS


def same(m, r):
    return [f for f in FIELDS if getattr(m, f) != getattr(r, f)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="perturb the model side so that every check must fail")
    args = parser.parse_args()

    build()
    checks = Checks()
    for index, (name, scene) in enumerate(SCENES):
        rng = np.random.default_rng(100 + index)
        script = Script(args.bad)
        scene(rng, script)
        text = script.finish()
        expected = script.expected
        if args.bad:
            expected = expected[::-1] + [front.Packet()]
        descs, words, registers = run_rtl(name, text)

        def payload_of(p):
            return script.payload.get((p.rx, p.ts, p.bin))

        if name == "full":
            # outputs must be a prefix-ordered subsequence of the model output
            position, ok = 0, True
            for r in descs:
                while position < len(expected) and same(expected[position], r):
                    position += 1
                if position == len(expected):
                    ok = False
                    break
                position += 1
            checks.check("full: delivered packets follow the model order", ok)
            checks.check("full: drops counted", len(descs) + registers[2] == len(expected)
                         and registers[2] > 0,
                         "delivered %d dropped %d model %d" % (len(descs), registers[2],
                                                               len(expected)))
            checks.check("full: inputs never refused", registers[3] == 0,
                         "input drops %d" % registers[3])
            checks.check("full: payload per packet", len(words) == len(descs) and all(
                w == payload_of(d) for w, d in zip(words, descs)))
            continue

        checks.check("%s: descriptor count" % name, len(expected) == len(descs),
                     "model %d rtl %d" % (len(expected), len(descs)))
        bad = [(k, same(m, r)) for k, (m, r) in enumerate(zip(expected, descs)) if same(m, r)]
        checks.check("%s: descriptor fields" % name, not bad,
                     "first mismatches %s" % bad[:3])
        wrong = [k for k, (d, w) in enumerate(zip(descs, words)) if payload_of(d) != w]
        checks.check("%s: payload words" % name, len(words) == len(descs) and not wrong,
                     "packets %s" % wrong[:5])
        matched = sum(1 for p in expected if p.rx_seen == 3)
        single = sum(1 for p in expected if p.rx_seen != 3)
        checks.check("%s: counters" % name,
                     registers[:2] == [matched, single] and registers[2] == 0
                     and registers[3] == 0,
                     "rtl %s model %s" % (registers, [matched, single]))
        if name == "absent":
            checks.check("absent: B dropped, A passed", registers[4] == 20 and all(
                d.rx_seen == 1 for d in descs), "absent drops %d" % registers[4])
        if name == "copies":
            checks.check("copies: every pair combined", registers[0] == 60,
                         "matched %d" % registers[0])
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
