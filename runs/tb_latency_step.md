# Testbench case latency_step

E moves in traffic three times forward and once back. The host first
writes `SKEW_WINDOW` = 48, because the reset value of 16 bits would put the
largest step outside the window. Then three lanes move, each to end a
whole number of bits after the latest lane's first end.

| Event | Lane | Lane end after the first E | Step of E |
|---|---|---|---|
| 10 | 20 (the latest) | 2 bits | forward 2 bits |
| 470 | 9 (left side) | 10 bits | forward 8 bits |
| 930 | 22 | 50 bits | forward 40 bits |
| 1390 | 22 back | its own place | back 40 bits, by the return rule once lane 22 is aligned again |

## Rule

Every lane change gives a new state of the lane ends, and E of a state is
its latest lane end. From two events before the first move to the last
checked event, `run_tb.py` requires each output frame to carry its own
event's tag and to start within one bit period after E + 400 of the
current or the next state. The first frame of every new state must carry
the latency-step flag, and no other frame may. The only frame allowed to be
missing is the one just before the first frame of the return, which the
specification lets the output leave out. The lanes that move send empty
frames while they realign, and every frame is also compared with the model
as usual.

## Results

`python3 scripts/run_tb.py --case latency_step --seed N` on the RTL of
b3bf8a5, Verilator 5.046, about 285 s of wall time per run, three seeds
side by side. The case fails on every seed.

| Seed | Forward 2 | Forward 8 | Forward 40 | Return 40 | Other failures |
|---|---|---|---|---|---|
| 1 | flag at event 677 | flag at 1137 | no flag, late frame at 1594 | 5988 left out, flag at 5989 | |
| 2 | flag at 676 | flag at 1129 | flag at 1602 | 5988 left out, flag at 5989 | track 1 of output lane 2 wrong at 5989, summary read 10 ns after its write at the 8-bit step |
| 3 | flag at 668 | flag at 1134 | no flag, late frame at 1596 | 5988's frame sent flagged at the place of 5989 | every frame from 5989 to the end carries the event before |

On seeds 1 and 3 the first frame at the new E after the 40-bit step is an
empty frame with the late flag and no latency-step flag, so that event's
tracks are lost as well. This is the fault of the output path that the
README lists for forward steps of two bits or more (the summary captured
before the core writes it). On seed 2 the flag arrived, but the summary
spacing monitor saw the summary of the 8-bit step read 10.0 ns after its
write, under the 16.7 ns rule.

```
STEP event 1594: E forward by 40 bits (lane 22 moved at event 1430), latency-step flag clear
MISMATCH event 1594 lane 0 header count: got 0x0 expected 0x4
SPACING event 837 at 453206047 ps: half 1 read 10.000 ns after its summary write
```

The return fails in a way the README does not list. On seed 3 the output
leaves the place of event 5988 empty, sends that event's frame with the
flag at the new place of event 5989, and stays one event behind until the
run ends, which is a latency of 520 bits for 111 events. On seed 2 the first frame after the return has three fields and
the CRC of one track word wrong.

```
LATENCY event 5989: the frame carries the tag of event 5988
LATENCY event 6028: the frame carries the tag of event 6027
MISMATCH event 5989 lane 2 track 1 stack: got 0x0 expected 0x1
```

The runs above had a summary spacing monitor with one more rule, later
dropped, which reported nothing in them. The tag check of the step rule was
added after the runs and applied again to their logs. Seed 1 was run once
more on the final testbench (below).

On the final testbench seed 1 gives the same verdict in 222 s, with the
40-bit step the only break of the step rule and event 1594 the only event
with mismatched fields.

```
STEP event 1594: first frame at the new E (forward by 40 bits) without the latency-step flag
TB FAIL latency_step: 5649 events compared from 1 starts, 58 mismatched fields in 1 events, 0 latency misses, 0 missing, ...
```

## Not covered

- A step of exactly one bit, steps on the left side other than 8 bits,
  and a return by less than the whole of the last step.
- The case does not say which of the frames around the return the
  specification wants flagged. The rule here takes the first frame sent
  at the new E.
- Seed 4 was not run.

## 67c53d5

On the RTL of 67c53d5, with the output path's own step flag, E per event
and the left grid alignment, every step carries the flag on seeds 1 to 3
and every frame is at E + 400, but the case still fails on every seed.
The one or two frames just before the 40-bit return carry wrong track
words (events 5987 and 5988, 15, 76 and 47 mismatched fields on seeds 1, 2
and 3). At the return the event number skips, so two events one frame
apart share an output buffer half, and the later payload overwrites the
earlier one's track words before they are sent. On 5aad65d, before the
pipelined slot checks, seed 3 passed and seed 1 failed on the frame before
the 40-bit forward step in the same way.

## Output buffer halves, working tree on 819b3d9

A trace of the core and output path (a monitor added to a copy of the
testbench in the build folder) shows that no seed crosses the end of the
frame period. E goes 26, 28, 36, 76 and back to 36 on seed 1, 86 to 136 and
back to 96 on seed 2, and 36 to 86 and back to 46 on seed 3, so the event
number never skips in this case. The fault is the return itself. It brings
the launch at the new E 36 core cycles after the one before, and `tm_core`
needs 43. Seed 1, design event numbers (testbench event 5987 is 5671):

```
TRACE 2396067639 start event 5672
TRACE 2396367639 start event 5673
TRACE 2396425972 merge_start launch_number 5673
TRACE 2396442639 payload first word event 5673 half 1
TRACE 2396475972 summary write event 5671 half 1 tag 3 valid 0fff
TRACE 2396685972 OVERWRITE frame 5671 lane 0 rank 2 address 40 holds a word of event 5673
TRACE 2396725972 merge_start launch_number 5673
TRACE 2396905972 capture next 5672 e_used 76 e_next 76 count 5674
TRACE 2397042639 resolve_done merge_number 5673
TRACE 2397175972 summary write event 5673 half 1 tag 5 valid 001f
```

The start of 5673 replaces `launch_number` before the merger start of 5672,
so the track words of 5672 go into the half of 5673, which is that of 5671,
while frame 5671 is being sent. The merger start of 5673 then restarts the
resolution of 5672, so no summary of 5672 is written, and its frame goes
out empty with the late flag. Frame 5673 is left out by the return rule.
The unit test's forward steps across the end of the frame period failed
for the reason the README gives, but this case never makes such a step.

The halves now alternate with every merger start in `tm_core`, and
`ob_meta_half` names the half of the event's track words. The output keeps
each summary by the parity of its number and fetches the track words from
the half that the summary names. That removes the overwrite of the first
words of 5672, but not the loss of 5672 in the core. The words of the
launch after the return still arrive 32 core cycles after the summary of
the event two before it, ahead of its last fetch at up to 35.4.

`python3 scripts/run_tb.py --case latency_step --seed N`, Verilator 5.046,
about 220 s of run time each, the three seeds side by side:

| Seed | 819b3d9 | Working tree |
|---|---|---|
| 1 | 47 fields in 2 events (5987 tracks overwritten, 5988 late) | 6 fields in 2 events (5987 lane 1 track 3, 5988 late flag and CRC) |
| 2 | 76 fields in 1 event (5988 late) | 76 fields in 1 event (5988 late) |
| 3 | 15 fields in 2 events | 2 fields in 1 event (5988 late flag and CRC) |

Every frame is at E + 400 and every step carries the flag on all three
seeds before and after. The section above gives 15 and 47 fields for seeds
1 and 3; these runs give 47 and 15.

```
TB FAIL latency_step: 5615 events compared from 1 starts, 6 mismatched fields in 2 events, 0 latency misses, 0 missing, ...
STEP event 5990: E return by -40 bits (lane 22 moved at event 1890), latency-step flag set
```

### Probes, not in the tree

- Launch rule. With `tm_launch` sending no launch for a window whose E is
  before that of the window before (its frame is never sent), seeds 1 and
  3 pass. Seed 2 fails with every frame from 5990 on one tag behind (6,129
  fields in 110 events), because the slot reader's held tag counts
  launches and the window left out carried a lane frame. Taking the tag
  from the lanes after a gap in the launch numbers instead still fails seed
  2 on 5990 (94 fields, lanes dropped). No full fix was found.
- Summary spacing monitor. `tb/top/tb_summary_spacing.v` still takes
  `ob_meta_half` as the half of the summary. On seed 2 the halves are out of
  step with the numbers from the first event, and its line reads
  `5619 captures checked, minimum 425.000 ns, ... 0 of their own event`, so
  the spacing was not measured there. With the monitor keyed by bit 0 of the
  event number in a copy of the tree, seed 2 gives the same verdict and
  `5620 captures checked, minimum 25.000 ns, 0 under 16.667 ns, 0 without
  payload first, 2 with no write in their half, 5619 of their own event`.
  Seeds 1 and 3 stay in step with the numbers and read 25.000 and 21.667 ns
  with the monitor in the tree.

### Not checked

- A return by more than 40 bits, and the forward steps across the end of
  the frame period on the top level.
- Seed 4.

## The return fix on 28bde2e

The RTL of 28bde2e is that of the working tree above, and it gives the
same verdicts. At the return the launch of the first event at the new E
came 36 core cycles after the last launch at the old E. Its start replaced
`launch_number` in `tm_core` before the merger start of the event before,
which then went out empty with the late flag (5988), and its track words
went into the half of the event two before ahead of that event's last
fetch (5987 on seed 1). The output never sends the frame of that event,
because it would cut the frame before it short.

We removed that launch rather than making the core take it:

- `tm_launch` gives no launch for a window whose E is before the E of the
  window before. It already did so for a forward step across the end of
  the frame period, by a test for a difference of more than 80 bits. Every
  two launches are now at least 48 cycles apart, and the summary write of
  every launched event stays at `launch` + 100.
- A window without a launch counts as launched from its first cycle, so
  `event_number` moves on to the next event at once. Before, it changed in
  the first cycle of the next window, which is less than four cycles before
  that window's launch when its E is 0 to 13. The new number check of the
  unit test found this on the forward steps across the period end.
- `tm_slot_reader` drops the held tag at a launch whose number does not
  follow that of the launch before (bits 3:0), in the unit flag and in the
  copy of each side. On seed 2, E was 136 before the return, so the last
  launch at the old E came after the latch toggle and took it, and the held
  tag would have been one behind after the window without a launch. That is
  the failure of the launch rule probe above. The probe that took the tag
  from the lanes after a gap failed seed 2 with lanes dropped. It is not in
  the tree, so its cause was not traced. This version passes seed 2.

`tm_output` and `tm_core` are unchanged.

`python3 scripts/run_tb.py --case NAME --seed N` (the runs of 28bde2e with
`--rev 28bde2e`), Verilator 5.046, two runs side by side, 510 to 620 s of
run time each for `latency_step`:

| Case | Seed | 28bde2e | The return fix |
|---|---|---|---|
| latency_step | 1 | 6 fields in 2 events (5987 lane 1 track 3, 5988 late flag and CRC) | pass, 5,615 events |
| latency_step | 2 | 76 fields in 1 event (5988 late) | pass, 5,617 events |
| latency_step | 3 | 2 fields in 1 event (5988 late flag and CRC) | pass, 5,615 events |
| smoke | 1 | not run | pass, 41 events |
| relock_left | 1 | not run | pass, 415 events from 4 starts |
| slip_return | 1 | not run | pass, 5,095 events |

```
STEP event 5990: E return by -40 bits (lane 22 moved at event 1890), latency-step flag set
SPACING 5620 captures checked, minimum 25.000 ns, 0 under 16.667 ns, 0 without payload first, 2 with no write in their half, 5620 of their own event
TB PASS latency_step: 5617 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
```

On every seed event 5989 is the frame left out and 5990 carries the flag,
as the specification allows. The summary spacing monitor found every
capture of its own event after the fix (5,617 of 5,618 on seed 1 before).

Unit tests, `python3 -m pytest -q -n 2` on each file:

| File | Result | Checks added, and what they give on 28bde2e |
|---|---|---|
| `tests/rtl/test_tm_launch.py` | 6 passed | launches at least 43 cycles apart: 200 pairs at 24 and 36 cycles; number held four cycles before a launch: 38 forward steps to E = 0 to 13 |
| `tests/rtl/test_tm_slot_reader.py` | 18 passed | event 9 written without a launch: event 10 expects tag 16 instead of 17 and drops all 30 lanes |
| `tests/rtl/test_tm_output.py` | 206 passed | the return by 40 bits at E = 100 passes and is no longer an expected failure, and a return by 80 bits at E = 100 is added |

The test bench of `test_tm_output.py` launches what `tm_launch` launches,
so its return cases now leave out the launch at the new E. The checks were
seen to fail with the `tm_launch.v` and `tm_slot_reader.v` of 28bde2e in
place of the new ones.

Out of context, one seed each, with the commands of the unit records:

| Unit | Before (seed 1) | The return fix (seed 1) |
|---|---|---|
| `tm_launch` at 160 MHz | 212.2 MHz, 251 logic cells, 85 FFs | 205.2 MHz, 237 logic cells, 85 FFs |
| `tm_slot_reader` at 160 MHz | 226.1 MHz, 1,546 logic cells, 5,958 FFs | 224.8 MHz, 1,570 logic cells, 5,959 FFs |

### Not checked

- Seed 4, and every other top-level case.
- A return by more than 40 bits and a forward step across the end of the
  frame period at the top level. Both ran only in the unit tests.
- The event without a launch has no summary, so its drops are not counted
  in `DROP_COUNT` and a latency-step bit taken by the slot reader goes to
  the next launch. No case checks the counters around a return.
- The tag of the launch after a gap is taken from the lowest source lane,
  as after a latch of E. A wrong tag on that lane then drops the other
  lanes of that event and the held tag follows it, which no top-level case
  tries.
- The netlist, the full device and the coverage were not run.

## dbd6016

`python3 scripts/run_tb.py --case latency_step --seed N` passes on seeds 1
to 4 on dbd6016 (the slot reader's counts from side copies, the registered
scan repeat and left register reads answered a cycle later from
registers), four side by side beside that commit's release run. The events
compared (2,232, 2,236, 2,231 and 2,225), the events of every flagged step
and the smallest summary spacing are those of 20f22f7 in the table below.


## 20f22f7

`python3 scripts/run_tb.py --case latency_step --seed N` passes on seeds 1
to 4 on 20f22f7, whose RTL is that of 50eee8f, where E returns as soon as
every `END_ENABLE` lane is aligned (`make -j 4` of the `tb-seed` targets,
Verilator 5.046, beside that RTL's routing, 162 to 168 s of run each). The
case now ends at event 2150, since the return comes about 160 events after
lane 22 moves back instead of 4,096 frames later. Every step is flagged on
the first frame at the new E, and the summary spacing monitor finds every
capture of its own event:

| Seed | Events compared | Forward 2 | Forward 8 | Forward 40 | Return 40 | Smallest spacing (ns) |
|---|---|---|---|---|---|---|
| 1 | 2,232 | flag at 679 | flag at 1138 | flag at 1592 | flag at 2052 | 25.0 |
| 2 | 2,236 | flag at 677 | flag at 1138 | flag at 1602 | flag at 2061 | 25.0 |
| 3 | 2,231 | flag at 676 | flag at 1133 | flag at 1604 | flag at 2057 | 25.0 |
| 4 | 2,225 | flag at 678 | flag at 1143 | flag at 1592 | flag at 2062 | 21.7 |

The forward steps come up to 10 events away from those on a9d8532. The
case's input changed with it (fewer events, and the runner's new return
judge), and the cause of each difference was not looked into.

## e2d2d17

`python3 scripts/run_tb.py --case latency_step --seed N` passes on seeds 1
to 4 on e2d2d17, the commit of its release run, whose RTL is that of 53d4411 (`SIDE_OFFSET` taken into one left lane register before the lane adders) (Verilator 5.046, one after another beside that run's routing,
268 to 280 s of run each). Every run compares the same events, flags every
step at the same event and has the same smallest spacing as on a9d8532 in
the table below (5,682, 5,686, 5,681 and 5,675 events; 25.0, 25.0, 25.0
and 21.7 ns).

## a9d8532

`python3 scripts/run_tb.py --case latency_step --seed N` passes on seeds 1
to 4 on a9d8532, the commit of its release run (Verilator 5.046, four runs
side by side beside that run's routing, 259 to 270 s of run each). Every
step is flagged on the first frame at the new E, and the summary spacing
monitor finds every capture of its own event:

| Seed | Events compared | Forward 2 | Forward 8 | Forward 40 | Return 40 | Smallest spacing (ns) |
|---|---|---|---|---|---|---|
| 1 | 5,682 | flag at 679 | flag at 1138 | flag at 1602 | flag at 5990 | 25.0 |
| 2 | 5,686 | flag at 677 | flag at 1129 | flag at 1602 | flag at 5989 | 25.0 |
| 3 | 5,681 | flag at 668 | flag at 1135 | flag at 1597 | flag at 5990 | 25.0 |
| 4 | 5,675 | flag at 678 | flag at 1138 | flag at 1592 | flag at 5990 | 21.7 |
