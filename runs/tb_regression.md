# Top-level regression

## dbd6016

The 27 short cases pass on dbd6016 (the slot reader's counts from side
copies, the registered scan repeat and left register reads answered a
cycle later from registers) by `make coverage JOBS=4` (Verilator 5.046,
seed 1, beside the placements of that commit's release run). Every case
compares the same number of events with the same reply counts as on
20f22f7, with no mismatched field, latency miss, missing frame, decode
error or unknown output: among them `tag_after_latch` 213 events,
`lane_enable_writes` 192 with 102 of 102 replies, `late_sender` 413,
`return_realigned` 1,184, `slip_return` 5,161 and `smoke` 106. Line
coverage is 2,936 of 3,078 RTL lines (95.4%).


## 20f22f7

The 27 short cases pass on 20f22f7, whose RTL is that of 50eee8f (majority
expected tag, one enable sample per event, a repeated scan without a bit
edge, and E following the latest end once every `END_ENABLE` lane is
aligned), by `make coverage JOBS=6` (Verilator 5.046, seed 1, beside the
placements of that RTL's release run). The 23 cases that ran before compare
the same number of events, with the same reply counts, as on e2d2d17, with
no mismatched field, latency miss, missing frame, decode error or unknown
output. `slip_return` now keeps lane 5 silent, so its return still waits
`RETURN_FRAMES`, and it compares 5,161 events as before. Line coverage is
2,925 of 3,067 RTL lines (95.4%).

| New case | Verdict | Events compared | Replies |
|---|---|---|---|
| `tag_after_latch` | pass | 213 | 2 of 2 |
| `lane_enable_writes` | pass | 192 | 102 of 102 |
| `late_sender` | pass | 413 | 1 of 1 |
| `return_realigned` | pass | 1,184 | 0 of 0 |

On the RTL of b0aa7dd (`--rev b0aa7dd`, the testbench of this commit) all
four fail: the expected tag followed lane 0 and every other lane's
`DROP_COUNT` rose by 130 (`tag_after_latch`), two events carried the
lane-dropped flag with lane 8's `DROP_COUNT` up by 2 (`lane_enable_writes`),
lanes 27 and 21 aligned at tap 64 without an edge with `frame_pos` one low
and every output 767 ps early (`late_sender`), and E stayed 14 bits late to
the end of the run (`return_realigned`).

## e2d2d17

The 23 short cases pass on e2d2d17, the commit of its release run, whose RTL is that of 53d4411 (`SIDE_OFFSET` taken into one left lane register before the lane adders), by `TB_JOBS=4 make coverage JOBS=5`
(Verilator 5.046, seed 1, beside that run's placements). Every case
compares the same number of events, with the same reply counts, as on
7f12031 in the table below, with no mismatched field, latency miss, missing
frame, decode error or unknown output. Line coverage is 2,891 of 3,038 RTL
lines (95.2%).

## a9d8532

The 23 short cases pass on a9d8532, whose finder registers each residual
square's large flag beside its multiplier and whose right lane registers
answer a request one cycle later from a registered decode, by `TB_JOBS=4
make coverage JOBS=5` (Verilator 5.046, seed 1). Every case compares the
same number of events, with the same reply counts, as on 7f12031, with no
mismatched field, latency miss, missing frame, decode error or unknown
output. Line coverage is 2,889 of 3,036 RTL lines (95.2%).

## 085c3ac

The 23 short cases pass on 085c3ac, whose core registers drive the table
write enables from one-hot access registers and whose slot reader lanes
check the event number against copies of their own, by `TB_JOBS=4 make
coverage JOBS=6` (Verilator 5.046, seed 1). Every case compares the same
number of events as on 7f12031, and line coverage is 2,879 of 3,026 RTL
lines (95.1%). 1308332, the commit of the release run, changes only the
floorplan.

## a63678a

The 23 short cases pass on a63678a, which gives the system unit its own
reset copy, by `make coverage JOBS=4` in a clone of that commit (Verilator
5.046, seed 1). Every case compares the same number of events as on
7f12031, and line coverage is 2,875 of 3,024 RTL lines (95.1%).

## 7f12031

The 23 short cases were run on 7f12031, whose lane receivers take the lane
domain reset through a register of their own, by `make coverage JOBS=3` in
a clone of that commit (Verilator 5.046, seed 1). Every case passed, and
every case compared the same number of events as on 992f23d. Line coverage
is 2,870 of 3,019 RTL lines (95.1%). `latency_step` passes on seed 4 (5,675
events compared, every step flagged).

| Case | Verdict | Events compared | Mismatched fields | Latency misses | Missing frames | Replies |
|---|---|---|---|---|---|---|
| `boundary_chains` | pass | 98 | 0 | 0 | 0 | 0 of 0 |
| `config_write` | pass | 116 | 0 | 0 | 0 | 8 of 8 |
| `dead_lane` | pass | 276 | 0 | 0 | 0 | 0 of 0 |
| `lane_faults` | pass | 115 | 0 | 0 | 0 | 0 of 0 |
| `late_lane` | pass | 734 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_empty` | pass | 130 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_full` | pass | 130 | 0 | 0 | 0 | 0 of 0 |
| `reg_access_reset` | pass | 286 | 0 | 0 | 0 | 11 of 11 |
| `relock_left` | pass | 680 | 0 | 0 | 0 | 0 of 0 |
| `relock_right` | pass | 682 | 0 | 0 | 0 | 0 of 0 |
| `reset_core` | pass | 637 | 0 | 0 | 0 | 10 of 10 |
| `reset_lane_left` | pass | 637 | 0 | 0 | 0 | 9 of 9 |
| `reset_lane_right` | pass | 469 | 0 | 0 | 0 | 10 of 10 |
| `reset_rgmii` | pass | 637 | 0 | 0 | 0 | 1 of 1 |
| `reset_system` | pass | 637 | 0 | 0 | 0 | 1 of 1 |
| `rgmii_fifo_reset` | pass | 323 | 0 | 0 | 0 | 3 of 3 |
| `slip_return` | pass | 5161 | 0 | 0 | 0 | 0 of 0 |
| `smoke` | pass | 106 | 0 | 0 | 0 | 1 of 1 |
| `sort_ties` | pass | 98 | 0 | 0 | 0 | 0 of 0 |
| `spy_freeze` | pass | 502 | 0 | 0 | 0 | 7 of 7 |
| `stale_slot` | pass | 272 | 0 | 0 | 0 | 2 of 2 |
| `stopped_lane` | pass | 592 | 0 | 0 | 0 | 0 of 0 |
| `table_write` | pass | 382 | 0 | 0 | 0 | 3 of 3 |

## 992f23d

The 23 short cases were run on 992f23d, which adds the sequencer change of
ec5d1ac and the core register read change to 2c73350, by `make coverage
JOBS=2` in a clone of that commit (Verilator 5.046, seed 1). Every case
passed. The output now starts about 26 us earlier after power-up and
after each relock, so the cases compare more events than on 2c73350
(`smoke` 106 against 41, `relock_left` 680 against 415). Line coverage is 2,866
of 3,017 RTL lines (95.0%).

`latency_step` on seed 4, which failed at start-up on 2c73350, passes on
992f23d: the output starts at event 424 (171.2 us), 5,675 events are
compared, and every step is flagged.

| Case | Verdict | Events compared | Mismatched fields | Latency misses | Missing frames | Replies |
|---|---|---|---|---|---|---|
| `boundary_chains` | pass | 98 | 0 | 0 | 0 | 0 of 0 |
| `config_write` | pass | 116 | 0 | 0 | 0 | 8 of 8 |
| `dead_lane` | pass | 276 | 0 | 0 | 0 | 0 of 0 |
| `lane_faults` | pass | 115 | 0 | 0 | 0 | 0 of 0 |
| `late_lane` | pass | 734 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_empty` | pass | 130 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_full` | pass | 130 | 0 | 0 | 0 | 0 of 0 |
| `reg_access_reset` | pass | 286 | 0 | 0 | 0 | 11 of 11 |
| `relock_left` | pass | 680 | 0 | 0 | 0 | 0 of 0 |
| `relock_right` | pass | 682 | 0 | 0 | 0 | 0 of 0 |
| `reset_core` | pass | 637 | 0 | 0 | 0 | 10 of 10 |
| `reset_lane_left` | pass | 637 | 0 | 0 | 0 | 9 of 9 |
| `reset_lane_right` | pass | 469 | 0 | 0 | 0 | 10 of 10 |
| `reset_rgmii` | pass | 637 | 0 | 0 | 0 | 1 of 1 |
| `reset_system` | pass | 637 | 0 | 0 | 0 | 1 of 1 |
| `rgmii_fifo_reset` | pass | 323 | 0 | 0 | 0 | 3 of 3 |
| `slip_return` | pass | 5,161 | 0 | 0 | 0 | 0 of 0 |
| `smoke` | pass | 106 | 0 | 0 | 0 | 1 of 1 |
| `sort_ties` | pass | 98 | 0 | 0 | 0 | 0 of 0 |
| `spy_freeze` | pass | 502 | 0 | 0 | 0 | 7 of 7 |
| `stale_slot` | pass | 272 | 0 | 0 | 0 | 2 of 2 |
| `stopped_lane` | pass | 592 | 0 | 0 | 0 | 0 of 0 |
| `table_write` | pass | 382 | 0 | 0 | 0 | 3 of 3 |

## 2c73350

The 23 short cases were run on 2c73350, the commit of the release run that
follows 28bde2e, by `make coverage JOBS=2` (Verilator 5.046, seed 1), and
every case passed. Line coverage over them is 2,857 of 3,007 RTL lines
(95.0%, target 90%, `runs/tb_coverage.md`).

| Case | Verdict | Events compared | Mismatched fields | Latency misses | Missing frames | Replies |
|---|---|---|---|---|---|---|
| `boundary_chains` | pass | 29 | 0 | 0 | 0 | 0 of 0 |
| `config_write` | pass | 50 | 0 | 0 | 0 | 8 of 8 |
| `dead_lane` | pass | 207 | 0 | 0 | 0 | 0 of 0 |
| `lane_faults` | pass | 50 | 0 | 0 | 0 | 0 of 0 |
| `late_lane` | pass | 665 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_empty` | pass | 61 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_full` | pass | 62 | 0 | 0 | 0 | 0 of 0 |
| `reg_access_reset` | pass | 153 | 0 | 0 | 0 | 11 of 11 |
| `relock_left` | pass | 415 | 0 | 0 | 0 | 0 of 0 |
| `relock_right` | pass | 406 | 0 | 0 | 0 | 0 of 0 |
| `reset_core` | pass | 568 | 0 | 0 | 0 | 10 of 10 |
| `reset_lane_left` | pass | 572 | 0 | 0 | 0 | 9 of 9 |
| `reset_lane_right` | pass | 405 | 0 | 0 | 0 | 10 of 10 |
| `reset_rgmii` | pass | 567 | 0 | 0 | 0 | 1 of 1 |
| `reset_system` | pass | 572 | 0 | 0 | 0 | 1 of 1 |
| `rgmii_fifo_reset` | pass | 256 | 0 | 0 | 0 | 3 of 3 |
| `slip_return` | pass | 5,095 | 0 | 0 | 0 | 0 of 0 |
| `smoke` | pass | 41 | 0 | 0 | 0 | 1 of 1 |
| `sort_ties` | pass | 32 | 0 | 0 | 0 | 0 of 0 |
| `spy_freeze` | pass | 432 | 0 | 0 | 0 | 7 of 7 |
| `stale_slot` | pass | 206 | 0 | 0 | 0 | 2 of 2 |
| `stopped_lane` | pass | 527 | 0 | 0 | 0 | 0 of 0 |
| `table_write` | pass | 315 | 0 | 0 | 0 | 3 of 3 |

`latency_step` was run on seeds 1 to 4 with `python3 scripts/run_tb.py
--case latency_step --seed N`. Seeds 1 to 3 pass (5,615, 5,617 and 5,615
events, every step flagged). Seed 4 fails at start-up as on 2dfe083: the
sequencer needs five phase check tries, the output starts at event 511
(206.0 us), and events 500 to 507 are missing. Every step after that is
flagged and no field mismatches. The seven relock and reset cases on
seeds 1 to 4 are in `runs/tb_seeds.md`; on seed 4 all seven fail at the
same start-up.

`drift` (27,613 events, `runs/tb_drift.md`), `full_rate` (10,017 events,
`runs/tb_full_rate.md`) and the netlist smoke case (`make netlist-smoke`,
40 events, `runs/tb_netlist_smoke.md`) pass on 2c73350.

## After 28bde2e

Cases run on later commits with `python3 scripts/run_tb.py --case NAME
--seed N` (Verilator 5.046), each on the RTL of the commit named:

| Case | Seed | Commit | Verdict | Events compared |
|---|---|---|---|---|
| `latency_step` | 1, 2, 3 | 2dfe083 | pass | 5,615, 5,617, 5,615 |
| `latency_step` | 4 | 2dfe083 | fail, output starts at event 511 (past the start-up limit of 500), 8 missing, 0 mismatched fields | 5,588 |
| `latency_step` | 4 | 28bde2e | fail, the same 8 missing and 65 mismatched fields in events 5986 and 5987 | |
| `smoke`, `relock_left`, `slip_return` | 1 | 2dfe083 | pass | |
| `relock_right`, `late_lane`, `dead_lane`, `stale_slot`, `config_write` | 1 | 2dfe083 | pass | 406, 665, 207, 206, 50 |
| `drift` | 1 | 2dfe083 | pass, lane 13 lost 30 frames (87 allowed), its drop count up by 71 | 27,613 |
| `smoke`, `reset_core` | 1 | de45a48 | pass | 41, 568 |
| `relock_left`, `reset_system` | 1 | 4c166ea (without de45a48) | pass | 415, 572 |

## 28bde2e

The 23 short cases were run on 28bde2e by `make coverage JOBS=3`
(Verilator 5.046, seed 1), and every case passed. Line coverage over them
is 2,840 of 3,002 RTL lines (94.6%, target 90%). The MDIO change that
follows (3a5e07b) touches only `tm_mdio` and was not run at the top level.

| Case | Verdict | Events compared | Mismatched fields | Latency misses | Missing frames | Replies |
|---|---|---|---|---|---|---|
| `boundary_chains` | pass | 29 | 0 | 0 | 0 | 0 of 0 |
| `config_write` | pass | 50 | 0 | 0 | 0 | 8 of 8 |
| `dead_lane` | pass | 207 | 0 | 0 | 0 | 0 of 0 |
| `lane_faults` | pass | 50 | 0 | 0 | 0 | 0 of 0 |
| `late_lane` | pass | 665 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_empty` | pass | 61 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_full` | pass | 62 | 0 | 0 | 0 | 0 of 0 |
| `reg_access_reset` | pass | 153 | 0 | 0 | 0 | 11 of 11 |
| `relock_left` | pass | 415 | 0 | 0 | 0 | 0 of 0 |
| `relock_right` | pass | 406 | 0 | 0 | 0 | 0 of 0 |
| `reset_core` | pass | 568 | 0 | 0 | 0 | 10 of 10 |
| `reset_lane_left` | pass | 572 | 0 | 0 | 0 | 9 of 9 |
| `reset_lane_right` | pass | 405 | 0 | 0 | 0 | 10 of 10 |
| `reset_rgmii` | pass | 567 | 0 | 0 | 0 | 1 of 1 |
| `reset_system` | pass | 572 | 0 | 0 | 0 | 1 of 1 |
| `rgmii_fifo_reset` | pass | 256 | 0 | 0 | 0 | 3 of 3 |
| `slip_return` | pass | 5,095 | 0 | 0 | 0 | 0 of 0 |
| `smoke` | pass | 41 | 0 | 0 | 0 | 1 of 1 |
| `sort_ties` | pass | 32 | 0 | 0 | 0 | 0 of 0 |
| `spy_freeze` | pass | 432 | 0 | 0 | 0 | 7 of 7 |
| `stale_slot` | pass | 206 | 0 | 0 | 0 | 2 of 2 |
| `stopped_lane` | pass | 527 | 0 | 0 | 0 | 0 of 0 |
| `table_write` | pass | 315 | 0 | 0 | 0 | 3 of 3 |

The summary spacing monitor keys summaries by event number and track words
by half since cf47ffe. It was run once on a bad input: the smoke case with
the summary write of `tm_core` delayed by two core cycles (`ob_meta_we`
taken from a two-stage copy of `sort_done`, in a scratch copy of the tree).
Every frame still matched the model, and the monitor failed the case:

```
SPACING event 167 at 194796997 ps: half 1 read 8.333 ns after its summary write
SPACING 69 captures checked, minimum 8.333 ns, 69 under 16.667 ns, 0 without payload first, 2 with no write in their half, 69 of their own event
TB FAIL smoke: 37 events compared from 1 starts, 0 mismatched fields in 0 events, ...
```

The full-length case, the offset cases, the seed runs and `latency_step`
were not run on 28bde2e.

## 67c53d5

The 23 short cases were run on 67c53d5, the commit of the four-seed
release run, by `make coverage JOBS=2` in a work tree of that commit
(Verilator 5.046, seed 1), and every case passed. Since 5aad65d every RTL
case also asserts the crossing rules of `SIDE_OFFSET` and `gear_rst`, and
since 67c53d5 every relock case requires one flagged event summary per
relock.

| Case | Verdict | Events compared | Mismatched fields | Latency misses | Missing frames | Replies |
|---|---|---|---|---|---|---|
| `boundary_chains` | pass | 29 | 0 | 0 | 0 | 0 of 0 |
| `config_write` | pass | 51 | 0 | 0 | 0 | 8 of 8 |
| `dead_lane` | pass | 207 | 0 | 0 | 0 | 0 of 0 |
| `lane_faults` | pass | 50 | 0 | 0 | 0 | 0 of 0 |
| `late_lane` | pass | 665 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_empty` | pass | 61 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_full` | pass | 64 | 0 | 0 | 0 | 0 of 0 |
| `reg_access_reset` | pass | 156 | 0 | 0 | 0 | 11 of 11 |
| `relock_left` | pass | 417 | 0 | 0 | 0 | 0 of 0 |
| `relock_right` | pass | 410 | 0 | 0 | 0 | 0 of 0 |
| `reset_core` | pass | 568 | 0 | 0 | 0 | 10 of 10 |
| `reset_lane_left` | pass | 571 | 0 | 0 | 0 | 9 of 9 |
| `reset_lane_right` | pass | 405 | 0 | 0 | 0 | 10 of 10 |
| `reset_rgmii` | pass | 571 | 0 | 0 | 0 | 1 of 1 |
| `reset_system` | pass | 568 | 0 | 0 | 0 | 1 of 1 |
| `rgmii_fifo_reset` | pass | 256 | 0 | 0 | 0 | 3 of 3 |
| `slip_return` | pass | 5095 | 0 | 0 | 0 | 0 of 0 |
| `smoke` | pass | 40 | 0 | 0 | 0 | 1 of 1 |
| `sort_ties` | pass | 32 | 0 | 0 | 0 | 0 of 0 |
| `spy_freeze` | pass | 432 | 0 | 0 | 0 | 7 of 7 |
| `stale_slot` | pass | 206 | 0 | 0 | 0 | 2 of 2 |
| `stopped_lane` | pass | 526 | 0 | 0 | 0 | 0 of 0 |
| `table_write` | pass | 314 | 0 | 0 | 0 | 3 of 3 |

Fewer events are compared than on the commits below, 29 to 40 fewer for
every lock (smoke 74 to 40, boundary_chains 66 to 29), because the left
grid alignment of b9d3d49 runs at every lock and the cases keep their
lengths. The full-length case and the latency step, offset and drift runs
of the same RTL follow.

| Case | Seed | Verdict | Events compared | Mismatched fields |
|---|---|---|---|---|
| `full_rate` | 1 | pass, 18.216 spy reads per us against 18.2 | 10,016 | 0 |
| `drift` | 1 | pass, 30 lane 13 frames lost, lane 13's `DROP_COUNT` up by 71 (30 at the pins, 41 by the model) | 27,613 | 0 |
| `latency_step` | 1 | fail, wrong track words just before the 40-bit return | 5,611 | 15 in 2 events |
| `latency_step` | 2 | fail, as seed 1 | 5,617 | 76 in 1 event |
| `latency_step` | 3 | fail, as seed 1 | 5,615 | 47 in 2 events |
| `relock_left_offset_low` (3.4 ns) | 1 | pass | 510 | 0 |
| `relock_left_offset_inner_low` (5.1 ns) | 1 | pass | 411 | 0 |
| `relock_left_offset_inner_high` (7.4 ns) | 1 | pass | 442 | 0 |
| `relock_left_offset_high` (8.3 ns) | 1 | pass | 468 | 0 |
| `relock_right_offset_low` | 1 | pass | 471 | 0 |
| `relock_right_offset_high` | 1 | pass | 503 | 0 |

Every step of `latency_step` carried the flag and every frame was at
E + 400. The failing frames are those just before E returns by 40 bits,
where two events one frame apart share an output buffer half (README known
issues). On 5aad65d, before the pipelined slot checks and the alignment,
seed 3 passed and seeds 1 and 2 failed on one frame before the 40-bit
forward step or the return.

## Earlier commits

Every top-level case except `drift` was run on commit ffba965 with
`python3 scripts/run_tb.py --case NAME --rev ffba965` in Verilator 5.046,
seed 1, four cases side by side, and all 21 passed with the figures below.
They were run again in the same way on 508fb5a, which has the reduced lane
aligner, finder and merger, five cases side by side, and all 21 passed with
the same events compared and the same replies.
The same 21 cases had passed with the same figures on 1eb4788, before the
one-frame probe dwell of the lane receiver (b5e620d). Each compared event
has every track word, header field and CRC checked against the model, and
the first output bit checked at E + 400. The `drift` row gives its own run,
described below and in `runs/tb_drift.md`.

| Case | Verdict | Events compared | Mismatched fields | Latency misses | Missing frames | Replies |
|---|---|---|---|---|---|---|
| `boundary_chains` | pass | 66 | 0 | 0 | 0 | 0 of 0 |
| `dead_lane` | pass | 245 | 0 | 0 | 0 | 0 of 0 |
| `drift` | pass on ffba965 and b5e620d, 30 of 87 lane 13 frames lost | 27650 | 0 | 0 | 0 | 0 of 0 |
| `lane_faults` | pass | 82 | 0 | 0 | 0 | 0 of 0 |
| `late_lane` | pass | 703 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_empty` | pass | 98 | 0 | 0 | 0 | 0 of 0 |
| `occupancy_full` | pass | 98 | 0 | 0 | 0 | 0 of 0 |
| `reg_access_reset` | pass | 217 | 0 | 0 | 0 | 11 of 11 |
| `relock_left` | pass | 528 | 0 | 0 | 0 | 0 of 0 |
| `relock_right` | pass | 528 | 0 | 0 | 0 | 0 of 0 |
| `reset_core` | pass | 605 | 0 | 0 | 0 | 10 of 10 |
| `reset_lane_left` | pass | 605 | 0 | 0 | 0 | 9 of 9 |
| `reset_lane_right` | pass | 437 | 0 | 0 | 0 | 10 of 10 |
| `reset_rgmii` | pass | 608 | 0 | 0 | 0 | 1 of 1 |
| `reset_system` | pass | 605 | 0 | 0 | 0 | 1 of 1 |
| `rgmii_fifo_reset` | pass | 290 | 0 | 0 | 0 | 3 of 3 |
| `slip_return` | pass | 5129 | 0 | 0 | 0 | 0 of 0 |
| `smoke` | pass | 74 | 0 | 0 | 0 | 1 of 1 |
| `sort_ties` | pass | 66 | 0 | 0 | 0 | 0 of 0 |
| `spy_freeze` | pass | 470 | 0 | 0 | 0 | 7 of 7 |
| `stopped_lane` | pass | 560 | 0 | 0 | 0 | 0 of 0 |
| `table_write` | pass | 350 | 0 | 0 | 0 | 3 of 3 |

On 1221343 `reset_lane_right` missed one frame, event 508, which was on the
pins when the right lane reset arrived. The specification's Resets section
states that a right lane reset cuts the output frame on the pins, and the
case masked events only from three frames before the reset. The testbench
now lets that frame be lost exactly when the reset comes before it ends,
and the case passes (`runs/tb_reset_lane_right.md`).

`drift` takes about 40 minutes and was run on its own. On 4c7430f the
design lost lane 13 in 33 of 27,650 events at the receiver's probes, three
of the ten probe groups losing four frames. With the one-frame probe dwell
of b5e620d it lost 30, three in every group, each flagged and with the
model's tracks without lane 13, against a limit of 87 from the probe
schedule (`runs/tb_drift.md`). The same run on ffba965, beside the other
cases, gave the same verdict with 30 frames lost. It passed on 1eb4788 (33
lost) as well. On 508fb5a, with the reduced aligner, it passed
again with 27,650 events compared and 30 frames lost (latency offset 1,042
to 1,130 ps).

The verdict lines of two cases:

```
TB PASS slip_return: 5129 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
TB PASS reset_lane_right: 437 events compared from 2 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
```

## One payload copy and the group-39 summary capture (b95c94d)

The 21 short cases were run again on the RTL of b95c94d, which has the
output path's summary capture at frame group 39 and the slot reader's
single payload copy, with `python3 scripts/run_tb.py --case NAME` in
Verilator 5.046, seed 1, eight cases side by side. Every RTL case now also
runs the summary spacing monitor of `tb/top/tb_summary_spacing.v`, which
fails the case when the output path captures a summary less than two core
cycles (16.7 ns) after the core writes it, or captures a half that has no
payload written before its summary. All 21 passed, with the same events and
replies as on 508fb5a. On the RTL of 56d4415, before the capture moved, the
monitor passed `smoke` (minimum 20.0 ns) and failed `late_lane` (285 of 706
captures short, minimum 15.0 ns) and `relock_right` (297 of 543, minimum
11.7 ns), so it is seen to fail on the fault it looks for.

| Case | Verdict | Events compared | Mismatched fields | Latency misses | Missing frames | Replies | Summary captures checked | Smallest spacing (ns) |
|---|---|---|---|---|---|---|---|---|
| `boundary_chains` | pass | 66 | 0 | 0 | 0 | 0 of 0 | 69 | 30.0 |
| `dead_lane` | pass | 245 | 0 | 0 | 0 | 0 of 0 | 248 | 30.0 |
| `lane_faults` | pass | 82 | 0 | 0 | 0 | 0 of 0 | 85 | 25.0 |
| `late_lane` | pass | 703 | 0 | 0 | 0 | 0 of 0 | 707 | 25.0 |
| `occupancy_empty` | pass | 98 | 0 | 0 | 0 | 0 of 0 | 101 | 25.0 |
| `occupancy_full` | pass | 98 | 0 | 0 | 0 | 0 of 0 | 101 | 25.0 |
| `reg_access_reset` | pass | 217 | 0 | 0 | 0 | 11 of 11 | 430 | 25.0 |
| `relock_left` | pass | 528 | 0 | 0 | 0 | 0 of 0 | 544 | 21.7 |
| `relock_right` | pass | 528 | 0 | 0 | 0 | 0 of 0 | 543 | 21.7 |
| `reset_core` | pass | 605 | 0 | 0 | 0 | 10 of 10 | 713 | 30.0 |
| `reset_lane_left` | pass | 605 | 0 | 0 | 0 | 9 of 9 | 713 | 25.0 |
| `reset_lane_right` | pass | 437 | 0 | 0 | 0 | 10 of 10 | 444 | 25.0 |
| `reset_rgmii` | pass | 608 | 0 | 0 | 0 | 1 of 1 | 716 | 25.0 |
| `reset_system` | pass | 605 | 0 | 0 | 0 | 1 of 1 | 713 | 30.0 |
| `rgmii_fifo_reset` | pass | 290 | 0 | 0 | 0 | 3 of 3 | 293 | 30.0 |
| `slip_return` | pass | 5129 | 0 | 0 | 0 | 0 of 0 | 5134 | 25.0 |
| `smoke` | pass | 74 | 0 | 0 | 0 | 1 of 1 | 102 | 30.0 |
| `sort_ties` | pass | 66 | 0 | 0 | 0 | 0 of 0 | 69 | 30.0 |
| `spy_freeze` | pass | 470 | 0 | 0 | 0 | 7 of 7 | 507 | 30.0 |
| `stopped_lane` | pass | 560 | 0 | 0 | 0 | 0 of 0 | 563 | 30.0 |
| `table_write` | pass | 350 | 0 | 0 | 0 | 3 of 3 | 353 | 25.0 |

The short four-state run, `python3 scripts/run_tb.py --case smoke --sim
icarus --four-state 250 100`, passed on the same RTL with no unknown output
and the monitor's 161 captures at least 25.0 ns after their writes. `drift`
was not run on b95c94d.

## Lowest source lane by side (ed730b0)

The 21 short cases were run on ed730b0, whose slot reader picks the lowest
source lane's tag by a priority tree on each side, with `python3
scripts/run_tb.py --case NAME` in Verilator, seed 1, five cases side by
side. All 21 passed with the same events compared, replies, summary
captures and smallest spacings as on b95c94d in the table above. The four-state
run and `drift` were not run on ed730b0.

## Configuration write port (07be3df)

The 21 short cases were run again on the RTL of 07be3df, whose core
registers reach the finders and mergers through a narrow write port with
copies next to them, in the same way, six cases side by side. All 21
passed with the same figures as on b95c94d. `table_write` and
`reg_access_reset` are the cases that write registers, but none writes a
window, weight or threshold, so the copies' write path is covered only by
the tm_core unit test, which loads every word through the port.
