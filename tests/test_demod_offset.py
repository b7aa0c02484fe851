# ============================================================================
# test_demod_offset.py
# Empty PDUs on every sample phase, chosen addresses
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from model import channelizer, front, link  # noqa: E402
from model.render import Renderer  # noqa: E402

# Bits 24 to 28 of these alternate after a stretch of mostly equal bits
ALTERNATING_TAIL = (0xB5F9CF4B, 0xB5F9BDE5, 0xB5F95BC8, 0xB5F9CB91)

CHANNELS = (0, 5, 10, 15, 20, 26, 31, 36)
PHASES = 88
SPREAD = range(0, PHASES, 4)
SLOT = 200 * link.SAMPLES_PER_US
NOISE_RMS = 40.0
EMPTY_PDU = bytes([0x01, 0x00])


# ----------------------------------------------------------------------------
# Access addresses
# ----------------------------------------------------------------------------
def valid_access_address(aa):
    """Rules of the Core Specification, Vol 6, Part B, 2.1.2, for LE 1M."""
    bits = f"{aa:032b}"
    if "0000000" in bits or "1111111" in bits or aa == (aa & 0xFF) * 0x01010101:
        return False
    if bin(aa ^ link.ADV_AA).count("1") <= 1:
        return False
    if sum(bits[k] != bits[k + 1] for k in range(31)) > 24:
        return False
    return sum(bits[k] != bits[k + 1] for k in range(5)) >= 2


def random_addresses(count, seed):
    rng = np.random.default_rng(seed)
    found = []
    while len(found) < count:
        aa = int(rng.integers(0, 1 << 32))
        if valid_access_address(aa) and aa not in found:
            found.append(aa)
    return found


# ----------------------------------------------------------------------------
# One address on every phase of a symbol
# ----------------------------------------------------------------------------
def lost_packets(aa, snr_db=40.0, channels=CHANNELS, phases=range(PHASES), seed=1):
    """Start phases of the empty PDUs that give no descriptor with a good CRC."""
    adv = aa == link.ADV_AA
    crc_init = link.ADV_CRC_INIT if adv else (aa * 2654435761 >> 8) & 0xFFFFFF
    pdu = bytes([0x02, 0x00]) if adv else EMPTY_PDU
    transmissions = []
    for slot, phase in enumerate(phases):
        for channel in channels:
            transmissions.append({
                "id": len(transmissions), "start": 2000 + slot * SLOT + phase,
                "channel": channel, "samples": link.airtime_samples(0), "aa": aa,
                "crc_init": crc_init, "pdu": pdu.hex(), "phy": 1,
                "snr_a": snr_db, "snr_b": None, "freq_offset": 0.0,
            })
    samples = 2000 + len(phases) * SLOT + 4000
    scenario = {"seed": seed, "noise_rms": NOISE_RMS, "b_delay": 0.0,
                "transmissions": transmissions, "samples": samples}

    renderer = Renderer(scenario, "a")
    chan = channelizer.Channelizer()
    demod = front.Demodulator(0)
    if not adv:
        demod.table_insert(aa, 1, crc_init)
    found = []
    chunk = 44 * 2000
    for start in range(0, samples, chunk):
        i, q = renderer.chunk(start, min(chunk, samples - start))
        for frame_ts, bins_i, bins_q in chan.process(i, q, start):
            found.extend(demod.process_frame(frame_ts, bins_i, bins_q))

    good = set()
    for desc in found:
        if not desc.crc_ok:
            continue
        for tx in transmissions:
            if tx["channel"] == desc.chan and abs(desc.ts - (tx["start"] + 40 * 88)) < 4 * 88 \
                    and bytes(desc.pdu[:2]) == pdu:
                good.add(tx["id"])
    return sorted((tx["start"] - 2000) % SLOT for tx in transmissions if tx["id"] not in good)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
@pytest.mark.slow
@pytest.mark.parametrize("aa", ALTERNATING_TAIL, ids=lambda aa: f"{aa:08X}")
def test_alternating_tail_every_phase(aa):
    assert lost_packets(aa) == []


@pytest.mark.slow
def test_random_addresses_every_phase():
    lost = {f"{aa:08X}": n for aa in random_addresses(32, 7)
            if (n := len(lost_packets(aa, phases=SPREAD)))}
    assert lost == {}


def test_advertising_address_every_phase():
    assert lost_packets(link.ADV_AA, channels=(5, 20), phases=SPREAD) == []


def test_example_addresses_are_valid():
    for aa in ALTERNATING_TAIL:
        assert valid_access_address(aa)
    assert not valid_access_address(link.ADV_AA ^ 0x100)


# ----------------------------------------------------------------------------
# Table of lost packets
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Lost empty PDUs by access address")
    parser.add_argument("--snr", type=float, default=40.0)
    parser.add_argument("--random", type=int, default=32)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)
    began = time.time()
    addresses = [(aa, range(PHASES)) for aa in ALTERNATING_TAIL]
    addresses += [(link.ADV_AA, range(PHASES))]
    addresses += [(aa, SPREAD) for aa in random_addresses(args.random, args.seed)]
    total = 0
    for aa, phases in addresses:
        lost = lost_packets(aa, args.snr, phases=phases)
        total += len(lost)
        print(f"{aa:08X}  {len(lost):3d} of {len(phases) * len(CHANNELS)}  phases {sorted(set(lost))}"
              f"  ({time.time() - began:.0f} s)", flush=True)
    print(f"lost {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
