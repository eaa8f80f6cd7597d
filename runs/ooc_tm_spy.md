# tm_spy out of context

`tm_spy` holds the 34 spy buffers, one EBR of 512 words of 36 bits per lane.
The lanes write on the left and right lane clocks, and the system clock
reads them through a lane and word address with the data four cycles later.
As in the first run of the unit (`runs/ooc_tm_sys.md`), all three clocks are
timed at 166 MHz, although the lane clocks run at 100 MHz and the system
clock at 125 MHz. The runs use the flow's carry map and netlist tidy step.

```
python3 scripts/ooc.py --top tm_spy --freq 166 --seed N \
    --out /var/cache/track-merger/spy/<name> rtl/eth/tm_sys_sync.v rtl/spy/tm_spy.v
```

## Result

Fmax is the worst of the three clocks, in MHz. LUT4 and CCU2C are from the
Yosys `stat`, the rest from the nextpnr report. Every version takes 34 DP16KD.

| Commit | TRELLIS_COMB | LUT4 | CCU2C | FF | DP16KD | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| 508fb5a | 2,885 | 1,931 | 476 | 2,989 | 34 | 163.3 | 160.8 | 174.8 |
| 9b10c81 | 2,068 | 1,114 | 476 | 2,902 | 34 | 171.2 | 172.7 | 177.8 |
| a8196d4 | 1,917 | 1,031 | 442 | 2,868 | 34 | 156.8 | 183.5 | 175.5 |

The unit packs into 968 logic cells fewer than at 508fb5a (33.6%). The same
runs by clock:

| Commit | Seed | Left lane | Right lane | System |
|---|---|---|---|---|
| 508fb5a | 1 | 195.5 | 163.3 | 187.6 |
| 508fb5a | 2 | 160.8 | 172.6 | 167.8 |
| 508fb5a | 3 | 205.7 | 188.9 | 174.8 |
| 9b10c81 | 1 | 214.3 | 232.5 | 171.2 |
| 9b10c81 | 2 | 245.7 | 210.0 | 172.7 |
| 9b10c81 | 3 | 249.2 | 229.3 | 177.8 |
| a8196d4 | 1 | 231.0 | 242.4 | 156.8 |
| a8196d4 | 2 | 221.4 | 240.6 | 183.5 |
| a8196d4 | 3 | 235.7 | 234.9 | 175.5 |

Seeds 1 and 2 of 508fb5a miss 166 MHz on a lane clock, through the store
decision and the enables of the slot step. At a8196d4 the lane clocks pass
with at least 55 MHz to spare. Seed 1 of a8196d4 misses on the system clock
by 5.5%, on the same kind of path that the first run of the unit recorded,
an EBR output into its fabric register placed 40 columns away:

```
Info:   clk-to-q  4.26  4.26 Source lane[18].memory.0.0.DOB10
Info:    routing  2.11  6.38 Net lane[18].read_q[28] (89,46) -> (49,45)
ERROR: Max frequency for clock   'clk_sys': 156.84 MHz (FAIL at 166.00 MHz)
```

The worst clock of that seed is 4.0% below that of 508fb5a, and seeds 2 and
3 stay above 166 MHz.

## Where the cells were

At 508fb5a the cells were attributed through the `src` attributes and the
nets that the LUTs drive:

| Function | LUT4 | CCU2C |
|---|---|---|
| read multiplexers, five groups of eight lanes and the group select | 1,387 | 0 |
| slot base step, `base + 5`, per lane | 1 | 5 |
| write address, `base + word`, per lane | 0 | 5 |
| slot step, `slot + 1`, per lane | 1 | 4 |
| word count, freeze hold, store, wrap and cut, per lane | 12 | 0 |
| pointer capture and valid flags | 68 | 0 |

Half of the unit was the read multiplexer, because each 36-bit lane word
passed two stages of binary selects. The three carry chains of each lane
took 30 cells with their two bit-0 inverters.

## Cuts

9b10c81 clears the EBR output of every lane but the addressed one. The read
port reset of the DP16KD (`RESETMODE` SYNC) takes the compare of
`read_lane` with the lane number, so the fabric register after the EBR holds
zero for all other lanes and the lanes can be merged by an OR tree. The tree
has one group for the left input lanes, one for the right input lanes and
one for the output lanes, as the floorplan places them. That is 11 LUT4 per
bit in the groups and one for the final OR, 432 in all, and the lane decode
takes 44. The group select copies and their registers are gone.

a8196d4 steps the slot and its base in one carry chain,
`{slot, base} + {1, 5}`. The base stays at or below 475, so the sum never
carries into the slot field. Since the base is five times the slot, its bit
0 always equals `slot[0]`, so the register drops that bit and the chain adds
`{1, slot[0]}` to the upper eight bits. This saves a chain's overhead and
both bit-0 inverters in each lane.

At a8196d4 the lane logic is 13 CCU2C (8 for the slot and base, 5 for the
write address) and about 14 LUT4 per lane, the OR tree 432 LUT4, the lane
decode 44 and the pointer flags 68.

## Tried and not kept

- Fabric zeroing. The first form of 9b10c81 cleared the fabric register
  after the EBR with a sync reset from the registered lane address. It took
  2,078 cells but the system clock fell to 162.4, 159.9 and 153.5 MHz,
  because the placer moved those registers up to 41 columns away from their
  EBRs. A registered compare per lane (2,108 cells) still failed seed 3 at
  162.1 MHz.
- A slot-major layout. We stored word w of slot s at `{w, s}` and word 4 in
  the 32 free words above slot 95 of each quarter, so a lane writes without
  an address adder. It packs into 1,428 cells and passes all clocks out of
  context. The read side, however, must divide the word address by five,
  and that logic sits between the register that drives `read_word` and the
  address pins of 34 EBRs. An out-of-context run does not time input ports,
  so we wrapped the unit with registers on `read_lane` and `read_word` in
  the system clock, as `tm_sys` drives them. The system clock then reached
  only 124.0, 117.0 and 113.8 MHz on seeds 1 to 3, through eight LUT levels
  of the division. The same division written as 480 compares took 718 LUT4.
- A running write address that returns to the slot base after a cut. Yosys
  built the base hold and the return into the data path, giving 2,243 LUT4
  against 1,114.
- The pointer valid flag written as a constant set with the pointer's clear.
  Each lane still takes an AND for the flag and its inverse for the clear,
  because the flow maps only active-high sync resets.

With registers on the read address inputs, the system clock reaches these
figures (the wrapper is not part of the repository):

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 508fb5a | 181.0 | 174.2 | 167.0 |
| 9b10c81 | 176.0 | 185.5 | 175.7 |
| a8196d4 | 175.8 | 179.0 | 172.4 |

## Lockstep runs

A testbench in the build folder drives the RTL of 508fb5a, renamed, and
the new RTL from the same stimulus. It compares every output (`frozen`,
`pointer_valid`, `pointer`, `wrapped`, `partial` and `read_data`) with
four-state equality after every edge of all three clocks. `read_data` is
compared in every cycle, not only four cycles after an address. Comparison
starts after the first five system cycles. Before that, the read pipeline
of 508fb5a is unknown in simulation, while the new one already reads zero.
Both commits ran the same cases with no mismatch:

| Case | Clock periods, left, right and system (ns) | Compared points | Lane resets, left and right | Freeze changes |
|---|---|---|---|---|
| unit test stimulus, seed 1, 8 rounds, every lane read back | 10.0, 10.1, 8.0 | 630,161 | 2, 0 | 16 |
| unit test stimulus, seed 3, 40 rounds | 10.0, 10.1, 8.0 | 1,365,428 | 8, 0 | 80 |
| random, seed 1 | 10.0, 10.1, 8.0 | 307,540 | 178, 207 | 307 |
| random, seed 2, 80% random writes | 8.0, 8.0, 8.0 | 355,941 | 245, 222 | 285 |
| random, seed 3, frequent resets and freezes | 10.0, 6.6, 12.2 | 482,702 | 1,374, 2,102 | 1,909 |
| random, seed 4, 30% random writes | 5.8, 14.2, 8.0 | 349,139 | 307, 126 | 52 |

Each random case runs 100,000 system cycles and then reads all 512 words of
lane addresses 0 to 35 while frozen. Its lanes write in stretches of random
writes, back-to-back events and sparse writes, with random data. Resets of
one to six cycles fall at random points of an event, and the freeze toggles
at random intervals, with pulses of up to four cycles now and then. The
read lane (0 to 63) and word (0 to 511) change in every system cycle.

Two planted differences were caught in a random case of 20,000 system
cycles (seed 5). An OR tree without lane 33 gave 2,097 mismatching points,
and a base step of `{1, 0}` instead of `{1, slot[0]}` gave 64,690.

`tests/rtl/test_tm_spy.py` passes on both commits, and on a `git archive`
of a8196d4 `tests/rtl/test_tm_sys.py` passes (10 tests) and so does the
smoke case of `scripts/run_tb.py` in Verilator:

```
TB PASS smoke: 74 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 1 of 1 replies with 0 errors, 1 output locks, 0 lane frames lost (verilator, seed 1, build 105 s, run 35 s, log build/tb/smoke/seed1/verilator.log)
```

## Not checked

- The whole device was not packed, placed or routed with this unit.
- The lane compare now drives the EBR read resets from `read_lane`, on the
  same edge as the address. Out of context that path starts at a port and is
  untimed, so it is covered only by the wrapper runs above, not by the
  placement of `tm_sys`.
- The crossing check and the netlist smoke test were not run. The EBR read
  reset uses the `RSTB` pin, which the project's DP16KD model implements
  but which no netlist run has exercised yet.
- Words 480 to 511 are never written, so both versions read their
  power-up value there, zero in the device. In simulation it is unknown in
  both, and the lockstep runs compared it as such.

## Again at b3bf8a5

The runs above predate the synthesis script that builds small synchronous
resets in LUTs (9716e2b) and takes its commands from `flow/synth.ys`
(25fcce4). We ran the unit again at b3bf8a5, whose `tm_spy.v` equals that
of a8196d4, with the command above at 166 MHz on seeds 1 to 3 side by side.
The cell counts did not change (1,917 logic cells, 1,031 LUT4, 2,868 FFs,
34 DP16KD).

| Seed | Left lane | Right lane | System |
|---|---|---|---|
| 1 | 237.9 | 189.8 | 166.5 |
| 2 | 231.0 | 215.2 | 172.6 |
| 3 | 236.3 | 231.6 | 180.1 |

Every clock meets 166 MHz on the three seeds, but seed 1 keeps only 0.3%.
Its worst path is the same as before, an EBR output into its fabric
register 34 columns away:

```
Info:   clk-to-q  4.10  4.10 Source lane[3].memory.0.0.DOA8
Info:    routing  1.91  6.01 Net lane[3].read_q[8] (24,46) -> (58,47)
```

The EBR takes 4.1 to 4.3 ns from its clock to its output without the
output register, so about 1.7 ns of routing is left at 166 MHz. The output
register of the DP16KD (`REGMODE_B` OUTREG) would remove this, but Yosys
infers the block RAM without it, and the project's DP16KD model stops on
that mode, so it needs an instantiated block RAM and a model change, which
were not made.

`tm_spy` was also placed together with `tm_sys` (`runs/ooc_tm_sys.md`).
Its lane clocks reached at least 168.1 MHz in those runs, and the system
clock was limited by the control paths of `tm_sys`, except on one seed of
one version, where this EBR path gave 169.0 MHz.

In the pair runs after the register read path change of `tm_sys`
(`runs/ooc_tm_sys.md`, working tree on 819b3d9) this EBR output path is the
worst system path of seed 2, at 177.7 MHz (5.63 ns, 1.37 ns of it routing),
and within 0.2 ns of the worst on seeds 1 and 3. `tm_spy.v` was not changed.
