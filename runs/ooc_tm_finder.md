# tm_finder out of context

The finder searches one seed per cycle against all 24 slots in a stateless
five-stage pipeline (`tm_finder_match`), resolves the used marks of that seed
in a one-cycle loop, and fits every accepted candidate on a fixed schedule.
The six momentum tables sit in one EBR each. Each layer has two MULT18X18D,
one for the fit products and one for the residual square.

| Cycles after `start` | Fit multiplier | Residual multiplier |
|---|---|---|
| 6 to 17 | CY times Yl of seed s in cycle s + 6, when s is accepted | |
| 13 to 24 | | (Yr - Y0)^2 of the members of seed s in cycle s + 13, when s is accepted |
| 19 to 24 | CB times Yl of candidate 0 to 5 | |

The chi-square of a candidate is formed from its own residuals as soon as Y0
leaves the fit sum. The search passes on, for every layer, the distance
|Yr - Yr(seed)| of the member and whether it lies below the seed, so the
residual is (Yr(seed) - Y0) plus or minus that distance and no per-layer Yr
select is needed. A square of 2^18 or more always caps chi2f at 4095, so only
the low 18 bits of each square enter the adder tree and a flag carries the
rest. In the worst case (seed 11 accepted in cycle 16) the chi-square is
stored at the end of cycle 29, and the outputs load in cycle 31. `done`
rises exactly `LAT_FINDER` = 32 cycles after `start`, so the latency budget
is unchanged.

## Result

Commit f6534ec, `scripts/ooc.py` at 160 MHz, three seeds run side by side:

```
python3 scripts/ooc.py --top tm_finder --freq 160 --seed N --out build/ooc/tm_finder_sN \
    rtl/core/tm_mult18.v rtl/core/tm_finder_match.v rtl/core/tm_finder.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 171.4 | 4398 | 3512 | 3 | 6 | 12 |
| 2 | 172.8 | 4398 | 3512 | 3 | 6 | 12 |
| 3 | 163.7 | 4398 | 3512 | 3 | 6 | 12 |

Yosys counts 1,658 LUT4 and 1,024 CCU2C. The goal of about 4,200 logic cells
per finder is not met. At 4,398 the five finders take 21,990 cells against
29,365 before, and 60 multipliers against 30.

The worst path on seed 3 is the Y0 saturation into the seed offset
subtraction, which the residual step added:

```
Info:   clk-to-q  0.40  0.40 Source total_TRELLIS_FF_Q_13.Q
Info:      logic  0.18  1.44 Source y0_next_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.F
Info:      setup  0.00  6.11 Source fit_offset_TRELLIS_FF_Q_8.DI
Info: Max frequency for clock 'clk': 163.72 MHz (PASS at 160.00 MHz)
```

## Shrinking the finder

The first full synthesis needed 94,954 logic cells against the 83,640 of the
LFE5U-85F, and the five finders took 29,365 of them. Per finder, Yosys put
816 LUT4 and 828 CCU2C in the window search and 1,725 LUT4, 343 CCU2C and 45
DPR16X4 in the rest. The rest was mostly the chi-square by member sums:

- the Yr squares were kept in 45 LUT RAMs and read back through a 27-bit
  select per layer,
- the member sums of Yr and Yr^2 took five adders of up to 30 bits,
- each of the three chi-square lanes had three adders of up to 34 bits and
  selects between candidates 0 to 2 and 3 to 5.

We replaced this with a direct sum of squared residuals on six more
MULT18X18D. The residual is one 15-bit adder per layer, and the sum of six
18-bit terms is a 21-bit tree. We then took the seed angle from the search
pipeline instead of a second 12-way select at the candidate store, and
formed the residual from the seed Yr and the member distance as described
above. That last step adds a 10-bit distance select per layer in the search and removes a
14-bit four-way Yr select per layer in the fit.

The member distance step failed timing on seed 2 (154.7 MHz). Its worst path
ran from the search output through the used-mark check and `accept` into the
write enable of the member LUT RAM:

```
Info:      logic  0.18  3.54 Source accept_LUT4_Z.F
Info:    routing  1.01  4.56 Net accept (21,60) -> (29,63)
Info:      setup  0.27  6.46 Source st_member.0.1$DPRAM_COMB3.WRE
ERROR: Max frequency for clock 'clk': 154.70 MHz (FAIL at 160.00 MHz)
```

The member RAM is now written one cycle after the accept from registered
copies, and a candidate accepted in cycle 16 is passed to the CB read by a
bypass.

| Commit | Change | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | MULT18X18D | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| 4c2c884 | before this work | 5873 | 3760 | 45 | 6 | 173.6, 173.8, 175.6 |
| e88c22d | chi-square from residual squares | 4555 | 2918 | 3 | 12 | 177.2, 173.5, 173.0 |
| 505cf62 | seed angle from the search | 4490 | 2946 | 3 | 12 | 172.6, 175.6, 176.1 |
| not committed | residual from the member distance | 4396 | 3509 | 3 | 12 | 165.5, 154.7, 177.1 |
| f6534ec | member RAM written after the accept | 4398 | 3512 | 3 | 12 | 171.4, 172.8, 163.7 |

We also tried clearing the stored fields of empty entries at `start` so that
the outputs need no valid gating. Yosys then built the clear and the write
enable in LUTs (1,080 against 1,027 LUT4 outside the search), so it was
dropped. The slot tests are unchanged at 828 CCU2C in Yosys. We found no
smaller form of the five subtractions per slot that keeps one seed per cycle.

Each committed step passed all 11 tests of `tests/rtl/test_tm_finder.py`,
run as three pytest processes side by side that together cover the whole
file. On f6534ec the table-write test failed once with "vectors incomplete"
and passed when run again. Its vector files were short, which points to
another run rewriting the same folder at that moment, but this was not
confirmed. The test now holds a lock on that folder. The other short-vector tests write
fixed folders without a lock as before.

## First version

These are the figures of commit 4c2c884, before the changes above.

Before packing, nextpnr counts 5,171 LUT4 (2,559 logic, 2,342 carry, 180 RAM
and 90 RAM write). The window search alone is 816 LUT4 and 828 CCU2C in Yosys,
about half of the unit. The requirements estimate 3,000 LUTs per finder, and
the resource budget of the specification carries 15,000 for the five. At
5,873 logic cells each the five finders take 29,365, which raises the budget
total from 72,371 to 86,736 cells, 104% of the device.

### Timing

We ran three seeds after every change. Intermediate states were not
committed, so they are named by the change.

| Change | Worst path | Fmax, seeds 1, 2, 3 (MHz) | TRELLIS_COMB |
|---|---|---|---|
| First version, 9dac91b | not kept | 160.6, not run, not run | 6841 |
| Per-layer selects instead of indexing the flat buses | member and mark decode, schedule decode from the count | 148.2, 143.4, 154.3 | not kept |
| One-hot timeline, marks decoded from the pair picks | signed angle compare into the hit flag | 156.0, 153.1, 155.7 | not kept |
| Angle limits in offset binary, clamped | layer count select into the chi-square adder | 160.5, 158.0, 165.9 | 6231 |
| Chi-square fields fetched a cycle early | saturation into the store, table address select | 170.1, 171.4, 155.7 | 6301 |
| Table address fetched ahead, saturation registered, compares as difference signs, 4527c11 | EBR into the coefficient register | 175.2, 176.4, 174.0 | 5938 |
| Two-way chi-square selects, 4ec11b5 | EBR into the coefficient register | 177.7, 173.5, 174.0 | 5842 |
| Fit valid flags cleared by reset, 6e214f3 | shared count through the seed select | 171.5, 176.1, 165.2 | 5860 |
| Seed counter of its own, f51cbf9 | EBR into the coefficient register | 176.1, 174.7, 175.6 | 5871 |
| Loop variables renamed only, 4c2c884 | EBR into the coefficient register | 173.6, 173.8, 175.6 | 5873 |

Two fixes did most of the work:

- The schedule was first decoded from a binary count with range compares,
  which Yosys builds as carry chains in series with the operand selects. A
  one-hot timeline gives every phase flag from an OR of a few bits.
- Yosys maps `a <= b` to a lookahead compare with a LUT per bit. Writing every
  compare in the window search as the sign bit of a subtraction keeps it in
  the carry chain. The search went from 1,380 to 816 LUT4 for 90 more CCU2C.

The table address of the CB reads is registered a cycle ahead. A candidate
accepted in cycle 16 is stored in the same cycle that its read is prepared,
so that case takes the mask straight from the search.

The remaining worst path is the EBR read into the CB or CY select:

```
Info:   clk-to-q  4.26  4.26 Source g_lane[3].coef.0.0.DOB13
Info:    routing  1.20  5.46 Net g_lane[3].entry[31] (75,46) -> (75,45)
Info:      logic  0.18  5.64 Source g_lane[3].coefficient_TRELLIS_FF_Q_DI_LUT4_Z_10.F
Info: Max frequency for clock 'clk': 173.58 MHz (PASS at 160.00 MHz)
```

Moving the select after the register would save 0.3 ns for 108 more
flip-flops. It was not done.

## Open

- The size is about 200 logic cells over the goal of 4,200. The next
  candidates are the four-way Yl select of the fit operands (about 260 LUT4)
  and the 18-bit CB or CY select behind each table (108 LUT4). Neither was
  tried.
- The seed 3 margin is 0.2 ns on the new Y0 to offset path. Registering Y0
  before the subtraction would cost one more cycle, which the schedule has
  (the last chi-square is stored in cycle 29, the outputs load in cycle 31).
- The resource budget of the specification still carries six multipliers
  and 5,842 LUTs per finder. With twelve, the design needs 132 of the 156
  MULT18X18D.
- The runs between 9dac91b and 4527c11 used working-tree states that are not in
  the history. The member distance step was run on a working-tree state too.
- Timing in the full device was not run here.

## Fewer cells in the search

We re-measured the finder of d0f8fe3 with the carry map and netlist tidy step
that `scripts/ooc.py` now runs. It packs into 3,901 logic cells (1,661 LUT4
and 1,110 CCU2C in Yosys). Attributing the cells to RTL lines through their
`src` attributes showed where they go:

- the slot tests, 744 CCU2C for the 15-bit and 11-bit position differences,
  the 12-bit Y margin and the two 8-bit angle compares of 24 slots, plus 240
  LUT4 for the distance select and about 120 for the hit,
- the four-way Yl select of the fit operands, 271 LUT4,
- the 12-way seed select, 203 LUT4,
- the pair and layer selects of the search, about 260 LUT4,
- the CB or CY select behind each table, 110 LUT4.

Three changes went in, and the finder now packs into 3,551 logic cells, 9.0%
fewer. The goal of 20% fewer (3,121 or less) is not met.

- One chain per slot for the windows (ebc3514). The Y window test and both
  angle limits of a slot are fields of one subtraction, and the Y field is
  11 bits instead of 12. A 1 over 0 between two fields keeps each field a
  subtraction of its own, and that bit reads the borrow of the field below.
  With a constant 1 there, `opt_expr` split the chain again at the known
  carry, so the slot valid bit parts the angle fields, since an invalid slot
  is no hit.
- Used mark a cycle ahead (356ba59). The used mark of the next seed is taken
  from the marks as they will stand, with the seed index from its own
  four-stage pipeline, and the store enables come from a one-hot copy of the
  candidate count. This keeps the 12-way select out of the accept path,
  which was the worst path on seed 3 after the first change and on seeds 1
  and 2 of the attempt below.
- Single difference chain (ace1cce). The seed-minus-slot chain is gone. The
  slot-minus-seed difference, inverted when negative, is one short of the
  distance. The bit under the Y field is the inverted below flag over the
  below flag, so the Y field borrows exactly for a slot below the seed and
  subtracts the exact distance. The slots of a pair and the two picks of a
  layer are ordered by that Y margin (window less distance), because all
  slots of a layer see the same window sample. The search keeps that window
  sample and forms the member distance as window less margin in a cycle of
  its own, so `out_distance` of `tm_finder_match` now arrives a cycle after
  its other outputs and the finder's distance pipeline starts a stage later.
  The finder's ports and schedule are unchanged.

Each row below is `scripts/ooc.py` at 160 MHz with seeds 1, 2 and 3 run
side by side, on the sources `rtl/core/tm_mult18.v`,
`rtl/core/tm_finder_match.v` and `rtl/core/tm_finder.v` of that state.

| Commit | Change | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| d0f8fe3 | before this work | 3901 | 1661 | 1110 | 3512 | 165.6, 175.2, 173.6 |
| ebc3514 | one chain per slot for the windows | 3779 | 1683 | 1038 | 3512 | 173.0, 175.3, 177.9 |
| 356ba59 | used mark a cycle ahead | 3766 | 1670 | 1038 | 3519 | 171.9, 172.2, 173.0 |
| not committed | single difference chain on ebc3514, picks of a layer ordered by the inverted difference | 3507 | 1687 | 900 | 3488 | 144.0, 167.2, 157.6 |
| ace1cce | single difference chain, slots ordered by the Y margin | 3551 | 1671 | 930 | 3439 | 178.7, 176.1, 175.2 |
| not committed | one select of the stored masks, on ace1cce | 3536 | 1656 | 930 | 3441 | 156.5, 173.5, 176.1 |

LUT4 and CCU2C are the Yosys counts of the same runs. The lowest Fmax went
from 165.6 to 175.2 MHz. At 3,551 cells the five finders take 17,755 cells
instead of 19,505. The full design was not synthesized or placed with them.

The uncommitted attempt ordered the two picks of a layer by the inverted
difference with its below flag as an extra low bit. Twice the difference of
the exact distances less the difference of the flags is then exact except
at -1, where a tie needs a correction from all twelve bits. The correction
put two more LUT levels after the compare, and seed 3 failed on it:

```
Info:      logic  0.18  3.10 Source match.g_layer[2].low_below_LUT4_A_Z_LUT4_Z.F
Info:      logic  0.18  4.14 Source match.member_LUT4_Z_6_C_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  4.78 Source match.member_LUT4_Z_6_C_LUT4_Z_D_LUT4_D.F
Info:      setup  0.00  6.34 Source match.out_marks_TRELLIS_FF_Q_9.DI
ERROR: Max frequency for clock 'clk': 157.63 MHz (FAIL at 160.00 MHz)
```

Ordering by the Y margin needs no correction. With the six subtractions that
turn the margin back into a distance, the last step packs into 3,551 cells
against 3,507 for the attempt, which also lacks the used mark change.

We also tried one select of the stored masks for both the table read and,
a cycle later, the lane operands. It packed into 3,536 cells, but seed 1
reached only 156.5 MHz on the existing path from the schedule through the
member RAM into the Yl select, so it was dropped.

### Checks

Every step passed `python3 -m pytest -q tests/rtl/test_tm_finder.py
tests/rtl/test_tm_core.py` (16 tests, run with `-n 4`) on a copy of the
tree with that step's RTL.

Each step was also compared with the RTL of d0f8fe3 in a lockstep testbench
that is not committed. It instantiates both versions (the old one renamed),
drives both from the same inputs and compares every output, four-state, at
every clock. It ran in Icarus, per step:

| Run | Stimulus | Cycles |
|---|---|---|
| model vectors, stacks 0 to 4 | the 4,000 items per stack that `model.vectors` writes for `test_tm_finder.py` (seed 1), a start every 48 cycles | 192,062 each |
| mixed, stacks 0 and 3 | model items and random events, 2 to 71 cycles from one start to the next, a reset in about one cycle in 700 with a start in the first cycle after half of them, a table write in one cycle in 30, windows and inputs changed in mid-event | 60,062 each |
| random, stack 4 | as mixed, with fresh random inputs in every cycle | 40,062 |

All runs passed on every step. On the last step the stack 0 mixed run had
1,317 starts, 1,257 of them reaching `done` (996 with candidates), 81
resets with 49 starts in the first cycle after one, 140 starts that cut an
event short and 2,070 table writes. To check the testbench we tied the bit
under the Y field to the slot valid bit in a copy of the last step, so a
slot below the seed is tested against one more than its distance. A mixed
run of 20,062 cycles on stack 3 failed at cycle 33, with 11,143 cycles
mismatching.

The first version of the testbench changed the inputs with blocking
assignments right after the clock edge. The last step then failed the mixed
runs, because some registers of one version saw the old window and some the
new. The inputs now change 1 ns after the edge, and every step was rerun.

Not run: the lockstep comparison in Verilator, coverage of the new lines,
and the whole design.

### Open

- The four-way Yl select (270 LUT4) and the 12-way seed select (203 LUT4)
  select from inputs of the same cycle. ABC9 maps a four-way select to three
  LUT4 with `-nowidelut`. A two-LUT form written out by hand in a scratch
  module came back as three LUT4, or four with its middle signal kept.
- The CB or CY select (110 LUT4) could move into the table address. Yosys
  maps a 128 x 18 memory with a 36-bit write to one DP16KD, but it cannot
  initialize it from the 36-bit table files.
- The slot tests now take 22 CCU2C and about 17 LUT4 per slot, 1,458 of
  the 3,531 LUT4-equivalents (a CCU2C counted as two). We found no smaller
  form that keeps one seed per cycle.

## Large flag registered beside the multiplier (a9d8532)

Seed 3 of the release run of 1308332 (run BM) missed the core clock on the
path from a residual square multiplier into `chi_large_1`, the OR of the 66
high product bits of all six squares in one cycle, with LUTs of that OR
placed far from the multiplier. Each layer now registers the OR of its own
11 high bits, and the six flags are joined in the next cycle, where
`chi_large_1` was only a delay. The chi-square latency is unchanged.

`scripts/ooc.py` at 160 MHz on `rtl/core/tm_mult18.v`,
`rtl/core/tm_finder_match.v` and `rtl/core/tm_finder.v` of a9d8532, seeds 1,
2 and 3 run side by side beside the placement of the release run:

| Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 | CCU2C | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1 | 177.7 | 3671 | 3446 | 1791 | 930 | 6 | 12 |
| 2 | 178.1 | 3671 | 3446 | 1791 | 930 | 6 | 12 |
| 3 | 174.8 | 3671 | 3446 | 1791 | 930 | 6 | 12 |

The worst path on seed 3 is the table read into the coefficient select
(4.28 ns logic, 1.44 ns routing, `g_lane[1].coef` DOA16 into
`g_lane[1].coefficient`), no longer a chi-square path. All 11 tests of
`tests/rtl/test_tm_finder.py` pass on a9d8532. With the joined flag tied to
zero in a working copy, 8 of the 11 fail.
