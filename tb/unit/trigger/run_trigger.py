#!/usr/bin/env python3
# ============================================================================
# run_trigger.py
# Trigger unit test against the reference model
# ============================================================================

import argparse
import os
import subprocess
import sys
from types import SimpleNamespace

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import records, regs  # noqa: E402
from model.trigger import Trigger, SAMPLES_PER_US  # noqa: E402

BUILD = os.path.join(ROOT, "build", "trigger", "tb_trigger")
SOURCES = ["rtl/pkg/hb_pkg.sv", "rtl/pkg/hb_regs_pkg.sv", "rtl/trigger/trigger_rule.sv",
           "rtl/trigger/trigger.sv", "rtl/shell/record_builder.sv",
           "tb/unit/trigger/tb_trigger.sv"]

BASE = regs.BASE_TRIGGER
CONTROL = regs.TRIG_CTRL
STATUS = BASE + 0x04
PRE_TIME = regs.TRIG_PRE_TIME
POST_TIME = regs.TRIG_POST_TIME
DISCARDED = BASE + 0x10
GATE, ARM, REARM = regs.TRIG_GATE, regs.TRIG_ARM, regs.TRIG_REARM
REG_ACK_CYCLES = 8
SHELL_TYPES = {records.REC_GAP_START, records.REC_GAP_END, records.REC_SLIP,
               records.REC_RX_PRESENCE}
MODES = {"idle": 0, "armed": 1, "post": 2}
HELD_ITEMS = 1024


def rule_address(index, offset):
    return regs.TRIG_RULE + regs.TRIG_RULE_SPAN * index + offset


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Script:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.items = {}
        self.shell = []
        self.reads = []
        self.next_ts = 0x10_0000_0000
        self.expect_trigger = 0

    def stamp(self):
        self.next_ts += int(self.rng.integers(1000, 5000))
        return self.next_ts

    def packet(self, aa=None, chan=None, direction=None, crc_ok=None, length=None,
               payload=None):
        rng = self.rng
        if payload is not None:
            length = len(payload)
        length = int(rng.integers(0, 60)) if length is None else length
        payload = bytes(rng.integers(0, 256, length, dtype=np.uint8)) if payload is None \
            else bytes(payload)
        header = int(rng.integers(0, 256)) | (length << 8)
        crc = int(rng.integers(0, 1 << 24))
        pdu = header.to_bytes(2, "little") + payload + crc.to_bytes(3, "little")
        seen = int(rng.integers(1, 4))
        p = SimpleNamespace(
            ts=self.stamp(), aa=int(rng.integers(0, 1 << 32)) if aa is None else aa,
            chan=int(rng.integers(0, 40)) if chan is None else chan,
            dir=int(rng.integers(0, 3)) if direction is None else direction,
            crc_ok=int(rng.integers(0, 2)) if crc_ok is None else crc_ok,
            aa_adv=int(rng.integers(0, 2)), slot=int(rng.integers(0, 128)),
            event_counter=int(rng.integers(0, 1 << 16)), flags=int(rng.integers(0, 256)),
            rx=int(rng.integers(0, 2)), rx_seen=seen, rssi_a=int(rng.integers(0, 256)),
            rssi_b=int(rng.integers(0, 256)), bin=int(rng.integers(2, 42)),
            table_hit=int(rng.integers(0, 2)), header=header, length=length, crc=crc,
            table_slot=int(rng.integers(0, 128)), rssi=int(rng.integers(0, 256)), pdu=pdu)
        words = records.pack_bytes(pdu)
        fields = [p.aa, p.chan, p.dir, p.crc_ok, p.aa_adv, p.slot, p.event_counter, p.flags,
                  p.rx, p.rx_seen, p.rssi_a, p.rssi_b, p.bin, p.table_hit, p.header,
                  p.length, p.crc, p.table_slot, p.rssi, len(words)]
        self.lines.append("P %x " % p.ts + " ".join("%x" % f for f in fields) + " "
                          + " ".join("%08x" % w for w in words))
        self.items[p.ts] = ("packet", p)
        return p

    def record(self, kind=None, body_words=None):
        rng = self.rng
        kind = kind if kind is not None else int(rng.choice(
            [records.REC_CONN_CREATE, records.REC_CONN_RELEASE, records.REC_TABLE_FULL,
             records.REC_PHY_LEFT, records.REC_L2CAP_FRAG]))
        size = {records.REC_CONN_CREATE: 7, records.REC_CONN_RELEASE: 2,
                records.REC_TABLE_FULL: 2, records.REC_PHY_LEFT: 3}.get(kind)
        if body_words is not None:
            size = body_words
        elif size is None:
            size = int(rng.integers(3, 120))
        body = [int(x) for x in rng.integers(0, 1 << 32, size)]
        ts = self.stamp()
        words = records.Record(kind, ts, body, "", 0).words
        self.lines.append("R %d " % len(words) + " ".join("%08x" % w for w in words))
        self.items[ts] = ("record", (kind, ts, body))
        return ts

    def shell_record(self):
        kind = int(self.rng.choice([records.REC_GAP_START, records.REC_RX_PRESENCE]))
        words = records.Record(kind, self.stamp(), [int(self.rng.integers(0, 1 << 32))],
                               "", 0).words
        self.lines.append("H %d " % len(words) + " ".join("%08x" % w for w in words))
        self.shell.append(words)

    def mixed(self, count, gap=(0, 300), shell=0.1, packet=0.6):
        for _ in range(count):
            if self.rng.random() < packet:
                self.packet()
            else:
                self.record()
            if self.rng.random() < shell:
                self.shell_record()
            self.wait(int(self.rng.integers(*gap)))

    def wait(self, cycles):
        if cycles > 0:
            self.lines.append("N %d" % cycles)

    def quiet(self):
        self.lines.append("I")

    def write(self, address, data):
        self.lines.append("G %04x %08x" % (address, data))

    def read(self, address, check=None):
        self.lines.append("A %04x" % address)
        self.reads.append(check)

    def rule(self, index, control=1, aa=0, aa_mask=0, data=0, data_mask=0,
             channels=(1 << 40) - 1):
        for offset, value in ((0x04, aa), (0x08, aa_mask), (0x0C, data), (0x10, data_mask),
                              (0x14, channels & 0xFFFFFFFF), (0x18, channels >> 32),
                              (0x00, control)):
            self.write(rule_address(index, offset), value)

    def text(self):
        self.lines.append("S 0")
        self.lines.append("Z")
        return "\n".join(self.lines) + "\n"


def rule_control(crc=0, chain=0, direction=0, offset=0, count=1, enable=1):
    return enable | (crc << 1) | (chain << 2) | (direction << 4) | (offset << 8) | (count << 16)


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
def scene_gate_disabled(s):
    """Reset state: every item passes in order, with stalls on both sides."""
    s.lines.append("U 1")
    s.lines.append("S 1")
    s.mixed(80, gap=(0, 60))
    s.quiet()
    s.lines.append("S 0")
    s.mixed(20, gap=(0, 3))
    s.read(STATUS)


def scene_idle_records(s):
    """Gate on, never armed: items are discarded and counted, shell records pass."""
    s.write(CONTROL, GATE)
    s.mixed(40, gap=(0, 200), shell=0.5)
    s.quiet()
    s.read(DISCARDED)
    s.read(STATUS)


def scene_fire(s):
    """Armed: held until a match, TRIGGER, release, post time, then idle."""
    target = 0x5A5A0001
    s.write(POST_TIME, 20)
    s.rule(0, rule_control(), aa=target, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM)
    s.mixed(15, gap=(50, 200))
    s.packet(aa=target)
    s.expect_trigger += 1
    s.mixed(10, gap=(20, 100))
    s.quiet()
    s.read(STATUS)
    s.wait(20 * SAMPLES_PER_US)
    s.mixed(10, gap=(20, 100))
    s.quiet()
    s.read(STATUS)
    s.read(DISCARDED)


def scene_pre_time(s):
    """Items older than PRE_TIME leave from the head, also while nothing arrives."""
    target = 0x00C0FFEE
    s.write(PRE_TIME, 8)
    s.rule(1, rule_control(crc=1), aa=target, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM)
    s.mixed(30, gap=(40, 400), packet=0.7)
    s.quiet()
    s.wait(12 * SAMPLES_PER_US)
    s.read(STATUS)
    s.read(DISCARDED)
    s.mixed(12, gap=(40, 300))
    s.packet(aa=target, crc_ok=0)
    s.mixed(6, gap=(40, 300))
    s.packet(aa=target, crc_ok=1)
    s.expect_trigger += 1
    s.quiet()


def scene_overflow(s):
    """More than 3,072 words held: the oldest go and the overflow bit is set."""
    target = 0x11223344
    s.rule(2, rule_control(direction=2), aa=target, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM)
    for k in range(90):
        if k % 5 == 4:
            s.record(records.REC_L2CAP_FRAG, body_words=int(s.rng.integers(20, 120)))
        else:
            s.packet(length=int(s.rng.integers(120, 256)))
        s.wait(int(s.rng.integers(0, 40)))
    s.quiet()
    s.read(STATUS)
    # short records bring the count to the limit in small steps
    for k in range(24):
        s.record(records.REC_CONN_RELEASE)
        if k % 6 == 5:
            s.quiet()
            s.read(STATUS)
    s.packet(aa=target, direction=1)
    s.packet(aa=target, direction=2)
    s.expect_trigger += 1
    s.quiet()
    s.read(STATUS)


def scene_chain(s):
    """Counts, chaining, data window past the PDU, direction, channel set."""
    aa = 0xA0A0A0A0
    s.write(POST_TIME, 5)
    s.write(PRE_TIME, 100_000)
    # rule 0 fires on its third match; rule 1 is chained to it and needs PDU
    # bytes 2..3 to be 7, 8 with a zero byte past the end of a 3-byte payload
    s.rule(0, rule_control(count=3), aa=aa, aa_mask=0xFFFFFFFF)
    s.rule(1, rule_control(chain=1, offset=2), aa=aa, aa_mask=0xFFFF0000,
           data=0x00090807, data_mask=0xFFFFFFFF)
    # rule 3 is chained to rule 2, which is off, so it never counts
    s.rule(3, rule_control(chain=1), aa=aa, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM)
    for _ in range(2):
        s.packet(aa=aa, payload=[7, 8, 9])
        s.mixed(3, gap=(30, 100))
    s.packet(aa=aa, payload=[7, 8, 9])
    s.expect_trigger += 1
    s.quiet()
    s.wait(6 * SAMPLES_PER_US)

    # a chain over packets: rule 1 counts only after rule 0 has fired on an
    # earlier packet, and the gate fires on rule 1, the end of the chain
    other = 0xB0B0B0B0
    s.rule(3, rule_control(enable=0))
    s.rule(0, rule_control(count=1), aa=aa, aa_mask=0xFFFFFFFF)
    s.rule(1, rule_control(chain=1), aa=other, aa_mask=0xFFFFFFFF, data=0, data_mask=0)
    s.write(CONTROL, GATE | ARM)
    s.packet(aa=other, payload=[1, 2])
    s.packet(aa=aa, payload=[3, 4])
    s.mixed(2, gap=(30, 100))
    s.packet(aa=other, payload=[5, 6])
    s.expect_trigger += 1
    s.quiet()
    s.wait(6 * SAMPLES_PER_US)

    # channel set and direction: only channel 5 from the peripheral counts
    s.rule(0, rule_control(enable=0))
    s.rule(1, rule_control(enable=0))
    s.rule(3, rule_control(enable=0))
    s.rule(2, rule_control(direction=2, count=2, offset=40), aa=aa, aa_mask=0xFFFFFFFF,
           data=0, data_mask=0xFFFFFFFF, channels=1 << 5)
    s.write(CONTROL, GATE | ARM)
    s.packet(aa=aa, chan=6, direction=2, length=10)
    s.packet(aa=aa, chan=5, direction=1, length=10)
    s.packet(aa=aa, chan=5, direction=2, length=10)
    s.packet(aa=aa, chan=5, direction=2, length=50)
    s.packet(aa=aa, chan=5, direction=2, length=10)
    s.expect_trigger += 1
    s.quiet()


def scene_rearm(s):
    """Re-arm after each post time; the counts start again each time."""
    aa = 0x0BADF00D
    s.write(POST_TIME, 3)
    s.write(PRE_TIME, 50)
    s.rule(0, rule_control(count=2), aa=aa, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM | REARM)
    for _ in range(4):
        s.mixed(4, gap=(30, 100))
        s.packet(aa=aa)
        s.mixed(2, gap=(30, 100))
        s.packet(aa=aa)
        s.expect_trigger += 1
        s.mixed(3, gap=(30, 100))
        s.wait(4 * SAMPLES_PER_US)
    s.quiet()
    s.read(STATUS)


def scene_stalled(s):
    """Two firings and head discards while the builder takes nothing."""
    aa = 0x5747_1100
    s.write(PRE_TIME, 2)
    s.write(POST_TIME, 1)
    s.rule(0, rule_control(), aa=aa, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM | REARM)
    s.lines.append("S 2")
    s.mixed(3, gap=(50, 100), shell=0)
    s.packet(aa=aa)
    s.expect_trigger += 1
    s.wait(150)
    s.mixed(5, gap=(200, 300), shell=0)
    s.packet(aa=aa)
    s.expect_trigger += 1
    s.mixed(2, gap=(20, 50), shell=0)
    s.wait(3000)
    s.lines.append("S 0")
    s.quiet()


def scene_segments_full(s):
    """Release and skip segments pile up behind a TRIGGER the builder cannot take."""
    aa = 0x5E6F_0011
    s.write(PRE_TIME, 2)
    s.write(POST_TIME, 1)
    s.rule(0, rule_control(), aa=aa, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM | REARM)
    s.lines.append("S 2")
    s.mixed(2, gap=(50, 100), shell=0)
    s.packet(aa=aa)
    s.expect_trigger += 1
    s.wait(150)
    for _ in range(2):
        s.mixed(4, gap=(200, 300), shell=0)
        s.packet()
        s.wait(40)
        s.write(CONTROL, 0)
        s.write(CONTROL, GATE | ARM | REARM)
    s.mixed(3, gap=(200, 300), shell=0)
    s.wait(2000)
    s.lines.append("S 0")
    s.quiet()


def scene_gate_toggle(s):
    """Clearing the gate releases held items in order, without a TRIGGER."""
    s.rule(0, rule_control(), aa=1, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM)
    s.mixed(12, gap=(20, 100))
    s.quiet()
    s.write(CONTROL, 0)
    s.mixed(8, gap=(20, 100))
    s.quiet()
    s.write(CONTROL, GATE | ARM)
    s.mixed(5, gap=(20, 100))
    s.packet(aa=1)
    s.expect_trigger += 1
    s.quiet()


def scene_item_limit(s):
    """Header-only records fill the held-item queue before the word limit."""
    target = 0x4C494D54
    s.rule(0, rule_control(), aa=target, aa_mask=0xFFFFFFFF)
    s.write(CONTROL, GATE | ARM)
    for _ in range(1040):
        s.record(records.REC_TABLE_FULL, body_words=0)
    s.quiet()
    s.read(STATUS)
    s.read(DISCARDED)
    s.packet(aa=target, length=4)
    s.expect_trigger += 1
    s.quiet()


def scene_time_jump(s):
    """A timestamp step far beyond PRE_TIME expires every held item."""
    target = 0x7E57_0000
    s.write(PRE_TIME, 0xFFFFFFFF)
    s.rule(0, rule_control(), aa=target, aa_mask=0xFFFF0000)
    s.write(CONTROL, GATE | ARM)
    s.mixed(10, gap=(20, 100))
    s.quiet()
    s.lines.append("T %x" % (1 << 40))
    s.mixed(4, gap=(20, 100))
    s.quiet()
    s.lines.append("T %x" % ((1 << 41) + 12345))
    s.mixed(3, gap=(20, 100))
    s.packet(aa=target | 0x55)
    s.expect_trigger += 1
    s.quiet()


def scene_reset(s):
    """Reset in mid-traffic, then an access in the first cycle after it."""
    s.write(CONTROL, GATE | ARM)
    s.mixed(8, gap=(0, 20))
    s.wait(300)
    s.lines.append("X 5")
    s.read(STATUS)
    s.mixed(20, gap=(0, 50))
    s.quiet()
    s.read(DISCARDED)


def scene_registers(s):
    """Write-only reads, read-only writes, unlisted addresses, foreign block."""
    s.write(PRE_TIME, 1234)
    s.read(PRE_TIME, (1, 0, 0))
    s.read(CONTROL, (1, 0, 0))
    s.read(rule_address(3, 0x18), (1, 0, 0))
    s.write(STATUS, 5)
    s.write(DISCARDED, 5)
    s.read(BASE + 0x14, (1, 1, None))
    s.read(rule_address(1, 0x1C), (1, 1, None))
    s.read(BASE + 0xC0, (1, 1, None))
    s.read(BASE + 0x3C, (1, 1, None))
    s.read(0x1700, (0, 0, 0))
    s.read(STATUS)


def scene_post_write(s):
    """A POST_TIME write during the post time shortens or lengthens it."""
    s.write(PRE_TIME, 100)
    s.write(POST_TIME, 1000)
    s.rule(0, rule_control(), aa=0, aa_mask=0)
    s.write(CONTROL, GATE | ARM)
    s.packet()
    s.expect_trigger += 1
    s.quiet()
    s.write(POST_TIME, 1)
    s.wait(240)
    s.record(records.REC_CONN_RELEASE)
    s.quiet()
    s.read(STATUS, (1, 0, MODES["idle"]))
    s.read(DISCARDED, (1, 0, 1))

    # 88 samples at the firing, 880 from the write on
    s.write(CONTROL, GATE | ARM)
    s.packet()
    s.expect_trigger += 1
    s.quiet()
    s.write(POST_TIME, 10)
    s.wait(240)
    s.record(records.REC_CONN_RELEASE)
    s.quiet()
    s.read(STATUS, (1, 0, MODES["post"]))
    s.read(DISCARDED, (1, 0, 0))


SCENES = [("gate_disabled", scene_gate_disabled), ("idle_records", scene_idle_records),
          ("fire", scene_fire), ("pre_time", scene_pre_time), ("overflow", scene_overflow),
          ("chain", scene_chain), ("rearm", scene_rearm), ("stalled", scene_stalled),
          ("segments_full", scene_segments_full),
          ("gate_toggle", scene_gate_toggle), ("item_limit", scene_item_limit),
          ("time_jump", scene_time_jump), ("reset", scene_reset), ("registers", scene_registers),
          ("post_write", scene_post_write)]


# ----------------------------------------------------------------------------
# Reference: the model fed in the order and at the times the RTL completed
# ----------------------------------------------------------------------------
class Reference:
    """The model, with the RTL's rules for host writes, continuous expiry and
    the held-item limit applied around it."""

    def __init__(self):
        self.model = Trigger(None)
        self.writes = []
        self.out = []

    def trim(self, now):
        """Held items past PRE_TIME leave as time passes, as the RTL does."""
        m = self.model
        if not (m.gate and m.state == "armed"):
            return
        while m.buffer and m.buffer[0].emit < now - m.pre:
            m.words -= len(m.buffer.popleft().words)
            m.discarded += 1

    def write(self, address, data, now):
        m = self.model
        self.trim(now)
        self.writes.append((0, regs.HOST_WRITE, address, data))
        config = regs.decode_trigger(self.writes)
        m.pre = config["pre"] * SAMPLES_PER_US
        m.post = config["post"] * SAMPLES_PER_US
        m.rearm = config["rearm"]
        m.rules = config["rules"]
        for rule in m.rules:
            m.matches.setdefault(rule["index"], 0)
            m.rule_fired.setdefault(rule["index"], False)
        if address == CONTROL:
            gate = bool(data & GATE)
            if not gate and m.buffer:
                self.out += list(m.buffer)
                m.buffer.clear()
                m.words = 0
            m.gate = gate
            if data & ARM:
                m.state = "armed"
                m.matches = {index: 0 for index in m.matches}
                m.rule_fired = {index: False for index in m.rule_fired}
                m.full = False

    def offer(self, item, emit):
        kind, content = item
        m = self.model
        armed = m.state == "armed" or (m.state == "post" and emit > m.fire_time + m.post and m.rearm)
        if m.gate and armed and len(m.buffer) == HELD_ITEMS:
            m.words -= len(m.buffer.popleft().words)
            m.discarded += 1
            m.full = True
        if kind == "packet":
            record = records.packet(content, content.pdu, emit)
            self.out += self.model.offer(record, content)
        else:
            rec_type, ts, body = content
            self.out += self.model.offer(records.Record(rec_type, ts, body, "", emit))

    def status(self, now):
        m = self.model
        self.trim(now)
        return MODES[m.state] | ((1 if m.full else 0) << 8) | (m.words << 16)


# ----------------------------------------------------------------------------
# Run and compare
# ----------------------------------------------------------------------------
def build(sources):
    os.makedirs(BUILD, exist_ok=True)
    cmd = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--top-module", "tb_trigger", "-Mdir", BUILD, "-o", "tb_trigger"]
    cmd += sources
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("verilator build failed")


def run_rtl(name, text):
    stim = os.path.join(BUILD, name + ".stim")
    log = os.path.join(BUILD, name + ".log")
    with open(stim, "w") as out:
        out.write(text)
    result = subprocess.run([os.path.join(BUILD, "tb_trigger"), "+stim=" + stim, "+out=" + log],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise RuntimeError("simulation failed: " + result.stdout[-2000:] + result.stderr[-2000:])
    with open(log) as lines:
        events = [line.split() for line in lines if line.strip()]
    if not events or events[-1][0] != "E":
        raise RuntimeError("simulation log ends early")
    return events


def frame(words):
    out, current = [], []
    for word in words:
        current.append(word)
        if len(current) == max(3, current[0] & 0xFFFF):
            out.append(current)
            current = []
    return out, current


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


def first_difference(expected, actual):
    for k, (e, a) in enumerate(zip(expected, actual)):
        if e != a:
            return "record %d: model %s rtl %s" % (k, [hex(w) for w in e[:6]],
                                                   [hex(w) for w in a[:6]])
    return "model %d records, rtl %d" % (len(expected), len(actual))


def compare(name, script, events, checks, bad):
    epochs = [{"reference": Reference(), "words": [], "reads": []}]
    violations = []
    descriptors = []
    completions = 0
    for event in events:
        key = event[0]
        epoch = epochs[-1]
        reference = epoch["reference"]
        if key == "C":
            completions += 1
            item = script.items[int(event[1], 16)]
            reference.offer(item, int(event[2], 16))
        elif key == "W":
            reference.write(int(event[1], 16), int(event[2], 16), int(event[3], 16))
        elif key == "K":
            address, write, acked, waited, err, rdata, now = event[1:]
            address = int(address, 16)
            status = reference.status(int(now, 16))
            discarded = reference.model.discarded & 0xFFFFFFFF
            epoch["reads"].append((address, int(write), int(acked), int(waited), int(err),
                                   int(rdata, 16), status, discarded))
        elif key == "B":
            epoch["words"].append(int(event[1], 16))
        elif key == "D":
            descriptors.append([int(v, 16) for v in event[1:]])
        elif key == "V":
            violations.append(" ".join(event[1:]))
        elif key == "X":
            epochs.append({"reference": Reference(), "words": [], "reads": []})

    checks.check("%s: one item at a time, nothing taken in reset" % name, not violations,
                 "; ".join(violations[:3]))
    checks.check("%s: every item completed" % name, completions == len(script.items)
                 or name == "reset", "%d of %d" % (completions, len(script.items)))

    # the epoch before a reset is cut short, so only the last one is compared
    epoch = epochs[-1]
    framed, rest = frame(epoch["words"])
    core = [r for r in framed if (r[0] >> 24) not in SHELL_TYPES]
    shell = [r for r in framed if (r[0] >> 24) in SHELL_TYPES]
    expected = [r.words for r in epoch["reference"].out]
    if bad:
        expected = expected[1:] + [[0x20000006, 0, 0, 0, 0, 0]]
    checks.check("%s: record stream matches the model" % name, core == expected and not rest,
                 first_difference(expected, core))
    triggers = sum(1 for r in core if r[0] >> 24 == records.REC_TRIGGER)
    checks.check("%s: TRIGGER records" % name, triggers == script.expect_trigger,
                 "rtl %d, scene %d" % (triggers, script.expect_trigger))
    if len(epochs) == 1:
        checks.check("%s: shell records pass" % name, shell == script.shell,
                     "rtl %d, sent %d" % (len(shell), len(script.shell)))

    # descriptor fields the builder does not use are kept or zeroed as stated
    packets = [script.items[d[0]][1] for d in descriptors if d[0] in script.items]
    kept = all(d[1] == p.header and d[2] == p.bin and d[3] == p.table_hit and d[4:] == [0, 0, 0]
               for d, p in zip(descriptors, packets))
    checks.check("%s: descriptor fields" % name, kept and len(packets) == len(descriptors))

    reads = [r for e in epochs for r in e["reads"]]
    checks_of_reads = script.reads[:]
    problems = []
    for k, (address, write, acked, waited, err, rdata, status, discarded) in enumerate(reads):
        if acked and not 1 <= waited <= REG_ACK_CYCLES:
            problems.append("%04x acked after %d" % (address, waited))
        if write:
            expect_err = address in (STATUS, DISCARDED)
            if not acked or err != expect_err:
                problems.append("write %04x ack %d err %d" % (address, acked, err))
            continue
        check = checks_of_reads.pop(0) if checks_of_reads else None
        if address == STATUS and check is None:
            want = (1, 0, status)
        elif address == DISCARDED and check is None:
            want = (1, 0, discarded)
        else:
            want = check
        if want is None:
            continue
        got = (acked, err if acked else 0, rdata if acked and want[2] is not None else 0)
        want = (want[0], want[1], want[2] if want[2] is not None else 0)
        if got != want:
            problems.append("read %04x got %s want %s" % (address, got, want))
    checks.check("%s: registers" % name, not problems, "; ".join(problems[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="perturb the model side so that the stream checks must fail")
    parser.add_argument("--trigger", default="rtl/trigger/trigger.sv",
                        help="trigger source to test, for planted faults")
    parser.add_argument("scenes", nargs="*")
    args = parser.parse_args()

    sources = [os.path.join(ROOT, s) for s in SOURCES]
    sources[3] = os.path.abspath(args.trigger) if os.path.isabs(args.trigger) \
        else os.path.join(ROOT, args.trigger)
    build(sources)
    checks = Checks()
    for index, (name, scene) in enumerate(SCENES):
        if args.scenes and name not in args.scenes:
            continue
        script = Script(np.random.default_rng(400 + index))
        scene(script)
        try:
            events = run_rtl(name, script.text())
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            checks.check("%s: simulation" % name, False, str(error)[:400])
            continue
        compare(name, script, events, checks, args.bad)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
