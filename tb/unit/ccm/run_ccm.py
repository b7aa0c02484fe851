#!/usr/bin/env python3
# ============================================================================
# run_ccm.py
# ccm unit test against the key store and session model
# ============================================================================

import argparse
import os
import subprocess
import sys
import time

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import ccm, crypto, link, regs  # noqa: E402

BUILD = os.path.join(ROOT, "build", "ccm", "tb")
SOURCES = ["rtl/pkg/hb_pkg.sv", "rtl/pkg/hb_regs_pkg.sv", "rtl/ccm/aes_sbox.sv", "rtl/ccm/aes128.sv", "rtl/ccm/ccm_crypt.sv",
           "rtl/ccm/key_store.sv", "rtl/ccm/ccm_search.sv", "rtl/ccm/ccm.sv", "tb/unit/ccm/tb_ccm.sv"]

DIR_CENTRAL, DIR_PERIPHERAL = 1, 2
PKT_RETRANSMIT, PKT_ENCRYPTED, PKT_DECRYPTED, PKT_MIC_FAIL, PKT_CONTROL, PKT_CREATE = 0, 3, 4, 5, 6, 7
SLOTS = 48
DRAIN_CYCLES = 400_000
COMBINER_QUEUE = 16
# ccm's input FIFO admits a descriptor while its fill is at most 2,048 words
# less the eight descriptor words and the 65 words of a 251-byte PDU
FIFO_ADMIT_LIMIT = 2048 - 8 - 65
COUNTERS = {"decrypted": 0x1434, "mic_fail": 0x1438, "searches": 0x1440, "found": 0x1444, "held_full": 0x1448}

# ----------------------------------------------------------------------------
# Sample data
#   Session key and CCM: Bluetooth Core Specification v5.4, Vol 6, Part C,
#   Section 1. ah: Vol 3, Part H, Appendix D.7. Rand and EDIV are this
#   test's own.
# ----------------------------------------------------------------------------
SAMPLE_LTK = 0x4C68384139F574D836BCF34E9DFB01BF
SAMPLE_SKD_CENTRAL = 0xACBDCEDFE0F10213
SAMPLE_SKD_PERIPHERAL = 0x0213243546576879
SAMPLE_IV_CENTRAL = 0xBADCAB24
SAMPLE_IV_PERIPHERAL = 0xDEAFBABE
SAMPLE_SK = 0x99AD1B5226A37E3E058E3B8E27C2C666
SAMPLE_START_RSP_CENTRAL = bytes.fromhex("9fcda7f448")
SAMPLE_START_RSP_PERIPHERAL = bytes.fromhex("a34c13a415")
SAMPLE_CENTRAL_PLAIN = bytes.fromhex("1700636465666768696a6b6c6d6e6f707131323334353637383930")
SAMPLE_CENTRAL_CIPHER = bytes.fromhex("7a70d66415226df26b17839a060405596bd6564f796b5b9ce6ff32f75a6d33")
SAMPLE_PERIPHERAL_PLAIN = bytes.fromhex("170037363534333231304142434445464748494a4b4c4d4e4f5051")
SAMPLE_PERIPHERAL_CIPHER = bytes.fromhex("f38881e7bd94c9c369b9a66846dd4786aa8c39ce540d0dae3adcdf89b96088")
SAMPLE_IRK = 0xEC0234A357C8AD05341010A60A397D9B
SAMPLE_PRAND = 0x708194
SAMPLE_HASH = 0x0DFBAA


# ----------------------------------------------------------------------------
# Packets and the reference
# ----------------------------------------------------------------------------
class Packet:
    def __init__(self, ident, slot, direction, counter, flags, ts, pdu, crc_ok=True):
        self.id = ident
        self.slot = slot
        self.dir = direction
        self.event_counter = counter
        self.flags = flags
        self.ts = ts
        self.pdu = pdu
        self.length = pdu[1]
        self.crc_ok = crc_ok


class SlotState:
    def __init__(self):
        self.identities = None
        self.request = None
        self.session = None


class Reference:
    """The follower model's decryption glue, around model/ccm.py's KeyStore and Session."""

    def __init__(self, keys):
        self.store = ccm.KeyStore(keys)
        self.slots = {}
        self.results = {}
        self.ctrl = []
        self.searches = 0
        self.found = 0

    def offer(self, p):
        state = self.slots.setdefault(p.slot, SlotState())
        if p.slot >= SLOTS:
            return self._done(p, p.flags, p.pdu)
        if p.flags & (1 << PKT_CREATE):
            request = link.parse_connect_ind(p.pdu)
            self._flush(state)
            self._count(state)
            state.identities = (self.store.resolve(request["init_addr"], request["init_random"]),
                                self.store.resolve(request["adv_addr"], request["adv_random"]))
            state.request = None
            state.session = None
            return self._done(p, p.flags, p.pdu)
        if not p.crc_ok or p.dir == 0:
            return self._done(p, p.flags, p.pdu)
        if not p.flags & (1 << PKT_ENCRYPTED):
            return self._finish(state, p, p.pdu[2:2 + p.length], True)
        if state.session is None:
            return self._finish(state, p, None, False)
        retransmit = bool(p.flags & (1 << PKT_RETRANSMIT))
        for item, plain in state.session.offer(p.dir, p, retransmit):
            self._finish(state, item, plain, plain is not None)

    def release(self, slot):
        state = self.slots.setdefault(slot, SlotState())
        self._flush(state)
        self._count(state)
        state.session = None
        state.request = None

    def _count(self, state):
        if state.session is not None:
            self.searches += state.session.searches
            self.found += state.session.found
            state.session.searches = state.session.found = 0

    def totals(self):
        for state in self.slots.values():
            self._count(state)
        return self.searches, self.found

    def _flush(self, state):
        if state.session is not None:
            for item, plain in state.session.flush():
                self._finish(state, item, plain, plain is not None)

    def _done(self, p, flags, pdu):
        self.results[p.id] = (flags, pdu)

    def _finish(self, state, p, plain, readable):
        flags = p.flags
        pdu = p.pdu
        if not readable:
            flags |= 1 << PKT_MIC_FAIL
        elif flags & (1 << PKT_ENCRYPTED):
            flags |= 1 << PKT_DECRYPTED
            pdu = pdu[:2] + plain + pdu[2 + len(plain):]
        self._done(p, flags, pdu)
        retransmit = flags & (1 << PKT_RETRANSMIT)
        if pdu[0] & 3 != link.LLID_CONTROL or not readable or retransmit or not plain:
            return
        if flags & (1 << PKT_DECRYPTED):
            self.ctrl.append((p.slot, p.dir, p.event_counter, len(plain), plain[:14]))
            return
        parsed = link.parse_control(plain)
        if parsed["op"] == link.LL_ENC_REQ and p.dir == DIR_CENTRAL and "skd" in parsed:
            state.request = parsed
        elif parsed["op"] == link.LL_ENC_RSP and p.dir == DIR_PERIPHERAL and state.request and "skd" in parsed:
            request, state.request = state.request, None
            central, peripheral = state.identities
            ltk = self.store.long_term_key(request["ediv"], request["rand"], central, peripheral)
            self._flush(state)
            self._count(state)
            state.session = None
            if ltk is not None:
                key = crypto.session_key(ltk, request["skd"], parsed["skd"])
                state.session = ccm.Session(key, crypto.session_iv(request["iv"], parsed["iv"]))
        elif parsed["op"] == link.LL_START_ENC_REQ and p.dir == DIR_PERIPHERAL and state.session:
            self._flush(state)
            state.session.restart()


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Script:
    def __init__(self, keys=()):
        self.lines = []
        self.packets = []
        self.reference = Reference(list(keys))
        self.reads = []
        self.burst = None
        self.note = ""
        self.drain = DRAIN_CYCLES
        self.good_slots = set()
        self.overlap_needed = False
        self.keys(keys)

    def keys(self, keys):
        for address, data in regs.key_writes(list(keys)):
            self.lines.append("W %04x %08x" % (address, data))

    def write(self, address, data):
        self.lines.append("W %04x %08x" % (address, data))

    def read(self, address):
        self.lines.append("R %04x" % address)
        self.reads.append(address)

    def wait_until(self, cycle):
        self.lines.append("T %d" % cycle)

    def wait(self, cycles):
        self.lines.append("N %d" % cycles)

    def stall(self, mode):
        self.lines.append("S %d" % mode)

    def release(self, slot):
        self.lines.append("L %d" % slot)
        self.reference.release(slot)

    def packet(self, slot, direction, counter, flags, ts, pdu, crc_ok=True):
        p = Packet(len(self.packets), slot, direction, counter, flags, ts, pdu, crc_ok)
        self.packets.append(p)
        padded = pdu + bytes((-len(pdu)) % 4)
        words = [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]
        header = pdu[0] | (pdu[1] << 8)
        self.lines.append("P %d %d %x %x %x %x %d %d %s" % (
            slot, direction, counter, flags, ts, header, int(crc_ok), len(words),
            " ".join("%08x" % w for w in words)))
        self.reference.offer(p)
        return p

    def text(self):
        tail = ["N %d" % self.drain] + ["R %04x" % a for a in COUNTERS.values()]
        return "\n".join(self.lines + tail) + "\n"


class Connection:
    """One link as the follower labels it: slot, counters, SN bits and cipher."""

    def __init__(self, script, slot, central, peripheral, rng):
        self.script = script
        self.slot = slot
        self.central = central            # (address, random)
        self.peripheral = peripheral
        self.rng = rng
        self.counter = {DIR_CENTRAL: 0, DIR_PERIPHERAL: 0}
        self.sn = {DIR_CENTRAL: 0, DIR_PERIPHERAL: 0}
        self.cipher = None
        self.event = 0
        self.last = {}

    def crc(self):
        return bytes(int(x) for x in self.rng.integers(0, 256, 3))

    def create(self, ts):
        request = {"init_addr": self.central[0], "init_random": self.central[1],
                   "adv_addr": self.peripheral[0], "adv_random": self.peripheral[1],
                   "aa": 0x50000000 | self.slot, "crc_init": 0x123456, "win_size": 2, "win_offset": 0,
                   "interval": 24, "latency": 0, "timeout": 100, "chan_map": (1 << 37) - 1,
                   "hop": 7, "sca": 0, "chsel": 1}
        pdu = link.connect_ind(request) + self.crc()
        return self.script.packet(self.slot, 0, 0, 1 << PKT_CREATE, ts, pdu)

    def send(self, direction, ts, llid, payload, encrypted=False, retransmit=False, crc_ok=True,
             counter=None, labelled=True):
        """A PDU; an encrypted one takes the direction's next counter unless given."""
        if retransmit:
            header0, body, flags = self.last[direction]
            flags |= (1 << PKT_RETRANSMIT) if labelled else 0
            return self.script.packet(self.slot, direction, self.event, flags, ts,
                                      bytes([header0, len(body)]) + body + self.crc(), crc_ok)
        self.sn[direction] ^= 1
        header0 = llid | (self.sn[direction] << 3)
        flags = 0
        body = payload
        if encrypted:
            flags |= 1 << PKT_ENCRYPTED
            use = self.counter[direction] if counter is None else counter
            body = self.cipher.encrypt(use, 1 if direction == DIR_CENTRAL else 0, header0, payload)
            self.counter[direction] = use + 1
        if llid == link.LLID_CONTROL:
            flags |= 1 << PKT_CONTROL
        self.last[direction] = (header0, body, flags)
        return self.script.packet(self.slot, direction, self.event, flags, ts,
                                  bytes([header0, len(body)]) + body + self.crc(), crc_ok)

    def start_encryption(self, ts, ltk, rand, ediv, skd_c, skd_p, iv_c, iv_p):
        self.send(DIR_CENTRAL, ts, link.LLID_CONTROL, link.ctrl_enc_req(rand, ediv, skd_c, iv_c))
        self.send(DIR_PERIPHERAL, ts + 1000, link.LLID_CONTROL, link.ctrl_enc_rsp(skd_p, iv_p))
        self.send(DIR_PERIPHERAL, ts + 2000, link.LLID_CONTROL, bytes([link.LL_START_ENC_REQ]))
        self.cipher = crypto.Ccm(crypto.session_key(ltk, skd_c, skd_p), crypto.session_iv(iv_c, iv_p))
        self.counter = {DIR_CENTRAL: 0, DIR_PERIPHERAL: 0}


def l2cap_start(rng, size, total=None):
    body = bytes(int(x) for x in rng.integers(0, 256, size - 4))
    return (total if total is not None else size - 4).to_bytes(2, "little") + (0x0004).to_bytes(2, "little") + body


def random_bytes(rng, size):
    return bytes(int(x) for x in rng.integers(0, 256, size))


PUBLIC_C = (0x0000C0FFEE01, 0)
PUBLIC_P = (0x0000C0FFEE02, 0)
LEGACY_RAND = 0x1122334455667788
LEGACY_EDIV = 0x2468


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_sample_data(rng):
    keys = [{"kind": "ltk_legacy", "key": 0x0123456789ABCDEF0123456789ABCDEF, "rand": 1, "ediv": 2},
            {"kind": "ltk_legacy", "key": SAMPLE_LTK, "rand": LEGACY_RAND, "ediv": LEGACY_EDIV},
            {"kind": "ltk_legacy", "key": SAMPLE_LTK ^ 1, "rand": LEGACY_RAND, "ediv": LEGACY_EDIV}]
    s = Script(keys)
    c = Connection(s, 3, PUBLIC_C, PUBLIC_P, rng)
    c.create(10_000)
    c.start_encryption(200_000, SAMPLE_LTK, LEGACY_RAND, LEGACY_EDIV, SAMPLE_SKD_CENTRAL,
                       SAMPLE_SKD_PERIPHERAL, SAMPLE_IV_CENTRAL, SAMPLE_IV_PERIPHERAL)
    assert c.cipher.round_keys == crypto.expand_key(SAMPLE_SK.to_bytes(16, "big"))

    # The sample PDUs with their own header bytes
    samples = [(DIR_CENTRAL, 0x0F, SAMPLE_START_RSP_CENTRAL), (DIR_PERIPHERAL, 0x07, SAMPLE_START_RSP_PERIPHERAL),
               (DIR_CENTRAL, 0x0E, SAMPLE_CENTRAL_CIPHER), (DIR_PERIPHERAL, 0x06, SAMPLE_PERIPHERAL_CIPHER)]
    ts = 400_000
    for direction, header0, body in samples:
        flags = (1 << PKT_ENCRYPTED) | ((1 << PKT_CONTROL) if header0 & 3 == 3 else 0)
        s.packet(c.slot, direction, 5, flags, ts, bytes([header0, len(body)]) + body + c.crc())
        ts += 20_000
    s.packet(c.slot, DIR_CENTRAL, 6, (1 << PKT_ENCRYPTED) | (1 << PKT_RETRANSMIT), ts,
             bytes([0x0E, len(SAMPLE_CENTRAL_CIPHER)]) + SAMPLE_CENTRAL_CIPHER + c.crc())
    expected = {6: SAMPLE_CENTRAL_PLAIN, 7: SAMPLE_PERIPHERAL_PLAIN, 8: SAMPLE_CENTRAL_PLAIN}
    for ident, plain in expected.items():
        flags, pdu = s.reference.results[ident]
        assert pdu[2:2 + len(plain)] == plain and flags & (1 << PKT_DECRYPTED), "reference misses the sample"
    return s


def case_ltk_by_address(rng):
    c_identity = (0x00001A2B3C4D, 0)
    p_identity = (0xC0DE00112233, 1)
    ltk = 0x00112233445566778899AABBCCDDEEFF
    keys = [{"kind": "ltk_identity", "key": ltk ^ 0xFF, "central": 0x1, "central_random": 0,
             "peripheral": p_identity[0], "peripheral_random": p_identity[1]},
            {"kind": "ltk_identity", "key": ltk, "central": c_identity[0], "central_random": c_identity[1],
             "peripheral": p_identity[0], "peripheral_random": p_identity[1]},
            {"kind": "ltk_identity", "key": ltk ^ 0xF0, "central": c_identity[0],
             "central_random": c_identity[1], "peripheral": p_identity[0], "peripheral_random": p_identity[1]}]
    s = Script(keys)
    ts = 10_000
    # entry order, then the roles swapped, then EDIV and Rand not zero with no match
    for slot, central, peripheral, rand, ediv in ((5, c_identity, p_identity, 0, 0),
                                                  (6, p_identity, c_identity, 0, 0),
                                                  (7, c_identity, p_identity, 77, 5)):
        c = Connection(s, slot, central, peripheral, rng)
        c.create(ts)
        c.start_encryption(ts + 100_000, ltk, rand, ediv, 0x1111 * slot, 0x2222 * slot, 0x33 * slot, 0x44 * slot)
        for k in range(3):
            c.send(DIR_CENTRAL, ts + 200_000 + 40_000 * k, link.LLID_START, l2cap_start(rng, 20 + 9 * k), True)
            c.send(DIR_PERIPHERAL, ts + 220_000 + 40_000 * k, link.LLID_START, l2cap_start(rng, 30), True)
        ts += 1_000_000
    return s


def case_irk_central(rng):
    identity = (0x00000BADCAFE, 0)
    peripheral = (0xC00000ABCDEF, 1)
    rpa = (SAMPLE_PRAND << 24) | SAMPLE_HASH
    assert crypto.resolves(SAMPLE_IRK, rpa)
    ltk = 0x0F0E0D0C0B0A09080706050403020100
    keys = [{"kind": "irk", "key": SAMPLE_IRK ^ 0x5A, "identity": 0x1234, "identity_random": 0},
            {"kind": "irk", "key": SAMPLE_IRK, "identity": identity[0], "identity_random": identity[1]},
            {"kind": "ltk_identity", "key": ltk, "central": identity[0], "central_random": identity[1],
             "peripheral": peripheral[0], "peripheral_random": peripheral[1]},
            {"kind": "ltk_identity", "key": ltk ^ 1, "central": rpa, "central_random": 1,
             "peripheral": peripheral[0], "peripheral_random": peripheral[1]}]
    s = Script(keys)
    c = Connection(s, 11, (rpa, 1), peripheral, rng)
    c.create(50_000)
    c.start_encryption(150_000, ltk, 0, 0, 0xABCDEF, 0x123456, 0x99, 0x77)
    for k in range(4):
        c.send(DIR_CENTRAL, 300_000 + 50_000 * k, link.LLID_START, l2cap_start(rng, 40), True)
        c.send(DIR_PERIPHERAL, 320_000 + 50_000 * k, link.LLID_CONTROL, bytes([0x12]), True)
    # a random address that is not resolvable is kept as it is
    d = Connection(s, 12, (0xC00000000001, 1), peripheral, rng)
    d.create(600_000)
    d.start_encryption(700_000, ltk, 0, 0, 5, 6, 7, 8)
    d.send(DIR_CENTRAL, 800_000, link.LLID_START, l2cap_start(rng, 12), True)
    return s


def case_pause_restart(rng):
    ltk = 0x55AA55AA55AA55AA55AA55AA55AA55AA
    keys = [{"kind": "ltk_legacy", "key": ltk, "rand": LEGACY_RAND, "ediv": LEGACY_EDIV}]
    s = Script(keys)
    c = Connection(s, 20, PUBLIC_C, PUBLIC_P, rng)
    c.create(10_000)
    c.start_encryption(100_000, ltk, LEGACY_RAND, LEGACY_EDIV, 1, 2, 3, 4)
    c.send(DIR_CENTRAL, 200_000, link.LLID_START, l2cap_start(rng, 27), True)
    c.send(DIR_PERIPHERAL, 210_000, link.LLID_START, l2cap_start(rng, 27), True)
    # a retransmission the follower could not label
    c.send(DIR_PERIPHERAL, 220_000, link.LLID_START, b"", True, retransmit=True, labelled=False)
    c.send(DIR_CENTRAL, 250_000, link.LLID_CONTROL, bytes([link.LL_PAUSE_ENC_REQ]), True)
    c.send(DIR_PERIPHERAL, 260_000, link.LLID_CONTROL, bytes([link.LL_PAUSE_ENC_RSP]), True)
    c.send(DIR_CENTRAL, 270_000, link.LLID_CONTROL, bytes([link.LL_PAUSE_ENC_RSP]))
    c.send(DIR_CENTRAL, 280_000, link.LLID_START, l2cap_start(rng, 10))
    c.start_encryption(300_000, ltk, LEGACY_RAND, LEGACY_EDIV, 11, 12, 13, 14)
    for k in range(3):
        c.send(DIR_CENTRAL, 400_000 + 30_000 * k, link.LLID_START, l2cap_start(rng, 60), True)
        c.send(DIR_PERIPHERAL, 410_000 + 30_000 * k, link.LLID_CONTROL,
               link.ctrl_channel_map(0x1FFFFFFFFF, 100 + k), True)
    # a CRC error, an unknown direction and a connection update sent back
    c.send(DIR_CENTRAL, 500_000, link.LLID_START, l2cap_start(rng, 30), True, crc_ok=False)
    c.send(DIR_CENTRAL, 510_000, link.LLID_CONTROL, link.ctrl_connection_update(1, 2, 40, 0, 200, 300), True)
    c.send(DIR_PERIPHERAL, 520_000, link.LLID_CONTROL, link.ctrl_terminate(0x13), True)
    # the follower releases a slot at a CLOSE, long after its last packets left ccm
    s.wait(30_000)
    s.release(c.slot)
    c.send(DIR_CENTRAL, 530_000, link.LLID_START, l2cap_start(rng, 30), True)
    return s


def case_missed_pdus(rng):
    ltk = 0x1234567890ABCDEF1234567890ABCDEF
    keys = [{"kind": "ltk_legacy", "key": ltk, "rand": LEGACY_RAND, "ediv": LEGACY_EDIV}]
    s = Script(keys)
    c = Connection(s, 30, PUBLIC_C, PUBLIC_P, rng)
    c.create(10_000)
    c.start_encryption(100_000, ltk, LEGACY_RAND, LEGACY_EDIV, 21, 22, 23, 24)
    ts = 200_000
    for k in range(4):
        c.send(DIR_CENTRAL, ts, link.LLID_START, l2cap_start(rng, 27), True)
        ts += 50_000
    # six missed central PDUs, then a start fragment found by the search
    c.counter[DIR_CENTRAL] += 6
    ts += 6 * 50_000
    c.send(DIR_CENTRAL, ts, link.LLID_START, l2cap_start(rng, 27), True)
    c.send(DIR_CENTRAL, ts + 50_000, link.LLID_START, l2cap_start(rng, 27), True)
    # two missed, a continuation held, then a start fragment finds both
    c.counter[DIR_CENTRAL] += 2
    c.send(DIR_CENTRAL, ts + 200_000, link.LLID_CONTINUE, random_bytes(rng, 40), True)
    c.send(DIR_CENTRAL, ts + 250_000, link.LLID_CONTROL, link.ctrl_terminate(0x16), True)
    c.send(DIR_PERIPHERAL, ts + 260_000, link.LLID_START, l2cap_start(rng, 27), True)
    # three missed peripheral PDUs behind a control PDU
    c.counter[DIR_PERIPHERAL] += 3
    c.send(DIR_PERIPHERAL, ts + 500_000, link.LLID_CONTROL, link.ctrl_channel_map(0x1FFFF0FFFF, 900), True)
    c.send(DIR_PERIPHERAL, ts + 550_000, link.LLID_START, l2cap_start(rng, 27), True)
    # five missed within 100,000 samples lie beyond the bound of 3
    c.counter[DIR_PERIPHERAL] += 5
    c.send(DIR_PERIPHERAL, ts + 650_000, link.LLID_START, l2cap_start(rng, 27), True)
    return s


def case_dr18(rng):
    """One link with an outdated key after a 1 s gap while three others run at full rate."""
    good = 0x0BAD0BAD0BAD0BAD0BAD0BAD0BAD0BAD
    keys = [{"kind": "ltk_legacy", "key": good, "rand": LEGACY_RAND, "ediv": LEGACY_EDIV},
            {"kind": "ltk_legacy", "key": good ^ 0xFF, "rand": LEGACY_RAND + 1, "ediv": LEGACY_EDIV}]
    s = Script(keys)
    links = []
    for k, slot in enumerate((40, 41, 42, 43)):
        c = Connection(s, slot, (PUBLIC_C[0] + k, 0), (PUBLIC_P[0] + k, 0), rng)
        c.create(10_000 + 1000 * k)
        links.append(c)
    ts = 200_000
    for k, c in enumerate(links):
        c.start_encryption(ts + 10_000 * k, good, LEGACY_RAND + (k == 0), LEGACY_EDIV, 100 + k, 200 + k, 300 + k, 400 + k)
    bad, others = links[0], links[1:]
    # The host's key for link 40 is outdated: its PDUs are sent under the current key
    bad.cipher = crypto.Ccm(crypto.session_key(0x5EC2E7, 100, 200), crypto.session_iv(300, 400))
    ts = 300_000
    for k in range(3):
        for c in links:
            c.send(DIR_CENTRAL, ts, link.LLID_START, l2cap_start(rng, 27), True)
            ts += 2000
        ts += 44_000
    # 1 s gap, then every link at full rate with 251-byte PDUs; pacing in cycles follows ts
    gap_end = ts + 88_000_000
    s.wait(2000)
    base_cycle = 400_000
    ts = gap_end
    for k in range(12):
        for j, c in enumerate(links):
            llid = link.LLID_START if k % 4 == 0 else link.LLID_CONTINUE
            payload = l2cap_start(rng, 247, 4 * 243 + 3) if llid == link.LLID_START else random_bytes(rng, 247)
            s.wait_until(base_cycle + (ts - gap_end))
            c.send(DIR_CENTRAL if (k + j) % 2 else DIR_PERIPHERAL, ts, llid, payload, True)
            ts += 1_000 + 600 * j
        ts += 198_000 - 4 * 1_000
    # the last search of a continuation fragment runs 2,000 candidates of 35 blocks
    s.drain = 1_800_000
    s.good_slots = {c.slot for c in others}
    return s


def case_held_copy(rng):
    """Long PDUs are copied to the held buffer while failed ones leave it."""
    ltk = 0x6B6B6B6B6B6B6B6B6B6B6B6B6B6B6B6B
    keys = [{"kind": "ltk_legacy", "key": ltk, "rand": LEGACY_RAND, "ediv": LEGACY_EDIV}]
    s = Script(keys)
    c = Connection(s, 25, PUBLIC_C, PUBLIC_P, rng)
    c.create(10_000)
    c.start_encryption(100_000, ltk, LEGACY_RAND, LEGACY_EDIV, 31, 32, 33, 34)
    c.send(DIR_CENTRAL, 200_000, link.LLID_START, l2cap_start(rng, 27), True)
    c.send(DIR_PERIPHERAL, 210_000, link.LLID_START, l2cap_start(rng, 27), True)
    # Each central PDU follows a missed one and is found, while every
    # peripheral counter lies beyond the bound, so its PDU leaves the held
    # buffer as ciphertext
    ts = 300_000
    for k in range(3):
        c.counter[DIR_PERIPHERAL] += 100
        c.send(DIR_PERIPHERAL, ts, link.LLID_START, l2cap_start(rng, 247), True)
        c.counter[DIR_CENTRAL] += 1
        c.send(DIR_CENTRAL, ts + 1000, link.LLID_START, l2cap_start(rng, 247), True)
        ts += 100_000
    s.overlap_needed = True
    return s


def case_aligned_burst(rng):
    """37 links whose 251-byte PDUs end together."""
    ltk = 0x3C3C3C3C3C3C3C3C3C3C3C3C3C3C3C3C
    keys = [{"kind": "ltk_legacy", "key": ltk, "rand": LEGACY_RAND, "ediv": LEGACY_EDIV}]
    s = Script(keys)
    links = []
    for slot in range(37):
        c = Connection(s, slot, (PUBLIC_C[0] + slot, 0), (PUBLIC_P[0] + slot, 0), rng)
        c.create(10_000 + 100 * slot)
        c.start_encryption(100_000 + 3_000 * slot, ltk, LEGACY_RAND, LEGACY_EDIV, slot, 2 * slot, 3 * slot, 4 * slot)
        links.append(c)
    s.wait(20_000)
    first = None
    for c in links:
        p = c.send(DIR_CENTRAL, 1_000_000 + c.slot, link.LLID_START, l2cap_start(rng, 247), True)
        first = first or p
    s.burst = (first, p)
    return s


def case_registers(rng):
    keys = [{"kind": "ltk_legacy", "key": SAMPLE_LTK, "rand": 5, "ediv": 6}]
    s = Script(keys)
    for address in (0x1400, 0x1404, 0x1410, 0x141C, 0x1420):
        s.read(address)
    s.read(0x1430)
    s.read(0x1434)
    s.read(0x1438)
    s.read(0x1480)
    s.write(0x1430, 1)
    # a command of kind 3 and an IRK index above 31 are ignored
    s.write(0x1420, 0x0300 | 1)
    s.write(0x1420, 0x0200 | 40)
    return s


CASES = {
    "sample_data": case_sample_data,
    "ltk_by_address": case_ltk_by_address,
    "irk_central": case_irk_central,
    "pause_restart": case_pause_restart,
    "missed_pdus": case_missed_pdus,
    "dr18_outdated_key": case_dr18,
    "held_copy": case_held_copy,
    "aligned_burst": case_aligned_burst,
    "registers": case_registers,
}

# Long cases run once, with the output stalling at random
STALLED_ONLY = {"dr18_outdated_key"}

REGISTER_EXPECTED = {0x1400: (0, 0), 0x1404: (0, 0), 0x1410: (0, 0), 0x141C: (0, 0), 0x1420: (0, 0),
                     0x1480: (1, 0)}


# ----------------------------------------------------------------------------
# Build, run and compare
# ----------------------------------------------------------------------------
def build():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_ccm", "-Mdir", os.path.join(BUILD, "obj"), "-o", "tb_ccm"] \
        + [os.path.join(ROOT, f) for f in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode == 0


def run_rtl(name, text, extra):
    stim = os.path.join(BUILD, name + ".stim")
    out = os.path.join(BUILD, name + ".out")
    with open(stim, "w") as handle:
        handle.write(text)
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([os.path.join(BUILD, "obj", "tb_ccm"), "+stim=" + stim, "+out=" + out] + extra,
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(out):
        return None
    packets, ctrls, responses, end, accepted, violations, overlap = [], [], [], None, {}, [], (0, 0)
    peak = None
    with open(out) as handle:
        for line in handle:
            f = line.split()
            if f[0] == "O":
                packets.append({"slot": int(f[2]), "dir": int(f[3]), "counter": int(f[4], 16),
                                "flags": int(f[5], 16), "ts": int(f[6], 16), "length": int(f[7]),
                                "crc_ok": int(f[8]), "header": int(f[9], 16), "words": []})
            elif f[0] == "Y":
                packets[-1]["words"].append((int(f[1], 16), int(f[2])))
            elif f[0] == "C":
                ctrls.append((int(f[1]), int(f[2]), int(f[3], 16), int(f[4]), int(f[5], 16)))
            elif f[0] == "A":
                responses.append((int(f[1], 16), int(f[2]), int(f[3], 16)))
            elif f[0] == "K":
                overlap = (int(f[1]), int(f[2]))
            elif f[0] == "F":
                peak = int(f[1])
            elif f[0] == "E":
                end = int(f[1])
            elif f[0] == "I":
                accepted[int(f[2], 16)] = int(f[1])
            elif f[0] == "X":
                print(f"  stuck at cycle {f[1]}")
            elif f[0] == "D":
                violations.append(f"cycle {f[1]}: descriptor of ts {int(f[2], 16)} changed in fields ccm passes on")
            elif f[0] == "V":
                violations.append(f"cycle {f[1]}: {f[2]} does not match the sequence's state and step")
            elif f[0] == "Q":
                violations.append(f"cycle {f[1]}: input FIFO rule broken: {f[2]}")
            elif f[0] == "M":
                violations.append(f"cycle {f[1]}: {f[2]} word taken by {f[3]} was written in its read clock")
            else:
                violations.append(f"unparsed output line: {line.strip()}")
    return packets, ctrls, responses, end, accepted, violations, overlap, peak


def ctrl_bytes(data):
    return int.from_bytes(data + bytes(14 - len(data)), "little")


def compare(name, script, outcome):
    misses = []
    if outcome is None:
        return ["simulation failed"]
    packets, ctrls, responses, end, accepted, violations, overlap, peak = outcome
    if end is None:
        misses.append("no end marker")
    if peak is None:
        misses.append("no input FIFO peak line")
    if script.overlap_needed:
        script.note = f"{overlap[0]} clocks of held copy during a release, {overlap[1]} ciphertext clocks waited"
        if 0 in overlap:
            misses.append("no held buffer write made a released PDU wait")
    misses.extend(violations)
    by_ts = {}
    for p in packets:
        by_ts.setdefault(p["ts"], []).append(p)
    order = []
    for sent in script.packets:
        found = by_ts.get(sent.ts, [])
        if len(found) != 1:
            misses.append(f"packet {sent.id} (ts {sent.ts}) seen {len(found)} times")
            continue
        got = found[0]
        order.append((packets.index(got), sent))
        flags, pdu = script.reference.results.get(sent.id, (None, None))
        if flags is None:
            misses.append(f"packet {sent.id}: the reference still holds it")
            continue
        padded = pdu + bytes((-len(pdu)) % 4)
        words = [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]
        got_words = [w for w, _ in got["words"]]
        lasts = [last for _, last in got["words"]]
        if got["flags"] != flags:
            misses.append(f"packet {sent.id} (slot {sent.slot} dir {sent.dir}): flags {got['flags']:02x}, "
                          f"model {flags:02x}")
        if got_words != words:
            misses.append(f"packet {sent.id}: payload differs from the model")
        if lasts != [0] * (len(words) - 1) + [1]:
            misses.append(f"packet {sent.id}: last flag misplaced")
        if (got["slot"], got["dir"], got["counter"], got["length"]) != (sent.slot, sent.dir, sent.event_counter,
                                                                          sent.length):
            misses.append(f"packet {sent.id}: labels changed")
        if (got["header"], got["crc_ok"]) != (sent.pdu[0] | (sent.pdu[1] << 8), int(sent.crc_ok)):
            misses.append(f"packet {sent.id}: header or CRC flag changed")

    # Held PDUs leave late, but each direction and the plaintext keep their
    # order. A PDU refused by a full held buffer leaves at once with MIC_FAIL.
    refused = any(r[0] == COUNTERS["held_full"] and r[2] for r in responses)
    streams = {}
    for position, sent in sorted(order):
        if refused and packets[position]["flags"] & (1 << PKT_MIC_FAIL):
            continue
        key = (sent.slot, sent.dir) if sent.flags & (1 << PKT_ENCRYPTED) else "plain"
        streams.setdefault(key, []).append(sent.id)
    if any(ids != sorted(ids) for ids in streams.values()):
        misses.append("packets out of arrival order within a direction")

    expected = sorted((slot, direction, counter, length, ctrl_bytes(data))
                      for slot, direction, counter, length, data in script.reference.ctrl)
    if sorted(ctrls) != expected:
        misses.append(f"control PDUs: {len(ctrls)} sent back, model {len(expected)}")

    # DR-18: every encrypted PDU of the good links is decrypted
    for sent in script.packets:
        got = by_ts.get(sent.ts, [])
        if sent.slot in script.good_slots and sent.flags & (1 << PKT_ENCRYPTED) \
                and not (got and got[0]["flags"] & (1 << PKT_DECRYPTED)):
            misses.append(f"packet {sent.id} of a good link not decrypted")

    # A burst that ccm cannot take at once waits in the combiner's queue
    if script.burst:
        first, last = script.burst
        burst = script.packets[first.id:last.id + 1]
        start = accepted.get(first.ts, 0)
        arrival, at = [], start
        for p in burst:
            arrival.append(at)
            at += (len(p.pdu) + 3) // 4 + 1
        taken = [accepted.get(p.ts, 1 << 40) for p in burst]
        waiting = max(sum(a <= t for a in arrival) - sum(k <= t for k in taken) for t in arrival + taken)
        script.note = f"burst of {len(burst)}, at most {waiting} waiting upstream, input FIFO peak {peak} words"
        if waiting > COMBINER_QUEUE:
            misses.append(f"burst: {waiting} packets wait upstream, the combiner queues {COMBINER_QUEUE}")
        # The burst must reach the descriptor admission limit, or the limit
        # and its registered ready go untested
        if peak is not None and peak <= FIFO_ADMIT_LIMIT:
            misses.append(f"burst: input FIFO peak {peak} words never passed the admission limit "
                          f"{FIFO_ADMIT_LIMIT}")

    # Counters read after the drain
    final = {name: [r[2] for r in responses if r[0] == address][-1:] for name, address in COUNTERS.items()}
    if any(not value for value in final.values()):
        misses.append("counters not read back")
    else:
        final = {name: value[0] for name, value in final.items()}
        results = script.reference.results.values()
        decrypted = sum(1 for f, _ in results if f & (1 << PKT_DECRYPTED))
        failed = sum(1 for f, _ in results if f & (1 << PKT_MIC_FAIL))
        searches, found = script.reference.totals()
        if (final["decrypted"], final["mic_fail"]) != (decrypted, failed):
            misses.append(f"DECRYPTED and MIC_FAIL counters {final['decrypted']}, {final['mic_fail']}, "
                          f"model {decrypted}, {failed}")
        # A PDU refused by a full held buffer, or failed behind a search
        # without a match, gets no search of its own in the RTL, so SEARCHES
        # can only fall short of the model. FOUND must agree.
        if final["searches"] > searches or final["found"] != found:
            misses.append(f"SEARCHES and FOUND {final['searches']}, {final['found']}, model {searches}, {found}")
        script.note += (", " if script.note else "") + \
            f"searches {final['searches']} found {final['found']} held full {final['held_full']}"

    for address, (err, data) in REGISTER_EXPECTED.items():
        if address in script.reads:
            hits = [r for r in responses if r[0] == address]
            if not hits or (hits[0][1], hits[0][2]) != (err, data):
                misses.append(f"register {address:04x}: {hits[:1]}, expected err {err} data {data:x}")
    return misses


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="corrupt one expected figure to see the check fail")
    parser.add_argument("--build-dir", default=BUILD)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    BUILD = os.path.abspath(args.build_dir)

    if not build():
        print(f"FAIL tb_ccm does not build (see {BUILD}/build.log)")
        print("0 passed, 1 failed")
        sys.exit(1)

    passed = failed = 0
    for name in args.cases or list(CASES):
        rng = np.random.default_rng(sum(map(ord, name)))
        script = CASES[name](rng)
        if args.bad and script.packets:
            victim = script.packets[-1]
            flags, pdu = script.reference.results[victim.id]
            script.reference.results[victim.id] = (flags ^ (1 << PKT_DECRYPTED), pdu)
        for stall in (1,) if name in STALLED_ONLY else (0, 1):
            script.note = ""
            label = f"{name}{'_stalled' if stall else ''}"
            start = time.time()
            text = ("S 1\n" if stall else "") + script.text()
            misses = compare(name, script, run_rtl(label, text, []))
            seconds = time.time() - start
            if misses:
                failed += 1
                print(f"FAIL {label} ({seconds:.1f} s)")
                for miss in misses[:12]:
                    print("  " + miss)
            else:
                passed += 1
                decrypted = sum(1 for f, _ in script.reference.results.values() if f & (1 << PKT_DECRYPTED))
                print(f"PASS {label}: {len(script.packets)} packets, {decrypted} decrypted"
                      f"{', ' + script.note if script.note else ''} ({seconds:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
