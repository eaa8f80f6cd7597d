# tm_core out of context

tm_core holds the five projections, the five finders, the four mergers,
the resolution and the sort, with the fixed schedule below. All times are
core cycles after the slot reader's `start`, which comes 3 cycles after the
launch.

| Cycle | Event |
|---|---|
| 0 | projections start |
| 3 | tag and flags of the event taken at `checked` |
| 10 | finders start |
| 42 | finders done, candidates copied into the boundaries and the middle |
| 43 | mergers and resolution start |
| 45 to 74 | the 30 track words are written to the output buffer |
| 70 | mergers done, duplicate matrices complete |
| 81 | resolution done, sort starts |
| 97 | sort done, summary written (launch + 100) |

The budget gives this path 10 + 32 + 1 + 38 + 16 = 97 cycles. Until
b3bf8a5 the mergers started in cycle 42 from the finders' own registers and
the summary was written in cycle 96, with `start` 4 cycles after the launch.

## Sort keys registered (the sort change on 28bde2e)

The key magnitude is now registered in `magnitude`, from the middle copy,
and tm_sort compares each pair a cycle ahead (`runs/ooc_tm_sort.md`). The
middle copy is loaded in cycle 42 and the keys one cycle later, long before
the sort takes them in cycle 81, so the schedule above does not change. In
the start cycle the sort's ports reach registers through at most one LUT or
one compare chain and one LUT.

Seeds 1 and 2 at 160 MHz side by side, with the command of the result
section below, on the working tree of the change:

| Version | Fmax seeds 1, 2 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | MULT18X18D | DP16KD |
|---|---|---|---|---|---|---|---|
| region registers (working tree on b3bf8a5) | 124.6, 120.1 | not recorded | 19,727 | 6,391 | 35,513 | 132 | 82 |
| the sort change on 28bde2e | 124.8, 134.8 | 32,926 | 19,922 | 6,454 | 36,062 | 132 | 82 |

28bde2e itself was not run out of context, and later commits also changed
tm_core (the projections' start copies and the summary copies), so the
first row is not a baseline for the sort alone. On both seeds the worst
path is a merger's operand select into a multiplier, three LUT levels and
6.4 to 7.0 ns of routing (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source boundary[1].merger.select_TRELLIS_FF_Q_3.Q
Info:    routing  2.72  3.12 Net boundary[1].merger.select[1] (71,81) -> (98,54)
Info:    routing  3.38  7.97 Net boundary[1].merger.side[0].term[2].mult_a[1] (95,53) -> (45,34)
Info:      setup  0.04  8.01 Source boundary[1].merger.side[0].term[2].mult.mult.A1
Info: 0.98 ns logic, 7.04 ns routing
ERROR: Max frequency for clock 'clk': 124.78 MHz (FAIL at 160.00 MHz)
```

On seed 2 it is the same path in the merger of boundary 0 (134.75 MHz).

To see every endpoint, nextpnr ran again on the netlist of seed 2 with
`--sdf` added (again 134.75 MHz), and `scripts/setup_paths.py` timed the
SDF. At 6.25 ns, 1,146 endpoints fail, none of them in the sort or the key
registers:

| Launch | Capture | Failing endpoints | Worst slack ns |
|---|---|---|---|
| `merge_start` | `boundary[N].merger` | 354 | -1.149 |
| `resolve` | `resolve` | 328 | -1.051 |
| `resolve.back_first` | `resolve` | 134 | -0.718 |
| `stack[N].projection` | `stack[N].projection` | 89 | -0.867 |
| `stack[N].finder` | `stack[N].finder` | 49 | -0.474 |
| `pay_select` | `ob_pay_data` | 22 | -0.766 |
| `boundary[N].merger` | `boundary[N].merger` | 9 | -1.171 |
| three other groups | | 15 | -0.384 |

The sort paths that the region register runs showed among the worst (the
middle copy into the sort's first compare, the insertion compare of entry
12) are gone. The slowest paths of the sort and its inputs in this run,
from the same SDF at shorter periods:

| Path | Delay ns |
|---|---|
| staging registers through the OR tree into the upcoming pair (4 levels) | 5.46 |
| resolution `done` through the reset LUT of the staging registers | 5.25 |
| a copy of the pair order through a select and the multiplexer into `rank_valid` | 4.95 |
| upcoming pair through an order compare | 4.92 |
| next pair copy through a flag compare and the entry multiplexer | 4.89 |
| `candidates.c` through the negate into `magnitude[N].key` | 4.89 |
| `survive` through a port compare into the pair order | 4.45 |
| `magnitude[N].key` into the sort | below 4.40 |

Every sort path therefore has at least 0.79 ns of slack at 160 MHz on this
seed.

## Region registers

Every bus from the finders into the middle is now registered once more
where it leaves the stacks. Each boundary keeps a copy of the candidates of
its two stacks next to its merger (246 bits a side), and the middle keeps
one for the resolution, the sort keys and the track words (1,295 bits).
The copies carry `keep`, or Yosys merges them into one. The merge start
follows by one cycle, which the launch stage gives up.

Seeds 1 to 3 at 160 MHz, at most three runs at a time, with the command
below, on the working tree of the change and on an export of b3bf8a5:

| Version | Fmax (MHz), seeds 1 to 3 | LUT4 | CCU2C | TRELLIS_FF | MULT18X18D | DP16KD |
|---|---|---|---|---|---|---|
| b3bf8a5 | 112.3, 115.9, 113.3 | 19,692 | 6,391 | 32,339 | 132 | 82 |
| region registers | 124.6, 120.1, 118.4 | 19,727 | 6,391 | 35,513 | 132 | 82 |

| Seed | Worst path at b3bf8a5 | Worst path with the region registers |
|---|---|---|
| 1 | finder of stack 0 (`cand_c`) into the sort's first compare | finder of stack 3, multiplier output to the fit chi-square flag |
| 2 | operand select into a multiplier of the merger of boundary 1 | sort, insertion compare of entry 12 |
| 3 | resolution `done` into the sort's first compare | middle copy (`candidates.c`) into the sort's first compare |

Cell counts are from the Yosys `stat`. At b3bf8a5 the worst path on seed 1
was one of the buses that the change registers. It ran from a finder's
`cand_c` straight into the sort's first compare, 6.1 ns of its 8.9 ns in
routing:

```
Info:   clk-to-q  0.40  0.40 Source stack[0].finder.cand_c_TRELLIS_FF_Q_12.Q
Info:    routing  1.28  1.67 Net cand_c[0] (71,42) -> (76,42)
Info:    routing  1.28  4.94 Net sort.feed_LUT4_Z_9_D[3] (76,41) -> (87,33)
Info:    routing  1.20  6.33 Net sort.feed[6] (87,33) -> (89,36)
Info:      setup  0.00  8.91 Source sort.odd_first_TRELLIS_FF_Q.M
Info: 2.78 ns logic, 6.13 ns routing
ERROR: Max frequency for clock 'clk': 112.26 MHz (FAIL at 160.00 MHz)
```

With the copies the worst path on seed 1 lies inside the finder of stack
3, from a multiplier output to the fit chi-square flag, and again mostly
routing. On seeds 2 and 3 it lies in the sort, whose first cycle still
compares the keys straight from its inputs, now from the middle copy
(2.67 ns of logic of 8.45 ns on seed 3).

```
Info:   clk-to-q  0.58  0.58 Source stack[3].finder.g_lane[2].square.mult.P22
Info:    routing  3.54  5.25 Net stack[3].finder.chi_large_LUT4_Z_D_LUT4_Z_D[1] (101,57) -> (72,9)
Info:    routing  2.30  7.73 Net stack[3].finder.chi_large_LUT4_Z_D[0] (72,9) -> (72,48)
Info:      setup  0.00  8.03 Source stack[3].finder.chi_large_1_TRELLIS_FF_Q.DI
Info: 1.12 ns logic, 6.91 ns routing
ERROR: Max frequency for clock 'clk': 124.55 MHz (FAIL at 160.00 MHz)
```

No seed reaches the 160 MHz aim, and seed 3 stays below 120 MHz. The
3,174 FFs added are the copies. In the whole design the change packs
into 58,941 logic cells and 57,915 FFs, against 58,883 and 54,516 at
b3bf8a5 (`python3 scripts/flow.py pack`).

## Result

The shared working tree at commit 4ff16ee, `scripts/ooc.py` at 160 MHz
(static placer), seeds 1 and 2 side by side. The sort in these runs is the
pruned network (`tm_sort` was replaced by an insertion array after it):

```
python3 scripts/ooc.py --top tm_core --freq 160 --seed N --out build/ooc/tm_core_cN \
    rtl/core/tm_core.v rtl/core/tm_merger.v rtl/core/tm_merger_links.v rtl/core/tm_resolve.v \
    rtl/core/tm_sort.v rtl/core/tm_mult18.v rtl/core/tm_projection.v rtl/core/tm_projection_path.v \
    rtl/core/tm_finder.v rtl/core/tm_finder_match.v
```

| Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D | Worst path |
|---|---|---|---|---|---|---|---|
| 1 | 89.0 | 54748 | 38084 | 565 | 50 | 102 | finder of stack 3 |
| 2 | 91.8 | 54748 | 38084 | 565 | 50 | 102 | scale operand of the merger of boundary 0 |

Yosys gives 29,334 LUT4, 8,603 CCU2C, 565 DPR16X4, 38,084 TRELLIS_FF, 50
DP16KD and 102 MULT18X18D. The run took about 35 minutes per seed, most of
it in routing.

The core misses 120 MHz. The worst path on seed 1 lies inside the finder of
stack 3, and 9.8 ns of its 11.2 ns are routing across the device:

```
Info:    routing  2.68  3.08 Net stack[3].finder.m_seed[1] (100,15) -> (46,15)
Info:    routing  2.27  5.52 Net stack[3].finder.accept_LUT4_Z_D_LUT4_Z_D_LUT4_Z_2_D[2] (46,15) -> (96,15)
Info:    routing  1.72  9.78 Net stack[3].finder.accept (76,17) -> (43,19)
Info:      setup  0.00  11.24 Source stack[3].finder.st_n[1]_TRELLIS_FF_Q_2.CE
Info: 1.48 ns logic, 9.76 ns routing
ERROR: Max frequency for clock 'clk': 89.00 MHz (FAIL at 160.00 MHz)
```

On seed 2 the worst path is in the merger of boundary 0. Its eight
multipliers sit far apart in the DSP rows, and the scale operand went through
a 6:1 case and the scale/pair multiplexer, four LUT levels that bounced
across the device:

```
Info:    routing  2.61  3.01 Net boundary[0].merger.scale_index[1] (34,48) -> (81,47)
Info:    routing  2.10  5.29 Net boundary[0].merger.side[0].term[1].mult.a_LUT4_Z_11_D_LUT4_Z_D_LUT4_Z_D[1] (81,47) -> (42,48)
Info:    routing  1.62  9.67 Net boundary[0].merger.side[0].term[2].mult.a_LUT4_Z_D[2] (62,35) -> (62,11)
Info:      setup  0.04  10.90 Source boundary[0].merger.side[0].term[2].mult.mult.A12
ERROR: Max frequency for clock 'clk': 91.75 MHz (FAIL at 160.00 MHz)
```

Commit 751be66 selects the operand with a one-hot register in two LUT
levels (170.2 and 171.1 MHz for the merger alone, against 165.4 and 167.0).

nextpnr reports only the worst path of the clock, so these runs do not show
whether the resolution and the sort hold their timing in place.

Seed 2 was run again on an export of commit 751be66 (with the insertion
sort), apart from the shared working tree. It reaches 122.6 MHz, with
47,312 TRELLIS_COMB, 33,011 TRELLIS_FF and 102 MULT18X18D. The worst path is
now in the finder of stack 1, again mostly routing:

```
Info:    routing  1.71  4.64 Net stack[1].finder.accept_LUT4_Z_D[0] (102,48) -> (74,47)
Info:    routing  1.70  8.16 Net stack[1].finder.st_mask.1.0_DO_3_..._LUT4_C_Z (63,40) -> (92,38)
Info: 1.29 ns logic, 6.86 ns routing
ERROR: Max frequency for clock 'clk': 122.56 MHz (FAIL at 160.00 MHz)
```

## First run

The first placement, at commit b34fdfe, missed by far:

```
Info:   clk-to-q  0.40  0.40 Source pay_stack_TRELLIS_FF_Q.Q
Info:      logic  3.07  4.30 Source pay_stack_MULT18X18D_A2.P0
Info:    routing  0.12 11.25 Net track[28] (76,49) -> (76,49)
ERROR: Max frequency for clock 'clk': 88.90 MHz (FAIL at 160.00 MHz)
```

The track word was picked by comparing `6 * stack + number` with each of
the 30 indices. Yosys mapped the multiplication by 6 to a MULT18X18D (103
multipliers instead of 102), and the comparison and the 30-way selection
added five LUT levels behind it. A rotating one-hot select now picks the
word, so the path is one AND-OR tree of 30 terms.

| Version | Seed 1 Fmax (MHz) | MULT18X18D | Worst path |
|---|---|---|---|
| Index by multiplication and compare (b34fdfe) | 88.9 | 103 | track word selection |
| One-hot select (4ff16ee) | 89.0 | 102 | finder of stack 3 |

## Not checked

- The sort change was timed endpoint by endpoint on seed 2 only, and
  neither seed was placed with the floorplan, which leaves the key
  registers of `magnitude` outside every region.
- The region registers were timed only out of context, where the core is
  placed alone and without the floorplan's regions, so these runs do not
  show the register copies in their destination regions. The full device
  was not placed and routed with the change.
- Seed 1 was not run again at 751be66, for lack of time.
- The run places the core alone in the device. The lanes, the slot reader,
  the output and the Ethernet are not there to compete for the middle.
