# Relock and reset cases on four seeds

Until now every top-level case ran on seed 1 only, so the relock cases saw
only the divider phases and lane phases that seed draws. The seed of
`scripts/run_tb.py --seed N` draws the event contents, every lane's phase,
skew and drift, the reference and oscillator phases, the reference return
and forced reset times, and through `+seed` the start phases of the PLL
and CLKDIVF models at every lock. We ran the seven relock and reset cases
on seeds 1 to 4 with `make tb-seeds`, which runs
`python3 scripts/run_tb.py --case CASE --seed SEED` for every pair, four
side by side. The 28 runs took 11 minutes of wall time in Verilator 5.046,
each run 33 to 71 s after its build.

The design is the RTL of b3bf8a5. The testbench is that of b3bf8a5 with a
monitor that prints the divider phases in use when the sequencer releases
the right lane domain (`PHASE` lines), which judges nothing. The runs used
a copy of that tree so that later testbench edits could not reach them.

## Results

All 28 runs pass. Every compared event had every track word, header field
and CRC equal to the model, and its first output bit within one bit period
after E + 400. No frame was missing, every reply was as expected, and the
summary spacing monitor found no capture under 16.7 ns.

| Case | Seed | Verdict | Events compared | Starts | Replies | Latency offset (ps) | Smallest spacing (ns) | Accepted divider phases (right/left, tries) |
|---|---|---|---|---|---|---|---|---|
| `relock_left` | 1 | pass | 528 | 4 | 0 of 0 | 1146 to 1178 | 21.7 | 0/1 (1), 1/0 (1), 0/1 (3), 0/1 (4) |
| `relock_left` | 2 | pass | 545 | 4 | 0 of 0 | 1388 to 1402 | 21.7 | 1/0 (3), 0/1 (1), 1/0 (1), 0/1 (2) |
| `relock_left` | 3 | pass | 566 | 4 | 0 of 0 | 1044 to 1183 | 21.7 | 1/0 (1), 1/0 (1), 0/1 (1), 1/0 (1) |
| `relock_left` | 4 | pass | 489 | 4 | 0 of 0 | 1688 to 1730 | 21.7 | 0/1 (1), 1/0 (4), 1/0 (2), 0/1 (7) |
| `relock_right` | 1 | pass | 528 | 4 | 0 of 0 | 1400 to 1485 | 21.7 | 0/1 (1), 1/0 (1), 0/1 (3), 0/1 (4) |
| `relock_right` | 2 | pass | 547 | 4 | 0 of 0 | 1263 to 1324 | 21.7 | 1/0 (3), 0/1 (1), 1/0 (1), 0/1 (2) |
| `relock_right` | 3 | pass | 568 | 4 | 0 of 0 | 1572 to 1696 | 21.7 | 1/0 (1), 1/0 (1), 0/1 (1), 1/0 (1) |
| `relock_right` | 4 | pass | 490 | 4 | 0 of 0 | 1752 to 1821 | 21.7 | 0/1 (1), 1/0 (4), 1/0 (2), 0/1 (7) |
| `reset_core` | 1 | pass | 605 | 2 | 10 of 10 | 1420 to 1441 | 30.0 | 0/1 (1) |
| `reset_core` | 2 | pass | 594 | 2 | 10 of 10 | 1296 to 1473 | 25.0 | 1/0 (3) |
| `reset_core` | 3 | pass | 605 | 2 | 10 of 10 | 1678 to 1858 | 30.0 | 1/0 (1) |
| `reset_core` | 4 | pass | 605 | 2 | 10 of 10 | 1579 to 1586 | 25.0 | 0/1 (1) |
| `reset_lane_left` | 1 | pass | 605 | 2 | 9 of 9 | 1221 to 1274 | 25.0 | 0/1 (1) |
| `reset_lane_left` | 2 | pass | 594 | 2 | 9 of 9 | 1639 to 1655 | 30.0 | 1/0 (3) |
| `reset_lane_left` | 3 | pass | 605 | 2 | 9 of 9 | 991 to 1191 | 25.0 | 1/0 (1) |
| `reset_lane_left` | 4 | pass | 605 | 2 | 9 of 9 | 1636 to 1639 | 25.0 | 0/1 (1) |
| `reset_lane_right` | 1 | pass | 437 | 2 | 10 of 10 | 862 to 936 | 25.0 | 0/1 (1), 0/1 (1) |
| `reset_lane_right` | 2 | pass | 426 | 2 | 10 of 10 | 594 to 745 | 30.0 | 1/0 (3), 1/0 (3) |
| `reset_lane_right` | 3 | pass | 438 | 2 | 10 of 10 | 1738 to 1836 | 25.0 | 1/0 (1), 1/0 (1) |
| `reset_lane_right` | 4 | pass | 438 | 2 | 10 of 10 | 857 to 995 | 30.0 | 0/1 (1), 0/1 (1) |
| `reset_system` | 1 | pass | 605 | 2 | 1 of 1 | 759 to 769 | 30.0 | 0/1 (1) |
| `reset_system` | 2 | pass | 593 | 2 | 1 of 1 | 1596 to 1802 | 25.0 | 1/0 (3) |
| `reset_system` | 3 | pass | 605 | 2 | 1 of 1 | 1134 to 1166 | 30.0 | 1/0 (1) |
| `reset_system` | 4 | pass | 605 | 2 | 1 of 1 | 1238 to 1246 | 30.0 | 0/1 (1) |
| `reset_rgmii` | 1 | pass | 608 | 2 | 1 of 1 | 1265 to 1365 | 25.0 | 0/1 (1) |
| `reset_rgmii` | 2 | pass | 594 | 2 | 1 of 1 | 827 to 842 | 25.0 | 1/0 (3) |
| `reset_rgmii` | 3 | pass | 608 | 2 | 1 of 1 | 1512 to 1585 | 30.0 | 1/0 (1) |
| `reset_rgmii` | 4 | pass | 605 | 2 | 1 of 1 | 1525 to 1554 | 30.0 | 0/1 (1) |

The phase column gives, for every release of the right lane domain, the
start phase of the right and left CLKDIVF models and the sequencer's try
count. The relock cases release it four times (power-up and three relocks),
the right lane reset twice, and the other cases once. The 28 runs hold 52 locks,
but only 16 of them differ, because the runs of one seed share the draws
of the power-up lock and the two relock cases share those of their
relocks. Both right divider phases were accepted, each with the left phase
opposite, with up to seven tries. A reset of the right lane domain alone
keeps the dividers, so its second line repeats the first.

```
PHASE right lane release at 751216376 ps: divider phases right 0 left 1, 7 tries, 14 restarts so far
TB PASS relock_left: 489 events compared from 4 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
```

## dbd6016

The 28 runs on dbd6016 (the slot reader's counts from side copies, the
registered scan repeat and left register reads answered a cycle later from
registers) all pass (`make tb-seeds TB_PARALLEL=4`, beside that commit's
release run). A script compared every run's event count and latency
offsets with the table of 7f12031 below, and all 28 are equal.

The four event path cases pass on seeds 1 to 4 too (seed 1 in `make
coverage`, seeds 2 to 4 by their `tb-seed-CASE@SEED` targets, four side by
side), with the judges' figures of 20f22f7: `tag_after_latch` counts lane
0 60 times on every seed and the other lanes at most twice;
`lane_enable_writes` tells all 100 writes apart, each first seen 2.12 to
6.07 events after its send; every `late_sender` lane aligned with the edge
bit set; and `return_realigned` returned E 160 to 168 events after lane 20
moved back, with the latency-step flag.


## 20f22f7

The 28 runs on 20f22f7, whose RTL is that of 50eee8f (majority expected
tag, one enable sample per event, the repeated scan without an edge and
the prompt return of E), all pass (`make tb-seeds TB_PARALLEL=3`, beside
that RTL's routing). Every run compares the same number of events with the
same latency offsets as on 7f12031 in the table below.

The four new event path cases also pass on seeds 1 to 4 (`make -j 3` of
their `tb-seed-CASE@SEED` targets, 16 runs):

- `tag_after_latch`: lane 0 is counted 60 times on every seed, and the
  other lanes only for the generator's own faults (at most 2 each).
- `lane_enable_writes`: all 100 writes are told apart in the output, each
  first seen 2.12 to 6.07 events after its send over the four seeds.
- `late_sender`: every late lane aligned with the edge bit set, and every
  pair's `frame_pos` differs by the whole-bit skew between them.
- `return_realigned`: E returned 160 to 168 events after lane 20 moved
  back, with the latency-step flag.

## e2d2d17

The 28 runs on e2d2d17, the commit of its release run, whose RTL is that of 53d4411 (`SIDE_OFFSET` taken into one left lane register before the lane adders), all pass (`make tb-seeds TB_PARALLEL=5`, beside that
run's placements). Every run compares the same number of events with the
same latency offsets as on 7f12031 in the table below, so the extra left
lane register of `SIDE_OFFSET` shows nowhere at the pins.

## a9d8532

The 28 runs on a9d8532, the commit of its release run, all pass (`make
tb-seeds TB_PARALLEL=5`, beside that run's placements, 15:27 to 15:45
UTC). Every run compares the same number of events with the same latency
offsets as on 7f12031 in the table below, so neither the finder's large
flag register nor the right lane registers' extra answer cycle shows at
the pins.

## 085c3ac

The 28 runs on 085c3ac, the RTL of the release run of 1308332, all pass
(`make tb-seeds TB_PARALLEL=5`, beside that run's placements, in under 17
minutes). Every run compares the same number of events with the same
latency offsets as on 7f12031 in the table below. 085c3ac drives the core
table write enables from one-hot access registers and gives each slot
reader lane its own copy of the event number.

## a63678a

`reset_system` and `reset_rgmii`, the cases that reset the system domain,
pass on seeds 2, 3 and 4 on a63678a (`make tb-seeds SEED_CASES="reset_system
reset_rgmii" TB_SEEDS="2 3 4"` in a clone of that commit), with the events
of 7f12031 (637, 637 and 631, and 642, 637 and 631). Seed 1 ran in the
short cases. The other five cases were not run on a63678a.

## 7f12031

The same 28 runs on 7f12031, whose lane receivers take the lane domain
reset through a register of their own, all pass. Every run compares the
same number of events with the same latency offsets as on 992f23d, so the
one lane cycle by which the aligners now leave their reset later shows
nowhere at the pins. The runs were made with `make tb-seeds TB_PARALLEL=3`
in a clone of 7f12031, beside the placement of its release run, in about
17 minutes.

| Case | Seed | Verdict | Events compared | Starts | Missing | Mismatched fields | Replies | Latency offset (ps) |
|---|---|---|---|---|---|---|---|---|
| `relock_left` | 1 | pass | 680 | 4 | 0 | 0 | 0 of 0 | 1146 to 1178 |
| `relock_left` | 2 | pass | 690 | 4 | 0 | 0 | 0 of 0 | 1388 to 1402 |
| `relock_left` | 3 | pass | 701 | 4 | 0 | 0 | 0 of 0 | 1044 to 1186 |
| `relock_left` | 4 | pass | 658 | 4 | 0 | 0 | 0 of 0 | 1688 to 1730 |
| `relock_right` | 1 | pass | 682 | 4 | 0 | 0 | 0 of 0 | 1400 to 1486 |
| `relock_right` | 2 | pass | 690 | 4 | 0 | 0 | 0 of 0 | 1263 to 1326 |
| `relock_right` | 3 | pass | 698 | 4 | 0 | 0 | 0 of 0 | 1572 to 1699 |
| `relock_right` | 4 | pass | 658 | 4 | 0 | 0 | 0 of 0 | 1752 to 1821 |
| `reset_core` | 1 | pass | 637 | 2 | 0 | 0 | 10 of 10 | 1419 to 1441 |
| `reset_core` | 2 | pass | 643 | 2 | 0 | 0 | 10 of 10 | 1296 to 1485 |
| `reset_core` | 3 | pass | 638 | 2 | 0 | 0 | 10 of 10 | 1669 to 1858 |
| `reset_core` | 4 | pass | 626 | 2 | 0 | 0 | 10 of 10 | 1578 to 1586 |
| `reset_lane_left` | 1 | pass | 637 | 2 | 0 | 0 | 9 of 9 | 1219 to 1274 |
| `reset_lane_left` | 2 | pass | 637 | 2 | 0 | 0 | 9 of 9 | 1639 to 1656 |
| `reset_lane_left` | 3 | pass | 640 | 2 | 0 | 0 | 9 of 9 | 981 to 1191 |
| `reset_lane_left` | 4 | pass | 628 | 2 | 0 | 0 | 9 of 9 | 1635 to 1639 |
| `reset_lane_right` | 1 | pass | 469 | 2 | 0 | 0 | 10 of 10 | 858 to 936 |
| `reset_lane_right` | 2 | pass | 476 | 2 | 0 | 0 | 10 of 10 | 594 to 755 |
| `reset_lane_right` | 3 | pass | 470 | 2 | 0 | 0 | 10 of 10 | 1733 to 1836 |
| `reset_lane_right` | 4 | pass | 463 | 2 | 0 | 0 | 10 of 10 | 857 to 999 |
| `reset_system` | 1 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 759 to 770 |
| `reset_system` | 2 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1583 to 1802 |
| `reset_system` | 3 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1132 to 1166 |
| `reset_system` | 4 | pass | 631 | 2 | 0 | 0 | 1 of 1 | 1238 to 1246 |
| `reset_rgmii` | 1 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1265 to 1370 |
| `reset_rgmii` | 2 | pass | 642 | 2 | 0 | 0 | 1 of 1 | 827 to 843 |
| `reset_rgmii` | 3 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1512 to 1588 |
| `reset_rgmii` | 4 | pass | 631 | 2 | 0 | 0 | 1 of 1 | 1525 to 1555 |

## 992f23d

The same 28 runs on 992f23d, which adds the sequencer change of ec5d1ac
(the PLLs lock during the monitor's last three windows, 128 ns restart
steps) and the core register read change, all pass, seed 4 among them.
Every case on seed 4 still needs five tries at power-up, and the first
output now comes at event 424 to 428 (171.2 to 172.8 us), against 508 to
511 on 2c73350. On seeds 1 to 3 it comes at event 411 to 418 (166.0 to
168.8 us). The relocks of seed 4 with eight tries pass as before. The runs
were made with `make tb-seeds TB_PARALLEL=2` in a clone of 992f23d, beside
the release run's routing.

| Case | Seed | Verdict | Events compared | Starts | Missing | Mismatched fields | Replies | Latency offset (ps) | Smallest spacing (ns) | Accepted divider phases (right/left, tries) | First output event (ps) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `relock_left` | 1 | pass | 680 | 4 | 0 | 0 | 0 of 0 | 1146 to 1178 | 21.7 | 1/0 (2), 1/1 (1), 0/0 (1), 0/1 (5) | 418 (168837169) |
| `relock_left` | 2 | pass | 690 | 4 | 0 | 0 | 0 of 0 | 1388 to 1402 | 21.7 | 0/0 (1), 1/1 (1), 0/1 (2), 0/1 (3) | 418 (168831672) |
| `relock_left` | 3 | pass | 701 | 4 | 0 | 0 | 0 of 0 | 1044 to 1186 | 21.7 | 1/0 (2), 1/0 (2), 1/1 (1), 0/0 (1) | 417 (168426988) |
| `relock_left` | 4 | pass | 658 | 4 | 0 | 0 | 0 of 0 | 1688 to 1730 | 21.7 | 1/0 (5), 0/0 (1), 0/1 (8), 1/0 (2) | 428 (172845060) |
| `relock_right` | 1 | pass | 682 | 4 | 0 | 0 | 0 of 0 | 1400 to 1486 | 21.7 | 1/0 (2), 1/1 (1), 0/0 (1), 0/1 (5) | 418 (168826141) |
| `relock_right` | 2 | pass | 690 | 4 | 0 | 0 | 0 of 0 | 1263 to 1326 | 21.7 | 0/0 (1), 1/1 (1), 0/1 (2), 0/1 (3) | 418 (168832438) |
| `relock_right` | 3 | pass | 698 | 4 | 0 | 0 | 0 of 0 | 1572 to 1699 | 21.7 | 1/0 (2), 1/0 (2), 1/1 (1), 0/0 (1) | 418 (168847177) |
| `relock_right` | 4 | pass | 658 | 4 | 0 | 0 | 0 of 0 | 1752 to 1821 | 21.7 | 1/0 (5), 0/0 (1), 0/1 (8), 1/0 (2) | 428 (172833660) |
| `reset_core` | 1 | pass | 637 | 2 | 0 | 0 | 10 of 10 | 1419 to 1441 | 25.0 | 1/0 (2) | 418 (168830445) |
| `reset_core` | 2 | pass | 643 | 2 | 0 | 0 | 10 of 10 | 1296 to 1485 | 30.0 | 0/0 (1) | 411 (166041739) |
| `reset_core` | 3 | pass | 638 | 2 | 0 | 0 | 10 of 10 | 1669 to 1858 | 25.0 | 1/0 (2) | 417 (168442601) |
| `reset_core` | 4 | pass | 626 | 2 | 0 | 0 | 10 of 10 | 1578 to 1586 | 30.0 | 1/0 (5) | 428 (172842913) |
| `reset_lane_left` | 1 | pass | 637 | 2 | 0 | 0 | 9 of 9 | 1219 to 1274 | 25.0 | 1/0 (2) | 418 (168837211) |
| `reset_lane_left` | 2 | pass | 637 | 2 | 0 | 0 | 9 of 9 | 1639 to 1656 | 30.0 | 0/0 (1) | 418 (168837673) |
| `reset_lane_left` | 3 | pass | 640 | 2 | 0 | 0 | 9 of 9 | 981 to 1191 | 30.0 | 1/0 (2) | 415 (167636981) |
| `reset_lane_left` | 4 | pass | 628 | 2 | 0 | 0 | 9 of 9 | 1635 to 1639 | 30.0 | 1/0 (5) | 427 (172442822) |
| `reset_lane_right` | 1 | pass | 469 | 2 | 0 | 0 | 10 of 10 | 858 to 936 | 30.0 | 1/0 (2), 1/0 (2) | 418 (168827081) |
| `reset_lane_right` | 2 | pass | 476 | 2 | 0 | 0 | 10 of 10 | 594 to 755 | 25.0 | 0/0 (1), 0/0 (1) | 413 (166842896) |
| `reset_lane_right` | 3 | pass | 470 | 2 | 0 | 0 | 10 of 10 | 1733 to 1836 | 30.0 | 1/0 (2), 1/0 (2) | 418 (168831822) |
| `reset_lane_right` | 4 | pass | 463 | 2 | 0 | 0 | 10 of 10 | 857 to 999 | 25.0 | 1/0 (5), 1/0 (5) | 426 (172042489) |
| `reset_system` | 1 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 759 to 770 | 25.0 | 1/0 (2) | 418 (168828527) |
| `reset_system` | 2 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1583 to 1802 | 25.0 | 0/0 (1) | 418 (168832531) |
| `reset_system` | 3 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1132 to 1166 | 25.0 | 1/0 (2) | 418 (168838158) |
| `reset_system` | 4 | pass | 631 | 2 | 0 | 0 | 1 of 1 | 1238 to 1246 | 30.0 | 1/0 (5) | 424 (171231865) |
| `reset_rgmii` | 1 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1265 to 1370 | 30.0 | 1/0 (2) | 418 (168834541) |
| `reset_rgmii` | 2 | pass | 642 | 2 | 0 | 0 | 1 of 1 | 827 to 843 | 30.0 | 0/0 (1) | 413 (166840760) |
| `reset_rgmii` | 3 | pass | 637 | 2 | 0 | 0 | 1 of 1 | 1512 to 1588 | 30.0 | 1/0 (2) | 418 (168841559) |
| `reset_rgmii` | 4 | pass | 631 | 2 | 0 | 0 | 1 of 1 | 1525 to 1555 | 25.0 | 1/0 (5) | 424 (171245820) |

## 2c73350

The same 28 runs were made on 2c73350 with `make tb-seeds TB_PARALLEL=2`,
beside a place-and-route run. Seeds 1 to 3 pass in every case. Every case
fails on seed 4, and always at the power-up lock. The left divider came up
in the rejected phase four times, so the sequencer needed five phase check
tries, the right lanes were released at about 135.2 us, and the output
started at events 508 to 511 (about 205 us), past the cases' start-up
limit of 500 frames (200 us). Events 500 to 507 or 508 are missing. In
`reset_core`, `reset_lane_left` and `reset_lane_right` the first output
frame, event 508, also drops lane 0, which had not aligned yet (9
mismatched fields in that one event). The relocks of seed 4, with one to
eight tries, all pass, and so does the fourth lock of seed 1 with five
tries, because a relock takes about 20 to 30 us less than the power-up
lock (166.0 to 177.2 us in the `relock_left` run of the specification's
"Relock time", against 194.8 us for `reset_system` on seed 1 here).
The cost of a try and the limit it sets are derived in the specification
("Relock time"). The draws differ from those of b3bf8a5, where seed 4 took
one try at power-up.

| Case | Seed | Verdict | Events compared | Starts | Missing | Mismatched fields | Replies | Latency offset (ps) | Smallest spacing (ns) | Accepted divider phases (right/left, tries) |
|---|---|---|---|---|---|---|---|---|---|---|
| `relock_left` | 1 | pass | 415 | 4 | 0 | 0 | 0 of 0 | 1147 to 1178 | 21.7 | 1/0 (2), 1/1 (1), 0/0 (1), 0/1 (5) |
| `relock_left` | 2 | pass | 417 | 4 | 0 | 0 | 0 of 0 | 1388 to 1402 | 21.7 | 0/0 (1), 1/1 (1), 0/1 (2), 0/1 (3) |
| `relock_left` | 3 | pass | 429 | 4 | 0 | 0 | 0 of 0 | 1044 to 1181 | 21.7 | 1/0 (2), 1/0 (2), 1/1 (1), 0/0 (1) |
| `relock_left` | 4 | fail | 353 | 3 | 5 | 0 | 0 of 0 | 1700 to 1730 | 21.7 | 1/0 (5), 0/0 (1), 0/1 (8), 1/0 (2) |
| `relock_right` | 1 | pass | 406 | 4 | 0 | 0 | 0 of 0 | 1400 to 1483 | 21.7 | 1/0 (2), 1/1 (1), 0/0 (1), 0/1 (5) |
| `relock_right` | 2 | pass | 418 | 4 | 0 | 0 | 0 of 0 | 1263 to 1323 | 21.7 | 0/0 (1), 1/1 (1), 0/1 (2), 0/1 (3) |
| `relock_right` | 3 | pass | 432 | 4 | 0 | 0 | 0 of 0 | 1572 to 1694 | 21.7 | 1/0 (2), 1/0 (2), 1/1 (1), 0/0 (1) |
| `relock_right` | 4 | fail | 357 | 3 | 5 | 0 | 0 of 0 | 1771 to 1821 | 21.7 | 1/0 (5), 0/0 (1), 0/1 (8), 1/0 (2) |
| `reset_core` | 1 | pass | 568 | 2 | 0 | 0 | 10 of 10 | 1422 to 1441 | 25.0 | 1/0 (2) |
| `reset_core` | 2 | pass | 576 | 2 | 0 | 0 | 10 of 10 | 1296 to 1468 | 30.0 | 0/0 (1) |
| `reset_core` | 3 | pass | 571 | 2 | 0 | 0 | 10 of 10 | 1686 to 1858 | 30.0 | 1/0 (2) |
| `reset_core` | 4 | fail | 547 | 2 | 8 | 9 | 10 of 10 | 1579 to 1586 | 25.0 | 1/0 (5) |
| `reset_lane_left` | 1 | pass | 572 | 2 | 0 | 0 | 9 of 9 | 1224 to 1274 | 25.0 | 1/0 (2) |
| `reset_lane_left` | 2 | pass | 573 | 2 | 0 | 0 | 9 of 9 | 1639 to 1655 | 30.0 | 0/0 (1) |
| `reset_lane_left` | 3 | pass | 572 | 2 | 0 | 0 | 9 of 9 | 1001 to 1191 | 30.0 | 1/0 (2) |
| `reset_lane_left` | 4 | fail | 547 | 2 | 8 | 9 | 9 of 9 | 1636 to 1639 | 25.0 | 1/0 (5) |
| `reset_lane_right` | 1 | pass | 405 | 2 | 0 | 0 | 10 of 10 | 865 to 936 | 25.0 | 1/0 (2), 1/0 (2) |
| `reset_lane_right` | 2 | pass | 406 | 2 | 0 | 0 | 10 of 10 | 594 to 740 | 30.0 | 0/0 (1), 0/0 (1) |
| `reset_lane_right` | 3 | pass | 404 | 2 | 0 | 0 | 10 of 10 | 1742 to 1836 | 25.0 | 1/0 (2), 1/0 (2) |
| `reset_lane_right` | 4 | fail | 380 | 2 | 8 | 9 | 10 of 10 | 857 to 983 | 30.0 | 1/0 (5), 1/0 (5) |
| `reset_system` | 1 | pass | 572 | 2 | 0 | 0 | 1 of 1 | 759 to 769 | 30.0 | 1/0 (2) |
| `reset_system` | 2 | pass | 573 | 2 | 0 | 0 | 1 of 1 | 1602 to 1802 | 25.0 | 0/0 (1) |
| `reset_system` | 3 | pass | 568 | 2 | 0 | 0 | 1 of 1 | 1135 to 1166 | 25.0 | 1/0 (2) |
| `reset_system` | 4 | fail | 546 | 1 | 9 | 0 | 1 of 1 | 1240 to 1246 | 25.0 | 1/0 (5) |
| `reset_rgmii` | 1 | pass | 567 | 2 | 0 | 0 | 1 of 1 | 1265 to 1360 | 30.0 | 1/0 (2) |
| `reset_rgmii` | 2 | pass | 573 | 2 | 0 | 0 | 1 of 1 | 827 to 841 | 30.0 | 0/0 (1) |
| `reset_rgmii` | 3 | pass | 571 | 2 | 0 | 0 | 1 of 1 | 1512 to 1581 | 30.0 | 1/0 (2) |
| `reset_rgmii` | 4 | fail | 546 | 1 | 9 | 0 | 1 of 1 | 1525 to 1547 | 25.0 | 1/0 (5) |

## Not covered

- The other 14 short cases and `drift` were not run on seeds 2 to 4, on
  b3bf8a5 or on 2c73350. `latency_step` ran on seeds 1 to 4 on 2c73350.
- The phase monitor shows the draws in use at the release, not the skip
  values that the sequencer measured, and the rejected tries are only
  counted.
- Sixteen distinct locks do not meet every combination of divider phases,
  release times and lane phases.

`make tb-seeds` repeats the runs. `TB_SEEDS`, `SEED_CASES` and
`TB_PARALLEL` change the seeds, the cases and the runs side by side.
