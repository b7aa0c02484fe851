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

RTL = "rtl/front/combiner.sv"
SOURCES = ["rtl/pkg/hb_pkg.sv", "rtl/pkg/hb_regs_pkg.sv", "rtl/front/combiner_fifo.sv",
           RTL, "tb/unit/combiner/tb_combiner.sv"]
STAGES = 2
COMBINER_BASE = 0x1200
COUNTERS = (0x04, 0x08, 0x0C, 0x10, 0x14)   # matched, single, queue, input, absent
REGISTER_CYCLES = 11

# The expiry scans start with the reset, one clock before the first stimulus
# line
SCAN_START = 1

# Documented clocks, counted from the descriptor at the combiner's input
SINGLE_LATENCY = 10                 # an immediate single leaves the combiner
TAKE = 3
TAKEN = STAGES + 3                  # the head shows 3 clocks after the FIFO write
ACTED = TAKEN + TAKE - 1
LEAVE = SINGLE_LATENCY - ACTED      # from the act to the output port
SCAN = 44
LIFETIME = 5120
WINDOW_ZERO = 1024


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Sent:
    """A descriptor as the scene meant to send it, with its input clock."""

    def __init__(self, side, pkt, ghost):
        self.side = side
        self.pkt = pkt
        self.ghost = ghost
        self.cycle = None


class Script:
    """Stimulus lines with the model fed in step."""

    def __init__(self, bad=False):
        self.bad = bad
        self.sent = []
        self.rules = []
        self.drops = False
        self.addresses = set()
        self.lines = []
        self.time = 0
        self.model = front.Combiner()
        self.model.scan = [SCAN_START, SCAN_START]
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
        self.time += REGISTER_CYCLES
        self.expected += self.model.run(self.time, self.b_present)

    def send(self, side, pkt, words, ghost=False):
        sent = Sent(side, replace(pkt, rx=side), ghost)
        self.sent.append(sent)
        if ghost:
            return sent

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
        return sent

    def address(self, rng):
        while True:
            aa = int(rng.integers(0, 1 << 32))
            if aa not in self.addresses:
                self.addresses.add(aa)
                return aa

    def rule(self, label, function):
        self.rules.append((label, function))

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
    script.drops = True
    script.stall(0 if script.bad else 2)
    for k in range(120 if script.bad else 40):
        ts = base + 44 * (3000 * k)
        p = packet(rng, ts, bin_index=2 + k % 40, length=250)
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


# ----------------------------------------------------------------------------
# Documented rules
# ----------------------------------------------------------------------------
# These checks are taken from the stimulus and the documents alone, because
# the cycle model mirrors the RTL and shares its mistakes.
def effective(window):
    return window if window else WINDOW_ZERO


def kept_side(a, b):
    if a.crc_ok != b.crc_ok:
        return 0 if a.crc_ok else 1
    return 0 if a.rssi >= b.rssi else 1


def differences(desc, pkt):
    expected = replace(pkt, chan=front.bin_to_channel(pkt.bin), length=pkt.header >> 8)
    return [f for f in front.RECEPTION_FIELDS if getattr(desc, f) != getattr(expected, f)]


def alone(run, sent):
    """Output clock of a descriptor that left once, alone and unchanged."""
    found = [(d, t) for d, t in run.outputs(sent.pkt.aa) if d.rx_seen & 1 << sent.side]
    if sent.cycle is None or len(found) != 1:
        return None
    desc, cycle = found[0]
    rssi = (sent.pkt.rssi, 0) if sent.side == 0 else (0, sent.pkt.rssi)
    if differences(desc, sent.pkt) or desc.rx_seen != 1 << sent.side \
            or (desc.rssi_a, desc.rssi_b) != rssi:
        return None
    return cycle


def combined(run, first, second):
    """Output clock of a pair that left once, as the copy the documents keep."""
    a, b = (first, second) if first.side == 0 else (second, first)
    found = run.outputs(a.pkt.aa)
    if a.cycle is None or b.cycle is None or len(found) != 1:
        return None
    desc, cycle = found[0]
    kept = (a, b)[kept_side(a.pkt, b.pkt)]
    if differences(desc, kept.pkt) or desc.rx_seen != 3 \
            or (desc.rssi_a, desc.rssi_b) != (a.pkt.rssi, b.pkt.rssi):
        return None
    return cycle


def counters_rule(script, **want):
    def check(run):
        got = {name: run.counters[name] for name in want}
        return got == want, "rtl %s stimulus %s" % (got, want)
    script.rule("counters from the stimulus", check)


def copy_of(rng, pkt, skew):
    return replace(pkt, ts=pkt.ts + skew, rssi=int(rng.integers(0, 256)),
                   crc=int(rng.integers(0, 1 << 24)), crc_ok=int(rng.integers(0, 2)))


# ----------------------------------------------------------------------------
# Scenes from the documents
# ----------------------------------------------------------------------------
def skew_bursts(rng, script, plans, stalled):
    """Each plan maps a bin to the receiver that hears its packet a frame early."""
    base = 7 << 40
    pairs = []
    for burst, plan in enumerate(plans):
        start = base + 44 * 7000 * burst
        frames = [[], []]
        for number, b in enumerate(sorted(plan)):
            p = packet(rng, start + b, bin_index=b, length=int(rng.integers(0, 40)),
                       aa=script.address(rng))
            q = copy_of(rng, p, 44)
            if number % 5 == 0:
                q.rssi = p.rssi
            ghost = script.bad and number == 0
            frames[0].append((plan[b], p, ghost))
            frames[1].append((1 - plan[b], q, ghost))

        if stalled and burst == len(plans) - 1:
            script.stall(1)
        sent = {}
        for frame in frames:
            for clock in range(SCAN):
                for side, pkt, ghost in frame:
                    if pkt.bin == clock:
                        sent.setdefault(pkt.aa, []).append(
                            script.send(side, pkt, random_words(rng, pkt.length), ghost))
                script.advance(1)
        pairs += sent.values()
        script.advance(3000)
        if stalled:
            script.stall(0)
        script.advance(4000)

    def every_pair(run):
        wrong = ["%08x" % a.pkt.aa for a, b in pairs if combined(run, a, b) is None]
        return not wrong and len(run.descs) == len(pairs), \
            "outputs %d for %d pairs, not kept as documented %s" % (len(run.descs), len(pairs),
                                                                   wrong[:4])

    script.rule("every pair combined once, kept by CRC, RSSI, then A", every_pair)
    counters_rule(script, matched=len(pairs), single=0, queue=0, input=0)


def scene_skew_5(rng, script):
    """Five packets a frame early at each receiver."""
    skew_bursts(rng, script, [{b: int(b >= 15) for b in range(10, 20)},
                              {b: int(b < 29) for b in range(24, 34)},
                              {b: int(b >= 7) for b in range(2, 12)}], stalled=False)


def scene_skew_20(rng, script):
    skew_bursts(rng, script, [{b: int(b >= 22) for b in range(2, 42)},
                              {b: int(b < 22) for b in range(2, 42)},
                              {b: int(b >= 22) for b in range(2, 42)}], stalled=True)


def scene_skew_44(rng, script):
    """All bins at once, half skewed each way."""
    skew_bursts(rng, script, [{b: b % 2 for b in range(SCAN)},
                              {b: int(b >= 22) for b in range(SCAN)},
                              {b: 1 - b % 2 for b in range(SCAN)}], stalled=True)


def scene_same_bin_young(rng, script):
    """A new descriptor meets an older copy of its own side, younger than LIFETIME."""
    base = 8 << 40
    window = front.COMBINE_WINDOW_DEFAULT
    cases = []
    for number, (side, b, partnered) in enumerate([(0, 12, False), (1, 13, False),
                                                   (0, 14, True)]):
        ts = base + 44 * 7000 * number
        older = packet(rng, ts, bin_index=b, length=int(rng.integers(0, 40)),
                       aa=script.address(rng))
        older_sent = script.send(side, older, random_words(rng, older.length))
        script.advance(100)

        # The new descriptor rewrites the bin's payload buffer long before a
        # demodulator would, so it carries the older packet's words.
        newer = packet(rng, ts + 4400, bin_index=b, length=older.length, aa=script.address(rng))
        newer_sent = script.send(side, newer, script.payload[(side, older.ts, b)],
                                 ghost=script.bad)
        script.advance(50)

        partner_sent = None
        if partnered:
            partner = copy_of(rng, newer, -44)
            partner_sent = script.send(1 - side, partner, random_words(rng, partner.length))
        script.advance(window + 400)
        cases.append((older_sent, newer_sent, partner_sent))

    # The older copy leaves in the act of the new one's first take, and the new
    # one is taken again.
    def older_first(run):
        wrong = []
        for older, newer, _ in cases:
            cycle = alone(run, older)
            if cycle is None or newer.cycle is None or cycle != newer.cycle + SINGLE_LATENCY:
                wrong.append((older.side, older.pkt.bin, cycle, newer.cycle))
        return not wrong, "side, bin, older out, newer in %s" % wrong

    def newer_alone(run):
        wrong = []
        for _, newer, partner in cases:
            if partner is not None:
                continue
            cycle = alone(run, newer)
            entry = None if newer.cycle is None else newer.cycle + ACTED + TAKE
            if cycle is None or entry is None \
                    or not entry + window + LEAVE <= cycle <= entry + window + SCAN + LEAVE:
                wrong.append((newer.side, newer.pkt.bin, entry, cycle))
        return not wrong, "side, bin, entry, out %s" % wrong

    def newer_combined(run):
        wrong = [(newer.pkt.bin, newer.cycle) for _, newer, partner in cases
                 if partner is not None and combined(run, newer, partner) is None]
        return not wrong, "bin, newer in %s" % wrong

    script.rule("older copy passed alone at the new one's take", older_first)
    script.rule("new copy taken again and passed alone after WINDOW", newer_alone)
    script.rule("new copy combined with its partner", newer_combined)
    counters_rule(script, matched=1, single=5, queue=0, input=0)


def scene_same_bin_old(rng, script):
    """A copy held past LIFETIME behind a stalled follower meets a new descriptor."""
    script.drops = True
    base = 9 << 40
    fill = 13                 # the queue refuses decisions beyond 12 entries
    cases = []
    for number, (side, b, other_bin) in enumerate([(0, 20, 20), (1, 22, 23)]):
        ts = base + 44 * 20000 * number
        script.stall(2)
        older = packet(rng, ts, bin_index=b, length=int(rng.integers(0, 40)),
                       aa=script.address(rng))
        older_sent = script.send(side, older, random_words(rng, older.length), ghost=script.bad)
        script.advance(1)
        for k in range(fill):
            p = packet(rng, ts + 44 * (k + 1), bin_index=2 + k, length=int(rng.integers(0, 40)),
                       aa=script.address(rng))
            script.send(0, p, random_words(rng, p.length))
            script.send(1, copy_of(rng, p, 0), random_words(rng, p.length))
            script.advance(1)
        script.advance(LIFETIME + 200)

        # The other side must hold a descriptor, or the scan would pass the
        # older copy on before the new one is taken.
        newer = packet(rng, ts + 44 * (LIFETIME + 300), bin_index=b,
                       length=int(rng.integers(0, 40)), aa=script.address(rng))
        newer_sent = script.send(side, newer, random_words(rng, newer.length), ghost=script.bad)
        if other_bin == b:
            other = copy_of(rng, newer, 44)
        else:
            other = packet(rng, newer.ts, bin_index=other_bin, length=int(rng.integers(0, 40)),
                           aa=script.address(rng))
        other_sent = script.send(1 - side, other, random_words(rng, other.length))
        script.advance(10)
        script.stall(0)
        script.advance(front.COMBINE_WINDOW_DEFAULT + 600)
        cases.append((older_sent, newer_sent, other_sent))

    def older_dropped(run):
        wrong = [(older.side, older.pkt.bin) for older, newer, _ in cases
                 if older.cycle is None or run.outputs(older.pkt.aa)
                 or newer.cycle is None or len(run.outputs(newer.pkt.aa)) != 1]
        return not wrong, "side, bin %s" % wrong

    def queue_drops(run):
        return run.counters["queue"] == len(cases), \
            "QUEUE_DROPS %d for %d older copies" % (run.counters["queue"], len(cases))

    def newer_outcome(run):
        wrong = []
        for _, newer, other in cases:
            if other.pkt.aa == newer.pkt.aa:
                ok = combined(run, newer, other) is not None
            else:
                ok = alone(run, newer) is not None and alone(run, other) is not None
            if not ok:
                wrong.append((newer.side, newer.pkt.bin))
        return not wrong, "side, bin %s" % wrong

    script.rule("older copy dropped, new copy kept", older_dropped)
    script.rule("QUEUE_DROPS counts the older copies", queue_drops)
    script.rule("new copy combined with its partner, or alone", newer_outcome)
    # SINGLES counts the older copies too, because the matcher passes them on
    # alone before the admission drops them.
    counters_rule(script, matched=2 * fill + 1, single=4, queue=2, input=0)


def single_groups(script, groups):
    """Register exit checks for groups of lone singles sent with the other input empty."""
    for label, window, singles, burst in groups:
        wait = effective(window)

        def passed(run, singles=singles):
            wrong = ["%d:%d" % (s.side, s.pkt.bin) for s in singles if alone(run, s) is None]
            return not wrong, "side:bin %s" % wrong[:6]

        # A head taken WINDOW or more after its FIFO write leaves at once
        if wait <= TAKEN - STAGES and not burst:
            def exits(run, singles=singles):
                wrong = [(s.pkt.bin, s.cycle, alone(run, s)) for s in singles
                         if s.cycle is None or alone(run, s) != s.cycle + SINGLE_LATENCY]
                return not wrong, "bin, in, out %s" % wrong[:6]
            bound = "exit %d clocks after input" % SINGLE_LATENCY
        else:
            def exits(run, singles=singles, wait=wait, burst=burst):
                wrong = []
                first = singles[0].cycle if burst else 0
                for number, s in enumerate(singles):
                    cycle = alone(run, s)
                    if cycle is None or s.cycle is None or first is None:
                        wrong.append((s.pkt.bin, s.cycle, cycle))
                        continue
                    entry = first + ACTED + TAKE * number if burst else s.cycle + ACTED
                    low = entry + wait + LEAVE
                    high = cycle if burst else low + SCAN
                    if not low <= cycle <= high:
                        wrong.append((s.pkt.bin, entry, cycle - entry - LEAVE))
                return not wrong, "bin, entry, clocks pending %s" % wrong[:6]
            # In a burst the payload copies fall behind and hold the matcher,
            # so only the earliest exit is given.
            bound = "exit no earlier than WINDOW after entry" if burst \
                else "exit WINDOW to WINDOW + %d after entry" % SCAN

        script.rule("%s, passed once alone" % label, passed)
        script.rule("%s, %s" % (label, bound), exits)


def send_singles(rng, script, side, bins, spacing, base):
    singles = []
    for number, b in enumerate(bins):
        # up to 3 payload words, so the payload copy keeps up with one single in 4 clocks
        p = packet(rng, base + 44 * number, bin_index=b, length=int(rng.integers(0, 8)),
                   aa=script.address(rng))
        singles.append(script.send(side, p, random_words(rng, p.length),
                                   ghost=script.bad and number == 0))
        script.advance(spacing)
    return singles


def scene_expiry_bound(rng, script):
    """Lone singles on every bin at several WINDOW values."""
    base = 10 << 40
    groups = []
    for window in (1, 4, 256, 1023, 0):
        script.window(window)
        wait = effective(window)
        spacing = 4 if 4 * SCAN < wait else wait + 60
        for side in (0, 1):
            singles = send_singles(rng, script, side, range(SCAN), spacing, base)
            base += 1 << 24
            script.advance(wait + 200)
            groups.append(("WINDOW %d, %s spaced" % (window, "AB"[side]), window, singles,
                           False))

    window = 256
    script.window(window)
    for side in (0, 1):
        singles = send_singles(rng, script, side, range(SCAN), 1, base)
        base += 1 << 24
        script.advance(window + 400)
        groups.append(("WINDOW %d, %s burst" % (window, "AB"[side]), window, singles, True))

    single_groups(script, groups)
    counters_rule(script, matched=0, single=sum(len(g[2]) for g in groups), queue=0, input=0)


def scene_window_write(rng, script):
    """WINDOW written while copies wait."""
    base = 11 << 40
    pending = []
    later = []
    for before, after, count in ((256, 1023, 20), (1023, 16, 1)):
        script.window(before)
        singles = send_singles(rng, script, 0, range(2, 2 + count), 4, base)
        base += 1 << 24
        script.advance(50)
        script.window(after)
        pending.append(("WINDOW %d written to %d" % (before, after), before, singles, False))

        singles = send_singles(rng, script, 1, range(30, 35), 4, base)
        base += 1 << 24
        script.advance(effective(max(before, after)) + 300)
        later.append(("WINDOW %d after a write" % after, after, singles, False))

    single_groups(script, pending + later)
    counters_rule(script, matched=0, single=sum(len(g[2]) for g in pending + later),
                  queue=0, input=0)


MARGINS = (-40, -8) + tuple(range(-2, SCAN + 3)) + (60, 90)


def scene_partner_near_expiry(rng, script):
    """Partners taken just before and just after the copy's window passes."""
    base = 12 << 40
    trials = []
    for window in (256, 64):
        script.window(window)
        for margin in MARGINS:
            for side in (0, 1) if margin < -2 or margin > SCAN + 2 else (len(trials) % 2,):
                # margin is the partner's take less the end of the copy's window
                delay = margin + window + ACTED - TAKEN
                ts = base + 44 * 20000 * len(trials)
                copy = packet(rng, ts, bin_index=int(rng.integers(2, 42)),
                              length=int(rng.integers(0, 24)), aa=script.address(rng))
                partner = copy_of(rng, copy, 44 * int(rng.integers(-1, 2)))
                copy_sent = script.send(side, copy, random_words(rng, copy.length),
                                        ghost=script.bad and len(trials) % 4 == 2)
                script.advance(delay)
                partner_sent = script.send(1 - side, partner, random_words(rng, partner.length),
                                           ghost=script.bad and len(trials) % 4 == 0)
                script.advance(window + 150 + int(rng.integers(0, SCAN)))
                trials.append((window, margin, copy_sent, partner_sent))

    def outcome(run, copy, partner):
        if combined(run, copy, partner) is not None:
            return "combined"
        if alone(run, copy) is not None and alone(run, partner) is not None:
            return "singles"
        return None

    def one_or_two(run):
        wrong = [(w, m, copy.side) for w, m, copy, partner in trials
                 if outcome(run, copy, partner) is None]
        return not wrong, "window, margin, copy side %s" % wrong[:6]

    def early_partner(run):
        wrong = []
        for w, m, copy, partner in trials:
            if m < 0:
                cycle = combined(run, copy, partner)
                if cycle is None or cycle != partner.cycle + SINGLE_LATENCY:
                    wrong.append((w, m, copy.side, cycle))
        return not wrong, "window, margin, copy side, out %s" % wrong[:6]

    # A copy expired after its partner's FIFO write was taken from a non-empty
    # input, so it must have left no later than that write.
    def held_copy(run):
        wrong = []
        for w, m, copy, partner in trials:
            cycle = alone(run, copy)
            if cycle is None or combined(run, copy, partner) is not None:
                continue
            if partner.cycle is None or cycle - LEAVE > partner.cycle + STAGES:
                wrong.append((w, m, copy.side, cycle - LEAVE - (partner.cycle or 0) - STAGES))
        return not wrong, "window, margin, copy side, clocks after the write %s" % wrong[:6]

    def copy_exit(run):
        wrong = []
        for w, m, copy, partner in trials:
            if combined(run, copy, partner) is not None:
                continue
            cycle = alone(run, copy)
            if cycle is None:
                wrong.append((w, m, copy.side, None))
                continue
            entry = copy.cycle + ACTED
            if not entry + w + LEAVE <= cycle <= entry + w + SCAN + LEAVE:
                wrong.append((w, m, copy.side, cycle - entry - LEAVE))
        return not wrong, "window, margin, copy side, clocks pending %s" % wrong[:6]

    def late_partner(run):
        wrong = []
        for w, m, copy, partner in trials:
            if m <= SCAN:
                continue
            cycle = alone(run, partner)
            entry = None if partner.cycle is None else partner.cycle + ACTED
            if alone(run, copy) is None or cycle is None \
                    or not entry + w + LEAVE <= cycle <= entry + w + SCAN + LEAVE:
                wrong.append((w, m, copy.side, cycle))
        return not wrong, "window, margin, copy side, partner out %s" % wrong[:6]

    def counters(run):
        joined = sum(1 for _, _, copy, partner in trials
                     if combined(run, copy, partner) is not None)
        want = dict(matched=joined, single=2 * (len(trials) - joined), queue=0, input=0)
        got = {name: run.counters[name] for name in want}
        return got == want, "rtl %s stimulus %s" % (got, want)

    script.rule("one combined descriptor or two singles per pair", one_or_two)
    script.rule("partner taken before the window passes is combined at once", early_partner)
    script.rule("copy passed alone only before its partner's FIFO write", held_copy)
    script.rule("copy passed alone between WINDOW and WINDOW + 44 after entry", copy_exit)
    script.rule("partner after WINDOW + 44 passed alone after its own WINDOW", late_partner)
    script.rule("counters from the outcomes", counters)


SCENES = [("copies", scene_copies), ("singles", scene_singles), ("absent", scene_absent),
          ("burst", scene_burst), ("full", scene_full), ("short", scene_short),
          ("skew_5", scene_skew_5), ("skew_20", scene_skew_20), ("skew_44", scene_skew_44),
          ("same_bin_young", scene_same_bin_young), ("same_bin_old", scene_same_bin_old),
          ("expiry_bound", scene_expiry_bound), ("window_write", scene_window_write),
          ("partner_near_expiry", scene_partner_near_expiry)]


# ----------------------------------------------------------------------------
# Run and compare
# ----------------------------------------------------------------------------
def build(rtl, directory):
    os.makedirs(directory, exist_ok=True)
    cmd = ["verilator", "--binary", "--timing", "-O2", "-j", "3", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--top-module", "tb_combiner", "-Mdir", directory, "-o", "tb_combiner"]
    cmd += [rtl if s == RTL else os.path.join(ROOT, s) for s in SOURCES]
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("verilator build failed")


class Run:
    """What the testbench logged for one scene."""

    def __init__(self):
        self.descs = []
        self.times = []
        self.words = []
        self.registers = []
        self.inputs = ([], [])
        self.counters = {}

    def outputs(self, aa):
        return [(d, t) for d, t in zip(self.descs, self.times) if d.aa == aa]


def run_rtl(directory, name, text):
    stim = os.path.join(directory, name + ".stim")
    log = os.path.join(directory, name + ".log")
    with open(stim, "w") as out:
        out.write(text)
    result = subprocess.run([os.path.join(directory, "tb_combiner"), "+stim=" + stim,
                             "+out=" + log], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise RuntimeError("simulation failed: " + result.stdout[-2000:] + result.stderr[-2000:])
    run, ended = Run(), False
    current = []
    with open(log) as lines:
        for line in lines:
            parts = line.split()
            if parts[0] == "O":
                v = parts[1:]
                run.descs.append(front.Packet(
                    rx=int(v[0]), bin=int(v[1]), chan=int(v[2]), aa=int(v[3], 16),
                    aa_adv=int(v[4]), table_hit=int(v[5]), table_slot=int(v[6]),
                    ts=int(v[7], 16), header=int(v[8], 16), length=int(v[9]),
                    crc=int(v[10], 16), crc_ok=int(v[11]), rssi=int(v[12]),
                    rx_seen=int(v[13]), rssi_a=int(v[14]), rssi_b=int(v[15])))
                run.times.append(int(v[16]))
            elif parts[0] == "I":
                run.inputs[int(parts[1])].append((int(parts[2]), int(parts[3], 16),
                                                  int(parts[4])))
            elif parts[0] == "Y":
                current.append(int(parts[1], 16))
                if parts[2] == "1":
                    run.words.append(current)
                    current = []
            elif parts[0] == "R":
                run.registers.append(int(parts[3], 16))
            elif parts[0] == "E":
                ended = True
    if not ended:
        raise RuntimeError("simulation log ends early")
    run.registers = run.registers[-len(COUNTERS):]
    run.counters = dict(zip(("matched", "single", "queue", "input", "absent"), run.registers))
    return run


def attach_cycles(sent, run):
    """Give each sent descriptor its input clock; False when the log disagrees."""
    for side in range(2):
        mine = [s for s in sent if s.side == side and not s.ghost]
        if len(mine) != len(run.inputs[side]):
            return False
        for s, (b, ts, cycle) in zip(mine, run.inputs[side]):
            if (b, ts) != (s.pkt.bin, s.pkt.ts):
                return False
            s.cycle = cycle
    return True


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
    parser.add_argument("--rtl", default=os.environ.get("COMBINER_RTL"),
                        help="combiner source to test in place of " + RTL)
    parser.add_argument("--scene", action="append", choices=[n for n, _ in SCENES],
                        help="run only this scene (repeatable)")
    args = parser.parse_args()

    # another source builds apart, so the project's build stays as it was
    rtl = os.path.abspath(args.rtl) if args.rtl else os.path.join(ROOT, RTL)
    directory = os.path.join(ROOT, "build", "front", "tb_combiner")
    if args.rtl:
        directory += "_" + os.path.splitext(os.path.basename(rtl))[0]
    directory = os.environ.get("COMBINER_TB_OUT", directory)
    build(rtl, directory)

    checks = Checks()
    for index, (name, scene) in enumerate(SCENES):
        if args.scene and name not in args.scene:
            continue
        rng = np.random.default_rng(100 + index)
        script = Script(args.bad)
        scene(rng, script)
        text = script.finish()
        expected = script.expected
        if args.bad:
            expected = expected[::-1] + [front.Packet()]
        run = run_rtl(directory, name, text)
        descs, words, registers = run.descs, run.words, run.registers

        def payload_of(p):
            return script.payload.get((p.rx, p.ts, p.bin))

        if script.drops:
            # outputs must be a prefix-ordered subsequence of the model output
            position, ok = 0, True
            for r in descs:
                while position < len(expected) and same(expected[position], r):
                    position += 1
                if position == len(expected):
                    ok = False
                    break
                position += 1
            checks.check("%s: delivered packets follow the model order" % name, ok)
            checks.check("%s: drops counted" % name,
                         len(descs) + registers[2] == len(expected) and registers[2] > 0,
                         "delivered %d dropped %d model %d" % (len(descs), registers[2],
                                                               len(expected)))
            if name == "full":
                checks.check("full: inputs never refused", registers[3] == 0,
                             "input drops %d" % registers[3])
            checks.check("%s: payload per packet" % name, len(words) == len(descs) and all(
                w == payload_of(d) for w, d in zip(words, descs)))
        else:
            checks.check("%s: descriptor count" % name, len(expected) == len(descs),
                         "model %d rtl %d" % (len(expected), len(descs)))
            bad = [(k, same(m, r)) for k, (m, r) in enumerate(zip(expected, descs))
                   if same(m, r)]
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

        if script.rules:
            logged = attach_cycles(script.sent, run)
            missing = sum(1 for s in script.sent if s.ghost)
            checks.check("%s: every descriptor of the scene reached the input" % name,
                         logged and not missing, "not sent %d" % missing)
            for label, rule in script.rules:
                ok, detail = rule(run) if logged else (False, "no input clocks")
                checks.check("%s: %s" % (name, label), ok, detail)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
