.. ============================================================================
.. verification.rst
.. Test plan of the analyzer image
.. ============================================================================

====================================
hampsteader-ble Verification Plan
====================================

.. sectnum::
   :suffix: .

.. contents::
   :depth: 2

Approach
========

The image is verified at four levels. The bit-exact model (package model) is
checked by pytest against published sample data and its own definitions.
Each unit of the RTL has a self-checking testbench under tb/unit, most of them
comparing the RTL word by word with the model. The top-level testbench
tb/top runs hb_top of both builds on rendered receiver samples, with host
commands, stalls, errors, gaps, resets and drifting clocks, and compares the
upstream record stream with the model's records. The follower's protocol and
pipeline are model-checked in Murphi.

A test is named in this plan as follows:

- ``tests/<file>.py::<test>`` is a pytest test (``make pytest``),
- ``tb/unit/<unit> <check>`` is a named check, or a scene or segment, of a
  unit testbench (``make units``),
- ``tb/top case <name>`` is a top-level case of tb/top/cases, run for both
  builds (``make top-tb``), and its checks run in every case unless named,
- ``model/murphi/<model>.m`` is a Murphi model (``make model``).

"Not yet covered" means that no test in the repository exercises the case.
A part that is not built has its cases listed for when it lands.

Each unit testbench and tb/top has a bad-input variant (``--bad`` or a
planted input) on which its own checks must fail. For this plan, only the
pytest files tests/test_model_follower.py, test_front.py,
test_channelizer.py, test_model_crypto.py and test_model_link.py were run
(86 passed), and the follower testbenches with the commands of
tb/unit/follower/run.sh (34 checks passed). The rows of the units added later
(ccm, l2cap, the trigger engine, the follower's fixes and the shell changes)
name checks of ``make units`` and ``make top-tb``, which passed in the CI run of
commit 1bc0900 (617 unit checks, 1,851 top-level checks) and again in the CI
run of the release RTL, commit 45b5a7b (646 unit checks, 2,913 top-level
checks). A named check is
otherwise listed as covering a case because it exercises it, not because of
a recorded result.

Shell, RF Side
==============

The cases of capture, deskew, alignment, timestamps, gaps and resets are
listed in the following table.

.. list-table:: Shell RF side cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Core clock only after A's PLL has locked, at most 88 MHz
     - Clocks
     - tb/unit/shell_rf startup.core_clock_at_most_88MHz
   * - Lanes centred by the tap sweep
     - Capture and Deskew
     - tb/unit/shell_rf deskew.a_centre_lane; tb/top case adv_primary
       (train=1)
   * - No deskew measurement running and every lane error count zero after
       power-up and after a clk_core reset, before any CONTROL start
     - Interface Description, DESKEW_A and DESKEW_B blocks (reset values
       of STATUS bit 0 and ERRORS)
     - tb/unit/shell_rf startup.deskew_idle, reset_core.deskew_idle;
       tb/top deskew_idle_status_rx0, deskew_idle_status_rx1 and
       deskew_idle_errors0 to deskew_idle_errors2 in every case, and the
       same checks named core_reset_deskew_idle_* in cases reset_core and
       resets
   * - Lane whose eye lies outside the DELAYF range
     - DR-21, DR-37, DR-38, K4
     - tb/unit/shell_rf deskew case with lanes skewed 0 to 5.6 ns
   * - Sample phase equals timestamp modulo 44 on both streams
     - Timestamps
     - tb/unit/shell_rf stream.phase_is_ts_mod_44; tb/top phase_A, phase_B
   * - A and B timestamps within one sample, B delays of 4.2, 29.65 and
       57.4 ns with the trim set
     - requirements
     - tb/top case ts_delays; tb/top ts0_agreement, final_agreement
   * - Fill flips in the aperture give no slip
     - DR-09
     - tb/top case aperture; tb/unit/shell_rf aperture.no_slip_record,
       aperture.no_realign
   * - Fill off by two for 64 cycles gives SLIP cause 0
     - slip rule
     - not yet covered
   * - Realign by ALIGN CONTROL gives SLIP cause 2 and agreement after it
     - slip rule
     - tb/top case ts_delays (delay_<ps>_<n>_realign_agreement, three
       realigns per delay)
   * - TRIM written during traffic: B restarted with SLIP cause 2, the
       packet on the air recorded at most once
     - DR-27, ALIGN block
     - tb/top case trim_traffic (in CI on the full build)
   * - Receiver B lost and back: b_present, RX_PRESENCE twice, SLIP cause 1
     - Clock loss and gaps
     - tb/unit/shell_rf slip.b_absent_during_loss, slip.b_back,
       slip.presence_records, slip.loss_realigns; tb/top case b_loss
   * - Receiver A clock gap: core frozen, GAP_START and GAP_END, timestamp
       advanced, host link up, register access to clk_core refused
     - requirements, Clock loss and gaps
     - tb/unit/shell_rf gap.core_frozen, gap.end_record, gap.samples_after;
       tb/top case gap (gap_sys_id, gap_clk_status, gap_core_read_error)
   * - Gap advance within its uncertainty of the true gap, and GAP_END word 5
       equal to the base plus ceil(12 x word 3 / 65536)
     - Clock loss and gaps, K22
     - tb/unit/shell_rf gap.uncertainty_bound, fast_gap<n>.uncertainty_bound,
       long_gap.ticks, long_gap.uncertainty_bound and
       long_gap.timestamp_continuous (2.6 ms, 65,085 ticks);
       tb/top cases gap and gap_fast (gap_uncertainty,
       gap_timestamps_continuous)
   * - Clock lost again while the gate reopens, and apply timeout
     - Clock loss and gaps, steps 4 and 6
     - not yet covered
   * - Stale samples before the hold
     - DR-20, K3
     - tb/unit/shell_rf fast-detector gap checks; tb/top case gap_fast
   * - clk_core reset alone in mid-traffic: timestamp restarts, taps and trim
       kept, access in the first cycle after it
     - requirements
     - tb/top case resets (core_reset_timestamp_restart,
       core_reset_kept_taps_rx0, rx1, reset_core_access_after_release);
       tb/unit/shell_rf reset_core.*
   * - clk_rxb reset alone: A undisturbed, taps kept
     - requirements
     - tb/top case resets (reset_rxb_access_after_release);
       tb/unit/shell_rf reset_rxb.a_undisturbed
   * - ADC serial write, read back, reset pin, busy error
     - Interface Description, ADC blocks
     - tb/unit/shell_rf serial.*; tb/top adc_serial protocol check; busy
       error not yet covered
   * - ADC read at CONTROL[15:8] = 0, and COMMAND bits not listed read as
       zero on both ports
     - Interface Description, ADC lanes and serial port
     - tb/unit/shell_rf serial.read_fastest_clock,
       serial.command_unlisted_bits

Shell, Host Side
================

The cases of the record path, the crossings, the ring, the SDRAM controller,
the bridge and the register bus are listed in the following table.

.. list-table:: Shell host side cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Record stream word by word with short host stalls and refused words
     - Bridge
     - tb/unit/shell_host record stream section; tb/top bridge_protocol,
       stream_framing, record_lengths
   * - Ring filled by a host stall, records dropped whole, RING_DROP flag 0
       first after it
     - Merge and ring
     - tb/unit/shell_host ring full and dropping; tb/top case host_stall
       (stall_filled_ring, stall_no_drop below the ring size)
   * - clk_sdram stopped: crossing buffer full, RING_DROP flag 1
     - Record builder
     - tb/unit/shell_host SDRAM clock stopped section
   * - Core clock stopped in mid-record, GAP_START and responses not blocked
     - DR-16
     - tb/unit/shell_host core clock stopped in mid-record; tb/unit/shell_host
       tb_cdc no partial record visible with the write clock stopped
   * - Crossing cells: plain and record FIFOs, handshake, pulse
     - Clock crossings
     - tb/unit/shell_host tb_cdc
   * - SDRAM command timing, refresh interval, initialization
     - SDRAM controller
     - tb/unit/shell_host SDRAM model; tb/top sdram_timing, sdram_clock,
       sdram_used
   * - Register access to every domain, errors for unmapped addresses and
       domains in reset
     - Interface Description, Host Link
     - tb/unit/shell_host registers of every domain and accesses to domains
       in reset sections
   * - Access in the first cycle after each reset (core, sdram, ctrl, host)
     - requirements
     - tb/unit/shell_host access in the first cycle after each reset
   * - Each reset alone in mid-traffic with 40 queued accesses (core, sdram,
       host, rxb)
     - requirements
     - tb/top case resets (reset_<domain>_access_after_release)
   * - No port accepts a transfer in reset
     - Resets
     - tb/unit/shell_host ports closed during power-up reset, ports closed in
       reset; tb/top port_closed_core, _rxb, _sdram, _host (on the bridge's
       own reset), _ctrl, host_link_reset_bounds and sdram_clock_low_in_reset
       in every case
   * - The upstream words frame into whole records by their lengths from the
       first word, across every clk_host reset
     - Interface Description, Responses and upstream stream
     - tb/top whole_records_framing and stream_framing in every case
   * - Response order and word 3 bits 31:24 zero
     - Interface Description, REG_RESPONSE
     - tb/top response_order, response_word3_top_zero
   * - Late answer after a bridge timeout discarded by its sequence number
     - Concurrent Requests
     - tb/unit/shell_host request delivered, then the clock stops before the
       reply
   * - Response buffer full stops command execution
     - Host Link
     - not yet covered
   * - Record shorter than 3 words, or with a short or long body
     - Records
     - not yet covered
   * - clk_sdram held in reset while records arrive: the crossing buffer's
       records and the waiting gap records delivered after it, the rest
       dropped whole, counted and announced by RING_DROP flag 1
     - Resets, Concurrent Requests
     - tb/unit/shell_host clk_sdram held in reset while records arrive
   * - clk_sdram reset while the merge takes a core record: the record is
       delivered whole after the reset
     - Resets
     - tb/unit/shell_host clk_sdram reset while the merge takes a core record
   * - clk_host reset first seen at each edge of an upstream write and of a
       downstream read, with the upstream word taken or refused, for 1, 3 and 40
       cycles: whole records with no word repeated or lost, responses in
       flight kept, and every host command answered once and in effect. For
       each length the reset falls between a write command and its data word
       in at least one case, and the data words there take every value of
       bits 31:30, so a data word executed as a command is seen.
     - Host Link, Resets, Concurrent Requests
     - tb/unit/shell_host clk_host reset at each phase of an upstream write,
       clk_host reset at each phase of a downstream read
   * - Write command word read, then a clk_host reset from a RESET[2] write
       or a 10 us stop of clk_host, and the data word 0x4077_0000 offered
       20 us or 3 us later: one response to the write, SCRATCH takes the
       data, and no response with tag 0x77
     - Host Link, Concurrent Requests
     - tb/unit/shell_host clk_host reset between the two words of a write
   * - Response to a RESET write with bit 2 set, waiting while the host stops
       reading, sent after the clk_host reset
     - SYS block
     - tb/unit/shell_host response to a clk_host reset request
   * - Bridge reset asserted within five clk_host cycles of rst_host, ended
       one cycle after it, and no word moved by the chip while it is asserted
     - Resets
     - tb/unit/shell_host bounds of the bridge reset
   * - Reset input of each crossing buffer side changes only in a time step
       with a rising edge of that side's clock, with SYS RESET written at
       drifting clk_ctrl phases through reset_control
     - Resets
     - tb/unit/shell_host tb_reset_edges
   * - Every synchronizer input in shell_host driven by a flip-flop in the
       synthesized shell (build_code excepted)
     - Clock crossings, No. 21
     - tests/test_sync_inputs.py::test_every_synchronizer_input_is_a_flip_flop

Channelizer
===========

The channelizer cases are listed in the following table.

.. list-table:: Channelizer cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Every bin-sample equal to the model
     - Channelizer
     - tb/unit/channelizer random segment (every bin-sample equals the model)
   * - Model equal to the defining formula
     - Channelizer
     - tests/test_channelizer.py::test_model_matches_definition
   * - Stopband of 54.5 dB at 1.3 MHz from a bin centre
     - DR-15
     - tests/test_channelizer.py::test_stopband_rejection,
       ::test_neighbour_rejection_at_stop_edge; tb/unit/channelizer tone
       segments
   * - Full-scale tone without clipping, internal words never wrap
     - Arithmetic
     - tests/test_channelizer.py::test_full_scale_tone_does_not_clip,
       ::test_internal_words_never_wrap
   * - Gaps, stalls, phase jumps and resets restart cleanly
     - Framing and latency
     - tb/unit/channelizer gap and reset segments (clean restart);
       tests/test_channelizer.py::test_restart_drops_history
   * - Constant latency
     - Framing and latency
     - tb/unit/channelizer latency constant

Demodulator
===========

The demodulator cases are listed in the following table.

.. list-table:: Demodulator cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Descriptors and PDU bytes equal to the model on every bin, several SNRs
       and offsets
     - Demodulator
     - tb/unit/demod advertising scene
   * - Longest PDUs back to back on one bin, a CRC error
     - Packet decoding
     - tb/unit/demod long_and_crc scene
   * - Alias copies give one sync, rejections counted
     - DR-15
     - tb/unit/demod alias scene; tests/test_front.py::test_alias_copies_give_one_sync
   * - Table addresses and a flush in mid-packet
     - Sync words, Flush
     - tb/unit/demod table_and_flush scene; tests/test_front.py::test_table_address_and_flush
   * - Noise only gives no packet
     - Alternation and offset
     - tb/unit/demod noise scene
   * - Empty PDUs of four valid table addresses whose bits 24 to 28
       alternate, at 88 phases of the symbol and 40 dB on every data
       channel, each received once with a good CRC
     - Alternation and offset
     - tb/unit/demod address_phases scene
   * - Empty PDUs at 40 dB on every start phase of a symbol, for access
       addresses whose bits 24 to 28 alternate, 32 random valid addresses and
       the advertising address
     - Alternation and offset
     - model only, tests/test_demod_offset.py (slow but the advertising
       address)
   * - One bit error on the advertising address, none on a table address
     - Sync words
     - tb/unit/demod address_error scene;
       tests/test_front.py::test_advertising_address_bit_error
   * - CORDIC, log scale, CRC and whitening definitions
     - Discriminator, RSSI
     - tests/test_front.py::test_cordic_matches_atan2, ::test_log8_scale,
       ::test_crc_residue_is_zero, ::test_whitening_is_an_involution
   * - PER of 0 at 15 dB per channel
     - requirements
     - model only, model/per.py (run record Packet-error rate of the
       bit-exact front end)

Address Table
=============

The address table cases are listed in the following table.

.. list-table:: Address table cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Random inserts and removes, responses and probes equal to the model
     - Address Table
     - tb/unit/addr_table random sets
   * - Colliding addresses: third refused, accepted after a removal
     - DR-11, DR-23
     - tb/unit/addr_table colliding; tests/test_tb_compare.py::test_colliding_addresses
   * - Four queued commands applied in order
     - Address Table
     - tb/unit/addr_table queued commands
   * - Probe during a move always finds the address
     - Address Table
     - tb/unit/addr_table random sets (every stored address is found)
   * - Colliding connection addresses in a scene
     - DR-11
     - tb/top case addr_collide

Diversity Combiner
==================

The cycle model mirrors the RTL, so the scenes added with the per-bin
pending copies also check each documented rule against the stimulus itself,
with input and output clocks taken from the testbench log. The combiner
cases are listed in the following table.

.. list-table:: Combiner cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Every pair combined, copy kept by CRC then RSSI then A
     - Diversity Combiner
     - tb/unit/combiner copies scene;
       tests/test_front.py::test_combiner_keeps_good_then_strong_copy
   * - Single passed after WINDOW
     - Diversity Combiner
     - tb/unit/combiner singles scene; tests/test_front.py::test_combiner_single_after_window
   * - B absent: B dropped, A passed at once
     - Diversity Combiner
     - tb/unit/combiner absent scene; tests/test_front.py::test_combiner_b_absent
   * - Bursts on both sides, matcher order
     - Diversity Combiner
     - tb/unit/combiner burst scene
   * - Output queue full: drops counted, inputs never refused, payload per
       packet intact
     - Limits
     - tb/unit/combiner full scene
   * - Six packets ending together on both receivers, one record each
     - Diversity Combiner
     - tb/top case combine_six (in CI on the full build)
   * - Ten packets ending together, five a frame later at B and five a frame
       earlier, the halves swapped in every second burst, one record each
       seen by both receivers
     - Diversity Combiner
     - tb/top case combine_skew (in CI on the full build);
       tests/test_tb_compare.py::test_combined_once
   * - Aligned burst of 37 PDUs of 251 bytes, receiver A alone and both
       receivers, every packet recorded
     - Diversity Combiner; Decryption, Order and timing
     - tb/top cases burst_a and burst_ab (in CI on the full build)
   * - Bursts with packets a frame early at A on N bins and a frame early
       at B on M others (N = M = 5, N = M = 20, all 44 bins half each way):
       every pair combined once, no single, no drop
     - Diversity Combiner
     - tb/unit/combiner skew_5, skew_20 and skew_44 scenes
   * - New descriptor on a bin that holds an older copy of its own side: the
       older copy passed alone first, or dropped in QUEUE_DROPS when older
       than LIFETIME, and the new one taken again
     - Diversity Combiner; Interface Description, COMBINER block
     - tb/unit/combiner same_bin_young and same_bin_old scenes
   * - Single leaves WINDOW to WINDOW + 44 clocks after it entered, at WINDOW
       1, 4, 256, 1023 and 0
     - Diversity Combiner; Interface Description, COMBINER block
     - tb/unit/combiner expiry_bound scene (fails at WINDOW 0)
   * - WINDOW write applies only to copies that enter afterwards
     - Interface Description, COMBINER block
     - tb/unit/combiner window_write scene (fails)
   * - Partner taken just before or after the copy's window passes: combined
       while the copy is pending, two singles after it has left
     - Diversity Combiner
     - tb/unit/combiner partner_near_expiry scene

Connection Follower
===================

The follower cases are listed in the following table. The checks of
tb/unit/follower drive the follower alone with descriptors and payloads.

.. list-table:: Follower cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - CREATE: label, CONN_CREATE record, table insert
     - Creation and release
     - tb/unit/follower create_label, create_record, create_table_insert
   * - Window edges, reply direction, first packet after the window end
     - Event timing, DR-01
     - tb/unit/follower window_start_edge, reply_direction,
       window_end_edge_long_pdu
   * - Packet before the window belongs to the previous event, reply after
       CLOSE
     - DR-14
     - tb/unit/follower before_window_is_previous, reply_after_close
   * - Missed event counted, DESYNC flag
     - Labels
     - tb/unit/follower missed_event_counted, desync_flag
   * - Instant event missed: map and connection update still applied
     - DR-07
     - tb/unit/follower missed_instant_map_applied,
       missed_instant_new_interval
   * - RESUME across an instant, gap longer than the supervision timeout
     - DR-07, DR-08
     - tb/unit/follower resume_across_instant; tb/top cases conn_gap (labels
       after a gap that ends inside an event) and gap_supervision
       (supervision restarted by RESUME), both builds
   * - LL_TERMINATE_IND releases at the next CLOSE
     - Creation and release
     - tb/unit/follower terminate_release
   * - ChSel cache and undecided algorithm
     - DR-04
     - tb/unit/follower chsel_cache_algorithm, csa2_in_loop,
       csa_decided_by_first_packets
   * - Late map update reopens the event
     - M3
     - tb/unit/follower late_map_update_reopens_event
   * - Control PDU frozen by a gap applied before RESUME
     - M2
     - tb/unit/follower murphi_m2
   * - Packet for another slot in the clock after a gap ends
     - P1
     - tb/unit/follower murphi_p1
   * - Gap end in the clock after a scan hit
     - P2
     - tb/unit/follower murphi_p2
   * - Map update whose instant is reached during a list build
     - P3
     - tb/unit/follower two_ops_one_slot_interlock (interlock with builds);
       the late-update sequence itself not yet covered
   * - Full table: TABLE_FULL and data packets of followed connections still
       labelled
     - P4
     - tests/test_model_follower.py::test_table_full_when_slots_run_out
       (model); tb/unit/follower murphi_p4
   * - New PDU after two missed transmissions labelled new
     - M1, K9, DR-33
     - tb/unit/follower murphi_m1, sn_trusted_after_closed_event
   * - Many slots, scan hits meeting operations in flight
     - Pipeline and interlock
     - tb/unit/follower many_slots_labels, two_ops_one_slot_interlock,
       scan_hit_in_flight_dropped_and_found
   * - PHY update that leaves LE 1M
     - DR-02
     - tb/unit/follower phy_left_release
   * - CSA #1 and CSA #2 channels
     - Channel selection
     - tb/unit/follower tb_follower_channel csa2_sample_data_1, _2,
       csa2_reference, csa1_reference; tests/test_model_link.py::test_csa2_sample_all_channels
   * - Re-acquisition after an unreadable update finds interval and counter
     - DR-03, DR-17, K7
     - tb/unit/follower tb_follower_recover (CSA #2 and CSA #1 links, 5 checks);
       tests/test_model_follower.py::test_reacquisition_finds_interval_and_counter,
       test_reacquisition_csa1_counter_modulo_37; tb/top case enc_update (export build)
   * - Every slot in re-acquisition at once waits at most (SLOTS + 1) x 4,608 clocks
     - K7
     - tb/unit/follower tb_follower_recover_all (48 and 96 slots, one stale attempt;
       worst waits 218,207 and 433,967 clocks, longest attempt 4,494, RTL of commit 73f45e1)
   * - Stray reply of a lost central packet does not restart the slot
     - DR-24, K6
     - tb/unit/follower two_stray_events_tolerated, three_stray_events_reacquire
   * - Window half-width cap
     - DR-19, K5
     - tb/unit/follower window_half_width_cap
   * - Request reusing a followed address
     - DR-25, K8
     - tb/unit/follower followed_address_replaced, replacing_connection_labelled;
       tests/test_model_follower.py::test_request_with_followed_address_replaces_slot
   * - Protocol and pipeline rules at the smallest colliding size
     - Murphi findings
     - model/murphi/message.m, model/murphi/pipeline.m
   * - At least 99% of the model's events followed above 15 dB per channel,
       misses printed
     - requirements
     - tb/top/follow_events.py (Top Level, Connection events followed)

AES-CCM Engine (not built)
==========================

The cases for ccm when it lands are listed in the following table. The
model already covers some of them.

.. list-table:: ccm cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - AES, session key and MIC against published sample data
     - Decryption
     - tests/test_model_crypto.py (model)
   * - LTK lookup order, EDIV and Rand first, address pair in either order
     - Keys and sessions
     - tests/test_model_follower.py::test_key_lookup_order (model)
   * - Resolvable private addresses resolved at CREATE
     - DR-05
     - tests/test_model_crypto.py::test_resolvable_private_address (function
       only); RTL not yet covered
   * - Counter search bounded by the missed airtime, nearest first
     - DR-06
     - tests/test_model_follower.py::test_counter_search_bounded_by_missed_airtime
       (model)
   * - Continuation fragments searched with the full MIC check, a match
       clearing the count of exhausted searches
     - DR-06
     - tests/test_model_follower.py::test_continuations_are_searched_and_a_match_clears_the_count
       (model); tb/unit/ccm missed_pdus
   * - Background counter search with a bounded buffer: the oldest held PDU
       leaves with MIC_FAIL when the buffer is full, and no PDU is lost
     - DR-18
     - not yet covered
   * - A synchronized connection's PDU takes the AES core while another
       connection searches, and its latency stays under the payload buffer
       bound
     - DR-18
     - not yet covered
   * - After 3 exhausted searches a direction is only tried at its next
       counter, and a match makes it synchronized again
     - Packet counters and search
     - not yet covered
   * - A stale key on one connection does not stop the decryption of the
       others
     - DR-18
     - not yet covered
   * - LTK stored after LL_ENC_REQ is used from the next encryption start
     - Keys and sessions
     - not yet covered
   * - Key store command during a lookup sees an entry wholly old or wholly
       new
     - Concurrent requests
     - not yet covered
   * - Encrypted control PDUs returned to the follower as CONTROL
     - Decryption
     - not yet covered

L2CAP Reassembly
================

The l2cap cases are listed in the following table. The unit testbench
(tb/unit/l2cap) runs every scene on both builds' parameters with the model of
model/l2cap.py fed in step. It checks that descriptors and payload pass
unchanged, that the records match the model word for word, that each record
is offered only after its packet's descriptor was accepted, and that the free
page count matches the model's at set points. Outputs are stalled at random
and input words arrive with random gaps in the random scene.

.. list-table:: l2cap cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - SDU from fragments
     - L2CAP Reassembly
     - tb/unit/l2cap fragments, and
       tests/test_model_follower.py::test_reassembly_of_fragments (model)
   * - SDU over the page cap passed as fragments
     - DR-12
     - tb/unit/l2cap over_cap
   * - Empty pool and broken SDU
     - DR-12
     - tb/unit/l2cap pool (export build) and broken
   * - Longest record (262 words) leaves l2cap
     - DR-22, DR-26, K13
     - tb/unit/l2cap longest. The crossings and the ring are not yet
       covered with it.
   * - Two contexts needing the last free page
     - Concurrent requests
     - tb/unit/l2cap pool (export build)
   * - Slot release frees the pages of both directions
     - L2CAP Reassembly
     - tb/unit/l2cap release and pool
   * - Encrypted PDUs not reassembled in the export build
     - L2CAP Reassembly
     - tb/unit/l2cap encrypted
   * - Reset clears contexts and pool, and no input is taken during it
     - L2CAP Reassembly
     - tb/unit/l2cap reset
   * - Random traffic with releases, stalls and flags
     - L2CAP Reassembly
     - tb/unit/l2cap random

Match-and-Trigger Engine
========================

The trigger cases are listed in the following table. The unit testbench
(tb/unit/trigger, one scene per case) drives the trigger and the record
builder with packets, core records and shell records, feeds the model in the
order and at the completion times of the RTL, and compares the builder's
output with the model record for record. Every scene also checks that one
item at a time is presented and that no input is taken during reset.

.. list-table:: Trigger cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Gate holds records until a rule matches, then releases them in order
     - Match-and-Trigger Engine
     - tests/test_model_follower.py::test_trigger_gates_until_match (model);
       tests/test_model_reference.py::test_busy48_export_trigger (model);
       tb/unit/trigger scene fire
   * - Pre-trigger buffer overflow and PRE_TIME discard
     - Match-and-Trigger Engine
     - tb/unit/trigger scenes overflow, item_limit, pre_time and time_jump
   * - Chained rules and match counts, a chain over several packets firing on its last rule
     - Match-and-Trigger Engine
     - tb/unit/trigger scene chain
   * - Re-arm after the post-trigger time
     - Match-and-Trigger Engine
     - tb/unit/trigger scene rearm
   * - POST_TIME written during the post time, shorter and then longer
     - Match-and-Trigger Engine
     - tb/unit/trigger scene post_write
   * - Firings, discards and a gate clear while the record builder is stalled
     - Match-and-Trigger Engine
     - tb/unit/trigger scenes stalled and segments_full
   * - Shell records pass while idle, core records discarded and counted
     - Match-and-Trigger Engine
     - tb/unit/trigger scene idle_records
   * - Gate disabled passes everything, and clearing it releases held records
     - Match-and-Trigger Engine
     - tb/unit/trigger scenes gate_disabled and gate_toggle
   * - Reset in mid-traffic and an access in the first cycle after it
     - requirements
     - tb/unit/trigger scene reset
   * - TRIG register access, errors and acknowledge time
     - hampsteader-ble Interface Description, TRIG block
     - tb/unit/trigger scene registers

Top Level
=========

Testbench
---------

The top-level testbench (tb/top) runs hb_top of either build in Verilator
with models of the SDRAM, the USB FIFO bridge, both ADC serial ports and
both receivers' LVDS lanes. The model renders each case into the ADC samples
of both receivers and a file of timed host commands. The testbench sends the
samples on the lanes, checks capture bit for bit, the bridge and SDRAM
protocols and the response order, and writes the upstream record stream.
The reference (model.reference with ``--planned``) computes the records that
the complete design gives for the sample timestamps the testbench measured,
with ccm, l2cap and the trigger engine as designed, and tb/top/compare.py
matches every record against it. The reference marks a packet optional when
its sync falls in the release race of the Interface Description (Concurrent
Requests), and the compare accepts it present or absent. Each compare ends with the
count of such records (``optional window: N records of M``), the case runner prints it in the
case's result line, and a case whose compare lacks the line fails. The window was measured in
hb_top of both builds with tb/top/release_race.py, outside CI (run record Release race of the
address table). Host commands to those units are sent to
every build that maps them, so an RTL without the unit answers them with
errors.

Each lane of a receiver has its own skew unless the case sets
``lanes_aligned``. Every lane then leads its DCO edge by 1.49 ns and its
DELAYF tap is 0, so a receiver's lanes change in one time step. The
connection cases and the full-length runs use aligned lanes because they run
more than twice as fast (run record Top-Level Full-Length Runs), and deskew
is covered by the advertising cases.

A case file can add the items of the following table to the record compare.

.. table:: Case file additions

   ====================  ==================================================================
   Key                   Effect
   ====================  ==================================================================
   model_<build>         Additions to the scenario for one build, such as the export
                         build's capture trigger
   expect_<build>        Records that both the reference and the image stream must hold,
                         or must not hold, so that a scenario which misses the condition
                         of its review row cannot pass
   follow_<build>        Share of connection events followed, with its bar and the first
                         event counter counted
   expect_combined       Every packet of the scenario that both receivers hear gives one
                         PACKET record seen by both, and the combiner's MATCHED and
                         SINGLES equal the packets heard by both and by one receiver
   followed_after_gap    Least number of PACKET records after the first GAP_END that carry
                         the slot of their connection's CONN_CREATE, in both streams
   pdus_whole            Every connection PDU of the scenario gives one PACKET record with a
                         good CRC and the sent bytes, seen by each receiver that hears it,
                         and one descriptor with a good CRC from each such receiver
   planned               False to compare with the reference of the units built today
                         instead of the complete design (no case sets it)
   testbench             Plusargs of the testbench (timing, gaps, resets, stalls, lanes,
                         host bursts, bridge clock stop, descriptor file)
   ====================  ==================================================================

The checks of expect_combined take the packets from the scenario, not from
the reference, because the reference's combiner follows the RTL cycle by
cycle and predicts a doubled record too. A PACKET record is counted for the
packet on its channel, with its access address and length, whose sync lies
nearest, within 100 us. The counters are read by the testbench after the
drain. An advertiser of the scenario can reach receiver B ``b_skew`` samples
later than the case's B delay, and a list of values is taken burst by burst.

The checks of pdus_whole also take the packets from the scenario, because
the reference demodulates as the RTL does, fault for fault. A PACKET record
or a descriptor is counted for the packet on its channel, with its access
address, whose sync lies nearest, within 100 us, so a copy with a wrong
length is counted too. The descriptors are those that the testbench writes
to descriptors.txt, one line per demodulator descriptor, when the case sets
``descriptors``. They show a copy that the combiner discards, which the
records do not. A connection's event can hold a fixed exchange
(``exchanges`` in the scenario, by event counter), a count of PDUs sent by
central and peripheral in turn with a spacing that may hold a fraction of a
sample.

tb/top/known_misses.txt lists the cases that fail for a unit or rule not yet
in the RTL, or for a stated limit of the testbench or its reference, each
with its reason. A listed case still runs and its first mismatch is printed,
and a listed case that passes fails the run until its line is removed.

The reference is bit-exact only while its channelizers give the sign s of
the image's (Design Specification, Filter bank). The image's channelizers
start at start-up, about 690 frames before the file, and restart after a
loss of their stream or a clk_core reset. The testbench notes the timestamp
of the first frame after each start (CHAN_START in the testbench result),
and the reference begins each of its channelizers with the sign that the
image's last start before the file gives. A restart in the middle of the
file is not followed. After it, when the number of frames between the two
starts is odd, every bin-sample of the reference differs from the image's
by its sign and by rounding, and the demodulator, which is not bit for bit
indifferent to the sign, can move a sync by one frame or an RSSI by one
step. resets, whose clk_core reset restarts both channelizers, is a listed
known miss for it. In reset_rxb the clk_rxb reset restarts receiver B's
channelizer and no sync moves, and the case fails one check,
rxb_reset_mid_traffic, which reads B's stream at the edge of rst_rxb, after
the stream has stopped in clk_core for this clock phase.

Connection events followed
--------------------------

tb/top/follow_events.py measures the requirement that the image follows at
least 99% of the model's connection events above 15 dB per-channel SNR. Its
rules are:

- An event is a connection event of the scenario in which at least one
  packet was sent. Its SNR is that of its central packet at the better
  receiver, channel fading included.
- An event is counted when its SNR is at least 15 dB and it is on LE 1M,
  unless the model refused its connection for want of a slot (TABLE_FULL
  cause 0), released the slot by supervision timeout before it (the
  scenario generator keeps a link alive through silences that end it under
  the Bluetooth Core Specification v5.4, Vol 6, Part B, Section 4.5.2), or,
  in the export build with a capture trigger, discarded its record at the
  gate.
- An event is followed when the image's PACKET record of the central packet
  (same access address and channel, sync timestamp within 600 samples)
  carries the slot of the connection's CONN_CREATE, the event counter and the
  central direction, and neither OUTSIDE nor DESYNC.
- Every missed event is printed with its connection, counter, channel and
  SNR, the cause in the image and the model's own result for that packet.
- The connections that held a slot and the requests refused with TABLE_FULL
  (by cause) are counted in both streams and must name the same access
  addresses. Without a capture gate every connection request with a good CRC
  in the image must have a slot and the CREATE flag, or a TABLE_FULL record
  with slot 127 in its PACKET record. The image must hold no fewer
  advertising PACKET records than the model's records that are not optional.
- A stream or testbench result that does not parse, a record too short for
  its type, an empty stream and a simulation without its END line fail the
  count.

The full-length runs (``make full-runs``, outside CI) run two scenarios on
both builds, compare every record with the reference and print the share of
events followed. busy48 has 320 ms of air with 52 connections, 48 at once.
busy96 has 320 ms of air with 101 connection requests. The export build holds
96 at once, refuses one request with TABLE_FULL while its table is full, and
gives four later requests the slots of links that were terminated or lost.
The full build follows the first 48 and refuses the other requests of the
first 120 ms with TABLE_FULL. Their outputs stay in
build/toptb/cases, and the results are recorded in the run record Top-Level
Full-Length Runs.

Hold bound
----------

nextpnr-ecp5 times setup only. flow/hold.py therefore bounds hold in every
routed run of ``make pnr``, from nextpnr's detailed net timings and the
routed netlist of the same run. Every endpoint captured on the clock that
launched its net gets the bound

   bound = t_CO + d_net - t_H - t_skew

in which t_CO is the smallest clock-to-output of the register cell types in
the design, d_net the smallest routed delay of the net into the endpoint,
t_H the largest hold time of any cell input in the Trellis speed-8 timing
database and t_skew the assumed global clock skew. Every path to the
endpoint leaves a register and crosses that net, so the true hold slack is
never below the bound, which must be zero or more. The figures are given in
the following table.

.. table:: Terms of the hold bound

   =======  ===================================================  ===========
   Term     Source                                               Value
   =======  ===================================================  ===========
   t_CO     SLOGICB CLK to Q (IOLOGIC CLK to RXDATA of IDDRX1F   0.328 ns
            when the design has I/O-cell registers)              (0.281 ns)
   t_H      DP16KD WEB                                           0.323 ns
   t_skew   assumed (a)                                          0.20 ns
   =======  ===================================================  ===========

The register inputs are read from the database and not listed in the
script. An input is bounded when its pin, without the bit number, has a
setup-hold entry on a timing cell of its packed cell type. TRELLIS_FF takes
SLOGICB, SCCU2C and SDPRAME, TRELLIS_COMB takes SDPRAME (the distributed RAM
inputs WAD, WD and WRE), SIOLOGIC takes IOLOGIC, and DP16KD, MULT18X18D and
IOLOGIC take their own entries, among them WEA, WEB, CEA, CEB, OCEA and
OCEB of the block RAM and TXDATA and TSDATA of the I/O cell. The check fails on a clocked endpoint
whose pin matches no entry, on an endpoint cell that is missing from the
routed netlist, on a report without detailed net timings and on a bound
below zero. Endpoints captured on another clock are covered by the crossing
check, and unclocked endpoints (output pads) by the interface budgets. The
DELAYF controls LOADN, MOVE and DIRECTION enter through the I/O cell, and
nextpnr times them against its register clock. They are counted and not
bounded, because the delay line has no clock and the database gives them no
setup-hold entry.
``hold.py --list`` prints the endpoints and the worst bound of each input.

Cases
-----

The top-level cases and the release checks are listed in the following
table.

.. list-table:: Top-level cases
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Source
     - Covered by
   * - Advertising on primary channels, with deskew training
     - requirements
     - tb/top case adv_primary
   * - Extended advertising and AUX_CONNECT_REQ
     - Channel selection
     - tb/top case adv_secondary
   * - Encrypted connection over four events with channel hops: PDUs
       decrypted and SDUs reassembled in the full build, ciphertext recorded
       in the export build
     - requirements
     - tb/top case conn_encrypted (in CI on both builds)
   * - Connection exchange labelled as the model labels it, triggered
       capture in the export build
     - requirements
     - tb/top case conn_exchange
   * - Channel map and connection updates, CSA #1 with a PHY update that
       leaves LE 1M, an undecided algorithm with a missed event and
       termination, a lost link released by supervision timeout
     - Control procedures and instants, Creation and release
     - tb/top case link_short
   * - First packet of a connection 1,247 us into a 1.25 ms transmit window
       anchors the first event
     - Event timing
     - tb/top case first_window (in CI on the full build)
   * - Empty PDUs of four connections whose access addresses alternate in
       bits 24 to 28, 12 to an event at 12 phases of the bin-sample grid
       and about 45 dB: each recorded whole with a good CRC, and each
       receiver's descriptor good
     - Alternation and offset
     - tb/top case address_phases (full build, in neither list)
   * - Undecided slot of a CSA #1 link: decided by a remapped CSA #1
       channel, and not by a channel that both algorithms give
     - Channel selection
     - tb/top cases csa1_remap (in CI on the full build) and csa1_agree
   * - Encryption paused: the peripheral's LL_PAUSE_ENC_RSP decrypted, the
       central's recorded as plaintext
     - Labels
     - tb/top case enc_pause (full build)
   * - clk_sdram held in reset for 800 us during traffic: records kept in
       the crossing buffer, the rest dropped whole with RING_DROP flag 1,
       RX_PRESENCE of configuration delivered
     - Reset of one domain alone, Concurrent Requests
     - tb/top case sdram_hold (in CI on the full build)
   * - Link features: updates, encryption start, termination, triggered
       capture in the export build
     - requirements
     - tb/top case link_features
   * - SDU over the page cap, longest L2CAP record through the crossings
     - DR-12, DR-22
     - tb/top case l2cap_longest
   * - Empty page pool (export build), never empty with 48 slots (full build)
     - DR-12
     - tb/top case l2cap_pool
   * - Encrypted interval change followed in the export build
     - DR-17
     - tb/top case enc_update
   * - A connection without its key while two others decrypt (the
       stale-counter search is not yet reached by the case)
     - DR-18
     - tb/top case stale_key
   * - CRC errors recorded and counted
     - Packet decoding
     - tb/top case crc_errors
   * - Host stall that fills the ring
     - requirements
     - tb/top case host_stall
   * - Gap of receiver A, loss of receiver B
     - requirements
     - tb/top cases gap and b_loss
   * - Each reset alone in mid-traffic, clk_ctrl included: commands queued
       behind the clk_ctrl reset all served, the first in the first clk_ctrl
       cycle after it, no other domain reset, records compared through it
     - requirements
     - tb/top case resets
   * - clk_core reset alone through SYS RESET with a committed record unread
       and a record in flight in the core crossing: committed records
       delivered, the record in flight dropped, timestamp restarted, DESKEW
       measurement settings, the measurement flag and the lane error
       counts, counters and follower slots cleared without
       CONN_RELEASE, TRIM and taps kept, a DEMOD access in the first cycle
       after the reset served
     - Resets, table Reset of one domain alone
     - tb/top case reset_core (core_reset_*, reset_core_first_cycle_access)
   * - clk_rxb reset alone in mid-packet: b_present drops and returns, two
       RX_PRESENCE and one SLIP record, ALIGN COUNTS up by one restart and
       one loss, A and the core timestamps undisturbed, the B FIFO written in
       the first cycle after the reset
     - Resets, table Reset of one domain alone
     - tb/top case reset_rxb (rxb_reset_*)
   * - clk_sdram reset alone after a host stall, with records in the ring and
       in the host crossing: ring contents lost, committed host crossing
       words delivered, records after it delivered once, mode register loaded
       without the power-up pause, ring pointers cleared, a RING access in
       the first cycle after the reset served
     - Resets, table Reset of one domain alone
     - tb/top case reset_sdram (sdram_reset_*, reset_sdram_first_cycle_access)
   * - clk_host reset alone while the bridge streams after a host stall: the
       host crossing's unsent records and the record in progress delivered
       whole and once, the ring and its read pointer kept, commands in the
       command buffer executed, a bridge read in the first clk_host cycle
       after the bridge's own reset, which starts at most five cycles after
       rst_host and ends one cycle after it, two cycles after its start for
       a held request
     - Resets, table Reset of one domain alone
     - tb/top case reset_host (host_reset_*)
   * - ft_clk stopped for 30 us inside an 11-word PACKET record, after the
       bridge took four of its words and refused the fifth, with a packet
       every 4 us and the host reading in bursts (busy 300 and ready 60
       cycles on average): the upstream words frame into whole records from
       the first word across the clk_host reset, the cut record arrives whole
       and once, no record arrives twice, and none waiting in the host
       crossing at the reset is lost
     - Interface Description, Responses and upstream stream; Resets, table
       Reset of one domain alone
     - tb/top case host_clock_stop (clock_stop_*, host_bursts,
       whole_records_framing)
   * - Write command split by a clk_host reset, with the host reading every
       upstream word at once. First a reset requested by a SYS RESET write
       sent just ahead of the command word, with the data word sent 20 us
       after the RESET write. Then ft_clk stopped for 10 us after the command
       word was read, with the data word sent 3 us after the clk_host reset
       that follows the clock's return ends.
       The RESET write is answered, each split write gets one REG_RESPONSE
       without error and SCRATCH takes its data word, no data word is
       executed as a command, and no response arrives that no host command
       waits for
     - Interface Description, Host Link and Concurrent Requests; Resets,
       table Reset of one domain alone
     - tb/top case host_split_write (split_*, response_stray,
       whole_records_framing), in CI on the full build
   * - ft_clk stopped for 10 us after the chip gives the command word of a
       SCRATCH write. In host_prelock_record the stop drops the next edge
       while a PACKET record goes upstream, and the data word follows 3 us
       after the clock returns. In host_prelock_write one more edge runs and
       the data word waits in the chip when the clock returns. Every record
       arrives whole, the bridge counts as taken only the upstream words
       that the chip took and reads each downstream word once, the write is
       answered once and SCRATCH takes its data word, no REG_RESPONSE carries
       the data word's tag, and every command after the stop is answered
     - Interface Description, Bridge, Host Link and Concurrent Requests
     - tb/top cases host_prelock_record and host_prelock_write (prelock_*,
       whole_records_framing, response_stray), both builds in the full list
   * - ft_clk stopped for 10 us, 0, 1, 2 and 3 rising edges after the edge
       at which the chip gives the command word 0x805A0008 (SCRATCH write),
       with SCRATCH at 0x30303031 before each stop and the data word
       0x40770000 reaching the chip 5 us into the stop. Each write is
       answered once, SCRATCH reads 0x40770000 after each stop, no
       REG_RESPONSE carries tag 0x77, the bridge counts and reads exactly
       the words that the chip takes and gives, and the chip sees ft_oe_n
       low at the edges before and after every read strobe and read strobes
       at least five cycles apart
     - Interface Description, Bridge and Host Link; Design Specification,
       Bridge
     - tb/top case host_stop_phases (prelock_*, bridge_protocol,
       response_stray), in CI on the full build and in the full list on the
       export build
   * - Gaps of 1, 10 and 50 ms with the 25 MHz oscillator exactly 50 ppm slow
       and fast against the sample clock, in a connection: GAP_END word 5 by
       its rule, the timestamp error after the gap within word 5, and the
       follower labelling the same connection after the gap (the 50 ms gaps
       started by the fast detector, the others by the clock monitor)
     - Clock loss and gaps
     - tb/top cases gap_1ms_minus50, gap_1ms_plus50, gap_10ms_minus50,
       gap_10ms_plus50, gap_50ms_minus50 and gap_50ms_plus50
       (gap_uncertainty, gap_timestamps_continuous, followed_after_gap_model
       and _image)
   * - Receiver A's clock stopped in mid-packet while its PLL runs on: the
       fast detector holds the core within its bound after the last DCO edge,
       GAP_START marks the fast loss, and the advance and uncertainty are
       those of a fast loss
     - requirements, Clock loss and gaps
     - tb/top case gap_fast
   * - Receiver B delays and the aperture
     - requirements
     - tb/top cases ts_delays and aperture
   * - Colliding connection addresses
     - DR-11
     - tb/top case addr_collide
   * - At least 99% of the model's connection events above 15 dB followed,
       misses printed
     - requirements
     - tb/top/follow_events.py in ``make full-runs`` (busy48) and in the
       cases that set follow_<build>
   * - 96 connections at once through hb_top of the export build, with CSA
       #1 and #2, encryption, fragmented L2CAP, missed events, an encrypted
       connection update, lost links, slot reuse and a capture trigger that
       fires. The full build follows 48 of them, refuses the rest with
       TABLE_FULL and loses no record
     - requirements, Creation and release
     - ``make full-runs`` (busy96), tb/top/follow_events.py
   * - Full-length runs at the stated rates in Verilator
     - requirements
     - ``make full-runs``
   * - Line coverage of the RTL of 90%
     - requirements
     - tb/coverage/run_coverage.py
   * - Smoke test on the synthesized netlist: two register reads through
       the bridge, the build code and 36 control pins known, after the
       DP16KD model is compared with the RTL memories
     - requirements
     - tb/gate/run_gate.py (run record Gate-level smoke test)
   * - Hold bound on every same-clock register input that has a
       setup-hold entry in the timing database, in both builds
     - requirements
     - flow/hold.py in ``make pnr``, tests/test_hold.py
   * - No unknown control output after reset in a four-state run: 94 output
       pins and 35 bits of the core's unit handshakes known in each build
       (host resets, clock loss and traffic not exercised)
     - requirements
     - tb/fourstate/run_fourstate.py (run record Four-state power-up run)
   * - Reference model stream comparison fails on a corrupted, missing or
       extra record, and the event count on a wrong label
     - tb/top/compare.py, tb/top/follow_events.py
     - tests/test_tb_compare.py
   * - A copy that syncs more than 256 samples before the decision time of
       its slot's releasing CLOSE is taken, and one 128 samples or more
       after it is refused
     - hampsteader-ble Interface Description, Concurrent Requests
     - tb/top/release_race.py on both builds (run record Release race of
       the address table)

Planted Faults
==============

flow/mutate.py plants each row of flow/mutations.tsv in a copy of the
design and runs the check mapped to its file, after the same check has
passed on an unmodified copy (``make mutants``, in CI). The rows and their
results are listed in the following table, from the run of 26 December 2026
recorded in the run record Flow checks seen to fail (19 caught, 2
equivalent, no listed miss).

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 8 30 30 32

   * - Row
     - Unit and file
     - Fault
     - Caught by
   * - 1
     - constraints, hb_top.lpf
     - LVCMOS25 for LVDS on one ADC lane
     - flow/pinplan.py
   * - 2
     - SDRAM ring, sdram_ring.sv
     - staging write pointer stepped backwards
     - tb/unit/shell_host
   * - 3
     - follower, follower.sv
     - central retransmit test inverted
     - tb/unit/follower
   * - 4
     - capture and deskew, deskew.sv
     - phase move test inverted
     - tb/unit/shell_rf (watchdog)
   * - 5, 15
     - channelizer, channelizer_dft.sv
     - 5 is equivalent, 15 subtracts a DFT partial sum
     - tb/unit/channelizer (15)
   * - 6
     - demodulator, demod.sv
     - search amplitude step subtracted
     - tb/unit/demod
   * - 7, 16, 17
     - combiner, combiner.sv
     - 7 is equivalent, 16 decrements the copy queue count on admit, 17
       takes the kept-copy choice with an OR for an AND
     - tb/unit/combiner (16, 17)
   * - 8, 18
     - follower recovery engine, follower_recover.sv
     - 8 starts the engine index at 2, 18 takes the search decision with an
       OR for an AND
     - tb/unit/follower
   * - 9
     - ccm, aes128.sv
     - key cache hit on a repeated launch alone
     - tb/unit/ccm
   * - 10
     - l2cap, l2cap.sv
     - bit 12 set in the offset after a pool refusal
     - tb/unit/l2cap
   * - 11
     - trigger engine, trigger_rule.sv
     - match count stepped by 2
     - tb/unit/trigger
   * - 12
     - record builder, record_builder.sv
     - padding of an ended source set to 1
     - tb/unit/shell_host (records that end before their header length)
   * - 13
     - host bridge, host_bridge.sv
     - command read without data or buffer room
     - tb/unit/shell_host
   * - 14
     - register bus, regbus_master.sv
     - read data returned for a write or an error
     - tb/unit/shell_host (register stubs that return nonzero data with
       write acknowledges and errors)
   * - 19
     - key store, key_store.sv
     - LTK pair flag taken for IRK commands
     - tb/unit/ccm
   * - 20
     - shell host side, shell_host.sv
     - ctrl_ticks counted down
     - tb/unit/shell_host (ctrl_ticks over 1,000 clk_ctrl cycles)
   * - 21
     - capture and deskew, deskew.sv
     - measurement flag set by a clk_core reset (chosen, not drawn)
     - tb/unit/shell_rf (startup.deskew_idle, reset_core.deskew_idle)
