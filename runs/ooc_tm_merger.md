# tm_merger out of context

One merger serves one stack boundary with eight MULT18X18D. Slots 0 to 5
scale candidate s of both sides (four parameters each), and slots 6 to 23
square the four differences of two pairs. The scaled values sit in small LUT
RAMs, one copy per pair term, so a pair is selected by a 3-bit read address
instead of a 6:1 multiplexer on 18 bits, and the multiplier operands come
from a one-hot select two LUT levels deep. A square leaves its multiplier two
cycles after its slot. The two pair sums are registered in that cycle, and a
carry-save adder with the negated bound and one carry chain decide the pair
in the next. `done` rises 27 cycles after `start`.

## Result

Commit 751be66, `scripts/ooc.py` at 160 MHz, three seeds (1 and 2 side by
side, 3 after them):

```
python3 scripts/ooc.py --top tm_merger --freq 160 --seed N --out build/ooc/tm_merger_sN \
    rtl/core/tm_mult18.v rtl/core/tm_merger.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1 | 170.2 | 2115 | 1179 | 197 | 80 | 678 | 8 |
| 2 | 171.1 | 2115 | 1179 | 197 | 80 | 678 | 8 |
| 3 | 169.9 | 2115 | 1179 | 197 | 80 | 678 | 8 |

LUT4, CCU2C and DPR16X4 are from the Yosys `stat`, the rest from the nextpnr
report. The requirements estimate 2,200 LUTs per merger.

The worst path on every seed is the pair decision, from the registered pair
sums through the carry chain into the duplicate matrix:

```
Info:      logic  0.29  3.88 Source found_next_LUT4_Z_5_C_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_CCU2...
Info:    routing  1.44  5.32 Net found_next_LUT4_Z_10_C[3] (58,53) -> (68,48)
Info:    routing  0.54  6.05 Net found_next[5] (68,48) -> (68,47)
Info: Max frequency for clock 'clk': 165.37 MHz (PASS at 160.00 MHz)
```

## Changes on the way

| Version | Seed | Fmax (MHz) | LUT4 | Worst path |
|---|---|---|---|---|
| Decision in the cycle the squares arrive, operands by indexed part-select | 1 | 111.9 | 3220 | DSP output, five LUT levels of carry-save adders, carry chain |
| Decision over two cycles, scaled values in LUT RAM | 1, 3 | 165.2, 146.4 | 1241 | DSP output, five LUT levels of saturation, LUT RAM write |
| Saturation on product bits 25:6 only (b34fdfe) | 1, 2, 3 | 165.4, 167.0, 165.8 | 1241 | pair decision, as above |
| Multipliers without input registers (reverted) | 1, 2 | 117.1, 115.3 | 1265 | input buses, four LUT levels, 2.63 ns DSP setup |
| One-hot operand select (751be66) | 1, 2, 3 | 170.2, 171.1, 169.9 | 1179 | pair decision, as above |

- The first version folded all four squares and the bound in one cycle.
  The carry-save tree came out five LUT levels deep behind a 1.3 ns route
  from the DSP column. The decision now takes two cycles, which is one
  cycle of the budget.
- The indexed part-selects (`param[18*(6*k + index) +: 18]`) became shift
  networks. Case statements for the scale operands and LUT RAMs for the
  scaled values cut the LUT4 count by 62%.
- A parameter of at most 14 bits times a 12-bit weight fits in 26 bits, so
  the saturation looks at three product bits instead of nineteen.
- Running the multipliers without input registers would save a cycle for
  the pairs, but slot 0 must then reach the DSP from the input buses in the
  start cycle. That path missed 120 MHz, so the input registers stay.
- In the tm_core run the multipliers of one merger sit far apart, and the
  6:1 case with the scale/pair multiplexer (four LUT levels) was the worst
  path of seed 2 at 91.8 MHz. A one-hot select makes it two levels.

## Not checked

- The seeds differ only in placement, and no seed was run at 120 MHz.
- Timing inside the full device, with the mergers between the two halves
  of the lanes, was not run here. The tm_core record covers the core alone.

## Fewer logic cells (fdd9d87, ef20ac8, bdb1fbc, 903df74)

We measured the RTL of 751be66 again with the carry map and netlist tidy
step that `scripts/ooc.py` now runs. It packs into 2,059 logic cells, and
480 of them belong to the 80 TRELLIS_DPR16X4 of the scaled parameters (four
RAM LUTs and two RAMW LUTs each). Four changes bring the merger to 1,369
logic cells, 34% fewer, with the same outputs in every cycle and the same
schedule:

- **Scaled parameters in block RAM (fdd9d87).** Each pair keeps the scaled
  parameters of each side in two DP16KD in 512 x 36 mode, written on port A
  and read on port B. The block RAM output arrives 4.1 to 4.3 ns after the
  clock in the nextpnr model, too late for the subtractor, so the pair is
  selected in cycle s-4 and read one cycle earlier than the LUT RAM was,
  and fabric registers take the data in cycle s-2 as before. One read then
  falls on the edge that writes its word: pair 1 of slot 6 reads left
  candidate 1 at the end of cycle 3. The device returns no defined value
  there, so that word comes from a 72-bit register loaded in cycle 3. The
  only other such read is of address 0 in cycle 2, and the difference it
  gives in cycle 5 is never selected for a multiplier. Yosys inference of
  the same memory added a bypass for both cases (1,479 LUT4, 117.6 MHz on
  seed 1), so the block RAMs are instantiated under `SYNTHESIS`, with a
  behavioural memory for simulation.
- **Differences held at zero (ef20ac8).** The difference registers are
  cleared whenever the next select is not on them. The operands then OR the
  difference in without a select gate, and bits 17:12 of the b operand need
  no logic.
- **Decision history (bdb1fbc).** Decisions fall in 18 consecutive cycles,
  so each pair shifts its verdict into a history, and the duplicate matrix
  is read from both histories in the last cycle. The candidates of a
  decision come from a six-cycle delay of the pair select. Before, each
  verdict went to 18 matrix bits through a compare on the count.
- **Narrower pair decision (903df74).** The bound 256 x threshold is below
  2^32, so a square of 2^32 or more decides its pair alone. The pair sums
  take the low 32 bits of each square, a too-far flag records the rest, and
  the carry-save adder covers only bits 8 and up, where the threshold sits.
  The low 8 bits of the sums go into the carry chain directly.

The merger now takes 8 DP16KD. The four mergers add 32 block RAMs to the
design, which then needs 152 of 208 instead of 120. The requirements
estimate 8 block RAMs per merger.

| Commit | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | DP16KD | TRELLIS_FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|
| d0f8fe3 (RTL of 751be66) | 2059 | 1179 | 199 | 80 | 0 | 678 | 175.3, 172.0, 169.1 |
| fdd9d87 block RAM | 1649 | 1249 | 199 | 0 | 8 | 750 | 172.8, 167.8, 170.3 |
| ef20ac8 differences at zero | 1518 | 1118 | 199 | 0 | 8 | 750 | 171.8, 170.4, 169.1 |
| bdb1fbc decision history | 1434 | 1034 | 199 | 0 | 8 | 821 | 181.2, 181.7, 181.9 |
| 903df74 narrower decision | 1369 | 993 | 187 | 0 | 8 | 807 | 176.0, 181.5, 178.6 |

The runs used the same command as above at 160 MHz with seeds 1, 2 and 3,
each into its own output folder. The cell counts were equal on all three
seeds. A version with a count-decoded one-hot decision cycle instead of the
history reached 1,467 logic cells but 161.2 MHz on seed 1, and was not
committed. The worst path of 903df74 on every seed is the block RAM read
into the pick registers, here through the candidate 1 select:

```
Info:   clk-to-q  4.26  4.26 Source pair[1].store[0].half[0].ram.DOB7
Info: Max frequency for clock 'clk': 175.99 MHz (PASS at 160.00 MHz)
```

### Lockstep comparison

A harness outside the repository ran the RTL of d0f8fe3, under a renamed
module, and each new version side by side in Verilator 5.046, with
`tm_mult18` in its behavioural form for both, and compared `done` and
`dup` after every rising edge. Its stimulus was:

- the 2,400 vectors that `test_merger_verilator` writes (1,200 generated
  events through the model and 1,200 stress cases) and the 2,400 model
  vectors of `test_merger_model_vectors` (600 events, seed 11, four
  boundaries), each once as a clean event with the next start 0 to 3 cycles
  after `done`;
- then random events of six kinds: clean, one input field changed in one
  cycle of four, a second start at a random cycle, a reset at a random cycle
  (sometimes with `start`), weight or threshold writes in one cycle of
  three, and 40 cycles of random inputs with `start` in one cycle of six and
  `rst` in one of forty.

| Run | Iterations | Cycles | Result |
|---|---|---|---|
| d0f8fe3 with pair 35 dropped while threshold bits 23:20 are all ones | 20,000 | 608,915 | fails, 1,333 cycles differ, the first at cycle 49,311 |
| fdd9d87, ef20ac8, bdb1fbc, 903df74, one seed each | 20,000 | about 609,000 | pass |
| bdb1fbc and 903df74, seeds 21 to 25 | 200,000 each | 31.0 million each | pass |
| bdb1fbc and 903df74 with an inverted word on every read in the cycle of its write, seeds 31 and 32 | 200,000 each | 12.4 million each | pass |
| the same without the candidate 1 register | 20,000 | 608,915 | fails, 53,396 cycles differ |
| the narrowed sums without the too-far flag | 20,000 | 608,206 | fails, 76,910 cycles differ |
| tidied netlists of the four commits (seed 1) against the RTL of d0f8fe3 | 20,000 each | about 609,000 each | pass |

Each 200,000-iteration run had about 141,000 completed events (half with
duplicates), 24,000 second starts, 48,000 resets and 105,000 starts while
the select was still on the differences, where slot 0 squares a difference
instead of scaling candidate 0. The netlist runs used the Yosys ECP5 cell
models and the DP16KD and MULT18X18D models of `sim/primitives`.
`tests/rtl/test_tm_merger.py` and `tests/rtl/test_tm_core.py` passed on
each commit (9 tests).

### Not checked

- The whole design was packed, but not placed or routed, with these
  commits. At 0764386, `scripts/flow.py pack` gives 61,033 logic cells (73%)
  and 152 DP16KD, and 63,644 logic cells and 120 DP16KD with the merger of
  d0f8fe3 put back in the same tree, so the four mergers save 2,611 logic
  cells in the design.
- `tm_merger_links` is unchanged. It holds one LUT4 per used link, each a
  different function of four signals, so it cannot shrink without a change
  in `tm_resolve`.
- The DP16KD model returns the old word on a read in the cycle of a write,
  so the netlist runs do not cover the undefined value of the device. Only
  the RTL runs with inverted words do.
- The harness is not part of the repository or CI.

## Pair decision without a gate behind the chain (the change on 28bde2e)

The setup analysis of runs AO to AR (`runs/pnr_routing_attempts.md`) has
the pair decision 0.18 ns over the core period on three of four seeds, from
the registered pair sums into `decided`. Out of context it is the merger's
slowest path after the block RAM reads. On seed 3 of 28bde2e it runs from a
sum register through the carry-save LUT and the 35-bit chain, then through
the LUT that ANDs the sign with the pair's validity and too-far flag:

```
   0.395  decide[1].first_sum_TRELLIS_FF_Q_8/Q             X53/Y52/SLICEA.FF1
   1.743  carry-save LUT                                    X53/Y45/SLICEB.K0
   2.588  chain entry                                       X53/Y44/SLICEA.K1
   3.964  too_far_LUT4_C_Z_CCU2C_S1$CCU2_COMB1/F            X56/Y44/SLICEB.K1
   4.597  verdict_LUT4_Z_1/F                                X56/Y44/SLICEC.K0
   5.101  decided[1]_TRELLIS_FF_Q_1/M                       X56/Y45/SLICEB.FF1
```

The chain itself takes 1.4 ns of the 5.1. Routing takes 3.0 ns in four
hops, and the last two (chain to LUT, LUT to register) exist only for the
gate. We therefore moved the gate in front of the chain:

- A pair that is too far or has an invalid right candidate adds 2^34, and
  a pair with an invalid left candidate adds 2^35, on two bits of the
  carry operand that are zero for every pair sum. The sign of the total is
  then positive, and the chain's sum bit goes straight into `decided` and
  `dup`. The sums stay below 2^34, so the chain grows from 35 to 37 bits.
- The candidates of the next decision are registered as one-hot picks from
  the pair history, so each validity term is one AND-OR deep and enters the
  chain near its top.
- The valid bits and the threshold are still read in the decision cycle,
  so `done` and `dup` should not change in any cycle, which the lockstep
  comparison below checks.

On seed 3 the decision register now sits in the chain's last slice:

```
   0.395  decide[1].first_sum_TRELLIS_FF_Q_12/Q            X70/Y52/SLICEC.FF1
   1.702  carry-save LUT                                    X70/Y45/SLICED.K0
   2.689  chain entry                                       X70/Y44/SLICEC.K1
   4.009  decide[1].total_CCU2C_S1$CCU2_COMB1/F             X73/Y44/SLICEC.K1
   4.043  decided[1]_TRELLIS_FF_Q_8/DI                      X73/Y44/SLICEC.FF1
```

A carry select was tried first: the low 17 bits on one chain and the upper
18 bits on two chains, for a carry of 0 and 1, with a LUT choosing between
them. The chains were shorter, but the carry-save outputs then drive two
chains, and the added routing made the path slower. It was not kept.

| RTL | Fmax seeds 1, 2, 3 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | Into `decided` (ns) | Into `dup` (ns) |
|---|---|---|---|---|---|---|---|
| 28bde2e | 174.6, 178.4, 180.0 | 1,382 | 1,006 | 187 | 807 | 4.66, 4.96, 5.10 | 4.42, 4.72, 4.72 |
| carry select, not kept (seeds 1, 2) | 181.2, 181.7 | 1,467 | 1,043 | 211 | 807 | 5.20, 4.99 | 4.80, 4.65 |
| the change on 28bde2e | 180.0, 180.1, 180.2 | 1,409 | 1,029 | 189 | 819 | 3.86, 3.97, 4.04 | 4.42, 4.23, 4.37 |

Fmax comes from the command of the result section at 160 MHz, each seed
into its own folder, and the cell counts were equal on every seed.
nextpnr reports one path per clock, so we ran nextpnr a second time on
each tidied netlist with the same options and `--sdf`, and took the worst
path into each register group from the routed SDF with the analysis of
`scripts/setup_paths.py`. The second runs reached 175.2, 178.4 and 180.8
MHz on 28bde2e and 180.0, 180.1 and 180.2 on the change. The path into
`decided` is 0.80 to 1.06 ns shorter. The worst path of the change is the
block RAM read into the pick registers on every seed:

```
Info:   clk-to-q  4.26  4.26 Source pair[1].store[0].half[1].ram.DOB7
Info: Max frequency for clock 'clk': 180.12 MHz (PASS at 160.00 MHz)
```

### Lockstep comparison

The harness of the earlier comparison is outside the repository, so we
wrote one of the same form. It runs the RTL of 28bde2e under a renamed
module beside the change in Verilator 5.046 and compares `done` and `dup`
after every rising edge. The stimulus is the 2,400 vectors of
`test_merger_verilator` and the 2,400 of `test_merger_model_vectors` as
clean events, then random events of six kinds: clean, one field (a valid
bit, the threshold, a weight or a parameter) changed in one cycle of four,
a second start, a reset, threshold or weight writes in one cycle of three,
and 40 cycles of random inputs.

| Run | Random events | Cycles | Result |
|---|---|---|---|
| the change with the too-far flag left out of the gate | 20,000 | 792,467 | fails, 171,476 cycles differ, the first at cycle 63 |
| the change, seeds 1, 2 and 3 | 20,000 each | 786,000 to 793,000 each | pass |
| the change with the test vectors, seeds 21 and 22 | 200,000 each | 8.04 and 8.05 million | pass |
| tidied netlist of the change from `test_netlist_units` against the RTL of 28bde2e, with the test vectors, seed 31 | 20,000 | 932,496 | pass |

A 200,000-event run had about 185,700 completed events, 99,500 of them
with duplicates. The netlist run used the Yosys ECP5 cell models and the
DP16KD and MULT18X18D models of `sim/primitives`. The unit testbench
also fails on the change with the too-far flag left out (428 and 640 errors
in the two 2,400-vector runs) and with the left validity left out (465 and
383). `tests/rtl/test_tm_merger.py`, `test_tm_resolve.py` and
`test_tm_core.py` (16 tests) and the merger and resolution tests of
`test_netlist_units.py` (4 tests) pass on the change.

### Not checked

- The whole device was not synthesized, placed or routed with the change,
  so the 0.18 ns of runs AO to AR is not shown to be recovered there, and
  `tm_core` was not run out of context.
- The `dup` flip-flops of the last two decisions have a clock enable and a
  reset, so they cannot share the chain's last slice. Their path is now
  0.3 to 0.6 ns longer than the one into `decided`.
- The harness is not part of the repository or CI.
