# Smoke case on the synthesized netlist

## dbd6016

`make netlist-smoke` passes on the synthesized netlist of dbd6016 (the slot
reader's counts from side copies, the registered scan repeat and left
register reads answered a cycle later from registers) (Verilator 5.046,
seed 1, build 737 s, run 47 s, beside that commit's release run): output
from event 417, 107 events compared, 0 mismatched, 1 of 1 replies, first
output bit 974 to 1,058 ps after E + 400, as on 20f22f7.


## 20f22f7

`make netlist-smoke` passes on the synthesized netlist of 20f22f7, whose
RTL is that of 50eee8f (majority expected tag and the other event path
fixes) (Verilator 5.046, seed 1, build 800 s, run 69 s, beside that RTL's
routing): output from event 417, 107 events compared, 0 mismatched, 1 of 1
replies, first output bit 974 to 1,058 ps after E + 400, as on e2d2d17.

## e2d2d17

`make netlist-smoke` passes on the synthesized netlist of e2d2d17, the commit of its release run, whose RTL is that of 53d4411 (`SIDE_OFFSET` taken into one left lane register before the lane adders) (Verilator
5.046, seed 1, build 522 s, run 35 s, beside that run's routing): output
from event 417, 107 events compared, 0 mismatched, 1 of 1 replies, first
output bit 974 to 1,058 ps after E + 400, as on 085c3ac.

## a9d8532

`make netlist-smoke` passes on the synthesized netlist of a9d8532, the
commit of its release run (Verilator 5.046, seed 1, build 624 s, run 39 s,
beside that run's routing): 107 events compared, 0 mismatched, 1 of 1
replies.

## 085c3ac

`make netlist-smoke` passes on the synthesized netlist of 085c3ac, the RTL
of the release run of 1308332 (build 586 s, run 40 s): output from event
417, 107 events compared, first output bit 974 to 1,058 ps after E + 400,
as on 7f12031.

## 7f12031

`make netlist-smoke` passes on the synthesized netlist of 7f12031, in a
clone of that commit: output from event 417, 107 events compared, first
output bit 974 to 1,058 ps after E + 400, as on 992f23d.

## 992f23d

`make netlist-smoke` passes on the synthesized netlist of 992f23d, in a
clone of that commit (build 533 s): output from event 417, 107 events
compared, first output bit 974 to 1,058 ps after E + 400.

## 2c73350

`make netlist-smoke` passes on the synthesized netlist of 2c73350 (build
598 s):

```
START output checked from event 484 at 195244497 ps
LATENCY offset from the expected start: 974 to 1005 ps over 40 events
TB PASS smoke: 40 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 1 of 1 replies with 0 errors, 1 output locks, 0 lane frames lost (netlist, verilator, seed 1, build 598 s, run 40 s, ...)
```

## 4c166ea

`make netlist-smoke` passes on the synthesized netlist of the RTL of
4c166ea, in a clone of 7de88b9 (build 919 s):

```
START output checked from event 484 at 195244497 ps
LATENCY offset from the expected start: 974 to 1005 ps over 40 events
TB PASS smoke: 40 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 1 of 1 replies with 0 errors, 1 output locks, 0 lane frames lost (netlist, verilator, seed 1, build 919 s, run 79 s, ...)
```

## 67c53d5

`make netlist-smoke` passes on the synthesized netlist of 67c53d5, the
commit of the four-seed release run, in a work tree of that commit:

```
START output checked from event 482 at 194444497 ps
LATENCY offset from the expected start: 974 to 1006 ps over 42 events
TB PASS smoke: 42 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 1 of 1 replies with 0 errors, 1 output locks, 0 lane frames lost (netlist, verilator, seed 1, build 571 s, run 37 s, ...)
```

The same case on the RTL of 67c53d5 compares 40 events. Both compare fewer
than the 74 below, because the left grid alignment lengthens the first
lock. The netlist has no delays, so the grid detector's simulation launch
delay is absent there and its result depends on the simulator's order of
events.

## b8a80dd

The smoke case passes on the synthesized netlist of commit b8a80dd, whose
RTL is that of ffba965. We ran it with

```
make netlist-smoke NETLIST_BUILD=<build folder outside the checkout>
```

which runs `python3 scripts/netlist_sim.py --case smoke`. The script takes
`tm_top.json` from the synthesis stage of the flow (`scripts/flow.py synth`,
cached as `synth-9e4d25909e02318c`), writes it as Verilog with Yosys
(`read_json`, `write_verilog -noattr`) and builds the top-level testbench
around it in Verilator 5.046, with the options of the RTL runs, seed 1. The
case files are generated as for the RTL, and the verdict is judged the same
way, from the TB line and the reply checks.

```
START output checked from event 450 at 181644497 ps
LATENCY offset from the expected start: 974 to 1032 ps over 74 events
TB PASS smoke: 74 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 1 of 1 replies with 0 errors, 1 output locks, 0 lane frames lost (netlist, verilator, seed 1, build 1039 s, run 71 s, ...)
```

The build took 1,039 s and the run 71 s (222 us of simulated time at
3.16 us/s) on a machine shared with place-and-route and coverage runs. The
script then gained a lock on its build folder, and a second run with the
committed script took the cached build and passed in the same way (run
64 s). The same case on the RTL compares the same 74 events
(`runs/tb_regression.md`).

We chose Verilator because it is the simulator of the top-level cases, and
it builds the netlist of 109,429 cells in about 17 minutes and runs the
case in about a minute. On the RTL the smoke input took 30 s in Verilator
against 350 to 373 s for 250 us in Icarus (`runs/tb_smoke.md`), so Icarus
was not pursued for the netlist.

## Cell models

Yosys ships behaviour for the logic, flip-flop and I/O buffer cells only.
Its ECP5 `cells_sim.v` declares DP16KD without behaviour, and `cells_bb.v`
holds MULT18X18D and the clock and I/O primitives as black boxes. The
script therefore reads these files:

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 56,873 | Yosys `ecp5/common_sim.vh` |
| LUT4 | 41,937 | Yosys `ecp5/common_sim.vh` |
| CCU2C | 9,859 | Yosys `ecp5/ccu2c_sim.vh` |
| TRELLIS_DPR16X4 | 419 | Yosys `ecp5/common_sim.vh` |
| `$_TBUF_` (MDIO) | 1 | Yosys `simcells.v` |
| MULT18X18D | 135 | written by `scripts/netlist_sim.py` in this run, now `sim/primitives/MULT18X18D.v` |
| DP16KD | 120 | written by `scripts/netlist_sim.py` in this run, now `sim/primitives/DP16KD.v` |
| EHXPLLL, CLKDIVF, DCCA, ECLKSYNCB | 3, 2, 2, 2 | `sim/primitives/` |
| DELAYF, IDDRX2F, IDDRX1F, ODDRX2F, ODDRX1F | 30, 30, 5, 5, 6 | `sim/primitives/` |

The Yosys files are read where Yosys installs them, as Verilator
libraries. `cells_sim.v` itself is not read, because it only adds the
empty DP16KD and includes the flip-flop and I/O cells a second time. The
script stops the build if two of these files define the same module, if
`cells_sim.v` gains a cell with behaviour that is not read, or if a netlist
cell has no model. None of these occurred.

The MULT18X18D model has the input, pipeline and output registers on any of
the four clocks with their enables and resets, and signed or unsigned
operands. The DP16KD model holds 1,024 units of 18 bits in the `INITVAL`
layout that Yosys writes, takes 9, 18 and 36-bit ports with the address and
byte-enable pins of the Yosys memory mapping, and reads synchronously
without the output register. Either model stops the simulation on a
setting it does not cover. The netlist uses DP16KD in two settings (119
blocks at 36 bits, one at 9 bits with read-before-write) and MULT18X18D in
three (92 with input and output registers and 40 with the output register
only, from `tm_mult18`, and 3 without registers that Yosys inferred from
index products in `tm_output`).

Before the run we compared both models with their sources in Icarus 13, in
the build folder. The checks were committed later, with four of the five
memories, as `tests/rtl/test_netlist_models.py`.

- `tm_mult18` with the MULT18X18D branch on the model against its
  behavioural branch, both `INPUT_REGS` settings, random operands with the
  extreme values and a toggling clock enable: 19,995 cycles, no difference.
- Five memories (36 bits with byte enables and an initial value, a 36-bit
  ROM, 18 bits with a synchronous output reset, 2,048 x 9 with a
  read-write port) through `synth_ecp5` against their RTL, random traffic
  with collisions: 39,610 cycles with known RTL outputs, no difference.
  The first version of the model read the memory through a function in a
  continuous assignment, which is not sensitive to the memory, and failed
  5 cycles of this check. It was fixed before the run above.

The MULT18X18D setting without registers was not part of the first check.
It passes the product straight through.

After this run the two models moved with unchanged behaviour from the
script to `sim/primitives/` (dab6cc8), where `tests/rtl/test_netlist_models.py`
repeats the two checks. The case was run again on commit 2281dc3, with the
models there and the shared runner functions of 8a81354, on the same
netlist, and passed:

```
TB PASS smoke: 74 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 1 of 1 replies with 0 errors, 1 output locks, 0 lane frames lost (netlist, verilator, seed 1, build 861 s, run 58 s, ...)
```

## Runs

| Run | DP16KD | Netlist | Result |
|---|---|---|---|
| RTL, ffba965 (regression record) | RTL | | pass, 74 events |
| 1 | empty Yosys cell | as synthesized | fail, 1,774 fields in 73 events, 0 of 1 replies |
| 2 | model | as synthesized | pass, 74 events |
| 3 | model | one MULT18X18D changed | fail, 271 fields in 16 events |
| 4, 4f9a914 | model | carry map and tidy step, as synthesized | pass, 74 events |

In run 1 the DP16KD outputs were undriven. Every output frame from event
450 on carried tag 0, 72 events missed the latency check because their
frame was taken for another event by its tag, and the ARP request got no
reply. A planted run on the same empty cell failed in the same way, so it
told nothing about the plant. A run with the empty cell under the
system's Verilator 5.032, which a missing-tool check took from the path by
mistake, sent no output frame at all.

Run 4 used the netlist of commit 4f9a914, whose RTL is that of 5f11fba,
after the carry map and the tidy step of `runs/pack_carry_chains.md`
(synthesis stage `synth-cebb738788ee9cd4`). Every chain head there takes
its carry from its own first half and has its CIN open, and every unread
carry out is open. The case passed with the same 74 events (build 1,135 s,
run 71 s).

In run 3 the output register of the stack 0 projection multiplier `mult_y`
of path 0 was switched off (`--plant 'core.stack[0].projection.g_path[0].unit.mult_y.mult:REG_OUTPUT_CLK=NONE'`),
so its product arrives a cycle early, and the case fails on the track
fields:

```
MISMATCH event 500 lane 1 track 2 qpt: got 0x31 expected 0x33
TB FAIL smoke: 74 events compared from 1 starts, 271 mismatched fields in 16 events, 0 latency misses, ...
```

The script also fails without running when the netlist or a tool is
missing (`TB FAIL smoke: no netlist ...`, `yosys not found`,
`verilator not found`).

## Not covered

- The clock, delay and I/O primitives ran as the project's behavioural
  models, as in the RTL runs, so the PLL, edge clock, divider, DELAYF and
  gearing cells of the netlist are checked only for their connections and
  parameters as those models read them.
- MULT18X18D and DP16KD ran as our own models of the Yosys mapping, not as
  vendor models. DP16KD output registers, write-through mode, chip selects,
  clock inversion and widths 1, 2 and 4, and the MULT18X18D shift inputs,
  bypass and cascade are not modelled, and the netlist uses none of them.
- The netlist is the synthesis output before packing, placement and
  routing, simulated without delays. Verilator has two states, and every
  TRELLIS_FF powers up at its reset value, so unknown values in the netlist
  are not seen.
- The testbench reaches the left PLL model by its RTL path, which
  flattening turns into the escaped name `\clocks.left_pll `. The script
  rewrites that one line in its copy of `tb_top.v`. Cases that force nets
  or set parameters of the RTL hierarchy are refused.
- Icarus was tried once on the netlist, with `cells_sim.v`, and stopped on
  its duplicate module declarations. It was not tried with the final
  library set, so there is no four-state run of the netlist.
- Only the smoke case and seed 1 were run.
