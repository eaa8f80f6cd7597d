# Testbench case drift

Lane 13 drifts 2.75 ns later, 1.1 bit periods, at the specification's
limit of 0.25 ns per ms over 27,500 frames, while the other lanes wander by
less than 0.3 ns. Lane 13 is never the latest lane.

## Cause

The case failed by the testbench's own rule on 63dd183 and again on
1d21475 (`python3 scripts/run_tb.py --case drift --rev COMMIT`, Verilator
5.046, seed 1). The output held its latency through the whole run. In 30
and 33 events the design set the lane-dropped flag and the tracks lacked
tracklets that the model kept.

```
MISMATCH event 8508 lane 0 header flag 1: got 0x1 expected 0x0
LATENCY offset from the expected start: 1042 to 1130 ps over 27650 events
TB FAIL drift: 27650 events compared from 1 starts, 466 mismatched fields in 33 events, 0 latency misses, 0 missing, ...
```

The specification (Lane receiver, drift tracking) says that a frame which
fails during a probe or a delay step is lost for its event and flagged, that
a step costs at most three frames, and that the frame at a wrap is usually
lost. The testbench does not know when the design probes, so it expected no
loss at all.

## Fix

The runner now gives every event from the start of the drift a second
expectation, the model's output for the same event with the frame of lane
13 failing its CRC. An event that differs from the plain expectation passes
only when it equals that one, which carries the lane-dropped flag and the
tracks without lane 13. The testbench counts these losses per lane and
fails when the count exceeds the limit that the runner derives from the
probe schedule.

- A probe cycle comes every 1,000 frames and makes at most one step or wrap,
  and a step costs at most three frames.
- 27,596 events from the start of the drift to the last checked event meet
  at most ceil(27,596 / 1,000) + 1 = 29 probe cycles.
- Lane 13 may therefore lose at most 3 x 29 = 87 frames, and no other lane
  may lose any.

The testbench judges only what leaves the pins and reads no signal of the
design. The header flag does not name the dropped lane, so a loss on
another lane passes wherever its tracks equal those of a lane 13 loss.

## Result

Run with `python3 scripts/run_tb.py --case drift --rev 4c7430f` and the
testbench of commit 2c30eb7 in Verilator 5.046, seed 1 (118 s build, 2,030
s run). The design is the same in 1d21475 and 4c7430f.

| Testbench | Design | Events compared | Mismatched events | Lane 13 frames lost | Verdict |
|---|---|---|---|---|---|
| before 2c30eb7 | 63dd183 | 27,643 | 30 | not counted | fail |
| before 2c30eb7 | 1d21475 | 27,650 | 33 | not counted | fail |
| 2c30eb7 | 4c7430f | 27,650 | 0 | 33 of 87 allowed | pass |
| 2c30eb7 | b5e620d | 27,650 | 0 | 30 of 87 allowed | pass |

Every lost frame was on lane 13. They came in ten groups of consecutive
events, one per delay step of 200 ps for each 200 ps of drift. On 4c7430f
three groups lost four frames.

## Probe dwell

The receiver kept the delay at the probe tap for two frames. A 20-tap move
takes 40 lane cycles, one frame, but it started at the last word of a frame
as the receiver sees it, and the receiver sees a bit IDDR_LATENCY + 3 lane
cycles, less the word selection, after it was sampled. The move therefore
reached into the first bits of the next frame, so the receiver waited one
more frame for its probe, and the move back reached into the frame after it
in the same way. A failing
probe could cost four frames (move out, the frame held at the probe tap,
the probe frame, move back).

Since b5e620d every probe move starts at frame word 33, 34 or 35, chosen
from the word selection and the tap, so its pulses fall between the first
bits of two frames as they enter the delay. The frame after the move is
whole at the probe tap and is the probe frame, and the move back starts in
it after its last bit has entered the delay. A frame is flagged when a
pulse lands in it or when it is the probe frame. The unit testbench now
records the DELAYF tap of every bit and fails a probe that does not take
exactly one move frame, one whole frame at the probe tap and one move frame
back, or that loses more than three frames. It failed on every probe of the
previous design, and in `jitter_drift` one probe lost four frames. A
receiver built for an IDDR_LATENCY of 3 against the sampler model's 2 moves
a cycle early and must fail it (`test_early_probe_move_is_reported`).

Run on b5e620d with `python3 scripts/run_tb.py --case drift --rev b5e620d`,
the testbench of 2c30eb7, Verilator 5.046, seed 1 (run 2,005 s):

```
LOST event 8493 lane 13: dropped and flagged
...
LOST event 26621 lane 13: dropped and flagged
LOST lane 13: 30 frames, at most 87 allowed
LATENCY offset from the expected start: 1042 to 1130 ps over 27650 events
TB PASS drift: 27650 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 0 of 0 replies with 0 errors, 1 output locks, 30 lane frames lost
```

| Design | Groups | Frames lost per group | Total |
|---|---|---|---|
| 4c7430f | 10, from event 8508, about 2,018 apart | 3, 3, 3, 3, 3, 3, 4, 4, 3, 4 | 33 |
| b5e620d | 10, from event 8493, about 2,014 apart | 3 in every group | 30 |

The groups come earlier because a probe cycle now takes 1,007 frames
instead of 1,009. With b5e620d the cases `slip_return`, `late_lane`,
`relock_left`, `relock_right` and `lane_faults` pass as well, and so do the
lane receiver unit tests and `tests/rtl/test_top_smoke.py`.

The loss limit stays at three frames per probe cycle over the run
(`STEP_LOST_FRAMES`). A limit of three per group would be tighter, but a
wrap loses the frame that holds its crossing on top of the three of its
failing probe. In the unit test `edge_drift` on b5e620d the wrap's group
lost four frames (frames 464 to 467: move out, probe frame, move back and
the first frame of the wrap). The pins do not show whether a group held a
step or a wrap, and whether any group of this run held a wrap was not
examined.

## Planted inputs

The loopback replays the expected output and can plant a lane loss. The
design copies in the build folder give one lane a probe of 60 taps (1.5 ns)
instead of 20, so both of its probes fail in every probe cycle. Runs are
shortened with `--events`, which scales the limit.

| Planted input | Events | Result |
|---|---|---|
| loopback, event 600 with lane 13 dropped and flagged | 1,000 | pass, 1 frame lost |
| loopback, the same without the lane-dropped flag | 1,000 | fail, tracks of event 600 against the plain expectation |
| loopback, the flag with the tracks of the plain event | 1,000 | fail, flag of event 600 |
| loopback, lane 13 dropped in events 600 to 606 | 1,000 | fail, `LOST lane 13: 7 frames, at most 6 allowed` |
| design 1d21475 with lane 26 probing 60 taps | 4,000 | fail, 49 mismatched fields in 10 events |
| design 1d21475 with lane 14 probing 60 taps | 2,000 | pass, 4 frames of events 1452 to 1455 counted as lane 13 losses |

The lane 14 copy shows the limit stated above. Lane 14 is the neighbouring
layer of the same stack, and in those four events the model gives the same
output with either lane dropped. The unplanted design lost no frame in the
first 4,000 events. A copy that probed lane 13 every 20 frames at 60 taps
lost only three frames in 2,000 events and was not examined further.

The planted inputs were run on 1d21475 and not again on b5e620d. Only seed 1
was run, and only a drift to later times.

Verdict: pass on b5e620d, seed 1, with the testbench of 2c30eb7, 30 lane 13
frames lost in ten groups of three.

## Placing each loss by the drop counters

The header flag does not name the lane, so a loss on lane 14 passed above
as a lane 13 loss where both give the same tracks. The case now has the
host read `DROP_COUNT` of all 30 lanes at events 0 and 27,540, and
`run_tb.py` checks every counter's rise. Every lane other than 13 must rise
by exactly the model's drops between the reads (the generator's own CRC
and tag faults). Lane 13 must rise by its model drops plus every loss the
testbench saw at the pins, and at most its loss limit more. A loss counted
on any other lane therefore fails the case, whatever the tracks show.
Drops from 6 events before a read to 48 after it may fall on either side,
because the 30 counters are read one bridge access at a time
(`runs/tb_stale_slot.md`).

`python3 scripts/run_tb.py --case drift` on the RTL of b3bf8a5, Verilator
5.046, seed 1, passes in 1,335 s of wall time.

```
LOST lane 13: 30 frames, at most 87 allowed
DROPS lane 13: DROP_COUNT rose by 71, with 30 losses seen at the pins and 41 to 41 drops of the model
TB PASS drift: 27650 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
```

| Lane | Counter rise | Model drops | Losses at the pins |
|---|---|---|---|
| 13 | 71 | 41 | 30 |
| each of the other 29 | 26 to 48 | the same as the rise | 0 |

So all 30 losses were on lane 13, as in the earlier runs, and now the run
shows it. The rule fails on a loss counted on another lane in
`tests/rtl/test_top_smoke.py`, but no design copy with a planted loss on
another lane was run against it. The run used a summary spacing monitor
with one more rule, later dropped, which reported nothing.

## 67c53d5

The case passes on the RTL of 67c53d5 with the lane rule: 27,613 events
compared, 30 of at most 87 lane 13 frames lost at the pins, lane 13's
`DROP_COUNT` up by 71 (30 losses at the pins and 41 drops of the model),
and every other lane's counter up by exactly the model's drops (seed 1,
1,158 s of simulation).

## 2c73350

The case passes on 2c73350 with the same figures as on 67c53d5: 27,613
events compared, 30 lane 13 frames lost at the pins (87 allowed), lane
13's `DROP_COUNT` up by 71 (30 losses and 41 drops of the model), and every
other lane's counter up by exactly the model's drops (seed 1, 1,418 s of
simulation beside a place-and-route run).

## 992f23d

The case passes on 992f23d (in a clone of that commit): 27,683 events
compared, 30 lane 13 frames lost at the pins, lane 13's `DROP_COUNT` up by
71 (30 losses and 41 drops of the model), and every other lane's counter
up by exactly the model's drops.

## 7f12031

The case passes on 7f12031 (in a clone of that commit, beside
place-and-route runs): 27,683 events compared and 30 lane 13 frames lost at the
pins, as on 992f23d.

## 085c3ac

The case passes on 085c3ac, the RTL of the release run of 1308332
(`python3 scripts/run_tb.py --case drift`, Verilator 5.046, seed 1, build
400 s, run 1,225 s, beside that run's placements and the start of its routing): 27,683 events compared, 0
mismatched, 30 lane 13 frames lost at the pins, and lane 13's `DROP_COUNT`
rose by 71 against 41 drops of the model, as on 992f23d.

## dbd6016

The case passes on dbd6016 (the slot reader's counts from side copies, the
registered scan repeat and left register reads answered a cycle later from
registers) (`python3 scripts/run_tb.py --case drift`, Verilator 5.046,
seed 1, build 130 s, run 1,948 s, beside that commit's release run and
other simulations): 27,683 events compared, 0 mismatched, first output bit
1,042 to 1,130 ps after E + 400, and 30 lane 13 frames lost at the pins,
with lane 13's `DROP_COUNT` up by 71 (41 drops of the model and the 30
losses), as on 20f22f7.

## 20f22f7

The case passes on 20f22f7, whose RTL is that of 50eee8f (majority
expected tag and the other event path fixes) (`python3 scripts/run_tb.py
--case drift`, Verilator 5.046, seed 1, build 122 s, run 2,235 s, beside
that RTL's routing and other simulations): 27,683 events compared, 0
mismatched, first output bit 1,042 to 1,130 ps after E + 400, and 30
lane 13 frames lost at the pins, with lane 13's `DROP_COUNT` up by 71 (41
drops of the model and the 30 losses), as on e2d2d17.

## e2d2d17

The case passes on e2d2d17, the commit of its release run, whose RTL is that of 53d4411 (`SIDE_OFFSET` taken into one left lane register before the lane adders) (`python3 scripts/run_tb.py --case drift`, Verilator
5.046, seed 1, build 112 s, run 1,264 s, beside that run's placements and
routing): 27,683 events compared, 0 mismatched, first output bit 1,042 to
1,130 ps after E + 400, and 30 lane 13 frames lost at the pins, as on
a9d8532.

## a9d8532

The case passes on a9d8532, the commit of its release run
(`python3 scripts/run_tb.py --case drift`, Verilator 5.046, seed 1, build
388 s, run 1,307 s, beside that run's placements and routing): 27,683
events compared, 0 mismatched, 30 lane 13 frames lost at the pins, and lane
13's `DROP_COUNT` rose by 71 against 41 drops of the model, as on 992f23d.
