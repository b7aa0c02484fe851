# ============================================================================
# render.py
# Chunked rendering of both receivers' ADC samples
# ============================================================================

import hashlib
import math

import numpy as np

from .gfsk import modulate, packet_bits
from .link import LO_MHZ, SAMPLE_RATE, channel_mhz

FULL_SCALE = 2047
NOISE_BLOCK = 1 << 16
CHANNEL_BANDWIDTH = 2_000_000


def _seed(*parts):
    digest = hashlib.sha256(":".join(str(p) for p in parts).encode()).digest()
    return int.from_bytes(digest[:8], "little")


def channel_noise_power(noise_rms):
    return noise_rms ** 2 * CHANNEL_BANDWIDTH / SAMPLE_RATE


class Renderer:
    def __init__(self, scenario, receiver):
        self.scenario = scenario
        self.receiver = receiver
        self.noise_rms = scenario["noise_rms"]
        self.delay = scenario["b_delay"] if receiver == "b" else 0.0
        self.seed = scenario["seed"]
        self.transmissions = sorted(scenario["transmissions"], key=lambda t: t["start"])
        self.starts = np.array([t["start"] for t in self.transmissions], dtype=np.float64)
        longest = max((t["samples"] for t in self.transmissions), default=0)
        skews = [t.get("b_skew", 0) for t in self.transmissions] if receiver == "b" else []
        self.late = max(skews + [0])
        self.early = -min(skews + [0])
        self.lookback = longest + 1000 + self.late
        self.cache = {}

    def _waveform(self, tx):
        key = tx["id"]
        hit = self.cache.get(key)
        if hit is not None:
            return hit
        snr = tx["snr_" + self.receiver]
        if snr is None:
            return None
        amplitude = math.sqrt(10 ** (snr / 10) * channel_noise_power(self.noise_rms))
        bits = packet_bits(tx["aa"], bytes.fromhex(tx["pdu"]), tx["channel"], tx["crc_init"],
                           tx.get("phy", 1), tx.get("corrupt_crc", False))
        offset = (channel_mhz(tx["channel"]) - LO_MHZ) * 1e6 + tx["freq_offset"]
        phase = (_seed(self.seed, "phase", tx["id"], self.receiver) % 6283) / 1000.0
        start = tx["start"] + self.delay
        if self.receiver == "b" and "b_skew" in tx:
            start += tx["b_skew"]
        wave, origin = modulate(bits, start, offset, amplitude, phase, tx.get("phy", 1))
        self.cache[key] = (wave, origin)
        return self.cache[key]

    def _noise(self, start, count):
        first = start // NOISE_BLOCK
        last = (start + count - 1) // NOISE_BLOCK
        pieces = []
        for block in range(first, last + 1):
            rng = np.random.default_rng(_seed(self.seed, "noise", self.receiver, block))
            pieces.append(rng.standard_normal(2 * NOISE_BLOCK).view(np.complex128))
        noise = np.concatenate(pieces) * (self.noise_rms / math.sqrt(2))
        offset = start - first * NOISE_BLOCK
        return noise[offset:offset + count]

    def chunk(self, start, count):
        signal = self._noise(start, count)
        end = start + count
        low = np.searchsorted(self.starts, start - self.lookback - self.delay, side="left")
        high = np.searchsorted(self.starts, end - self.delay + self.early + 1, side="right")
        live = set()
        for index in range(low, high):
            tx = self.transmissions[index]
            hit = self._waveform(tx)
            if hit is None:
                continue
            wave, origin = hit
            if origin + len(wave) <= start or origin >= end:
                continue
            live.add(tx["id"])
            a = max(start, origin)
            b = min(end, origin + len(wave))
            signal[a - start:b - start] += wave[a - origin:b - origin]
        self.cache = {k: v for k, v in self.cache.items() if k in live}
        i = np.clip(np.rint(signal.real), -FULL_SCALE, FULL_SCALE).astype(np.int16)
        q = np.clip(np.rint(signal.imag), -FULL_SCALE, FULL_SCALE).astype(np.int16)
        return i, q


# ----------------------------------------------------------------------------
# Sample files
# ----------------------------------------------------------------------------
_HEX3 = np.array([f"{v & 0xFFF:03x}" for v in range(-2048, 2048)])


def write_samples(scenario, receiver, path, chunk=1 << 20):
    renderer = Renderer(scenario, receiver)
    total = scenario["samples"]
    with open(path, "w") as handle:
        for start in range(0, total, chunk):
            count = min(chunk, total - start)
            i, q = renderer.chunk(start, count)
            lines = np.char.add(np.char.add(_HEX3[i + 2048], " "), _HEX3[q + 2048])
            handle.write("\n".join(lines.tolist()))
            handle.write("\n")


def parse_lines(lines):
    raw = np.array([int(word, 16) for line in lines for word in line.split()], dtype=np.int32)
    raw = np.where(raw >= 2048, raw - 4096, raw).reshape(-1, 2)
    return raw[:, 0], raw[:, 1]


def read_samples(path, start=0, count=None):
    with open(path) as handle:
        lines = handle.readlines()
    stop = len(lines) if count is None else start + count
    return parse_lines(lines[start:stop])
