# tm_sys out of context

`tm_sys` holds the RGMII receive MAC and FIFO in the `rgmii_rxc` domain and
the request engine, transmitter, system registers, MDIO master and the system
halves of the three bridges in the 125 MHz system domain. Both domains are
timed at 166 MHz. In an out-of-context run the RGMII pins have no pads, and
nextpnr cannot pack IDDRX1F and ODDRX1F without them, so these runs define
`OUT_OF_CONTEXT` and `tm_rgmii_io` builds its DDR registers from fabric flops.
The pad timing of RGMII is therefore not part of these figures. In the report
the system clock carries the name `rgmii_txc`, because the fabric version
forwards it to that pin.

## Result

Commit 80fd0d6, three seeds side by side:

```
python3 scripts/ooc.py --top tm_sys --freq 166 --seed N --define OUT_OF_CONTEXT \
    --out build/ooc/tm_sys/seedN rtl/eth/*.v
```

| Seed | System (MHz) | RGMII receive (MHz) | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | 168.8 | 192.9 | 2628 | 408 | 3694 | 3002 | 2 | 0 |
| 2 | 171.6 | 193.0 | 2628 | 408 | 3694 | 3002 | 2 | 0 |
| 3 | 167.2 | 209.6 | 2628 | 408 | 3694 | 3002 | 2 | 0 |

LUT4 and CCU2C are from the Yosys `stat`, the rest from the nextpnr report.
Counted as the specification counts them (a carry cell as two LUTs) the unit
takes 3,444 LUTs, which is 444 over the requirements estimate of 3,000 for
the Ethernet MAC and register bus. It uses 2 of the 4 EBRs budgeted: the
receive FIFO (2048 x 9) and the reply buffer (512 x 32).

The system clock keeps little margin. Its worst paths are all state-machine
control with about 4.3 ns of routing and 1.8 ns of logic, for example on seed 3:

```
Info:   clk-to-q  0.40  0.40 Source engine.state_TRELLIS_FF_Q_1.Q
Info:      setup  0.29  5.98 Source engine.position_TRELLIS_FF_Q_5.LSR
Info: 1.76 ns logic, 4.22 ns routing
Info: Max frequency for clock 'rgmii_txc': 167.20 MHz (PASS at 166.00 MHz)
```

## Streamed local reads

Commit c588c7c lets the request engine issue system and spy reads one per
cycle through a response pipeline of fixed latency, and makes the engine
wait for the transmitter before it takes the next frame. The issue decision
uses only registered flags (accesses left, bridged next address), because a
working-tree version that compared the issue count with the block count in
the same cycle reached 135 to 149 MHz on the three seeds. The same command on c588c7c gives:

| Seed | System (MHz) | RGMII receive (MHz) | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | 175.9 | 225.0 | 2670 | 416 | 3756 | 3209 | 2 | 0 |
| 2 | 175.5 | 205.2 | 2670 | 416 | 3756 | 3209 | 2 | 0 |
| 3 | 174.4 | 196.7 | 2670 | 416 | 3756 | 3209 | 2 | 0 |

The unit grows by 62 logic cells and 207 FFs, most of them the five stages
of the response pipeline. The worst system path on seed 3 is now the
transmitter's header checksum:

```
Info:   clk-to-q  0.40  0.40 Source mac_tx.sum_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  5.73 Source mac_tx.header_bytes_TRELLIS_FF_Q_314.DI
Info: 2.51 ns logic, 3.22 ns routing
```

Commit 53ee73e adds a reset to the 16 MDIO read data flops. The same
command then gives 174.5, 168.1 and 171.9 MHz for the system clock and
206.0, 210.2 and 219.6 MHz for the receive clock on seeds 1 to 3, with 2675
LUT4, 3761 logic cells and 3209 FFs. Seed 2 keeps 1.3% of margin.

The crossing check was not run again, because no marked register changed.

## Changes on the way

The first complete RTL missed by far. The transmitter built each byte from a
42-way header multiplexer and fed it straight into the CRC and the header
checksum, the FIFO writer decoded the Gray read pointer and subtracted it in
the cycle of every write, the register decode compared the address and
multiplexed about 50 read sources in one cycle, and every register of the request
engine was enabled through the abort and early-end conditions.

The fixes keep the protocol and its tests unchanged and move work out of
those paths:

- The transmitter loads the 42 header bytes into a shift register and sums
  the IPv4 checksum from the five variable words, and the CRC sits one stage
  behind the byte selection. The reply buffer output is registered once more.
- The FIFO writer judges its room from a registered, decoded read pointer
  with a margin of three entries, and the reader decodes the write pointer a
  cycle ahead too.
- The register decode is registered, and local reads are built in two
  halves and selected one cycle later.
- Compares of the remaining length, the magic number, the IP header sum, the
  reply space, the bridge timeout and the acknowledge number are registered a
  cycle ahead, with settle states where the engine needs them.
- An abort overrides only the engine state, and bit 5 of the state code
  marks the states that take bytes.

| RTL | System, seeds 1 / 2 / 3 (MHz) | RGMII receive, seeds 1 / 2 / 3 (MHz) |
|---|---|---|
| ef8eef8, first complete RTL | 89.5 / not read / not read | 145.0 / not read / not read |
| 489ecff, transmitter, FIFO, decode and abort changes | 171.2 / 156.5 / 174.6 | 196.2 / 202.0 / 194.8 |
| 845884d, compares a cycle ahead, split read multiplexer | 173.9 / 163.7 / 169.1 | 183.1 / 182.8 / 186.5 |
| 80fd0d6, acknowledge match registered | 168.8 / 171.6 / 167.2 | 192.9 / 193.0 / 209.6 |

Only seed 1 of the first run was read. Between 489ecff and 845884d several
working-tree runs moved the worst seed between 152 and 166 MHz as the worst
path moved from one control cone to the next.

## Clock crossings

The seed 1 netlist of commit 845884d was routed again at 125 MHz with
`--write` and `--detailed-timing-report`, and `scripts/check_crossings.py`
was run on it with the marks of `rtl/eth` (without `tm_bridge_dst.v`, which
sits in the other domains):

```
check_crossings: 30 marked crossing bits, 0 unmarked, 0 failures
| pin:rgmii_rxc | pin:rgmii_txc | rx_fifo.read_reset_sync.async_reset | reset:8.0 | 1.54 | 1.63 |
```

The bridge buses and toggles come from top-level ports in this run, so their
crossings are checked only in the full design.

## tm_spy

`tm_spy` was run the same way at 166 MHz for all three clocks on the RTL of
commit 489ecff, whose `tm_spy.v` is the same as at c9344f6
(`rtl/eth/tm_sys_sync.v rtl/spy/tm_spy.v`). The lane clocks run at 100 MHz
and the system read side at 125 MHz.

| Seed | Left lane (MHz) | Right lane (MHz) | System (MHz) | LUT4 | CCU2C | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| 1 | 180.4 | 179.3 | 164.0 | 1913 | 476 | 2989 | 34 |
| 2 | 199.3 | 174.1 | 178.7 | 1913 | 476 | 2989 | 34 |
| 3 | 208.8 | 163.5 | 168.8 | 1913 | 476 | 2989 | 34 |

The system side misses 166 MHz on seed 1 by 1%. Its worst path is the EBR
output to its fabric register, placed 38 columns away:

```
Info:   clk-to-q  4.10  4.10 Source lane[33].memory.0.0.DOA4
Info:    routing  2.00  6.10 Net lane[33].read_q[4] (105,46) -> (67,47)
```

A running word address per lane instead of the slot base plus the word
(commit dd30c1f) took 2571 LUT4 and 306 CCU2C in Yosys, more than the 1913
and 476 above once a carry cell counts as two LUTs, and was taken back.
With the specification's count the unit takes 2,865 LUTs against the
requirements estimate of 1,500 for the spy buffers.

The crossing check on the routed seed 1 netlist finds the 340 marked bits
inside their bounds (worst 1.26 ns) but reports 612 unmarked crossings, all
from `DOA` of the spy EBRs into their output registers. In the 36-bit mode
the `DOA` pins carry read data clocked by `CLKB`, while the check assigns them
to `CLKA`. These are not real crossings, and the check stays failing on
`tm_spy` until it handles that mode.

## Register slaves

These units were synthesized with the same Yosys command and not placed.

| Unit | Commit | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|---|
| `tm_core_regs` | 5d61d0e | 793 | 40 | 32 | 701 |
| `tm_regs_left` | 5d61d0e | 829 | 0 | 0 | 35 |
| `tm_regs_right` | 5d61d0e | 995 | 2 | 0 | 97 |
| `tm_bridge_dst` | 5d61d0e | 12 | 0 | 0 | 106 |

Before 5d61d0e `tm_core_regs` took 2676 LUT4, 422 CCU2C and 4 MULT18X18D,
because each counter had its own incrementer and the windows and weights
were addressed with variable part-selects, which Yosys built as shifters
with multipliers. The lane slaves are mostly the multiplexer of 30 status
words of 32 bits. Together with `tm_sys` the register bus takes about 6,200
LUTs, about twice the requirements estimate of 3,000 for the Ethernet MAC
and register bus.

## Spy pointer merge and control cones

On the routed device (run AJ, seed 3, `runs/pnr_seed3.md`) the system clock
reached 107.7 MHz against 125. Its worst path started at the decoded lane
number of a `SPY_POINTER` read and ran through the 34-way select of the
pointer words into `spy_word`, ten LUT levels that crossed the device twice,
because the pointer registers of `tm_spy` sit with their lanes on the left
and right sides:

```
Info:   clk-to-q  0.40  0.40 Source system_unit.pointer_lane_TRELLIS_FF_Q_2.Q
Info:    routing  2.00  3.00 Net system_unit.spy_freeze_LUT4_B_Z[1] (70,19) -> (37,19)
Info:    routing  1.84  7.75 Net system_unit.spy_freeze_LUT4_B_Z_LUT4_D_Z_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_D[3] (40,18) -> (75,18)
Info:      setup  0.00  9.29 Source system_unit.spy_word_TRELLIS_FF_Q_4.DI
Info: 2.19 ns logic, 7.09 ns routing
```

The decode now registers a one-hot lane select. In the next cycle each lane
group (left inputs, right inputs, outputs) ANDs its pointer words with the
select and ORs them into a group register, and a cycle later the three
groups and the control words are merged into `spy_word`. The word enters
the response pipeline one stage later than the other local reads, so a read
still answers five cycles after its decode, and the pointer inputs are
sampled on the same edge as before.

Out of context the spy inputs are ports and that path is not timed, so we
also placed `tm_sys` and `tm_spy` together through
`tb/unit/eth/tm_sys_spy_ooc.v`. In all but one of these runs, before and
after the change, the system clock was limited by control cones of the
request engine and the transmitter, each five to eight LUT levels driving a
wide enable. The other run was limited by a spy EBR output
(`runs/ooc_tm_spy.md`). We shortened the ones that appeared, keeping every output cycle for
cycle:

- The transmitter loads its header shift register and its frame registers
  in every idle cycle instead of on `start` (`tm_mac_tx`). Nothing reads
  them while idle, so their enables decode the state alone.
- The engine keeps `accessing`, a copy of `state == S_ACCESS`, so the issue
  decision, which enables about a hundred registers, takes no state decode.
  The issued access registers are written outside the state case.
- The receive MAC clears its frame registers in every preamble cycle, so
  only the state waits for the delimiter byte (`tm_mac_rx`).

The spy merge alone passed seeds 2 and 3 but failed seed 1 at 160.7 MHz, on
the transmitter's header load. The commands are those above on the RTL of
this change, whose parent is b3bf8a5, with `tb/unit/eth/tm_sys_spy_ooc.v`
and `rtl/spy/tm_spy.v` added for the pair:

```
python3 scripts/ooc.py --top tm_sys --freq 166 --seed N --define OUT_OF_CONTEXT \
    --out build/ooc/tm_sys/seedN rtl/eth/*.v
python3 scripts/ooc.py --top tm_sys_spy_ooc --freq 166 --seed N --define OUT_OF_CONTEXT \
    --out build/ooc/pair/seedN rtl/eth/*.v rtl/spy/tm_spy.v tb/unit/eth/tm_sys_spy_ooc.v
```

| RTL | `tm_sys` system, seeds 1 / 2 / 3 | `tm_sys` RGMII receive | Pair system | TRELLIS_COMB | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| b3bf8a5 | 175.9 / 167.8 / 172.6 | 219.8 / 209.4 / 199.1 | 151.8 / 137.6 / 158.1 | 3,635 | 2,685 | 458 | 3,209 |
| spy merge and header load | 177.7 / 175.8 / 173.2 | 198.7 / 200.8 / 195.0 | 140.8 / 148.4 / 165.4 | 3,616 | 2,670 | 456 | 3,302 |
| and the engine flag | 155.7 / 166.9 / 172.5 | 207.1 / 203.3 / 216.7 | 164.2 / 157.2 / 169.0 | 3,663 | 2,677 | 474 | 3,303 |
| and the issue outside the state case | 181.2 / 172.1 / 163.9 | 219.9 / 204.3 / 214.0 | 157.5 / 174.9 / 163.1 | 3,629 | 2,663 | 465 | 3,303 |
| and the frame registers of the transmitter | 181.0 / 174.7 / 182.1 | 191.5 / 195.4 / 163.4 | 169.6 / 167.1 / 174.7 | 3,643 | 2,659 | 473 | 3,303 |
| and the receive MAC (this change) | 169.1 / 170.0 / 170.2 | 202.6 / 197.1 / 199.4 | 175.4 / 163.9 / 162.6 | 3,644 | 2,678 | 465 | 3,303 |

Figures are in MHz, the cells those of `tm_sys` alone. The pair's lane
clocks were at least 168.1 MHz in every run. `tm_sys` alone now meets
166 MHz on both clocks on all three seeds. The pair misses by 1.3% and 2.1%
on seeds 2 and 3, on the transmitter's payload flag enable (five LUT
levels, 4.8 ns of routing) and on the header checksum's carry chain, and
each row above moved the worst seed by up to 10% as the worst path moved
from one control cone to the next.

In the pair netlist of b3bf8a5 the deepest cone into `spy_word` has six
LUT4 levels. After the change the group registers take four and `spy_word`
one (counted on the synthesized netlist of seed 1).

### Lockstep runs

A testbench in the build folder ran the `tm_sys` of b3bf8a5, with its
transmitter, engine and receive MAC renamed, next to the new RTL in
Verilator 5.046. Both took the same RGMII frames and the same inputs, and
every output of `tm_sys` and the engine's `access_done`, `access_status`
and `access_rdata` were compared with four-state inequality at every
system clock edge, the transmit clock at every receive clock edge too. The
spy inputs (`spy_frozen`, `spy_pointer_valid`, `spy_pointer`,
`spy_wrapped`, `spy_partial`, `spy_read_data`), the bridge
acknowledges and MDIO took new random values in every system cycle, so a
shift of one cycle in when a pointer is sampled would show in the replies.
The testbench also checked that `accessing` equals `state == S_ACCESS` in
every cycle. The frames were 1,500 random requests of one to five reads,
block reads and writes over the spy control, pointer and data windows, the
system registers, bad addresses and bridged addresses, with gaps of 12 to
3,000 byte times.

| Run | Compared cycles | Accesses | Pointer reads | Replies | Mismatches |
|---|---|---|---|---|---|
| seed 1, noise bursts and receive errors | 2,070,047 | 22,318 | 9,417 | 1,004 | 0 |
| seed 2, system resets (one cycle in 30,000), receive resets, noise | 2,007,485 | 22,119 | 9,378 | 977 | 0 |
| seed 3 | 2,062,058 | 34,642 | 14,430 | 1,500 | 0 |
| seed 4, system resets (one cycle in 5,000), receive resets, noise | 2,056,519 | 22,307 | 8,957 | 955 | 0 |

Planted differences in a 30-frame run were caught: lane 33 left out of the
pointer merge (99 mismatching cycles), the header checksum not written
(169), a start-dependent payload length (10) and the error flag not cleared
in the preamble (64,187). A fifth, `accessing` loaded without the `flush`
term, gave no mismatch in the seed 4 run, because no flush met the one
cycle of `S_OP_CHECK`. In that case the abort that the flush raises blocks
the issue anyway.

### Tests

`tests/rtl/test_tm_sys.py` has a new case, `spy_pointers`, which writes a
different number of events into each of the 34 spy lanes (lane 7 wraps),
freezes them and checks every `SPY_POINTER` word and both acknowledge
words, then re-arms and checks that they read zero. It passes on the RTL
of b3bf8a5 and on the new RTL, and a copy whose merge leaves out lane 33
fails it (`test_pointer_check_catches_missing_lane`). The unit tests of
`tm_sys`, `tm_spy` and the bridge pass (12, 3 and 6), and so do the
top-level cases `smoke`, `spy_freeze` and `reg_access_reset` in Verilator
(seed 1, 74, 470 and 217 events, 1, 7 and 11 replies without error).

### Not checked

- The device was not placed and routed with this change, so the system
  clock figure of run AJ is not replaced.
- The crossing check was not run. No marked register changed.
- The lockstep harness is not part of the repository or CI.

## Register read paths

Working tree on 819b3d9. The system clock missed 125 MHz on seeds 3, 1 and
7 of the release run of 67c53d5 (112.3, 110.4 and 110.6 MHz), and on every
seed its worst path starts at `clocks.ref_pll_locked`. A path from
`system_unit.pointer_lane` through ten LUT levels into `spy_word` belongs
to a routed run of an RTL before 054c46f, which registered the decoded
lane number. The netlist of 67c53d5 has no such register, and its deepest
cone into `spy_word` is three LUT levels.

We counted the LUT levels into every flip-flop of `tm_sys.v` on the
synthesized netlist of 67c53d5. The deepest were the decode (six levels from
`access_address` into `pointer_select`, `system`, `spy_control` and
`writable`) and the configuration write enables (five levels from the
decode registers into the enables of `scratch`, `local_mac`, `local_ip` and
`mdio_command`). We also timed the four routed release netlists from their
SDF with a script in the build folder, which gives 9.04 ns for the worst
path of seed 7 where nextpnr reports 9.05 ns. Leaving out the paths from
`clocks.ref_pll_locked`, the worst system paths inside `system_unit` were:

| Seed | Path | LUT levels | Delay (ns) |
|---|---|---|---|
| 3 | `clocks.monitor.rst` to the enable of `local_ip` | 4 | 7.69 |
| 1 | `engine.flush` to the enable of `engine.to_issue` | 4 | 7.86 |
| 2 | `engine.state` to `engine.state` | 8 | 7.33 |
| 7 | `engine.state` to the enable of `engine.sum` | 6 | 6.90 |

The spy pointers and flags were not registered in `tm_sys` before they
were merged, so on seed 2 a pointer group register was fed from
`spy_buffers.partial` through four LUT levels in 6.44 ns.

Out of context the pair missed on the same write enables:

```
Info:   clk-to-q  0.40  0.40 Source system_unit.system_TRELLIS_FF_Q.Q
Info:    routing  1.70  3.76 Net system_unit.writable_LUT4_B_Z[2] (70,51) -> (43,54)
Info:      setup  0.00  6.17 Source system_unit.scratch_TRELLIS_FF_Q_6.CE
Info: 1.29 ns logic, 4.88 ns routing
ERROR: Max frequency for clock 'rgmii_txc': 161.97 MHz (FAIL at 166.00 MHz)
```

### Changes

- The wide address compares (bits 31:24 and 19:6 zero, the pointer range,
  the data window, the low bits of the writable registers) are registered
  from the engine's `issue_address` in the cycle before the access starts.
  The engine now brings out `issue_address` and `issue_bridged`, and it
  loads `access_address` from `issue_address` when it issues. The decode
  combines the compares with the region and the low offset bits.
- Configuration writes take a one-hot `write_select` registered by the
  decode, so each enable is that bit and the system reset.
- The local reads select their source with one-hot registers in an AND-OR
  instead of a case on the offset.
- Every spy input of `tm_sys` (pointer, valid, wrapped, partial, frozen) is
  registered once before it is merged, 374 flip-flops. These registers
  sample on the edge on which the merge sampled the inputs before. The
  pointer select is then decoded, the groups are merged, and the word joins
  the response at stage 2 instead of stage 1, so a local read still answers
  five cycles after its decode.
- The engine loads `access_write`, `access_address` and `access_wdata` in
  every cycle, because they are read only with `access_start`. This takes
  65 enables off the issue decision. The bridged check of the next address
  follows from `issue_bridged` unless the offset wraps, and the access
  results are taken under `accessing` outside the state case.

### Result

The commands are those of the section above. Figures are in MHz.

| Run | System, seeds 1 / 2 / 3 | RGMII receive | Left lane | Right lane |
|---|---|---|---|---|
| pair, 819b3d9 | 162.0 / 174.3 / 166.7 | 213.9 / 218.4 / 203.2 | 183.7 / 192.2 / 184.4 | 205.8 / 186.3 / 195.5 |
| pair, this change | 180.2 / 177.7 / 177.7 | 198.8 / 195.9 / 191.1 | 185.4 / 189.8 / 207.3 | 181.6 / 194.6 / 195.9 |
| `tm_sys`, 819b3d9 | 173.1 / 164.0 / 178.0 | 209.2 / 213.0 / 218.1 | | |
| `tm_sys`, this change | 180.4 / 181.1 / 176.0 | 220.1 / 208.1 / 210.3 | | |

The pair figures of 819b3d9 differ from the last row of the table above,
which was made before 36e70ef added kept schedule marks to the spy read
registers and the receive FIFO. Every clock now meets 166 MHz on the three
seeds. The system clock of the pair keeps at least 7.0% and that of
`tm_sys` alone 6.0%.

| `tm_sys` | TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|
| 819b3d9 | 3,646 | 2,662 | 473 | 3,303 |
| this change | 3,592 | 2,686 | 438 | 3,699 |

No flip-flop of `tm_sys.v` has more than four LUT levels on its inputs
now (19 have four), against 186 with five at 819b3d9. The count is kept by
`tests/rtl/test_tm_sys_levels.py`, which synthesizes `tm_sys` with the
flow's commands in about 8 s. It fails above four levels, on an unknown
cell type in a cone and when it finds fewer than 500 flip-flops of
`tm_sys.v`. Run on the `tm_sys.v` of 819b3d9 it fails, and its own tests
feed it a chain of five LUTs.

The worst paths of the pair are now outside `tm_sys.v`: spy EBR outputs into
their fabric registers (`runs/ooc_tm_spy.md`), the reply buffer output into
the transmitter, and the transmitter's header checksum, for example on
seed 3:

```
Info:   clk-to-q  0.40  0.40 Source system_unit.mac_tx.sum_TRELLIS_FF_Q_16.Q
Info:      setup  0.00  5.63 Source system_unit.mac_tx.header_bytes_TRELLIS_FF_Q_73.DI
Info: 2.48 ns logic, 3.15 ns routing
```

The engine keeps control cones of five and six LUT levels: the header
compares (`ip_match`, `mac_match`, `arp_match`, `length_match`), the state,
`first_status`, `remaining` and `reply_data`. They are not register read
paths and were not changed.

### Whole device, seed 3

We ran `python3 scripts/flow.py pnr --seed 3 --threads 1` on this working
tree, which also carries the `tm_clocking.v` of 819b3d9. The system clock
reaches 105.6 MHz, and its worst path again starts at
`clocks.ref_pll_locked`:

```
Info:   clk-to-q  0.40  0.40 Source clocks.ref_pll_locked_TRELLIS_FF_Q.Q
Info:    routing  4.91  5.31 Net ref_pll_locked (117,13) -> (61,73)
ERROR: Max frequency for clock                 '$glbnet$sys_clk': 105.64 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                        'core_clk': 110.23 MHz (FAIL at 120.00 MHz)
```

Timed from the SDF without the paths from `clocks.ref_pll_locked`, the
worst system path is the system reset into the frame enable of the MDIO
master, 8.03 ns against 8.0 (`clocks.monitor.rst` at (45,40) through three
LUTs, 3.46 ns of routing to the first and 2.81 ns from the last to the
enable of `mdio.frame` at (68,36)). The next are 7.01 ns (the same reset into
`mdio.frame`'s LSR) and 6.72 ns (`mac_tx.header_active` and `engine.sum`).
The decode, spy read side, local reads and writes of `tm_sys.v` are at
6.19 ns or less (`write_select` from the reset, three LUT levels). Seed 1
was started side by side and stopped after its first placement had stayed
at refinement iteration 10 for more than two hours, so it has no figure.

### Lockstep runs

We ran the `tm_sys` of 819b3d9, with every module of `rtl/eth` renamed, next
to the new RTL in Verilator 5.046, with a testbench in the build folder as
in the runs above. The spy inputs, the bridge acknowledges and MDIO took new
random values in every system cycle, and every output and the engine's
`access_done`, `access_status` and `access_rdata` were compared at every
system edge. The frames were 4,000 random requests of one to five
operations, 15% of the block reads across a region boundary, with gaps of 12
to 3,000 byte times.

| Run | Compared cycles | Accesses | Pointer reads | Writes | Replies | Mismatches |
|---|---|---|---|---|---|---|
| seed 101 | 1,705,997 | 42,802 | 4,215 | 2,194 | 3,857 | 0 |
| seed 102, noise and receive errors | 1,688,734 | 42,999 | 4,219 | 2,141 | 3,803 | 0 |
| seed 103, 72 system and 72 receive resets | 1,744,414 | 39,583 | 3,816 | 1,943 | 3,565 | 0 |
| seed 106, 437 system and 73 receive resets | 1,763,906 | 37,320 | 3,775 | 1,916 | 3,246 | 0 |

Planted differences were caught in a 300-frame run: lane 33 left out of the
pointer merge (205 mismatching cycles), the pointer inputs merged without
their registers (10,177), scratch written at offset 2 (729), the wide
compares taken from `access_address` (157,396) and a wrong bridged check at
an offset wrap in the engine (119,041). Bit 0 of the frozen flags forced to
zero needed a 2,000-frame run (76).

### Tests

- `tb/unit/eth/tb_tm_sys.v` decodes every access again from
  `access_address` and checks the decode registers, and it checks that the
  engine's `accessing` follows its state. Planted copies fail each check
  (`test_decode_check_catches_late_compares`,
  `test_accessing_check_catches_stray_flag`). The protocol case gained a
  block read of count zero, without which the second copy passed.
- `tests/rtl/test_tm_sys.py` (14 tests), `test_tm_sys_levels.py` (3),
  `test_tm_spy.py`, `test_tm_bridge.py`, `test_interface_requests.py`,
  `test_interface_ports.py`, `test_interface_core.py` and the lint give 45
  passed and the 2 strict expected failures of `test_interface_core.py`.
- The top-level cases pass in Verilator on seed 1: `spy_freeze` (432
  events, 7 of 7 replies), `reg_access_reset` (156 events, 11 of 11
  replies) and `smoke` (40 events, 1 reply).

### Not checked

- The crossing check was not run. No marked register changed, and the new
  spy input registers are on the system clock like their sources.
- The netlist simulation of `tm_sys` and the whole-design netlist smoke case
  were not run on this change.
- The whole device was placed and routed on seed 3 only, so the release
  seeds 1, 2 and 7 have no figure for this change.
- The lockstep harness and the SDF timing script are not part of the
  repository or CI.

## Receive FIFO write reset

On seed 1 of the release run of 28bde2e and on run AW the crossing check
failed on the receive FIFO's write side reset synchronizer. Its
asynchronous input was the OR of the RGMII receive reset and the system
reset `rst`, and `rst` is one net of the whole system domain, so the path
from its source register came across the device (8.30 and 8.38 ns against
the 8.00 ns reset bound). Commit 2c73350 sets a register of one load in
the system clock from `rst` (set at once, released one system cycle later)
and feeds that into the OR, so that the crossing starts next to the
synchronizer. Out of context on 2c73350, with the command of the first
section and `--out build/ooc/tm_sys_2c73350/seedN`:

| Seed | System (MHz) | RGMII receive (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 |
|---|---|---|---|---|---|
| 1 | 173.3 | 195.7 | 3,593 | 3,700 | 2,679 |
| 2 | 171.6 | 217.2 | 3,593 | 3,700 | 2,679 |
| 3 | 174.2 | 193.2 | 3,593 | 3,700 | 2,679 |

`tests/rtl/test_tm_sys.py` (14 passed) and the top-level cases
`rgmii_fifo_reset`, `reset_system` and `reset_rgmii` (seed 1, Verilator)
pass on this change. The one-sided reset fault of the FIFO test now plants
the OR without the new register. The routed crossing figure is in the
release run's records.

## System unit reset copy

On seed 3 of the release run of c3deea5 (run BI) the system clock missed
by 0.075 ns on seven endpoints, from the system domain reset register of
the clocking unit at (3,59), through the engine's transmit start into the
reset of `mac_tx.frame_end` at (63,16), with 5.19 ns on the first net
alone. The unit now takes that reset from a register of its own, set with
the domain reset and released one system cycle later, which the floorplan
keeps with the unit in the top region. Synthesis merged the receive FIFO's
reset copy into the new register, because both have the same inputs, so
that copy now has keep on its process as well. Out of context, with the
command of the first section and `--out build/ooc/tm_sys_unitrst2/seedN`:

| Seed | System (MHz) | RGMII receive (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 |
|---|---|---|---|---|---|
| 1 | 172.8 | 203.8 | 3,591 | 3,701 | 2,677 |
| 2 | 173.3 | 200.1 | 3,591 | 3,701 | 2,677 |
| 3 | 180.3 | 202.6 | 3,591 | 3,701 | 2,677 |

Without the keep on the FIFO's copy the unit had 3,700 flip-flops, one
fewer. `tests/rtl/test_tm_sys.py` passes, and so do the top-level cases
`reset_system`, `reg_access_reset`, `rgmii_fifo_reset`, `reset_rgmii`,
`smoke`, `spy_freeze`, `config_write` and `table_write` (seed 1, Verilator),
each with the same events compared as before. The change is not placed or
routed in the whole device.
