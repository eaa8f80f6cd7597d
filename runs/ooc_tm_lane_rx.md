# tm_lane_rx out of context

The lane receiver is a DELAYF and an IDDRX2F in front of `tm_lane_align`,
which holds all of the logic. nextpnr places DELAYF only next to a pad and
refuses it out of context:

```
ERROR: DELAYF 'delay' must be connected directly to top level input or output
```

We therefore time `tm_lane_align` alone at 133 MHz. The two primitives add
no LUTs or FFs, so its figures are the receiver's.

## Result

Commit dd0e9df, three seeds run side by side:

```
python3 scripts/ooc.py --top tm_lane_align --freq 133 --seed N --out build/ooc/tm_lane_align_sN \
    rtl/lane/tm_lane_align.v rtl/common/tm_crc16.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1 | 164.5 | 774 | 512 | 88 | 383 | 0 | 0 |
| 2 | 156.2 | 774 | 512 | 88 | 383 | 0 | 0 |
| 3 | 159.9 | 774 | 512 | 88 | 383 | 0 | 0 |

LUT4 and CCU2C are from the Yosys `stat` in `yosys.log`, the rest from the
nextpnr report. Counting a CCU2C as two LUTs, the receiver takes 688 LUTs.

## Timing

The first version found the sync pattern and fed the CRC in the same cycle
as the word selection, and judged the frame from the CRC residue:

```
Info:   clk-to-q  0.40  0.40 Source window_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.24 Source hit_pos_LUT4_Z_1_C_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  3.99 Source crc_step.data_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_1.F
ERROR: Max frequency for clock 'clk': 106.08 MHz (FAIL at 133.00 MHz)
```

We registered the selected word and the sync hit, moved the selection when
the hit is registered, and compare the computed CRC with the received field
a nibble at a time, so the frame result is one comparator deep. A later
change selects the words straight from the IDDRX2F outputs to save a lane
cycle of latency, at some cost in Fmax.

| Version | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Combinational hunt and CRC residue | 106.1 | fail | fail |
| Registered selection, nibble compare | 168.7 | 171.5 | 149.9 |
| Selection from the IDDRX2F outputs, fixed centre fallback (7bd4894) | 159.6 | 153.0 | 156.6 |
| No write in reset, two bits of scan position (84bb659) | 157.6 | 147.5 | 152.7 |
| Position set with the alignment (dd0e9df) | 164.5 | 156.2 | 159.9 |

The first row is from one full run of seed 1. Seeds 2 and 3 failed as well,
but their figures were not kept. The worst path now runs through the frame
control into the timer:

```
Info:   clk-to-q  0.40  0.40 Source framing_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.40 Source timer_TRELLIS_FF_Q_9.DI
Info: 1.65 ns logic, 4.75 ns routing
Info: Max frequency for clock 'clk': 156.15 MHz (PASS at 133.00 MHz)
```

## Budget miss

The requirements give 220 LUTs per lane, and the receiver takes 688, about
14,000 LUTs more over 30 lanes. We synthesized copies of commit 84bb659
(714 LUTs) with one feature taken out each (Yosys only, not placed) to see
where the LUTs go:

| Taken out | LUTs | Saved |
|---|---|---|
| nothing | 714 | |
| the probes | 679 | 35 |
| the three status counters | 666 | 48 |
| the step added to the 24-bit event number | 641 | 73 |
| the move to the right-side position | 686 | 28 |

No single feature holds the excess. Most of it is the control of the tap
scan, the centring, the probes and the wrap, with its tap, move and timer
registers, which every lane carries although a lane uses it only while it
aligns and once per probe interval. A control shared by the 15 lanes of a
side would leave each lane with its datapath (gearing, sync search, CRC,
fields, slot writes and event number), which we estimate at 250 to 300
LUTs. That changes the unit boundary of `tm_lane_rx` and was not done here.

Adding the event number step one bit per cycle instead of with a 24-bit
adder was tried and gave 735 LUTs, because the shift registers need a load
path, so it was dropped.

## Aligner rework

The aligner now takes 527 logic cells instead of 774, and its outputs match
the previous version cycle for cycle in the lockstep runs below. Commit
bfb7de7, three seeds side by side with the command above:

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 162.6 | 527 | 347 | 63 | 351 |
| 2 | 163.4 | 527 | 347 | 63 | 351 |
| 3 | 165.8 | 527 | 347 | 63 | 351 |

```
Info:   clk-to-q  0.40  0.40 Source hit_TRELLIS_FF_Q.Q
Info:      setup  0.29  6.15 Source timer_TRELLIS_FF_Q_1.LSR
Info: 1.76 ns logic, 4.39 ns routing
Info: Max frequency for clock 'clk': 162.60 MHz (PASS at 133.00 MHz)
```

Two things made the unit large. Yosys puts every relational operator on a
CCU2C chain, compares against constants included, and nextpnr adds about four
logic cells at the ends of every chain (774 cells against 512 LUT4 and 88
CCU2C). The control was one always block with tasks, so every register
assigned in several branches got a priority mux per branch, and the timer
and the delay counter took about 68 LUTs each. We changed the following,
one commit each:

- Compares against constants are written as logic, each tap or shift step
  uses one adder for both directions, and the probe distance comes from one
  limit on the room in the probe direction.
- The centre tap is computed when the edge is found and kept in the probe
  distance register, which the centring and the probes never use at once.
- The frame position is a 6-bit sum of the slot and a constant, taken modulo
  40, with the hunt offset and the tap half folded into the carry and the
  two low bits. It replaces the 9-bit sum, the compare with 160 and the
  decrement.
- Timer, delay counter, tap, mode, hunt, centring, probe and counter
  registers each have their own next-state terms built from shared decision
  signals.
- The counters add a step that is zero while they hold, so they need no
  enable logic.
- The slot data register is loaded field by field, so its zero fields become
  synchronous resets.
- The CRC register shifts in ones behind the compared nibbles and is loaded
  with 0xFFFF on a reset or restart, so the first word needs no initial
  value select.
- The DELAYF direction is decoded from the move direction register instead
  of being a second register with its own select.

| Commit | LUT4 | CCU2C | TRELLIS_COMB | Fmax, seeds 1 to 3 (MHz) |
|---|---|---|---|---|
| dd0e9df, before | 512 | 88 | 774 | 164.5, 156.2, 159.9 |
| c497402 | 477 | 63 | 657 | 157.8, 148.2, 159.6 |
| 312ec6c | 419 | 63 | 599 | |
| 7c3f01e | 405 | 63 | 585 | |
| 253fe76 | 378 | 63 | 558 | 154.5, 164.3, 167.0 |
| d40703c | 362 | 63 | 542 | |
| aa1a82b | 352 | 63 | 532 | 151.5, 153.0, 152.5 |
| bfb7de7 | 347 | 63 | 527 | 162.6, 163.4, 165.8 |
| b5e620d, one-frame probe dwell (run at 5e08075) | 387 | 63 | 567 | 147.4, 142.1, 144.2 |

Rows without Fmax were counted with Yosys and `nextpnr-ecp5 --pack-only`
and not placed.

Every step was compared with dd0e9df in lockstep. A copy of the unit
testbench drives both versions from the same IDDRX2F output and compares
every output in every cycle (the slot and spy data only when written). It
ran 18 cases: the four cases and three of the phases of the unit test, side
offsets of +3, +100, -5, -100, -106 and -128 with E changing every few
frames, a noise burst that ends the alignment, a lane dead for its first
120 frames, 600 ps of jitter, and 7 ns of drift with two wraps and a loss.
Every step gave no mismatch. A copy with the correction for a negative
right-side position changed was caught by three cases. Before the offsets
of -100 to -128 were added, that copy passed, because the -5 case never
wraps. The harness was run from the build folder and is not part of the
repository.

The unit still misses the 400 cells it needs, by 127. By a cone count on the Yosys
netlist of aa1a82b (478 LUTs with a CCU2C counted as two), the slot data
takes about 45, the tap and status counters 40, the timer 34, the delay
counter 34, the centre and probe distance 30, the event number and its step
49, the word selection 25, and the rest of the control and the frame
position about 220. Thirteen carry chains remain and cost about 54 cells in
feeds. Yosys splits one adder with zero fields back into one chain per
field, so the counters could not share a chain. A further cut needs the
shared alignment control described above, or a simpler scan and probe
sequence, and both change the unit as specified.

## Input end

`tm_input_end` runs in the right lane domain beside the receivers. Its first
version computed a lane's distance to E and updated the latest end in one
cycle and reached only 91 MHz on seed 1. The scan now has two more stages
and takes the reference lane from the previous scan. Commit e45924c, at
133 MHz:

```
python3 scripts/ooc.py --top tm_input_end --freq 133 --seed N --out build/ooc/tm_input_end_sN \
    rtl/lane/tm_input_end.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 170.4 | 958 | 662 | 103 | 339 |
| 2 | 153.3 | 958 | 662 | 103 | 339 |
| 3 | 161.8 | 958 | 662 | 103 | 339 |

### Cuts at unchanged outputs

With the carry map and netlist tidy step of `scripts/ooc.py`, 508fb5a packs
`tm_input_end` into 920 logic cells. Three commits bring it to 638, 30.7%
fewer, with the command above and seeds 1 to 3 side by side:

| Commit | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | Fmax, seeds 1 to 3 (MHz) |
|---|---|---|---|---|---|
| 508fb5a, before | 920 | 672 | 115 | 339 | 154.3, 148.4, 155.7 |
| 2f04ce2 | 723 | 527 | 89 | 387 | 158.0, 165.2, 163.2 |
| eb528c9 | 703 | 529 | 79 | 387 | 166.8, 175.8, 165.8 |
| 0008cd2 | 638 | 468 | 79 | 387 | 161.6, 165.1, 159.8 |

We charged the LUT4 of 508fb5a to the register each one feeds. The scan
selects took most of them: 206 for `pos_sample`, 88 for `aligned_before`,
83 for `outside`, 44 for `in_window` and 25 each for `enabled_1` and
`usable_1`. The three copies of the E shift took 27 of the 115 CCU2C. The
commits change the following:

- 2f04ce2: the scan lane is also kept as a one-hot select, and the lane's
  position, enable and aligned levels are picked by an AND-OR. Stage 4 has
  its own one-hot select for the window and outside bits. It is shifted on
  from the lane before, which holds because lanes reach stage 4 in unbroken
  runs that start at lane 0 and a reset empties every stage at once. The
  stages carry first and last lane flags instead of the lane number, and
  one shift of E serves the latch, the forward step and the return.
- eb528c9: adding or taking 160 changes only the top three bits, and the
  compares with 80 and 160 are written as logic, so none of them takes a
  carry chain. Inside and beyond share one window compare.
- 0008cd2: the scan select is empty whenever no scan runs, so each
  aligned-before, window and outside bit takes its own select bit as the
  flip-flop enable. The window and aligned-before bits need no LUT.

The 48 added flip-flops are the two 30-bit selects and the first and last
flags, less the four lane numbers.
At 0008cd2 `pos_sample` still takes 164 LUT4, about 20 a bit, which is what
an AND-OR over 30 one-hot lanes costs in LUT4. The counters (`step_count`,
`return_count`, `waited` and `below`) and the E shift hold most of the 79
CCU2C.

#### Lockstep runs

A wrapper in the build folder drives the `tm_input_end` of 508fb5a, with its
module renamed, and the new one from the same inputs, and compares all nine
outputs after every clock edge with `!==`. Every commit ran against 508fb5a
with no mismatch in:

- the unit testbench's own stimulus (2,920 cycles), which also passed its own
  checks through the wrapper
- eight random runs of 150,000 cycles, seeds 1 to 4 with `RETURN_FRAMES` of 3
  and 8. Each had 25 to 35 resets at random times, 3 to 11 jumps of the
  slot count to a random value from 0 to 63 (some of them restart a
  running scan), lanes that drop and come back at random, positions near a
  moving centre or of any 8-bit value, and random enables, timeouts,
  windows (some above 79) and side offsets. They reached 55 to 88 latches,
  117 to 1,385 steps and 23 to 46 returns each.

A planted difference, where a lane beyond the window is marked outside even
when not usable, was caught: 86 mismatches in the unit stimulus, whose own
checks still passed, and more than 73,000 in each random run with seeds 1
and 2.

Not checked: the whole device was not packed, placed or routed with this
input end.

## Not checked

- The IDDRX2F, DELAYF and the pad were not placed, and the path from the
  IDDRX2F outputs into the fabric was not timed.
- Timing in the full device was not run.
- The CRC refill relies on every frame ending or being cut by a reset or
  restart. The case where an acquisition hunt times out in the cycle that
  starts a frame is covered by the restart term but was not reached in the
  lockstep runs.

## Cost by function

We synthesized `tm_lane_rx` out of context at commit 9673b16, where the lane
RTL last changed in b5e620d, with the Yosys script of `scripts/ooc.py`:

```
yosys -p "read_verilog -Irtl/core -Irtl/common rtl/lane/tm_lane_rx.v rtl/lane/tm_lane_align.v \
    rtl/common/tm_crc16.v; synth_ecp5 -nowidelut -top tm_lane_rx -json tm_lane_rx.json; stat"
```

Besides the DELAYF and the IDDRX2F, the netlist has 389 LUT4, 63 CCU2C and
360 TRELLIS_FF, which is 515 logic cells with a CCU2C counted as two.

| Function | LUT4 | Shared LUT4 | CCU2C | FF | Logic cells | Share |
|---|---|---|---|---|---|---|
| Eye centring and edge scan | 29 | 8 | 7 | 24 | 43 | 8.3% |
| Word selection and sync hunt | 53 | 19 | 0 | 22 | 53 | 10.3% |
| CRC and field checks | 33 | 14 | 0 | 23 | 33 | 6.4% |
| Frame timestamp and event number | 39 | 0 | 24 | 113 | 87 | 16.9% |
| Slot and spy writes | 56 | 0 | 0 | 84 | 56 | 10.9% |
| Drift probes, steps and wraps | 28 | 4 | 0 | 23 | 28 | 5.4% |
| Status counters and registers | 1 | 0 | 16 | 32 | 33 | 6.4% |
| Delay stepping and timer | 102 | 51 | 13 | 27 | 128 | 24.9% |
| Frame word count | 39 | 33 | 3 | 7 | 45 | 8.7% |
| Loss of alignment and frame flags | 9 | 1 | 0 | 5 | 9 | 1.7% |
| Total | 389 | 130 | 63 | 360 | 515 | 100% |

The `src` attributes could not be used. After ABC a LUT4 carries only its
line in the Yosys techmap file, and an FF only the range of its always
block. We therefore attributed the cells by their connections in the
flattened netlist:

- Every FF is named by the register on its Q net, and every register belongs
  to one group of the table below. `header` is split by bit, with bits 15 to
  10 in the CRC and field checks, whose sync check reads them, and bits 9 to
  0 in the slot writes.
- A LUT4 or CCU2C is traced forward through the logic to the FFs, DELAYF
  pins and output ports that it feeds. When all of them are in one group, the
  cell is charged to that group.
- The other 130 LUT4 (the shared column) feed several groups. They are the
  decisions and decodes that the whole unit reads, such as `active`, `index`,
  `last_word`, `frame_good`, `moving`, `timer_zero` and `tracking`. Each is
  charged to the group whose registers it reads most, counted in register
  and input bits back to the first FFs. A tie goes to a group that keeps
  running once the lane is aligned, so that a tie never makes logic look
  shareable.
- The delay stepping and the timer serve the scan, the centring and the
  probes alike, so they have a row of their own instead of being split. The
  frame word count and the flags serve the whole data path and are also kept
  apart.

The rule decides some rows. The four sync detectors and the select of the
hit word read only the sample window and feed both the hunt and the
selected word, so they count as word selection. The decodes of the frame
word index count as frame word count, whatever they feed. The status word
has no register of its own. Apart from the three counters it is wired from
registers that are counted in other rows.

| Function | Group | Registers | Logic cells | Shared LUT4 | FF |
|---|---|---|---|---|---|
| Eye centring and edge scan | alignment mode | `mode` | 12 | 7 | 3 |
| | scan record and centring | `delay_loadn`, `centre_phase`, `have_good`, `edge_found`, `last_good`, `last_pos` | 8 | 1 | 14 |
| | centre and probe distance | `span` | 23 | 0 | 7 |
| Word selection and sync hunt | word selection | `history`, `sel`, `data` | 45 | 16 | 15 |
| | sync hunt and lock | `hit`, `pos_hunt`, `hunting`, `good_run`, `aligned` | 8 | 3 | 7 |
| CRC and field checks | | `crc`, `crc_match`, `header[15:10]` | 33 | 14 | 23 |
| Frame timestamp and event number | E synchronizer | `e_meta`, `e_valid_sync`, `e_pos_sync`, `e_valid_held`, `e_pos_held` | 9 | 0 | 27 |
| | position and event number | `slot_first`, `event_first`, `pos_side`, `right_pos`, `period_carry`, `event_step`, `end_wraps`, `event_number`, `frame_pos`, `frame_end`, `tap_half` | 78 | 0 | 86 |
| Slot and spy writes | | `payload`, `header[9:0]`, `write`, `spy_write`, `end_pending`, `buf_addr`, `buf_data` | 56 | 0 | 84 |
| Drift probes, steps and wraps | probe sequence | `probe`, `probe_down`, `lead`, `probe_fail_up`, `probe_fail_down`, `move_trail` | 21 | 3 | 17 |
| | wrap and word shift | `shift`, `shift_due`, `shift_up`, `lose_pending` | 7 | 1 | 6 |
| Status counters and registers | | `bad_frames`, `losses`, `wraps` | 33 | 0 | 32 |
| Delay stepping and timer | delay moves and tap | `move_left`, `move_phase`, `move_later`, `delay_move`, `tap` | 81 | 33 | 17 |
| | timer | `timer` | 47 | 18 | 10 |
| Frame word count | | `word_index`, `framing` | 45 | 33 | 7 |
| Loss of alignment and frame flags | | `bad_run`, `disturbed`, `aligned_frame` | 9 | 1 | 5 |

The split of the shared cells depends on how ABC cuts the logic. Synthesized
alone, `tm_lane_align` maps to 387 LUT4 with the same CCU2C and FFs, and the
same rule then moves single groups by up to 7 cells (delay moves and tap 88
against 81, frame word count 39 against 45). The figures hold to about that.

nextpnr refuses the DELAYF out of context, so we packed `tm_lane_align`
alone (`nextpnr-ecp5 --pack-only`), which gives 567 TRELLIS_COMB. The
packer puts a CCU2C at each end of the 13 carry chains (52 cells) and adds
two constant drivers. The chain ends fall on the position and event number
(16 cells), the status counters (12), the centre and probe distance (8),
the delay moves (8), the timer (4) and the frame word count (4).

The unit has grown by 40 packed cells since the rework above. Most of it
is the probe dwell of b5e620d (the move lead and the choice of the move
word), which added 37 LUT4 and 8 FFs. Each commit was synthesized and packed
as `tm_lane_align` alone:

| Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|
| ff1f5d4 | 347 | 63 | 351 | 527 |
| 1aebdf2 | 350 | 63 | 352 | 530 |
| b5e620d, unchanged at 9673b16 | 387 | 63 | 360 | 567 |

### What one side could share

The 15 lanes of a side run on one lane clock. The following functions work
only while a lane aligns, at the probe rate, or on a quasi-static input:

- eye centring and edge scan, and the sync hunt and lock, only while
  aligning (51 cells, 31 FFs)
- delay stepping and timer, while aligning and then for one probe round
  every 1,000 frames (128 cells, 27 FFs)
- drift probes, steps and wraps, at the probe rate (28 cells, 23 FFs)
- status counters, at most one count per lane and frame (33 cells, 32 FFs)
- the E synchronizer, which samples the same quasi-static E in every lane
  of a side (9 cells, 27 FFs)

Together they hold 249 of the 515 logic cells (48%) and 140 of the 360 FFs,
and 32 of the 52 chain-end cells after packing. 66 of their LUT4 are shared
cells charged by the rule above. Without them, the cells whose cones stay
inside these groups come to 183. A probe round keeps the delay busy for
about six frames (two probes of three frames), and a step adds three and a
wrap of 92 taps about five, so 15 lanes in turn need at most about 165 of
every 1,000 frames.

Alignment is the limit of a shared engine. After a relock every lane
aligns at once, and the unit tests align a lane in 154 to 202 frames. One
lane after another, 15 lanes need 2,310 to 3,030 frames, against the 2,500
frame periods of `ALIGN_TIMEOUT` after which E is latched without the late
lanes. A shared engine must therefore keep several lanes aligning at once,
for example with the hunt and the check frames at each tap left in every
lane and only the moves, the centring arithmetic and the probe timing
shared, which saves less than the 249 cells above. Otherwise the timeout
has to change.

The word selection, frame word count, CRC, position and event number, slot
writes and flags stay per lane, 266 cells (about 286 after packing). That
agrees with the estimate of 250 to 300 above and is still more than 220. A
shared engine also adds state per lane that is not counted here: the tap,
the mode or aligned bit, the word shift, and a select for the DELAYF
pulses. The position and event number work only in frame words 0 to 6, so
their adders and the compare with E (24 CCU2C and about 30 LUT4) could also
be time shared, but their operands and results are per lane and keep their
86 FFs.

### Not checked

- The netlists, the attribution script and the packed designs stayed in the
  build folder and are not part of the repository. No design with a group
  removed was synthesized to check the attribution.
- The cells were not placed and nothing was timed.
- No shared engine was written, and the alignment times above come from the
  unit tests and the specification, not from a run.

## Cuts at unchanged outputs

The aligner now packs into 491 logic cells instead of 527, and its outputs
are the same as those of d0f8fe3 in every cycle of the lockstep runs below.
Every commit was run with the command of the first section, seeds 1 to 3
side by side:

| Commit | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | Fmax, seeds 1 to 3 (MHz) |
|---|---|---|---|---|---|
| d0f8fe3, before | 527 | 377 | 73 | 360 | 137.2, 140.6, 139.9 |
| e9c067f | 513 | 371 | 69 | 360 | 142.1, 136.6, 133.3 |
| 4fa9522 | 505 | 375 | 64 | 360 | 156.4, 150.1, 133.4 |
| ec735e6 | 499 | 369 | 64 | 360 | 150.6, 154.0, 150.5 |
| 6455848 | 491 | 361 | 64 | 362 | 150.0, 145.2, 147.5 |

The commits change the following:

- e9c067f: the frame word index is cleared at the last word, so it is zero
  whenever no frame runs. A starting frame then needs no select on the
  index, and the decodes of words 1 to 39 need no active term. The index
  counts in two 3-bit halves, which stay off the carry chain.
- 4fa9522: the compare of the end position with E is written as logic
  instead of a carry chain. The side offset is added as a 9-bit unsigned
  sum, and the offset's sign decides what the carry out means. The probe
  distance drops the bits that a distance below `PROBE_TAPS` cannot have.
- ec735e6: the lane buffer address is loaded in every cycle, because the
  buffer takes it only with a write.
- 6455848: the frame word position is a one-hot group of eight words and a
  3-bit word within it, so each word decode is one LUT.

Before cutting we synthesized d0f8fe3 up to the LUT mapping, where every
gate and carry cell still carries the `src` of its RTL line. The carry
chains fell on these lines:

| Source | CCU2C at d0f8fe3 | CCU2C at 6455848 |
|---|---|---|
| counter sum (timer, move, tap and the three status counters, six chains) | 33 | 33 |
| event number plus its step | 13 | 13 |
| side offset sum | 6 | 5 |
| edge sum and centre | 9 | 9 |
| slot sum | 4 | 4 |
| compare of the end position with E | 4 | 0 |
| frame word index | 4 | 0 |

After the LUT mapping a LUT4 carries only its line in the techmap file, so
the LUT4 were charged by the cone rule of the section on the cost by
function. We then sized single functions by taking them out of a copy of
e9c067f (513 cells) or of a version between it and 4fa9522 (516 cells),
with Yosys and packing only. These copies were never candidates:

| Taken out | Copy | Cells saved |
|---|---|---|
| the event number step with the compare with E and the E synchronizer | 516 | 60 |
| the three status counters | 516 | 47 |
| the CRC check | 516 | 24 |
| the frame-end word of the slot | 513 | 13 |
| the timer loads other than the reset value | 516 | 10 |
| the limit on the probe distance | 516 | 8 |
| the edge centre arithmetic | 516 | 8 |
| the word selection shifter | 513 | 7 |

The following exact rewrites were tried and dropped, because the packed
design did not shrink:

- the word selection indexed by the hunt position in the hunt cycle instead
  of a separate hit word (524 cells against 518)
- the move distance chosen by the mode and probe state, with one load term
  (527 against 518)
- the timer value chosen by the mode and centring phase (523 against 513)
- the compare with E as the carry in of the event number sum (527 against
  516), since Yosys builds a second adder
- the status counters with their own adders and enables (514 against 516
  on one version, but 527 against 523 and 495 against 491 on others)
- the timer with its own decrement and a clock enable (508 against 491)
- the slot data loaded in every cycle (517 against 516, and 517 against 499)
- a one-hot mode register (492 against 491)
- the move count in lane cycles with its phase as bit 0 (510 against 491)

Equivalent forms of the same logic moved the mapped count by up to about
10 LUT4, so a change smaller than that was kept only when the packed count
of the whole unit fell.

The first version of e9c067f also cleared the word index on a restart,
which put the restart decision in front of the index reset and failed
seed 1:

```
Info:      logic  0.18  4.72 Source lose_pending_LUT4_C_Z_LUT4_Z_1.F
Info:      logic  0.18  6.06 Source clear_LUT4_Z.F
Info:      setup  0.29  7.78 Source word_index_TRELLIS_FF_Q_4.LSR
ERROR: Max frequency for clock 'clk': 128.60 MHz (FAIL at 133.00 MHz)
```

A restart ends a frame only at its last word or while no frame runs, where
the index is cleared anyway, so the term was dropped.

### Lockstep runs

A testbench in the build folder drives `tm_lane_rx` with the new aligner
and a renamed copy of the d0f8fe3 aligner from the same IDDRX2F output. It
compares every output after both clock edges of every cycle. The buffer
address and data and the spy data are compared only in cycles with
`buf_we` or `spy_we`, since ec735e6 changes the address between writes.
The event count starts at 0xFFFFC0, so the 24-bit event number wraps in
every run. The 29 cases below, 1,175,941 lane cycles in all, ran on each
of the four commits and gave no mismatch:

- the four cases and the five phases of the unit test, and its early-move
  case with `IDDR_LATENCY` of 3
- side offsets of +3, +100, -5, -100, -106 and -128, with E changing every
  two to nine frames
- a noise burst that ends the alignment, a lane dead for its first 120
  frames, and 600 ps of jitter
- 7 ns of drift, twice, each with two wraps, two word shifts and one loss
- 71 lane resets of one to six cycles over eight runs: the reset case of
  the unit test, three runs with resets at random times, and four with
  resets aimed at the load, scan, centring and acquisition modes. They fell
  6 times in loading, 45 in the scan, 6 in centring, 3 in acquisition and
  11 in the aligned state, 43 of them inside a frame.
- one run of 2,600 frames with `PROBE_FRAMES` of 1,000 (the others use 16)

Two planted differences were caught. An aligner with the correction for a
negative right-side position changed (3'b101 to 3'b100) mismatched in the
seven cases with a negative offset. One that does not drop a buffer write
due in the first reset cycle mismatched only in the three runs with random
resets.

### Not checked

- The target of 420 cells is missed by 71. The event number, status
  counters, CRC and slot data hold about 200 cells that the outputs need,
  and the alignment control (timer, moves, tap, probes, centring and mode)
  about 210. We found no further exact cut of more than a few cells.
- An invalid mode code (5 to 7) cannot be reached from reset and still
  forces a restart. A frame running at that moment now leaves the word
  position where it stood, so that recovery could write stray words until
  the next frame end or lane reset. Clearing the position on an invalid
  mode as well cost 8 cells and was not kept.
- Slot counts above 39 were not driven. The side sum of 4fa9522 was
  derived for any 8-bit position but simulated only with the counts of a
  real timeline.
- The whole device was not packed, placed or routed with this aligner.

## Registered repeat of the scan

In the release run of 50eee8f, seed 3's worst left lane path ran through
the repeated-scan term of `restart`, then `clear`, then a 4.39 ns route to
the LSR of `aligned`. Since dbd6016 the decision sets `rescan_req`, which
restarts the lane one cycle later, and `rescanned` is set from
`rescan_req`. The centre step makes no other move in those two cycles.
`tm_lane_align` alone, commit dbd6016, three seeds side by side at 133 MHz:

```
python3 scripts/ooc.py --top tm_lane_align --freq 133 --seed N --out build/ooc2/la_sN \
    --include rtl/core rtl/lane/tm_lane_align.v rtl/common/tm_crc16.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 153.2 | 530 | 400 | 64 | 365 |
| 2 | 144.3 | 530 | 400 | 64 | 365 |
| 3 | 152.9 | 530 | 400 | 64 | 365 |

Against 133.1 to 145.3 MHz on 50eee8f. The worst path of seed 2 runs from
the CRC register to `span` (2.02 ns logic, 4.91 ns routing).
