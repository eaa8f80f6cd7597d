# tm_projection out of context

The projection of one stack has four paths. Each path owns a copy of the
geometry table in one EBR and two MULT18X18D, and takes frame position k of
the six layers, one layer per cycle. A tracklet is read from the table in the
cycle it issues, multiplied two cycles later and saturated over the next two,
so layer 5 lands in cycle 10 and `done` rises exactly `LAT_PROJ` = 10 cycles
after `start`.

## Result

Commit 4c2c884, `scripts/ooc.py` at 160 MHz, three seeds run side by side:

```
python3 scripts/ooc.py --top tm_projection --freq 160 --seed N --out build/ooc/tm_projection_sN \
    rtl/core/tm_mult18.v rtl/core/tm_projection_path.v rtl/core/tm_projection.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 1 | 184.8 | 763 | 2038 | 4 | 8 |
| 2 | 189.2 | 763 | 2038 | 4 | 8 |
| 3 | 188.1 | 763 | 2038 | 4 | 8 |

Before packing, nextpnr counts 729 LUT4 (601 logic and 128 carry). The unit
needs about half of the 1,400 LUTs that the requirements estimate for it.
Most flip-flops are the held outputs (960) and the result chains that keep
layers 0 to 4 until layer 5 is ready (560).

## Critical path

The first placement had the geometry EBR driving the MULT18X18D input
registers directly and failed at 160 MHz:

```
Info:   clk-to-q  4.26  4.26 Source g_path[1].unit.geometry.0.0.DOB15
Info:    routing  2.08  6.35 Net g_path[1].unit.entry[33] (58,46) -> (69,58)
Info:      setup  0.04  6.39 Source g_path[1].unit.mult_y.mult.B9
ERROR: Max frequency for clock 'clk': 156.54 MHz (FAIL at 160.00 MHz)
```

The inferred EBR has no output register, so its 4.3 ns clock-to-output is
followed by whatever route reaches the DSP column. We register the table
entry in the fabric next to the EBR and run the multipliers with their output
registers only (`tm_mult18` with `INPUT_REGS = 0`). The fabric register takes
the place of the DSP input register, so the latency is unchanged. An
unregistered MULT18X18D input has 2.5 ns of setup to the output register,
which leaves about 3 ns at 160 MHz for the route from the fabric register.

| Version | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|
| EBR into the DSP input register | 156.5, not run, not run |
| EBR into a fabric register, DSP output register only, e6a7f0c | 189.3, 185.6, 190.5 |
| Same design, loop variables renamed, 4c2c884 | 184.8, 189.2, 188.1 |

The remaining worst path is the same EBR read into its fabric register:

```
Info:   clk-to-q  4.10  4.10 Source g_path[2].unit.geometry.0.0.DOA9
Info:    routing  1.31  5.41 Net g_path[2].unit.entry[9] (60,46) -> (54,54)
Info: Max frequency for clock 'clk': 184.77 MHz (PASS at 160.00 MHz)
```

## Notes

- The failing run was made before the generated tables were committed, with
  random table contents in a scratch copy. Table contents do not change the
  netlist structure, and every later run uses `rtl/tables`.
- Timing in the full device, with the five projections placed next to their
  lanes, was not run here.

## Fewer cells at unchanged outputs (786b685, ab276ca)

We re-measured 508fb5a first, since `scripts/ooc.py` now runs the carry map
and the netlist tidy step. All runs use the command and sources above at
160 MHz. The two commits below keep the ports, the schedule and `LAT_PROJ`,
and every output matches 508fb5a in every cycle. Both pass
`tests/rtl/test_tm_projection.py` and `tests/rtl/test_tm_core.py`, and the
smoke case passes on a `git archive` of ab276ca.

| Commit | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|
| 508fb5a | 732 | 602 | 64 | 2,038 | 4 | 8 | 186.5, 187.1, 188.2 |
| 786b685 | 630 | 500 | 64 | 2,043 | 4 | 8 | 188.9, 188.8, 183.5 |
| ab276ca | 630 | 500 | 64 | 1,911 | 4 | 8 | 188.2, 178.0, 188.3 |

The unit is now 13.9% smaller in logic cells and has 6.2% fewer FFs. Neither
target is met: 20% fewer logic cells would be 585 and 30% fewer FFs would be
1,426. Seed 2 of ab276ca is 4.9% below seed 2 of 508fb5a, the worst seed is
4.6% below the worst seed before, and all stay above 160 MHz.

### Where the cells were

Yosys drops the `src` attribute of LUT4 cells in ABC, so each LUT4 was
followed forward to the first flip-flop, EBR or DSP input it feeds, and
that cell's `src` line was counted. On 508fb5a, where the packed count is
two cells above the 602 LUT4 and 64 CCU2C:

| Function | Logic cells | FF |
|---|---|---|
| word select into the y and dy issue registers (80 bits) | 400 | |
| word select into the table address (16 bits and the layer) | 82 | |
| saturation of yl and yr | 104 | |
| sequence, load, reset and select terms shared by the paths | 16 | 6 |
| yl and yr sums (eight 15-bit chains of 8 CCU2C) | 128 | |
| held outputs (yl, yr, a, row, valid) | | 960 |
| result chains of layers 0 to 4 | | 560 |
| table entry register and the two-stage y and dy delays | | 304 |
| yl and deflection registers | | 108 |
| offset register | | 56 |
| registered table write port | | 44 |

The word select was the largest item at five LUT4 per bit. The held outputs
and the result chains, 1,520 FFs, are needed as long as the outputs hold
between two `done` pulses and every layer is sampled in its own cycle.

### Word select (786b685)

The select was `start ? 0 : cycle[2:0]`, four select inputs into every bit.
A layer result reaches the outputs only when it issued 0 to 5 cycles after
the start that leads to `load`, so the select may be anything in other
cycles. Layers 1 to 5 are now picked by a one-hot register that a start
sets to layer 1 and that shifts once per cycle, and layer 0 by `start`.
ABC still folded `start` into every bit and spent five LUT4 on it, so the OR
of the later layers is a kept net. It maps into three LUT4 per bit, and the
start select adds one.

| Variant | TRELLIS_COMB, seed 1 |
|---|---|
| one-hot select, start select after the later layers, nothing kept | 726 |
| AND-OR of six layers, selects of layers 1 to 5 gated by `!start`, kept or not | 731 |
| each pair of layers kept as one net | 827 |
| OR of the later layers kept, start select after it (786b685) | 630 |

### Multiplier registers (ab276ca)

The y and dy fields waited two fabric cycles for the table entry, and the
dy product waited one more in the `deflection` register. The path now
instantiates its two MULT18X18D itself. The tracklet fields go into the A
input registers one cycle after issue, the entry still comes from the
fabric register into the unregistered B inputs, and the dy product also
passes the DSP pipeline register. That removes `y_hold`, `dy_hold` and
`deflection`, 33 FFs per path.

nextpnr times a MULT18X18D with only one input register as one with none
(`MULT18X18D_REGS_OUTPUT`), so the A inputs are held to the output register
setup, which is longer than the input register setup. The pipelined product
is timed from B to the output register, and the internal path from the
pipeline to the output register is not timed by nextpnr. The worst path is
still the table read into its fabric register:

```
Info:   clk-to-q  4.26  4.26 Source g_path[2].unit.geometry.0.0.DOB10
Info:    routing  1.36  5.62 Net g_path[2].unit.entry[28] (58,46) -> (58,56)
Info: Max frequency for clock 'clk': 177.97 MHz (PASS at 160.00 MHz)
```

### Not taken

The word select can also end in gated registers: layer 0 and layer 5 are
captured straight from `in_word` into flip-flops that a synchronous reset
holds at zero outside their cycle, layers 1 and 2 and layers 3 and 4 each
take one LUT4 into a register cleared by a start, and one LUT4 ORs the four
registers in front of the A input. On ab276ca with seed 1 that packs into
552 logic cells (24.6% below 508fb5a) at 190.6 MHz, but with 2,151 FFs, 240
more than ab276ca. The unit already has three times as many FFs as LUT4,
the full design holds 57,000 to 65,000 FFs of 83,640, and the analytic
placer has failed to legalise flip-flops with control sets of their own
(`runs/pnr_routing_attempts.md`), while this version adds three new reset
signals. It was not committed and went through no lockstep run.

### Lockstep comparison

A testbench in the build folder drives a renamed copy of the 508fb5a RTL and
the new RTL from the same inputs and compares `done`, `out_valid`, `out_yl`,
`out_yr`, `out_a` and `out_row` after every rising edge, in Icarus with
four-state values, so an X on one side only also counts. Both commits ran
the same 15 cases without a mismatch:

- the model vectors of the unit test for stacks 0 to 4, 4,000 events each
  with a start every 48 cycles
- the reset case of the unit test (stack 3, a reset inside every seventh
  event, 571 resets)
- stack 2 after a host write of all 128 entries with random values
- eight random runs of 200,000 cycles on stacks 0 to 4, in regimes of 2,000
  cycles that vary the start spacing (every 8 to 100 cycles on average,
  which restarts running events), input words that change every cycle or
  never, table writes to random addresses, also inside events, and resets
  of one to several cycles, half of them with a start in the last reset
  cycle or the first cycle after it. Together they hold 108,697 starts,
  60,382 of them restarts, 18,471 resets, 217,757 table writes (109,660
  inside an event) and 48,218 `done` pulses.

A planted difference, where a restart does not clear the one-hot select,
gave 38,418 to 48,617 mismatching cycles in each of the eight random runs.
The seven cases from the unit test passed with it, since they never start
an event while one runs.

The same testbench also ran the synthesized and tidied stack 0 netlists of
both commits (the seed 1 runs above), written out by Yosys and simulated
with the Yosys cell models and `sim/primitives`, so the instantiated
MULT18X18D and its registers are covered there. Netlist flip-flops start
at zero where the RTL starts unknown, so cycles in which the reference
outputs hold an X were counted apart (15 to 149 per run) and not compared.
Six shorter cases passed on each netlist without a mismatch: the first 300
model events of stack 0 with and without the resets of the unit test, and
four random runs of 20,000 cycles (5,790 starts, 3,386 of them restarts,
505 resets, 15,413 table writes and 2,611 `done` pulses in all). Two earlier
runs on the ab276ca netlist that compared those cycles as well mismatched
in the first 15 cycles only, before the first `done`. Netlist runs over the
full 4,000 events and 100,000 random cycles were stopped unfinished after
about eight minutes.

### Not checked

- Neither target is met. The held outputs and result chains keep 1,520
  FFs, and a DP16KD output register could replace the 144 FFs of the table
  entry, but Yosys infers no output register for the EBR, and an
  instantiated DP16KD would need the table as INITVAL parameters generated
  from the table files.
- The timing of the DSP pipeline register and of an A input register
  beside an unregistered B input rests on nextpnr's model as described
  above.
- The whole device was not packed, placed or routed with these commits.
