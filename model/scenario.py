# ============================================================================
# scenario.py
# Deterministic air traffic and stimulus generator
# ============================================================================

import argparse
import heapq
import json
import os
import sys
import time

import numpy as np

from . import crypto, link, regs
from .link import (ADV_AA, ADV_CRC_INIT, DIR_CENTRAL, DIR_PERIPHERAL, LLID_CONTINUE,
                   LLID_CONTROL, LLID_START, T_IFS, UNIT_SAMPLES, airtime_samples)

US = link.SAMPLES_PER_US
MAX_FRAGMENT = 27
MAX_PAIRS = 4
SECONDARY_DELAY_30US = 40             # AUX_ADV_IND about 1.2 ms after ADV_EXT_IND


# ----------------------------------------------------------------------------
# Air
# ----------------------------------------------------------------------------
class Air:
    def __init__(self, rng, case):
        self.rng = rng
        self.case = case
        self.transmissions = []
        self.busy = {}                 # channel -> list of (start, end)
        self.channel_gain = {c: float(rng.normal(0, case.get("channel_fading_db", 0.0)))
                             for c in range(40)}

    def free(self, channel, start, end):
        for a, b in self.busy.get(channel, []):
            if a < end and start < b:
                return False
        return True

    def add(self, device, channel, aa, crc_init, pdu, start, phy=1, meta=None, corrupt_crc=False):
        samples = airtime_samples(len(pdu) - 2, phy)
        guard = 4 * US
        self.busy.setdefault(channel, []).append((start - guard, start + samples + guard))
        gain = self.channel_gain[channel]
        snr_a = None if device["snr_a"] is None else round(device["snr_a"] + gain, 2)
        snr_b = None if device["snr_b"] is None else round(device["snr_b"] + gain, 2)
        entry = {
            "id": len(self.transmissions),
            "start": int(start),
            "samples": samples,
            "channel": channel,
            "aa": aa,
            "crc_init": crc_init,
            "pdu": bytes(pdu).hex(),
            "phy": phy,
            "corrupt_crc": corrupt_crc,
            "snr_a": snr_a,
            "snr_b": snr_b,
            "freq_offset": device["freq_offset"],
        }
        if meta:
            entry.update(meta)
        self.transmissions.append(entry)
        return start + samples


def make_device(rng, spec, prefix, address=None, random=None):
    snr = spec.get("snr_db", [15.0, 30.0])
    snr_a = spec.get(prefix + "snr_a", spec.get("snr_a", round(float(rng.uniform(*snr)), 1)))
    snr_b = spec.get(prefix + "snr_b", spec.get("snr_b", round(float(rng.uniform(*snr)), 1)))
    return {
        "address": address if address is not None else int(rng.integers(1, 1 << 46)),
        "random": random if random is not None else 0,
        "snr_a": snr_a,
        "snr_b": snr_b,
        "freq_offset": spec.get(prefix + "freq_offset",
                                round(float(rng.uniform(-40e3, 40e3)), 0)),
    }


def random_access_address(rng):
    while True:
        aa = int(rng.integers(0, 1 << 32))
        bits = f"{aa:032b}"
        if aa == ADV_AA or "000000" in bits or "111111" in bits:
            continue
        if sum(bits[k] != bits[k + 1] for k in range(31)) > 24:
            continue
        return aa


# ----------------------------------------------------------------------------
# Link-layer peer
# ----------------------------------------------------------------------------
class Peer:
    def __init__(self, direction):
        self.direction = direction
        self.sn = 0
        self.nesn = 0
        self.unacked = None
        self.control = []
        self.data = []
        self.tx_encrypted = False
        self.counter = 0
        self.paused = False

    def next_pdu(self, ccm):
        if self.unacked is None:
            if self.control:
                llid, payload = LLID_CONTROL, self.control.pop(0)
            elif self.data and not self.paused:
                llid, payload = self.data.pop(0)
            else:
                llid, payload = LLID_CONTINUE, b""
            # An empty PDU carries no MIC and takes no packet counter
            # (Bluetooth Core Specification v5.4, Vol 6, Part E, Section 1)
            encrypted = self.tx_encrypted and ccm is not None and len(payload) > 0
            body = payload
            counter = None
            if encrypted:
                counter = self.counter
                body = ccm.encrypt(counter, 1 if self.direction == DIR_CENTRAL else 0, llid, payload)
                self.counter += 1
            if llid == LLID_CONTROL and payload[0] == link.LL_PAUSE_ENC_RSP:
                self.tx_encrypted = False
            self.unacked = {"llid": llid, "payload": payload, "body": body, "counter": counter,
                            "retransmit": False}
        else:
            self.unacked["retransmit"] = True
        return self.unacked

    def more(self):
        return bool(self.control or (self.data and not self.paused))


# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------
class Connection:
    def __init__(self, index, spec, rng, case, keys):
        self.index = index
        self.spec = spec
        self.rng = rng
        self.case = case
        self.central = make_device(rng, spec, "central_")
        self.peripheral = make_device(rng, spec, "peripheral_")
        self.setup = spec.get("setup", "legacy")
        self.adv_chsel = spec.get("adv_chsel", 1)
        self.req_chsel = spec.get("req_chsel", 1)
        self.adv_cached = spec.get("adv_cached", True)
        self.csa = 2 if self.setup == "aux" or (self.adv_chsel and self.req_chsel) else 1
        self.aa = random_access_address(rng)
        if "aa" in spec:
            self.aa = int(spec["aa"], 16)
        self.crc_init = int(rng.integers(0, 1 << 24))
        self.interval = spec.get("interval", int(rng.choice(spec.get("intervals", [6, 8, 12, 16, 24, 40]))))
        self.latency = spec.get("latency", 0)
        self.timeout = spec.get("timeout", max(10, (self.interval * 125 * 7) // 1000 + 10))
        self.win_size = spec.get("win_size", int(rng.integers(1, 4)))
        self.win_offset = spec.get("win_offset", int(rng.integers(0, 4)))
        self.hop = spec.get("hop", int(rng.integers(5, 17)))
        self.sca = spec.get("sca", int(rng.integers(0, 8)))
        self.ppm = spec.get("ppm", round(float(rng.uniform(-0.8, 0.8)) * link.SCA_PPM[self.sca], 1))
        self.chan_map = int(spec.get("chan_map", "1fffffffff"), 16)
        self.start = int(spec.get("start_us", 200) * US)
        self.peer_loss = spec.get("peer_loss", 0.0)
        self.miss_rate = spec.get("miss_rate", 0.0)
        self.miss_events = set(spec.get("miss_events", []))
        self.phy = 1
        self.stopped = False
        self.ccm = None
        self.events = []
        self.max_events = spec.get("max_events", 1 << 30)
        self.pending = []
        self.central_peer = Peer(DIR_CENTRAL)
        self.peripheral_peer = Peer(DIR_PERIPHERAL)
        self.terminating = False
        self.truth = {"events": 0, "misses": 0, "released": None}
        self._addresses(keys)
        self._traffic()

    # ------------------------------------------------------------------------
    # Addresses and keys
    # ------------------------------------------------------------------------
    def _addresses(self, keys):
        spec = self.spec
        rng = self.rng
        self.encryption = spec.get("encryption")
        self.key_loaded = spec.get("key_loaded", True)
        for role, device in (("central", self.central), ("peripheral", self.peripheral)):
            identity = int(rng.integers(1, 1 << 46)) | (0b11 << 46)
            device["identity"] = identity
            device["identity_random"] = 1
            device["random"] = 1
            device["address"] = identity
            if spec.get(role + "_private", False):
                irk = int(rng.integers(0, 1 << 62)) << 66 | int(rng.integers(0, 1 << 62))
                prand = int(rng.integers(0, 1 << 22))
                device["address"] = crypto.make_rpa(irk, prand)
                if spec.get("irk_loaded", True):
                    keys.append({"kind": "irk", "key": irk, "identity": identity,
                                 "identity_random": 1})
        if self.encryption:
            self.ltk = int(rng.integers(0, 1 << 63)) << 65 | int(rng.integers(0, 1 << 63))
            if self.encryption == "legacy":
                self.ediv = int(rng.integers(1, 1 << 16))
                self.rand = int(rng.integers(1, 1 << 63))
                tag = {"kind": "ltk_legacy", "key": self.ltk, "ediv": self.ediv, "rand": self.rand}
            else:
                self.ediv = 0
                self.rand = 0
                tag = {"kind": "ltk_identity", "key": self.ltk,
                       "central": self.central["identity"], "central_random": 1,
                       "peripheral": self.peripheral["identity"], "peripheral_random": 1}
            if self.key_loaded:
                keys.append(tag)
            self.skd_central = int(rng.integers(0, 1 << 63))
            self.skd_peripheral = int(rng.integers(0, 1 << 63))
            self.iv_central = int(rng.integers(0, 1 << 32))
            self.iv_peripheral = int(rng.integers(0, 1 << 32))
            self.enc_event = spec.get("encrypt_at", 2)

    # ------------------------------------------------------------------------
    # Traffic plan
    # ------------------------------------------------------------------------
    def _traffic(self):
        spec = self.spec
        self.sdu_plan = {}
        for event, direction, size in spec.get("sdus", []):
            self.sdu_plan.setdefault(event, []).append((direction, size))
        every = spec.get("sdu_every", 0)
        if every:
            sizes = spec.get("sdu_sizes", [8, 200])
            for event in range(3, 4000, every):
                direction = "c" if (event // every) % 2 == 0 else "p"
                size = int(self.rng.integers(sizes[0], sizes[1] + 1))
                self.sdu_plan.setdefault(event, []).append((direction, size))
        self.control_plan = {}
        for key in ("chan_map_at", "conn_update_at", "phy_update_at", "terminate_at"):
            if key in spec:
                self.control_plan.setdefault(spec[key], []).append(key)
        self.lost_at = spec.get("lost_at")

    def queue_sdu(self, peer, size):
        cid = 0x0004
        body = bytes(int(v) for v in self.rng.integers(0, 256, size))
        frame = len(body).to_bytes(2, "little") + cid.to_bytes(2, "little") + body
        step = int(self.spec.get("fragment", MAX_FRAGMENT))
        for offset in range(0, len(frame), step):
            peer.data.append((LLID_START if offset == 0 else LLID_CONTINUE,
                              frame[offset:offset + step]))

    # ------------------------------------------------------------------------
    # Setup
    # ------------------------------------------------------------------------
    def request(self):
        return {
            "init_addr": self.central["address"], "init_random": self.central["random"],
            "adv_addr": self.peripheral["address"], "adv_random": self.peripheral["random"],
            "aa": self.aa, "crc_init": self.crc_init, "win_size": self.win_size,
            "win_offset": self.win_offset, "interval": self.interval, "latency": self.latency,
            "timeout": self.timeout, "chan_map": self.chan_map, "hop": self.hop, "sca": self.sca,
            "chsel": self.req_chsel,
        }

    def advertise(self, air):
        meta = {"link": self.index, "dir": 0, "event": -1}
        t = self.start
        span = 3 * 1000 * US
        while not all(air.free(c, t, t + span) for c in (37, 38, 39)):
            t += 500 * US
        request = self.request()
        if self.setup == "aux":
            aux_channel = int(self.rng.integers(0, 37))
            adi = int(self.rng.integers(0, 1 << 16)).to_bytes(2, "little")
            adv_a = link.addr_bytes(self.peripheral["address"])
            ext_starts = []
            for k, channel in enumerate((37, 38, 39)):
                ext_starts.append((channel, t + k * 400 * US))
            aux_start = ext_starts[-1][1] + SECONDARY_DELAY_30US * 30 * US
            for channel, start in ext_starts:
                offset = (aux_start - start) // (30 * US)
                pdu = link.extended_pdu(link.ADV_EXT_IND, 1,
                                        {"adi": adi, "aux_ptr": link.aux_ptr(aux_channel, offset)})
                air.add(self.peripheral, channel, ADV_AA, ADV_CRC_INIT, pdu, start, meta=meta)
            pdu = link.extended_pdu(link.ADV_EXT_IND, 1, {"adv_a": adv_a, "adi": adi},
                                    tx_add=self.peripheral["random"])
            end = air.add(self.peripheral, aux_channel, ADV_AA, ADV_CRC_INIT, pdu, aux_start, meta=meta)
            pdu = link.connect_ind(request, aux=True)
            end = air.add(self.central, aux_channel, ADV_AA, ADV_CRC_INIT, pdu, end + T_IFS, meta=meta)
            request_end = end
            pdu = link.extended_pdu(link.AUX_CONNECT_RSP, 0,
                                    {"adv_a": adv_a,
                                     "target_a": link.addr_bytes(self.central["address"])},
                                    tx_add=self.peripheral["random"], rx_add=self.central["random"])
            air.add(self.peripheral, aux_channel, ADV_AA, ADV_CRC_INIT, pdu, end + T_IFS, meta=meta)
            delay = 2 * UNIT_SAMPLES
        else:
            channel = 37
            pdu = link.adv_ind(self.peripheral["address"], self.peripheral["random"],
                               bytes([2, 1, 6]), chsel=self.adv_chsel)
            end = t
            if self.adv_cached:
                air.add(self.peripheral, 37, ADV_AA, ADV_CRC_INIT, pdu, t, meta=meta)
                end = air.add(self.peripheral, 38, ADV_AA, ADV_CRC_INIT, pdu, t + 400 * US, meta=meta)
                channel = 38
            else:
                end = t + airtime_samples(len(pdu) - 2)
            pdu = link.connect_ind(request)
            request_end = air.add(self.central, channel, ADV_AA, ADV_CRC_INIT, pdu, end + T_IFS,
                                  meta=meta)
            delay = UNIT_SAMPLES
        window_start = request_end + delay + self.win_offset * UNIT_SAMPLES
        slack = max(1, self.win_size * UNIT_SAMPLES // 2)
        self.anchor = float(window_start + int(self.rng.integers(0, slack)))
        if "first_offset_us" in self.spec:
            self.anchor = float(window_start + int(self.spec["first_offset_us"] * US))
        self.counter = 0
        self.unmapped = 0

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------
    def channel(self, counter):
        if self.csa == 2:
            return link.csa2_channel(counter, link.channel_identifier(self.aa), self.chan_map)
        return link.csa1_channel(counter, self.hop, self.chan_map)

    def _apply_instant(self):
        for update in list(self.pending):
            if update["instant"] != self.counter:
                continue
            self.pending.remove(update)
            if update["kind"] == "map":
                self.chan_map = update["chan_map"]
            elif update["kind"] == "params":
                self.anchor += update["win_offset"] * UNIT_SAMPLES \
                    + int(self.rng.integers(0, max(1, update["win_size"] * UNIT_SAMPLES // 2)))
                self.interval = update["interval"]
                self.latency = update["latency"]
                self.timeout = update["timeout"]
            elif update["kind"] == "phy":
                self.phy = 2
                self.phy_stop = self.counter + 3

    def _schedule_control(self, counter):
        for key in self.control_plan.get(counter, []):
            instant = (counter + 7) & 0xFFFF
            peer = self.central_peer
            if key == "chan_map_at":
                new_map = int(self.spec.get("new_chan_map", "0f0f0ff0ff"), 16)
                peer.control.append(link.ctrl_channel_map(new_map, instant))
                self.pending.append({"kind": "map", "chan_map": new_map, "instant": instant})
            elif key == "conn_update_at":
                update = {"kind": "params", "win_size": 2, "win_offset": 1,
                          "interval": self.spec.get("new_interval", self.interval * 2),
                          "latency": 0, "timeout": self.timeout, "instant": instant}
                peer.control.append(link.ctrl_connection_update(
                    update["win_size"], update["win_offset"], update["interval"],
                    update["latency"], update["timeout"], instant))
                self.pending.append(update)
            elif key == "phy_update_at":
                peer.control.append(link.ctrl_phy_update(2, 2, instant))
                self.pending.append({"kind": "phy", "instant": instant})
            elif key == "terminate_at":
                peer.control.append(link.ctrl_terminate(0x13))
                self.terminating = True
        if self.encryption and counter == self.enc_event:
            self.central_peer.control.append(link.ctrl_enc_req(
                self.rand, self.ediv, self.skd_central, self.iv_central))
            self.central_peer.paused = True
            self.peripheral_peer.paused = True
        if self.encryption and counter == self.spec.get("pause_at"):
            self.central_peer.control.append(bytes([link.LL_PAUSE_ENC_REQ]))
            self.central_peer.paused = True
            self.peripheral_peer.paused = True
        for direction, size in self.sdu_plan.get(counter, []):
            self.queue_sdu(self.central_peer if direction == "c" else self.peripheral_peer, size)

    def _deliver(self, receiver, pdu):
        if pdu["llid"] != LLID_CONTROL:
            return
        payload = pdu["payload"]
        opcode = payload[0]
        if opcode == link.LL_ENC_REQ and receiver is self.peripheral_peer:
            sk = crypto.session_key(self.ltk, self.skd_central, self.skd_peripheral)
            self.ccm = crypto.Ccm(sk, crypto.session_iv(self.iv_central, self.iv_peripheral))
            receiver.control.append(link.ctrl_enc_rsp(self.skd_peripheral, self.iv_peripheral))
            receiver.control.append(bytes([link.LL_START_ENC_REQ]))
        elif opcode == link.LL_START_ENC_REQ and receiver is self.central_peer:
            receiver.tx_encrypted = True
            receiver.control.append(bytes([link.LL_START_ENC_RSP]))
        elif opcode == link.LL_START_ENC_RSP and receiver is self.peripheral_peer:
            receiver.tx_encrypted = True
            receiver.control.append(bytes([link.LL_START_ENC_RSP]))
            receiver.paused = False
        elif opcode == link.LL_START_ENC_RSP and receiver is self.central_peer:
            receiver.paused = False

        # Pause: only the central's LL_PAUSE_ENC_RSP goes out in plaintext
        elif opcode == link.LL_PAUSE_ENC_REQ and receiver is self.peripheral_peer:
            receiver.control.append(bytes([link.LL_PAUSE_ENC_RSP]))
        elif opcode == link.LL_PAUSE_ENC_RSP and receiver is self.central_peer:
            receiver.tx_encrypted = False
            receiver.control.append(bytes([link.LL_PAUSE_ENC_RSP]))
        elif opcode == link.LL_PAUSE_ENC_RSP and receiver is self.peripheral_peer:
            receiver.paused = False
            self.central_peer.paused = False
        elif opcode == link.LL_TERMINATE_IND:
            self.stopped_after_event = True

    def _send(self, air, device, peer, other, start, channel, event, md=None):
        pdu = peer.next_pdu(self.ccm)
        if md is None:
            md = 1 if peer.more() else 0
        header = link.data_header(pdu["llid"], peer.nesn, peer.sn, md, len(pdu["body"]))
        meta = {"link": self.index, "dir": peer.direction, "event": event,
                "retransmit": pdu["retransmit"], "encrypted": pdu["counter"] is not None}
        end = air.add(device, channel, self.aa, self.crc_init, header + pdu["body"], start,
                      phy=self.phy, meta=meta)
        return end, pdu, md

    def _receive(self, receiver, sender, pdu):
        if self.rng.random() < self.peer_loss:
            return False
        header_sn = sender.sn
        header_nesn = sender.nesn
        if header_nesn != receiver.sn and receiver.unacked is not None:
            receiver.sn ^= 1
            receiver.unacked = None
        if header_sn == receiver.nesn:
            receiver.nesn ^= 1
            self._deliver(receiver, pdu)
        return True

    def _exchange(self, air, channel, reply_channel, counter, t, plan):
        """A fixed count of PDUs, central and peripheral in turn, with MD set
        up to the last pair. The spacing may hold a fraction of a sample, so
        that successive packets meet the bin-sample grid at other phases."""
        count = plan["pdus"]
        spacing = plan.get("ifs_us", T_IFS / US) * US
        sides = [(self.central, self.central_peer, self.peripheral_peer, channel),
                 (self.peripheral, self.peripheral_peer, self.central_peer, reply_channel)]
        for k in range(count):
            device, peer, other, side_channel = sides[k % 2]
            end, pdu, _ = self._send(air, device, peer, other, t, side_channel, counter,
                                     md=int(k < count - 2))
            self._receive(other, peer, pdu)
            t = end + spacing

    def plan_event(self, air):
        """Transmissions of one event, or None when the link is finished."""
        if self.stopped:
            return None
        counter = self.counter
        self._apply_instant()
        if self.phy == 2 and counter >= getattr(self, "phy_stop", 1 << 30):
            self.stopped = True
            return None
        if self.lost_at is not None and counter >= self.lost_at:
            self.stopped = True
            return None
        if counter >= self.max_events:
            self.stopped = True
            return None
        channel = self.channel(counter)
        start = int(round(self.anchor))

        # A case can move the peripheral's replies of an event to another
        # channel, so that a label shows which channel the follower predicts
        reply_channel = self.spec.get("reply_channels", {}).get(str(counter), channel)
        self._schedule_control(counter)
        self.truth["events"] += 1

        # missed event
        budget = start + self.interval * UNIT_SAMPLES - 400 * US
        skip = counter in self.miss_events or self.rng.random() < self.miss_rate
        if not skip and not air.free(channel, start - 10 * US, start + 2 * 500 * US):
            skip = True
        if skip:
            self.truth["misses"] += 1
        else:
            t = start
            self.stopped_after_event = False
            exchange = self.spec.get("exchanges", {}).get(str(counter))
            if exchange:
                self._exchange(air, channel, reply_channel, counter, t, exchange)
            else:
                for _ in range(MAX_PAIRS):
                    end, pdu, md_c = self._send(air, self.central, self.central_peer,
                                                self.peripheral_peer, t, channel, counter)
                    if not self._receive(self.peripheral_peer, self.central_peer, pdu):
                        break
                    t = end + T_IFS
                    end, pdu, md_p = self._send(air, self.peripheral, self.peripheral_peer,
                                                self.central_peer, t, reply_channel, counter)
                    if not self._receive(self.central_peer, self.peripheral_peer, pdu):
                        break
                    t = end + T_IFS
                    if not (md_c or md_p or self.central_peer.more() or self.peripheral_peer.more()):
                        break
                    fragment = max(MAX_FRAGMENT, int(self.spec.get("fragment", MAX_FRAGMENT)))
                    longest = airtime_samples(fragment + 4) * 2 + 2 * T_IFS
                    if t + longest > budget or not air.free(channel, t, t + longest):
                        break
            if self.stopped_after_event:
                self.stopped = True
        self.anchor += self.interval * UNIT_SAMPLES * (1 + self.ppm * 1e-6)
        self.counter = (counter + 1) & 0xFFFF
        return int(round(self.anchor))

    def summary(self):
        return {
            "link": self.index, "aa": self.aa, "crc_init": self.crc_init, "csa": self.csa,
            "setup": self.setup, "adv_chsel": self.adv_chsel, "req_chsel": self.req_chsel,
            "adv_cached": self.adv_cached, "interval": self.spec.get("interval", self.interval),
            "sca": self.sca, "ppm": self.ppm, "hop": self.hop,
            "central": self.central["address"], "peripheral": self.peripheral["address"],
            "encryption": self.encryption, "key_loaded": self.key_loaded,
            "events": self.truth["events"], "missed": self.truth["misses"],
            "snr_a": [self.central["snr_a"], self.peripheral["snr_a"]],
            "snr_b": [self.central["snr_b"], self.peripheral["snr_b"]],
            "freq_offset": [self.central["freq_offset"], self.peripheral["freq_offset"]],
            "updates": {key: self.spec[key] for key in ("chan_map_at", "conn_update_at",
                                                       "phy_update_at", "terminate_at", "lost_at")
                        if key in self.spec},
        }


# ----------------------------------------------------------------------------
# Plain advertisers
# ----------------------------------------------------------------------------
def add_advertisers(air, rng, case):
    for index, spec in enumerate(case.get("advertisers", [])):
        device = make_device(rng, spec, "")
        device["random"] = spec.get("random", 0)
        count = spec.get("count", 1)
        t = int(spec.get("start_us", 100) * US)
        length = spec.get("payload", 37)
        data = bytes(int(v) for v in rng.integers(0, 256, max(0, length - 6)))
        channels = spec.get("channels", [37, 38, 39])
        kind = spec.get("kind", "adv_ind")
        corrupt = spec.get("corrupt_crc", [])
        skews = spec.get("b_skew")
        if skews is not None and not isinstance(skews, list):
            skews = [skews]
        sent = 0
        for event in range(count):
            # Receiver B's extra delay, taken event by event from the list
            meta = {"link": -1, "dir": 0, "event": -1, "advertiser": index}
            if skews:
                meta["b_skew"] = skews[event % len(skews)]
            span = (len(channels) * spec.get("spacing_us", 400) + 1600) * US
            while not all(air.free(c, t, t + span) for c in channels):
                t += 100 * US
            for k, channel in enumerate(channels):
                start = t + k * int(spec.get("spacing_us", 400) * US)
                if kind == "ext_long":
                    fields = {"adv_a": link.addr_bytes(device["address"])}
                    header = link.extended_pdu(link.ADV_EXT_IND, 0, fields, tx_add=device["random"])
                    body = bytes(int(v) for v in rng.integers(0, 256, length + 2 - len(header)))
                    pdu = link.extended_pdu(link.ADV_EXT_IND, 0, fields, tx_add=device["random"],
                                            data=body)
                    air.add(device, channel, ADV_AA, ADV_CRC_INIT, pdu, start, meta=meta)
                elif kind == "ext":
                    aux_channel = int(rng.integers(0, 37))
                    adi = int(rng.integers(0, 1 << 16)).to_bytes(2, "little")
                    pdu = link.extended_pdu(link.ADV_EXT_IND, 0,
                                            {"adi": adi,
                                             "aux_ptr": link.aux_ptr(aux_channel, SECONDARY_DELAY_30US)})
                    air.add(device, channel, ADV_AA, ADV_CRC_INIT, pdu, start, meta=meta)
                    aux = link.extended_pdu(link.ADV_EXT_IND, 0,
                                            {"adv_a": link.addr_bytes(device["address"]), "adi": adi},
                                            tx_add=device["random"], data=data[:length])
                    air.add(device, aux_channel, ADV_AA, ADV_CRC_INIT, aux,
                            start + SECONDARY_DELAY_30US * 30 * US, meta=meta)
                else:
                    pdu = link.adv_ind(device["address"], device["random"], data,
                                       chsel=spec.get("chsel", 1))
                    air.add(device, channel, ADV_AA, ADV_CRC_INIT, pdu, start, meta=meta,
                            corrupt_crc=sent in corrupt)
                sent += 1
            t += int(spec.get("interval_us", 1500) * US)


# ----------------------------------------------------------------------------
# Connection list of a case
# ----------------------------------------------------------------------------
FEATURE_CYCLE = [
    {"setup": "legacy", "adv_chsel": 1, "req_chsel": 1},
    {"setup": "legacy", "adv_chsel": 0, "req_chsel": 1},
    {"setup": "legacy", "adv_chsel": 1, "req_chsel": 0},
    {"setup": "legacy", "adv_chsel": 0, "req_chsel": 0},
    {"setup": "legacy", "adv_chsel": 1, "req_chsel": 1, "adv_cached": False},
    {"setup": "legacy", "adv_chsel": 0, "req_chsel": 1, "adv_cached": False},
    {"setup": "aux"},
    {"setup": "legacy", "adv_chsel": 1, "req_chsel": 0, "adv_cached": False},
]


def expand_connections(case, rng):
    specs = [dict(c) for c in case.get("connections", [])]
    generated = case.get("random_connections")
    if generated:
        count = generated["count"]
        spread = generated.get("spread_us", 50_000)
        features = generated.get("features", {})
        for k in range(count):
            spec = dict(generated.get("defaults", {}))
            spec.update(FEATURE_CYCLE[k % len(FEATURE_CYCLE)])
            spec["start_us"] = 200 + int(k * spread / max(1, count))
            choice = k % 6
            if choice in (1, 2, 3):
                spec["encryption"] = "legacy" if choice != 2 else "lesc"
                spec["encrypt_at"] = 2
            if choice == 2:
                spec["central_private"] = True
                spec["peripheral_private"] = True
            if choice == 3:
                spec["peripheral_private"] = True
                spec["encryption"] = "lesc"
            if k % 13 == 5:
                spec["key_loaded"] = False
            for name, every in features.items():
                if k % every["every"] == every.get("phase", 0):
                    spec[name] = every["value"]
            specs.append(spec)
    return specs


# ----------------------------------------------------------------------------
# Timed register writes of a case
#   A write repeats every every_us from start_us to until_us, or lands
#   offset_us after the start of the first packet on a channel.
# ----------------------------------------------------------------------------
def timed_writes(specs, transmissions):
    writes = []
    for spec in specs:
        address = int(spec["address"], 16)
        data = int(spec["data"], 16)
        if "channel" in spec:
            starts = sorted(t["start"] for t in transmissions if t["channel"] == spec["channel"])
            times = [starts[spec.get("packet", 0)] / US + spec.get("offset_us", 0.0)]
        else:
            count = int(round((spec.get("until_us", spec["start_us"]) - spec["start_us"])
                              / spec.get("every_us", 1.0))) + 1
            times = [spec["start_us"] + k * spec.get("every_us", 1.0) for k in range(count)]
        writes += [(int(round(when * 1000)), regs.HOST_WRITE, address, data) for when in times]
    return writes


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------
def generate(case):
    rng = np.random.default_rng(case["seed"])
    air = Air(rng, case)
    samples = int(case["duration_us"] * US)
    keys = []
    add_advertisers(air, rng, case)
    connections = [Connection(k, spec, rng, case, keys)
                   for k, spec in enumerate(expand_connections(case, rng))]

    # advertising in time order, then events by a global queue
    queue = []
    for connection in sorted(connections, key=lambda c: c.start):
        connection.advertise(air)
        heapq.heappush(queue, (int(round(connection.anchor)), connection.index))
    while queue:
        when, index = heapq.heappop(queue)
        if when >= samples - 200 * US:
            continue
        following = connections[index].plan_event(air)
        if following is not None:
            heapq.heappush(queue, (following, index))

    transmissions = [t for t in air.transmissions if t["start"] + t["samples"] < samples]
    for k, t in enumerate(sorted(transmissions, key=lambda t: t["start"])):
        t["id"] = k
    transmissions.sort(key=lambda t: t["id"])
    return {
        "name": case.get("name", "case"),
        "seed": case["seed"],
        "samples": samples,
        "duration_us": case["duration_us"],
        "noise_rms": case.get("noise_rms", 40.0),
        "b_delay": case.get("b_delay", 0.0),
        "receiver_b": case.get("receiver_b", True),
        "clock_offsets_ppm": {f"link{c.index}": c.ppm for c in connections},
        "connections": [c.summary() for c in connections],
        "keys": [dict(k, key=f"{k['key']:032x}") for k in keys],
        "host": sorted(regs.host_commands(keys, case.get("trigger"))
                       + timed_writes(case.get("host_writes", []), air.transmissions)),
        "trigger": case.get("trigger"),
        "transmissions": transmissions,
    }


def load_case(path):
    with open(path) as handle:
        return json.load(handle)


def write_stimulus(scenario, out, samples=True):
    from . import render
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "scenario.json"), "w") as handle:
        json.dump(scenario, handle, indent=1)
    # host.txt has every command, host_<build>.txt only those the build maps
    for name, build in (("host.txt", None), ("host_full.txt", "full"), ("host_export.txt", "export")):
        with open(os.path.join(out, name), "w") as handle:
            for command in scenario["host"]:
                if build is None or not regs.unmapped(command[2], build):
                    handle.write(f"{command[0]:08x} {command[1]:x} {command[2]:04x} {command[3]:08x}\n")
    if samples:
        render.write_samples(scenario, "a", os.path.join(out, "samples_a.txt"))
        render.write_samples(scenario, "b", os.path.join(out, "samples_b.txt"))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.scenario")
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-samples", action="store_true",
                        help="write scenario.json and host.txt only")
    args = parser.parse_args(argv)
    began = time.time()
    scenario = generate(load_case(args.case))
    write_stimulus(scenario, args.out, samples=not args.no_samples)
    print(f"{scenario['name']}: {len(scenario['transmissions'])} transmissions, "
          f"{scenario['samples']} samples, {len(scenario['connections'])} connections, "
          f"{time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
