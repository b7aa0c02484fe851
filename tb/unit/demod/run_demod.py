#!/usr/bin/env python3
# ============================================================================
# run_demod.py
# Demodulator unit test against the bit-exact model
# ============================================================================

import argparse
import math
import os
import subprocess
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import front  # noqa: E402

BUILD = os.path.join(ROOT, "build", "front", "tb_demod")
SOURCES = ["rtl/pkg/hb_pkg.sv", "rtl/pkg/hb_regs_pkg.sv", "rtl/front/addr_table.sv",
           "rtl/front/demod.sv", "tb/unit/demod/tb_demod.sv"]
NOISE_SIGMA = 200.0
DEMOD_BASE = 0x1100
SAMPLES_PER_FRAME = 44


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
@dataclass
class Burst:
    bin: int
    start: int                   # frame of the first preamble sample
    aa: int
    pdu: bytes
    crc_init: int
    snr_db: float
    offset_hz: float = 0.0
    scale_from: int = -1         # copy of another burst, attenuated
    attenuation_db: float = 0.0
    corrupt: bool = False
    sample_phase: int = -1       # start within the frame in ADC samples, random if negative


@dataclass
class Scene:
    name: str
    frames: int
    bursts: list
    seed: int = 1
    noise: float = NOISE_SIGMA
    table: list = field(default_factory=list)      # (aa, slot, crc_init)
    flush_at: list = field(default_factory=list)   # frame indices
    registers: list = field(default_factory=list)  # (write, offset, value)


def adv_pdu(rng, length):
    header = bytes([0x40 | int(rng.integers(0, 7)), length])
    return header + bytes(rng.integers(0, 256, length, dtype=np.uint8))


def data_pdu(rng, length):
    header = bytes([0x02 | int(rng.integers(0, 16)) << 2 & 0x1C, length])
    return header + bytes(rng.integers(0, 256, length, dtype=np.uint8))


def render(scene):
    rng = np.random.default_rng(scene.seed)
    noise = (rng.normal(0, scene.noise, (scene.frames, front.BINS))
             + 1j * rng.normal(0, scene.noise, (scene.frames, front.BINS)))
    signal = np.zeros_like(noise)
    waves = []
    for burst in scene.bursts:
        if burst.scale_from >= 0:
            wave = waves[burst.scale_from] * 10 ** (-burst.attenuation_db / 20)
            waves.append(wave)
        else:
            chan = front.bin_to_channel(burst.bin)
            bits = front.air_bits(burst.aa, burst.pdu, chan, burst.crc_init)
            if burst.corrupt:
                bits[-5] ^= 1
            amplitude = scene.noise * math.sqrt(2) * 10 ** (burst.snr_db / 20)
            phase0 = float(rng.uniform(0, 2 * math.pi))
            delay = float(rng.uniform(0, 1))
            over = 16
            if burst.sample_phase >= 0:
                delay = burst.sample_phase / SAMPLES_PER_FRAME
                over = SAMPLES_PER_FRAME
            wave = amplitude * front.gfsk_baseband(bits, offset_hz=burst.offset_hz, phase0=phase0,
                                                   delay=delay, over=over)
            waves.append(wave)
        end = min(scene.frames, burst.start + len(wave))
        signal[burst.start:end, burst.bin] += wave[:end - burst.start]
    total = noise + signal
    bins_i = np.clip(np.round(total.real), -32768, 32767).astype(np.int64)
    bins_q = np.clip(np.round(total.imag), -32768, 32767).astype(np.int64)
    return bins_i, bins_q


# ----------------------------------------------------------------------------
# Model and RTL runs
# ----------------------------------------------------------------------------
TS_BASE = 0x0000_0001_FFF0_0000


def run_model(scene, bins_i, bins_q, alias_threshold=None):
    demod = front.Demodulator(rx=0)
    if alias_threshold is not None:
        demod.alias_threshold = alias_threshold
    table_ok = [demod.table_insert(*entry) for entry in scene.table]
    for write, offset, value in scene.registers:
        if write and offset == 0x00:
            demod.alt_threshold = value
        if write and offset == 0x04:
            demod.alias_threshold = value
    packets = []
    for frame in range(scene.frames):
        if frame in scene.flush_at:
            demod.flush()
        packets += demod.process_frame(TS_BASE + 44 * frame, bins_i[frame], bins_q[frame])
    counters = [demod.syncs, demod.packets, demod.crc_errors, demod.alias_rejects]
    return packets, table_ok, counters


def write_stimulus(path, scene, bins_i, bins_q):
    with open(path, "w") as out:
        for entry in scene.table:
            out.write("T 1 %08x %02x %06x\n" % entry)
        for write, offset, value in scene.registers:
            out.write("W %04x %08x\n" % (DEMOD_BASE + offset, value))
        for frame in range(scene.frames):
            if frame in scene.flush_at:
                out.write("F\n")
            ts = TS_BASE + 44 * frame
            for b in range(front.BINS):
                out.write("S %d %d %d %d %x\n" % (b, b == 0, bins_i[frame, b],
                                                  bins_q[frame, b], ts))
        for offset in (0x08, 0x0C, 0x10, 0x14):
            out.write("R %04x\n" % (DEMOD_BASE + offset))


def build():
    os.makedirs(BUILD, exist_ok=True)
    cmd = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--top-module", "tb_demod", "-Mdir", BUILD, "-o", "tb_demod"]
    cmd += [os.path.join(ROOT, s) for s in SOURCES]
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("verilator build failed")


def run_rtl(scene, bins_i, bins_q):
    stim = os.path.join(BUILD, scene.name + ".stim")
    log = os.path.join(BUILD, scene.name + ".log")
    write_stimulus(stim, scene, bins_i, bins_q)
    result = subprocess.run([os.path.join(BUILD, "tb_demod"), "+stim=" + stim, "+out=" + log],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0:
        raise RuntimeError("simulation failed: " + result.stdout[-2000:] + result.stderr[-2000:])
    packets, table_ok, registers, ended = [], [], [], False
    with open(log) as lines:
        for line in lines:
            parts = line.split()
            if parts[0] == "D":
                v = parts[1:]
                packets.append(front.Packet(
                    rx=int(v[0]), bin=int(v[1]), chan=int(v[2]), aa=int(v[3], 16),
                    aa_adv=int(v[4]), table_hit=int(v[5]), table_slot=int(v[6]),
                    ts=int(v[7], 16), header=int(v[8], 16), length=int(v[9]),
                    crc=int(v[10], 16), crc_ok=int(v[11]), rssi=int(v[12])))
                packets[-1].words = []
            elif parts[0] == "P":
                owner = next(p for p in packets if len(p.words) < front_words(p.length))
                owner.words.append(int(parts[2], 16))
            elif parts[0] == "T":
                table_ok.append(bool(int(parts[1])))
            elif parts[0] == "R":
                registers.append(int(parts[3], 16) if parts[2] != "timeout" else None)
            elif parts[0] == "E":
                ended = True
    if not ended:
        raise RuntimeError("simulation log ends early")
    for p in packets:
        data = b"".join(w.to_bytes(4, "little") for w in p.words)
        p.pdu = data[:p.length + 5]
    return packets, table_ok, registers


def front_words(length):
    return (length + 5 + 3) // 4


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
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


def compare(checks, scene, model_pkts, rtl_pkts):
    checks.check("%s: descriptor count" % scene.name, len(model_pkts) == len(rtl_pkts),
                 "model %d rtl %d" % (len(model_pkts), len(rtl_pkts)))
    for k, (m, r) in enumerate(zip(model_pkts, rtl_pkts)):
        bad = [f for f in front.RECEPTION_FIELDS if getattr(m, f) != getattr(r, f)]
        checks.check("%s: packet %d fields" % (scene.name, k), not bad,
                     " ".join("%s model %x rtl %x" % (f, getattr(m, f), getattr(r, f))
                              for f in bad))
        checks.check("%s: packet %d bytes" % (scene.name, k), m.pdu == r.pdu,
                     "model %s rtl %s" % (m.pdu.hex(), r.pdu.hex()))


def sent_ok(checks, scene, model_pkts, expect):
    """The model must have decoded each listed burst as sent."""
    for index in expect:
        burst = scene.bursts[index]
        crc = front.crc24(burst.pdu, burst.crc_init).to_bytes(3, "little")
        hits = [p for p in model_pkts if p.bin == burst.bin and p.aa == burst.aa
                and p.pdu == burst.pdu + crc and p.crc_ok]
        checks.check("%s: burst %d decoded by the model" % (scene.name, index),
                     len(hits) == 1, "bin %d" % burst.bin)


def received(checks, scene, rtl_pkts):
    """Every burst gives one descriptor with a good CRC and its own bytes from the RTL."""
    lost = {}
    for index, burst in enumerate(scene.bursts):
        crc = front.crc24(burst.pdu, burst.crc_init).to_bytes(3, "little")
        first = TS_BASE + SAMPLES_PER_FRAME * burst.start
        last = first + SAMPLES_PER_FRAME * 2 * (len(burst.pdu) + 10) * 8
        heard = [p for p in rtl_pkts if p.bin == burst.bin and first <= p.ts <= last]
        good = [p for p in heard if p.aa == burst.aa and p.table_hit and p.crc_ok
                and p.pdu == burst.pdu + crc]
        phase = (burst.start & 1) * SAMPLES_PER_FRAME + burst.sample_phase
        if len(good) != 1 or len(heard) != 1:
            lost.setdefault(burst.aa, []).append(phase)
        checks.check("%s: burst %d received" % (scene.name, index),
                     len(good) == 1 and len(heard) == 1,
                     "aa %08x channel %d phase %d: %s" % (
                         burst.aa, front.bin_to_channel(burst.bin), phase,
                         " ".join("crc_ok %d length %d ts +%d %s" % (
                             p.crc_ok, p.length, p.ts - first, p.pdu.hex()) for p in heard)
                         or "no descriptor"))
    for aa in sorted({burst.aa for burst in scene.bursts}):
        sent = sum(1 for burst in scene.bursts if burst.aa == aa)
        print("%s: %08x lost %d of %d, phases %s" % (
            scene.name, aa, len(lost.get(aa, [])), sent, sorted(lost.get(aa, []))))


# ----------------------------------------------------------------------------
# Scene list
# ----------------------------------------------------------------------------
def scenes(bad=False):
    """With bad set, each scene gets the input that its own check must catch."""
    rng = np.random.default_rng(7)
    out = []

    # advertising bursts on several bins, SNR and offsets
    bursts = []
    plan = [(2, 30, 0), (14, 20, 40e3), (41, 15, -60e3), (7, 25, 100e3), (20, 18, -120e3),
            (33, 22, 150e3), (26, 12, 20e3), (9, 35, -150e3)]
    for k, (b, snr, offset) in enumerate(plan):
        length = int(rng.integers(6, 38))
        bursts.append(Burst(bin=b, start=30 + 97 * k, aa=front.ADV_AA,
                            pdu=adv_pdu(rng, length), crc_init=front.ADV_CRC_INIT,
                            snr_db=snr, offset_hz=offset))
    out.append((Scene("advertising", frames=2600, bursts=bursts, seed=11), [0, 1, 2, 3, 4, 5, 7]))

    # long PDUs, back to back on one bin, one CRC error
    bursts = [
        Burst(bin=5, start=20, aa=front.ADV_AA, pdu=adv_pdu(rng, 255),
              crc_init=front.ADV_CRC_INIT, snr_db=25, offset_hz=50e3),
        Burst(bin=5, start=20 + 2 * (40 + 260 * 8) + 60, aa=front.ADV_AA, pdu=adv_pdu(rng, 20),
              crc_init=front.ADV_CRC_INIT, snr_db=25),
        Burst(bin=30, start=100, aa=front.ADV_AA, pdu=adv_pdu(rng, 31),
              crc_init=front.ADV_CRC_INIT, snr_db=25, corrupt=not bad),
        Burst(bin=31, start=300, aa=front.ADV_AA, pdu=adv_pdu(rng, 252),
              crc_init=front.ADV_CRC_INIT, snr_db=22, offset_hz=-80e3),
    ]
    out.append((Scene("long_and_crc", frames=5000, bursts=bursts, seed=12), [0, 1, 3]))

    # alias: one strong burst leaking into other bins
    bursts = [Burst(bin=16, start=40, aa=front.ADV_AA, pdu=adv_pdu(rng, 24),
                    crc_init=front.ADV_CRC_INIT, snr_db=60, offset_hz=30e3)]
    for b, att in ((15, 35.0), (17, 33.0), (22, 45.0), (3, 40.0)):
        bursts.append(Burst(bin=b, start=40, aa=0, pdu=b"", crc_init=0, snr_db=0,
                            scale_from=0, attenuation_db=att))
    out.append((Scene("alias", frames=900, bursts=bursts, seed=13, noise=20.0,
                      registers=[(1, 0x04, 0)] if bad else []), [0]))

    # data access addresses from the table, and a flush in mid packet
    table = [(0x50654C3A, 3, 0x123456), (0x2B1C7F91, 77, 0xABCDEF), (0x71764129, 12, 0x0F0F0F)]
    bursts = [
        Burst(bin=10, start=30, aa=table[0][0], pdu=data_pdu(rng, 27), crc_init=table[0][2],
              snr_db=25, offset_hz=70e3),
        Burst(bin=38, start=60, aa=table[1][0], pdu=data_pdu(rng, 251), crc_init=table[1][2],
              snr_db=20, offset_hz=-40e3),
        Burst(bin=23, start=120, aa=0x6A3C5E0F, pdu=data_pdu(rng, 10), crc_init=0x111111,
              snr_db=30),
        Burst(bin=12, start=4300, aa=table[2][0], pdu=data_pdu(rng, 20), crc_init=table[2][2],
              snr_db=25),
    ]
    if bad:
        table = [table[0], table[2], (0x6A3C5E0F, 5, 0x111111)]
    out.append((Scene("table_and_flush", frames=5000, bursts=bursts, seed=14, table=table,
                      flush_at=[4500]), [0, 1]))

    # noise only, with a lowered alternation threshold
    out.append((Scene("noise", frames=3000, bursts=[], seed=15,
                      registers=[(1, 0x00, 200)]), []))

    # access address bit errors, one allowed on the advertising address only
    data_aa, data_crc_init = 0x50654C3A, 0x123456
    bursts = [
        Burst(bin=6, start=30, aa=front.ADV_AA ^ (1 << 9), pdu=adv_pdu(rng, 12),
              crc_init=front.ADV_CRC_INIT, snr_db=25, offset_hz=30e3),
        Burst(bin=18, start=40, aa=front.ADV_AA ^ 0x30000, pdu=adv_pdu(rng, 12),
              crc_init=front.ADV_CRC_INIT, snr_db=25),
        Burst(bin=29, start=50, aa=data_aa ^ 0x4, pdu=data_pdu(rng, 12),
              crc_init=data_crc_init, snr_db=25),
    ]
    if bad:
        bursts[0].aa ^= 1 << 20
        bursts[1].aa ^= 1 << 16
    out.append((Scene("address_error", frames=600, bursts=bursts, seed=16,
                      table=[(data_aa, 9, data_crc_init)]), []))

    # empty PDUs of four table addresses at every phase of the symbol
    out.append((address_phases(rng), []))
    return out


# Connection addresses that meet the rules of Core Specification Vol 6 Part B
# 2.1.2, with bits 24 to 28 alternating after a stretch of mostly equal bits
PHASE_ADDRESSES = (0xB5F9CF4B, 0xB5F9BDE5, 0xB5F95BC8, 0xB5F9CB91)
PHASE_COPIES = 3
PHASE_SLOT_FRAMES = 200
PHASE_STAGGER_FRAMES = 5
DATA_CHANNELS = 37


def address_phases(rng):
    table = [(aa, 40 + k, int(rng.integers(0, 1 << 24))) for k, aa in enumerate(PHASE_ADDRESSES)]
    phases = 2 * SAMPLES_PER_FRAME
    bursts = []
    for number in range(PHASE_COPIES * len(table) * phases):
        aa, _, crc_init = table[number // phases % len(table)]
        phase = number % phases
        channel = number % DATA_CHANNELS
        slot = number // DATA_CHANNELS
        start = 40 + slot * PHASE_SLOT_FRAMES + channel * PHASE_STAGGER_FRAMES

        # phases 44 to 87 start on an odd frame, the demodulator's other phase
        start += (start ^ phase // SAMPLES_PER_FRAME) & 1
        bursts.append(Burst(bin=front.channel_to_bin(channel), start=start, aa=aa,
                            pdu=bytes([0x01, 0x00]), crc_init=crc_init, snr_db=40,
                            sample_phase=phase % SAMPLES_PER_FRAME))

    # room for the longest packet after the last burst, so that a wrong length
    # still ends in a descriptor
    frames = max(b.start for b in bursts) + 2 * 8 * (255 + 10)
    return Scene("address_phases", frames=frames, bursts=bursts, seed=17, noise=20.0, table=table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="perturb the model side so that every check must fail")
    parser.add_argument("--only", default="")
    args = parser.parse_args()

    build()
    checks = Checks()
    for scene, expect in scenes(args.bad):
        if args.only and scene.name != args.only:
            continue
        bins_i, bins_q = render(scene)
        model_pkts, model_table, counters = run_model(
            scene, bins_i, bins_q, alias_threshold=0 if args.bad else None)
        rtl_pkts, rtl_table, registers = run_rtl(scene, bins_i, bins_q)
        registers = registers[-4:]
        if args.bad:
            model_table = [not ok for ok in model_table] + [True]
            for p in model_pkts:
                p.rssi ^= 1
                p.pdu = bytes([p.pdu[0] ^ 0x80]) + p.pdu[1:]
            counters = [c + 1 for c in counters]
            for b in scene.bursts:
                b.pdu = bytes([b.pdu[0] ^ 1]) + b.pdu[1:] if b.pdu else b.pdu
            model_pkts.append(front.Packet(pdu=b"\0"))
        compare(checks, scene, model_pkts, rtl_pkts)
        sent_ok(checks, scene, model_pkts, expect)
        checks.check("%s: table responses" % scene.name, model_table == rtl_table,
                     "model %s rtl %s" % (model_table, rtl_table))
        checks.check("%s: counters" % scene.name, counters == registers,
                     "model %s rtl %s" % (counters, registers))
        if scene.name == "alias":
            ones = [p for p in rtl_pkts if p.aa == front.ADV_AA]
            accepted = registers[0] - registers[3] if None not in registers else -1
            checks.check("alias: one sync per packet", len(ones) == 1 and ones[0].bin == 16
                         and accepted == 1,
                         "descriptors on bins %s"
                         % [p.bin for p in rtl_pkts])
            checks.check("alias: rejections counted", registers[3] is not None
                         and registers[3] >= 1 and counters[3] == registers[3],
                         "rtl %s" % registers[3])
        if scene.name == "long_and_crc":
            bad = [p for p in rtl_pkts if p.bin == 30]
            checks.check("long_and_crc: CRC error flagged", len(bad) == 1 and not bad[0].crc_ok,
                         "%s" % bad)
        if scene.name == "table_and_flush":
            hits = [p for p in rtl_pkts if p.table_hit]
            checks.check("table_and_flush: slots from the table",
                         sorted(p.table_slot for p in hits) == [3, 77],
                         "%s" % [(p.bin, p.table_slot) for p in hits])
            checks.check("table_and_flush: unknown address ignored",
                         all(p.bin != 23 for p in rtl_pkts) and all(p.bin != 12 for p in rtl_pkts),
                         "bins %s" % [p.bin for p in rtl_pkts])
        if scene.name == "address_phases":
            received(checks, scene, rtl_pkts)
        if scene.name == "address_error":
            burst = scene.bursts[0]
            crc = front.crc24(burst.pdu, burst.crc_init).to_bytes(3, "little")
            hits = [p for p in rtl_pkts if p.bin == burst.bin and p.aa == front.ADV_AA
                    and p.aa_adv and p.crc_ok and p.pdu == burst.pdu + crc]
            checks.check("address_error: one bit error on the advertising address",
                         len(hits) == 1, "bins %s" % [p.bin for p in rtl_pkts])
            checks.check("address_error: other address errors rejected",
                         [p.bin for p in rtl_pkts] == [burst.bin],
                         "bins %s" % [p.bin for p in rtl_pkts])
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
