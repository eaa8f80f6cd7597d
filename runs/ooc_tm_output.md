# tm_output out of context, not placed

The out-of-context flow cannot place `tm_output`, because its five ODDRX2F
must drive top-level outputs:

```
python3 scripts/ooc.py --top tm_output --freq 133 --seed 1 --out build/ooc/tm_output \
    rtl/output/tm_output.v rtl/common/tm_crc16.v
ERROR: ODDRX2F 'serializer[3].data_out' Q output must be connected only to a top level output
ERROR: Packing design failed.
```

The run was made at commit 03efd04. The unit's size and timing therefore come
only from the full-device run, where its pins exist. No Fmax is recorded for
it here, and none of its numbers were checked against the 800 LUT estimate.

## Out of context with a stand-in serializer

To size the unit, we measured a copy of `tm_output.v` in the build folder
in which every `ODDRX2F` is renamed to a stand-in module. The stand-in
drives Q with the XOR of D0 to D3, so the gearbox logic stays in the
netlist, and it costs four LUT4. The RTL in the repository is unchanged by
this. The run is `scripts/ooc.py --top tm_output --freq 133` on the copy,
`rtl/common/tm_crc16.v` and the stand-in, with seeds 1 to 3. nextpnr misses
133 MHz on the lane clock, so `ooc.py` stops with an error and the figures
below are read from its `timing.json` and Yosys log.

| Commit | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | Fmax `clk`, seeds 1 to 3 (MHz) |
|---|---|---|---|---|---|---|---|
| 508fb5a, before | 941 | 645 | 48 | 557 | 32 | 4 | 97.1, 106.6, 100.8 |
| 74dab37 | 785 | 657 | 48 | 429 | 4 | 7 | 104.8, 101.6, 99.5 |
| d5a57af | 759 | 667 | 33 | 431 | 4 | 7 | 120.5, 113.4, 122.8 |
| capture at group 39 | 723 | 631 | 33 | 431 | 4 | 7 | 117.9, 101.2, 114.8 |
| c1424b2 | 762 | 670 | 33 | 431 | 4 | 7 | 108.7, 114.3, 115.3 |

At d5a57af the unit was 19.3% smaller than at 508fb5a, and the 30% goal was missed by 100 logic cells.

At 508fb5a the four payload copies were already block RAMs (one DP16KD
each, with `track_word` as their output register). The 2 x 128 summary
was LUT RAM, 32 DPR16X4 or 192 logic cells. The commits change the
following:

- 74dab37: the 108 summary bits that are read from the frame start on
  (indices, rank valid bits, tag and flags) move into three DP16KD, which
  the capture at frame group 38 reads into their output registers. The
  16-bit event number stays in LUT RAM, because it is compared in the
  capture cycle. The design needs three more DP16KD than at 508fb5a (155
  of 208 if nothing else changed).
- d5a57af: the frame group and the next event number come from one
  subtraction each, and the wrap adds 40 to the top three bits of the group
  only. The lead groups are e_pos / 4 plus 16 or 40, rounded up, from one
  adder, and the three-frame lead starts at e_pos 95, written as logic.

The lane clock misses its 133 MHz aim out of context before and after. At
508fb5a the worst path ran from `lead_groups` through the group and event
number chains into the CRC. At d5a57af it starts at the summary block RAM,
whose output takes 4.26 ns after the clock, and runs through the restart
decision (the step flag of the summary) into the lead registers. Seed 2:

```
Info:   clk-to-q  4.26  4.26 Source summary_fields.0.2.DOB13
Info:      logic  0.18  5.48 Source e_waits_LUT4_C.F
Info:      logic  0.18  8.70 Source lead_frames_TRELLIS_FF_Q_1_DI_LUT4_Z.F
Info:      setup  0.00  8.81 Source lead_frames_TRELLIS_FF_Q_1.DI
Info: 5.34 ns logic, 3.47 ns routing
```

Charged to the register that each LUT4 feeds, d5a57af spends 151 LUT4 on
`spy_data` (a 36-bit choice per lane between the record and the track
word), about 204 on the four shifters, about 76 on the payload read
addresses and output resets, 108 on the four CRCs and 45 on the gearbox shift. The slot
count can jump at a timeline resync, and the outputs must then still match
in every cycle. The shifter and the spy data therefore cannot be replaced by
a nibble select on the track word, which assumes an unbroken frame.

### Capture at frame group 39

The output path with the group-39 capture was run with the same command,
seeds 1 to 3 side by side. The summary is captured one lane cycle later, on
the edge that also takes a new E, and the event number and latency-step flag
come from fabric registers instead of the block RAM. The block RAM output no
longer feeds the restart decision. The worst path on every seed now runs from
`lead_groups` through the frame group into the registers that take E, with
routing as most of it. Seed 2:

```
Info:   clk-to-q  0.40  0.40 Source lead_groups_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  9.89 Source residual_TRELLIS_FF_Q_1.DI
Info: 3.45 ns logic, 6.44 ns routing
```

The unit is 36 logic cells smaller, and the lane clock still misses 133 MHz
on every seed. Seed 2 is 12 MHz slower than before, while the spread of the
three seeds grew. The path from the core's summary registers into the E
registers crosses clocks, so nextpnr does not time it. It is bounded only by
the `schedule` marks, which the routed crossing check has not yet read.

The first run dropped the mark on `lead_frames`, because Yosys recoded it as
a state machine and the new net had no attribute. The register now carries
`fsm_encoding = "none"`, and every mark of the unit (`e_used`, `e_waits`,
`forced_step`, `frame_fields`, `lead_frames`, `lead_groups`, `residual`,
`summary_ok`, `waiting` and the track words) is in the netlist. The figures
above are from the second run.

### Track index select

In the whole design the index select of the track fetch,
`frame_summary[5 * (4 * q + fetch_rank) +: 5]`, was built by Yosys as a
multiplication feeding a shifter, and three of the four lanes' products
went into MULT18X18D blocks (the `$mul` cells of `tm_output.v` line 201 in
the Yosys log of the whole design). The select is now a multiplexer over
the four 5-bit indices of each lane. The whole design then packs into
1,059 fewer logic cells and 132 multipliers instead of 135. The unit tests
of `tm_output` and the cases `smoke`, `occupancy_full`, `late_lane`,
`relock_right` and `sort_ties` pass on the change. Out of context the unit
had no MULT18X18D before (b95c94d, synthesis only) or after, since Yosys
folded each lane's product into its shifter there. The multiplexer costs 39
more LUT4 (670 against 631), and the lane clock reaches 108.7, 114.3 and
115.3 MHz on seeds 1 to 3, still limited by the path from `lead_groups`
into `residual`.

### Crossings

We routed the out-of-context netlists again with `--detailed-timing-report`
and ran `scripts/check_crossings.py` with the measured copy as `--rtl`. Only
one crossing bit is visible there, since the core-side inputs are top-level
ports:

| Commit | Marked bits | Unmarked | Failures |
|---|---|---|---|
| 508fb5a | 1 | 0 | `summary_ok` mark not in the netlist; a capture path at 11.20 ns against 10.00 |
| 74dab37 | 1 | 0 | `summary_ok` mark not in the netlist; a capture path at 10.44 ns against 10.00 |
| d5a57af | 1 | 0 | `summary_ok` mark not in the netlist |

Every mark of the RTL is still present, and `tests/flow/test_check_crossings.py`
passes. Like the payload words, the summary fields now cross from the core
clock to the lane clock inside a DP16KD, where the checker has no path to
time. The RTL timing of the capture read against the core writes is
unchanged.

### Lockstep runs

A wrapper in the build folder drives the `tm_output` of 508fb5a, with its
module renamed, and the new one from the same inputs, with the ODDRX2F and
CLKDIVF models of `sim/primitives`. It compares `out_data` and `out_clk`
after every edge of the edge clock, and `spy_we` and `late_count` after
every lane clock edge. `spy_data` is compared only for lanes whose `spy_we`
is set, because the spy buffer takes it only then. Both commits ran against
508fb5a with no mismatch in:

- the unit testbench at e_pos 2, 37 and 159 and with a 2-bit step at 136,
  1,137 lane cycles each, which also passed its own checks through the
  wrapper
- six random runs of 100,000 lane cycles, seeds 1 to 6. Each had 10 to 14
  lane resets, 5 to 14 slot count jumps (a resync) with event count changes
  of -2 to +2, stops of the timeline, drops of e_valid, 8 to 15 moves of
  e_pos, and a core clock of 120 MHz that writes a payload word in about
  one cycle in three and about 2,000 summaries, mostly for the events being
  framed. For d5a57af one move in eight went to any 8-bit value, for 74dab37
  every move stayed within 0 to 159. The runs had 12,053 to 12,317 cycles
  with a spy write and counted 53 to 1,383 late frames.

A planted difference, where the summary flags are stored from bits 111 to
105, was caught in all four unit cases, which passed their own checks, and
in both random runs that were made with it.

### Not checked

- The whole device was not packed, placed or routed with this output path,
  and the crossing check of the routed design was not run.
- The stand-in serializer stands for the ODDRX2F only in these counts. The
  paths into the real ODDRX2F were not timed.
- Summary writes in the same few nanoseconds as the capture read of the
  same half were not simulated. The schedule excludes them.

## E of each event and fabric copies of the block RAM outputs

The output path now places the frame of event n with E(n), the E that
stands at right slot 0 of n, and `tm_launch` launches n with the same
value (the Launch and Output placement sections of the specification).
A new E is therefore taken from the lane clock's own history of E and no
longer from the core's summary registers, and the output path sets the
latency-step flag itself. The summary fields and the track words leave
their DP16KD only into fabric registers (copied in groups 0 and 2, 10, 18,
26), because the block RAM output without its output register takes
4.26 ns. The header's first nibble is constant, so the fields are needed
only from group 1, and the track word fetches moved from groups 0, 8, 16,
24 to 1, 9, 17, 25. The frame group is a register, and the choice of the
next E, its lead and the move decision are made at groups 36 and 38.

Same stand-in serializer and flow as above, on the RTL of this change with
parent b3bf8a5, seeds 1 to 3 side by side. The copy is made with `sed
's/\bODDRX2F\b/OOC_ODDRX2F/g'`, and `ooc_oddr.v` holds the stand-in:

```
python3 scripts/ooc.py --top tm_output --freq 133 --seed N --out build/ooc/v2_sN \
    build/ooc/stand/v2.v build/ooc/stand/ooc_oddr.v rtl/common/tm_crc16.v
```

The before row is the RTL of HEAD (equal to c1424b2) run again with the
same command. It gives the figures recorded for c1424b2 above.

| RTL | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | Fmax `clk`, seeds 1 to 3 (MHz) |
|---|---|---|---|---|---|---|---|
| b3bf8a5 (before) | 762 | 670 | 33 | 431 | 4 | 7 | 108.7, 114.3, 115.3 |
| this change | 860 | 708 | 58 | 762 | 4 | 7 | 171.0, 163.6, 173.2 |

The lane clock meets the 133 MHz aim on all three seeds. The first run of
the change reached 112.5, 105.4 and 113.0 MHz, limited by the lead of the
next E computed and compared in one cycle (from `e_next` through two carry
chains into `capture_blocked`), and the lead was then given its own
register. The worst path now runs from the frame group register through
the move decision into the next frame group, on seed 2:

```
Info:   clk-to-q  0.40  0.40 Source frame_group_TRELLIS_FF_Q_4.Q
Info:      logic  0.18  1.44 Source numbered_LUT4_B_D_LUT4_Z.F
Info:      setup  0.00  6.11 Source frame_group_TRELLIS_FF_Q_2.DI
Info: 2.00 ns logic, 4.11 ns routing
```

The unit grows by 98 logic cells and 331 flip-flops: 108 for the copy of
the fields, 128 for the track words, 36 for the history of E and the rest
for the registers of the next E and event number.

### Crossings

Seed 2 was routed again with `--write` and `--detailed-timing-report`, and
`scripts/check_crossings.py` was run with the measured copy as `--rtl`:

```
check_crossings: 1 marked crossing bits, 0 unmarked, 0 accepted by name (none), 1 failures
FAIL mark on summary_ok in the RTL is not in the routed netlist
```

| From | To | Net | Method | Min ns | Max ns |
|---|---|---|---|---|---|
| pin:core_clk | pin:clk | summary_valid[0] | schedule:10.0 | 3.20 | 3.51 |

The one crossing path is the event number check into `summary_ok`, at
3.51 ns against its 10.0 ns bound. The mark is in the routed netlist, but
on a net that nextpnr names after another alias of the same bit
(`frame_step_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_C[0]`), because it takes the
first name listed for a bit. The checker looks marks up by name, so it
reports the mark missing. That is the cause of the `summary_ok` failure in
the rows above too. The registers that take E no longer have a crossing
path, so their marks were removed.

### Not checked

- The whole device was not placed and routed with this output path, so the
  right lane clock and the crossing check of the full design were not
  measured.
- A forward step of E across the end of the frame period with a step below
  about 55 bits corrupts the last track word of the frame before the step
  (an expected failure in `tests/rtl/test_tm_output.py`), because the core
  chooses the buffer half by event number.
- No lockstep comparison with the previous RTL was run, since the frame
  placement after a move of E, the late-frame spy tag and the fetch groups
  changed on purpose.

## Plain copy of the summary numbers at group 39

The capture no longer compares in its own cycle. The numbers (bits 15:1),
valid bits and track word halves of both summary halves are flip-flops on
the core clock, and group 39 copies all 34 bits as they are into marked
lane clock registers (`copy_number`, `copy_valid`, `copy_payload`). Group 0
compares the copy of the frame's half, and `summary_ok` is an unmarked lane
register. The number was LUT RAM before (the four `TRELLIS_RAMW`).

Same stand-in and command as above, seed 1 only, on the working tree on
819b3d9, with the RTL of 819b3d9 run again as the before row:

```
python3 scripts/ooc.py --top tm_output --freq 133 --seed 1 --out build/ooc/new_s1 \
    build/ooc/stand/new.v build/ooc/stand/ooc_oddr.v rtl/common/tm_crc16.v
```

| RTL | TRELLIS_COMB | LUT4 | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Fmax `clk` (MHz) | Fmax `core_clk` (MHz) |
|---|---|---|---|---|---|---|---|
| 819b3d9 | 853 | 703 | 762 | 4 | 7 | 169.7 | 1154.7 |
| working tree | 864 | 738 | 829 | 0 | 7 | 155.1 | 931.1 |

Both clocks stay above their aims (133 and 160 MHz). The worst lane clock
path is still the move decision into the next frame group, not the
compare:

```
Info:   clk-to-q  0.40  0.40 Source frame_group_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.45 Source frame_group_TRELLIS_FF_Q_5.DI
Info: 2.00 ns logic, 4.45 ns routing
```

The run was routed again with `--write`, `--sdf` and
`--detailed-timing-report`, and `scripts/check_crossings.py` was run with
the measured copy as `--rtl`:

```
check_crossings: 34 marked crossing bits, 0 unmarked, 0 accepted by rule (none), 7 block RAMs on two clocks, 5 RTL marks located, 0 failures
```

The 34 copies are routed at 0.76 to 1.15 ns against the 10.0 ns bound, with
no logic cell on any of them.

### Not checked

- Seeds 2 and 3, and the whole device. Out of context the core flip-flops
  sit next to their copies. In the whole device they follow `tm_core` into
  the middle, so the routed figures of the release runs (10.04 to 11.33 ns
  with the compare) were not measured again.
