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

## Not run

Busy48 with skewed lanes has not been run, nor any full-length scenario with
gaps or resets, which follow_events.py refuses because it scores events on
one timestamp base.
