# Testbench case slip_return

Lane 20, the latest lane, moves one bit later at event 8 (508 in the run)
for 500 frames and then returns. E steps forward once with the latency-step
flag, and the return rule brings it back after `RETURN_FRAMES` (4,096
frames), because lane 5 is kept silent from the first checked event (since
20f22f7). With every lane aligned E returns within a realignment, which
`return_realigned` checks. Every run below is `python3 scripts/run_tb.py --case slip_return`
with the `--rev` given, in Verilator 5.046, seed 1.

## On 20f22f7

With the RTL of 50eee8f, E returns at once when every `END_ENABLE` lane is
aligned, so the case now keeps lane 5 silent and still waits
`RETURN_FRAMES`. It passes in the coverage run of 20f22f7 (`make coverage`,
seed 1): 5,161 events compared, 0 mismatched fields, 0 latency misses.

## On 63dd183

The first run counted the frame at the return of E (event 5106) as missing.
The specification lets the output stay idle to the next whole frame when E
moves back, and the testbench now allows a frame around the return to be
lost (a5b3220). With that testbench the same design passes.

```
START output checked from event 453 at 182838176 ps
LATENCY offset from the expected start: 1253 to 1297 ps over 3771 events
TB PASS slip_return: 5126 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
```

## On c324ddb

The case fails on content in 4,753 events from event 500, the first event
with traffic. The testbench prints the first 40 mismatches, all of them in
event 500. That event lacks one track (stack 3, seed row 14, the stack of
lane 20), and every track ranked after it moves up one place.

```
START output checked from event 450 at 181638176 ps
MISMATCH event 500 lane 1 track 1 qpt: got 0x33 expected 0xd3
TB FAIL slip_return: 5129 events compared from 1 starts, 92475 mismatched fields in 4753 events, 0 latency misses, 0 missing, ...
```

Short runs with `--events 30` place the change in the design at 1c23a29,
the commit that holds the PLLs, the dividers and every domain in reset until
the sequencer runs, which changes the start-up timing. On c324ddb E is
latched at 146 in this case, with lanes 19 and 20 ending at 144 and 146. A
debug build showed the slot reader dropping exactly these two lanes in every
event. Their status words carry the right event number but a tag one lower
than the other lanes, so the receiver numbers their frames one event late.

The cause is in `tm_lane_align`. It adds one to the event count taken at the
frame's first word whenever the frame did not start in slot 0
(`slot_first != 6'd0`). The end at the pins stays in the start period as long
as `slot_first` + `SLOT_SKEW` does not wrap (`slot_first` 1 to 4 with a
`SLOT_SKEW` of 35), which are the positions from about 144 to 159. The
specification numbers a frame by the slot period in which it ended (Lane
receiver, Frame end and event number), so that term must be `slot_wraps`.
With this one change in the debug build of c324ddb, whose other additions
only print, the 30-event run has
no mismatch and the full run passes. E lay at 136 on 63dd183 and at
126 in late_lane, below that range, so those runs could not show the fault.
Commit 1aebdf2 makes the same change in `tm_lane_align`, found through the
reg_access_reset case, and the case passes on 9f4e8c0 (465 s run).

```
TB PASS slip_return: 5129 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
```

Before the change, the slot reader saw this in the debug build.

```
DBGM lev=218 src=11 win=11 al=11 ev19=218 ev20=218 tag19=15 tag20=15 held=1 tagnext=16
DBGS ev=218 tag=16 drop=00180000
```

| Design | Testbench | Events | Mismatched fields | Missing | Result |
|---|---|---|---|---|---|
| 63dd183 | before a5b3220 | 5,126 | 0 | 1 (event 5106) | fail |
| 63dd183 | c324ddb | 5,126 | 0 | 0 | pass |
| c324ddb | c324ddb | 5,129 | 92,475 in 4,753 events | 0 | fail |
| bfb7de7, 505cf62, f6534ec | c324ddb, 30 events | 78 | 0 | 0 | content good |
| 1c23a29, c324ddb | c324ddb, 30 events | 80 | 367 in 24 events | 0 | content bad |
| c324ddb with `slot_wraps`, build folder | c324ddb, 30 events | 80 | 0 | 0 | content good |
| c324ddb with `slot_wraps`, build folder | c324ddb | 5,129 | 0 | 0 | pass |
| 9f4e8c0, with 1aebdf2 | 9f4e8c0 | 5,129 | 0 | 0 | pass |

The short runs end before the step, so they also fail on the missing
latency-step flag, and only their content is used here. The latency and the
latency-step flag are not compared while the lane realigns, for 450 frames
after each edge, nor in a window of 450 frames at the return. The
latency-step flag of the frame before the return is not checked. Only seed 1
was run.
