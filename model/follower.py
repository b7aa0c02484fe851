# ============================================================================
# follower.py
# Connection follower, decryption and reassembly reference
# ============================================================================

from . import ccm, crypto, l2cap, link, records
from .link import DIR_CENTRAL, DIR_PERIPHERAL, DIR_UNKNOWN, SCA_PPM, UNIT_SAMPLES
from .records import (PKT_CONTROL, PKT_CREATE, PKT_DECRYPTED, PKT_DESYNC, PKT_ENCRYPTED,
                      PKT_MIC_FAIL, PKT_OUTSIDE, PKT_RETRANSMIT)

WINDOW_BASE = 2_816                  # 32 us
WINDOW_GUARD = 1_100                 # half the gap kept between two windows
CHAIN_DELAY = 10 * 8 * 88 + 150 * 88  # header, CRC, T_IFS, preamble and address
CHAIN_TOLERANCE = 264                # 3 us
START_GAP = (150 + 2_120 + 150) * 88  # T_IFS, longest packet, T_IFS
LONGEST_UNITS = 3_200
RANGE_STEP = 659_600                 # 7.5 ms at 550 ppm fast
SEARCH_LIMIT = 4_096                 # K, the events counted from the sync point
TRACKING_TIMEOUT = 32 * 88_000_000   # 32 s, the longest supervision timeout
FALSE_MATCH_INVERSE = 1_000          # K / N^s must stay below 1 / 1,000
UPDATE_MATCH_INVERSE = 256           # K x D / N^2 of two starts after an unread update
UPDATE_SPAN = 36                     # longest counter range searched after an unread update
UPDATE_SLACK = WINDOW_BASE + 88      # old interval less this and I / 1,024 reaches c_sync + 1
UPDATE_LENGTH = 16                   # LL_CONNECTION_UPDATE_IND and its MIC
DIVISORS = 4                         # interval divisors tried on two to four starts
PROVISIONAL_LEAD = 6 * UNIT_SAMPLES - 6_600  # 7.5 ms less its widening at 550 ppm
PROVISIONAL_ENTRIES = 4              # events after a provisional counter that may apply
PASS_OVERHEAD = 128                  # clocks of a further divisor pass
EVALUATION_CAP = 4_096               # channel evaluations of one attempt
ATTEMPT_OVERHEAD = 512               # clocks of an attempt besides its evaluations
STARTS_KEPT = 16
SCAN_DELAY = 16                      # hit register, issue and write back, in clocks
RESUME_STEPS = 15                    # the first RESUME pass steps 2^15 events
LONGEST_PDU = 187_000
DECODE_LATENCY = 17_600              # 200 us, decode and combine
DECISION_DELAY = LONGEST_PDU + DECODE_LATENCY
EVENT_GAP = 220_000
REQUEST_AIRTIME = (2 + 34 + 3) * 8 * 88
SYNC_OFFSET = (1 + 4) * 8 * 88       # preamble and access address
TIMEOUT_UNIT = 8 * UNIT_SAMPLES      # 10 ms
CHSEL_CACHE = 32
WRONG_LIMIT = 3
UNESTABLISHED = 6
UNANCHORED_MAX = 7
PREV_SPAN_LIMIT = 1 << 30
ELAPSED_MAX = (1 << 32) - 1
INTERVAL_MASK = (1 << 29) - 1
TIMEOUT_MASK = (1 << 32) - 1

CSA1 = 0
CSA2 = 1
CSA_UNKNOWN = 2

PEND_MAP = 0
PEND_CONN = 1
PEND_PHY = 2

CTRL_MAP = "map"
CTRL_CONN = "conn"
CTRL_PHY = "phy"
CTRL_TERMINATE = "terminate"
CTRL_START_ENC = "start_enc"
CTRL_PAUSE_ENC = "pause_enc"
CTRL_PAUSE_RSP = "pause_rsp"
CTRL_MAP_UNKNOWN = "map_unknown"
CTRL_CONN_UNKNOWN = "conn_unknown"

OP_OPEN = "open"
OP_CLOSE = "close"
OP_CREATE = "create"
OP_CONTROL = "control"
OP_RESUME = "resume"


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def chsel_index(address):
    index = 0
    for k in range(6):
        index ^= (address >> (8 * k)) & 0x1F
    return index


# (ppm + 50) x 2^20 / 10^6 rounded up, so that the window's shift by 20
# widens by no less than ppm + 50 parts per million
def widen_factor(ppm):
    return -(-(ppm + 50) * (1 << 20) // 1_000_000)


def csa1_mapped(unmapped, chan_map):
    if (chan_map >> unmapped) & 1:
        return unmapped
    used = link.used_channels(chan_map)
    return used[unmapped % len(used)] if used else None


# ----------------------------------------------------------------------------
# Control PDU kinds, decided from the PDU as the packet path sees it
# ----------------------------------------------------------------------------
def control_kind(pdu, encrypted, counter):
    length = pdu[1]
    if encrypted:
        if length == UPDATE_LENGTH:
            return (CTRL_CONN_UNKNOWN, None, None)
        return (CTRL_MAP_UNKNOWN, None, None) if length == 12 else None

    def byte(k):
        return pdu[k] if k < len(pdu) else 0

    def half(k):
        return byte(k) | (byte(k + 1) << 8)

    opcode = byte(2)
    instant = half(12) if opcode == 0x00 else half(8) if opcode == 0x01 else half(5)
    delta = (instant - counter) & 0xFFFF
    instant_ok = delta != 0 and delta < 0x8000
    if opcode == link.LL_CONNECTION_UPDATE_IND and length >= 12 and instant_ok:
        return (CTRL_CONN, instant, {"interval": (half(6) * UNIT_SAMPLES) & INTERVAL_MASK,
                                     "offset": (half(4) * UNIT_SAMPLES) & INTERVAL_MASK,
                                     "size": byte(3) * UNIT_SAMPLES,
                                     "timeout": (half(10) * TIMEOUT_UNIT) & TIMEOUT_MASK})
    if opcode == link.LL_CHANNEL_MAP_IND and length >= 8 and instant_ok:
        chan_map = int.from_bytes(bytes(byte(3 + k) for k in range(5)), "little")
        return (CTRL_MAP, instant, {"chan_map": chan_map & ((1 << 37) - 1)})
    if opcode == link.LL_TERMINATE_IND and length >= 2:
        return (CTRL_TERMINATE, None, None)
    if opcode == link.LL_START_ENC_REQ:
        return (CTRL_START_ENC, None, None)
    if opcode == link.LL_PAUSE_ENC_REQ:
        return (CTRL_PAUSE_ENC, None, None)
    if opcode == link.LL_PAUSE_ENC_RSP:
        return (CTRL_PAUSE_RSP, None, None)
    if opcode == link.LL_PHY_UPDATE_IND and length >= 5 and instant_ok \
            and (byte(3) > 1 or byte(4) > 1):
        return (CTRL_PHY, instant, {"phy_c_to_p": byte(3) & 7, "phy_p_to_c": byte(4) & 7})
    return None


# ----------------------------------------------------------------------------
# Slot
#   Mirrors the follower's table entry: state, times, configuration, map,
#   window, channels and next-event word.
# ----------------------------------------------------------------------------
class Slot:
    def __init__(self, index, request, algorithm, ts):
        self.index = index
        self.aa = request["aa"]
        self.crc_init = request["crc_init"]
        self.hop = request["hop"]
        self.ppm = SCA_PPM[request["sca"]]
        self.widen_factor = widen_factor(self.ppm)
        self.interval = (request["interval"] * UNIT_SAMPLES) & INTERVAL_MASK
        self.timeout = (request["timeout"] * TIMEOUT_UNIT) & TIMEOUT_MASK
        self.chan_map = request["chan_map"]
        self.ident = link.channel_identifier(self.aa)

        # state word
        self.established = False
        self.terminate = False
        self.csa_known = algorithm != CSA_UNKNOWN
        self.csa2 = algorithm != CSA1
        self.open = False
        self.anchored = False
        self.counted = False
        self.parity = False
        self.counted_prev = False
        self.parity_prev = False
        self.doubt = {DIR_CENTRAL: False, DIR_PERIPHERAL: False}
        self.chain_next = None

        # re-acquisition: event starts since the first stray event, and the
        # last anchored event before it
        self.tracking = False
        self.starts = []
        self.armed = None
        self.request = 0
        self.last_packet = None
        self.sync_point = (0, 0, self.hop)
        self.confirmed = False
        self.sync = None
        self.counter_modulo = False
        self.closed = False
        self.md_last = True
        self.unanchored = 0
        self.unchecked = False
        self.reacquire = False
        self.update = False
        self.update_next = False
        self.provisional = False
        self.wrong = 0
        self.unmapped = self.hop
        self.counter = 0
        self.sn = {DIR_CENTRAL: None, DIR_PERIPHERAL: None}
        self.enc_armed = False
        self.readable = False
        self.enc_on = {DIR_CENTRAL: False, DIR_PERIPHERAL: False}
        self.last_encrypted = {DIR_CENTRAL: False, DIR_PERIPHERAL: False}
        self.pending = None

        # First event from the transmit window. The window bounds the start of
        # the central's packet, so its sync timestamp lies SYNC_OFFSET later.
        delay = (2 if request["aux"] else 1) * UNIT_SAMPLES
        request_end = ts + REQUEST_AIRTIME
        self.anchor = request_end + delay + request["win_offset"] * UNIT_SAMPLES + SYNC_OFFSET
        self.last_anchor = request_end
        self.last_heard = request_end
        self.window_extra = request["win_size"] * UNIT_SAMPLES

        # window and channel words
        self.window_start = 0
        self.window_width = 0
        self.prev_span = 0
        self.channel = None
        self.channel_prev = None
        self.channel_alt = None
        self.due_open = False
        self.time_due = 0

        # decryption and statistics
        self.enc_request = None
        self.session = None
        self.identities = None
        self.events = 0
        self.missed = 0

    @property
    def algorithm(self):
        if not self.csa_known:
            return CSA_UNKNOWN
        return CSA2 if self.csa2 else CSA1

    @property
    def pred(self):
        return self.anchor

    @property
    def win_lo(self):
        return self.window_start

    @property
    def win_hi(self):
        return self.window_start + self.window_width

    def close_time(self):
        return self.win_hi + DECISION_DELAY

    # W = WINDOW_BASE + widen stays at or below I/2 - WINDOW_GUARD
    def widen_cap(self):
        return max(0, (self.interval >> 1) - WINDOW_GUARD - WINDOW_BASE)

    def channel_of(self, counter, algorithm=None):
        """Channel of event counter by either algorithm, for tests and tools."""
        algorithm = self.algorithm if algorithm is None else algorithm
        if algorithm == CSA1:
            return link.csa1_channel(counter & 0xFFFF, self.hop, self.chan_map)
        return link.csa2_channel(counter & 0xFFFF, self.ident, self.chan_map)

    # Window of the event whose predicted anchor was just written
    def move(self, op, elapsed):
        elapsed = 0 if elapsed < 0 else min(elapsed, ELAPSED_MAX)
        widen = min((elapsed * self.widen_factor) >> 20, self.widen_cap())
        start = self.anchor - WINDOW_BASE - widen
        span = start - self.window_start
        self.prev_span = span if op == OP_CLOSE and 0 <= span < PREV_SPAN_LIMIT else 0
        self.window_start = start
        self.window_width = 2 * widen + self.window_extra + 2 * WINDOW_BASE
        if op == OP_CLOSE:
            self.channel_prev = self.channel
        elif op != OP_CONTROL:
            self.channel_prev = None
        self.channel = None
        self.due_open = False
        self.time_due = start


# ----------------------------------------------------------------------------
# Follower
# ----------------------------------------------------------------------------
class Follower:
    def __init__(self, build, keys, tables, emit, follow_aux=True, planned=False, recover=True,
                 scan_phase=None):
        self.build = build
        self.slots_total = 48 if build == "full" else 96
        self.slots = {}
        self.by_aa = {}
        self.tables = tables
        self.emit = emit
        self.follow_aux = follow_aux
        self.planned = planned
        self.recover = recover
        self.scan_phase = scan_phase
        self.keystore = ccm.KeyStore(keys) if planned and build == "full" else None
        self.reassembly = l2cap.Reassembly() if planned else None
        self.chsel_cache = [None] * CHSEL_CACHE
        self.now = 0
        self.stats = {"created": 0, "released": 0, "insert_failed": 0, "no_slot": 0,
                      "missed": 0, "desync": 0, "outside": 0, "reacquire": 0, "phy_left": 0,
                      "labelled": 0, "events": 0, "decrypted": 0, "mic_fail": 0,
                      "recovered": 0, "attempts": 0, "capped": 0, "late": 0,
                      "provisional": 0}

        # recovery engine, with each waiting slot's request time, request and clocks
        self.engine_queue = {}
        self.engine_free = 0
        self.engine_last = -1
        self.engine_grants = []
        self.attempt_passes = 1

    # ------------------------------------------------------------------------
    # Scan, OPEN and CLOSE
    # ------------------------------------------------------------------------
    def advance(self, now):
        self.now = max(self.now, now)
        while True:
            due = [(self._scanned(s), s.index) for s in self.slots.values()]
            due = [item for item in due if item[0] <= now]
            if not due:
                return
            _, index = min(due)
            slot = self.slots[index]
            if slot.due_open:
                self.close(slot)
            else:
                self.open(slot)

    # With a scan phase (the time at which the scan reads slot 0, one slot a
    # sample), an operation takes effect when the scan reaches its slot after
    # the due time, SCAN_DELAY later. Without one, at the due time.
    def _scanned(self, slot):
        if self.scan_phase is None:
            return slot.time_due
        wait = (slot.index - (slot.time_due - self.scan_phase)) % self.slots_total
        return slot.time_due + wait + SCAN_DELAY

    # ------------------------------------------------------------------------
    # RESUME after a clock gap: each slot in ascending order steps 2^j events
    # per pass, j from 15 down to 0, while the prediction stays at or before
    # now and no pending instant is passed. A pass that reaches the instant
    # applies it and starts again at j = 15. No step counts as a miss.
    # ------------------------------------------------------------------------
    def resume(self, now):
        self.now = max(self.now, now)
        for index in sorted(self.slots):
            slot = self.slots[index]
            slot.last_heard = now
            slot.chain_next = None
            slot.last_packet = None
            slot.armed = None
            slot.confirmed = False
            j = RESUME_STEPS
            while self.slots.get(index) is slot:
                count = 1 << j
                shift = slot.interval << j
                pending = slot.pending
                gap = None if pending is None else (pending["instant"] - slot.counter) & 0xFFFF
                allowed = pending is None or gap >= count
                step = allowed and shift < (1 << 35) and slot.anchor + shift <= now
                count = count if step else 0
                apply = pending is not None and _signed16(gap - count) <= 0
                if step or apply:
                    self._resume_step(slot, count, shift if step else 0, apply, now)
                if apply:
                    j = RESUME_STEPS
                elif j == 0:
                    break
                else:
                    j -= 1

    def _resume_step(self, slot, count, shift, apply, now):
        pending = slot.pending if apply else None
        if apply:
            slot.pending = None
        anchor = slot.anchor + shift
        counter = (slot.counter + count) & 0xFFFF
        if pending is not None and pending["kind"] == PEND_PHY:
            self.leave(slot, pending, anchor, counter, now)
            return
        slot.counter = counter
        slot.unmapped = (slot.unmapped + slot.hop * count) % 37
        slot.open = slot.anchored = slot.counted = slot.parity = False
        slot.counted_prev = slot.parity_prev = False
        slot.doubt = {DIR_CENTRAL: True, DIR_PERIPHERAL: True}
        slot.closed = False
        slot.anchor = anchor
        if pending is not None and pending["kind"] == PEND_MAP:
            slot.chan_map = pending["chan_map"]
        if pending is not None and pending["kind"] == PEND_CONN:
            slot.anchor += pending["offset"]
            slot.window_extra = pending["size"]
            slot.interval = pending["interval"]
            slot.timeout = pending["timeout"]
        slot.move(OP_RESUME, slot.anchor - slot.last_anchor)

    def open(self, slot):
        slot.open = True
        if slot.csa2:
            slot.channel = link.csa2_channel(slot.counter, slot.ident, slot.chan_map)
        else:
            slot.channel = csa1_mapped(slot.unmapped, slot.chan_map)
        slot.channel_alt = csa1_mapped(slot.unmapped, slot.chan_map)
        slot.due_open = True
        slot.time_due = slot.close_time()

    def close(self, slot):
        decided = slot.close_time()
        anchor_next = slot.anchor + slot.interval
        elapsed = slot.anchor - slot.last_anchor + slot.interval
        counter_next = (slot.counter + 1) & 0xFFFF
        pending = slot.pending
        apply = pending is not None and _signed16(pending["instant"] - counter_next) <= 0
        if apply:
            slot.pending = None
        if slot.anchored:
            slot.events += 1
            self.stats["events"] += 1
        else:
            slot.missed += 1
            self.stats["missed"] += 1
            slot.confirmed = False

        # release
        slot.unanchored = 0 if slot.anchored else min(slot.unanchored + 1, UNANCHORED_MAX)
        # A tracking slot may have moved to an interval longer than its old
        # timeout, so it is held to the longest one
        if slot.established:
            timeout = TRACKING_TIMEOUT if slot.tracking else slot.timeout
            expired = decided - slot.last_heard > timeout
        else:
            expired = slot.unanchored >= UNESTABLISHED
        if slot.terminate or expired:
            reason = records.RELEASE_TERMINATE if slot.terminate else records.RELEASE_TIMEOUT
            self.emit(records.conn_release(slot.index, slot.aa, reason, slot.counter, decided,
                                           decided))
            self.release(slot)
            return

        # instant
        if apply and pending["kind"] == PEND_PHY:
            self.leave(slot, pending, anchor_next, counter_next, decided)
            return
        if apply and pending["kind"] == PEND_MAP:
            slot.chan_map = pending["chan_map"]
        if apply and pending["kind"] == PEND_CONN:
            anchor_next += pending["offset"]
            elapsed += pending["offset"]
            slot.window_extra = pending["size"]
            slot.interval = pending["interval"]
            slot.timeout = pending["timeout"]

        # next event, after an exchange that closed this one when it was heard
        if not slot.closed:
            slot.doubt = {DIR_CENTRAL: True, DIR_PERIPHERAL: True}
        slot.closed = False
        slot.counted_prev = slot.counted
        slot.parity_prev = slot.parity
        slot.counter = counter_next
        slot.unmapped = (slot.unmapped + slot.hop) % 37
        slot.open = False
        slot.anchored = False
        slot.counted = False
        slot.parity = False
        slot.anchor = anchor_next
        slot.move(OP_CLOSE, elapsed)

    def leave(self, slot, pending, anchor, counter, emit_time):
        self.stats["phy_left"] += 1
        self.emit(records.phy_left(slot.index, slot.aa, pending["phy_c_to_p"],
                                   pending["phy_p_to_c"], counter, anchor, emit_time))
        self.emit(records.conn_release(slot.index, slot.aa, records.RELEASE_PHY, counter, anchor,
                                       emit_time))
        self.release(slot)

    def release(self, slot):
        self.stats["released"] += 1
        for table in self.tables:
            table.remove(slot.aa)
        if self.reassembly is not None:
            self.reassembly.release_slot(slot.index)
        del self.slots[slot.index]
        self.engine_queue.pop(slot.index, None)
        # The removal goes by address, so it also drops the entry of a newer
        # slot that took over the same address.
        self.by_aa.pop(slot.aa, None)

    # ------------------------------------------------------------------------
    # Advertising
    # ------------------------------------------------------------------------
    def _cache_chsel(self, packet):
        pdu = packet.pdu
        if pdu[0] & 0xF not in (link.ADV_IND, link.ADV_DIRECT_IND) or packet.length < 6 \
                or packet.chan < 37:
            return
        address = int.from_bytes(pdu[2:8], "little")
        self.chsel_cache[chsel_index(address)] = (address, (pdu[0] >> 6) & 1, (pdu[0] >> 5) & 1)

    def _cached(self, address, random):
        entry = self.chsel_cache[chsel_index(address)]
        if entry is not None and entry[0] == address and entry[1] == random:
            return entry[2]
        return None

    def advertising(self, packet, emit_time):
        if not packet.crc_ok:
            return
        if packet.pdu[0] & 0xF != link.CONNECT_IND or packet.length != 34:
            self._cache_chsel(packet)
            return
        request = link.parse_connect_ind(packet.pdu)
        request["aux"] = 1 if packet.chan < 37 else 0
        if request["aux"] and not self.follow_aux:
            return
        if request["aux"]:
            algorithm = CSA2
        elif not request["chsel"]:
            algorithm = CSA1
        else:
            cached = self._cached(request["adv_addr"], request["adv_random"])
            algorithm = CSA_UNKNOWN if cached is None else (CSA2 if cached else CSA1)

        # A connection that reuses a followed address replaces its slot
        old = self.by_aa.get(request["aa"])
        if old is not None:
            self.emit(records.conn_release(old.index, old.aa, records.RELEASE_REPLACED,
                                           old.counter, packet.ts, emit_time))
            self.release(old)

        # lowest free slot, then both table copies
        free = [k for k in range(self.slots_total) if k not in self.slots]
        if not free:
            self.stats["no_slot"] += 1
            self.emit(records.table_full(0, request["aa"], packet.ts, emit_time))
            return
        index = free[0]
        accepted = [table.insert(request["aa"], index, request["crc_init"]) for table in self.tables]
        if not accepted[0]:
            self.stats["insert_failed"] += 1
            self.emit(records.table_full(1, request["aa"], packet.ts, emit_time))
            return

        slot = Slot(index, request, algorithm, packet.ts)
        slot.move(OP_CREATE, slot.anchor - slot.last_anchor)
        if self.keystore is not None:
            slot.identities = (self.keystore.resolve(request["init_addr"], request["init_random"]),
                               self.keystore.resolve(request["adv_addr"], request["adv_random"]))
        self.slots[index] = slot
        self.by_aa[request["aa"]] = slot
        self.stats["created"] += 1
        packet.slot = index
        packet.flags |= 1 << PKT_CREATE
        self.emit(records.conn_create(index, request, algorithm, packet.ts, emit_time))

    # ------------------------------------------------------------------------
    # Data packets
    #   Returns the packets completed by this one, each as (packet, record
    #   PDU, l2cap events). Only the planned ccm holds packets for later.
    # ------------------------------------------------------------------------
    def data(self, packet, emit_time):
        self.now = max(self.now, emit_time)
        slot = self.by_aa.get(packet.aa)
        if slot is None:
            return [(packet, packet.pdu, [])]
        self._label(slot, packet)
        self._control(slot, packet, packet.pdu, bool(packet.flags & (1 << PKT_ENCRYPTED)))
        if self.planned:
            return self._planned(slot, packet)
        return [(packet, packet.pdu, [])]

    # ------------------------------------------------------------------------
    # Labels
    # ------------------------------------------------------------------------
    def _label(self, slot, packet):
        t = packet.ts
        d_start = t - slot.window_start
        in_current = d_start >= 0
        in_window = in_current and d_start <= slot.window_width
        in_previous = not in_current and d_start + slot.prev_span >= 0 and slot.prev_span != 0
        newer = t >= slot.last_heard
        gap = newer and t - slot.last_heard > EVENT_GAP

        # A recovered schedule applies from the slot's next event start, and
        # only when that start fits it
        applied = self.recover and slot.armed is not None and newer \
            and self._is_start(slot, packet) and self._apply(slot, packet, in_window)

        # event and direction
        first = late_first = outside = accept = reanchor = False
        predicted = None
        direction = DIR_UNKNOWN
        counter = slot.counter
        if applied:
            reanchor = first = True
            direction = DIR_CENTRAL
        elif in_current:
            predicted = slot.channel if slot.open else None
            first = not slot.counted
            accept = first and in_window
            outside = first and not in_window
            direction = DIR_PERIPHERAL if slot.parity else DIR_CENTRAL
            slot.counted = True
            slot.parity = not slot.parity
        elif in_previous:
            counter = (slot.counter - 1) & 0xFFFF
            predicted = slot.channel_prev
            outside = late_first = not slot.counted_prev
            direction = DIR_PERIPHERAL if slot.parity_prev else DIR_CENTRAL
            slot.counted_prev = True
            slot.parity_prev = not slot.parity_prev
        else:
            counter = (slot.counter - 1) & 0xFFFF
            outside = True

        # anchor, whatever the CRC
        if accept:
            slot.anchored = True
            slot.established = True
            slot.reacquire = slot.reacquire and self.recover
            slot.anchor = t
            slot.last_anchor = t
            slot.window_extra = 0

        # re-acquisition re-anchors on the next event start
        if slot.reacquire and gap and not self.recover:
            reanchor = True
            counter = slot.counter
            direction = DIR_CENTRAL
            outside = False
            first = True
            predicted = None
            self._reanchor(slot, t)

        # Channel check, and the algorithm of an unknown advertiser. A
        # decision for CSA #1 replaces the event's CSA #2 prediction.
        desync = False
        if predicted is not None and not slot.unchecked:
            if slot.csa_known:
                desync = packet.chan != predicted
            elif packet.crc_ok and first and not outside \
                    and (packet.chan == predicted) != (packet.chan == slot.channel_alt):
                slot.csa_known = True
                slot.csa2 = packet.chan == predicted
                if not slot.csa2:
                    slot.channel = slot.channel_alt

        # With recovery, a new schedule that falls into the old windows must
        # not end re-acquisition, so only an anchor without DESYNC does
        if accept and not desync and not slot.provisional:
            slot.reacquire = False

        # Stray events. A packet after the previous event closed without a
        # first packet counts as that event's first packet.
        stray = opens = False
        if (first or late_first) and not reanchor and slot.established and not slot.reacquire:
            opens = True
            stray = outside or desync
            slot.wrong = min(slot.wrong + 1, WRONG_LIMIT) if stray else 0
        if stray and (slot.wrong == WRONG_LIMIT or (slot.update and self.recover)):
            slot.reacquire = True
            slot.wrong = 0
            self.stats["reacquire"] += 1

        # The sync point moves only at the second good event in a row, without
        # a miss in between, so that a new schedule that meets the old channel
        # once by chance cannot move it
        if self.recover and (first or late_first) and not reanchor:
            good = accept and not desync
            if good and slot.confirmed:
                slot.sync_point = (slot.counter, t, slot.unmapped)
            slot.confirmed = good

        # Event starts are kept from the first stray event on, and in
        # re-acquisition each new start asks the engine for an attempt
        if self.recover:
            self._track(slot, packet, newer, stray, opens, counter)

        # A later packet of an event that does not start T_IFS after the end
        # of the packet heard before it shows a miss in between, in either
        # direction
        chained = slot.chain_next is not None and abs(t - slot.chain_next) <= CHAIN_TOLERANCE
        if ((in_current and not first) or (in_previous and not late_first)) and not chained:
            slot.doubt = {DIR_CENTRAL: True, DIR_PERIPHERAL: True}
        if in_current and not reanchor:
            md = bool(packet.pdu[0] & 0x10) or not packet.crc_ok
            slot.closed = direction == DIR_PERIPHERAL and chained and not slot.md_last and not md
            slot.md_last = md

        # Sequence numbers and encryption. An encrypted PDU of a direction in
        # doubt is not called a retransmission, and ccm decides it by its
        # counter (Murphi M1).
        retransmit = encrypted = False
        if packet.crc_ok and direction != DIR_UNKNOWN:
            sn = (packet.pdu[0] >> 3) & 1
            retransmit = slot.sn[direction] == sn
            if slot.doubt[direction] and packet.length and slot.enc_on[direction]:
                retransmit = False
            slot.sn[direction] = sn
            slot.doubt[direction] = False
            if packet.length:
                if not retransmit and slot.enc_armed:
                    slot.enc_on[direction] = True
                encrypted = slot.last_encrypted[direction] if retransmit else slot.enc_on[direction]
                slot.last_encrypted[direction] = encrypted
        elif direction != DIR_UNKNOWN:
            slot.doubt[direction] = True

        if newer:
            slot.last_heard = t
            slot.chain_next = t + packet.length * 8 * 88 + CHAIN_DELAY
            slot.last_packet = (t, packet.chan, packet.length)

        packet.slot = slot.index
        packet.event_counter = counter
        packet.dir = direction
        flags = (retransmit << PKT_RETRANSMIT) | (desync << PKT_DESYNC) \
            | (outside << PKT_OUTSIDE) | (encrypted << PKT_ENCRYPTED)
        if packet.crc_ok and direction != DIR_UNKNOWN and packet.pdu[0] & 3 == link.LLID_CONTROL:
            flags |= 1 << PKT_CONTROL
        packet.flags |= flags
        self.stats["labelled"] += 1
        self.stats["desync"] += desync
        self.stats["outside"] += outside

    def _reanchor(self, slot, t):
        slot.reacquire = False
        slot.established = True
        slot.open = True
        slot.anchored = True
        slot.counted = True
        slot.parity = True
        slot.counted_prev = False
        slot.doubt = {DIR_CENTRAL: True, DIR_PERIPHERAL: True}
        slot.anchor = t
        slot.last_anchor = t
        slot.sync_point = (slot.counter, t, slot.unmapped)
        slot.window_extra = 0
        slot.window_start = t
        slot.window_width = 0
        slot.prev_span = 0
        slot.channel = slot.channel_prev = slot.channel_alt = None
        slot.due_open = True
        slot.time_due = t + DECISION_DELAY

    # ------------------------------------------------------------------------
    # Re-acquisition with interval and counter recovery
    #   A packet is an event start when its channel differs from that of the
    #   slot's previous packet, or when it follows that packet by more than
    #   its airtime and START_GAP. An attempt runs in the shared engine, and
    #   its result waits in the slot until the next event start.
    # ------------------------------------------------------------------------
    def _is_start(self, slot, packet):
        if slot.last_packet is None:
            return True
        t_last, chan_last, length_last = slot.last_packet
        return packet.chan != chan_last \
            or packet.ts - t_last > (length_last + 10) * 8 * 88 + START_GAP

    def _track(self, slot, packet, newer, stray, opens, counter):
        began = False
        if stray and not slot.tracking:
            slot.tracking = True
            slot.starts = []
            slot.sync = slot.sync_point
            began = True
        elif opens and not stray and not slot.reacquire:
            slot.tracking = False
            slot.starts = []
            slot.armed = None
            slot.update = slot.update or slot.update_next
            slot.update_next = False
        if not slot.tracking or not newer:
            return
        if not began and not self._is_start(slot, packet):
            return

        # A recorded start makes any result in the engine stale
        slot.starts = (slot.starts + [(packet.ts, packet.chan, counter)])[-STARTS_KEPT:]
        slot.armed = None
        if slot.reacquire:
            self._request(slot)

    def _apply(self, slot, packet, in_window):
        self._engine(self.now)
        result, slot.armed = slot.armed, None
        offset = packet.ts - result["window_start"]
        provisional = result["units"] is None
        if offset < 0 or (not provisional and offset > result["window_width"]):
            return False
        entry = 0
        if provisional:
            entry = next((k for k, chan in enumerate(result["channels"])
                          if chan is not None and chan == packet.chan), None)
            if entry is None:
                return False
        elif result["channel"] is not None and packet.chan != result["channel"]:
            return False
        if result["ready"] is None or result["ready"] > self.now:
            self.stats["late"] += 1
            return False
        if result["counter"] is not None:
            slot.counter = (result["counter"] + entry) & 0xFFFF
            slot.unmapped = result["unmapped"] if not provisional else result["unmapped_list"][entry]
            slot.counter_modulo = result["modulo"]

        # A provisional counter keeps the slot in re-acquisition on its old
        # interval, and the start it applied at gives the interval next
        if provisional:
            kept = slot.reacquire, slot.sync_point, slot.confirmed
            self._reanchor(slot, packet.ts)
            slot.reacquire, slot.sync_point, slot.confirmed = kept
            slot.provisional = True
            self.stats["provisional"] += 1
            return True

        # An update heard during the search waits for the next schedule
        changed = result["changed"] or not in_window
        slot.update = slot.update_next or (slot.update and not changed)
        slot.update_next = False
        slot.provisional = False
        slot.interval = result["units"] * UNIT_SAMPLES
        slot.timeout = TRACKING_TIMEOUT
        slot.tracking = False
        slot.starts = []
        slot.wrong = 0
        slot.confirmed = True
        self.stats["recovered"] += 1
        self._reanchor(slot, packet.ts)
        return True

    # ------------------------------------------------------------------------
    # Recovery engine
    #   One request per slot. The engine grants the first waiting slot after
    #   the one served last, and an attempt takes ATTEMPT_OVERHEAD clocks
    #   (a bound) and one clock per evaluation. The attempt is computed when
    #   it is requested, which equals the RTL reading the starts at its grant
    #   as long as no start arrives in between that could apply the result.
    # ------------------------------------------------------------------------
    def _request(self, slot):
        self._engine(self.now)
        result, evaluations = self._attempt(slot)
        slot.request += 1
        waiting = self.engine_queue.get(slot.index)
        since = self.now if waiting is None else waiting[0]
        passes = self.attempt_passes
        clocks = ATTEMPT_OVERHEAD + min(evaluations, EVALUATION_CAP) + (passes - 1) * PASS_OVERHEAD
        self.engine_queue[slot.index] = (since, slot.request, clocks)
        if result is not None:
            result["request"] = slot.request
            result["ready"] = None
        slot.armed = result
        self._engine(self.now)

    def _engine(self, now):
        while self.engine_queue:
            grant = max(self.engine_free, min(item[0] for item in self.engine_queue.values()))
            if grant > now:
                return
            waiting = sorted(k for k, item in self.engine_queue.items() if item[0] <= grant)
            index = next((k for k in waiting if k > self.engine_last), waiting[0])
            _, request, clocks = self.engine_queue.pop(index)
            self.engine_free = grant + clocks
            self.engine_last = index
            self.engine_grants.append((index, grant, self.engine_free))
            slot = self.slots.get(index)
            if slot is not None and slot.armed is not None and slot.armed["request"] == request:
                slot.armed["ready"] = self.engine_free

    # One attempt on the kept starts, as (result or None, evaluations). The
    # result holds the window, channel and counter of the event after the
    # latest start. Its counter is None when the channel map is unknown, and
    # the stepped one is then kept.
    def _attempt(self, slot):
        self.stats["attempts"] += 1
        self.attempt_passes = 1
        starts = list(slot.starts)
        least = 1 if slot.update else 3
        units = []
        while len(starts) >= least:
            units = []
            for (t0, _, _), (t1, _, _) in zip(starts, starts[1:]):
                spacing = t1 - t0
                count = (spacing + UNIT_SAMPLES // 2) // UNIT_SAMPLES
                widening = WINDOW_BASE + ((spacing * slot.widen_factor) >> 20)
                if not 6 <= count <= LONGEST_UNITS \
                        or abs(spacing - count * UNIT_SAMPLES) > 2 * widening + 88:
                    break
                units.append(count)
            if len(units) < len(starts) - 1:
                starts = starts[len(units) + 1:]
                continue
            base = min(units, default=0)
            if any(u % base for u in units):
                starts = starts[1:]
                continue
            break
        else:
            return None, 0

        offsets = [0]
        for count in units:
            offsets.append(offsets[-1] + count // base)
        interval = base * UNIT_SAMPLES
        widening = WINDOW_BASE + ((interval * slot.widen_factor) >> 20)
        result = {"units": base, "counter": None, "channel": None, "unmapped": None,
                  "modulo": False, "window_start": starts[-1][0] + interval - widening,
                  "window_width": 2 * widening, "changed": interval != slot.interval}
        c_sync, t_sync, unmapped_sync = slot.sync
        t_first, _, c_step = starts[0]
        if slot.unchecked or not slot.csa_known:
            if len(starts) < 3:
                return None, 0
            # After an unread update the first start is the instant event when
            # it was labelled c_sync + 1 and the interval did not shrink
            if slot.update and c_step == (c_sync + 1) & 0xFFFF and interval >= slot.interval:
                following = (c_step + offsets[-1] + 1) & 0xFFFF
                result.update(counter=following, unmapped=(unmapped_sync + (
                    (following - c_sync) & 0xFFFF) * slot.hop) % 37)
            return result, 0

        used = bin(slot.chan_map).count("1")
        channels = [chan for _, chan, _ in starts]
        # c_sync itself is a candidate, for a sync point moved one event
        # ahead by two chance matches in a row. After an unread update the
        # old schedule holds up to event c_sync + 1, which lies at least the
        # old interval less its widening after the sync point.
        span = min(SEARCH_LIMIT, 2 + (t_first - t_sync) // RANGE_STEP)
        if slot.update:
            lead = slot.interval - (slot.interval >> 10) - UPDATE_SLACK
            span = min(SEARCH_LIMIT, 1 + max(0, t_first - t_sync - lead) // RANGE_STEP)
        ranged = slot.update and span <= UPDATE_SPAN
        if len(starts) < 3 and not ranged:
            return None, 0
        if slot.csa2:
            candidates = range(c_sync + ranged, c_sync + 1 + span)

            def channel(c, k):
                return link.csa2_channel((c + k) & 0xFFFF, slot.ident, slot.chan_map)
        else:
            # CSA #1 repeats every 37 events, so the counter is known modulo
            # 37, except within a range of at most 37 events
            candidates = range(1, 1 + span) if ranged else range(37)

            def channel(r, k):
                return csa1_mapped((unmapped_sync + (r + k) * slot.hop) % 37, slot.chan_map)

        # One start is a hint that a second start must confirm among four
        # entries. Two to four starts also try the interval divisors when
        # their bound allows.
        def bounded(hypotheses):
            if len(starts) == 1:
                return UPDATE_MATCH_INVERSE * PROVISIONAL_ENTRIES * hypotheses < used ** 2
            if len(starts) == 2:
                return UPDATE_MATCH_INVERSE * hypotheses < used ** 2
            return FALSE_MATCH_INVERSE * hypotheses < used ** len(channels)

        divisors = [1]
        if ranged and 2 <= len(starts) <= DIVISORS:
            divisors = [d for d in range(1, DIVISORS + 1) if base % d == 0 and base >= 6 * d]
            if not bounded(len(candidates) * len(divisors)):
                divisors = [1]
        if not bounded(len(candidates) * len(divisors)):
            return None, 0

        # Each candidate is tested from the oldest start on until its first
        # mismatch, so the count does not depend on the order of candidates.
        # Every divisor is tried, and one match over all of them is needed.
        evaluations = 0
        found = []
        for divisor in divisors:
            for c in candidates:
                for k, chan in zip(offsets, channels):
                    evaluations += 1
                    if channel(c, k * divisor) != chan:
                        break
                else:
                    found.append((c, divisor))
        self.attempt_passes = len(divisors)
        if evaluations > EVALUATION_CAP:
            self.stats["capped"] += 1
            return None, evaluations
        if len(found) != 1:
            return None, evaluations
        found, divisor = found[0]
        if divisor != 1:
            offsets = [k * divisor for k in offsets]
            interval = base // divisor * UNIT_SAMPLES
            widening = WINDOW_BASE + ((interval * slot.widen_factor) >> 20)
            result.update(units=base // divisor, window_start=starts[-1][0] + interval - widening,
                          window_width=2 * widening, changed=interval != slot.interval)

        if slot.csa2:
            counter = found + offsets[-1]
        elif ranged:
            counter = c_sync + found + offsets[-1]
        else:
            # The counter of the first start that is nearest to its stepped
            # counter among those with the residue found
            distance = (((c_step - c_sync) & 0xFFFF) - found) % 37
            first = c_step - distance if distance <= 18 else c_step + 37 - distance
            counter = first + offsets[-1]

        def unmapped_of(c):
            return (unmapped_sync + ((c - c_sync) & 0xFFFF) * slot.hop) % 37

        following = (counter + 1) & 0xFFFF
        result.update(counter=following, unmapped=unmapped_of(following),
                      modulo=not slot.csa2 and not ranged,
                      channel=channel(found, offsets[-1] + 1))

        # One start: the counters of the next four events, each applied at the
        # first start on its channel
        if len(starts) == 1:
            ahead = [channel(found, k) for k in range(1, PROVISIONAL_ENTRIES + 1)]
            ahead = [chan if ahead.count(chan) == 1 else None for chan in ahead]
            result.update(units=None, window_start=t_first + PROVISIONAL_LEAD, window_width=None,
                          channel=ahead[0], channels=ahead,
                          unmapped_list=[unmapped_of(following + k)
                                         for k in range(PROVISIONAL_ENTRIES)])
        return result, evaluations

    # ------------------------------------------------------------------------
    # Control PDUs
    # ------------------------------------------------------------------------
    def _control(self, slot, packet, pdu, encrypted):
        if not packet.crc_ok or packet.dir == DIR_UNKNOWN or pdu[0] & 3 != link.LLID_CONTROL \
                or packet.flags & (1 << PKT_RETRANSMIT):
            return
        self._act(slot, control_kind(pdu, encrypted, packet.event_counter), packet.dir, packet.ts)

    # A control PDU that ccm decrypted, payload from the opcode on. Once one
    # has arrived, the slot's encrypted control PDUs are known to be read, so
    # the length-12 rule no longer turns its channel check off.
    def control_in(self, index, counter, direction, length, payload):
        slot = self.slots.get(index)
        if slot is None:
            return
        slot.readable = True
        pdu = bytes([link.LLID_CONTROL, length]) + bytes(payload)
        self._act(slot, control_kind(pdu, False, counter), direction)

    def _act(self, slot, kind, direction, ts=None):
        if kind is None:
            return
        what, instant, fields = kind
        if what == CTRL_START_ENC and direction != DIR_PERIPHERAL:
            return
        if what == CTRL_TERMINATE:
            slot.terminate = True
        elif what == CTRL_START_ENC:
            slot.enc_armed = True
            slot.readable = False
            if slot.session is not None:
                slot.session.restart(ts)
        elif what == CTRL_PAUSE_ENC:
            slot.enc_armed = False
            slot.enc_on[DIR_CENTRAL] = False

        # The peripheral's LL_PAUSE_ENC_RSP is itself encrypted, so its
        # direction turns plaintext only after it
        elif what == CTRL_PAUSE_RSP:
            if direction != DIR_UNKNOWN:
                slot.enc_on[direction] = False
        elif what == CTRL_MAP_UNKNOWN:
            slot.unchecked = slot.unchecked or not slot.readable
        elif what == CTRL_CONN_UNKNOWN:
            if direction == DIR_CENTRAL and not slot.readable:
                slot.update_next = slot.update_next or slot.tracking
                slot.update = slot.update or not slot.tracking
        else:
            self._update(slot, what, instant, fields)

    def _update(self, slot, what, instant, fields):
        kind = {CTRL_MAP: PEND_MAP, CTRL_CONN: PEND_CONN, CTRL_PHY: PEND_PHY}[what]
        if kind == PEND_MAP:
            slot.unchecked = False
        if kind == PEND_CONN:
            slot.update = slot.update_next = False
        update = dict(fields, kind=kind, instant=instant)
        if _signed16(instant - slot.counter) > 0:
            slot.pending = update
            return

        # An instant already reached applies at once and reopens the event
        slot.pending = None
        if kind == PEND_PHY:
            self.leave(slot, update, slot.anchor, slot.counter, self.now)
        elif kind == PEND_MAP:
            slot.chan_map = update["chan_map"]
            if slot.open:
                slot.open = False
                slot.channel = None
                slot.due_open = False
                slot.time_due = self.now
                self.advance(self.now)
        else:
            slot.open = False
            slot.anchor += update["offset"]
            slot.window_extra = update["size"]
            slot.interval = update["interval"]
            slot.timeout = update["timeout"]
            slot.move(OP_CONTROL, slot.anchor - slot.last_anchor)

    # ------------------------------------------------------------------------
    # Planned units: decryption and reassembly
    # ------------------------------------------------------------------------
    def _planned(self, slot, packet):
        if not packet.crc_ok or packet.dir == DIR_UNKNOWN:
            events = []
            if not packet.crc_ok and packet.dir != DIR_UNKNOWN:
                events = self.reassembly.lost(slot.index, packet.dir)
            return [(packet, packet.pdu, events)]
        length = packet.length
        if not packet.flags & (1 << PKT_ENCRYPTED):
            return [self._finish(slot, packet, packet.pdu[2:2 + length], True)]
        if self.keystore is None:
            return [self._finish(slot, packet, None, False)]
        if slot.session is None:
            return [self._finish(slot, packet, None, False, failed=True)]
        retransmit = bool(packet.flags & (1 << PKT_RETRANSMIT))
        done = []
        for item, plain in slot.session.offer(packet.dir, packet, retransmit):
            done.append(self._finish(slot, item, plain, plain is not None, failed=plain is None))
        return done

    def _finish(self, slot, packet, plain, readable, failed=False):
        if failed:
            packet.flags |= 1 << PKT_MIC_FAIL
            self.stats["mic_fail"] += 1
        record_pdu = packet.pdu
        if packet.flags & (1 << PKT_ENCRYPTED) and readable:
            packet.flags |= 1 << PKT_DECRYPTED
            self.stats["decrypted"] += 1
            record_pdu = packet.pdu[:2] + plain + packet.pdu[2 + len(plain):]
        if self.slots.get(slot.index) is not slot:
            return packet, record_pdu, []
        retransmit = packet.flags & (1 << PKT_RETRANSMIT)
        llid = packet.pdu[0] & 3
        if llid == link.LLID_CONTROL:
            if readable:
                self._session_control(slot, packet, plain)
            if packet.flags & (1 << PKT_DECRYPTED):
                self.control_in(slot.index, packet.event_counter, packet.dir, len(plain), plain[:14])
            return packet, record_pdu, []
        if failed:
            return packet, record_pdu, self.reassembly.lost(slot.index, packet.dir)
        if not readable or retransmit or packet.flags & (1 << PKT_OUTSIDE) or not plain:
            return packet, record_pdu, []
        decrypted = bool(packet.flags & (1 << PKT_DECRYPTED))
        return packet, record_pdu, self.reassembly.push(slot.index, packet.dir, llid, plain,
                                                        packet.event_counter, packet.ts, decrypted)

    def _session_control(self, slot, packet, payload):
        if packet.flags & (1 << PKT_RETRANSMIT) or self.keystore is None:
            return
        parsed = link.parse_control(payload)
        if parsed is None:
            return
        if parsed["op"] == link.LL_ENC_REQ and packet.dir == DIR_CENTRAL and "skd" in parsed:
            slot.enc_request = parsed
        elif parsed["op"] == link.LL_ENC_RSP and packet.dir == DIR_PERIPHERAL \
                and slot.enc_request and "skd" in parsed:
            request = slot.enc_request
            central, peripheral = slot.identities
            ltk = self.keystore.long_term_key(request["ediv"], request["rand"], central, peripheral)
            slot.session = None
            if ltk is not None:
                key = crypto.session_key(ltk, request["skd"], parsed["skd"])
                slot.session = ccm.Session(key, crypto.session_iv(request["iv"], parsed["iv"]), packet.ts)

    # ------------------------------------------------------------------------
    # End of the run
    # ------------------------------------------------------------------------
    def flush(self):
        done = []
        for slot in list(self.slots.values()):
            if slot.session is None:
                continue
            for item, plain in slot.session.flush():
                done.append(self._finish(slot, item, plain, plain is not None, failed=plain is None))
        return done
