# ============================================================================
# test_front.py
# Quick checks of the front-end model
# ============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from model import front  # noqa: E402


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def render(bursts, frames, noise=200.0, seed=1):
    """bursts: (bin, start frame, aa, pdu, crc_init, snr dB, offset Hz)."""
    rng = np.random.default_rng(seed)
    total = (rng.normal(0, noise, (frames, front.BINS))
             + 1j * rng.normal(0, noise, (frames, front.BINS)))
    for b, start, aa, pdu, crc_init, snr, offset in bursts:
        bits = front.air_bits(aa, pdu, front.bin_to_channel(b), crc_init)
        wave = noise * math.sqrt(2) * 10 ** (snr / 20) * front.gfsk_baseband(
            bits, offset_hz=offset, phase0=1.0, delay=0.3)
        end = min(frames, start + len(wave))
        total[start:end, b] += wave[:end - start]
    return (np.clip(np.round(total.real), -32768, 32767).astype(np.int64),
            np.clip(np.round(total.imag), -32768, 32767).astype(np.int64))


def run(demod, bins_i, bins_q):
    out = []
    for frame in range(len(bins_i)):
        out += demod.process_frame(44 * frame, bins_i[frame], bins_q[frame])
    return out


# ----------------------------------------------------------------------------
# Link layer helpers
# ----------------------------------------------------------------------------
def test_channel_map_round_trip():
    chans = [front.bin_to_channel(b) for b in range(front.BINS)]
    assert sorted(c for c in chans if c != front.CHAN_NONE) == list(range(40))
    for c in range(40):
        assert front.bin_to_channel(front.channel_to_bin(c)) == c


def test_whitening_is_an_involution():
    data = bytes(range(40))
    for chan in (0, 17, 37, 39):
        assert front.whiten(front.whiten(data, chan), chan) == data
        assert front.whiten(data, chan) != data


def test_crc_residue_is_zero():
    pdu = bytes([0x40, 6, 1, 2, 3, 4, 5, 6])
    crc = front.crc24(pdu, front.ADV_CRC_INIT)
    state = front.crc_seed(front.ADV_CRC_INIT)
    for byte in pdu + crc.to_bytes(3, "little"):
        for k in range(8):
            state = front.crc_step(state, byte >> k & 1)
    assert state == 0


def spec_crc(data, crc_init):
    """Register positions 0..23 as drawn in the specification, position 23 sent first."""
    pos = [crc_init >> k & 1 for k in range(24)]
    for byte in data:
        for k in range(8):
            feedback = pos[23] ^ (byte >> k & 1)
            pos = [feedback] + pos[:23]
            for tap in (1, 3, 4, 6, 9, 10):
                pos[tap] ^= feedback
    return sum(pos[23 - i] << i for i in range(24))


def spec_whiten(data, chan):
    """Register positions 0..6, position 0 set to one, channel MSB in position 1."""
    pos = [1] + [chan >> (5 - k) & 1 for k in range(6)]
    out = bytearray()
    for byte in data:
        value = 0
        for k in range(8):
            bit = pos[6]
            pos = [bit] + pos[:6]
            pos[4] ^= bit
            value |= ((byte >> k & 1) ^ bit) << k
        out.append(value)
    return bytes(out)


def test_crc_matches_register_drawing():
    rng = np.random.default_rng(9)
    for _ in range(50):
        data = bytes(rng.integers(0, 256, int(rng.integers(2, 40)), dtype=np.uint8))
        crc_init = int(rng.integers(0, 1 << 24))
        assert front.crc24(data, crc_init) == spec_crc(data, crc_init)


def test_whitening_matches_register_drawing():
    data = bytes(range(64))
    for chan in range(40):
        assert front.whiten(data, chan) == spec_whiten(data, chan)


def test_cordic_matches_atan2():
    rng = np.random.default_rng(3)
    for _ in range(500):
        re, im = (int(v) for v in rng.integers(-(1 << 31), 1 << 31, 2))
        got = front.cordic_angle(*front.normalize(re, im))
        want = math.atan2(im, re) * 4096 / (2 * math.pi)
        error = (got - want + 2048) % 4096 - 2048
        assert abs(error) <= 3.5


def test_log8_scale():
    assert front.log8(1) == 0
    assert front.log8(2) == 8
    assert front.log8(3) == 12
    assert front.log8((1 << 31) + (1 << 30)) == 252
    values = [front.log8(x) for x in range(1, 5000)]
    assert values == sorted(values)


# ----------------------------------------------------------------------------
# Demodulator
# ----------------------------------------------------------------------------
def test_advertising_packet_decoded():
    pdu = bytes([0x40, 9]) + bytes(range(9))
    bins_i, bins_q = render([(14, 20, front.ADV_AA, pdu, front.ADV_CRC_INIT, 20, 80e3)], 400)
    demod = front.Demodulator()
    pkts = run(demod, bins_i, bins_q)
    assert len(pkts) == 1
    p = pkts[0]
    assert (p.bin, p.chan, p.aa, p.aa_adv, p.crc_ok, p.length) == (14, 38, front.ADV_AA, 1, 1, 9)
    assert p.pdu == pdu + front.crc24(pdu, front.ADV_CRC_INIT).to_bytes(3, "little")
    # 20 dB over a noise power of 2 * 200^2: 8 * log2(8e6) is about 184
    assert abs(p.rssi - 8 * math.log2(2 * 200 ** 2 * 100)) <= 4
    # two symbols of carrier lead the preamble, so the sync word ends 84 bin-samples in
    assert abs(p.ts - 44 * (20 + 84)) <= 44 * 3


def test_advertising_address_bit_error():
    pdu = bytes([0x40, 6]) + bytes(range(6))
    for flips, expected in ((1 << 9, [(front.ADV_AA, 1, 1)]), (0x30000, [])):
        bins_i, bins_q = render([(20, 10, front.ADV_AA ^ flips, pdu, front.ADV_CRC_INIT, 25, 0)],
                                300)
        pkts = run(front.Demodulator(), bins_i, bins_q)
        assert [(p.aa, p.aa_adv, p.crc_ok) for p in pkts] == expected


def test_table_address_and_flush():
    aa, crc_init = 0x50654C3A, 0x123456
    pdu = bytes([0x01, 4, 1, 2, 3, 4])
    bins_i, bins_q = render([(20, 10, aa, pdu, crc_init, 25, -50e3)], 250)
    demod = front.Demodulator()
    assert run(demod, bins_i, bins_q) == []
    demod.reset()
    assert demod.table_insert(aa, 42, crc_init)
    pkts = run(demod, bins_i, bins_q)
    assert [(p.table_hit, p.table_slot, p.crc_ok) for p in pkts] == [(1, 42, 1)]
    demod.reset()
    demod.table_insert(aa, 42, crc_init)
    for frame in range(len(bins_i)):
        if frame == 150:
            demod.flush()
        assert demod.process_frame(44 * frame, bins_i[frame], bins_q[frame]) == []


def test_alias_copies_give_one_sync():
    pdu = bytes([0x42, 12]) + bytes(range(12))
    bins_i, bins_q = render([(20, 10, front.ADV_AA, pdu, front.ADV_CRC_INIT, 60, 0)], 400,
                            noise=20.0)
    total = bins_i + 1j * bins_q
    for b, attenuation in ((19, 34), (21, 36), (30, 42)):
        total[:, b] += total[:, 20] * 10 ** (-attenuation / 20)
    demod = front.Demodulator()
    pkts = run(demod, np.round(total.real).astype(np.int64), np.round(total.imag).astype(np.int64))
    assert [p.bin for p in pkts] == [20]
    assert demod.syncs - demod.alias_rejects == 1


def test_channelizer_to_demodulator():
    from model import channelizer

    rng = np.random.default_rng(3)
    rate = 88e6
    total = 88 * 700
    samples = rng.normal(0, 4, total) + 1j * rng.normal(0, 4, total)
    sent = {}
    for b, amplitude, start, offset in ((14, 300, 2000, 50e3), (20, 1500, 5000, -80e3),
                                        (33, 60, 9000, 100e3)):
        pdu = bytes([0x40, 20]) + bytes(rng.integers(0, 256, 20, dtype=np.uint8))
        bits = front.air_bits(front.ADV_AA, pdu, front.bin_to_channel(b), front.ADV_CRC_INIT)
        wave = amplitude * front.gfsk_baseband(bits, offset_hz=offset, phase0=1.0, rate=rate,
                                               over=1)
        wave *= np.exp(2j * math.pi * (2 * b - 43) * 1e6 * np.arange(len(wave)) / rate)
        samples[start:start + len(wave)] += wave
        sent[b] = pdu + front.crc24(pdu, front.ADV_CRC_INIT).to_bytes(3, "little")
    i = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64)
    demod = front.Demodulator()
    pkts = []
    for frame_ts, bins_i, bins_q in channelizer.Channelizer().process(i, q, 0):
        pkts += demod.process_frame(frame_ts, bins_i, bins_q)
    assert sorted((p.bin, p.pdu, p.crc_ok) for p in pkts) == sorted(
        (b, pdu, 1) for b, pdu in sent.items())


# ----------------------------------------------------------------------------
# Address table
# ----------------------------------------------------------------------------
def test_table_insert_remove():
    table = front.AddressTable()
    rng = np.random.default_rng(5)
    addresses = [int(a) for a in rng.choice(1 << 32, 96, replace=False)]
    assert all(table.insert(aa, k % 127, k) for k, aa in enumerate(addresses))
    assert all(table.lookup(aa)[1] == k % 127 for k, aa in enumerate(addresses))
    assert table.remove(addresses[0]) and not table.remove(addresses[0])
    assert table.lookup(addresses[0]) is None


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------
def packet(**fields):
    base = dict(bin=10, chan=front.bin_to_channel(10), aa=0x12345678, ts=1000, header=0x0500,
                length=5, crc_ok=1, rssi=100)
    base.update(fields)
    return front.Packet(**base)


def test_combiner_keeps_good_then_strong_copy():
    comb = front.Combiner()
    comb.push(0, packet(rssi=90, crc_ok=1), 0)
    comb.push(1, packet(rssi=120, crc_ok=0, ts=1044), 10)
    comb.push(0, packet(bin=11, chan=front.bin_to_channel(11), rssi=90), 20)
    comb.push(1, packet(bin=11, chan=front.bin_to_channel(11), rssi=120, ts=912), 21)
    out = comb.run(1000)
    assert [(p.rx, p.rx_seen, p.rssi_a, p.rssi_b) for p in out] == [(0, 3, 90, 120),
                                                                    (1, 3, 90, 120)]


def test_combiner_single_after_window():
    comb = front.Combiner()
    comb.push(1, packet(), 5)
    comb.push(0, packet(ts=1000 + 132), 6)
    out = comb.run(200)
    assert out == []
    out = comb.run(400)
    assert sorted((p.rx, p.rx_seen) for p in out) == [(0, 1), (1, 2)]


def test_combiner_six_pairs_ending_together():
    comb = front.Combiner()
    for k in range(6):
        b = 2 + 3 * k
        comb.push(0, packet(bin=b, chan=front.bin_to_channel(b), rssi=120), k)
        comb.push(1, packet(bin=b, chan=front.bin_to_channel(b), rssi=110), k)
    out = comb.run(2000)
    assert sorted((p.chan, p.rx_seen) for p in out) \
        == sorted((front.bin_to_channel(2 + 3 * k), 3) for k in range(6))


def test_combiner_keeps_a_burst_of_37():
    for hears_b in (False, True):
        comb = front.Combiner()
        for b in range(2, 39):
            for side in (0, 1) if hears_b else (0,):
                comb.push(side, packet(bin=b, chan=front.bin_to_channel(b), length=251), b)
        out = comb.run(20_000)
        assert len(out) == 37 and {p.rx_seen for p in out} == {3 if hears_b else 1}


def test_combiner_b_absent():
    comb = front.Combiner()
    comb.push(0, packet(), 0)
    comb.push(1, packet(), 0)
    out = comb.run(10, b_present=False)
    assert [(p.rx, p.rx_seen) for p in out] == [(0, 1)] and comb.absent_drops == 1


if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("PASS %s" % name)
            except Exception as error:  # noqa: BLE001
                failed += 1
                print("FAIL %s %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
