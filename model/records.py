# ============================================================================
# records.py
# Record builder
# ============================================================================

REC_PACKET = 0x01
REC_GAP_START = 0x02
REC_GAP_END = 0x03
REC_SLIP = 0x04
REC_RING_DROP = 0x05
REC_CONN_CREATE = 0x06
REC_CONN_RELEASE = 0x07
REC_TABLE_FULL = 0x08
REC_PHY_LEFT = 0x09
REC_RX_PRESENCE = 0x0A
REC_L2CAP_SDU = 0x10
REC_L2CAP_FRAG = 0x11
REC_TRIGGER = 0x20
REC_REG_RESPONSE = 0xF0

NAMES = {
    REC_PACKET: "PACKET", REC_GAP_START: "GAP_START", REC_GAP_END: "GAP_END", REC_SLIP: "SLIP",
    REC_RING_DROP: "RING_DROP", REC_CONN_CREATE: "CONN_CREATE", REC_CONN_RELEASE: "CONN_RELEASE",
    REC_TABLE_FULL: "TABLE_FULL", REC_PHY_LEFT: "PHY_LEFT", REC_RX_PRESENCE: "RX_PRESENCE",
    REC_L2CAP_SDU: "L2CAP_SDU", REC_L2CAP_FRAG: "L2CAP_FRAG", REC_TRIGGER: "TRIGGER",
    REC_REG_RESPONSE: "REG_RESPONSE",
}

# The crossing buffer and the host crossing hold 512 words, and no record
# built today is longer than a PACKET of 71 words.
RECORD_MAX_WORDS = 512

# pkt_flag_e bit positions
PKT_RETRANSMIT = 0
PKT_DESYNC = 1
PKT_OUTSIDE = 2
PKT_ENCRYPTED = 3
PKT_DECRYPTED = 4
PKT_MIC_FAIL = 5
PKT_CONTROL = 6
PKT_CREATE = 7

FLAG_NAMES = ["retx", "desync", "outside", "enc", "dec", "micfail", "ctrl", "create"]

RELEASE_TIMEOUT = 0
RELEASE_TERMINATE = 1
RELEASE_PHY = 2
RELEASE_REPLACED = 3

FULL_REASON_SLOTS = 0
FULL_REASON_TABLE = 1


class Record:
    __slots__ = ("type", "ts", "words", "text", "emit", "order")

    def __init__(self, rec_type, ts, body, text, emit, flags=0):
        words = 3 + len(body)
        if words > RECORD_MAX_WORDS:
            raise ValueError(f"record of {words} words")
        self.type = rec_type
        self.ts = ts
        self.words = [(rec_type << 24) | (flags << 16) | words, ts & 0xFFFFFFFF,
                      (ts >> 32) & 0xFFFFFFFF] + [w & 0xFFFFFFFF for w in body]
        self.text = text
        self.emit = emit
        self.order = 0

    def lines(self):
        yield f"# {NAMES.get(self.type, hex(self.type))} {self.ts} {self.text}"
        for word in self.words:
            yield f"{word:08x}"


def pack_bytes(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]


# ----------------------------------------------------------------------------
# Builders
# ----------------------------------------------------------------------------
def packet(p, pdu_bytes, emit):
    flags = (1 if p.crc_ok else 0) | ((1 if p.aa_adv else 0) << 1)
    seen_a = p.rx_seen & 1
    seen_b = (p.rx_seen >> 1) & 1
    w3 = (p.chan & 0x3F) | (seen_a << 6) | (seen_b << 7) | ((p.slot & 0x7F) << 8) \
        | ((p.rx & 1) << 15) | ((p.dir & 3) << 16) | ((p.flags & 0xFF) << 24)
    w4 = (p.event_counter & 0xFFFF) | ((p.rssi_a if seen_a else 0) << 16) \
        | ((p.rssi_b if seen_b else 0) << 24)
    body = [w3, w4, p.aa] + pack_bytes(pdu_bytes)
    names = ",".join(n for k, n in enumerate(FLAG_NAMES) if p.flags & (1 << k))
    text = (f"ch{p.chan} aa {p.aa:08x} len {p.length} crc {'ok' if p.crc_ok else 'bad'}"
            + (f" slot {p.slot} ev {p.event_counter} dir {p.dir}" if p.slot != 127 else "")
            + (f" [{names}]" if names else ""))
    return Record(REC_PACKET, p.ts, body, text, emit, flags)


def conn_create(slot, request, algorithm, ts, emit):
    w3 = (slot & 0x7F) | ((algorithm & 3) << 8) | ((request["aux"] & 1) << 10) \
        | ((request["hop"] & 0x1F) << 16) | ((request["sca"] & 7) << 21)
    chan_map = request["chan_map"]
    body = [w3, request["aa"], request["crc_init"] & 0xFFFFFF,
            (request["interval"] & 0xFFFF) | ((request["latency"] & 0xFFFF) << 16),
            (request["timeout"] & 0xFFFF) | ((request["win_offset"] & 0xFFFF) << 16),
            chan_map & 0xFFFFFFFF,
            ((chan_map >> 32) & 0x1F) | ((request["win_size"] & 0xFF) << 8)]
    names = {0: "csa1", 1: "csa2", 2: "csa?"}
    return Record(REC_CONN_CREATE, ts, body,
                  f"slot {slot} aa {request['aa']:08x} {names[algorithm]}", emit)


def conn_release(slot, aa, reason, counter, ts, emit):
    names = {0: "timeout", 1: "terminate", 2: "phy", 3: "replaced"}
    return Record(REC_CONN_RELEASE, ts,
                  [(slot & 0x7F) | (reason << 8) | ((counter & 0xFFFF) << 16), aa],
                  f"slot {slot} aa {aa:08x} {names[reason]} ev {counter}", emit)


def table_full(cause, aa, ts, emit):
    return Record(REC_TABLE_FULL, ts, [127 | ((cause & 1) << 8), aa],
                  f"aa {aa:08x} {'no slot' if cause == 0 else 'address table'}", emit)


def phy_left(slot, aa, phy_c_to_p, phy_p_to_c, instant, ts, emit):
    w3 = (slot & 0x7F) | ((phy_c_to_p & 7) << 8) | ((phy_p_to_c & 7) << 16)
    return Record(REC_PHY_LEFT, ts, [w3, instant & 0xFFFF, aa],
                  f"slot {slot} aa {aa:08x} instant {instant}", emit)


def _l2cap_w3(slot, direction, decrypted):
    return (slot & 0x7F) | ((direction & 3) << 8) | ((1 if decrypted else 0) << 10)


def l2cap_sdu(slot, direction, decrypted, sdu, first_counter, last_counter, fragments, ts, emit):
    length = int.from_bytes(sdu[0:2], "little")
    cid = int.from_bytes(sdu[2:4], "little")
    body = [_l2cap_w3(slot, direction, decrypted) | (last_counter << 16), length | (cid << 16),
            first_counter | ((fragments & 0xFF) << 16)] + pack_bytes(sdu[4:4 + length])
    return Record(REC_L2CAP_SDU, ts, body,
                  f"slot {slot} dir {direction} cid {cid:04x} length {length}", emit)


def l2cap_frag(slot, direction, decrypted, reason, length, cid, offset, data, ts, emit):
    body = [_l2cap_w3(slot, direction, decrypted) | ((reason & 0xF) << 16), length | (cid << 16),
            (offset & 0xFFFF) | (len(data) << 16)] + pack_bytes(data)
    where = "?" if offset == 0xFFFF else offset
    return Record(REC_L2CAP_FRAG, ts, body,
                  f"slot {slot} dir {direction} reason {reason} offset {where} bytes {len(data)}", emit)


def trigger(rule, full, released, discarded, ts, emit):
    return Record(REC_TRIGGER, ts, [(rule & 7) | ((1 if full else 0) << 8), released, discarded],
                  f"rule {rule} released {released}", emit)


def reg_response(tag, address, data, error, emit):
    return Record(REC_REG_RESPONSE, 0, [(address & 0xFFFF) | ((tag & 0xFF) << 16),
                                        0 if error else data],
                  f"tag {tag} addr {address:04x}{' error' if error else ''}", emit,
                  1 if error else 0)


# ----------------------------------------------------------------------------
# Shell records
# ----------------------------------------------------------------------------
SLIP_FILL = 0
SLIP_RETURN = 1
SLIP_CONTROL = 2
SLIP_START_LEVEL = 8
GAP_UNCERTAINTY = 30
GAP_FAST_UNCERTAINTY = 4
GAP_GROWTH_STEP = 12


def gap_uncertainty(ticks, fast=False):
    """GAP_END word 5: the path's base figure plus 12/65536 samples a tick,
    rounded up, which covers 3.52 samples a tick at 50 ppm."""
    base = GAP_FAST_UNCERTAINTY if fast else GAP_UNCERTAINTY
    return base - (-ticks * GAP_GROWTH_STEP // 65536)


def gap_start(ts, tick, b_lost, emit):
    return Record(REC_GAP_START, ts, [tick, 1 | ((1 if b_lost else 0) << 1)],
                  f"tick {tick}", emit)


def gap_end(ts, ticks, advance, emit, fast=False):
    return Record(REC_GAP_END, ts, [ticks, advance, gap_uncertainty(ticks, fast)],
                  f"ticks {ticks} advance {advance}", emit)


def slip(cause, fill, restarts, ts, emit):
    w3 = ((fill if cause == SLIP_FILL else 0) & 0x1F) | (SLIP_START_LEVEL << 8) \
        | ((restarts & 0xFFFF) << 16)
    return Record(REC_SLIP, ts, [w3], f"cause {cause} restarts {restarts}", emit, cause & 3)


def rx_presence(present, losses, ts, emit):
    return Record(REC_RX_PRESENCE, ts, [losses & 0xFFFF],
                  f"b {'present' if present else 'absent'}", emit, 2 | (1 if present else 0))


def ring_drop(builder, first_ts, last_ts, dropped, words, emit):
    saturate = 0xFFFFFFFF
    return Record(REC_RING_DROP, first_ts,
                  [min(dropped, saturate), min(words, saturate), last_ts & saturate,
                   (last_ts >> 32) & saturate],
                  f"{'builder' if builder else 'merge'} dropped {dropped}", emit,
                  1 if builder else 0)
