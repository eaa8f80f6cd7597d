# tm_resolve out of context

Resolution starts with the mergers. It builds the rank order across each
boundary in cycles 0 to 6, one left candidate per cycle against the six
right candidates, and reads the duplicate matrices when the mergers are done
(cycle 27). The rule is evaluated as the fixed-point iteration. A step is two
LUT levels: a LUT4 per neighbour link (duplicate, ranked first, not removed)
and a LUT4 for the OR of four links, so each candidate keeps three partial
removals. Registers sit every five levels and the state alternates between
removals and links. One cycle loads the links, nine cycles make two and a
half steps each, and the last makes one and a half, which is the 24 steps
that the longest chain of 25 candidates needs. `done` rises 38 cycles after
`start`.

## Result

Commit b34fdfe, `scripts/ooc.py` at 160 MHz, three seeds (1 and 2 side by side, 3 later):

```
python3 scripts/ooc.py --top tm_resolve --freq 160 --seed N --out build/ooc/tm_resolve_sN \
    rtl/core/tm_merger_links.v rtl/core/tm_resolve.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | 155.1 | 3271 | 2807 | 177 | 903 |
| 2 | 160.1 | 3271 | 2807 | 177 | 903 |
| 3 | 153.0 | 3271 | 2807 | 177 | 903 |

LUT4 and CCU2C are from the Yosys `stat` (1,440 of the LUT4 are the pinned
links), the rest from the nextpnr report. Seeds 1 and 3 miss 160 MHz by 3%
and 4%, and all three are at least 27% above 120 MHz. The worst path is one
cycle of five LUT levels, of which routing takes most. Seed 1:

```
Info:    routing  1.36  3.87 Net forward_one[36] (32,90) -> (36,80)
Info:    routing  1.15  5.20 Net forward_links_two[276] (36,80) -> (39,76)
Info:      setup  0.00  6.45 Source remover_TRELLIS_FF_Q_268.DI
ERROR: Max frequency for clock 'clk': 155.11 MHz (FAIL at 160.00 MHz)
```

## Changes on the way

| Version | Seed | Fmax (MHz) | Cycles from start | Worst path |
|---|---|---|---|---|
| Three steps per cycle on one survive bit per candidate | 1 | 94.4 | 35 | ten LUT levels of iteration |
| Three partial removals per candidate, three steps per cycle | 1, 2 | 113.1, 109.0 | 36 | eight LUT levels |
| Two and a half steps per cycle | 1, 2 | 134.2, 137.9 | 37 | seven LUT levels |
| Links pinned to LUT4 cells | 1 | 139.7 | 37 | six LUT levels, one a multiplexer into the state |
| Single-source state registers | 1, 2 | 155.1, 160.1 | 38 | five LUT levels |

- A single survive bit per candidate needs the OR of twelve (duplicate,
  survivor) pairs per step, three LUT levels. Splitting the removal into
  three ORs of four neighbours makes a step two levels, if every link is
  one LUT.
- Yosys and ABC shared the NOR of a candidate's three removals among its
  twelve links, which is one LUT level more per step. `keep` attributes on
  the levels did not stop it. The links are now LUT4 instances in
  `tm_merger_links`, with a behavioural branch for simulation.
- A multiplexer in front of a state register added a sixth level. The
  first cycle therefore only loads the links and clears the removals, and
  each state register has one source. That costs one cycle.
- The rank comparison first indexed `cand_n` and `cand_chi2` by a computed
  part-select (53 MHz). It is now a case on the row and a registered key.

## Budget

Mergers and resolution take 38 cycles against `LAT_MERGER` = 34. The four
extra cycles are the pad of the latency budget, so the core path
(projection to summary) takes 96 cycles against 92 + 4. A 37-cycle version
exists in the history at 139.7 MHz. Each cycle less would need the link
register to load in the cycle the matrices arrive, which puts the AND with
the rank order in front of the first step.

## Not checked

- Seeds 1 and 3 are below the 160 MHz aim. The logic is at its five
  levels, so a further gain must come from placement, which was not tried.
- The 24-step bound is argued from the stack structure and checked by the
  unit test, which includes zigzag chains of every length up to 25 whose
  model iteration changes at step 24. No formal proof was run.

## Fewer logic cells (625d55c, 6f56be9, fd8341f)

We measured the RTL of 508fb5a again with the carry map and netlist tidy
step that `scripts/ooc.py` now runs: 3,299 logic cells, 2,841 LUT4 and 202
CCU2C. Attributing the cells through the Yosys `src` attributes, and by
removing one function at a time, put 1,830 LUT4 in the iteration (1,440
pinned links and 390 ORs of four), about 660 LUT4 and 192 CCU2C in the rank
order, 288 LUT4 in the AND of the link register and about 330 LUT4 in the
left key select. The iteration is fixed by `tm_merger_links` and the 24
steps, so the three steps cut the rest:

- **Compare as a borrow (625d55c).** `left_key <= right_key` became a
  carry chain plus an equality tree, with inverters on the right layer
  counts, about 17 LUT4 per compare besides the chain. The compare is now the borrow of
  `{n_left, chi2_right} - {n_right, chi2_left}`, which equals the
  difference of the two {~n, chi2} keys with no inverted bit, and the
  register holds "right ranks first".
- **Link resets (6f56be9).** Each link flip-flop loads its duplicate bit in
  the load cycle and is held at zero by its synchronous reset while the
  neighbour ranks later. The rank order is written only in the six cycles
  after a start, so from the load cycle to `done` every link equals the
  AND it replaces. Both polarities of the rank order are stored, 144 more
  flip-flops, because each reset needs one of them without an inverter.
- **Left key select (fd8341f).** The six-way case on the row took about
  5.5 LUT4 a bit. It is now two gated pair selects and a third picked by
  row bit 2, four LUT4 a bit. Row 6 now selects candidate 4, which no
  compare reads.

| Commit | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 508fb5a | 3299 | 2841 | 202 | 903 | 153.8, 155.6, 157.5 |
| 625d55c compare as a borrow | 2970 | 2512 | 226 | 903 | 153.1, 154.4, 154.9 |
| 6f56be9 link resets | 2701 | 2243 | 226 | 1047 | 152.4, 149.4, 154.7 |
| fd8341f left key select | 2611 | 2153 | 226 | 1047 | 159.4, 157.2, 153.1 |

The runs used the command of the result section at 160 MHz with seeds 1,
2 and 3, each into its own folder. The cell counts were equal on all
seeds. fd8341f is 688 logic cells (20.9%) below 508fb5a and has 144 more
flip-flops. Every seed still misses 160 MHz, as before. The worst path of
each run is five LUT levels of the forward iteration, which the steps did
not change, with 5.2 to 5.5 ns of routing. Seed 3 of fd8341f:

```
Info:    routing  1.33  1.73 Net link[252] (3,79) -> (15,79)
Info:    routing  1.37  4.05 Net forward_one[63] (15,79) -> (7,86)
Info: 1.29 ns logic, 5.24 ns routing
ERROR: Max frequency for clock 'clk': 153.12 MHz (FAIL at 160.00 MHz)
```

A fourth step, each compare as a chain of eight instantiated CCU2C whose
first half takes the carry of bit 0 from its LUT2, packed into 2,563 logic
cells (202 CCU2C) and passed the tests and the lockstep comparison, but gave
154.7, 147.1 and 155.7 MHz. Seed 2 is 5.5% below 508fb5a, so it was not
committed. Its worst path is the same iteration path.

### Lockstep comparison

A harness outside the repository ran the RTL of 508fb5a under a renamed
module and each new version side by side in Verilator 5.046 and compared
`done` and `survive` after every rising edge, in every cycle. Its stimulus
was:

- the 2,400 vectors of `test_resolve_verilator` and the 2,000 model vectors
  of `test_resolve_model_vectors`, each as an event with the candidates held,
  a random duplicate matrix up to cycle 26 and the vector's matrix from
  cycle 27, and the next start 0 to 3 cycles after `done`;
- then random events of six kinds: clean, one input field (a valid bit, a
  layer count, a chi-square or a duplicate bit) changed in one cycle of
  four, a second start at a random cycle, a reset at a random cycle (with
  `start` in half of them), three starts 36 to 40 cycles apart, and 40
  cycles of random inputs with `start` in one cycle of six and `rst` in one
  of forty.

| Run | Random events | Cycles | Result |
|---|---|---|---|
| 625d55c with ties given to the right side | 20,000 | 1,419,880 | fails, 288,319 cycles differ, the first at cycle 283 |
| 625d55c, seeds 1 and 21 | 20,000 and 200,000 | 1.50 and 13.42 million | pass |
| 6f56be9, seeds 2 and 22 | 20,000 and 200,000 | 1.51 and 13.42 million | pass |
| fd8341f, seed 23 | 200,000 | 13,424,004 | pass |
| fd8341f with `SYNTHESIS` defined, links as LUT4 models, seed 24 | 50,000 | 3,486,148 | pass |
| tidied netlist of fd8341f (seed 1 run), seeds 8 and 27 | 2,000 and 20,000 | 230,055 and 1,508,720 | pass |
| the eight-cell chains, seeds 4 and 26, and with `SYNTHESIS` 5 and 25 | 20,000 and 200,000 | up to 13.45 million | pass |

A 200,000-event run had about 559,000 starts, 77,700 resets and 235,000
completed events, nearly all with a survivor. The netlist runs used the
Yosys ECP5 cell models. `tests/rtl/test_tm_resolve.py` and
`tests/rtl/test_tm_core.py` passed on each commit (10 tests), and
`tests/rtl/test_tm_sort.py` also on 625d55c.

### Not checked

- The whole design was not packed or placed with these commits.
- The link flip-flops now each have their own reset net, so each takes a
  slice's reset alone. Whether that costs slices in the full design was
  not measured.
- The harness is not part of the repository or CI.

## Again at b3bf8a5, and per-side copies of the removal ORs

We ran the RTL of fd8341f again as it stands at b3bf8a5 (the same
`tm_resolve.v` apart from lint comments), with the synthesis script that
builds synchronous resets shared by fewer than eight flip-flops in LUTs
(9716e2b). Every link flip-flop has its own reset, so the 360 link
registers now take a LUT each for their load and reset. The command is that
of the result section, at 160 MHz, seeds 1 to 3 side by side.

| RTL | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| b3bf8a5 | 2,902 | 2,444 | 226 | 1,047 | 152.5 | 150.4 | 156.3 |
| per-side OR copies, not kept | 3,286 | 2,828 | 226 | 1,149 | 150.7 | 147.8 | 141.3 |

The worst path of b3bf8a5 is again five LUT levels of the forward
iteration, from a removal register through three link LUTs, with 5.1 to
5.4 ns of routing against 1.29 ns of logic. Seed 2:

```
Info:   clk-to-q  0.40  0.40 Source forward_first.candidate[18].neighbour[8].present.source_TRELLIS_FF_Q.Q
Info:    routing  1.12  1.52 Net removal[78] (10,29) -> (8,33)
Info:    routing  1.34  3.82 Net forward_one[59] (8,33) -> (9,24)
Info:    routing  1.10  6.35 Net forward_two[46] (12,23) -> (15,21)
Info: 1.29 ns logic, 5.35 ns routing
ERROR: Max frequency for clock 'clk': 150.44 MHz (FAIL at 160.00 MHz)
```

The long hops are the outputs of the ORs of four links, each of which drives
the links of the six candidates on either side. We therefore built every
OR twice as LUT4 instances, one copy for the stack on the left and one for
the stack on the right, and kept two copies of the removal register, so
that each net drives six links. `tm_merger_links` was instantiated twice
per level for this, and synthesis removed the half of each instance that
nothing reads. The unit passed `tests/rtl/test_tm_resolve.py`, but it grew
by 384 logic cells and every seed was slower, with the same kind of path
and up to 5.8 ns of routing, so the change was taken back. No lockstep run
was made of it.

The resolution therefore still misses its 160 MHz aim on all three seeds
at b3bf8a5, by 2.4% to 6.0%. The latency leaves no cycle to add. Four LUT
levels per cycle would give 44 levels in the 11 cycles from `DUP_READY`,
where the 24 steps and the survive decision need 49. A gain must come from placement, and the
out-of-context flow has no region constraint to hold the five stacks of
links in order.

## Worst paths on 28bde2e, and per-side removal registers

`tm_resolve.v` and `tm_merger_links.v` are the same at 28bde2e as at
b3bf8a5. We ran the command of the result section at 160 MHz on seeds 1
and 2 side by side, then nextpnr a second time on each tidied netlist with
the same options and `--sdf`, and timed every endpoint at 6.25 ns with
`scripts/setup_paths.py`. The second runs gave the same Fmax.

| RTL | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | Failing endpoints, forward cycle | Failing endpoints, back cycle | Worst slack (ns) |
|---|---|---|---|---|---|---|---|
| 28bde2e | 1 | 152.5 | 2,902 | 1,047 | 28 | 2 | -0.309 |
| 28bde2e | 2 | 150.4 | 2,902 | 1,047 | 49 | 0 | -0.397 |
| per-side removal registers, not kept | 1 | 152.2 | 2,902 | 1,125 | 35 | 24 | -0.319 |
| per-side removal registers, not kept | 2 | 148.5 | 2,902 | 1,125 | 23 | 23 | -0.482 |

Every failing endpoint is a step of the iteration, five LUT levels with
1.30 ns of logic and 5.0 to 5.4 ns of routing. Nearly all of them end on
`remover`, in the forward cycle. Seed 2:

```
   0.395  removal register                                  X10/Y29/SLICEA.FF1
   1.700  forward_first.candidate[19].neighbour[8].present.lut/F    X8/Y33/SLICED.K1
   2.479  forward_one OR                                    X8/Y33/SLICED.K0
   4.001  forward_second.candidate[15].neighbour[7].present.lut/F   X9/Y24/SLICEB.K1
   5.247  forward_two OR                                    X12/Y23/SLICED.K0
   6.529  forward_third.candidate[7].neighbour[9].present.lut/F     X15/Y21/SLICEB.K0
   6.647  remover_TRELLIS_FF_Q_56/DI                        X15/Y21/SLICEB.FF0
```

A step crosses from a candidate to the links of the six candidates on
either side, a route of 1.1 to 1.6 ns, and then to the OR of four links
near the link, a route of 0.5 to 1.1 ns. The forward cycle starts at the
removal registers and makes three crossings, while the back cycle starts
at `remover` and makes two. We therefore kept two copies of the removal
registers, each read by the links of one neighbouring stack, so that the
placer could put each copy halfway along a crossing and move half of it
into the back cycle. The copies cost 78 flip-flops, and the unit passed a
lockstep comparison of the form above against 28bde2e on 3,000 random
events. The forward and back cycles then failed by about the same amount,
but the worst slack did not improve on either seed, so the change was
taken back.

No change was found that shortens the worst paths without changing the
latency or the results:

- The 24 steps and the survive decision need 49 LUT levels in the 10
  cycles after the load, so a cycle must keep five levels. Four levels a
  cycle would need 13 cycles, which makes `LAT_RESOLVE` three cycles
  longer.
- The routing is set by where the placer puts 30 candidates whose links
  reach both neighbouring stacks. The per-side OR copies at b3bf8a5 were
  slower, and the per-side removal registers here only moved delay from
  one cycle to the other.

The resolution meets 120 MHz in runs AO to AR, whose setup analysis lists
no resolution endpoint among the failing groups of the core.

### Not checked

- Seed 3 was not run on 28bde2e.
- The per-side removal registers were compared in lockstep on 3,000
  random events only, and their netlist was not simulated.
