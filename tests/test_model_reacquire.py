# ============================================================================
# test_model_reacquire.py
# Re-acquisition after an unread connection update
# ============================================================================

import random

from model import link, records
from model import follower as follower_model
from model.follower import CSA1, CSA2
from test_model_follower import UNIT, Harness, chained, data_packet, request

OUTSIDE = 1 << records.PKT_OUTSIDE
DESYNC = 1 << records.PKT_DESYNC
ENCRYPTED = 1 << records.PKT_ENCRYPTED


# ----------------------------------------------------------------------------
# Link with an encrypted update
# ----------------------------------------------------------------------------
def update_link_run(fields, new_units, instant, shift, skipped=(), events=12, length=16,
                    map_at=None, ppm=0, build="export", harness=None, air=None, second=None):
    """Events on the old interval up to the instant, then new_units from shift
    samples after the instant's old anchor. Encryption starts at event 0, an
    encrypted control PDU of the given length is sent at event 1, and an
    encrypted one of length 12 (a map update) at map_at. Events in skipped
    are not sent. air, when given, is (first event, map, CSA #2) on the air
    from that event on, unknown to the follower. second is (event, new
    units, instant, shift) of a second encrypted update. Returns the harness,
    the slot and the central packets by counter. harness.applied keeps, for
    each central packet at which a recovered schedule applied, its true and
    its labelled counter and whether that counter is known modulo 37 only."""
    if harness is None:
        harness = Harness(build=build, recover=True)
    harness.create(fields, adv_chsel=fields["chsel"])
    slot = harness.slot()
    start = slot.pred + 100
    old = fields["interval"] * UNIT
    scale = 1 + ppm * 1e-6
    first = start + instant * old * scale + shift
    ident = link.channel_identifier(fields["aa"])
    labelled = {}
    harness.applied = []
    stats = harness.follower.stats
    for counter in range(instant + events):
        if counter in skipped:
            continue
        if counter < instant:
            anchor = int(start + counter * old * scale)
        else:
            anchor = int(first + (counter - instant) * new_units * UNIT * scale)
        if second is not None and counter >= second[2]:
            anchor = int(first + (second[2] - instant) * new_units * UNIT * scale + second[3]
                         + (counter - second[2]) * second[1] * UNIT * scale)
        chan = slot.channel_of(counter)
        if air is not None and counter >= air[0]:
            chan = link.csa2_channel(counter, ident, air[1]) if air[2] \
                else link.csa1_channel(counter, fields["hop"], air[1])
        llid, payload = 1, b""
        if counter == 1 or (second is not None and counter == second[0]):
            llid, payload = 3, bytes(length)
        elif counter == map_at:
            llid, payload = 3, bytes(12)
        central = data_packet(fields, anchor, chan, sn=counter & 1, nesn=counter & 1,
                              llid=llid, payload=payload)
        reply_llid, reply = (3, bytes([link.LL_START_ENC_REQ])) if counter == 0 else (1, b"")
        reply = data_packet(fields, chained(central), chan, sn=counter & 1,
                            nesn=(counter + 1) & 1, llid=reply_llid, payload=reply)
        applied = stats["recovered"] + stats["provisional"]
        harness.feed(central)
        if stats["recovered"] + stats["provisional"] != applied:
            harness.applied.append((counter, central.event_counter, slot.counter_modulo))
        harness.feed(reply)
        labelled[counter] = central
    return harness, slot, labelled


def labels(labelled, counters):
    return [(labelled[c].event_counter, labelled[c].flags & (OUTSIDE | DESYNC))
            for c in counters if c in labelled]


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def test_update_seen_applies_from_the_next_event():
    # 30 ms to 60 ms 1.25 ms after instant 5. Event 5 is stray and gives the
    # counter, event 6 takes it provisionally and gives the interval.
    for aa, chsel in ((0x4C2B7D19, 1), (0x3B7A61C5, 0)):
        fields = request(aa=aa, chsel=chsel, hop=7, interval=24, timeout=300)
        harness, slot, labelled = update_link_run(fields, 48, 5, UNIT, events=6)
        assert labelled[1].flags & ENCRYPTED
        assert slot.algorithm == (CSA2 if chsel else CSA1)
        assert labelled[5].flags & OUTSIDE
        assert labels(labelled, range(6, 11)) == [(c, 0) for c in range(6, 11)]
        stats = harness.follower.stats
        assert stats["provisional"] == 1 and stats["recovered"] == 1 and stats["reacquire"] == 1
        assert slot.interval == 48 * UNIT and not slot.update and not slot.reacquire


def test_update_not_seen_keeps_three_stray_events():
    fields = request(aa=0x5A3C9671, chsel=1, interval=24, timeout=300)
    harness, slot, labelled = update_link_run(fields, 48, 5, UNIT, events=6, length=17)
    assert not slot.update and harness.follower.stats["provisional"] == 0
    assert all(labelled[c].flags & (OUTSIDE | DESYNC) for c in (5, 6, 7))
    assert labels(labelled, range(8, 11)) == [(c, 0) for c in range(8, 11)]


def test_provisional_entry_after_skipped_events():
    # CSA #1, 15 ms to 30 ms, events 6 and 7 of the new schedule skipped. The
    # provisional result applies at event 8 as its third entry, and the two
    # starts then give the interval with divisor 3.
    fields = request(aa=0x3B7A61C5, chsel=0, hop=13, interval=12, timeout=300)
    harness, slot, labelled = update_link_run(fields, 24, 5, UNIT + 30_000, skipped=(6, 7),
                                              events=8)
    assert labelled[5].flags & OUTSIDE
    assert labels(labelled, range(8, 13)) == [(c, 0) for c in range(8, 13)]
    assert harness.follower.stats["provisional"] == 1 and slot.interval == 24 * UNIT


def test_provisional_result_not_applied():
    # CSA #2, 15 ms to 30 ms, events 6 to 9 skipped, so event 10 is none of
    # the four entries. Nothing is written from the provisional result, and
    # the starts 5, 10 and 11 recover from the old sync point.
    fields = request(aa=0x5A3C9671, chsel=1, interval=12, timeout=300)
    harness, slot, labelled = update_link_run(fields, 24, 5, UNIT, skipped=(6, 7, 8, 9),
                                              events=9)
    assert harness.follower.stats["provisional"] == 0
    assert all(labelled[c].flags & (OUTSIDE | DESYNC) for c in (10, 11))
    assert labels(labelled, range(12, 14)) == [(12, 0), (13, 0)]

    # Events 6 and 8 skipped: event 7 takes the provisional result, event 9
    # follows a skipped event and is recorded, and the starts 5, 7, 9 find
    # divisor 2
    harness, slot, labelled = update_link_run(fields, 24, 5, UNIT, skipped=(6, 8), events=9)
    assert labels(labelled, (7,)) == [(7, 0)] and labelled[9].flags & DESYNC
    assert labels(labelled, range(10, 14)) == [(c, 0) for c in range(10, 14)]


def test_one_start_needs_the_combined_bound():
    # Sync point (100, t, u) and one start 90 ms later on the channel of 102
    # only: K = 10, and 128 x 4 x 10 >= 37^2, so there is no result
    fields = request(aa=0x5A3C9671, chsel=1, interval=24, timeout=300)
    harness = Harness(build="export", recover=True)
    harness.create(fields, adv_chsel=1)
    slot = harness.slot()
    slot.update = True
    channel_of = slot.channel_of
    slot.sync = (100, 0, slot.unmapped)
    slot.starts = [(90 * 88_000, channel_of(102), 103)]
    result, _ = harness.follower._attempt(slot)
    assert result is None

    # 1.25 ms after the old interval, K = 2, and the result is provisional
    slot.starts = [(24 * UNIT + UNIT, channel_of(101), 101)]
    result, _ = harness.follower._attempt(slot)
    assert result["units"] is None and result["counter"] == 102
    assert result["channels"] == [channel_of(c) for c in range(102, 106)]


def test_small_map_waits_for_four_starts():
    # Nine used channels: neither one nor two nor three starts pass their
    # bound, and no start is labelled without flags with a wrong counter
    chan_map = sum(1 << c for c in (1, 5, 9, 14, 18, 22, 27, 31, 35))
    fields = request(aa=0x4C2B7D19, chsel=1, interval=24, timeout=300, chan_map=chan_map)
    harness, slot, labelled = update_link_run(fields, 48, 13, UNIT, events=8)
    assert harness.follower.stats["provisional"] == 0
    assert all(p.event_counter == c or p.flags & (OUTSIDE | DESYNC) for c, p in labelled.items())
    assert labels(labelled, range(17, 21)) == [(c, 0) for c in range(17, 21)]


def test_result_without_channels_keeps_the_stepped_counter_off_the_instant():
    # Channel check off. The instant event 13 is skipped, so the first start
    # is event 14, labelled 15, and its label is not taken
    fields = request(aa=0x3B7A61C5, chsel=0, hop=7, interval=24, timeout=300)
    harness, slot, labelled = update_link_run(fields, 48, 13, UNIT + 20_000, skipped=(13,),
                                              events=8, map_at=2)
    assert labelled[14].event_counter == 15
    assert all(labelled[c].event_counter != c + 1 or labelled[c].flags & (OUTSIDE | DESYNC)
               for c in range(14, 21))

    # WinOffset 24 units puts the instant event into the span of event 14
    harness, slot, labelled = update_link_run(fields, 48, 13, 24 * UNIT + 20_000, events=8,
                                              map_at=2)
    assert labelled[13].event_counter == 14
    assert all(labelled[c].event_counter != c + 1 or labelled[c].flags & (OUTSIDE | DESYNC)
               for c in range(14, 21))


def test_update_heard_during_a_search_is_kept():
    # Update A, 30 ms to 60 ms at instant 13, and update B heard at event 14
    # during A's search, 60 ms to 15 ms at instant 21
    fields = request(aa=0x4C2B7D19, chsel=1, interval=24, timeout=300)
    harness, slot, labelled = update_link_run(fields, 48, 13, UNIT, events=16,
                                              second=(14, 12, 21, UNIT))
    assert labels(labelled, range(14, 21)) == [(c, 0) for c in range(14, 21)]
    assert labelled[21].flags & OUTSIDE
    assert labels(labelled, range(22, 29)) == [(c, 0) for c in range(22, 29)]
    assert harness.follower.stats["provisional"] == 2 and not slot.update


def test_update_that_keeps_the_schedule_leaves_the_flag_set():
    # Same interval and WinOffset 0: no event leaves its window, nothing is
    # recovered, and the flag stays set (a limit). A phase shift of 10 units
    # is recovered, clears the flag, and a later stray event is counted by
    # the rule of three again.
    fields = request(aa=0x4C2B7D19, chsel=1, interval=24, timeout=300)
    harness, slot, labelled = update_link_run(fields, 24, 13, 0, events=8)
    assert harness.follower.stats["reacquire"] == 0 and slot.update
    harness, slot, labelled = update_link_run(fields, 24, 13, 10 * UNIT, events=8)
    assert harness.follower.stats["recovered"] == 1 and not slot.update


def test_provisional_entry_none_fits_no_start():
    fields = request(aa=0x4C2B7D19, chsel=1, interval=24, timeout=300)
    harness = Harness(build="export", recover=True)
    harness.create(fields, adv_chsel=1)
    slot = harness.slot()
    slot.armed = {"units": None, "counter": 7, "channel": None, "unmapped": 0, "modulo": False,
                  "window_start": 0, "window_width": None, "channels": [None, 3, 4, 5],
                  "unmapped_list": [0, 0, 0, 0], "ready": 0, "request": 0}
    packet = data_packet(fields, 10 * UNIT, 20)
    assert not harness.follower._apply(slot, packet, False) and slot.armed is None


def test_readable_update_clears_the_flag():
    # The full build's ccm returns the decrypted update, which is stored, so
    # the slot follows the instant itself
    fields = request(aa=0x5A3C9671, chsel=1, interval=24, timeout=300)
    harness = Harness(build="export", recover=True)
    harness.create(fields, adv_chsel=1)
    slot = harness.slot()
    start = slot.pred + 100
    for counter in range(2):
        chan = slot.channel_of(counter)
        llid, payload = (3, bytes(16)) if counter == 1 else (1, b"")
        central = data_packet(fields, start + counter * 24 * UNIT, chan, sn=counter & 1,
                              nesn=counter & 1, llid=llid, payload=payload)
        reply_llid, reply = (3, bytes([link.LL_START_ENC_REQ])) if counter == 0 else (1, b"")
        harness.feed(central)
        harness.feed(data_packet(fields, chained(central), chan, sn=counter & 1,
                                 nesn=(counter + 1) & 1, llid=reply_llid, payload=reply))
    assert slot.update
    harness.follower.control_in(slot.index, 1, 1, 12,
                                link.ctrl_connection_update(2, 1, 48, 0, 300, 5)[0:12])
    assert not slot.update and slot.pending is not None


def test_unchecked_map_takes_the_first_start_counter():
    # An encrypted map update (length 12) at event 2 turns the channel check
    # off. The encrypted update at event 1 moves 20 ms to 40 ms at instant 6.
    # The counter comes from the label of the first start, the instant event.
    fields = request(aa=0x3B7A61C5, chsel=0, hop=7, interval=16, timeout=300)
    harness, slot, labelled = update_link_run(fields, 32, 6, UNIT + 20_000, events=7, map_at=2)
    assert slot.unchecked and labelled[6].event_counter == 6
    assert labels(labelled, range(9, 13)) == [(c, 0) for c in range(9, 13)]

    # Without the update seen the stepped counter is kept, twice the events
    harness, slot, labelled = update_link_run(fields, 32, 6, UNIT + 20_000, events=7, map_at=2,
                                              length=17)
    assert labels(labelled, range(9, 13)) != [(c, 0) for c in range(9, 13)]


# ----------------------------------------------------------------------------
# False matches over random links
# ----------------------------------------------------------------------------
def random_link(rng, index, kind="known"):
    chsel = rng.randrange(2)
    old = rng.choice([6, 8, 12, 16, 24, 40, 80, 160, 400])
    new = rng.choice([6, 8, 12, 16, 24, 32, 48, 80, 160, 400])
    chan_map = (1 << 37) - 1 if rng.random() < 0.7 else \
        sum(1 << c for c in rng.sample(range(37), rng.randrange(9, 37)))
    fields = request(aa=rng.randrange(1 << 32) | 0x0100_0001, chsel=chsel,
                     hop=rng.randrange(5, 17), interval=old, timeout=3200, chan_map=chan_map,
                     sca=rng.randrange(8), init_addr=0xC1_0000_0000 + index,
                     adv_addr=0xC2_0000_0000 + index)
    instant = rng.randrange(7, 40)
    win_size = rng.randrange(1, min(8, new - 1) + 1)
    shift = rng.randrange(0, new) * UNIT + rng.randrange(0, win_size * UNIT)
    loss = rng.choice([0.0, 0.1, 0.2, 0.3])
    skipped = {c for c in range(2, instant + 20) if rng.random() < loss}
    extra = {"ppm": rng.uniform(-20, 20)}

    # Links whose map, algorithm or schedule on the air the follower cannot
    # know: an encrypted map update lost at the instant, the other algorithm
    # from the instant on, or a second update during the search
    if kind == "map_lost":
        extra["air"] = (instant, sum(1 << c for c in rng.sample(range(37), rng.randrange(9, 37))),
                        chsel)
    elif kind == "algorithm":
        extra["air"] = (instant, chan_map, not chsel)
    elif kind == "second":
        second = instant + rng.randrange(1, 4)
        extra["second"] = (second, rng.choice([6, 12, 24, 48]), second + 7, rng.randrange(0, 4) * UNIT)
    return fields, new, instant, shift, skipped, extra


def update_trials(count, seed, length=16, kind="known"):
    rng = random.Random(seed)
    totals = {"links": 0, "after": 0, "missed": 0, "unflagged": 0, "applied": 0,
              "wrong_applied": 0, "attempts": 0}
    wrong = []
    for index in range(count):
        fields, new, instant, shift, skipped, extra = random_link(rng, index, kind)
        harness, slot, labelled = update_link_run(fields, new, instant, shift, skipped, events=20,
                                                  length=length, **extra)
        totals["links"] += 1
        totals["attempts"] += harness.follower.stats["attempts"]
        inherited = False
        for counter, label, modulo in harness.applied:
            totals["applied"] += 1
            # A CSA #1 counter of today's rule is known modulo 37 only, and so
            # is every later counter found from its sync point
            inherited = inherited or modulo
            if (label - counter) % (37 if inherited else 1 << 16):
                totals["wrong_applied"] += 1
                wrong.append((index, counter, label))
        for counter, packet in labelled.items():
            if counter < instant:
                continue
            totals["after"] += 1
            flagged = packet.flags & (OUTSIDE | DESYNC)
            totals["missed"] += packet.event_counter != counter or bool(flagged)
            totals["unflagged"] += packet.event_counter != counter and not flagged
    return totals, wrong


def test_false_matches_over_random_links():
    failures = []
    for kind, count in (("known", 2_000), ("map_lost", 1_000), ("algorithm", 1_000),
                        ("second", 1_000)):
        totals, wrong = update_trials(count, 25, kind=kind)
        before, wrong_before = update_trials(count, 25, length=17, kind=kind)
        for name, figures, found in (("after an update seen", totals, wrong),
                                     ("three stray events", before, wrong_before)):
            print(f"\n  {kind}, {name}: {figures['links']} links, {figures['after']} events "
                  f"after the instant, {figures['missed']} missed, {figures['unflagged']} with a "
                  f"wrong counter and no flag, {figures['applied']} recovered schedules applied, "
                  f"{figures['wrong_applied']} of them with a wrong counter, "
                  f"{figures['attempts']} attempts")
            for item in found[:10]:
                print(f"  wrong: link {item[0]} event {item[1]} labelled {item[2]}")
        if kind == "known" and totals["missed"] >= before["missed"]:
            failures.append(f"{kind}: {totals['missed']} missed against {before['missed']}")
        # Known links: no wrong counter beyond 2 x 10^-3 of the schedules
        # applied. Links whose map, algorithm or schedule the follower cannot
        # know: no more than the attempts' bound, 1 / 256 each.
        if kind == "known":
            allowed = 2e-3 * totals["applied"]
        else:
            allowed = totals["attempts"] / follower_model.UPDATE_MATCH_INVERSE
        if totals["wrong_applied"] > allowed + before["wrong_applied"]:
            failures.append(f"{kind}: {totals['wrong_applied']} wrong of {totals['applied']}")
    assert not failures
