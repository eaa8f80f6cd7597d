# Testbench line coverage on commits 8fecaac, 9716e2b, 1b3b210, 67c53d5, 28bde2e, 2c73350, 992f23d, 7f12031, 085c3ac, a9d8532, e2d2d17, 20f22f7 and dbd6016

On dbd6016 (the slot reader's counts from side copies, the registered scan
repeat and left register reads answered a cycle later from registers) the
27 short cases pass with 2,936 of 3,078 RTL lines covered (95.4%, `make
coverage JOBS=4`, beside the placements of that commit's release run). The
slot reader has 132 of 132 lines covered, the lane aligner 304 of 313, the
input end 170 of 174 and the left lane registers 16 of 19 (11 of 14
before). The other files below the target have the figures of 20f22f7
below.

On 20f22f7, whose RTL is that of 50eee8f (majority expected tag, one
enable sample per event, the repeated scan without an edge and the prompt
return of E), the 27 short cases pass with 2,925 of 3,067 RTL lines
covered (95.4%, `make coverage JOBS=6`, beside that RTL's placements). The
four new cases are `tag_after_latch`, `lane_enable_writes`, `late_sender`
and `return_realigned`. The slot reader has 129 of 129 lines covered, the
lane aligner 301 of 310 and the input end 170 of 174. The right lane
registers rose from 32 to 36 of 46 lines. `late_sender` reads
`LANE_STATUS` of right lanes, but which case covers the four new lines was
not looked up. The files below the target:

```
rtl/core/tm_merger.v                 88        103     85.4  below target
rtl/core/tm_regs_left.v              11         14     78.6  below target
rtl/core/tm_regs_right.v             36         46     78.3  below target
rtl/eth/tm_mdio.v                    13         34     38.2  below target
rtl/eth/tm_sys_engine.v             201        224     89.7  below target
Total                              2925       3067     95.4

coverage: PASS: 2925 of 3067 RTL lines covered (95.4%, target 90%)
```

On e2d2d17, the commit of its release run, whose RTL is that of 53d4411
(`SIDE_OFFSET` taken into one left lane register before the lane adders),
the 23 short cases pass with 2,891 of 3,038 RTL lines covered (95.2%,
`TB_JOBS=4 make coverage JOBS=5`, beside that run's placements), two
lines more than on a9d8532, both covered. The top level, which holds the
new register, has 15 of 15 lines covered and the lane aligner 293 of 302.
The five files below the target and their figures are those of a9d8532
below.

On a9d8532, the commit of its release run, the 23 short cases pass
with 2,889 of 3,036 RTL lines covered (95.2%, `TB_JOBS=4 make coverage
JOBS=5`, beside the synthesis and first placements of that release run).
The finder (183 of 184 lines) and the right lane registers (32 of 46)
carry the changes of a9d8532. The five files below the target are those
of 085c3ac, the right lane registers with eight more lines, all covered:

```
rtl/core/tm_merger.v                 88        103     85.4  below target
rtl/core/tm_regs_left.v              11         14     78.6  below target
rtl/core/tm_regs_right.v             32         46     69.6  below target
rtl/eth/tm_mdio.v                    13         34     38.2  below target
rtl/eth/tm_sys_engine.v             201        224     89.7  below target
Total                              2889       3036     95.2

coverage: PASS: 2889 of 3036 RTL lines covered (95.2%, target 90%)
```

The run on 085c3ac follows.


On 085c3ac (the RTL of the release run of 1308332) the 23 short cases pass
with 2,879 of 3,026 RTL lines covered (95.1%, `TB_JOBS=4 make coverage
JOBS=6`, beside the first placements of that release run). The core
registers (152 of 163 lines) and the slot reader (108 of 108) carry the
changes of 085c3ac, and the five files below the target are those of
992f23d with the same counts:

```
rtl/core/tm_merger.v                 88        103     85.4  below target
rtl/core/tm_regs_left.v              11         14     78.6  below target
rtl/core/tm_regs_right.v             24         38     63.2  below target
rtl/eth/tm_mdio.v                    13         34     38.2  below target
rtl/eth/tm_sys_engine.v             201        224     89.7  below target
Total                              2879       3026     95.1

coverage: PASS: 2879 of 3026 RTL lines covered (95.1%, target 90%)
```

The run on 7f12031 follows.


On 7f12031 the 23 short cases pass with 2,870 of 3,019 RTL lines covered
(95.1%, `make coverage JOBS=3` in a clone of that commit, beside the
synthesis of its release run). The two new lines are the lane receiver's
reset copy, and the five files below the target are those of 992f23d with
the same counts. The run on 992f23d follows.

On 992f23d the 23 short cases pass with 2,866 of 3,017 RTL lines covered
(95.0%, `make coverage JOBS=2` in a clone of that commit), with the same
five files below the target as on 2c73350. The run on 2c73350 follows.

The 23 short cases were run with coverage on 2c73350 by `make coverage
JOBS=2`. Every case passed, and 2,857 of 3,007 RTL lines were covered
(95.0%):

```
rtl/core/tm_merger.v                 88        103     85.4  below target
rtl/core/tm_regs_left.v              11         14     78.6  below target
rtl/core/tm_regs_right.v             24         38     63.2  below target
rtl/eth/tm_mdio.v                    13         34     38.2  below target
rtl/eth/tm_sys_engine.v             201        224     89.7  below target
Total                              2857       3007     95.0

coverage: PASS: 2857 of 3007 RTL lines covered (95.0%, target 90%)
```

The MDIO master has fewer counted lines than on 28bde2e (34 against 52)
after its rewrite in 3a5e07b; its own unit testbench is not part of the
coverage run. The run on 28bde2e follows.


The 23 short cases were run with coverage on 28bde2e by `make coverage
JOBS=3`. Every case passed, and 2,840 of 3,002 RTL lines were covered
(94.6%):

```
rtl/core/tm_merger.v                 84         99     84.8  below target
rtl/core/tm_regs_left.v              11         14     78.6  below target
rtl/core/tm_regs_right.v             24         38     63.2  below target
rtl/eth/tm_mdio.v                    19         52     36.5  below target
rtl/eth/tm_sys_engine.v             201        224     89.7  below target
Total                              2840       3002     94.6

coverage: PASS: 2840 of 3002 RTL lines covered (94.6%, target 90%)
```

The same units stay below the target as on 67c53d5. The MDIO master now
has its own unit testbench (`tests/rtl/test_tm_mdio.py`), which the
coverage run does not include. The run on 67c53d5 follows.


The 23 short cases (the 21 before and `config_write` and `stale_slot`)
were run with coverage on 67c53d5, the commit of the four-seed release
run, with `make coverage JOBS=2` in a work tree of that commit. Every case
passed, with the summary spacing monitor, the crossing rules and the relock
flag count, and 2,756 of 2,908 RTL lines were covered (94.8%):

```
rtl/core/tm_core_regs.v             119        132     90.2
rtl/core/tm_merger.v                 84         99     84.8  below target
rtl/core/tm_regs_left.v              11         14     78.6  below target
rtl/core/tm_regs_right.v             24         38     63.2  below target
rtl/eth/tm_mdio.v                    11         33     33.3  below target
rtl/eth/tm_sys_engine.v             197        220     89.5  below target
Total                              2756       2908     94.8

coverage: PASS: 2756 of 2908 RTL lines covered (94.8%, target 90%)
```

The core registers rose from 74.4% to 90.2% with `config_write`, which
writes the windows, weights and threshold through the bus. MDIO, the
lane-side register blocks and the merger's elaboration-time function stay
below the target, since no case drives them. The drift and full-length
cases are not in the coverage run.

The run on 1b3b210 follows.

The 21 short cases were run with coverage on 1b3b210, which has the output
path's summary capture at frame group 39, its track index multiplexer and
the slot reader's single payload copy, with `make coverage JOBS=5` in a
fresh clone of that commit. Every case passed, with the summary spacing
monitor, and 2,503 of 2,666 RTL lines were covered (93.9%):

```
Total                              2503       2666     93.9

coverage: PASS: 2503 of 2666 RTL lines covered (93.9%, target 90%)
```

The files below the target are those listed for 9716e2b below, with the
same figures. The run on 9716e2b follows.


The 21 short cases were run again with coverage on commit 9716e2b, after
the cycle-exact reductions of the aligner, finder, merger, projection,
resolution, sort, spy buffers, input end and output path, with `make
coverage JOBS=4` in a separate work tree of that commit. Every case
passed, and the lines covered rose to 93.9%:

```
rtl/core/tm_merger.v                 84         99     84.8  below target
rtl/lane/tm_lane_align.v            291        302     96.4
Total                              2498       2661     93.9

coverage: PASS: 2498 of 2661 RTL lines covered (93.9%, target 90%)
```

The files below the target are the same as on 8fecaac (core registers 74.4%,
left and right register blocks 78.6% and 64.9%, MDIO 33.3%, system engine
89.2% and the merger's elaboration-time function). The rest of this record
describes the run on 8fecaac.

The release needs the top-level testbench to cover 90% of the RTL lines. We
measured it on commit 8fecaac with the coverage option of `run_tb.py` and
the report script of 522484b, in a fresh clone of 8fecaac whose build folder
holds nothing else. The commits after 8fecaac up to 522484b change no
file under `rtl/`, `sim/` or `tb/`. The command was

```
TB_JOBS=6 make coverage
```

It ran the 21 short cases with `scripts/run_tb.py --case NAME --coverage`,
eight side by side, in Verilator 5.046 with `--coverage-line`, seed 1, and
then `scripts/coverage.py` on the 21 `coverage.dat` files. `drift` was left
out because it takes 40 minutes. Every case passed. The six coverage
builds, one for the plain design and one for each case that forces a reset,
ran one after the other under the build lock, with six compile jobs each
(`TB_JOBS`). The
longest run was `slip_return` at 514 s, and the whole target took 17
minutes.

```
TB PASS slip_return: 5129 events compared from 1 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
TB PASS reg_access_reset: 217 events compared from 2 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, ...
Total                              2412       2582     93.4

coverage: PASS: 2412 of 2582 RTL lines covered (93.4%, target 90%)
```

| Runs merged | Covered lines | Coverable lines | Coverage |
|---|---|---|---|
| `smoke` alone | 2010 | 2582 | 77.8% |
| all 21 cases | 2412 | 2582 | 93.4% |

The 90% target is met on 8fecaac by these 21 cases on seed 1.

## What counts as a line

Verilator places line and branch points on procedural code only. Continuous
assignments and instances carry none, so `tm_lane_rx.v`,
`tm_merger_links.v` and the two `.vh` headers show 0 of 0 lines. The report
fails if a file with an `always`, `initial`, function or task has no points
at all, because that file was not elaborated. An `if` whose branch was never
taken leaves its own line uncovered. Lines of `tb/` and `sim/primitives/`
are not counted.

## Files below 90%

| File | Covered | Coverable | Coverage | Uncovered |
|---|---|---|---|---|
| `rtl/core/tm_core_regs.v` | 90 | 121 | 74.4% | 31 |
| `rtl/eth/tm_sys_engine.v` | 190 | 213 | 89.2% | 23 |
| `rtl/eth/tm_mdio.v` | 11 | 33 | 33.3% | 22 |
| `rtl/core/tm_merger.v` | 71 | 87 | 81.6% | 16 |
| `rtl/core/tm_regs_right.v` | 24 | 37 | 64.9% | 13 |
| `rtl/core/tm_regs_left.v` | 11 | 14 | 78.6% | 3 |

## Largest gaps

- `tm_core_regs.v`: no case reads `EVENT_COUNT`, `FLAG_COUNT` or
  `DROP_COUNT`, so the wait for the counter walk and the queueing of an
  event that ends during a walk are not reached. Neither are writes of
  `LANE_ENABLE`, `WINDOW`, `MERGE_WEIGHT_*` and `MERGE_THRESHOLD`, reads of
  the last three, a momentum table write, and the ACCESS and BAD_ADDRESS
  answers. A case that writes and reads back every core register in
  mid-traffic, reads the counters, commits one momentum entry and makes one
  illegal access of each kind would reach them.
- `tm_sys_engine.v`: every request in the cases is well formed. A frame
  that is neither ARP nor a register datagram for the board, a wrong magic
  number (also `BAD_REQUEST_COUNT` in `tm_sys.v`), an operation or its write
  data cut short (TRUNCATED), an operation too long for the reply
  (TOO_LONG), an unknown opcode (BAD_OPCODE), a block read of zero words and
  a frame that ends under the parser are never sent. A host case that sends
  one of each between good requests and checks the returned status would
  reach them. Two more lines are the `default` arm of the state machine,
  which no legal state reaches.
- `tm_mdio.v`: no case writes `MDIO_COMMAND`, so the master never leaves
  idle, and the writes of `MAC_HIGH`, `MAC_LOW` and `IP_ADDRESS` in
  `tm_sys.v` are not reached either. The testbench has no MDIO responder,
  only a pulled-up `mdio` net. A case that writes one read and one write
  command and polls `MDIO_STATUS` would cover the master, with read data of
  all ones unless a responder is added to the PHY model.
- `tm_merger.v`: 15 of the 16 lines are the function `pair_table`, which
  only computes the `PAIR_LEFT` and `PAIR_RIGHT` constants during
  elaboration. Verilator counts its lines, but no simulation can execute
  them, so they stay in the denominator. The other line is the saturation
  in `scale_sat`, which needs a scaled parameter outside the signed 18-bit
  range. A boundary case with merge weights near their 12-bit maximum
  written first should reach it. That was not tried.

## Not run

- `drift`, other seeds and the Icarus build were not run with coverage.
- Toggle and expression coverage were not measured.
- No case was added and no RTL was changed, so the gaps above stay open.
