# Top-Level Full-Length Runs

The full-length runs put the busy48 scenario (320 ms of air, 52 connections,
48 at once, 28,160,000 samples per receiver) through hb_top of both builds in
the top-level testbench, compare every record with the planned reference and
count the connection events followed with tb/top/follow_events.py. `make
full-runs` runs both builds side by side and keeps its outputs in
build/toptb/cases/full_busy48 and build/toptb/cases/export_busy48 (compare.txt,
events.txt, stream.txt, expected.txt).

## Simulation rate

Before the long runs, the testbench was profiled with `perf record` on
adv_primary (4 ms of air, full build, lanes skewed as in CI).

    30.63%  Vtb_top___024root___eval_triggers_vec__act
    16.53%  Vtb_top___024root___eval_act
     4.00%  VlTriggerScheduler::resume
     3.27%  Vtb_top___024root___eval_nba
     2.80%  VlTriggerScheduler::moveToResumeQueue
     0.73%  VlClassRef<Vtb_top_DELAYF__03a__03a__VDynScope_462>::refCountDec

Almost all of the time went to Verilator's per-time-step scheduling, and the
RTL's own logic (eval_nba and the channelizer functions) took less than 10%.
The number of time steps came from the receiver models. Each of the 24 lanes
changed at its own skew, and the DELAYF model forks one delay thread per edge,
so every sample of every receiver cost up to about 50 time steps against
about 12 for all the clocks together.

The fix is the testbench plusarg `lanes_aligned`. Every lane then leads its
DCO edge by 1.49 ns with tap 0, so a receiver's lanes change in one time step
and DELAYF passes them without a thread. The connection cases and the
full-length runs use it, and the deskew checks stay on the advertising cases,
which keep the skewed lanes. No RTL was changed. The following table gives
the rates (adv_primary, full build, both runs side by side at 19:07 UTC on
21 December 2026 with the machine loaded by other jobs).

| Run                        | Wall time | Simulated per wall second | Samples per wall second |
|----------------------------|-----------|---------------------------|-------------------------|
| adv_primary, skewed lanes  | 95.1 s    | 50.3 us                   | 4,430                   |
| adv_primary, aligned lanes | 42.5 s    | 116.6 us                  | 10,260                  |
| busy48 full, aligned       | 2,926 s   | 135.6 us                  | 11,930                  |
| busy48 export, aligned     | 2,884 s   | 136.4 us                  | 12,000                  |

With aligned lanes the scheduler still takes most of the time
(eval_triggers_vec 29%, eval_act 16%), now from the clock edges. Verilator
options (-O3, threads) were not tried.

The model's own times are given in the following table. Rendering writes
both receivers' sample files before the simulation starts, and the
reference reads them after it.

| Step                                         | Samples           | Time    | Rate             |
|----------------------------------------------|-------------------|---------|------------------|
| Rendering of busy48 (model.scenario)         | 2 x 28,160,000    | 78.9 s  | 714,000 per s    |
| Bit-exact reference, busy48 full, --planned  | 28,160,000        | 2,291 s | 12,300 per s     |
| Bit-exact reference, busy48 export, --planned| 28,160,000        | 2,299 s | 12,200 per s     |
| Bit-exact reference, conn_encrypted export   | 2,332,000         | 134.6 s | 17,300 per s     |

The references of busy48 ran at about two thirds of a core because the
machine was loaded. A full-length run of one build therefore takes about 1.5
hours, and `make full-runs` runs both builds at once on two cores.

## First run, RTL before ccm, l2cap and the trigger engine

This run was made on commit 207dbdf with the working-tree changes of 18:58 UTC
on 21 December 2026, in which rtl/ccm, rtl/l2cap and rtl/trigger were
pass-through placeholders. The sources were copied to build/toptb/snap1 so
that later edits could not reach the run, and the run used the steps of
`make full-runs` on that copy:

    python3 tb/top/run_cases.py --root build/toptb/src2 --binaries build/toptb/bin2 \
      --jobs 2 --timeout 43200 full:busy48 export:busy48
    python3 tb/top/follow_events.py build/toptb/bin2/cases/<build>_busy48 --build <build>

The reference is the planned one (ccm, l2cap and the trigger engine as
designed), so the record compare fails wherever those units are missing. The
results are given in the following table.

| Build  | Records matched | Mismatches | Events counted | Followed | Share   | Bar |
|--------|-----------------|------------|----------------|----------|---------|-----|
| full   | 2,322           | 5,032      | 726            | 720      | 99.17 % | met |
| export | 4,094           | 683        | 666            | 660      | 99.10 % | met |

    busy48: 720 of 726 connection events at or above 15 dB followed, 99.17% against 99%, met
      not counted: 19 events, below 15 dB
      not counted: 1 event, connection past its supervision timeout, released in the model
      not counted: 16 events, connection refused for want of a slot
      not counted: 5 events, not on LE 1M

The missed events are listed below with the image's cause and the model's
own result for the same packet.

    full    connection 6 aa 4e5c78f7 counter 13 channel 11 snr 31.8 dB: OUTSIDE (model: followed)
    full    connection 6 aa 4e5c78f7 counter 14 channel 25 snr 27.9 dB: counter 15 (model: followed)
    full    connection 13 aa 61a3da5c counter 13 channel 33 snr 17.6 dB: OUTSIDE (model: followed)
    full    connection 13 aa 61a3da5c counter 16 channel 11 snr 20.0 dB: counter 19, DESYNC (model: followed)
    full    connection 41 aa 61521a58 counter 13 channel 6 snr 23.7 dB: OUTSIDE (model: followed)
    full    connection 44 aa 9c96920b counter 13 channel 9 snr 20.1 dB: no PACKET record, slot released
            before it (reason 1 at counter 12) (model: the same)
    export  connections 6 (counters 13 and 14), 13 (13 and 16) and 41 (13), as in the full build,
            and the model misses them too (OUTSIDE, counter 15, counter 19)

Connections 6, 13 and 41 are encrypted and receive an LL_CONNECTION_UPDATE_IND
at event 6 with its instant at event 13. Without ccm the image cannot read it,
so it loses the anchor at the instant and re-anchors with the wrong counter
(K7, DR-17). The full model reads the update through ccm. In the export build
neither can read it, and the model's re-acquisition does not recover the
counter either. Connection 44 sends LL_TERMINATE_IND at event 12, which the
peer does not acknowledge, so it is sent again at event 13 after both the
image and the model have released the slot at the CLOSE after the first
copy.

The record mismatches come from the units not yet built. In the full build
1,664 PACKET records lack the DECRYPTED flag and 392 the MIC_FAIL flag, and
170 L2CAP_SDU and 98 L2CAP_FRAG records are missing. The 423 register writes
that load 47 keys were answered with errors. In the export build 448 PACKET
and 31 CONN_CREATE records passed that the model's capture gate discards, 13
TRIGGER, 94 L2CAP_SDU and 30 L2CAP_FRAG records are missing, and the 10
trigger register writes were answered with errors. Two groups are
not explained by missing units and are open:

- Export build, 36 PACKET records carry RETRANSMIT and 18 DESYNC where the
  model sets neither. The RETRANSMIT ones match the SN rule used in every case
  (K9) against the model's Murphi M1 rule.
- Full build, 40 PACKET records carry another slot number than the model's.

## Second run, stopped

A second run on a copy of the working tree of 21:13 UTC was started with `make full-runs`. Its
simulations finished with every testbench check passing, but the run was stopped while the two
references were still computing, and it gave no figure.

## Third run, RTL of this landing

The third run was made on commit b4c8334, whose RTL differs from 6b851aa in three comment lines
of rtl/ccm only, so its figures hold for the RTL of 6b851aa. The commit was exported with `git
archive` to build/lead_full and run there with `make full-runs` from 22:36 to 23:55 UTC on 21
December 2026 (simulation 2,971 s, speed 112 us of air per wall second, then the references).

| Build  | Records matched | Mismatches | Events counted | Followed | Share   | Bar |
|--------|-----------------|------------|----------------|----------|---------|-----|
| full   | 5,175           | 2          | 726            | 725      | 99.86 % | met |
| export | 4,298           | 2          | 666            | 660      | 99.10 % | met |

    busy48: 725 of 726 connection events at or above 15 dB followed, 99.86% against 99%, met
    busy48: 660 of 666 connection events at or above 15 dB followed, 99.10% against 99%, met
      not counted (export): 76 events, no record in the model, discarded by its capture gate

The missed events are listed below, with the model's own result for the same packet.

    full    connection 44 aa 9c96920b counter 13 channel 9 snr 20.1 dB: no PACKET record, slot
            released before it (reason 1 at counter 12) (model: the same)
    export  connection 6 aa 4e5c78f7 counter 13 channel 11 snr 31.8 dB: OUTSIDE (model: OUTSIDE)
    export  connection 6 aa 4e5c78f7 counter 14 channel 25 snr 27.9 dB: counter 15, OUTSIDE,
            DESYNC (model: the same)
    export  connection 13 aa 61a3da5c counter 13 channel 33 snr 17.6 dB: OUTSIDE (model: OUTSIDE)
    export  connection 13 aa 61a3da5c counter 16 channel 11 snr 20.0 dB: counter 19 (model: counter 19)
    export  connection 41 aa 61521a58 counter 13 channel 6 snr 23.7 dB: OUTSIDE (model: OUTSIDE)
    export  connection 44 aa 9c96920b counter 13 channel 9 snr 20.1 dB: no PACKET record, slot
            released before it (reason 1 at counter 12) (model: the same)

With ccm in, the full build reads the encrypted connection updates of connections 6, 13 and 41
and follows them through their instants. The export build cannot read them, and neither the
RTL nor the model's default rule recovers the counter (K7), so those five events stay missed in
both. Connection 44's LL_TERMINATE_IND is resent after both have released the slot.

The record compare fails on two PACKET records per build that the reference does not expect
(full at ts 11,466,092 and 22,159,544, export at 11,466,092 and 19,234,820). Their cause was not
analysed in this run. The 5,032 and 683 mismatches of the first run, which came from the missing
units and the SN rule, are gone.

## Fourth run, release race and empty PDUs

The fourth run was made on commit 5dc6d8f with the working-tree changes of 00:55 UTC on 22
December 2026. The tree was copied to build/busy48/src and run there with `make full-runs`
(RUN_OUT=build/busy48/run4) from 00:55 to 02:14 UTC (simulation 2,907 s for the full build and
2,634 s for the export build, 111.5 and 123.0 us of air per wall second). The changes that the
run used are listed in the following table. Changes to the Makefile, flow/pnr.py,
flow/shell_place.py and the four-state and gate testbenches were in the tree too and take no
part in the run.

| File                                   | Change since run 3                                          |
|----------------------------------------|-------------------------------------------------------------|
| rtl/front/combiner.sv                  | pending-list read registered with emit_index, same behaviour |
| model/scenario.py                      | empty PDUs sent plain, without MIC or packet counter (K21)  |
| model/reference.py                     | packets that sync before a releasing CLOSE are passed on     |
| tb/top/compare.py, tb/top/run_cases.py | reference records marked optional may be absent              |

### Cause of the unexpected records of run 3

All four records are the last packet of an event whose CLOSE released the slot while the packet
was on air. The first one of the full build is the central's 60-byte PDU of connection 8 (aa
99e48b4c) in event 12, the event in which the central sent LL_TERMINATE_IND. The reference and
the host stream of run 3 show it as follows.

    expected  # PACKET 11445852 ch18 aa 99e48b4c len 0 crc ok slot 4 ev 12 dir 2
    expected  # CONN_RELEASE 11466247 slot 4 aa 99e48b4c terminate ev 12
    stream    PACKET 11466092  01010017 00aef56c 00000000 00007f52 00a50000 99e48b4c ...
    compare   MISMATCH PACKET ts 11466092 unexpected (line 23335)

The packet's sync came 155 samples before the decision time of the CLOSE, and the packet ended
49,280 samples later. The demodulator probed the address table at sync, found the address and
issued a descriptor. When the descriptor reached the follower the slot was gone, so the packet
was passed on unlabelled (slot 127, counter 0, no flags), as the Labels rule of the Design
Specification requires. The reference dropped every data packet whose address had left the
model's table by the time the packet reached the follower, so it had no record. The RTL was
right and was not changed. The four records are listed in the following table, with the sync
timestamp less the decision time of the releasing CLOSE.

| Build  | Sync timestamp | Connection, aa | Release                     | Sync less decision | Run 3 image |
|--------|----------------|----------------|-----------------------------|--------------------|-------------|
| full   | 11,466,092     | 8, 99e48b4c    | LL_TERMINATE_IND, event 12  | -155               | passed on   |
| full   | 22,159,544     | 7, 90da199e    | PHY update instant, event 17 | -12,225           | passed on   |
| export | 11,466,092     | 8, 99e48b4c    | LL_TERMINATE_IND, event 12  | -155               | passed on   |
| export | 19,234,820     | 26, 070ac3bc   | LL_TERMINATE_IND, event 12  | -188               | passed on   |
| full   | 19,234,820     | 26, 070ac3bc   | LL_TERMINATE_IND, event 12  | -188               | not passed  |

The last row shows that the outcome near the decision time is not fixed. The probe follows the
sync timestamp by the channelizer and demodulator latency (173 clocks, the bin index and 21
stages, about 195 to 240 clocks), and the removal follows the decision time by the scan's wait for
the slot (up to 47 clocks in the full build and 95 in the export build) and the loop and the
table queue. Which comes first therefore depends on where the scan is. The reference now keeps
the release's decision time per address and passes on a packet whose address has left the
table when its sync is before that time. Each receiver's copy is certain when its sync lies more
than 256 samples before the decision time and absent from 128 samples after it. A packet whose
copies can lie in between is written as optional, and the compare accepts it absent or with
either receiver's copy. The Interface Description gives the rule under Concurrent Requests.

### Empty PDUs (K21)

The generator encrypted empty PDUs as a MIC alone and advanced the packet counter on them (778 of
the 2,181 encrypted PDUs of run 3's busy48). An empty PDU of an encrypted connection carries no
MIC and takes no counter (Bluetooth Core Specification v5.4, Vol 6, Part E, Section 1), and the
generator now sends it plain. Busy48 then has 1,396 encrypted PDUs and none without payload.
Because the empty PDUs are shorter, the generator's random stream moves after the first
encrypted event, and busy48 is not the same scenario as in run 3. Connection 44, for example, has
its LL_TERMINATE_IND acknowledged at the first sending and no longer has an event 13.

### Results

The results of both runs are given in the following table. Run 4b is the simulation output of
run 4 compared again with the reference as finally fixed (see below).

| Build  | Run | Checks passed | Mismatches | Events counted | Followed | Share    | Bar |
|--------|-----|---------------|------------|----------------|----------|----------|-----|
| full   | 3   | 5,175         | 2          | 726            | 725      | 99.86 %  | met |
| full   | 4   | 5,149         | 1          | 731            | 731      | 100.00 % | met |
| full   | 4b  | 5,150         | 0          | 731            | 731      | 100.00 % | met |
| export | 3   | 4,298         | 2          | 666            | 660      | 99.10 %  | met |
| export | 4   | 4,309         | 0          | 674            | 669      | 99.26 %  | met |
| export | 4b  | 4,309         | 0          | 674            | 669      | 99.26 %  | met |

    busy48: 731 of 731 connection events at or above 15 dB followed, 100.00% against 99%, met
    busy48: 669 of 674 connection events at or above 15 dB followed, 99.26% against 99%, met
      not counted (export): 73 events, no record in the model, discarded by its capture gate

The five events that the export build misses are those of run 3, and the model misses them in
the same way. Connections 6, 13 and 41 receive an encrypted LL_CONNECTION_UPDATE_IND that the
export build cannot read, and neither the RTL nor the model's default rule recovers the counter
(K7).

    export  connection 6 aa 4e5c78f7 counter 13 channel 11 snr 31.8 dB: OUTSIDE (model: OUTSIDE)
    export  connection 6 aa 4e5c78f7 counter 14 channel 25 snr 27.9 dB: counter 15, OUTSIDE,
            DESYNC (model: the same)
    export  connection 13 aa 61a3da5c counter 13 channel 33 snr 17.6 dB: OUTSIDE (model: OUTSIDE)
    export  connection 13 aa 61a3da5c counter 16 channel 11 snr 20.0 dB: counter 19 (model: counter 19)
    export  connection 41 aa 61521a58 counter 13 channel 6 snr 23.7 dB: OUTSIDE (model: OUTSIDE)

### The mismatch of run 4

The full build's one mismatch is connection 8's packet again, now marked optional by the
reference, but with other copy fields.

    expected  # PACKET 11466136 ch18 aa 99e48b4c len 60 crc ok optional
              01010017 00aef598 00000000 00007fd2 99a50000 99e48b4c ...
    stream    01010017 00aef56c 00000000 00007f52 00a50000 99e48b4c ...
    compare   MISMATCH PACKET ts 11466092 unexpected (line 22934)
              1 optional records absent

The image took receiver A's copy alone, at 11,466,092. Receiver B's demodulator probed its own
table copy after the removal. The model's tables are updated late, so it combined both copies,
and its receiver A copy is the phase candidate of the next frame. That frame's probe most likely
missed in the image for the same reason, which was not traced in the RTL. The race therefore
applies to each copy, and the compare now matches an optional packet against a record that differs only in
the timestamp (within the 88-sample copy window), the seen and kept bits and the RSSI. The
reference widens the optional span by the same window on each side, because the record's
timestamp is that of one copy. Run 4b ran the reference again on run 4's outputs with these
changes (02:24 to 02:49 UTC, from a copy in build/busy48/src3). It gave the same expected files
as run 4, and the compare passed on both builds.

The fixed reference was also run on the outputs of run 3 (stimulus of the old generator), for
the full build with the span before the copy window was added, which marks the same packets. The
compares of the run-3 streams against it are shown below. In the full build the packet of
connection 7 at 22,159,544 is now expected and matched, connection 8's packet matches as
optional, and connection 26's packet, which the full build did not pass on, is the optional
record absent. In the export build both optional packets are present and matched.

    full      1 optional records absent
              5177 passed, 0 failed
    export    4300 passed, 0 failed

### Not checked

The cases of the review rows were not all rerun on the new generator. conn_encrypted (both
builds), stale_key, counter_search and key_paths (full build) were run on the RTL of this run.
counter_search and key_paths then reached too few decrypted and MIC_FAIL PDUs for their checks,
because the empty PDUs no longer count, and their scenarios got one more SDU each, after which
both pass. enc_update was stopped before it finished, and link_features was not run.

## Fifth run, the landing's RTL with the recovery engine

Commit 6d305e1, copied by `git archive` to a folder of its own, ran `make full-runs` from
04:57 to 06:05 UTC on 22 December 2026 beside place-and-route and coverage runs. Both builds
passed every check of the record compare (5,150 full, 4,309 export), and the followed shares
are given in the following table.

| Build  | Events counted | Followed | Share    | Bar |
|--------|----------------|----------|----------|-----|
| full   | 731            | 731      | 100.00 % | met |
| export | 674            | 670      | 99.41 %  | met |

The four export misses are the events at the encrypted update's instant, which the image and
the model both label alike:

    MISSED connection 6 aa 4e5c78f7 counter 13 channel 11 snr 31.8 dB: OUTSIDE (model: OUTSIDE)
    MISSED connection 6 aa 4e5c78f7 counter 14 channel 25 snr 27.9 dB: counter 15, OUTSIDE, DESYNC (model: the same)
    MISSED connection 13 aa 61a3da5c counter 13 channel 33 snr 17.6 dB: OUTSIDE (model: OUTSIDE)
    MISSED connection 41 aa 61521a58 counter 13 channel 6 snr 23.7 dB: OUTSIDE (model: OUTSIDE)

Against the fourth run, connection 13's event 16, then labelled counter 19 with DESYNC, is now
followed by the image and by the model, which both recover the interval and counter from the
stray starts. The events at the instant itself stay missed, because re-acquisition starts only
after three stray events. The follow_events.py output of this run was read in full; the record
compare's outputs were not read beyond their totals.

## Not run

Busy48 with skewed lanes has not been run, nor any full-length scenario with
gaps or resets, which follow_events.py refuses because it scores events on
one timestamp base.

## link_features on both builds

link_features puts 400 ms of air (35,200,000 samples per receiver) with six connections through
hb_top. They start legacy and LESC encryption in the link, send SDUs of 5 to 300 bytes, update the
channel map, change the interval of the encrypted LESC link from 15 ms to 25 ms, leave LE 1M by a
PHY update, terminate, lose a link to its supervision timeout and run one link without its key.
The export build captures on a trigger rule. Until this run the case was listed as a known miss
on both builds, because ccm, l2cap and the trigger engine were not built and the export build
cannot recover the encrypted interval change (K7).

The run was made on commit 5dc6d8f, exported with `git archive` to build/k12/src, with the
case's own plusargs (lanes_aligned 1, timeout_ms 600) and that commit's known-miss list, from
00:55 to 02:32 UTC on 22 December 2026:

    python3 tb/top/run_cases.py --root build/k12/src --binaries build/k12/lf --jobs 2 \
      --timeout 14400 --known-misses tb/top/known_misses.txt full:link_features export:link_features

    FAIL full   link_features    769 passed    1 failed   5480 s  listed as a known miss but passed: take it off the list
    FAIL export link_features    341 passed    1 failed   5348 s  listed as a known miss but passed: take it off the list

The figures are given in the following table. Both builds ran side by side on a machine loaded
by other jobs (load about 17 on 15 cores).

| Build  | Simulation | Air per wall second | Reference | Testbench checks | Records matched | Mismatches |
|--------|------------|---------------------|-----------|------------------|-----------------|------------|
| full   | 3,569 s    | 114.9 us            | 1,873 s   | 123 of 123       | 641 of 641      | 0          |
| export | 3,492 s    | 117.6 us            | 1,822 s   | 97 of 97         | 239 of 239      | 0          |

The full build's reference held 592 PACKET, 31 L2CAP_SDU, 8 L2CAP_FRAG, 6 CONN_CREATE, 3
CONN_RELEASE and 1 PHY_LEFT records. The export build's held 222 PACKET, 10 L2CAP_SDU and 7
TRIGGER records after its capture gate.

Both builds matched every record of the planned reference, so both entries of the list were out
of date. ccm, l2cap and the trigger engine are in the RTL, and the full build reads the encrypted
interval change through ccm. In the export build neither the image nor the model reads it, since
the model's default rule at this commit does not recover the counter, and both lose the link in
the same way. The two entries were removed from tb/top/known_misses.txt, as the following table
shows.

| Case                 | Listed before                                                        | After this run |
|----------------------|----------------------------------------------------------------------|----------------|
| full:link_features   | ccm and l2cap not built (K14)                                        | removed        |
| export:link_features | trigger engine not built (K14), encrypted update not recovered (K7)  | removed        |

The case was run again in the same way on commit b45a0f3 (build/k12/src3 and build/k12/lf3,
03:07 to 04:31 UTC), which adds the combiner's registered pending-list read, the shell's
registered core hold and register slices and the follower model's shared recovery engine. The
simulations took 3,168 s (full) and 3,096 s (export), every testbench check passed, both host
streams were byte for byte those of 5dc6d8f, and the compare again matched every record (769 and
341 checks passed, the list entries reported as passing).

### Not checked

Neither run contains the working-tree changes of the same night (the generator that no longer
encrypts empty PDUs, the release-race optional records and the follower's recovery rework in
model and RTL). The reference of a copy of the working tree of 02:33 UTC (build/k12/wt) was run
on the outputs of 5dc6d8f. The export build again matched every record. The full build differed
in two CONN_RELEASE timestamps, expected 25 and 117 samples later than the image gave them
(22,605,792 and 34,941,207). The likely cause is that copy's window widening, rounded up
(widen_factor), which the simulated RTL does not have. It was not traced further. The case has no
follow setting, so the share of events followed was not scored.

## busy96 on both builds

busy96 puts 320 ms of air (28,160,000 samples per receiver) with 101 connection requests through
hb_top. 96 links are set up in the first 120 ms, one more request comes at 110 ms while the
export build's table is full, and four come between 200 and 260 ms, after links have been
terminated or lost. The mix of CSA #1 and #2, encryption, fragmented L2CAP, missed events,
encrypted connection updates and the capture trigger is that of busy48. The full build follows
the first 48 requests and refuses the rest of the first 120 ms with TABLE_FULL.

The run was made on the RTL and testbench of commit 92d376f, exported with `git archive` to a
folder of its own with the busy96 case files, tb/top/follow_events.py and the full-runs section
of tb/top/Makefile added. The working tree held uncommitted RTL changes at the time, which the
run does not contain. The SHA-256 of the RTL sources (rtl/\*\*/\*.sv, sorted by path and
concatenated) was a0829ed4034e7e6f316553ae5ad3a00eced9ac24e52de4361048adc42834709c. Both builds
ran side by side through the steps of `make full-runs` (LONG_CASES set to the two busy96 cases)
from 20:43 to 22:03 UTC on 22 December 2026, on a machine loaded to 15 to 27 on 15 cores.

| Build  | Rendering | Simulation | Air per wall second | Reference | Testbench checks | Compare                |
|--------|-----------|------------|---------------------|-----------|------------------|------------------------|
| full   | 347 s     | 2,835 s    | 113.2 us            | 1,334 s   | 933 of 933       | 5,732 passed, 0 failed |
| export | 348 s     | 2,686 s    | 119.5 us            | 1,355 s   | 97 of 97         | 7,844 passed, 2 failed |

The shares of events followed are given in the following table.

| Build  | Events counted | Followed | Share   | Bar     | Held a slot | TABLE_FULL cause 0 |
|--------|----------------|----------|---------|---------|-------------|--------------------|
| full   | 718            | 715      | 99.58 % | met     | 52          | 49                 |
| export | 1,243          | 1,222    | 98.31 % | not met | 100         | 1                  |

    busy96: 715 of 718 connection events of the connections that held a slot at or above 15 dB followed, 99.58% against 99%, met
      slots: connections that held a slot, requests refused with TABLE_FULL cause 0 and cause 1: 52, 49 and 0 (model 52, 49 and 0)
      requests: 101 of 101 got a slot or TABLE_FULL (model 101 requests)
      advertising: 273 PACKET records, model 273 not optional
    busy96: 1222 of 1243 connection events of the connections that held a slot at or above 15 dB followed, 98.31% against 99%, NOT MET
      not counted: 40 events, no record in the model, discarded by its capture gate

In the full build the image and the model refused the same 49 requests, and the four late
requests took slots 3, 9, 15 and 25. In the export build the request at 121 ms was refused with
TABLE_FULL cause 0 in both, so all 96 slots were held then, and the four late requests took slots
9, 26, 40 and 47. The export figure of 100 slot holders comes from the model. The export stream
holds 76 CONN_CREATE records, because the capture gate discards the rest in both streams.

Every missed event of either build has the same label in the model. The full build misses three
events of connection 49, whose key is not loaded, at and after its encrypted connection update.
The export build cannot read any encrypted update, and misses 21 events of the seven connections
that receive one (7, 42, 49, 56, 63, 84 and 98). Busy48 has three such connections in 674
counted events. Re-acquisition starts after three stray events and can take several more before
the counter is recovered (K7), so the export build misses the 99% bar on this scenario, and so
does the model.

    MISSED connection 56 aa 548237df counter 13 channel 32 snr 28.2 dB: OUTSIDE (model: OUTSIDE)
    MISSED connection 56 aa 548237df counter 14 channel 32 snr 28.2 dB: counter 15, OUTSIDE (model: counter 15, OUTSIDE)
    MISSED connection 56 aa 548237df counter 16 channel 19 snr 26.1 dB: counter 19, OUTSIDE (model: counter 19, OUTSIDE)
    MISSED connection 56 aa 548237df counter 17 channel 7 snr 25.7 dB: counter 22 (model: counter 22)
    MISSED connection 56 aa 548237df counter 18 channel 6 snr 24.0 dB: counter 23 (model: counter 23)

The two export mismatches are one TRIGGER record, whose count of released records is 40 in the
image and 39 in the model. The 40 records that the image released all match records of the
model. The model judges the end of the previous post-trigger time by its estimate of each
record's emission time, so one record near that end most likely passed the model's gate
directly while the RTL held it in the pre-trigger buffer. This was not traced in the RTL.

    MISMATCH TRIGGER ts 21608972 missing, closest TRIGGER ts 21608972 (line 83005): w4 expected 00000027 got 00000028
    MISMATCH TRIGGER ts 21608972 unexpected (line 83005)

### Not checked

The outcome of each connection request is checked only in the full build, since the capture
gate can discard a request's CONN_CREATE or TABLE_FULL. The follow_events.py of the run printed
the same figures as the one of the working tree, which differs only in its error messages.
busy96 was not run on the RTL changes that were uncommitted at the time, nor with skewed lanes.

The TRIGGER mismatch was traced afterwards to the model. The engine dates an item by ts_now when
its last word enters, so a packet of bin 40 finishes about 29 clocks later in its frame than one
of bin 5, and the extra packet (PACKET 21526912, channel 36, ends exactly POST_TIME after the
previous firing packet's frame end) lies past POST_TIME in the RTL. The model compared frame end
times only and let it through. Commit 4ab4278 breaks such ties by the packet's place in its frame
(bin plus words less one clocks); the reference regenerated from the same samples differs from
the old one in that record's word 4 only, and the compare of this run against it passes (7,845
checks, 0 failed). The full-length run itself was not repeated on that commit here.

## busy48 on the RTL of commit 774183b

`make full-runs` with the LONG_CASES of busy48 was run from a clean copy of the RTL of commit
774183b (ccm's registered writes, the follower's out-of-context fixes and the GAP_END growth) from
20:45 to 22:35 UTC on 22 December 2026, on a machine loaded to 15 to 24.

| Build  | Simulation | Reference | Testbench and compare checks | Events followed | Share    |
|--------|------------|-----------|------------------------------|-----------------|----------|
| full   | 6,019 s    | 1,830 s   | 5,150 passed, 0 failed       | 731 of 731      | 100.00 % |
| export | 5,890 s    | -         | 4,309 passed, 0 failed       | 670 of 674      | 99.41 %  |

The figures equal those of commit 6d305e1, and the four export misses are again the events at an
encrypted update's instant, which the model misses too. The RTL changed after this run (commit
0116499), so it is not the release run.

## busy48 and busy96 on the release candidate, RTL of commit 0116499

`make full-runs` (all four cases, four at a time) from a clean copy of commit 5ee8a45, whose RTL
is that of 0116499, ran from 22:37 to 00:51 UTC on 22 and 23 December 2026 with P&R and CI
sharing the machine. make exited 2 because export busy96 is under the 99% bar; every record
compared.

| Build  | Case   | Simulation and reference | Checks passed / failed | Optional window | Events followed | Share    | Bar     |
|--------|--------|--------------------------|------------------------|-----------------|-----------------|----------|---------|
| full   | busy48 | 7,269 s                  | 5,156 / 0              | 1 of 4,635      | 731 of 731      | 100.00 % | met     |
| export | busy48 | 7,248 s                  | 4,315 / 0              | 1 of 4,207      | 670 of 674      | 99.41 %  | met     |
| full   | busy96 | 7,314 s                  | 5,738 / 0              | 0 of 4,794      | 715 of 718      | 99.58 %  | met     |
| export | busy96 | 7,132 s                  | 7,851 / 0              | 0 of 7,743      | 1,222 of 1,243  | 98.31 %  | not met |

In the full build busy96's 101 requests all got a slot or TABLE_FULL (52 slots held, 49 refused,
as in the model) and all 273 advertising records are present. The export build's TRIGGER record
now matches the model (commit 4ab4278). Every missed event has the same label in the model: the
four export busy48 misses and the 21 export busy96 misses are the events at encrypted connection
updates, which the export build cannot read (K7), and the three full busy96 misses are those of
connection 49, whose key is not loaded. No fix for the export build's encrypted updates was
tried in this release.

## busy48 and busy96 on the release RTL, commit 45b5a7b

`make full-runs` (all four cases, four at a time) ran from a `git archive` copy of commit
45b5a7b, the release, from 03:05 to 05:04 UTC on 23 December 2026, with P&R, coverage, the
gate-level run and CI sharing the machine. make exited 2 because export busy96 is under the 99%
bar. Every record compared, and every figure is the same as on 0116499.

| Build  | Case   | Simulation and reference | Checks passed / failed | Optional window | Events followed | Share    | Bar     |
|--------|--------|--------------------------|------------------------|-----------------|-----------------|----------|---------|
| full   | busy48 | 6,575 s                  | 5,156 / 0              | 1 of 4,635      | 731 of 731      | 100.00 % | met     |
| export | busy48 | 6,529 s                  | 4,315 / 0              | 1 of 4,207      | 670 of 674      | 99.41 %  | met     |
| full   | busy96 | 6,631 s                  | 5,738 / 0              | 0 of 4,794      | 715 of 718      | 99.58 %  | met     |
| export | busy96 | 6,483 s                  | 7,851 / 0              | 0 of 7,743      | 1,222 of 1,243  | 98.31 %  | not met |

```
busy96: 1222 of 1243 connection events of the connections that held a slot at or above 15 dB followed, 98.31% against 99%, NOT MET
  MISSED connection 84 aa e8578270 counter 13 channel 25 snr 28.9 dB: OUTSIDE (model: OUTSIDE)
  MISSED connection 84 aa e8578270 counter 15 channel 18 snr 28.9 dB: counter 17, OUTSIDE, DESYNC (model: counter 17, OUTSIDE, DESYNC)
```

In the full build busy96's 101 requests all got a slot or TABLE_FULL (52 slots held, 49
refused, as in the model), and all 273 advertising records are present. Every one of the 28
missed events is printed with the image's label and has the same label in the model. The four
export busy48 misses and the 21 export busy96 misses are the events at and after encrypted
connection updates, which the export build cannot read (K7), and the three full busy96 misses
are those of connection 49, whose key is not loaded.

The export build re-acquires each encrypted update through its recovery engine, which needs
three stray events of the new schedule: two agreeing spacings bound a false match to K / N^3 =
2 x 10^-4 for 37 channels (specification, re-acquisition). Seven such updates therefore cost
about 21 events, while 99% of 1,243 allows 12. A match on two stray events would raise the false
match bound to K / N^2, about 0.7%, and was not tried. No other fix was tried in this release,
so the export build stays under the bar on busy96, listed in the known faults (K25).

## Full top-level list on the release RTL, commit 45b5a7b

The 53 cases of `make -C tb/top full` (FULL_CASES) were started on commit 45b5a7b from a
`git archive` copy at 04:37 UTC on 23 December 2026, four at a time. The twelve gap cases ran
on their own with `make gap` (runs/gap.md), and the export reset and gap_supervision cases and
l2cap_pool in a third copy from 05:49, with the Verilator binaries of the gap run. The results
at 06:20 UTC, when this release landed, are given in the following table. A miss is a counted
known miss (K24).

| Cases                                                                              | Run        | Result                              |
|------------------------------------------------------------------------------------|------------|-------------------------------------|
| the 20 cases of the CI list                                                        | full list  | all passed, 2 known misses (K24)    |
| conn_exchange, l2cap_longest and enc_update on both builds, full stale_key         | full list  | all passed (118 to 229 checks each) |
| gap_1ms, gap_10ms, gap_50ms at -50 and +50 ppm, both builds                        | make gap   | all passed, 1,572 checks            |
| export reset_core, reset_rxb, reset_sdram, reset_host; gap_supervision, both builds | third copy | all passed, 1 known miss (K24)      |
| full counter_search, key_paths, link_short                                         | coverage   | passed their own checks (141, 171, 200) |
| link_features and l2cap_pool on both builds, export link_short                     | -          | not finished at landing             |

```
full:enc_update 152 passed, 0 failed
export:enc_update 141 passed, 0 failed
ok   export reset_core       217 passed    0 failed    176 s  [optional 0 of 88]
ok   export gap_supervision   119 passed    0 failed    542 s  [optional 0 of 8]
```

link_features, l2cap_pool and export link_short were still simulating when the release
landed, so they have no result on the release RTL. Their last results are those of earlier
commits in this record and in runs/coverage.md.

## busy48 and busy96 on commit 7fcb3cc

`make full-runs` ran from a `git archive` copy of commit 7fcb3cc (re-acquisition after an
unread connection update, the reworked shell) from 10:31 to 12:59 UTC on 23 December 2026,
beside place-and-route and the full top-level list, at a load of about 22. All four cases
passed every check and every share meets the 99% bar, export busy96 among them (K25).

| Build  | Case   | Simulation and reference | Checks passed / failed | Optional window | Events followed | Share    | Bar |
|--------|--------|--------------------------|------------------------|-----------------|-----------------|----------|-----|
| full   | busy48 | 8,521 s                  | 5,156 / 0              | 1 of 4,635      | 731 of 731      | 100.00 % | met |
| export | busy48 | 8,280 s                  | 4,315 / 0              | 1 of 4,207      | 671 of 674      | 99.55 %  | met |
| full   | busy96 | 8,538 s                  | 5,738 / 0              | 0 of 4,794      | 717 of 718      | 99.86 %  | met |
| export | busy96 | 8,356 s                  | 7,851 / 0              | 0 of 7,743      | 1,232 of 1,243  | 99.12 %  | met |

```
busy96: 1232 of 1243 connection events of the connections that held a slot at or above 15 dB followed, 99.12% against 99%, met
  MISSED connection 56 aa 548237df counter 16 channel 19 snr 26.1 dB: counter 19, OUTSIDE (model: counter 19, OUTSIDE)
  MISSED connection 84 aa e8578270 counter 17 channel 11 snr 30.8 dB: counter 21, OUTSIDE, DESYNC (model: counter 21, OUTSIDE, DESYNC)
```

Every miss is printed with the image's label and has the same label in the model. Export
busy96 misses 11 events against 21 on release 1.0. Six are the instant events of encrypted
updates outside the old window (OUTSIDE, counter 13). The other five follow the updates of
connections 56, 63 and 84, and their packets carry a wrong counter (printed after the colon,
for example counter 15 for event 14), so each is counted as a miss. The figures are those of the top-level run on the follower RTL before the timing
edits of 7fcb3cc, so those edits changed no result.

## busy48 and busy96 on commit f95a7ff

`make full-runs` ran from a `git archive` copy of commit f95a7ff (the thirteen mends of the
shell, combiner, follower and trigger, and ccm's registered descriptor ready) from 23:42 UTC
on 24 December to 01:30 UTC on 25 December 2026, beside place-and-route, a shell placement, the
coverage and gap runs and CI, at a load of 15 to 20. All four cases passed every check, and
every share is the one of 7fcb3cc.

| Build  | Case   | Simulation and reference | Checks passed / failed | Optional window | Events followed | Share    | Bar |
|--------|--------|--------------------------|------------------------|-----------------|-----------------|----------|-----|
| full   | busy48 | 6,081 s                  | 5,148 / 0              | 1 of 4,625      | 731 of 731      | 100.00 % | met |
| export | busy48 | 5,990 s                  | 4,307 / 0              | 1 of 4,197      | 671 of 674      | 99.55 %  | met |
| full   | busy96 | 6,121 s                  | 5,710 / 0              | 0 of 4,764      | 717 of 718      | 99.86 %  | met |
| export | busy96 | 5,999 s                  | 7,844 / 0              | 0 of 7,734      | 1,232 of 1,243  | 99.12 %  | met |

```
busy96: 1232 of 1243 connection events of the connections that held a slot at or above 15 dB followed, 99.12% against 99%, met
  slots: connections that held a slot, requests refused with TABLE_FULL cause 0 and cause 1: 76, 1 and 0 (model 76, 1 and 0), as recorded behind the capture gate
  11 missed events:
```

The misses are the eleven of 7fcb3cc in export busy96, the three of export busy48 and the one
of full busy96, each with the same label in the image and the model. The check counts are 7 to
28 lower than on 7fcb3cc in each case and the record counts in the compare 9 to 30 lower. The
cause of these differences was not looked into. The full top-level list was not run on
f95a7ff.

## busy48 and busy96 on commit 0ee1a7c

`make full-runs` ran from a `git archive` copy of commit 0ee1a7c (the combiner's pending copy per
bin and side, the clk_host reset that keeps the record in progress) from 06:01 to 07:59 UTC on
25 December 2026, beside the shell placement of run 28, run 29, the coverage and the
out-of-context runs, at a load of 13 to 22. All four cases passed every check, and every share
and every miss is that of f95a7ff.

| Build  | Case   | Simulation and reference | Checks passed / failed | Optional window | Events followed | Share    | Bar |
|--------|--------|--------------------------|------------------------|-----------------|-----------------|----------|-----|
| full   | busy48 | 6,748 s                  | 5,150 / 0              | 1 of 4,625      | 731 of 731      | 100.00 % | met |
| export | busy48 | 6,668 s                  | 4,309 / 0              | 1 of 4,197      | 671 of 674      | 99.55 %  | met |
| full   | busy96 | 6,742 s                  | 5,712 / 0              | 0 of 4,764      | 717 of 718      | 99.86 %  | met |
| export | busy96 | 6,646 s                  | 7,846 / 0              | 0 of 7,734      | 1,232 of 1,243  | 99.12 %  | met |

Each case holds two checks more than on f95a7ff, whole_records_framing and
host_link_reset_bounds, which every case now runs. The full top-level list was not run on
0ee1a7c.

## busy48 and busy96 on commit 6f14575

`make full-runs` ran from a `git archive` copy of commit 6f14575 (RTL of 23ac0f1, the parser's
write command kept through a clk_host reset) from 23:43 UTC on 25 December to 00:31 UTC on 26
December 2026, beside the full top-level list, the coverage and the rate runs. All four cases
passed every check with the shares of 0ee1a7c, and every miss carries the model's own label.
The miss lists were not compared line by line with those of 0ee1a7c.

| Build  | Case   | Simulation and reference | Checks passed / failed | Optional window | Events followed | Share    | Bar |
|--------|--------|--------------------------|------------------------|-----------------|-----------------|----------|-----|
| full   | busy48 | 2,399 s                  | 5,151 / 0              | 1 of 4,625      | 731 of 731      | 100.00 % | met |
| export | busy48 | 2,364 s                  | 4,310 / 0              | 1 of 4,197      | 671 of 674      | 99.55 %  | met |
| full   | busy96 | 2,523 s                  | 5,713 / 0              | 0 of 4,764      | 717 of 718      | 99.86 %  | met |
| export | busy96 | 2,402 s                  | 7,847 / 0              | 0 of 7,734      | 1,232 of 1,243  | 99.12 %  | met |

Each case holds one check more than on 0ee1a7c, response_stray.

## Full top-level list on commit 7fcb3cc

`make -C tb/top full JOBS=4` ran the whole list from a `git archive` copy of commit 7fcb3cc
from 10:31 to 14:08 UTC on 23 December 2026. Every one of the 53 cases finished and passed, with
9,501 checks passed and none failed, and the SDRAM check passed its 6 checks. The reset cases
have no known-miss lines since the sdram_clk reset fix (K24), and they passed whole. The long
cases were link_features (full 775 checks in 9,427 s, export 347 in 9,199 s), l2cap_pool (full
518, export 678), link_short (full 200, export 192) and enc_update (full 152, export 141).

```
ok   full   link_features    775 passed    0 failed   9427 s  [optional 0 of 641]
ok   export link_features    347 passed    0 failed   9199 s  [optional 0 of 239]
ok   export l2cap_pool       678 passed    0 failed   2033 s  [optional 0 of 578]
ok   export link_short       192 passed    0 failed   1448 s  [optional 0 of 93]
9501 passed, 0 failed
```

The shell of commit 0fe7ef2, which puts a register slice ahead of the merge and changes no
record, was not run through the full list.


## Full top-level list on commit 6f14575

`make -C tb/top full JOBS=8` ran the whole list from a `git archive` copy of commit 6f14575
(RTL of 23ac0f1) from 23:40 UTC on 25 December to 00:38 UTC on 26 December 2026, beside the
coverage, rate and full-length runs. The list has 86 cases now. 82 passed and the four
host_prelock cases failed exactly the checks listed for them (K29), so the runner counted
them as known misses and exited 0. 15,963 checks passed and none failed outside the listed
misses, and the SDRAM check passed its 6 checks. The long cases were link_features (full 780
checks in 2,984 s, export 352 in 2,839 s), enc_update (full 158, export 147), l2cap_pool (full
523, export 683) and link_short (full 205, export 197). Each case holds more checks than on
7fcb3cc, whole_records_framing, host_link_reset_bounds and response_stray among them.

```
ok   full   link_features    780 passed    0 failed   2984 s  [optional 0 of 641]
ok   export link_features    352 passed    0 failed   2839 s  [optional 0 of 239]
ok   export host_split_write   144 passed    0 failed      7 s  [optional 0 of 30]
known miss full:host_prelock_record: 8 checks failed (8 clk_host runs before its PLL locks after ft_clk returns, and the bridge counts an upstream word as taken that the chip never took)
known miss full:host_prelock_write: 5 checks failed (5 clk_host runs before its PLL locks after ft_clk returns, and the bridge reads a write's data word that the chip keeps and reads it again as a command)
15963 passed, 0 failed
```


## Full top-level list with the deskew idle reads (testbench and RTL of cf83079)

`make -C tb/top full JOBS=10` ran the whole list from the working tree that became commit
cf83079 (RTL of 23ac0f1, the deskew idle reads added to tb_top.sv) from 15:12 to 16:10 UTC on
26 December 2026, beside CI and the debug runs below. 16,361 checks passed and 24 failed, all
in eight cases; the four host_prelock cases failed exactly their listed checks (K29), and the
SDRAM check passed its 6 checks.

```
FAIL full   reset_rxb        189 passed    5 failed     41 s  PACKET ts 136136 missing, closest PACKET ts 136092
FAIL full   combine_skew     189 passed    2 failed     30 s  PACKET ts 183700 missing, closest PACKET ts 183700
FAIL export combine_skew     189 passed    2 failed     36 s  PACKET ts 183700 missing, closest PACKET ts 183700
FAIL full   link_features    783 passed    2 failed   3455 s  counter/rssi expected a5b3000b got a5b2000b
FAIL full   stale_key        239 passed    4 failed    523 s  PACKET ts 166144 missing, closest PACKET ts 166100
FAIL full   enc_update       161 passed    2 failed   1194 s  PACKET ts 4298008 missing, closest PACKET ts 4298052
FAIL export enc_update       150 passed    2 failed   1166 s  PACKET ts 4298008 missing, closest PACKET ts 4298052
FAIL export reset_rxb        189 passed    5 failed     46 s  PACKET ts 136136 missing, closest PACKET ts 136092
16361 passed, 24 failed
```

The reads add five register accesses to every case's start-up, 405 samples, so the file of
combine_skew and reset_rxb starts at ts0 30,468 instead of 30,063. The same two cases passed on
the testbench of 2eb2c17 in a worktree (185 and 187 checks). Each mismatch is one frame (44
samples) in a sync timestamp or one step in an RSSI. The cause was found in three steps:

- A debug copy of tb_top.sv printed both demodulators' descriptors. In combine_skew, receiver
  A's copy of channel 19 in the third burst synced at 183,744, where the reference's
  demodulator gives 183,700 with the same RSSI. In reset_rxb both mismatches are receiver B's
  copies after the clk_rxb reset (channel 23 at 136,092 against 136,136, channel 9 at 167,112
  against 167,068 with RSSI 167 against 166).
- The debug copy dumped the channelizer outputs. Receiver A's bin 23 over 796 frames (ts
  170,016 to 205,000) equals what model/channelizer.py gives with its first sign flipped, bit
  for bit, and the reference's own output is its negation apart from rounding. Receiver B's
  bin 27 after the reset (1,045 frames, ts 120,000 to 166,000) is the same.
- The reference was run again with only the first sign flipped (a scratch wrapper around
  model.reference, outside the repository), and `run_cases.py --recompare` compared the
  records: combine_skew passed on both builds (190 checks), stale_key passed (241),
  enc_update passed on both builds (162 and 151, simulated again for this from 16:50 to
  17:15 UTC), and reset_rxb passed every record on both builds and failed only
  rxb_reset_mid_traffic. full link_features (simulated again from 16:51 to 17:51 UTC) still
  failed 2 checks with both first signs flipped, on another packet's B RSSI (b3 expected, b4
  got); with receiver A's sign flipped alone it passed (784 checks), and with B's alone it
  failed 4. In that case the image's A and B channelizers started an odd number of frames
  apart.

The specification gives the sign s as +1 on the first frame after a start, alternating after
it (Design Specification, Filter bank). The image's channelizers start at start-up and
restart after their stream stops; the reference starts them at the file's first frame and
does not restart receiver B's at a clk_rxb reset, so it is bit-exact only when the number of
frames between the starts is even. rxb_reset_mid_traffic reads samples_b.valid at the rising
edge of rst_rxb; a debug run printed valid low from the clk_core edge 7 ns before that edge,
so the check reads a stream that has already stopped for this clock phase. The eight cases are
listed in tb/top/known_misses.txt with their counts and causes. The reference and the check
are unchanged.

## Top-level cases after the offset estimate change (RTL of 98cfe27)

`make top-tb` on 98cfe27 took 15 min 32 s and failed 16 checks in six full-build cases,
against none outside the listed misses before the change.

```
FAIL full   resets           207 passed    2 failed     82 s  PACKET ts 147180 missing, closest PACKET ts 147224
FAIL full   reset_rxb        190 passed    1 failed     40 s  1 checks failed, the known miss accounts for 5
FAIL full   host_clock_stop   369 passed    6 failed     22 s  PACKET ts 60940 missing, closest PACKET ts 60984
FAIL full   sdram_hold      1053 passed    4 failed     42 s  PACKET ts 80344 missing, closest PACKET ts 80300
FAIL full   combine_skew     190 passed    1 failed     31 s  listed as a known miss but passed
FAIL full   burst_a          146 passed    2 failed     26 s  PACKET ts 42944 missing, closest PACKET ts 42944
5757 passed, 16 failed
```

Every mismatch is a sync one frame (44 samples) off, an RSSI one step off, or the order of
two packets that this changes. The reference was run again with receiver A's first
channelizer sign flipped (the scratch wrapper of the section above), and the records were
compared again. The outcome is given in the following table.

| Case            | Reference as is, full | A's sign flipped, full | A's sign flipped, export |
|-----------------|----------------------:|-----------------------:|-------------------------:|
| resets          | 2 failed              | 208 passed             | not in the lists         |
| host_clock_stop | 6 failed              | 372 passed             | 372 passed               |
| sdram_hold      | 4 failed              | 1,055 passed           | 1,055 passed             |
| burst_a         | 2 failed              | 147 passed             | 147 passed               |

With B's sign flipped alone none of the four passed, and with both flipped host_clock_stop
failed 6 other checks. The image therefore follows the model, and the new estimate moved other
syncs near a tie between the two sample phases than the old one. The export cases of the full
list gave the same figures as the full build's. tb/top/known_misses.txt now lists the four
cases on both builds (resets on the full build only), drops combine_skew, and gives reset_rxb
one check, rxb_reset_mid_traffic. The CI list recompared with it gives 0 failed.

Of the longer cases of the full list, gap_supervision and l2cap_longest passed on both builds,
stale_key failed only its 4 listed checks, and link_short failed 2 checks on both builds, one
RSSI 1 lower (af9d against af9e at ts 5,154,292). full link_short compares whole (210 checks)
with A's sign flipped, and export link_short, with the same mismatch, was not run so. Both are
listed. enc_update, link_features and l2cap_pool (both builds) had not finished when these
lines were written.

## Full top-level list on the bridge clock gate and the offset-estimate mend (d279963)

`make -C tb/top full` ran from 22:20 to 00:17 UTC on 26 and 27 December 2026 on the testbench
and RTL of d279963 (RTL of bc91237), beside place and route, coverage and the gate-level run. Of
90 cases, 71 passed, 13 failed exactly their listed checks, and six failed: 17,374 checks
passed and 10 failed.

```
FAIL full   enc_update       162 passed    1 failed   listed as a known miss but passed
FAIL export enc_update       151 passed    1 failed   listed as a known miss but passed
FAIL full   l2cap_pool       527 passed    2 failed   PACKET ts 2391532 missing, closest PACKET ts 2391576
FAIL export l2cap_pool       687 passed    2 failed   PACKET ts 2391532 missing, closest PACKET ts 2391576
FAIL full   host_prelock_record   174 passed    2 failed   PACKET ts 57860 missing, closest PACKET ts 57904
FAIL export host_prelock_record   174 passed    2 failed   PACKET ts 57860 missing, closest PACKET ts 57904
```

Every new mismatch was a sync one frame late, the reference's channelizer sign again. l2cap_pool
compared whole on both builds with receiver A's first sign flipped in the reference (523 and
685 checks). The testbench now notes the timestamp of the first frame after each start of the
image's channelizers, and the reference begins with the image's sign (commit 9845db7). Rerun
on that testbench, these cases pass on the builds named:

| Case                | Builds       | Checks passed        |
|---------------------|--------------|----------------------|
| host_prelock_record | full, export | 175, 175             |
| host_clock_stop     | full, export | 372, 372             |
| sdram_hold          | full, export | 1,055, 1,055         |
| burst_a             | full, export | 147, 147             |
| l2cap_pool          | full, export | 528, 688             |
| enc_update          | full, export | 162, 151             |
| link_short          | full, export | 210, 202             |
| stale_key           | full         | 241                  |
| link_features       | full, export | 784, 357             |
| combine_skew, adv_primary, gap | full | 190, 233, 135   |

resets still fails its two checks, because its clk_core reset restarts the image's
channelizers in the middle of the file, which the reference does not follow, and reset_rxb its
testbench check rxb_reset_mid_traffic. Both stay listed with those reasons. The known-miss
lines of the other cases above were removed. The reruns of the long cases took 791 to 4,550 s
each, nine at a time beside place and route (3,323 checks passed, 0 failed).
