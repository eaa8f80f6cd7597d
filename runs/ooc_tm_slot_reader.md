# tm_slot_reader out of context

The slot reader drives one read address to the 30 lane buffers, keeps the
payload words it reads in rotation before a launch, and reads the status
words at the launch. Every lane registers its read data once before any
check or capture. `start` rises `LAT_LAUNCH` cycles after `launch`, and
the lane checks are loaded beside the projections, with `checked` high in
cycle 12 after the launch since ad367d0 (cycle 7 before, cycle 6 up to 4dca475). Before the pipelined
checks (up to b3bf8a5), `start` came 4 cycles after the launch with the
checks already loaded. The lane buffers are not part of this run, so
`rdata` comes from ports, except in the run with the buffers below.

## Result

Commit e45924c, three seeds run side by side at 160 MHz:

```
python3 scripts/ooc.py --top tm_slot_reader --freq 160 --seed N --out build/ooc/tm_slot_reader_sN \
    rtl/lane/tm_slot_reader.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1 | 164.5 | 1496 | 1484 | 3 | 8963 | 0 | 0 |
| 2 | 170.9 | 1496 | 1484 | 3 | 8963 | 0 | 0 |
| 3 | 183.7 | 1496 | 1484 | 3 | 8963 | 0 | 0 |

LUT4 and CCU2C are from the Yosys `stat` in `yosys.log`, the rest from the
nextpnr report. The LUT4 line that `scripts/ooc.py` prints shows the FF count
instead, because its pattern takes the number on the line after `LUT4`.

`tm_lane_buffer` maps to one DP16KD (Yosys `synth_ecp5`, checked on its own).

## Timing

The expected tag comes from the lowest-numbered source lane, and the lanes
are compared with it in the same event. The first version found that lane
with a priority chain over all 30 lanes:

```
Info:   clk-to-q  0.40  0.40 Source aligned_sync_TRELLIS_FF_Q_27.Q
Info:      setup  0.00  9.19 Source first_tag_TRELLIS_FF_Q_2.DI
Info: 2.56 ns logic, 6.64 ns routing
ERROR: Max frequency for clock 'clk': 108.77 MHz (FAIL at 160.00 MHz)
```

The check now takes the source bit with the status word, finds the lowest
source lane per stack of six and then over the five stacks, registers that
tag in two copies for the two halves of the lanes, and compares in the
last cycle before the outputs.

| Version | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Priority chain over 30 lanes | 108.8 | fail | fail |
| Per stack, every lane compared with five stack candidates | 147.6 | 149.5 | 150.6 |
| The same with two copies of the candidates | 150.0, 153.4 and 160.5 over the three seeds |||
| One registered tag, found by a chain over 30 lanes | 134.3 | 124.7 | 129.3 |
| Lowest lane per stack then over stacks, one registered tag (a54c980) | 166.4 | 169.2 | 176.7 |
| Event number compared in bits 23:4 only (8fa2305) | 178.8 | 179.0 | 174.4 |
| Read rotation free in reset (84bb659) | 171.8 | 169.4 | 169.2 |
| Latency-step flag from the step toggle (e45924c) | 164.5 | 170.9 | 183.7 |
| Tag source only from a slot of the launched event (d68feb1) | 176.1 | 159.1, fail | 177.5 |
| One copy of the payload, held through the projections' load | 192.2 | 191.1 | 191.5 |

At d68feb1 the 20-bit event number compare moved from the second check
cycle onto the status word read, so a stale slot cannot give the expected
tag. The status word no longer keeps bits 35:16, which took the counts to
1,447 logic cells (1,435 LUT4, 3 CCU2C) and 8,363 FFs on all three seeds.
Seed 2 missed 160 MHz on the payload capture enable, the path that was
already the worst at 8fa2305:

```
Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.29 Source payload_TRELLIS_FF_Q_3641.CE
Info: 0.75 ns logic, 5.53 ns routing
ERROR: Max frequency for clock 'clk': 159.06 MHz (FAIL at 160.00 MHz)
```

Rows 1 to 4 are versions that were not committed. Seeds 2 and 3 of the
first row failed, but their figures were not kept. The third row's figures
were not kept per seed. At 8fa2305 the worst path was the enable of the
payload capture:

```
Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.73 Source payload_TRELLIS_FF_Q_3777.CE
Info: 0.75 ns logic, 4.98 ns routing
Info: Max frequency for clock 'clk': 174.43 MHz (PASS at 160.00 MHz)
```

### One payload copy

The payload registers are now the tracklet outputs. They hold from start
until the projections' load cycle, 9 cycles after start, and the rotation
starts again after that, 12 cycles after the launch. The second copy and its
five load strobes are gone. Three seeds side by side at 160 MHz, same
command as above:

| Version | Logic cells | LUT4 | CCU2C | FFs | Fmax (MHz), seeds 1 to 3 |
|---|---|---|---|---|---|
| d68feb1 | 1,447 | 1,435 | 3 | 8,363 | 176.1, 159.1, 177.5 |
| one payload copy | 1,471 | 1,463 | 3 | 4,554 | 192.2, 191.1, 191.5 |

The LUT count rose by 28 for the 4-bit hold counter and the wider capture
enable term. The FFs fell by 3,809. In the full design, where the projections
use only bits 31:8 of each word, Yosys had already removed the unused bits,
so the saving there is about 2,880 FFs.

### Pipelined lane checks

The tag choice on the full device (run AJ, seed 3) was the core's worst
path at 10.7 ns, from the tag source registers on the left side through the
choice into `first_tag_high` at X 75. The checks now run in cycles 1 to 5
after the launch beside the projections, which take `trk_valid` only in
their load cycle. Each side picks its lowest source lane in its own
register in cycle 2, each side takes the other side's choice into a
register of its own in cycle 3, and the lanes compare in cycle 4. The
registers of each lane, each side and each stack sit in generate blocks
that `flow/floorplan.py` places on the lane's side or in the stack's
region. `start` moved from 4 to 3 cycles after the launch.

Three seeds at 160 MHz, `rdata` from ports as before, same command:

| Version | LUT4 | CCU2C | FFs | Fmax (MHz), seeds 1 to 3 |
|---|---|---|---|---|
| b3bf8a5 | 1,506 | 3 | 4,554 | 192.1, 194.2, 190.3 |
| pipelined checks | 1,575 | 3 | 4,701 | 237.8, 212.1, 225.2 |

LUT4 and FFs are from the Yosys `stat`. The 147 FFs added are the per-lane
strobes, the two side copies of the event number, the cross-side
registers and the per-lane match and fill bits. The worst path at b3bf8a5
ended in `first_tag_high` (5.2 ns, 1.29 ns logic). It now ends in a side's
own choice, four LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source lane[0].tag_source_TRELLIS_FF_Q.Q
Info:    routing  1.31  1.71 Net source[0] (61,72) -> (60,63)
Info:    routing  0.12  4.72 Net lane[5].tag_source_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[4] (62,64) -> (62,64)
Info:      setup  0.00  4.72 Source side[0].lowest_TRELLIS_FF_Q_4.DI
Info: 1.12 ns logic, 3.60 ns routing
```

A unit placed alone packs into a corner of the device, so these figures do
not show the 60 tiles between the sides that made the path slow in run AJ.
Only a routed full device can show whether the cross-side registers hold
at 120 MHz there.

`tb/unit/lane/tb_tm_slot_reader.v` runs the slot reader of b3bf8a5
(`tb/unit/lane/tm_slot_reader_reference.v`) beside the new one and
compares `start` (one cycle earlier), every output at `checked`, and the
words in every cycle up to the projections' load. With random changes of
the aligned, in-window and enable levels and of both toggles, also in the
cycles around a launch, 48 events agree on each of seeds 1 to 3. The same
comparison failed when the reference picked the right side first
(`TM_REFERENCE_RIGHT_FIRST`, a define of the reference before ad367d0).

The top-level cases `smoke`, `occupancy_full` and `late_lane` pass on the
change (working tree on b3bf8a5, Verilator, seed 1) with the figures of the
regression record:

| Case | Events compared | Mismatched fields | Latency offset (ps) | Minimum summary spacing (ns) |
|---|---|---|---|---|
| `smoke` | 74 | 0 | 974 to 1032 | 30.0 |
| `occupancy_full` | 98 | 0 | 1573 to 1579 | 25.0 |
| `late_lane` | 703 | 0 | 1067 to 1275 | 25.0 |

### Read register, enable copies and stack starts

Setup analysis over the routed SDF of the four release seeds of 67c53d5
found three groups of failing core paths that start or end in the slot
reader:

- `lanes[N].buffer.slots` to `slot_reader.lane[N].tag_source`, 13 to 17
  lanes per seed, worst slack -0.97 ns. The DP16KD drives its read data
  4.1 ns after the clock, and the 20-bit event number compare, the lane
  enable, the aligned level and status bits 2 and 3 follow in 4 to 6 LUT
  levels. The same EBR outputs reached `slot_reader.stack[N].words` in
  the stack's region with no LUT but 4.4 ns of routing (slack -0.07 to
  -0.27 ns).
- `core_regs.lane_enable` to `slot_reader.lane[24].tag_source`, slack
  -0.36 ns with 7.4 ns of routing.
- `slot_reader.phase` to the five projections through `start`, 3 LUT
  levels and 7.5 to 8.0 ns of routing, slack down to -0.58 ns.

Each lane now registers its 36-bit read word in `slot_reader.lane[n].word`
(keep), which the floorplan places on the lane's side, and the checks and
the payload captures take that register. The check chain moved one cycle
later, so `checked` is high in cycle 7, and the capture enables pass
through one more register. Each lane also keeps its own registered copy of
its `LANE_ENABLE` bit and delays the synchronized aligned and in-window
levels by one cycle, so every level is still sampled in the same cycle
after the launch as at 4dca475. The held tag, relatch and step state is
still sampled in cycle 3. Each stack has its own copy of `start` in
`slot_reader.stack[s].start_copy` (keep), loaded from the phase a cycle
ahead, and `tm_core` gives each stack's projection its own bit of the new
`stack_start` port. The single `start` stays for the core's event summary.
`LAT_LAUNCH`, the launch cycle, the read address schedule and the payload
hold of 10 cycles are unchanged. A word read in cycle t now reaches
`trk_word` in cycle t + 3, so the words hold to cycle 13 after the launch,
one cycle past the projections' load.

Working tree on 4dca475, three seeds side by side at 160 MHz with the
command above, against the slot reader of 4dca475 run the same way:

| Version | LUT4 | CCU2C | FFs | Fmax (MHz), seeds 1 to 3 |
|---|---|---|---|---|
| 4dca475 | 1,548 | 3 | 4,778 | 229.4, 235.2, 227.3 |
| read register | 1,546 | 3 | 5,958 | 226.1, 221.3, 222.3 |

The 1,180 FFs added are the 30 read words (1,080), the per-lane enable,
aligned and in-window copies (90), the first stage of the capture enables
(4), the five start copies and the last phase bit, which `checked` now
takes and Yosys had removed before. With `rdata` from ports these runs cannot
show the EBR path, and the worst path of all three seeds is still a side's
lowest-lane choice (seed 1, 4.42 ns, 1.12 ns logic).

To time the EBR outputs, the 30 lane buffers and the slot reader were run
together in a wrapper kept in the build folder (not committed), seed 1 at
120 MHz, with `--top reader_with_buffers` and the two RTL files added to
the same command. Before the change the worst path belongs to the first
group above:

```
Info:   clk-to-q  4.10  4.10 Source lanes[24].buffer.slots.0.0.DOA17
Info:      setup  0.00  7.82 Source slot_reader.lane[24].tag_source_TRELLIS_FF_Q.DI
Info: 4.82 ns logic, 3.00 ns routing
Info: Max frequency for clock 'clk': 127.93 MHz (PASS at 120.00 MHz)
```

After it, the worst path no longer starts at an EBR:

```
Info:   clk-to-q  0.40  0.40 Source slot_reader.side[1].number_TRELLIS_FF_Q_15.Q
Info:      setup  0.00  5.46 Source slot_reader.lane[27].tag_source_TRELLIS_FF_Q.DI
Info: 1.12 ns logic, 4.34 ns routing
Info: Max frequency for clock 'clk': 183.18 MHz (PASS at 120.00 MHz)
```

| Version, with the lane buffers | DP16KD | LUT4 | FFs | Fmax (MHz), seed 1 |
|---|---|---|---|---|
| 4dca475 | 30 | 1,556 | 4,778 | 127.9 |
| read register | 30 | 1,569 | 5,958 | 183.2 |

In that wrapper's Yosys netlist all 1,080 bits of the `lane[n].word`
registers are TRELLIS_FF cells whose data input is a DP16KD `DO` pin, and
every DP16KD has `REGMODE_A` and `REGMODE_B` at `NOREG`, so Yosys did not
take the register into the EBR.

The unit testbench compares the new reader with the reference of b3bf8a5,
which needed no change, because `start` and every level and toggle sample
keep their cycles. Only the testbench's expected `checked` cycle moved
from 6 to 7, and it now also checks that every `stack_start` bit equals
`start` in every cycle (a copy compared one cycle late fails, in
`test_late_stack_start_fails`). The testbench can also change the event
number exactly four cycles before each launch (`late_number`), the case
that leaves the rotation no spare read of the new slot. That run passes
with launches 15 cycles apart, and it fails when the change comes three
cycles before. With `LAT_LAUNCH` at 1 the same run fails on the first
payload word, because the last word read before the launch reaches
`trk_word` only in cycle 2, so the slot reader now stops elaboration below
2 launch cycles (`test_one_launch_cycle_stops_elaboration`). The earlier
runs changed the event number long before the launch and passed with
`LAT_LAUNCH` at 1. `python3 -m pytest tests/rtl -k slot -n 4` passed
18 tests. The random level and toggle comparison fails on seeds 1
to 3 when any one of the enable, aligned or in-window delays is left out
(seed 1 passes without the aligned delay), when the sides' copy of the
held state is sampled in cycle 4, or when the capture enables are not
delayed. These variants were built in the build folder only. With a hold
of 9 cycles the random comparison and the runs with launches 15 and 14
cycles apart all passed, so the hold has one cycle to spare. It stays at
10 so that 14 cycles remains below the minimum spacing.

The top-level cases were run on the working tree and on 4dca475
(`scripts/run_tb.py --case NAME --seed 1`, Verilator, with `--rev 4dca475`
for the second) and gave the same summary on both:

| Case | Events compared | Mismatched fields | Latency offset (ps) |
|---|---|---|---|
| `smoke` | 41 | 0 | 974 to 1005 |
| `lane_faults` | 50 | 0 | 661 to 701 |
| `stale_slot` | 206 | 0 | 1699 to 1703 |
| `late_lane` | 665 | 0 | 1067 to 1275 |
| `dead_lane` | 207 | 0 | 587 to 611 |
| `relock_left` | 415 | 0 | 1147 to 1178 |

The routed full device was not run with this change, so the slack of the
three path groups there is not known yet.

## Budget

The resource budget of the specification gives the slot reader 3,840 FFs
and about 17 LUTs per lane. It took 8,963 FFs and about 50 LUTs per lane at e45924c, 8,363 FFs at d68feb1, 4,554 FFs with one payload copy, and 5,958 FFs with the read registers.
Until that change the outputs held from one start to the next while the
rotation kept reading the next event's payload, so the payload was kept
twice (2 x 3,840 FFs). The status words of all lanes added 960 FFs, 360 since d68feb1. Each lane needs a 20-bit
event number compare, two 5-bit tag compares, the count checks of its four
slots and the window and alignment terms.

## Not checked

- The reference comparison does not cover a core reset inside an event's
  checks. The reference drops the event when the reset comes in cycles 0
  to 3 after the launch, and the new version in cycles 0 to 5 (`checked`
  never rises), while the core itself is held in reset in both cases.
- The route from 30 EBRs spread over both sides into the read registers
  was timed only in a corner of the device, in the run with the buffers.
  The shared read address also fans out to all 30 EBRs from a
  combinational select on `launch`. Both are paths of the full device at
  120 MHz.
- `relock` is cleared and taken by the core at `checked`, which is now one
  cycle later, so a relock toggle in that one cycle goes to the earlier
  event. No case was checked for a toggle in that cycle.
- The full device was not run.

## Tag taken anew after a skipped launch

A launch whose number does not follow the one before drops the held tag,
so the tag is taken from the lanes as after a latch of E (one flip-flop
and a 4-bit compare). Working tree of the change on 28bde2e, at 160 MHz,
seed 1 with the command above: 224.8 MHz, 1,570 logic cells and 5,959 FFs,
against 226.1 MHz, 1,546 and 5,958 before. Seeds 2 and 3 were not run.

## Majority tag

Since ad367d0 the expected tag is the tag that more than half of the
source lanes carry, found by a count per tag bit and confirmed by a count
of the lanes that carry the candidate, with the held tag used only
without a majority. The enable is sampled once, at the strobe. The checks
take cycles 2 to 11, and `checked` is high in cycle 12, the projections'
load cycle. Every path that crosses the device runs between two
registers, in cycles 4 and 8. Commit 50eee8f, the command above, three
seeds side by side at 160 MHz:

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 172.8 | 2101 | 1907 | 84 | 6716 |
| 2 | 170.9 | 2101 | 1907 | 84 | 6716 |
| 3 | 164.4 | 2101 | 1907 | 84 | 6716 |

The lowest-lane choice of b0aa7dd, seed 1 with the same command, took
1,594 logic cells and 6,559 FFs at 238.2 MHz, so the majority adds 507
logic cells and 157 FFs and costs about 65 MHz out of context. The worst
paths now sit in the per-side counts, not in a crossing.
The full device of 50eee8f is in `runs/pnr_routing_attempts.md`.

### Counts from side copies

In the release run of 50eee8f every seed's worst core path was the cycle-3
majority count: a lane's `tag_source` register, a route across the side
(2.56 to 3.19 ns) and four adder levels into `side[c].ones`. Out of
context the lanes are not spread, so this run met 160 MHz there (164.4 to
172.8 MHz, 2,101 logic cells).

Since dbd6016 each side copies the source bit and the five tag bits of all
30 lanes in cycle 3 (`side[c].source_copy`, `side[c].bit_copy`) and every
lane's vote in cycle 7 (`side[c].vote_copy`), all with keep, and counts its
own lanes and the other side's from those copies in cycles 4 and 8. The
copy of the other side's counts in cycles 4 and 8 is gone, so the candidate
(cycle 5), the lane votes (6), the decision (9) and `checked` (12) keep
their cycles. Each side now counts both sides, which is where the added
logic cells go.

Commit dbd6016, three seeds side by side at 160 MHz:

```
python3 scripts/ooc.py --top tm_slot_reader --freq 160 --seed N --out build/ooc2/sr_sN \
    --include rtl/core rtl/lane/tm_slot_reader.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 189.4 | 2,426 | 2,232 | 84 | 7,136 |
| 2 | 192.0 | 2,426 | 2,232 | 84 | 7,136 |
| 3 | 187.2 | 2,426 | 2,232 | 84 | 7,136 |

The worst path of seed 3 runs from a side's count to its candidate:

```
Info:   clk-to-q  0.40  0.40 Source side[0].ones_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  5.34 Source side[0].candidate_TRELLIS_FF_Q_1.DI
Info: 1.85 ns logic, 3.49 ns routing
Info: Max frequency for clock 'clk': 187.23 MHz (PASS at 160.00 MHz)
```

These runs do not spread the lanes over the sides as the floorplan does,
so they do not show the route from a lane to its side's copy. That route
now has no logic after it but the copy register's input.
