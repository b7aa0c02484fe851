# ============================================================================
# front.py
# Bit-exact demodulator, address table and combiner
# ============================================================================

from dataclasses import dataclass, field, replace
import math

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
BINS = 44
ADV_AA = 0x8E89BED6
ADV_CRC_INIT = 0x555555
ADV_AA_ERRORS = 1                 # table addresses must match exactly
SLOT_NONE = 127
CHAN_NONE = 63

ANGLE_BITS = 12
CORDIC_STEPS = 10
ATAN_TABLE = tuple(round(math.atan(2.0 ** -k) * (1 << ANGLE_BITS) / (2 * math.pi))
                   for k in range(CORDIC_STEPS))

POWER_SHIFT = 9                   # psum adds P >> 9
RSSI_OFFSET = 8 * POWER_SHIFT     # log8(512)
TS_LO_BITS = 20
CLEAR_FRAMES = 2

ALT_THRESHOLD_DEFAULT = 256       # angle units, 2 pi / 4096 per sample
RUN_START = 2                     # alternation that restarts the mean
RUN_LOCK = 4                      # alternations that load the offset estimate
EYE_LEVEL = 1800                  # nominal |2g - est| of a bit
EST_SHIFT = 4
AMP_SHIFT = 4
AMP_MAX = 4095
ALIAS_THRESHOLD_DEFAULT = 80      # log8 counts, 0.376 dB each
ALIAS_ENTRIES = 4
ALIAS_LIVE_FRAMES = 4
ALIAS_CHECK_SINCE = 2

TABLE_SETS = 512
TABLE_CHAIN = 8

COMBINE_WINDOW_DEFAULT = 256      # clk_core cycles
COMBINE_TS_SPAN = 88              # samples, 2 bin-samples
COMBINE_INPUT_DEPTH = 66

SEARCH, RX, DROP, CAND = 0, 1, 2, 3


# ----------------------------------------------------------------------------
# Channel map
# ----------------------------------------------------------------------------
def bin_to_channel(b):
    m = b - 2
    if m < 0 or m > 39:
        return CHAN_NONE
    if m == 0:
        return 37
    if m == 12:
        return 38
    if m == 39:
        return 39
    if m < 12:
        return m - 1
    return m - 2


def channel_to_bin(c):
    if c == 37:
        return 2
    if c == 38:
        return 14
    if c == 39:
        return 41
    if c <= 10:
        return c + 3
    return c + 4


# ----------------------------------------------------------------------------
# Link layer helpers
# ----------------------------------------------------------------------------
def reverse_bits(value, width):
    out = 0
    for k in range(width):
        if value >> k & 1:
            out |= 1 << (width - 1 - k)
    return out


def whitening_seed(chan):
    return (chan & 0x3F) | 0x40


def whiten_step(lfsr):
    out = lfsr & 1
    lfsr >>= 1
    if out:
        lfsr ^= 0x44
    return out, lfsr


def whiten(data, chan):
    lfsr = whitening_seed(chan)
    res = bytearray()
    for byte in data:
        v = 0
        for k in range(8):
            out, lfsr = whiten_step(lfsr)
            v |= ((byte >> k & 1) ^ out) << k
        res.append(v)
    return bytes(res)


def crc_seed(crc_init):
    return reverse_bits(crc_init, 24)


def crc_step(state, bit):
    feedback = (state ^ bit) & 1
    state >>= 1
    if feedback:
        state |= 1 << 23
        state ^= 0x5A6000
    return state


def crc24(data, crc_init):
    """CRC as transmitted, little endian: byte 0 is sent first."""
    state = crc_seed(crc_init)
    for byte in data:
        for k in range(8):
            state = crc_step(state, byte >> k & 1)
    return state


def air_bits(aa, pdu, chan, crc_init):
    """Preamble, access address and whitened PDU with CRC, in air order."""
    crc = crc24(pdu, crc_init)
    body = whiten(bytes(pdu) + crc.to_bytes(3, "little"), chan)
    first = aa & 1
    bits = [(first ^ 1) ^ ((7 - k) & 1) for k in range(8)]
    bits += [aa >> k & 1 for k in range(32)]
    for byte in body:
        bits += [byte >> k & 1 for k in range(8)]
    return bits


# ----------------------------------------------------------------------------
# Arithmetic shared with the RTL
# ----------------------------------------------------------------------------
def log8(x):
    """8 * log2(x), piecewise linear: exponent then three mantissa bits."""
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    if e >= 3:
        frac = (x >> (e - 3)) & 7
    else:
        frac = (x << (3 - e)) & 7
    return 8 * e + frac


def normalize(re, im):
    mag = (re if re >= 0 else ~re) | (im if im >= 0 else ~im)
    shift = max(0, mag.bit_length() - 15)
    return re >> shift, im >> shift


def cordic_angle(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    for k in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN_TABLE[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN_TABLE[k]
    z &= (1 << ANGLE_BITS) - 1
    return z - (1 << ANGLE_BITS) if z >> (ANGLE_BITS - 1) else z


def discriminate(i, q, prev_i, prev_q):
    re = i * prev_i + q * prev_q
    im = q * prev_i - i * prev_q
    return cordic_angle(*normalize(re, im))


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------
@dataclass
class Packet:
    rx: int = 0
    bin: int = 0
    chan: int = CHAN_NONE
    aa: int = 0
    aa_adv: int = 0
    table_hit: int = 0
    table_slot: int = SLOT_NONE
    ts: int = 0
    header: int = 0
    length: int = 0
    crc: int = 0
    crc_ok: int = 0
    rssi: int = 0
    rx_seen: int = 0
    rssi_a: int = 0
    rssi_b: int = 0
    slot: int = SLOT_NONE
    event_counter: int = 0
    dir: int = 0
    flags: int = 0
    pdu: bytes = b""
    end_ts: int = 0               # frame_ts of the last bit, for ordering

    def words(self):
        padded = self.pdu + bytes(-len(self.pdu) % 4)
        return [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]


def pdu_words(length):
    return (length + 5 + 3) // 4


RECEPTION_FIELDS = ("rx", "bin", "chan", "aa", "aa_adv", "table_hit", "table_slot", "ts",
                    "header", "length", "crc", "crc_ok", "rssi")
DIVERSITY_FIELDS = ("rx_seen", "rssi_a", "rssi_b")


# ----------------------------------------------------------------------------
# Address table
# ----------------------------------------------------------------------------
def table_hash(aa, way):
    if way == 0:
        v = aa ^ (aa >> 9) ^ (aa >> 18) ^ (aa >> 27)
    else:
        r = ((aa << 13) | (aa >> 19)) & 0xFFFFFFFF
        v = reverse_bits(r & 0x1FF, 9) ^ (r >> 9) ^ (r >> 18) ^ (r >> 27) ^ (aa >> 4)
    return v & (TABLE_SETS - 1)


class AddressTable:
    """Two-way cuckoo table. Insertion walks one eviction chain per way."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ways = [[None] * TABLE_SETS for _ in range(2)]

    def lookup(self, aa):
        for way in range(2):
            entry = self.ways[way][table_hash(aa, way)]
            if entry is not None and entry[0] == aa:
                return entry
        return None

    def _chain(self, aa, start):
        """Slots of the eviction chain starting in way start, ending on a free slot."""
        path = []
        way, key = start, aa
        for _ in range(TABLE_CHAIN):
            index = table_hash(key, way)
            path.append((way, index))
            entry = self.ways[way][index]
            if entry is None:
                return path
            key = entry[0]
            way ^= 1
        return None

    def insert(self, aa, slot, crc_init):
        for way in range(2):
            index = table_hash(aa, way)
            entry = self.ways[way][index]
            if entry is not None and entry[0] == aa:
                self.ways[way][index] = (aa, slot, crc_init)
                return True
        for start in range(2):
            path = self._chain(aa, start)
            if path is None:
                continue
            for k in range(len(path) - 1, 0, -1):
                src, dst = path[k - 1], path[k]
                self.ways[dst[0]][dst[1]] = self.ways[src[0]][src[1]]
            self.ways[path[0][0]][path[0][1]] = (aa, slot, crc_init)
            return True
        return False

    def remove(self, aa):
        for way in range(2):
            index = table_hash(aa, way)
            entry = self.ways[way][index]
            if entry is not None and entry[0] == aa:
                self.ways[way][index] = None
                return True
        return False


# ----------------------------------------------------------------------------
# Demodulator
# ----------------------------------------------------------------------------
def _phase_reset():
    return dict(bits=0, pre=63, run=0, dsign=0, prevg=0, m=0, est=0, amp=0,
                acc=0, nbit=0, wht=0, crc=0, hdr0=0, length=0)


def _shared_reset():
    return dict(state=SEARCH, since=0, par=0, lp=0, psum=0, amp=0, strength=0, aa=0, adv=0,
                hit=0, slot=0, ts_lo=0)


class Demodulator:
    def __init__(self, rx=0):
        self.rx = rx
        self.alt_threshold = ALT_THRESHOLD_DEFAULT
        self.alias_threshold = ALIAS_THRESHOLD_DEFAULT
        self.table = AddressTable()
        self.reset()

    # control
    def reset(self):
        self.table.reset()
        self.frame = 0
        self.syncs = 0
        self.crc_errors = 0
        self.alias_rejects = 0
        self.packets = 0
        self.prev = [(0, 0)] * BINS
        self.last_step = [0] * BINS
        self.shared = [_shared_reset() for _ in range(BINS)]
        self.phase = [[_phase_reset(), _phase_reset()] for _ in range(BINS)]
        self.alias = [None] * ALIAS_ENTRIES
        self.buffers = [dict() for _ in range(BINS)]
        self.clear = CLEAR_FRAMES

    def flush(self):
        self.clear = CLEAR_FRAMES

    def table_insert(self, aa, slot, crc_init):
        return self.table.insert(aa, slot, crc_init)

    def table_remove(self, aa):
        return self.table.remove(aa)

    # alias list
    def _alias_find(self, aa):
        for k, entry in enumerate(self.alias):
            if entry is not None and entry[2] <= ALIAS_LIVE_FRAMES and entry[0] == aa:
                return k
        return None

    def _alias_record(self, aa, strength):
        k = self._alias_find(aa)
        if k is not None:
            self.alias[k] = [aa, max(self.alias[k][1], strength), 0]
            return
        for k, entry in enumerate(self.alias):
            if entry is None or entry[2] > ALIAS_LIVE_FRAMES:
                self.alias[k] = [aa, strength, 0]
                return

    def _alias_rejects(self, aa, strength):
        k = self._alias_find(aa)
        if k is None or self.alias_threshold == 0:
            return False
        return self.alias[k][1] - strength >= self.alias_threshold

    # one frame of 44 bin-samples
    def process_frame(self, frame_ts, bins_i, bins_q):
        parity = self.frame & 1
        self.frame += 1
        clearing = self.clear > 0
        if clearing:
            self.clear -= 1
            self.prev = [(0, 0)] * BINS
            self.last_step = [0] * BINS
            self.shared = [_shared_reset() for _ in range(BINS)]
            for contexts in self.phase:
                contexts[parity] = _phase_reset()
            self.alias = [None] * ALIAS_ENTRIES
        for entry in self.alias:
            if entry is not None:
                entry[2] = min(entry[2] + 1, 7)
        out = []
        for b in range(BINS):
            i, q = int(bins_i[b]), int(bins_q[b])
            pkt = self._sample(b, parity, frame_ts, i, q)
            if pkt is not None:
                out.append(pkt)
        return out

    def _sample(self, b, parity, frame_ts, i, q):
        prev_i, prev_q = self.prev[b]
        self.prev[b] = (i, q)
        f = discriminate(i, q, prev_i, prev_q)
        g = f + self.last_step[b]         # phase step over one symbol
        self.last_step[b] = f
        power = i * i + q * q
        level = log8(power)
        chan = bin_to_channel(b)

        sh = self.shared[b]
        if sh["state"] == DROP:
            sh = self.shared[b] = _shared_reset()
            self.phase[b][parity] = _phase_reset()
        ph = self.phase[b][parity]

        if sh["state"] == SEARCH:
            sh["lp"] = sh["lp"] + (((level << 3) - sh["lp"]) >> 2)
            match = self._search(g, chan, ph)
            if match is not None:
                self._candidate(b, parity, frame_ts, chan, sh, ph, match)
            return None

        # The first phase to match the sync word is often the worse one, so the
        # other phase takes the packet when it matches with a wider eye.
        if sh["state"] == CAND:
            match = self._search(g, chan, ph)
            if match is not None and match[0] == sh["aa"] and ph["amp"] > sh["amp"]:
                self._sync(b, parity, frame_ts, chan, sh, ph, match)
            else:
                self._sync_candidate(b, parity, sh)
            return None

        since = sh["since"]
        sh["since"] = min(since + 1, 3)
        if parity != sh["par"]:
            self.phase[b][parity] = _phase_reset()
            if since == ALIAS_CHECK_SINCE and self._alias_rejects(sh["aa"], sh["strength"]):
                sh["state"] = DROP
                self.alias_rejects += 1
            return None
        return self._receive(b, frame_ts, g, power, chan, sh, ph)

    def _search(self, g, chan, ph):
        # alternation run over the preamble
        d = g - ph["prevg"]
        threshold = 2 * self.alt_threshold
        qualifies = d >= threshold or -d >= threshold
        sign = 1 if d > 0 else 0
        if qualifies:
            run = min(ph["run"] + 1, 7) if ph["run"] > 0 and sign != ph["dsign"] else 1
            ph["dsign"] = sign
        else:
            run = 0
        ph["run"] = run

        # offset estimate
        # The first and last step of a run straddle its edges, so the mean
        # restarts on the second step and the estimate is loaded from the
        # mean before this step is added.
        error = 2 * g - ph["est"]
        if run >= RUN_LOCK:
            ph["est"] = ph["m"]
            ph["pre"] = 0
        else:
            ph["est"] += (error - (EYE_LEVEL if error >= 0 else -EYE_LEVEL)) >> EST_SHIFT
            ph["pre"] = min(ph["pre"] + 1, 63)
        if run == RUN_START:
            ph["m"] = g + ph["prevg"]
        else:
            ph["m"] = ph["m"] + ((g + ph["prevg"] - ph["m"]) >> 2)

        # eye opening
        magnitude = min(error if error >= 0 else ~error, AMP_MAX)
        ph["amp"] = ph["amp"] + ((magnitude - ph["amp"]) >> AMP_SHIFT)

        bit = 1 if error >= 0 else 0
        ph["bits"] = (ph["bits"] >> 1) | (bit << 31)
        ph["prevg"] = g

        aa = ph["bits"]
        if chan == CHAN_NONE or ph["pre"] > 32:
            return None
        adv = bin(aa ^ ADV_AA).count("1") <= ADV_AA_ERRORS
        if adv:
            aa = ADV_AA
        entry = None if adv else self.table.lookup(aa)
        if not adv and entry is None:
            return None
        return aa, adv, entry

    def _start(self, b, parity, chan, ph, match):
        _, adv, entry = match
        crc_init = ADV_CRC_INIT if adv else entry[2]
        rx_ctx = _phase_reset()
        rx_ctx.update(est=ph["est"], wht=whitening_seed(chan), crc=crc_seed(crc_init))
        self.phase[b][parity] = rx_ctx
        self.buffers[b] = dict()

    def _candidate(self, b, parity, frame_ts, chan, sh, ph, match):
        aa, adv, entry = match
        self.shared[b] = dict(state=CAND, since=0, par=parity, lp=0, psum=0, amp=ph["amp"],
                              strength=sh["lp"] >> 3, aa=aa, adv=int(adv),
                              hit=int(entry is not None),
                              slot=entry[1] if entry is not None else 0,
                              ts_lo=frame_ts & ((1 << TS_LO_BITS) - 1))
        self._start(b, parity, chan, ph, match)

    def _sync(self, b, parity, frame_ts, chan, sh, ph, match):
        aa, adv, entry = match
        self.syncs += 1
        self.shared[b] = dict(state=RX, since=0, par=parity, lp=0, psum=0, amp=0,
                              strength=sh["strength"], aa=aa, adv=int(adv),
                              hit=int(entry is not None),
                              slot=entry[1] if entry is not None else 0,
                              ts_lo=frame_ts & ((1 << TS_LO_BITS) - 1))
        self._start(b, parity, chan, ph, match)
        self._alias_record(aa, sh["strength"])

    def _sync_candidate(self, b, parity, sh):
        self.syncs += 1
        sh.update(state=RX, since=1, amp=0)
        self.phase[b][parity] = _phase_reset()
        self._alias_record(sh["aa"], sh["strength"])

    def _receive(self, b, frame_ts, g, power, chan, sh, ph):
        bit = 1 if 2 * g >= ph["est"] else 0
        out, ph["wht"] = whiten_step(ph["wht"])
        data = bit ^ out
        ph["crc"] = crc_step(ph["crc"], data)
        ph["acc"] = (ph["acc"] >> 1) | (data << 31)
        ph["nbit"] += 1
        sh["psum"] += power >> POWER_SHIFT
        nbit = ph["nbit"]
        if nbit == 16:
            ph["hdr0"] = ph["acc"] >> 16 & 0xFF
            ph["length"] = ph["acc"] >> 24
        end = nbit == 8 * (ph["length"] + 5)
        tail = nbit % 32
        if tail == 0 or end:
            word = ph["acc"] >> (32 - tail) if tail else ph["acc"]
            self.buffers[b][(nbit - 1) >> 5] = word
        if not end:
            return None

        rssi = log8(sh["psum"]) - log8(nbit) + RSSI_OFFSET
        mask = (1 << TS_LO_BITS) - 1
        words = self.buffers[b]
        pdu = b"".join(words[k].to_bytes(4, "little") for k in range(len(words)))
        pkt = Packet(rx=self.rx, bin=b, chan=chan, aa=sh["aa"], aa_adv=sh["adv"],
                     table_hit=sh["hit"] if not sh["adv"] else 0,
                     table_slot=sh["slot"] if sh["hit"] and not sh["adv"] else SLOT_NONE,
                     ts=frame_ts - ((frame_ts - sh["ts_lo"]) & mask),
                     header=ph["hdr0"] | ph["length"] << 8, length=ph["length"],
                     crc=ph["acc"] >> 8, crc_ok=int(ph["crc"] == 0),
                     rssi=min(max(rssi, 0), 255), pdu=pdu[:nbit // 8], end_ts=frame_ts)
        self.packets += 1
        if not pkt.crc_ok:
            self.crc_errors += 1
        self.shared[b] = _shared_reset()
        self.phase[b][sh["par"]] = _phase_reset()
        return pkt


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------
def is_copy(a, b):
    return (a.chan == b.chan and a.aa == b.aa and a.length == b.length
            and abs(a.ts - b.ts) <= COMBINE_TS_SPAN)


def keep_first(a, b):
    """True when copy a (receiver A) is kept over copy b."""
    if a.crc_ok != b.crc_ok:
        return bool(a.crc_ok)
    return a.rssi >= b.rssi


class Combiner:
    """Cycle model of the matcher. Arrival cycles are the input FIFO write cycles.

    Every clock the matcher takes one action, in this order: the copy of A
    that the expiry scan holds, that of B, the head of input A, of B. An input
    head is taken in one clock, compared in the next and acted on in the third.
    Each side keeps one pending copy per bin, and each side's scan looks at
    one bin a clock for a copy whose window has passed.
    """

    def __init__(self):
        self.window = COMBINE_WINDOW_DEFAULT
        self.reset()

    def reset(self):
        self.incoming = [[], []]
        self.inputs = [[], []]
        self.input_drops = 0
        self.pending = [{}, {}]             # bin -> (last cycle of the window, descriptor)
        self.scan = [0, 0]
        self.found = [None, None]           # bin held by each side's scan
        self.busy = None
        self.busy_wait = 0
        self.cycle = 0
        self.out = []
        self.absent_drops = 0
        self.last_side = 1

    def push(self, side, pkt, cycle):
        self.incoming[side].append((cycle, pkt))

    def _emit(self, side, pkt, other=None):
        if other is None:
            kept = replace(pkt)
            kept.rx = side
            kept.rx_seen = 1 << side
            kept.rssi_a = pkt.rssi if side == 0 else 0
            kept.rssi_b = pkt.rssi if side == 1 else 0
        else:
            a, b = (pkt, other) if side == 0 else (other, pkt)
            first = keep_first(a, b)
            kept = replace(a if first else b)
            kept.rx = 0 if first else 1
            kept.rx_seen = 3
            kept.rssi_a, kept.rssi_b = a.rssi, b.rssi
        self.out.append(kept)

    def _act(self):
        """Act on the taken head; return the entry (side, bin) it changed."""
        side, pkt, action = self.busy
        self.busy = None
        if action != "evict":
            self.inputs[side].pop(0)
        if action == "match":
            other = self.pending[side ^ 1].pop(pkt.bin)[1]
            self._emit(side, pkt, other)
            return (side ^ 1, pkt.bin)
        if action == "insert":
            self.pending[side][pkt.bin] = ((self.cycle + (self.window - 1) % 1024) % 65536, pkt)
            return (side, pkt.bin)
        if action == "evict":
            self._emit(side, self.pending[side].pop(pkt.bin)[1])
            return (side, pkt.bin)
        if action == "single":
            self._emit(side, pkt)
        elif action == "drop":
            self.absent_drops += 1
        return None

    def _match(self, b_present):
        """One matcher clock; return the entry changed and the side expired."""
        now = self.cycle
        if self.busy is not None:
            if self.busy_wait:
                self.busy_wait -= 1
                return None, None
            return self._act(), None
        for side in range(2):
            if self.found[side] is not None and not self.inputs[side ^ 1]:
                entry = self.pending[side].pop(self.found[side])
                self._emit(side, entry[1])
                return None, side
        ready = [bool(q) and q[0][0] <= now - 3 for q in self.inputs]
        if not ready[0] and not ready[1]:
            return None, None
        if not ready[0]:
            side = 1
        elif not ready[1]:
            side = 0
        else:
            side = 1 - self.last_side
        self.last_side = side
        arrived, pkt = self.inputs[side][0]
        young = now - arrived <= (self.window - 1) % 1024
        self.busy_wait = 1
        if not b_present:
            self.busy = (side, pkt, "single" if side == 0 else "drop")
            return None, None
        lonely = not self.inputs[side ^ 1]
        other = self.pending[side ^ 1].get(pkt.bin)
        if other is not None and is_copy(pkt, other[1]):
            action = "match"
        elif not young and lonely:
            action = "single"
        elif pkt.bin not in self.pending[side]:
            action = "insert"
        else:
            action = "evict"
        self.busy = (side, pkt, action)
        return None, None

    def _step(self, b_present):
        now = self.cycle
        due = []
        for side in range(2):
            entry = self.pending[side].get(self.scan[side])
            due.append(entry is not None and (now - entry[0] - 1) % 65536 < 32768)
        touched, expired = self._match(b_present)
        for side in range(2):
            if self.found[side] is None:
                if due[side] and touched != (side, self.scan[side]):
                    self.found[side] = self.scan[side]
                self.scan[side] = (self.scan[side] + 1) % BINS
            elif touched == (side, self.found[side]) or expired == side:
                self.found[side] = None

    def run(self, until, b_present=True):
        """Advance to cycle until; return the descriptors emitted meanwhile."""
        while self.cycle < until:
            held = [len(queue) for queue in self.inputs]
            self._step(b_present)
            for side in range(2):
                arriving = self.incoming[side]
                while arriving and arriving[0][0] == self.cycle:
                    if held[side] < COMBINE_INPUT_DEPTH:
                        self.inputs[side].append(arriving.pop(0))
                        held[side] += 1
                    else:
                        arriving.pop(0)
                        self.input_drops += 1
            self.cycle += 1
        out, self.out = self.out, []
        return out


# ----------------------------------------------------------------------------
# Stimulus: GFSK packets rendered at 2 MS/s per bin
# ----------------------------------------------------------------------------
def gfsk_baseband(bits, offset_hz=0.0, phase0=0.0, delay=0.0, bt=0.5, index=0.5,
                  rate=2e6, symbol_rate=1e6, over=16):
    """Complex envelope of a GFSK burst sampled at rate, delay in samples."""
    sps = int(rate / symbol_rate)
    fine = sps * over
    nrz = np.repeat(2.0 * np.asarray(bits, dtype=float) - 1.0, fine)
    span = np.arange(-2 * fine, 2 * fine + 1) / fine
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt)
    pulse = np.exp(-span ** 2 / (2 * sigma ** 2))
    pulse /= pulse.sum()
    freq = np.convolve(nrz, pulse, mode="same") * index / 2 * symbol_rate
    freq = np.concatenate([np.zeros(2 * fine), freq, np.zeros(2 * fine)])
    phase = phase0 + 2 * math.pi * np.cumsum(freq + offset_hz) / (rate * over)
    start = int(round(delay * over)) % over
    return np.exp(1j * phase[start::over])
