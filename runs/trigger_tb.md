# Trigger unit testbench and planted faults

Run: `python3 tb/unit/trigger/run_trigger.py` on 2026-12-21, on the working tree above commit
207dbdf (the RTL of out-of-context run 8 in runs/ooc/trigger.md). The testbench drives trigger
and the record builder from a stimulus file per scene and compares the builder's output with
model/trigger.py fed in the RTL's order and at its completion times. The clean run gives 97
passed and 0 failed in 14 scenes, in about 30 s.

Each fault below was planted in a copy of rtl/trigger/trigger.sv and run with `--trigger
<copy>`. `--bad` perturbs the model side instead. Every one fails the run.

| Fault                                                     | Failed checks                            |
|-----------------------------------------------------------|------------------------------------------|
| large-step flags (`gap_now`, `gap_item`) tied to 0        | time_jump stream (18 released, not 4)    |
| chained rules count without their predecessor             | chain stream (rule 1 fires on packet 1)  |
| held-word limit 3,080 instead of 3,072                    | overflow and item_limit streams          |
| no expiry while no item completes                         | pre_time STATUS and DISCARDED reads      |
| `in_desc_ready` not gated by reset                        | all 14 scenes, input ready in reset      |
| held-item limit flag never set                            | item_limit stream                        |
| second firing does not wait for the first TRIGGER record  | stalled stream                           |
| segment list taken as never full                          | segments_full stream                     |
| gate-clear release dropped when the gate is set again     | segments_full stream (6 records, not 5)  |
| `--bad` (first model record dropped, one added)           | all 14 stream checks                     |

## Causes and fixes

The first run of the held-word fault passed every check. Its overflow scene held only packets
of 38 to 71 words, and no sum of them landed between 3,073 and 3,080 words. The scene now adds
24 five-word records after the packets and reads STATUS every six of them, so the count crosses
the limit in small steps. The fault then failed the overflow scene, and later the item_limit
scene too.

The segment-list fault also passed at first, because no scene filled the list. The scene
segments_full stalls the builder behind a TRIGGER record and clears and sets the gate twice
while items are held. Its first run failed on the RTL itself: the RTL released held items on
a clear gate only while the gate stayed clear, and the second write set it again while the
full list held the release back, so one record was never sent. A gate clear is now kept as a
pending release until the held items are out. The scene then passed, and the two faults above
fail it.

## Not covered

An item longer than 512 words (cut to 512) is not driven by any scene, because the model refuses
records above 512 words. A register write that lands within the few cycles between an item's
last word and its decision is avoided by the scenes, because the model has no decision delay.
