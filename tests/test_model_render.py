# ============================================================================
# test_model_render.py
# GFSK modulation and receiver sample rendering
# ============================================================================

import math

import numpy as np

from model import gfsk, link, render

SPS = 88


def frequency(wave):
    return np.angle(wave[1:] * np.conj(wave[:-1])) * link.SAMPLE_RATE / (2 * math.pi)


# ----------------------------------------------------------------------------
# Modulation
# ----------------------------------------------------------------------------
def test_pulse_is_gaussian_filtered_symbol():
    table = gfsk.pulse_table(SPS, 0.0)
    assert abs(table.sum() - SPS) < 1e-6

    # independent form: a rectangular symbol convolved with a sampled Gaussian
    fine = 64
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * 0.5) * SPS * fine
    span = np.arange(-6 * SPS * fine, 6 * SPS * fine + 1)
    gaussian = np.exp(-span ** 2 / (2 * sigma ** 2))
    shaped = np.convolve(np.ones(SPS * fine), gaussian / gaussian.sum())
    centre = len(shaped) // 2
    for m in range(0, len(table), 11):
        t = (m - gfsk.PULSE_SPAN * SPS) - SPS / 2
        index = centre + int(round(t * fine))
        assert abs(table[m] - shaped[index]) < 2e-3


def test_deviation_and_modulation_index():
    ones = np.ones(40, dtype=np.int8)
    wave, _ = gfsk.modulate(ones, 0, 0.0, 1.0, 0.0)
    middle = frequency(wave)[len(wave) // 2 - 200:len(wave) // 2 + 200]
    assert np.allclose(middle, 250e3, rtol=2e-3)
    zeros = np.zeros(40, dtype=np.int8)
    wave, _ = gfsk.modulate(zeros, 0, 0.0, 1.0, 0.0)
    assert np.allclose(frequency(wave)[len(wave) // 2], -250e3, rtol=2e-3)
    alternate = np.tile([0, 1], 20).astype(np.int8)
    wave, _ = gfsk.modulate(alternate, 0, 0.0, 1.0, 0.0)
    peak = np.abs(frequency(wave)[len(wave) // 2 - SPS:len(wave) // 2 + SPS]).max()
    assert 0.7 * 250e3 < peak < 0.95 * 250e3


def test_carrier_offset_and_fractional_delay():
    bits = gfsk.packet_bits(link.ADV_AA, link.adv_ind(0x123456, 0, b"abc"), 38, link.ADV_CRC_INIT)
    offset = (link.channel_mhz(38) - link.LO_MHZ) * 1e6
    wave, origin = gfsk.modulate(bits, 1000, offset, 1.0, 0.0)
    late, late_origin = gfsk.modulate(bits, 1000.5, offset, 1.0, 0.0)
    assert late_origin == origin
    f0 = frequency(wave) - offset
    f1 = frequency(late) - offset
    middle = slice(2000, 2000 + 30 * SPS)
    assert abs(np.mean(frequency(wave)[middle]) - offset) < 40e3
    assert np.max(np.abs(f1[middle][1:] - 0.5 * (f0[middle][1:] + f0[middle][:-1]))) < 3e3


# ----------------------------------------------------------------------------
# Receiver samples
# ----------------------------------------------------------------------------
def scenario(snr, noise=40.0):
    pdu = link.adv_ind(0xABCDEF, 0, bytes(20))
    tx = {"id": 0, "start": 1000, "samples": link.airtime_samples(len(pdu) - 2), "channel": 17,
          "aa": link.ADV_AA, "crc_init": link.ADV_CRC_INIT, "pdu": pdu.hex(), "phy": 1,
          "snr_a": snr, "snr_b": snr, "freq_offset": 0.0}
    return {"seed": 3, "noise_rms": noise, "b_delay": 0.0, "transmissions": [tx], "samples": 40_000}


def test_noise_and_signal_levels():
    quiet = render.Renderer(scenario(None), "a")
    i, q = quiet.chunk(0, 20_000)
    power = np.mean(i.astype(float) ** 2 + q.astype(float) ** 2)
    assert abs(power / 40.0 ** 2 - 1) < 0.05

    # 30 dB in the 2 MHz channel over 40 LSB rms of 88 MHz noise
    loud = render.Renderer(scenario(30.0), "a")
    amplitude = math.sqrt(1000 * 40.0 ** 2 * 2 / 88)
    wave, origin = loud._waveform(loud.transmissions[0])
    body = np.abs(wave[1000 - origin + 500:1000 - origin + 20_000])
    assert np.allclose(body, amplitude, rtol=1e-9)
    i, q = loud.chunk(0, 40_000)
    power = np.mean((i.astype(float) ** 2 + q.astype(float) ** 2)[2000:20_000])
    assert abs(power / (amplitude ** 2 + 40.0 ** 2) - 1) < 0.05


def test_clipping_at_full_scale():
    i, q = render.Renderer(scenario(60.0), "a").chunk(0, 40_000)
    assert i.max() == 2047 and i.min() == -2047 and q.max() == 2047 and q.min() == -2047


def test_b_skew_moves_receiver_b_alone():
    scene = scenario(30.0)
    tx = scene["transmissions"][0]
    tx["b_skew"] = -400
    wave_a, origin_a = render.Renderer(scene, "a")._waveform(tx)
    wave_b, origin_b = render.Renderer(scene, "b")._waveform(tx)
    assert origin_b == origin_a - 400
    assert np.allclose(np.abs(wave_b), np.abs(wave_a))

    # a chunk that ends before A's copy starts still holds B's early one
    whole = render.Renderer(scene, "b").chunk(0, 40_000)
    piece = render.Renderer(scene, "b").chunk(0, 900)
    assert np.array_equal(piece[0], whole[0][:900]) and np.array_equal(piece[1], whole[1][:900])
