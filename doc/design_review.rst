.. ============================================================================
.. design_review.rst
.. Faults found in the architecture and their fixes
.. ============================================================================

=============================
hampsteader-ble Design Review
=============================

.. sectnum::
   :suffix: .

Findings
========

The architecture was worked through with concrete cases for ordinary
operation, limits and mode changes, and its budgets were recomputed, before
any design work. Rows DR-01 to DR-13 come from that review, rows DR-14 to
DR-18 from a second pass over the fixed plan, rows DR-19 to DR-24 were found
while the specification was written, and rows from DR-25 on were found when
the documents were brought in line with the RTL. Rows DR-28 to DR-42 come
from the review of the re-acquisition, counter search, shell placement reuse,
I/O-cell register and deskew designs before their RTL and flow were written.
Rows DR-43 to DR-52 come from the review of the re-acquisition engine's RTL
design, row DR-53 from the review of the size fixes of ccm, the follower and
the combiner before their RTL was written, and rows DR-54 to DR-59 from the
review of the re-acquisition after an unread connection update before its
RTL was written.
Every row was shown with
its failing case. The fix column gives the fix as the RTL builds it, or the
reason it is not built, with the known fault (K) of the hampsteader-ble Design
Specification, Section Known Faults and Gaps, that tracks it. The last column
names the test that covers the failing case, in the notation of the
hampsteader-ble Verification Plan, or says that none does yet.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix as built, or reason for none
     - Covered by
   * - DR-01
     - On a 30 ms link the receive window ends about 19 us after the anchor,
       while the central's shortest PDU is only decoded about 80 us after it.
       The event is closed as missed before its packet arrives, and every
       later packet is tested against the following event.
     - high
     - A packet is assigned by its sync timestamp. An event is decided at
       window end plus the longest PDU's airtime (187,000 samples) plus
       17,600 samples of decode and combine latency.
     - tb/unit/follower window_end_edge_long_pdu, missed_event_counted
   * - DR-02
     - A phone moves its link to LE 2M. A critically sampled 2 MHz bin runs
       at 2 MS/s and cannot carry 2 Msym/s, so the link is lost.
     - high
     - Not fixed, because the unit sizes fix a critically sampled
       channelizer. The PHY update is recorded at its instant (PHY_LEFT) and
       the slot is released.
     - tb/unit/follower phy_left_release;
       tests/test_model_follower.py::test_phy_update_leaves_at_instant
   * - DR-03
     - An encrypted LL_CONNECTION_UPDATE_IND from 30 ms to 45 ms cannot be
       read without the key. The follower keeps 30 ms windows and drops a
       link whose packets are still being received.
     - high (export), medium (full)
     - Three stray events start re-acquisition. A shared engine beside the
       loop recovers interval, anchor and counter from the recorded event
       starts, and the slot applies the result at its next event start that
       fits it. In the full build ccm returns the decrypted update, which
       CONTROL applies at its instant.
     - tb/unit/follower reacquire_interval_and_counter,
       reacquire_csa1_counter_modulo_37, decrypted_update_applied (full
       build); tests/test_model_follower.py::test_reacquisition_finds_interval_and_counter
   * - DR-04
     - A 4.2 peripheral advertises with ChSel = 0 and a 5.0 central answers
       with ChSel = 1. The link runs CSA #1, but CREATE picks CSA #2 and 36 of
       37 channel predictions fail.
     - medium
     - A 32-entry ChSel cache keyed by advertiser address and type. When the
       advertiser is not cached, the first packet whose channel matches only
       one algorithm decides.
     - tb/unit/follower chsel_cache_algorithm, csa_decided_by_first_packets;
       tests/test_model_follower.py::test_chsel_combinations
   * - DR-05
     - A bonded phone reconnects from a resolvable private address and
       encrypts with an LE Secure Connections key (EDIV and Rand zero). No
       address-pair tag matches.
     - high
     - The key store holds IRKs with identity addresses, and ccm resolves
       InitA and AdvA at CREATE.
     - tb/unit/ccm irk_central, ltk_by_address;
       tests/test_model_crypto.py::test_resolvable_private_address,
       tests/test_model_follower.py::test_key_lookup_order
   * - DR-06
     - An encrypted 7.5 ms link sends four new PDUs per direction per event
       and one event is missed. The packet counter is four behind and every
       later PDU stays undecryptable.
     - high
     - A forward search bounded by the missed airtime at one new PDU per
       500 us per direction, in the background, on screened PDUs and on
       continuation fragments with a full MIC check.
     - tb/unit/ccm missed_pdus; model:
       tests/test_model_follower.py::test_counter_search_bounded_by_missed_airtime,
       ::test_continuations_are_searched_and_a_match_clears_the_count;
       model/murphi/message.m
   * - DR-07
     - An interval update from 30 ms to 7.5 ms at instant N+6, and event N+6
       is missed. CLOSE keeps adding 30 ms and the link is lost. A 250 ms gap
       across the instant makes RESUME predict the wrong event.
     - high
     - A pending update takes effect in the CLOSE or RESUME that first brings
       the counter to its instant, modulo 65,536. RESUME steps to the instant
       with the old parameters and on with the new ones.
     - tb/unit/follower missed_instant_map_applied,
       missed_instant_new_interval, resume_across_instant;
       model/murphi/message.m
   * - DR-08
     - After a gap the scan reaches some slots before RESUME does. CLOSE
       advances them one event and RESUME again, leaving the counter one
       ahead. A gap longer than the supervision timeout also drops every link
       at its first CLOSE.
     - medium
     - The scan and the packet path are held from core_resume until RESUME has
       finished for every slot, and RESUME restarts each slot's supervision
       time.
     - tb/unit/follower resume_across_instant; model/murphi/pipeline.m
   * - DR-09
     - Receiver B's clock edge sits in the synchronizer's aperture, so the B
       FIFO fill flips between N and N-1. Treating each flip as a slip
       realigns B again and again.
     - medium
     - A slip is a fill off by two or more for 64 cycles, or a B clock loss.
       A flip of one is ignored.
     - tb/top case aperture; tb/unit/shell_rf aperture checks
   * - DR-10
     - Yosys numbers mapped cells from one counter per run. The two builds
       synthesize different units before the shell, so the shell's cell names
       differ and one placement file cannot apply to both.
     - high
     - The shell is synthesized alone with export-width fields and linked
       unchanged into both builds. Placing it once for both builds is not yet
       in the flow (K16).
     - partly: make synth links the one shell netlist into both builds;
       placement reuse not yet covered
   * - DR-11
     - One address table probed every clock by both demodulators and written
       by the follower needs three ports, and a direct-mapped table of 1,024
       entries holds 96 random addresses without a collision only 1% of the
       time.
     - high
     - One table copy per demodulator, two cuckoo ways of 512 probed in the
       same clock, insertion by chains of up to 8 moves. A failed insertion
       gives TABLE_FULL cause 1.
     - tb/unit/addr_table random sets, colliding, queued commands; tb/top
       case addr_collide
   * - DR-12
     - 384 pages of 256 bytes cannot hold 192 contexts of 517-byte ATT SDUs
       (576 pages), nor 96 IPSP SDUs of 1,284 bytes.
     - medium
     - Each context is capped at 4 pages, and an SDU over the cap or meeting
       an empty pool is passed on as L2CAP_FRAG records.
     - tb/top case l2cap_longest (cap, both builds), tb/top case l2cap_pool
       (empty pool, export build); model:
       tests/test_model_follower.py::test_reassembly_over_cap_passes_fragments,
       ::test_reassembly_pool_empty_and_broken_sdu
   * - DR-13
     - With a single 125 MHz clock phase, read data from a 133 MHz SDR part
       is valid 10.9 ns to 15.5 ns after the launching edge, which contains
       no capture edge, and command hold fails.
     - medium
     - The SDRAM clock is forwarded inverted through an ODDRX1F and read data
       is captured CL + 1 cycles after the command. The board budget is kept
       in the specification with its assumed figures marked.
     - tb/unit/shell_host and every tb/top case against the SDRAM model;
       board timing not yet covered
   * - DR-14
     - A 30 ms link: the receive window closes about 80 us after the anchor,
       but the peripheral's reply starts at 230 us, and after a 2.12 ms
       central PDU at 2.27 ms, when CLOSE has already moved the counter to
       n+1.
     - high
     - The window accepts only an event's first packet. Later packets belong
       to their event by sync timestamp, and a packet in the previous event's
       span after CLOSE gets that event's counter.
     - tb/unit/follower reply_after_close, before_window_is_previous;
       tests/test_model_follower.py::test_late_packet_belongs_to_its_event_after_close
   * - DR-15
     - A device 75 dB above the noise is also detected in other bins, whose
       images are 15 dB or more above the noise. The access address matches
       there and the wrongly dewhitened header blocks those channels for up to
       2 ms.
     - high
     - Each demodulator keeps a list of recent syncs with their strength and
       drops a sync whose address is held by a live entry stronger by
       ALIAS_THRESHOLD (30.1 dB). The channelizer rejects aliases by
       54.5 dB.
     - tb/unit/demod alias scene;
       tests/test_front.py::test_alias_copies_give_one_sync
   * - DR-16
     - Receiver A's clock stops while a record is half written into the
       crossing buffer. The merge waits for the rest, so GAP_START and every
       register response behind it are blocked for the whole gap.
     - high
     - The crossing buffer commits whole records only, and its commit pointer
       crosses by handshake.
     - tb/unit/shell_host core clock stopped in mid-record; tb/unit/shell_host
       tb_cdc (no partial record visible with the write clock stopped)
   * - DR-17
     - Export build, an encrypted interval change from 30 ms to 60 ms with
       WinOffset 0. Every central packet still lands in a 30 ms window, the
       empty windows count as misses and the counter advances by two per real
       event.
     - high (export), medium (full)
     - The stray events of the new schedule record event starts, and only an
       anchor without DESYNC ends re-acquisition. The third stray event
       completes the match and keeps its label, and the slot is followed
       again from the fourth event after the instant.
     - tb/unit/follower reacquire_interval_and_counter (30 ms to 60 ms, both
       algorithms); tb/top case enc_update (export build, 7.5 ms to 15 ms)
   * - DR-18
     - One connection resumes with a stale packet counter after a 1 s gap, so
       its search has 2,000 candidates of 4.25 us each, 8.5 ms per PDU, while
       106 KB arrive against 20 KB of buffer and decryption stops for every
       other connection.
     - high
     - Background searches with their own bounded held buffer, synchronized
       connections first, no further search of a direction after 3 exhausted
       searches.
     - tb/unit/ccm dr18_outdated_key; tb/top case stale_key (full build)
   * - DR-19
     - A 7.5 ms link with SCA 0 is unheard for 5 s. Its window half-width
       grows past half the interval, so event n+1's window opens before event
       n is decided.
     - medium
     - W is capped at I/2 - 1,100 samples, so neighbouring windows stay
       2,200 samples apart.
     - tb/unit/follower window_half_width_cap;
       tests/test_model_follower.py::test_window_half_width_capped_at_half_interval
   * - DR-20
     - Receiver A's clock stops. The monitor at 25 MHz needs several ticks to
       declare the loss, and meanwhile clk_core comes from a PLL without
       reference and the core writes stale samples.
     - medium
     - Fixed. A detector in clk_core watches a divided copy of A's DCO and
       holds the core within 10 cycles of the last edge. The monitor also
       watches the DCO. A gap started by the detector has a correction of 36
       and an uncertainty of 4 (K3 keeps 44 and 30 for the monitor path).
     - tb/unit/shell_rf fast_gap checks (hold bound, stale samples, GAP_START,
       timestamp error) with A's PLL running on, and the gap checks
   * - DR-21
     - The DELAYF range (128 taps of about 25 ps, 3.2 ns) is shorter than the
       5.68 ns bit time. A lane whose eye centre lies outside the range cannot
       be centred by delaying the data.
     - medium
     - Fixed. The receiver clock comes from the PLL's CLKOS, stepped in
       237 ps over a whole period, with a per-lane word slip for a lane one
       bit early and the DELAYF taps on each lane. Training sweeps the phase,
       then each lane's taps (K4 for the assumed phase-step pins).
     - tb/unit/shell_rf deskew checks: lanes skewed 0 to 5.6 ns, each checked
       for its distance from the eye centre and for clean samples
   * - DR-22
     - A 517-byte ATT SDU gives a 136-word L2CAP_SDU record, but the record
       path was sized for 72-word packet records. Under the DR-16 rule such a
       record never becomes complete and the record builder stops.
     - high
     - The record builder keeps a record only when it fits whole, so nothing
       stops, and the page cap of 4 pages keeps every L2CAP record at or
       below 262 words, inside the 512-word crossings (K13).
     - tb/top case l2cap_longest (a 1,024-byte SDU in a 262-word record, both
       builds)
   * - DR-23
     - A two-way set-associative table of 2 x 256 entries with one hash fails
       an insertion in 84% of loads of 96 random addresses.
     - medium
     - Two cuckoo ways of 512 with their own indexes and chains of up to 8
       moves from either way. 400,000 simulated random loads of 96 addresses
       failed none.
     - tb/unit/addr_table colliding; tests/test_tb_compare.py::test_colliding_addresses_fill_the_model_table
   * - DR-24
     - A 7.5 ms link at 1% packet error loses the central's packet of about
       one event in a hundred while the reply is heard outside the window. A
       rule that any packet outside its window starts re-acquisition restarts
       the slot about once a second.
     - medium
     - Re-acquisition starts after three stray events in a row, and an event
       whose first packet is inside its window resets the count.
     - tb/unit/follower two_stray_events_tolerated, three_stray_events_reacquire;
       tests/test_model_follower.py::test_three_stray_events_start_reacquisition
   * - DR-25
     - A CONNECT_IND reuses the access address of a followed connection (a
       central reconnecting after a lost link). The insert rewrites the table
       entry to the new slot, the old slot runs on, and its supervision
       release later removes the new connection's entry, after which the new
       connection's packets are no longer received.
     - medium
     - The packet path releases the slot that follows the address
       (CONN_RELEASE reason 3) before it inserts the address for the new
       slot.
     - tb/unit/follower followed_address_replaced, replacing_connection_labelled;
       tests/test_model_follower.py::test_request_with_followed_address_replaces_slot
   * - DR-26
     - A record longer than 512 words (an L2CAP record with a page cap above
       7) is always dropped by the record builder, and one that reached the
       ring would fill the 512-word host crossing without a commit and stop
       the upstream stream.
     - high (when l2cap lands)
     - The page cap stays at 4 pages (K13), so no record exceeds 262 words.
     - tb/unit/l2cap longest record; tb/top case l2cap_longest; make
       rate-runs (262-word records through the ring and the bridge)
   * - DR-27
     - The host writes ALIGN TRIM during traffic. The B timestamps move at
       once but the B phase four cycles later, so B frames in progress mix
       samples of two timings, and no SLIP marks the change.
     - low
     - Fixed (K1 closed). A TRIM write restarts the B FIFO as an ALIGN
       CONTROL write does, once the new offset reaches the B samples, with
       the flush and a SLIP record of cause 2.
     - tb/top case trim_traffic
   * - DR-28
     - A 30 ms link with a 251-byte central PDU and an unheard 160-byte reply:
       the next central packet follows 3,748 us later, is taken as an event
       start, and the slot locks at 26.25 ms and loops through
       re-acquisition. A dense 7.5 ms link never leaves a 2.5 ms gap, so no
       start is ever seen.
     - high
     - An event start is a packet on another channel than the previous heard
       packet, or on the same channel after a gap longer than the previous
       packet's airtime plus 150 + 2,120 + 150 us. The interval is taken from
       two agreeing start spacings.
     - tests/test_model_follower.py::test_reacquisition_finds_interval_and_counter
       (model); RTL see K7
   * - DR-29
     - CSA #1 channels repeat every 37 counters, so a counter search over 38
       or more candidates (a CSA #1 link at 100 ms after 300 ms of strays)
       never gives a unique match.
     - high
     - CSA #1 searches at most 37 candidates and takes the one nearest the
       count estimated from elapsed time; the counter is then known modulo
       37.
     - tests/test_model_follower.py::test_reacquisition_csa1_counter_modulo_37
       (model); RTL see K7
   * - DR-30
     - An encrypted update from 1 s to 7.5 ms puts the true counter about 400
       past the last anchored one. A 64-candidate cap leaves it out, and a
       false unique match is then taken with probability 51% to 99.9%.
     - high
     - No 64 cap. The second channel is tested at c + m for m intervals, and
       starts are added until the expected number of false matches is below
       10^-3 and while the match is ambiguous.
     - tests/test_model_follower.py::test_reacquisition_finds_interval_and_counter
       (model); RTL see K7
   * - DR-31
     - An update from 30 ms to 60 ms with WinOffset 0: starts recorded only
       after the third stray give recovery at event 5 after the instant, not
       the stated 3.
     - medium
     - Starts are recorded from the first stray on, and the bound is stated
       from this case.
     - tests/test_model_follower.py::test_reacquisition_finds_interval_and_counter
       (model, 3 events); RTL see K7
   * - DR-32
     - A 10,000-byte SDU in 251-byte PDUs with PDU 10 missed: the following
       continuation fragments fill the 8-entry held buffer, overflow counts
       three exhausted searches, the direction is barred for the session, and
       the held entries block every other direction.
     - high
     - Continuation fragments are searched with a full MIC check. Overflow is
       not an exhausted search, a match clears the count, a direction's held
       PDUs leave with MIC_FAIL when its search ends or it is barred, and a
       direction holds at most 4 of the 8 entries.
     - tb/unit/ccm missed_pdus;
       tests/test_model_follower.py::test_continuations_are_searched_and_a_match_clears_the_count
   * - DR-33
     - Event e - 1 carries the central's W (SN 0). In event e its X (SN 1) is
       lost and Y (SN 0, new) is heard. A rule that trusts the SN because the
       previous event had a central packet labels Y RETRANSMIT, and ccm tries
       it at W's counter.
     - medium
     - The SN is trusted only along a T_IFS chain inside an event, or across
       events after a heard closing exchange with MD 0 both ways.
     - tb/unit/follower murphi_m1, sn_trusted_after_closed_event
   * - DR-34
     - 37 encrypted 251-byte PDUs ending together need 162 us of AES time,
       while ccm's input holds two packets, so about 2,520 words wait
       upstream of ccm.
     - medium
     - ccm has a 2,048-word input FIFO. The combiner holds the burst ahead of
       the follower and admits a packet as the follower takes one.
     - tb/unit/ccm aligned_burst
   * - DR-35
     - The first two encrypted PDUs of a direction are missed. With B = 1
       before the first match each search covers one counter, and the
       direction is barred after three PDUs.
     - low
     - Before the first match the search bound is taken from the time of
       LL_ENC_RSP or LL_START_ENC_REQ.
     - tb/unit/ccm missed_pdus
   * - DR-36
     - A 64-word held entry cannot hold a 63-word PDU and its descriptor.
     - low
     - Held entries hold 65 payload words, and their descriptors sit in the
       entry table.
     - tb/unit/ccm dr18_outdated_key (251-byte PDUs held)
   * - DR-37
     - The IDDRX1F's falling edge comes one whole bit (5.68 ns) after the
       rising edge at 88 MHz, so a per-lane edge select only slips a word.
       Sampling phases from 3.2 to 5.68 ns stay out of reach of the taps.
     - high
     - Each receiver's capture clock phase is stepped through the PLL, and each
       lane is trimmed with DELAYF and a one-bit word slip. The lane centres
       of a receiver, modulo one bit, must lie within 2.7 ns of each other.
     - tb/unit/shell_rf deskew case with lanes skewed 0 to 5.6 ns
   * - DR-38
     - A training scale that adds half a bit per edge interleaves points one
       bit apart, so error-free runs are cut or merged and a lane is set up
       to 1.61 ns off its eye centre.
     - medium
     - Training searches the receiver phase first, then each lane's taps on
       their own axis, and a run that touches either end of the tap range is
       treated as truncated.
     - tb/unit/shell_rf deskew case (distance from each eye centre checked)
   * - DR-39
     - A placement file that binds every shell cell fails every run, because
       the packer has already bound the pads, their I/O logic and the clock
       buffers, and some shell cells (nextpnr's carry cells, the global
       buffers) do not carry the shell's prefix.
     - high
     - Cells already bound are checked against the file instead of bound,
       nextpnr's carry cells are found through their chain, and the flow
       fails on a missing, extra or stale entry.
     - runs/pnr run 5 (every shell cell on the same bel in both builds);
       flow/shell_place.py failure cases
   * - DR-40
     - A carry chain bound while the flip-flop it feeds is free crashes the
       placer (std::out_of_range), and the simulated-annealing placer moves
       16 of 23 bound cells.
     - medium
     - A cluster is bound whole or not at all. Two boundary cells that the
       packer joins with core flip-flops are left free (K16).
     - runs/pnr run 5; flow/shell_place.py check of bound chains
   * - DR-41
     - A register that drives an output enable is packed into the I/O cell
       only with syn_useioff and with no LUT between it and the pad, while an
       active-high enable needs an inverter.
     - medium
     - The tristate registers hold the tristate value and carry syn_useioff.
     - flow/io_check.py on the packed netlists of both builds
   * - DR-42
     - The input register adds a cycle, so SDRAM read data captured at CL + 1
       after the command takes every word one beat early.
     - low
     - The read-valid pipeline runs to CL + 2 with the pin sampled at CL + 1.
     - tb/unit/shell_host at CL 3 and CL 2; every tb/top case against the
       SDRAM model
   * - DR-43
     - A 7.5 ms link with a 2 s supervision timeout is moved to 4 s by an
       encrypted update. Its stray starts lie 4 s apart, and the old timeout
       releases the slot before the second start.
     - high
     - A tracking slot is supervised against the longest timeout (32 s). A
       recovered slot keeps it, because the unreadable update also carried
       the new timeout.
     - tb/unit/follower tracking_outlives_old_timeout;
       tests/test_model_follower.py::test_tracking_slot_outlives_its_old_timeout
   * - DR-44
     - The window scales by 2^-20 instead of 10^-6. At 4 s with 500 ppm and
       50 ppm the anchor comes 193,600 samples early, while W is 187,447, so a
       recovered 4 s schedule never fits and an established 4 s link is stray
       at every event.
     - medium
     - The widening factor per SCA is (ppm + 50) x 2^20 / 10^6 rounded up
       (577 for 500 ppm), which gives W = 196,511 at 4 s. The loop's windows
       and the engine use the same table.
     - tests/test_model_follower.py::test_long_interval_window_covers_drift
   * - DR-45
     - With two used channels the false-match test 1,000 x C < 2^s passes
       only for C <= 65, so a slot whose first stray start comes more than
       about 480 ms after its sync point never searches.
     - medium
     - Not fixed. A first narrow search around the stepped counter would need
       a second range and its own bound. Listed as a limit of K7.
     - none
   * - DR-46
     - CSA #1, 7.5 ms, events 101 to 139 not heard, then 30 ms from instant
       140. The counter estimated from t_1 - t_sync with the new interval is
       103 instead of 140, 37 low.
     - medium
     - Each start keeps the counter with which its packet was labelled, and
       the CSA #1 counter is the one nearest to it with the residue found.
     - tb/unit/follower csa1_counter_after_fade;
       tests/test_model_follower.py::test_reacquisition_csa1_counter_after_a_fade
   * - DR-47
     - The CSA #1 divisor 2 x U x 110,000 exceeds the divider's 29 bits from
       U = 2,441 (3.05 s) and gives a counter 37 off.
     - low
     - The division is gone with DR-46. The largest divisor of the engine is
       659,600 (20 bits).
     - as DR-46
   * - DR-48
     - K = 2 + (t_1 - t_sync) / 660,000 has no drift margin. After 3,700
       events of a central 500 ppm fast the true counter lies outside the
       range, for every gap from 27.3 s to 29.9 s.
     - low
     - K = 2 + (t_1 - t_sync) / 659,600, 7.5 ms at 550 ppm fast.
     - tests/test_model_follower.py::test_counter_range_covers_a_fast_central
   * - DR-49
     - Two chance matches in a row move the sync point onto the true counter
       of the first start, which lies outside c_sync + 1 to c_sync + K.
     - low
     - The CSA #2 range is c_sync to c_sync + K.
     - tests/test_model_follower.py::test_counter_range_starts_at_the_sync_point
   * - DR-50
     - The central packet of one event is lost and its reply is heard late.
       Both spacings around that start fail, every older start is dropped,
       and the recovery comes three events later.
     - low
     - Not fixed. The start list is kept contiguous, so that the spacing
       pass divides once per start. Listed as a limit of K7.
     - none
   * - DR-51
     - A second update that shifts the anchor by a whole interval leaves
       starts of both schedules in the ring, whose units are all multiples of
       U, so no attempt matches until 16 newer starts have replaced them.
     - low
     - Not fixed. A retry on fewer starts would multiply the attempts of
       every start. Listed as a limit of K7.
     - none
   * - DR-52
     - Every slot requesting at once, one of them with a stale attempt in the
       engine, waits (SLOTS + 1) x B, not SLOTS x B.
     - low
     - The bound is (SLOTS + 1) x B = 446,976 clocks at 96 slots against
       459,278. The engine holds every attempt to B = 4,608 clocks itself, by
       ending the search early when repeated multiple tests have used more
       than the usual 512 clocks.
     - tb/unit/follower engine_attempts_within_budget (one slot at a time)
       and tb_follower_recover_all (every slot at once with a stale attempt,
       48 and 96 slots)
   * - DR-53
     - 100 unencrypted empty PDUs back to back with the output always ready.
       With the descriptor read from the bank, a bank's cycle is 63 clocks
       (30 of unload for 10 FIFO words, 13 of foreground, 2 of queue, 18 of
       output), so a packet leaves every 31.5 clocks, not every 28 as the
       design of the fix stated (30 before the fix).
     - low
     - The rate is stated as 31.5 clocks. No budget of the section Order and
       timing depends on it, and the 251-byte aligned burst, which does,
       takes 461 clocks a packet (8.6% of the clock).
     - tb/unit/ccm aligned_burst; the empty-PDU rate itself is measured by no
       committed test

   * - DR-54
     - Export build, CSA #2, 37 channels. An encrypted map update is lost at
       both receivers, so the slot's map is wrong. One start with K = 7 gives
       a unique wrong match in about 16% of the attempts, and the next start
       labels a wrong counter without flags in about 1.4%. A one-start result
       had no false-match bound.
     - high
     - A one-start result is a provisional hint only, allowed when 256 x 4 x
       K < N^2. It writes no sync point, and its apply keeps the slot in
       re-acquisition until a two-start result.
     - tests/test_model_reacquire.py test_one_start_needs_the_combined_bound
       and test_false_matches_over_random_links (map lost, other algorithm,
       second update); tb/unit/follower update_map_unknown
   * - DR-55
     - A provisional result that writes the sync point makes every later
       attempt start from it with K = 1, so the two-start check can never
       fail, and a wrong hint that does not apply stalls recovery for 16
       starts.
     - high
     - No sync write from a provisional result. Later attempts run from the
       old sync point with the bounds of the table Attempts after an unread
       update.
     - test_provisional_result_not_applied; tb/unit/follower
       update_not_applied
   * - DR-56
     - 9 used channels, 30 ms to 60 ms, WinOffset 1. After a provisional
       apply the slot steps the old interval, event 15 lies inside the window
       of counter 16, and a chance channel match (1 in 9) ends re-acquisition
       with a wrong counter and no flags.
     - medium
     - State bit PROVISIONAL, set by a provisional apply and cleared by a full
       one. While it is set, an anchor inside the old window does not end
       re-acquisition.
     - test_small_map_waits_for_four_starts; tb/unit/follower
       update_small_map
   * - DR-57
     - Channel check off, encrypted update from 30 to 60 ms with instant 13,
       and the central skips event 13. Event 14 is labelled 15, OUTSIDE, and
       the counter taken from the first start's label is one too high for the
       rest of the connection.
     - medium
     - The label of the first start is taken only when it is c_sync + 1 and
       the recovered interval is not shorter than the old one. Otherwise the
       stepped counter is kept.
     - test_result_without_channels_keeps_the_stepped_counter_off_the_instant
       (model only)
   * - DR-58
     - A second encrypted update heard before the first one's result is
       cleared by that result, and an update that keeps the interval leaves
       the slot armed for its whole life.
     - medium
     - An update heard while starts are recorded sets UPDATE_NEXT, merged when
       the recording ends. A full result clears UPDATE only when the interval
       changes or its start lies outside the old window. An update that keeps
       interval and phase stays set, within the stated bounds (K7).
     - test_update_heard_during_a_search_is_kept,
       test_update_that_keeps_the_schedule_leaves_the_flag_set
   * - DR-59
     - The model wrote the provisional sync point at the grant, an attempt
       earlier than the RTL could, and the no-channel code served both as a
       wildcard and as an empty provisional entry.
     - low
     - No sync write from a provisional result in either. The no-channel code
       is a wildcard only for a full result, and a provisional entry without
       a channel never fits.
     - test_provisional_entry_none_fits_no_start (model only); tb/unit/follower
       update_entry_none is not written

Not Checked
===========

The bridge chip's timing figures, the DELAYF tap size and the SDRAM part's
figures are not confirmed against a data sheet. The specification carries
them as assumed values in its interface budgets.
