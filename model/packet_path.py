# ============================================================================
# packet_path.py
# Packet-level reception and diversity combining
# ============================================================================

import hashlib
import math
import os
import re

import numpy as np

from .link import ADV_AA, crc24_bytes

FRAME = 44
SYNC_LATENCY = 3 * FRAME
SYNC_PHASE = 24
SYNC_BITS = 40                       # preamble and access address, LE 1M
COPY_WINDOW = 88                     # 2 bin-samples
RSSI_AT_0DB = 104.2                  # fitted to the bit-exact path, noise 40 LSB rms
RSSI_STEP_DB = 0.37625
PER_REFERENCE_BITS = (2 + 37 + 3) * 8 + SYNC_BITS
PER_TABLE = os.path.join(os.path.dirname(__file__), "..", "doc", "per_table.rst")


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------
class Packet:
    __slots__ = ("rx", "chan", "aa", "aa_adv", "ts", "pdu", "crc_ok", "rssi", "rx_seen",
                 "rssi_a", "rssi_b", "slot", "event_counter", "dir", "flags", "arrival",
                 "plain", "source")

    def __init__(self, **fields):
        self.rx = 0
        self.rx_seen = 0
        self.rssi_a = 0
        self.rssi_b = 0
        self.slot = 127
        self.event_counter = 0
        self.dir = 0
        self.flags = 0
        self.plain = None
        self.source = None
        for name, value in fields.items():
            setattr(self, name, value)

    @property
    def length(self):
        return self.pdu[1]

    @property
    def header0(self):
        return self.pdu[0]

    def end_ts(self):
        return self.ts + (self.length + 5) * 8 * 88


# The demodulator decides the access address's last bit on a whole-symbol
# step, three frames after the frame in which the bit ends, or four when it
# ends in the last 24 samples of a frame.
# Within a few samples of that boundary noise decides, so the packet-level
# timestamp can be one frame off the bit-exact one there.
def sync_timestamp(ts0, start):
    value = ts0 + start + SYNC_BITS * 88
    return int(math.floor((value + SYNC_PHASE) / FRAME)) * FRAME + SYNC_LATENCY


def rssi_from_snr(snr_db, noise_rms=40.0):
    level = snr_db + 20 * math.log10(noise_rms / 40.0)
    return max(0, min(255, int(round(RSSI_AT_0DB + level / RSSI_STEP_DB))))


# ----------------------------------------------------------------------------
# Packet-error rate
#   Taken from the committed table when it exists. Otherwise an analytic
#   curve for a discriminator receiver is used, so that short runs work
#   before the bit-exact figures are in.
# ----------------------------------------------------------------------------
class ErrorRate:
    def __init__(self, path=PER_TABLE):
        self.points = None
        self.source = "analytic"
        if os.path.exists(path):
            points = []
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+(\d+(?:\.\d+)?(?:e-?\d+)?)\s+\d+", line)
                    if match:
                        points.append((float(match.group(1)), float(match.group(2))))
            if len(points) >= 2:
                self.points = sorted(points)
                self.source = "table"

    def per_reference(self, snr_db):
        if self.points is None:
            ebn0 = 2 * 10 ** (snr_db / 10)
            ber = 0.5 * math.exp(-0.5 * ebn0)
            return 1 - (1 - ber) ** PER_REFERENCE_BITS
        snrs = [p[0] for p in self.points]
        pers = [max(p[1], 1e-9) for p in self.points]
        if snr_db <= snrs[0]:
            return pers[0]
        if snr_db >= snrs[-1]:
            return pers[-1] if pers[-1] > 1e-9 else 0.0
        return float(math.exp(np.interp(snr_db, snrs, np.log(pers))))

    def bit_error(self, snr_db):
        per = min(self.per_reference(snr_db), 1 - 1e-12)
        return 1 - (1 - per) ** (1 / PER_REFERENCE_BITS)


def _uniform(seed, *parts):
    digest = hashlib.sha256(":".join(str(p) for p in (seed,) + parts).encode()).digest()
    return int.from_bytes(digest[:7], "little") / float(1 << 56)


# ----------------------------------------------------------------------------
# Per-receiver candidates
# ----------------------------------------------------------------------------
def candidates(scenario, ts0_a, ts0_b, error_rate=None):
    error_rate = error_rate or ErrorRate()
    seed = scenario["seed"]
    delays = {"a": 0.0, "b": scenario["b_delay"]}
    ts0 = {"a": ts0_a, "b": ts0_b}
    out = {"a": [], "b": []}
    for tx in scenario["transmissions"]:
        if tx.get("phy", 1) != 1:
            continue
        pdu = bytes.fromhex(tx["pdu"])
        crc = bytearray(crc24_bytes(pdu, tx["crc_init"]))
        if tx.get("corrupt_crc"):
            crc[0] ^= 0x01
        for rx in ("a", "b"):
            snr = tx["snr_" + rx]
            if snr is None or (rx == "b" and not scenario.get("receiver_b", True)):
                continue
            ber = error_rate.bit_error(snr)
            total_bits = (len(pdu) + 3) * 8
            if _uniform(seed, "sync", tx["id"], rx) >= (1 - ber) ** SYNC_BITS:
                continue
            received = bytearray(pdu) + crc
            if _uniform(seed, "body", tx["id"], rx) >= (1 - ber) ** total_bits:
                position = 16 + int(_uniform(seed, "bit", tx["id"], rx) * (total_bits - 16))
                received[position // 8] ^= 1 << (position % 8)
            ok = crc24_bytes(bytes(received[:-3]), tx["crc_init"]) == bytes(received[-3:])
            start = tx["start"] + delays[rx]
            if rx == "b" and "b_skew" in tx:
                start += tx["b_skew"]
            out[rx].append(Packet(rx=0 if rx == "a" else 1, chan=tx["channel"], aa=tx["aa"],
                                  aa_adv=tx["aa"] == ADV_AA,
                                  ts=sync_timestamp(ts0[rx], start), pdu=bytes(received),
                                  crc_ok=ok, rssi=rssi_from_snr(snr, scenario['noise_rms']), source=tx["id"]))
    return out


# ----------------------------------------------------------------------------
# Combiner
#   Copies share channel, access address and length and lie within two
#   bin-samples. A good CRC wins, then the stronger copy, then A.
# ----------------------------------------------------------------------------
def combine(packets_a, packets_b):
    combined = []
    pool = sorted(packets_b, key=lambda p: p.ts)
    used = [False] * len(pool)
    times = [p.ts for p in pool]
    for a in sorted(packets_a, key=lambda p: p.ts):
        match = None
        low = np.searchsorted(times, a.ts - COPY_WINDOW, side="left")
        for k in range(low, len(pool)):
            b = pool[k]
            if b.ts > a.ts + COPY_WINDOW:
                break
            if not used[k] and b.chan == a.chan and b.aa == a.aa and b.length == a.length:
                match = k
                break
        if match is None:
            a.rx_seen = 1
            a.rssi_a = a.rssi
            combined.append(a)
            continue
        used[match] = True
        b = pool[match]
        keep = a
        if b.crc_ok and not a.crc_ok:
            keep = b
        elif b.crc_ok == a.crc_ok and b.rssi > a.rssi:
            keep = b
        keep.rx_seen = 3
        keep.rssi_a = a.rssi
        keep.rssi_b = b.rssi
        combined.append(keep)
    for k, b in enumerate(pool):
        if not used[k]:
            b.rx_seen = 2
            b.rssi_b = b.rssi
            combined.append(b)
    for packet in combined:
        packet.arrival = packet.end_ts()
    combined.sort(key=lambda p: (p.arrival, p.ts, p.chan))
    return combined
