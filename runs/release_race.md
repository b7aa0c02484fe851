# Release race of the address table

The top-level compare accepts a PACKET record as present or absent when a receiver's copy
syncs near the decision time of its slot's releasing CLOSE. The reference marks it optional
from 256 samples before that time to 128 samples after it (`RELEASE_RACE_BEFORE` and
`RELEASE_RACE_AFTER` in model/reference.py, Interface Description, Concurrent Requests). These
figures were an estimate from the latencies of the RTL, made in the fourth busy48 run (run record
Top-Level Full-Length Runs). This record measures the window in hb_top.

## 1. Method

tb/top/release_race.py builds a scenario of legacy links that each send LL_TERMINATE_IND in
their first event, so that each slot is released exactly once. The reference gives each
release's decision time, and one empty PDU with the link's access address and CRCinit is placed
on a free data channel so that its sync falls at a chosen offset from that time. The probe
channels rotate through all 37 data channels, and the SCA cycles from 0 to 7 so that the
decision times leave the 44-sample frame grid of the sync timestamps. The scenario runs through
Vtb_top of one build with aligned lanes.

Each copy is then judged from the host stream. Its offset is its sync timestamp less the
timestamp of the link's CONN_RELEASE, and it was taken when the probe's PACKET record has its
seen bit. The sync timestamp comes from the record for the kept copy and from the model for the
other. A copy whose last address bit ends within 4 samples of a frame edge is left out, because
the model's timestamp can be a frame off there. The script fails when a testbench check fails,
a release or probe record is missing or doubled, a copy more than 256 samples before the
decision time is refused or one 128 samples or more after it is taken, or the offsets do not
bracket the change.

    python3 tb/top/release_race.py --binaries <dir> --out <dir> --build full --seed 3 --offsets=-320:0:10

## 2. Runs

The runs used Vtb_top of both builds made from commit 92d376f (`make build-full build-export`
in tb/top, with OUT outside the repository) and release_race.py as committed with this record.
Seeds 1 and 2 ran before the SCA cycling was added, so every link of theirs had SCA 0 and their
offsets lie on a 44-sample grid. Their outputs were analysed again with the final script
(`--analyse`). Each run took about 23 minutes with four side by side, and every testbench check
passed (87 passed, 0 failed in each). The following table gives the result of each run.

| Build  | Seed | Offsets      | Probes | Copies judged | Taken | Refused | Both outcomes seen |
|--------|------|--------------|--------|---------------|-------|---------|--------------------|
| full   | 1    | -600 to +400 | 41     | 71            | 33    | 38      | none, change between -192 and -148 |
| full   | 2    | -612 to +388 | 41     | 69            | 32    | 37      | none, change between -192 and -148 |
| full   | 3    | -320 to 0    | 33     | 56            | 25    | 31      | -184 to -148       |
| full   | 4    | -325 to -5   | 33     | 57            | 28    | 29      | -189 to -148       |
| export | 1    | -600 to +400 | 41     | 72            | 36    | 36      | -148 to -104       |
| export | 2    | -612 to +388 | 41     | 69            | 36    | 33      | -104 to -104       |
| export | 3    | -320 to 0    | 33     | 57            | 30    | 27      | -184 to -101       |
| export | 4    | -325 to -5   | 33     | 58            | 31    | 27      | -184 to -139       |

```
release_race: full seed 4: 57 copies, 28 taken, 29 refused
release_race: full seed 4: both outcomes seen from -189 to -148
release_race: export seed 3: 57 copies, 30 taken, 27 refused
release_race: export seed 3: both outcomes seen from -184 to -101
```

## 3. Result

Over all eight runs, every copy that synced 192 samples or more before the decision time was
taken and every copy from 143 samples before it on (full build) or 99 samples before it on
(export build) was refused. The following table compares the measured window with the
estimate.

| Build  | Both outcomes seen  | Estimate       | Margin before | Margin after |
|--------|---------------------|----------------|---------------|--------------|
| full   | -189 to -148        | -256 to +128   | 67            | 276          |
| export | -184 to -101        | -256 to +128   | 72            | 229          |

The window lies entirely before the decision time, because the probe follows the sync by more
than the removal follows the decision. Its upper edge is 47 samples later in the export build,
which matches the longer sweep of the scan over 96 slots instead of 48. The estimate holds the
measured window on both sides, so the reference and the compare keep 256 and 128 samples.

## 4. Not checked

The probes sample the scan position and the bin only at random, 509 copies in all, so a copy
at an unlucky scan position and bin could fall a few tens of samples outside the measured edges.
The largest spread seen, 83 samples in the export build, is below the 95-clock sweep plus a
44-sample frame. The estimate's upper edge is 229 samples later than any
measured change, so a copy that should have been taken between about -100 and +127 samples is
accepted as absent by the compare. Nothing was narrowed. Only LL_TERMINATE_IND releases were
placed, not supervision timeouts or PHY releases, and no clock gap or reset was run.
