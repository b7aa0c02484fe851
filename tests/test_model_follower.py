# ============================================================================
# test_model_follower.py
# Follower, decryption search, reassembly and trigger rules
# ============================================================================

import pytest

from model import ccm, crypto, l2cap, link, records
from model import follower as follower_model
from model.follower import CSA1, CSA2, CSA_UNKNOWN, DECISION_DELAY, Follower, chsel_index
from model.packet_path import Packet
from model.reference import AddressTable
from model.trigger import Trigger

UNIT = link.UNIT_SAMPLES
BYTE = 8 * 88
OUTSIDE = 1 << records.PKT_OUTSIDE
DESYNC = 1 << records.PKT_DESYNC


def request(**overrides):
    fields = {"init_addr": 0xC11111111111, "init_random": 1, "adv_addr": 0xC22222222222,
              "adv_random": 1, "aa": 0x5A3C9671, "crc_init": 0x123456, "win_size": 1,
              "win_offset": 0, "interval": 8, "latency": 0, "timeout": 10,
              "chan_map": (1 << 37) - 1, "hop": 9, "sca": 7, "chsel": 1}
    fields.update(overrides)
    return fields


def adv_packet(pdu, ts, chan=37):
    full = pdu + link.crc24_bytes(pdu, link.ADV_CRC_INIT)
    return Packet(rx=0, chan=chan, aa=link.ADV_AA, aa_adv=True, ts=ts, pdu=full, crc_ok=True,
                  rssi=100)


def data_packet(slot_request, ts, chan, sn=0, nesn=0, llid=1, payload=b"", crc=True):
    pdu = link.data_header(llid, nesn, sn, 0, len(payload)) + payload
    full = pdu + link.crc24_bytes(pdu, slot_request["crc_init"])
    return Packet(rx=0, chan=chan, aa=slot_request["aa"], aa_adv=False, ts=ts, pdu=full,
                  crc_ok=crc, rssi=100)


class Harness:
    def __init__(self, build="full", keys=(), slots=None, planned=False, recover=False):
        self.records = []
        self.tables = [AddressTable(), AddressTable()]
        self.follower = Follower(build, list(keys), self.tables, self.records.append,
                                 planned=planned, recover=recover)
        if slots is not None:
            self.follower.slots_total = slots

    def advertise(self, fields, ts, chsel, chan=37):
        packet = adv_packet(link.adv_ind(fields["adv_addr"], fields["adv_random"], b"", chsel),
                            ts, chan)
        self.follower.advertising(packet, ts)

    def create(self, fields, ts=100_000, chan=37, adv_chsel=None):
        if adv_chsel is not None:
            self.advertise(fields, ts - 20_000, adv_chsel)
        packet = adv_packet(link.connect_ind(fields, aux=chan < 37), ts, chan)
        self.follower.advance(ts + 40 * BYTE)
        self.follower.advertising(packet, ts + 40 * BYTE)
        return packet

    def feed(self, packet):
        self.follower.advance(packet.end_ts())
        return self.follower.data(packet, packet.end_ts())

    def close(self, slot):
        self.follower.advance(slot.close_time())

    def slot(self, index=None):
        if index is not None:
            return self.follower.slots[index]
        return next(iter(self.follower.slots.values()))

    def kinds(self):
        return [r.type for r in self.records]


def chained(packet):
    """Sync timestamp of a packet sent T_IFS after this one."""
    return packet.ts + (packet.length + 10) * BYTE + 150 * 88


# The transmit window bounds the central's packet start, and its sync
# timestamp lies 5 bytes (preamble and access address) later
def first_window(fields, ts, aux=False):
    ts_end = ts + 39 * BYTE
    pred = ts_end + (2 if aux else 1) * UNIT + fields["win_offset"] * UNIT + 5 * BYTE
    widening = 2816 + (((pred - ts_end) * follower_model.widen_factor(20)) >> 20)
    return pred, pred - widening, pred + fields["win_size"] * UNIT + widening


# ----------------------------------------------------------------------------
# Create and windows
# ----------------------------------------------------------------------------
def test_create_sets_first_window_and_record():
    harness = Harness()
    fields = request(win_offset=2, win_size=3, latency=4, timeout=50, hop=11, sca=7,
                     chan_map=0x1F_0F0F_0F0F)
    packet = harness.create(fields)
    slot = harness.slot()
    pred, low, high = first_window(fields, packet.ts)
    assert (slot.pred, slot.win_lo, slot.win_hi) == (pred, low, high)
    assert slot.close_time() == high + 204_600 and slot.time_due == low
    assert packet.flags & (1 << records.PKT_CREATE) and packet.slot == 0
    create = harness.records[0]
    assert create.type == records.REC_CONN_CREATE and create.ts == packet.ts
    assert create.words[0] == (0x06 << 24) | 10
    assert create.words[3:] == [0 | (2 << 8) | (11 << 16) | (7 << 21), fields["aa"],
                                fields["crc_init"], 8 | (4 << 16), 50 | (2 << 16),
                                0x0F0F_0F0F, 0x1F | (3 << 8)]
    assert fields["aa"] in harness.tables[0]


def test_aux_request_uses_csa2_and_longer_delay():
    harness = Harness()
    fields = request(chsel=0)
    packet = harness.create(fields, chan=12)
    slot = harness.slot()
    assert slot.algorithm == CSA2
    assert slot.pred == first_window(fields, packet.ts, aux=True)[0]
    assert harness.records[0].words[3] & 0x700 == (1 << 8) | (1 << 10)


@pytest.mark.parametrize("adv_chsel, req_chsel, expected", [
    (1, 1, CSA2), (0, 1, CSA1), (1, 0, CSA1), (0, 0, CSA1), (None, 1, CSA_UNKNOWN), (None, 0, CSA1)])
def test_chsel_combinations(adv_chsel, req_chsel, expected):
    harness = Harness()
    harness.create(request(chsel=req_chsel), adv_chsel=adv_chsel)
    assert harness.slot().algorithm == expected
    assert (harness.records[-1].words[3] >> 8) & 3 == expected


def test_chsel_cache_is_direct_mapped_and_primary_only():
    harness = Harness()
    fields = request(adv_addr=0xC00000000001)
    harness.advertise(fields, 10_000, 1, chan=5)
    harness.create(fields)
    assert harness.slot().algorithm == CSA_UNKNOWN

    # a second advertiser on the same entry pushes the first one out
    other = request(adv_addr=0xC00000000021, aa=0x71234567)
    assert chsel_index(other["adv_addr"]) == chsel_index(fields["adv_addr"])
    harness = Harness()
    harness.advertise(fields, 10_000, 1)
    harness.advertise(other, 20_000, 0)
    harness.create(fields)
    harness.create(other, ts=200_000)
    assert harness.slot(0).algorithm == CSA_UNKNOWN and harness.slot(1).algorithm == CSA1


def test_unknown_chsel_decided_by_unremapped_channel():
    harness = Harness()
    fields = request()
    harness.create(fields)
    slot = harness.slot()
    harness.follower.advance(slot.win_lo + 1)
    chan = link.csa1_channel(0, fields["hop"], fields["chan_map"])
    assert chan == fields["hop"] != slot.channel
    first = data_packet(fields, slot.pred + 10, chan)
    reply = data_packet(fields, slot.pred + 30_000, chan, nesn=1)
    harness.feed(first)
    harness.feed(reply)
    assert slot.algorithm == CSA1 and not first.flags

    # The reply is checked against the decided algorithm's channel (K17).
    assert reply.flags == 0 and slot.channel == chan


def test_unknown_chsel_decided_by_remapped_channel():
    harness = Harness()
    fields = request(chan_map=((1 << 37) - 1) & ~(1 << 9))
    harness.create(fields)
    slot = harness.slot()
    harness.follower.advance(slot.win_lo + 1)
    chan = link.csa1_channel(0, fields["hop"], fields["chan_map"])
    assert chan != 9 and chan != slot.channel and slot.channel_alt == chan
    first = data_packet(fields, slot.pred + 10, chan)
    harness.feed(first)
    assert slot.algorithm == CSA1 and slot.channel == chan and not first.flags


def test_unknown_chsel_waits_while_both_channels_agree():
    # Both algorithms give channel 16 at event 0, CSA #1 gives 12 and CSA #2
    # 32 at event 1
    harness = Harness()
    fields = request(aa=0x48F44574, chan_map=0x0100011400, hop=6)
    harness.create(fields)
    slot = harness.slot()
    decided = []
    for counter in range(2):
        harness.follower.advance(slot.win_lo)
        chan = slot.channel_of(counter, CSA1)
        assert chan == (16, 12)[counter] and slot.channel_of(counter, CSA2) == (16, 32)[counter]
        first = data_packet(fields, slot.pred + 100, chan, sn=counter & 1, nesn=counter & 1)
        harness.feed(first)
        decided.append(slot.algorithm)
        assert not first.flags
        harness.close(slot)
    assert decided == [CSA_UNKNOWN, CSA1]


# ----------------------------------------------------------------------------
# Event labels
# ----------------------------------------------------------------------------
def run_events(harness, fields, count, skip=(), extra=None):
    slot = harness.slot()
    labelled = []
    for event in range(count):
        harness.follower.advance(slot.win_lo)
        if slot.index not in harness.follower.slots:
            break
        anchor = slot.pred + 100
        chan = slot.channel_of(slot.counter)
        if event not in skip:
            packets = [data_packet(fields, anchor, chan, sn=event & 1, nesn=event & 1),
                       data_packet(fields, anchor + 30_000, chan, sn=event & 1, nesn=(event + 1) & 1)]
            if extra and event in extra:
                packets[0] = extra[event](anchor, chan, event)
            for packet in packets:
                harness.feed(packet)
                labelled.append(packet)
        harness.close(slot)
    return labelled


def test_direction_event_and_anchor():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    labelled = run_events(harness, fields, 4)
    assert [p.dir for p in labelled] == [1, 2] * 4
    assert [p.event_counter for p in labelled] == [0, 0, 1, 1, 2, 2, 3, 3]
    assert not any(p.flags for p in labelled)
    assert slot.last_anchor == labelled[-2].ts and slot.pred == labelled[-2].ts + 8 * UNIT
    assert slot.win_hi - slot.win_lo == 2 * (2816 + ((8 * UNIT * 74) >> 20))


def test_direction_from_packet_parity_and_anchor_whatever_the_crc():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    harness.follower.advance(slot.win_lo)
    chan = slot.channel
    bad = data_packet(fields, slot.pred + 50, chan, crc=False)
    harness.feed(bad)
    packets = [data_packet(fields, slot.pred + 50 + k * 20_000, chan, sn=k & 1) for k in (1, 2)]
    for packet in packets:
        harness.feed(packet)
    assert slot.anchored and slot.established and slot.pred == bad.ts
    assert (bad.dir, bad.flags) == (1, 0)
    assert [p.dir for p in packets] == [2, 1]


def test_retransmission_by_sequence_number():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    harness.follower.advance(slot.win_lo)
    first = data_packet(fields, slot.pred, slot.channel, sn=0)
    harness.feed(first)
    harness.feed(data_packet(fields, slot.pred + 30_000, slot.channel, sn=0))
    harness.close(slot)
    harness.follower.advance(slot.win_lo)
    again = data_packet(fields, slot.pred, slot.channel, sn=0)
    harness.feed(again)
    assert not first.flags & 1 and again.flags & (1 << records.PKT_RETRANSMIT)


def test_decision_at_window_end_plus_204600():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    assert DECISION_DELAY == 204_600
    harness.follower.advance(slot.win_hi + 204_599)
    assert slot.counter == 0 and slot.open
    harness.follower.advance(slot.win_hi + 204_600)
    assert slot.counter == 1 and not slot.open


def test_late_packet_belongs_to_its_event_after_close():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    harness.follower.advance(slot.win_lo)
    anchor = slot.pred
    channel = slot.channel
    harness.feed(data_packet(fields, anchor, channel))
    late = data_packet(fields, anchor + DECISION_DELAY + 10_000, channel, sn=1,
                       payload=bytes(200), llid=2)
    wrong = data_packet(fields, anchor + DECISION_DELAY + 40_000, channel + 1, sn=1)
    harness.close(slot)
    assert slot.counter == 1
    harness.follower.data(late, late.end_ts())
    harness.follower.data(wrong, wrong.end_ts())
    assert late.event_counter == 0 and late.dir == 2 and not late.flags
    assert wrong.event_counter == 0 and wrong.dir == 1 and wrong.flags == DESYNC


def test_packet_before_both_events_is_outside():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    early = data_packet(fields, slot.win_lo - 10, 3)
    harness.feed(early)
    assert early.flags == OUTSIDE and early.dir == 0 and early.event_counter == 0xFFFF


def test_wrong_channel_is_desync_and_three_restart():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    wrong = lambda anchor, chan, event: data_packet(fields, anchor, (chan + 1) % 37, sn=event & 1)
    labelled = run_events(harness, fields, 5, extra={k: wrong for k in (1, 2, 3)})
    assert [bool(p.flags & DESYNC) for p in labelled[::2]] == [False, True, True, True, False]
    assert harness.follower.stats["reacquire"] == 1
    assert slot.last_anchor == labelled[8].ts and not slot.reacquire


def test_first_packet_outside_window():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    harness.follower.advance(slot.win_lo)
    packet = data_packet(fields, slot.win_hi + 5_000, slot.channel)
    harness.feed(packet)
    assert packet.flags & OUTSIDE and not slot.anchored and not slot.reacquire


def test_three_stray_events_start_reacquisition():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()

    # central packet lost, reply heard after the window (DR-24)
    def lost(anchor, chan, event):
        return data_packet(fields, anchor + 30_000, chan, sn=event & 1, nesn=1)

    labelled = run_events(harness, fields, 6, extra={1: lost, 2: lost, 4: lost})
    assert [bool(p.flags & OUTSIDE) for p in labelled[::2]] == [False, True, True, False, True,
                                                                 False]
    assert harness.follower.stats["reacquire"] == 0 and slot.wrong == 0
    run_events(harness, fields, 3, extra={k: lost for k in range(3)})
    assert harness.follower.stats["reacquire"] == 1 and slot.reacquire


def encrypted_update_run(fields, build="export", length=16):
    """30 ms link, encrypted update to 60 ms with WinOffset 0 at instant 3.
    An encrypted control PDU of another length than 16 is not taken for an
    update, and the slot keeps the rule of three stray events."""
    harness = Harness(build=build, recover=True)
    harness.create(fields, adv_chsel=fields["chsel"])
    slot = harness.slot()
    start = slot.pred + 100
    anchors = [start + k * 24 * UNIT for k in range(4)]
    anchors += [anchors[3] + k * 48 * UNIT for k in range(1, 6)]
    labelled = []
    for counter, anchor in enumerate(anchors):
        chan = slot.channel_of(counter)
        central = data_packet(fields, anchor, chan, sn=counter & 1, nesn=counter & 1, llid=3,
                              payload=bytes(length)) if counter == 1 else \
            data_packet(fields, anchor, chan, sn=counter & 1, nesn=counter & 1)
        reply_llid, reply = (3, bytes([link.LL_START_ENC_REQ])) if counter == 0 else (1, b"")
        reply = data_packet(fields, chained(central), chan, sn=counter & 1,
                            nesn=(counter + 1) & 1, llid=reply_llid, payload=reply)
        for packet in (central, reply):
            harness.feed(packet)
        labelled.append(central)
    return harness, slot, labelled


def test_reacquisition_finds_interval_and_counter():
    fields = request(aa=0x5A3C9671, interval=24, timeout=300)
    harness, slot, labelled = encrypted_update_run(fields, length=17)
    assert slot.algorithm == CSA2
    assert labelled[1].flags & (1 << records.PKT_ENCRYPTED)
    assert all(slot.channel_of(c + 1) != slot.channel_of(c + 2) for c in range(3, 8))

    # Events 4 to 6 are the three stray events after the instant. Event 6
    # completes the match and keeps its label, and the result applies from
    # event 7, the fourth event after the instant.
    assert [(p.event_counter, p.flags) for p in labelled[4:7]] == [(5, DESYNC), (7, DESYNC),
                                                                    (9, DESYNC)]
    assert harness.follower.stats["recovered"] == 1 and slot.interval == 48 * UNIT
    assert [(p.event_counter, p.dir, p.flags) for p in labelled[7:]] == \
        [(c, 1, 0) for c in range(7, 9)]
    assert harness.follower.stats["late"] == 0


def test_reacquisition_csa1_counter_modulo_37():
    fields = request(aa=0x3B7A61C5, chsel=0, hop=7, interval=24, timeout=300)
    harness, slot, labelled = encrypted_update_run(fields, length=17)
    assert slot.algorithm == CSA1 and harness.follower.stats["recovered"] == 1
    assert slot.counter_modulo and slot.interval == 48 * UNIT
    assert [(p.event_counter, p.flags) for p in labelled[6:]] == [(9, DESYNC), (7, 0), (8, 0)]


def test_reacquisition_after_a_chance_channel_match():
    # The first event at 60 ms meets the channel of the old schedule. Its
    # counter is wrong, and the sync point must not move to it.
    fields = request(aa=0x9F767C45, interval=24, timeout=300)
    harness, slot, labelled = encrypted_update_run(fields, length=17)
    assert [(p.event_counter, p.flags) for p in labelled[4:8]] == [(5, 0), (7, DESYNC),
                                                                    (9, DESYNC), (11, DESYNC)]
    assert harness.follower.stats["recovered"] == 1
    assert (labelled[8].event_counter, labelled[8].dir, labelled[8].flags) == (8, 1, 0)


def silent_update_run(fields, silent, events=8):
    """30 ms link heard for events 0 to 3, not heard for the next silent
    events and the instant event, and heard again at 60 ms after it."""
    harness = Harness(build="export", recover=True)
    harness.create(fields, adv_chsel=fields["chsel"])
    slot = harness.slot()
    start = slot.pred + 100
    instant = 4 + silent
    heard = list(range(4)) + list(range(instant + 1, instant + 1 + events))
    labelled = []
    for counter in heard:
        if counter <= instant:
            anchor = start + counter * 24 * UNIT
        else:
            anchor = start + instant * 24 * UNIT + (counter - instant) * 48 * UNIT
        central = data_packet(fields, anchor, slot.channel_of(counter), sn=counter & 1,
                              nesn=counter & 1)
        harness.feed(central)
        labelled.append((counter, central))
    return harness, slot, labelled


def test_reacquisition_search_capped_at_4096_evaluations():
    fields = request(aa=0x5A3C9671, interval=24, timeout=3200)
    evaluations = lambda follower: [free - grant - follower_model.ATTEMPT_OVERHEAD
                                    for _, grant, free in follower.engine_grants]

    # 29.31 s from the last anchor to the first stray start gives K = 3,910.
    # Three starts and four fail the false-match test without a search, and
    # five find the counter within the cap.
    harness, slot, labelled = silent_update_run(fields, 974)
    follower = harness.follower
    assert follower.stats["capped"] == 0 and follower.stats["recovered"] == 1
    assert evaluations(follower)[:2] == [0, 0]
    assert 3_910 < evaluations(follower)[2] <= follower_model.EVALUATION_CAP
    assert slot.interval == 48 * UNIT
    assert [(c, p.event_counter, p.flags) for c, p in labelled[-3:]] == \
        [(c, c, 0) for c, _ in labelled[-3:]]

    # 30.99 s: K = 4,096 needs more than 4,096 evaluations, so every search
    # is capped and the slot keeps its stepped counter
    harness, slot, labelled = silent_update_run(fields, 1_030)
    follower = harness.follower
    assert follower.stats["recovered"] == 0 and follower.stats["capped"] >= 3
    assert [e for e in evaluations(follower) if e] == \
        [follower_model.EVALUATION_CAP] * follower.stats["capped"]
    assert slot.reacquire and slot.interval == 24 * UNIT
    assert all(p.event_counter != c and p.flags & DESYNC for c, p in labelled[-3:])


def parallel_update_run(offsets, build="export"):
    """CSA #2 links whose events lie the given numbers of samples apart, each
    with the encrypted change from 30 ms to 60 ms at instant 3, so that they
    ask for the engine at nearly the same time."""
    harness = Harness(build=build, recover=True)
    addresses = [0x5A3C9671, 0x4C2B7D19, 0x6E1D8A35]
    links = [request(aa=addresses[k], interval=24, timeout=300, init_addr=0xC11111111111 + k,
                     adv_addr=0xC22222222222 + k) for k in range(len(offsets))]
    for k, fields in enumerate(links):
        harness.create(fields, ts=100_000 + 300 * k, chan=37 + k, adv_chsel=1)
    slots = [harness.slot(k) for k in range(len(links))]
    packets = []
    for k, (fields, slot) in enumerate(zip(links, slots)):
        anchors = [slots[0].pred + 1_000 + offsets[k] + c * 24 * UNIT for c in range(4)]
        anchors += [anchors[3] + c * 48 * UNIT for c in range(1, 6)]
        for counter, anchor in enumerate(anchors):
            chan = slot.channel_of(counter)
            central = data_packet(fields, anchor, chan, sn=counter & 1, nesn=counter & 1)
            reply = data_packet(fields, chained(central), chan, sn=counter & 1,
                                nesn=(counter + 1) & 1)
            packets += [(central.end_ts(), k, counter, central), (reply.end_ts(), k, None, reply)]
    labelled = [{} for _ in links]
    for _, k, counter, packet in sorted(packets, key=lambda item: item[0]):
        harness.feed(packet)
        if counter is not None:
            labelled[k][counter] = packet
    return harness, slots, labelled


def test_two_slots_wanting_the_engine_at_once():
    # Slot 2 is in the engine when slots 0 and 1 ask. The engine then takes
    # the first slot after slot 2, wrapping round to slot 0.
    harness, slots, labelled = parallel_update_run([100, 400, 0])
    follower = harness.follower
    assert follower.stats["recovered"] == 3 and follower.stats["late"] == 0
    (first, grant2, free2), (second, grant0, free0), (third, grant1, _) = follower.engine_grants
    assert (first, second, third) == (2, 0, 1)
    assert labelled[1][6].end_ts() < free2 == grant0 and free0 == grant1
    for k in range(3):
        assert [(c, labelled[k][c].event_counter, labelled[k][c].flags) for c in (6, 7, 8)] == \
            [(6, 9, DESYNC), (7, 7, 0), (8, 8, 0)]

    # Slot 1 in the engine, slots 0 and 2 waiting: slot 2 goes first
    harness, slots, labelled = parallel_update_run([100, 0, 400])
    assert [grant[0] for grant in harness.follower.engine_grants] == [1, 2, 0]
    assert harness.follower.stats["recovered"] == 3 and harness.follower.stats["late"] == 0


def test_late_result_waits_for_the_next_attempt(monkeypatch):
    # An engine far slower than the bound: slot 1's result comes after its
    # next start, so that start is recorded and the next attempt applies at
    # event 8
    monkeypatch.setattr(follower_model, "ATTEMPT_OVERHEAD", 3_000_000)
    harness, slots, labelled = parallel_update_run([0, 300])
    follower = harness.follower
    assert follower.stats["recovered"] == 2 and follower.stats["late"] == 1
    assert (labelled[0][7].event_counter, labelled[0][7].flags) == (7, 0)
    assert labelled[1][7].event_counter != 7
    assert (labelled[1][8].event_counter, labelled[1][8].flags) == (8, 0)



def schedule_change_run(fields, new_units, heard, instant, events):
    """Events 0 to heard - 1 on the old schedule, nothing until the instant,
    then the new interval from 1.25 ms after the instant's old anchor, with no
    readable update."""
    harness = Harness(build="export", recover=True)
    harness.create(fields, adv_chsel=fields["chsel"])
    slot = harness.slot()
    start = slot.pred + 100
    old = fields["interval"] * UNIT
    first = start + instant * old + UNIT
    labelled = {}
    for counter in list(range(heard)) + list(range(instant, instant + events)):
        anchor = start + counter * old if counter < instant \
            else first + (counter - instant) * new_units * UNIT
        central = data_packet(fields, anchor, slot.channel_of(counter), sn=counter & 1,
                              nesn=counter & 1)
        reply = data_packet(fields, chained(central), slot.channel_of(counter), sn=counter & 1,
                            nesn=(counter + 1) & 1)
        for packet in (central, reply):
            harness.feed(packet)
        labelled[counter] = central
    return harness, slot, labelled


def test_tracking_slot_outlives_its_old_timeout():
    # 7.5 ms with a 2 s timeout moves to 4 s. The three stray starts lie 8 s
    # apart, and the slot tracks them on the longest timeout. The new timeout
    # is not known, so the recovered slot keeps the longest one.
    fields = request(aa=0x5A3C9671, interval=6, timeout=200)
    harness, slot, labelled = schedule_change_run(fields, 3_200, 4, 4, 5)
    assert harness.follower.stats["released"] == 0
    assert harness.follower.stats["recovered"] == 1 and slot.interval == 3_200 * UNIT
    assert all(labelled[c].flags & OUTSIDE for c in (4, 5, 6))
    assert [(labelled[c].event_counter, labelled[c].dir, labelled[c].flags) for c in (7, 8)] == \
        [(7, 1, 0), (8, 1, 0)]
    assert slot.timeout == follower_model.TRACKING_TIMEOUT


def test_reacquisition_csa1_counter_after_a_fade():
    # CSA #1 at 7.5 ms, events 5 to 43 not heard, 30 ms from instant 44. The
    # new interval across the fade would place the counter 37 low, so the
    # stepped counter of the first start decides it.
    fields = request(aa=0x3B7A61C5, chsel=0, hop=7, interval=6, timeout=200)
    harness, slot, labelled = schedule_change_run(fields, 24, 5, 44, 7)
    assert slot.algorithm == CSA1 and harness.follower.stats["recovered"] == 1
    assert slot.sync[0] == 4 and labelled[44].event_counter == 44
    assert [(labelled[c].event_counter, labelled[c].flags) for c in (47, 48, 49, 50)] == \
        [(c, 0) for c in (47, 48, 49, 50)]


def attempt_on(fields, sync, starts):
    harness = Harness(build="export", recover=True)
    harness.create(fields, adv_chsel=fields["chsel"])
    slot = harness.slot()
    slot.sync = sync
    slot.starts = starts
    return harness.follower._attempt(slot), slot


def test_counter_range_starts_at_the_sync_point():
    # Two chance matches in a row moved the sync point onto the first start
    fields = request(aa=0x5A3C9671, interval=24)
    probe = Harness(build="export")
    probe.create(fields, adv_chsel=1)
    channel_of = probe.slot().channel_of
    starts = [((k + 1) * 24 * UNIT, channel_of(2_090 + k), 2_090 + k) for k in range(3)]
    (result, evaluations), _ = attempt_on(fields, (2_090, 0, 9), starts)
    assert result is not None and result["counter"] == 2_093 and evaluations > 0


def test_counter_range_covers_a_fast_central():
    # 3,700 events of 7.5 ms, the central 500 ppm fast and the analyzer 50 ppm
    # slow, then five starts at 30 ms
    fields = request(aa=0x5A3C9671, interval=24)
    probe = Harness(build="export")
    probe.create(fields, adv_chsel=1)
    channel_of = probe.slot().channel_of
    event = 659_637
    starts = [(3_700 * event + k * 24 * UNIT * 9_995 // 10_000, channel_of(3_800 + k), 3_800 + k)
              for k in range(5)]
    (result, evaluations), _ = attempt_on(fields, (100, 0, 9), starts)
    assert result is not None and result["counter"] == 3_805
    assert evaluations <= follower_model.EVALUATION_CAP

def test_resume_steps_through_pending_instant():
    harness = Harness()
    fields = request(chsel=0, interval=6, timeout=100)
    harness.create(fields)
    slot = harness.slot()
    run_events(harness, fields, 2)
    update = lambda anchor, chan, event: data_packet(
        fields, anchor, chan, sn=event & 1, nesn=event & 1, llid=3,
        payload=link.ctrl_connection_update(2, 1, 24, 0, 100, 10))
    run_events(harness, fields, 2, extra={0: update})
    harness.follower.advance(slot.win_lo)
    assert slot.counter == 4 and slot.pending is not None
    instant_anchor = slot.pred + 6 * 6 * UNIT + UNIT
    missed = harness.follower.stats["missed"]

    # The gap ends 40.5 new intervals after the instant
    now = instant_anchor + 40 * 24 * UNIT + 12 * UNIT
    harness.follower.resume(now)
    assert slot.counter == 50 and slot.pred == instant_anchor + 40 * 24 * UNIT
    assert slot.interval == 24 * UNIT and slot.pending is None and slot.last_heard == now
    assert harness.follower.stats["missed"] == missed
    packet = data_packet(fields, slot.pred + 24 * UNIT, slot.channel_of(51), sn=0)
    harness.feed(packet)
    assert (packet.event_counter, packet.dir, packet.flags) == (51, 1, 0)


def test_scan_latency_delays_open_and_close():
    harness = Harness()
    harness.follower.scan_phase = 5
    harness.create(request(chsel=0))
    slot = harness.slot()
    due = slot.time_due
    taken = due + (slot.index - (due - 5)) % 48 + 16
    harness.follower.advance(taken - 1)
    assert not slot.open
    harness.follower.advance(taken)
    assert slot.open and slot.time_due == slot.close_time()



def test_long_interval_window_covers_drift():
    # 4 s with the central 500 ppm fast and the analyzer 50 ppm slow: each
    # anchor comes 193,600 samples before its prediction
    fields = request(chsel=0, interval=3_200, timeout=3_200, sca=0)
    harness = Harness()
    harness.create(fields)
    slot = harness.slot()
    anchor = slot.pred + 100
    labelled = []
    for counter in range(4):
        central = data_packet(fields, anchor, slot.channel_of(counter), sn=counter & 1)
        harness.feed(central)
        labelled.append(central)
        anchor += 3_200 * UNIT - 193_600
    assert [(p.event_counter, p.flags) for p in labelled] == [(c, 0) for c in range(4)]

def test_window_half_width_capped_at_half_interval():
    harness = Harness()
    fields = request(chsel=0, interval=6, sca=0, timeout=3200)
    harness.create(fields)
    slot = harness.slot()
    run_events(harness, fields, 2)
    cap = 6 * UNIT // 2 - 1_100
    run_events(harness, fields, 1_100, skip=range(1_100))
    harness.follower.advance(slot.win_lo)
    assert slot.pred - slot.win_lo == cap and slot.win_hi - slot.pred == cap
    gap = (slot.pred + slot.interval - cap) - slot.win_hi
    assert gap == 2 * 1_100 + slot.interval % 2


def test_unanchored_slot_released_after_six_events():
    harness = Harness()
    fields = request(chsel=0, timeout=3200)
    harness.create(fields)
    run_events(harness, fields, 7, skip=range(7))
    assert harness.kinds() == [records.REC_CONN_CREATE, records.REC_CONN_RELEASE]
    assert harness.records[1].words[3] == 0 | (0 << 8) | (5 << 16)
    assert not harness.follower.slots


# ----------------------------------------------------------------------------
# Instants, timeouts and table full
# ----------------------------------------------------------------------------
def test_map_update_applies_when_instant_event_is_missed():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    new_map = 0x00000FFFF0
    control = lambda anchor, chan, event: data_packet(
        fields, anchor, chan, sn=event & 1, nesn=event & 1, llid=3,
        payload=link.ctrl_channel_map(new_map, 5))
    run_events(harness, fields, 8, skip=(4, 5), extra={1: control})
    slot = harness.slot()
    harness.follower.advance(slot.win_lo)
    assert slot.chan_map == new_map and slot.counter == 8
    assert slot.channel == link.csa1_channel(8, fields["hop"], new_map)


def test_one_pending_update_per_slot():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    new_map = 0x00000FFFF0
    control = {
        0: lambda anchor, chan, event: data_packet(
            fields, anchor, chan, llid=3, payload=link.ctrl_channel_map(new_map, 4)),
        1: lambda anchor, chan, event: data_packet(
            fields, anchor, chan, sn=1, nesn=1, llid=3,
            payload=link.ctrl_connection_update(1, 0, 8, 0, 10, 6))}
    run_events(harness, fields, 6, extra=control)
    slot = harness.slot()
    assert slot.chan_map == fields["chan_map"] and slot.pending is None


def test_instant_already_reached_applies_at_once():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    run_events(harness, fields, 2)
    harness.follower.advance(slot.win_lo)
    chan = slot.channel
    harness.feed(data_packet(fields, slot.pred, chan))
    harness.close(slot)

    # a reply of event 2, heard after CLOSE moved the counter to its instant
    new_map = 0x1F_FFFF_0000
    late = data_packet(fields, slot.win_lo - 10, chan, sn=0, llid=3,
                       payload=link.ctrl_channel_map(new_map, 3))
    harness.follower.advance(slot.win_lo)
    assert slot.open
    harness.follower.data(late, late.end_ts())
    assert late.event_counter == 2 and late.dir == 2
    assert slot.chan_map == new_map and slot.pending is None
    assert slot.open and slot.channel == link.csa1_channel(3, fields["hop"], new_map)


def test_connection_update_moves_window():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    update = lambda anchor, chan, event: data_packet(
        fields, anchor, chan, sn=event & 1, nesn=event & 1, llid=3,
        payload=link.ctrl_connection_update(2, 3, 16, 0, 50, 4))
    run_events(harness, fields, 3, extra={1: update})
    slot = harness.slot()
    harness.follower.advance(slot.win_lo)
    anchor = slot.pred
    harness.close(slot)
    assert slot.counter == 4
    assert slot.pred == anchor + 8 * UNIT + 3 * UNIT
    assert slot.win_hi - slot.win_lo > 2 * UNIT and slot.interval == 16 * UNIT
    assert slot.timeout == 50 * 8 * UNIT


def test_phy_update_leaves_at_instant():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    phy = lambda anchor, chan, event: data_packet(
        fields, anchor, chan, sn=event & 1, nesn=event & 1, llid=3,
        payload=link.ctrl_phy_update(2, 1, 3))
    run_events(harness, fields, 4, extra={0: phy})
    assert harness.kinds()[-2:] == [records.REC_PHY_LEFT, records.REC_CONN_RELEASE]
    phy, release = harness.records[-2:]
    assert phy.words[0] == (0x09 << 24) | 6
    assert phy.words[3:] == [0 | (2 << 8) | (1 << 16), 3, fields["aa"]]
    assert phy.ts == release.ts
    assert release.words[3:] == [0 | (2 << 8) | (3 << 16), fields["aa"]]
    assert not harness.follower.slots and fields["aa"] not in harness.tables[0]


def test_phy_update_staying_on_le_1m_is_ignored():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    phy = lambda anchor, chan, event: data_packet(
        fields, anchor, chan, llid=3, payload=link.ctrl_phy_update(1, 0, 3))
    run_events(harness, fields, 5, extra={0: phy})
    assert harness.kinds() == [records.REC_CONN_CREATE]


def test_supervision_timeout_release():
    harness = Harness()
    fields = request(chsel=0, timeout=10)
    harness.create(fields)
    run_events(harness, fields, 2)
    slot = harness.slot()
    last = slot.last_heard
    run_events(harness, fields, 20, skip=range(20))
    release = [r for r in harness.records if r.type == records.REC_CONN_RELEASE]
    assert len(release) == 1 and release[0].words[0] == (0x07 << 24) | 5
    assert release[0].words[3] & 0xFFFF == 0
    assert release[0].ts - last > 10 * 880_000
    assert release[0].ts - 8 * UNIT - last <= 10 * 880_000


def test_terminate_releases_at_next_close():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    terminate = lambda anchor, chan, event: data_packet(
        fields, anchor, chan, sn=event & 1, nesn=event & 1, llid=3, payload=link.ctrl_terminate())
    run_events(harness, fields, 3, extra={1: terminate})
    release = [r for r in harness.records if r.type == records.REC_CONN_RELEASE]
    assert len(release) == 1 and release[0].words[3] == 0 | (1 << 8) | (1 << 16)


def test_encryption_labels():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    run_events(harness, fields, 1)
    harness.follower.advance(slot.win_lo)
    harness.feed(data_packet(fields, slot.pred, slot.channel, sn=1, nesn=1))
    start = data_packet(fields, slot.pred + 30_000, slot.channel, sn=1, nesn=0, llid=3,
                        payload=bytes([link.LL_START_ENC_REQ]))
    harness.feed(start)
    assert slot.enc_armed and start.dir == 2 and start.flags == 1 << records.PKT_CONTROL
    harness.close(slot)

    harness.follower.advance(slot.win_lo)
    data = data_packet(fields, slot.pred, slot.channel, sn=0, nesn=0, llid=2, payload=bytes(8))
    empty = data_packet(fields, chained(data), slot.channel, sn=0, nesn=1)
    again = data_packet(fields, chained(empty), slot.channel, sn=0, nesn=0, llid=2,
                        payload=bytes(8))
    for packet in (data, empty, again):
        harness.feed(packet)
    assert data.flags == 1 << records.PKT_ENCRYPTED and empty.flags == 0
    assert again.flags == (1 << records.PKT_ENCRYPTED) | (1 << records.PKT_RETRANSMIT)
    pause = data_packet(fields, slot.pred + 90_000, slot.channel, sn=1, nesn=1, llid=3,
                        payload=bytes([link.LL_PAUSE_ENC_REQ]))
    harness.feed(pause)

    # Encrypted, so the pause cannot be read and encryption stays on.
    assert pause.flags == (1 << records.PKT_CONTROL) | (1 << records.PKT_ENCRYPTED)
    assert slot.enc_armed and slot.enc_on[1]


def encrypted_slot(harness, fields):
    """Slot after event 0, with the peripheral's LL_START_ENC_REQ heard."""
    harness.create(fields)
    slot = harness.slot()
    harness.follower.advance(slot.win_lo)
    central = data_packet(fields, slot.pred, slot.channel)
    harness.feed(central)
    harness.feed(data_packet(fields, chained(central), slot.channel, nesn=1, llid=3,
                             payload=bytes([link.LL_START_ENC_REQ])))
    harness.close(slot)
    harness.follower.advance(slot.win_lo)
    return slot


def test_decrypted_controls_from_ccm():
    harness = Harness()
    fields = request(chsel=0)
    slot = encrypted_slot(harness, fields)
    follower = harness.follower

    # A decrypted PDU shows that ccm reads the slot, so an encrypted
    # length-12 control PDU no longer turns the check off
    follower.control_in(slot.index, 1, 1, 1, bytes([link.LL_START_ENC_RSP]))
    unreadable = data_packet(fields, slot.pred, slot.channel, sn=1, llid=3, payload=bytes(12))
    harness.feed(unreadable)
    assert unreadable.flags & (1 << records.PKT_ENCRYPTED) and not slot.unchecked
    new_map = 0x00000FFFF0
    map_pdu = link.ctrl_channel_map(new_map, 3)
    follower.control_in(slot.index, 1, 1, len(map_pdu), map_pdu)
    assert slot.pending["kind"] == 0 and slot.pending["instant"] == 3
    harness.close(slot)
    harness.follower.advance(slot.win_lo)
    harness.close(slot)
    harness.follower.advance(slot.win_lo)
    assert slot.counter == 3 and slot.chan_map == new_map

    # an update, then a pause and a terminate
    update = link.ctrl_connection_update(1, 0, 16, 0, 50, 5)
    follower.control_in(slot.index, 3, 1, len(update), update)
    assert slot.pending["kind"] == 1 and slot.pending["interval"] == 16 * UNIT
    follower.control_in(slot.index, 3, 1, 1, bytes([link.LL_PAUSE_ENC_REQ]))
    assert not slot.enc_armed and not any(slot.enc_on.values())
    follower.control_in(slot.index, 3, 1, 2, bytes([link.LL_TERMINATE_IND, 0x13]))
    harness.close(slot)
    assert harness.kinds()[-1] == records.REC_CONN_RELEASE and not follower.slots


def test_sn_doubt_after_missed_transmission():
    harness = Harness()
    fields = request(chsel=0)
    slot = encrypted_slot(harness, fields)
    encrypted = 1 << records.PKT_ENCRYPTED

    # event 1 closed by a heard exchange, event 2 with its reply missed
    first = data_packet(fields, slot.pred, slot.channel, sn=1, nesn=1, llid=2, payload=bytes(8))
    harness.feed(first)
    harness.feed(data_packet(fields, chained(first), slot.channel, sn=1, llid=2, payload=bytes(8)))
    harness.close(slot)
    harness.follower.advance(slot.win_lo)
    lone = data_packet(fields, slot.pred, slot.channel, sn=0, llid=2, payload=bytes(8))
    harness.feed(lone)
    harness.close(slot)

    # M1: the new PDU with SN 0 of event 3 is not a retransmission
    harness.follower.advance(slot.win_lo)
    new = data_packet(fields, slot.pred, slot.channel, sn=0, llid=2, payload=bytes(8))
    harness.feed(new)
    assert lone.flags == encrypted and new.flags == encrypted
    harness.feed(data_packet(fields, chained(new), slot.channel, sn=0, nesn=1))
    harness.close(slot)

    # after the closing exchange the SN is trusted again
    harness.follower.advance(slot.win_lo)
    again = data_packet(fields, slot.pred, slot.channel, sn=0, llid=2, payload=bytes(8))
    harness.feed(again)
    assert again.flags == encrypted | (1 << records.PKT_RETRANSMIT)


def test_encrypted_length_12_control_turns_check_off():
    harness = Harness()
    fields = request(chsel=0)
    harness.create(fields)
    slot = harness.slot()
    slot.enc_armed = True
    control = lambda anchor, chan, event: data_packet(
        fields, anchor, chan, sn=event & 1, nesn=event & 1, llid=3, payload=bytes(12))
    wrong = lambda anchor, chan, event: data_packet(
        fields, anchor, (chan + 1) % 37, sn=event & 1, nesn=event & 1)
    labelled = run_events(harness, fields, 3, extra={0: control, 2: wrong})
    assert labelled[0].flags & (1 << records.PKT_ENCRYPTED) and slot.unchecked
    assert not any(p.flags & DESYNC for p in labelled)


def test_request_with_followed_address_replaces_slot():
    harness = Harness()
    fields = request(chsel=0, timeout=20)
    harness.create(fields)
    run_events(harness, fields, 2)
    old = harness.slot(0)
    counter = old.counter
    packet = harness.create(request(chsel=0, crc_init=0x654321), ts=old.win_lo)
    assert harness.kinds() == [records.REC_CONN_CREATE, records.REC_CONN_RELEASE,
                               records.REC_CONN_CREATE]
    release = harness.records[1]
    assert release.words[3:] == [0 | (records.RELEASE_REPLACED << 8) | (counter << 16),
                                 fields["aa"]]
    assert release.ts == packet.ts and list(harness.follower.slots) == [0]
    new = harness.slot(0)
    assert new is not old and harness.follower.by_aa[fields["aa"]] is new
    assert new.crc_init == 0x654321 and harness.tables[0].entries[fields["aa"]] == (0, 0x654321)


def test_table_full_when_slots_run_out():
    harness = Harness(slots=1)
    harness.create(request(aa=0x11223344))
    second = harness.create(request(aa=0x55667788, crc_init=0xABCDEF), ts=300_000)
    assert harness.kinds() == [records.REC_CONN_CREATE, records.REC_TABLE_FULL]
    full = harness.records[1]
    assert full.words[0] == (0x08 << 24) | 5 and full.ts == second.ts
    assert full.words[3:] == [127, 0x55667788]
    assert 0x55667788 not in harness.tables[0] and second.slot == 127


# ----------------------------------------------------------------------------
# Decryption counter search
# ----------------------------------------------------------------------------
class Pdu:
    def __init__(self, cipher, counter, llid, plain, ts):
        body = cipher.encrypt(counter, 1, llid, plain)
        self.pdu = bytes([llid, len(body)]) + body + bytes(3)
        self.length = len(body)
        self.ts = ts


def test_counter_search_bounded_by_missed_airtime():
    sk, iv = 0x0123456789ABCDEF0123456789ABCDEF, 0x1122334455667788
    cipher = crypto.Ccm(sk, iv)
    session = ccm.Session(sk, iv)
    first = Pdu(cipher, 0, 2, b"\x01\x00\x04\x00z", 0)
    assert session.offer(1, first, False) == [(first, b"\x01\x00\x04\x00z")]

    # six PDUs missed over 2.9 ms: found, with the bound rounded up
    seventh = Pdu(cipher, 7, 2, b"\x01\x00\x04\x00s", 2_900 * 88)
    assert session.offer(1, seventh, False)[0][1] == b"\x01\x00\x04\x00s"

    # twelve missed within 1 ms: out of reach
    late = Pdu(cipher, 20, 2, b"\x01\x00\x04\x00l", 4_100 * 88)
    assert session.offer(1, late, False) == [(late, None)]
    assert session.directions[1].next == 8


def test_continuations_are_searched_and_a_match_clears_the_count():
    sk, iv = 0x00112233445566778899AABBCCDDEEFF, 0x0102030405060708
    cipher = crypto.Ccm(sk, iv)
    session = ccm.Session(sk, iv, 0)
    session.offer(1, Pdu(cipher, 0, 2, b"\x09\x00\x04\x00abc", 0), False)
    session.directions[1].exhausted = 2
    held = Pdu(cipher, 3, 1, b"cont1", 2_000 * 88)
    assert session.offer(1, held, False) == [(held, b"cont1")]
    assert (session.directions[1].next, session.directions[1].exhausted) == (4, 0)


def test_key_lookup_order():
    store = ccm.KeyStore([
        {"kind": "ltk_identity", "key": 1, "central": 5, "central_random": 1,
         "peripheral": 6, "peripheral_random": 0},
        {"kind": "ltk_legacy", "key": 2, "ediv": 9, "rand": 10},
        {"kind": "ltk_legacy", "key": 3, "ediv": 9, "rand": 10}])
    assert store.long_term_key(9, 10, (5, 1), (6, 0)) == 2
    assert store.long_term_key(9, 11, (6, 0), (5, 1)) == 1
    assert store.long_term_key(0, 0, (6, 0), (5, 0)) is None


# ----------------------------------------------------------------------------
# Reassembly
# ----------------------------------------------------------------------------
def frame(size, cid=4):
    return size.to_bytes(2, "little") + cid.to_bytes(2, "little") + bytes(k & 0xFF for k in range(size))


def push(unit, llid, data, counter=0, ts=0):
    return unit.push(0, 1, llid, data, counter, ts, False)


def test_reassembly_of_fragments():
    unit = l2cap.Reassembly()
    sdu = frame(60)
    events = push(unit, 2, sdu[:27], 4, 100) + push(unit, 1, sdu[27:54], 5) + push(unit, 1, sdu[54:], 6)
    assert len(events) == 1 and events[0]["kind"] == "sdu" and events[0]["sdu"] == sdu
    assert (events[0]["first_counter"], events[0]["last_counter"], events[0]["fragments"]) == (4, 6, 3)
    assert events[0]["ts"] == 100 and unit.free_pages == l2cap.POOL_PAGES
    record = records.l2cap_sdu(0, 1, False, sdu, 4, 6, 3, 100, 0)
    assert len(record.words) == 6 + 15 and record.words[4] == 60 | (4 << 16)


def test_reassembly_over_cap_passes_fragments():
    unit = l2cap.Reassembly()
    sdu = frame(l2cap.CAP_PAGES * l2cap.PAGE_BYTES + 1)
    first = push(unit, 2, sdu[:100])
    rest = push(unit, 1, sdu[100:300])
    assert (first[0]["reason"], first[0]["offset"], len(first[0]["data"])) == (l2cap.REASON_CAP, 0, 96)
    assert (rest[0]["reason"], rest[0]["offset"]) == (l2cap.REASON_CAP, 96)
    orphan = l2cap.Reassembly()
    event = push(orphan, 1, b"xyz")[0]
    assert (event["reason"], event["offset"], event["length"]) == (l2cap.REASON_SEQUENCE, 0xFFFF, 0)


def test_reassembly_pool_empty_and_broken_sdu():
    unit = l2cap.Reassembly()
    unit.free_pages = 1
    sdu = frame(600)
    assert push(unit, 2, sdu[:200]) == []
    events = push(unit, 1, sdu[200:400])
    assert [(e["reason"], e["offset"], len(e["data"])) for e in events] == [(1, 0, 196), (1, 196, 200)]
    unit = l2cap.Reassembly()
    push(unit, 2, frame(100)[:50])
    events = push(unit, 2, frame(10))
    assert (events[0]["reason"], len(events[0]["data"])) == (l2cap.REASON_SEQUENCE, 46)
    assert events[1]["kind"] == "sdu" and unit.free_pages == l2cap.POOL_PAGES
    push(unit, 2, frame(100)[:50])
    assert unit.lost(0, 1)[0]["reason"] == l2cap.REASON_SEQUENCE


# ----------------------------------------------------------------------------
# Trigger
# ----------------------------------------------------------------------------
def test_trigger_gates_until_match():
    rule = {"index": 1, "crc": 1, "chain": 0, "direction": 0, "offset": 4, "count": 1,
            "aa": 0xAABB0000, "aa_mask": 0xFFFF0000, "data": 0x0004, "data_mask": 0xFFFF,
            "channels": (1 << 40) - 1}
    trigger = Trigger({"gate": True, "armed": True, "pre": 100, "post": 100, "rules": [rule]})
    fields = request(aa=0xAABB1234)
    other = data_packet(fields, 0, 1, llid=2, payload=bytes([4, 0, 5, 0, 1]))
    hit = data_packet(fields, 0, 1, llid=2, payload=bytes([4, 0, 4, 0, 1]))

    def offer(packet, emit):
        return trigger.offer(records.packet(packet, packet.pdu, emit), packet)

    assert offer(other, 0) == []
    assert offer(other, 20_000) == []
    out = offer(hit, 20_100)
    assert [r.type for r in out] == [records.REC_TRIGGER, records.REC_PACKET, records.REC_PACKET]
    assert out[0].words[3:] == [1, 2, 1]
    assert len(offer(other, 20_200)) == 1
    assert offer(other, 20_100 + 100 * 88 + 1) == []
    assert Trigger(None).offer(records.packet(other, other.pdu, 0), other) != []


# ----------------------------------------------------------------------------
# Record layout
# ----------------------------------------------------------------------------
def test_packet_record_layout():
    fields = request()
    packet = data_packet(fields, 0x1_2345_6789, 17, llid=2, payload=bytes(range(10)))
    packet.rx_seen, packet.rssi_a, packet.rssi_b, packet.rx = 3, 0x81, 0x92, 1
    packet.slot, packet.event_counter, packet.dir, packet.flags = 5, 0x1234, 2, 0x09
    record = records.packet(packet, packet.pdu, 0)
    words = record.words
    assert len(words) == 6 + (10 + 5 + 3) // 4 and words[0] == 0x01010000 | len(words)
    assert words[1:3] == [0x23456789, 0x1]
    assert words[3] == 17 | 0xC0 | (5 << 8) | (1 << 15) | (2 << 16) | (0x09 << 24)
    assert words[4] == 0x1234 | (0x81 << 16) | (0x92 << 24) and words[5] == fields["aa"]
    assert words[6] == int.from_bytes(packet.pdu[:4], "little")


def test_table_full_when_address_table_refuses():
    class Refusing(AddressTable):
        def insert(self, aa, slot, crc_init):
            return False

    harness = Harness()
    harness.tables[:] = [Refusing(), Refusing()]
    harness.create(request(aa=0x0BADCAFE, crc_init=0x111111))
    assert harness.kinds() == [records.REC_TABLE_FULL]
    assert harness.records[0].words[3:] == [127 | (1 << 8), 0x0BADCAFE]
    assert not harness.follower.slots


# ----------------------------------------------------------------------------
# Shell and response records
# ----------------------------------------------------------------------------
def test_register_response_layout():
    record = records.reg_response(0x5A, 0x1304, 0x1234, False, 0)
    assert record.words == [0xF0000005, 0, 0, 0x005A1304, 0x1234]
    record = records.reg_response(0x01, 0x3000, 0x1234, True, 0)
    assert record.words == [0xF0010005, 0, 0, 0x00013000, 0]


def test_shell_record_layouts():
    ts = 0x1_0000_0010
    assert records.slip(records.SLIP_FILL, 11, 3, ts, 0).words == [0x04000004, 0x10, 1, 0x0003080B]
    assert records.slip(records.SLIP_CONTROL, 11, 4, ts, 0).words == [0x04020004, 0x10, 1, 0x00040800]
    assert records.rx_presence(True, 2, ts, 0).words == [0x0A030004, 0x10, 1, 2]
    assert records.gap_start(ts, 77, True, 0).words == [0x02000005, 0x10, 1, 77, 3]
    assert records.gap_end(ts, 500, 1804, 0).words == [0x03000006, 0x10, 1, 500, 1804, 31]
    assert records.gap_end(ts, 0, 44, 0).words[5] == 30
    assert records.gap_end(ts, 250_000, 880_044, 0).words[5] == 76
    assert records.gap_end(ts, 250_000, 880_036, 0, fast=True).words[5] == 50
    assert records.gap_uncertainty(5461) == 31 and records.gap_uncertainty(5462) == 32
    assert records.gap_uncertainty(0xFFFFFFFF) == 30 + 786_432
    drop = records.ring_drop(True, ts, ts + 0x1_0000_0000, 3, 1 << 33, 0)
    assert drop.words == [0x05010007, 0x10, 1, 3, 0xFFFFFFFF, 0x10, 2]
    with pytest.raises(ValueError):
        records.Record(records.REC_L2CAP_SDU, 0, [0] * 510, "", 0)
