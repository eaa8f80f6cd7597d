# Full place and route, seed 3

Commit 2dfe083, nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pre-place flow/floorplan.py --placer static --seed 3 --threads 3 --no-route, placed 2 times with the multipliers and block RAMs of each later pass fixed near their logic in the pass before, then routed from the last placement with --no-pack --no-place --router router1, timing-driven, no allow-fail or allow-unconstrained option.

## Utilization

| Resource | Used | Available |
|---|---|---|
| LUT4 and carry | 59681 | 83640 |
| FF | 60410 | 83640 |
| EBR | 155 | 208 |
| MULT18X18D | 132 | 156 |
| PLL | 3 | 4 |
| I/O | 51 | 365 |

## Clocks

| Clock | Achieved MHz | Target MHz | Met |
|---|---|---|---|
| $glbnet$left_clk | 109.9 | 100.0 | yes |
| $glbnet$rgmii_rxc$TRELLIS_IO_IN | 174.8 | 125.0 | yes |
| $glbnet$right_clk | 108.6 | 100.0 | yes |
| $glbnet$sys_clk | 133.3 | 125.0 | yes |
| clocks.core_clk_free | 304.5 | 120.0 | yes |
| core_clk | 124.0 | 120.0 | yes |

The targets are those that the routing log (nextpnr.log) states for each clock, the same as the placement's (place1.log); flow/route_clocks.py applies them to the placed netlist before routing.

nextpnr does not time paths between clocks and gives no hold analysis for ECP5. Paths between clocks are bounded by scripts/check_crossings.py and hold is checked by scripts/check_hold.py, in the sections below.

## LLC PLL input

PLL clocks.left_pll at X2/Y94/EHXPLL_LL, input net clocks.ref_copy. The detailed timing report gives no delay for it, as for every net on the global network.

Routed wires of the net, each with the pip that drives it:

```
X12/Y70/G_VPTX0000  X12/Y70/0_0_G_HPRX0000->0_0_G_VPTX0000
X13/Y94/L_HPBX0000  X13/Y94/0_0_G_VPTX0000->0_0_L_HPBX0000
X2/Y94/G_HPBX0000  (source)
X2/Y94/CLKI_PLL  X2/Y95/0_-1_PLLCSOUT_PLLREFCS->0_-1_CLKI_PLL
X2/Y94/PLLCSOUT_PLLREFCS  X2/Y94/0_0_CLK0_PLLREFCS->0_0_PLLCSOUT_PLLREFCS
X2/Y94/CLK0_PLLREFCS  X2/Y95/0_-1_REFCLK0->0_-1_CLK0_PLLREFCS
X2/Y94/REFCLK0  X2/Y95/0_-1_JREFCLK0_0->0_-1_REFCLK0
X2/Y94/JREFCLK0_0  X2/Y95/0_-1_JCLK0->0_-1_JREFCLK0_0
X2/Y94/JCLK0  X2/Y94/0_0_G_HPBX0000->0_0_JCLK0
X0/Y0/G_LRPCLK0  X68/Y70/-68_-70_G_VPFS0300->-68_-70_G_LRPCLK0
X0/Y0/G_LLPCLK0  X67/Y70/-67_-70_G_VPFS0300->-67_-70_G_LLPCLK0
X0/Y0/G_URPCLK0  X68/Y22/-68_-22_G_VPFS0300->-68_-22_G_URPCLK0
X0/Y0/G_CLKO_TDCC3  (source)
X0/Y0/G_VPFS0300  X67/Y0/-67_0_G_CLKO_TDCC3->-67_0_G_VPFS0300
X0/Y0/G_ULPCLK0  X67/Y22/-67_-22_G_VPFS0300->-67_-22_G_ULPCLK0
```

scripts/llc_offset.py FAILED with exit status 1:

```
No bound: 11 of 11 steps cannot be bounded from the Trellis database. The others add 0.000 to 0.000 ns.
FAIL X12/Y70/G_HPRX0000: the route is not followed further towards its source, because no routed wire of the net carries this global name
FAIL X12/Y70/0_0_G_HPRX0000->0_0_G_VPTX0000: no Trellis timing class for these wires
FAIL X12/Y70/G_VPTX0000=>X13/Y94/G_VPTX0000: a primary clock wire has no delay in the database
FAIL X13/Y94/0_0_G_VPTX0000->0_0_L_HPBX0000: no Trellis timing class for these wires
FAIL X13/Y94/L_HPBX0000=>X2/Y94/G_HPBX0000: a primary clock wire has no delay in the database
FAIL X2/Y94/0_0_G_HPBX0000->0_0_JCLK0: no Trellis timing class for these wires
FAIL X2/Y95/0_-1_JCLK0->0_-1_JREFCLK0_0: no Trellis timing class for these wires
FAIL X2/Y95/0_-1_JREFCLK0_0->0_-1_REFCLK0: no Trellis timing class for these wires
FAIL X2/Y95/0_-1_REFCLK0->0_-1_CLK0_PLLREFCS: no Trellis timing class for these wires
FAIL X2/Y94/0_0_CLK0_PLLREFCS->0_0_PLLCSOUT_PLLREFCS: no Trellis timing class for these wires
FAIL X2/Y95/0_-1_PLLCSOUT_PLLREFCS->0_-1_CLKI_PLL: no Trellis timing class for these wires
```

## Critical paths (report excerpt)

```
Critical path report for clock '$glbnet$left_clk' (posedge -> posedge):
1.84 ns logic, 7.26 ns routing
Critical path report for clock 'clocks.core_clk_free' (posedge -> negedge):
0.40 ns logic, 1.25 ns routing
Critical path report for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN' (posedge -> posedge):
2.13 ns logic, 3.59 ns routing
Critical path report for clock 'core_clk' (posedge -> posedge):
1.84 ns logic, 6.23 ns routing
Critical path report for clock '$glbnet$right_clk' (posedge -> posedge):
2.19 ns logic, 7.02 ns routing
Critical path report for clock '$glbnet$sys_clk' (posedge -> posedge):
1.48 ns logic, 6.03 ns routing
Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$sys_clk':
0.00 ns logic, 1.76 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
1.29 ns logic, 3.35 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.48 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge core_clk':
0.40 ns logic, 1.98 ns routing
Critical path report for cross-domain path 'negedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 1.12 ns routing
Critical path report for cross-domain path 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN' -> 'posedge $glbnet$sys_clk':
0.86 ns logic, 1.32 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
2.08 ns logic, 5.55 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.16 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge core_clk':
1.56 ns logic, 2.76 ns routing
Critical path report for cross-domain path 'negedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 0.87 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> '<async>':
0.40 ns logic, 4.26 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$left_clk':
1.20 ns logic, 4.94 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN':
0.86 ns logic, 3.91 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$right_clk':
1.20 ns logic, 4.43 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge clocks.core_clk_free':
0.40 ns logic, 1.30 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge core_clk':
0.40 ns logic, 2.15 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 1.50 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 0.77 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.06 ns routing
```

Worst clock against its target, core_clk:

```
clk-to-q  0.40  0.40 Source core_regs.request_address_TRELLIS_FF_Q_9.Q
routing  0.46  0.85 Net core_regs.offset[9] (61,38) -> (61,38)
logic  0.18  1.03 Source core_regs.momentum_LUT4_Z_B_LUT4_Z.F
routing  0.49  1.52 Net core_regs.momentum_LUT4_Z_B[3] (61,38) -> (61,38)
logic  0.18  1.70 Source core_regs.momentum_LUT4_Z_B_LUT4_D.F
routing  1.16  2.86 Net core_regs.momentum_LUT4_Z_B_LUT4_D_Z[3] (61,38) -> (46,41)
logic  0.18  3.04 Source core_regs.momentum_LUT4_Z_B_LUT4_D_Z_LUT4_D_1.F
routing  1.10  4.14 Net core_regs.momentum_LUT4_Z_B_LUT4_D_Z_LUT4_D_1_Z[2] (46,41) -> (44,38)
logic  0.18  4.32 Source core_regs.momentum_LUT4_Z_B_LUT4_D_Z_LUT4_D_Z_LUT4_D_1_B_LUT4_C.F
routing  0.03  4.35 Net core_regs.momentum_LUT4_Z_B_LUT4_D_Z_LUT4_D_Z_LUT4_D_1_B_LUT4_C_Z[2] (44,38) -> (44,38)
logic  0.18  4.53 Source core_regs.momentum_LUT4_Z_B_LUT4_D_Z_LUT4_D_Z_LUT4_D_1_B_LUT4_C_Z_LUT4_D_2.F
routing  0.93  5.46 Net core_regs.momentum_LUT4_Z_B_LUT4_D_Z_LUT4_D_Z_LUT4_D_1_B_LUT4_C_Z_LUT4_D_2_Z[3] (44,38) -> (44,38)
logic  0.18  5.64 Source core_regs.read_word_LUT4_Z_6_D_LUT4_Z_3_D_LUT4_Z_3.F
routing  1.07  6.70 Net core_regs.read_word_LUT4_Z_6_D_LUT4_Z_3_D[2] (44,38) -> (43,42)
logic  0.18  6.88 Source core_regs.read_word_LUT4_Z_6_D_LUT4_Z_3.F
routing  0.88  7.77 Net core_regs.read_word_LUT4_Z_6_D[3] (43,42) -> (42,43)
logic  0.18  7.95 Source core_regs.read_word_LUT4_Z_6.F
routing  0.12  8.07 Net core_regs.read_word[0] (42,43) -> (42,43)
setup  0.00  8.07 Source core_regs.access_read_word_TRELLIS_FF_Q_1.DI
1.84 ns logic, 6.23 ns routing
```

## Final timing lines

```
Max frequency for clock                '$glbnet$left_clk': 109.93 MHz (PASS at 100.00 MHz)
Max frequency for clock            'clocks.core_clk_free': 304.51 MHz (PASS at 120.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 174.83 MHz (PASS at 125.00 MHz)
Max frequency for clock                        'core_clk': 123.98 MHz (PASS at 120.00 MHz)
Max frequency for clock               '$glbnet$right_clk': 108.55 MHz (PASS at 100.00 MHz)
Max frequency for clock                 '$glbnet$sys_clk': 133.32 MHz (PASS at 125.00 MHz)
```

## Setup endpoints

scripts/setup_paths.py passed. Its table of clock roots, the failing paths of each clock by top-level unit pair, its comparison with nextpnr and its verdict:

| Clock root | Period ns | Clock nets | Endpoints timed | Failing | Worst slack ns | TNS ns |
|---|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 10.000 | $gbuf$left_clk/CLKO | 13106 of 13319 | 0 | 0.903 | 0.000 |
| clocks.reference_pll/CLKOS | 8.333 | clocks.core_free/CLKO, clocks.core_gate/CLKO | 72355 of 73148 | 0 | 0.267 | 0.000 |
| clocks.right_divider/CDIVX | 10.000 | $gbuf$right_clk/CLKO | 16000 of 16244 | 0 | 0.788 | 0.000 |
| clocks.system_pll/CLKOP | 8.000 | $gbuf$sys_clk/CLKO | 9113 of 9620 | 0 | 0.499 | 0.000 |
| rgmii_rxc$tr_io/O | 8.000 | $gbuf$rgmii_rxc$TRELLIS_IO_IN/CLKO | 421 of 443 | 0 | 2.280 | 0.000 |

```
Worst slack of each clock net pair against the critical path that nextpnr reports for it:
| nextpnr clock pair | nextpnr slack ns | Slack here ns | Result |
|---|---|---|---|
| posedge $glbnet$left_clk -> posedge $glbnet$left_clk | 0.903 | 0.903 | agrees, endpoint here lanes[12].receiver.align.timer_TRELLIS_FF_Q_1/DI, nextpnr lanes[12].receiver.align.timer_TRELLIS_FF_Q_1/DI |
| posedge clocks.core_clk_free -> negedge clocks.core_clk_free | 2.525 | 2.525 | agrees, endpoint here clocks.core_enable_TRELLIS_FF_Q/M, nextpnr clocks.core_enable_TRELLIS_FF_Q/M |
| posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN -> posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN | 2.280 | 2.280 | agrees, endpoint here system_unit.rx_fifo.base_LUT4_Z_2_D_TRELLIS_FF_Q/DI, nextpnr system_unit.rx_fifo.base_LUT4_Z_2_D_TRELLIS_FF_Q/DI |
| posedge core_clk -> posedge core_clk | 0.267 | 0.267 | agrees, endpoint here core_regs.access_read_word_TRELLIS_FF_Q_1/DI, nextpnr core_regs.access_read_word_TRELLIS_FF_Q_1/DI |
| posedge $glbnet$right_clk -> posedge $glbnet$right_clk | 0.788 | 0.788 | agrees, endpoint here lanes[27].receiver.align.move_left_TRELLIS_FF_Q/DI, nextpnr lanes[27].receiver.align.move_left_TRELLIS_FF_Q/DI |
| posedge $glbnet$sys_clk -> posedge $glbnet$sys_clk | 0.499 | 0.499 | agrees, endpoint here clocks.align_part_TRELLIS_FF_Q_3/DI, nextpnr clocks.align_part_TRELLIS_FF_Q_3/DI |
Run time 49 s.
```

```
```

## Clock crossings

scripts/check_crossings.py exit status 1. Its summary, its failures grouped by net with bus indices removed, and the first ten failures:

```
check_crossings: 1048 marked crossing bits, 0 unmarked, 35 accepted by rule (gear_rst), 72 block RAMs on two clocks, 41 RTL marks located, 2 failures
GROUP 1 system_unit.rx_fifo.write_reset_sync.reset_chain: routed delay exceeds its reset bound
GROUP 1 system_unit.rx_fifo.write_reset: routed delay exceeds its reset bound
FAIL system_unit.rx_fifo.write_reset_sync.reset_chain[0]: routed delay 8.38 ns exceeds its reset bound 8.00 ns
FAIL system_unit.rx_fifo.write_reset: routed delay 8.38 ns exceeds its reset bound 8.00 ns
```

## Hold

scripts/check_hold.py passed.

check_hold: /var/cache/track-merger/head1/build/flow/pnr-s3-f7a335d7e30f87b9/tm_top.sdf, 1959072 lines, 120540 cells, 354970 interconnect arcs, 297608 cell arcs, 112774 register endpoints

| Clock | Endpoints checked | Worst hold slack ns | Violations | Without credit ns | Clock arrival ns |
|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 13106 of 13319 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.reference_pll/CLKOS | 72355 of 73148 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.right_divider/CDIVX | 16000 of 16244 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.system_pll/CLKOP | 9113 of 9620 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| rgmii_rxc$tr_io/O | 421 of 443 | 0.359 | 0 | 0.359 | 0.250 to 0.250 |

```
Cross-clock: 1121 endpoint paths come from registers of another clock. They are not checked here and are bounded by scripts/check_crossings.py.
  clocks.left_divider/CDIVX -> clocks.reference_pll/CLKOS: 15
  clocks.left_divider/CDIVX -> clocks.right_divider/CDIVX: 25
  clocks.left_divider/CDIVX -> clocks.system_pll/CLKOP: 196
  clocks.reference_pll/CLKOS -> clocks.left_divider/CDIVX: 28
  clocks.reference_pll/CLKOS -> clocks.right_divider/CDIVX: 37
  clocks.reference_pll/CLKOS -> clocks.system_pll/CLKOP: 40
  clocks.right_divider/CDIVX -> clocks.left_divider/CDIVX: 161
  clocks.right_divider/CDIVX -> clocks.reference_pll/CLKOS: 85
  clocks.right_divider/CDIVX -> clocks.system_pll/CLKOP: 236
  clocks.system_pll/CLKOP -> clocks.left_divider/CDIVX: 95
  clocks.system_pll/CLKOP -> clocks.reference_pll/CLKOS: 66
  clocks.system_pll/CLKOP -> clocks.right_divider/CDIVX: 103
  clocks.system_pll/CLKOP -> rgmii_rxc$tr_io/O: 17
  rgmii_rxc$tr_io/O -> clocks.system_pll/CLKOP: 17
No launching register: 820 endpoints are reached only from ports, constants or clock and PLL outputs, or not at all.
Distributed RAM: 188 outputs launched by their write clock 0.706 ns after it, from the Trellis database, as the SDF has no arc for them.
I/O registers: 190 clock-to-output arcs of the SDF cut to 0.281 ns, the smallest in the Trellis database.
Common path credit: 0 endpoints fail without it and are checked again over every launch register, with the shared part of the two clock paths counted once. A shared SDF segment gives its whole max - min, and pips shared inside one routed clock net give the smallest spread that the Trellis database allows (with routed netlist). The other endpoints keep the figure without credit, which is a lower bound.
Clock buffer outputs: 61124 of 61128 routed arcs have zero delay in the SDF. nextpnr gives the primary clock network no delay, so these figures hold no skew, insertion delay or credit of that network, and hold between two of its clocks is not shown here.
Worst paths:
1. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  left_bridge.request_sync_stage.sync_meta_TRELLIS_FF_Q/CLK
        0.479  left_bridge.request_sync_stage.sync_meta_TRELLIS_FF_Q/Q
        0.740  left_bridge.request_sync_stage.sync_stable_TRELLIS_FF_Q/M
2. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.crc_TRELLIS_FF_Q_10/CLK
        0.479  lanes[8].receiver.align.crc_TRELLIS_FF_Q_10/Q
        0.740  lanes[8].receiver.align.crc_TRELLIS_FF_Q_9/M
3. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[7].receiver.align.payload_TRELLIS_FF_Q_24/CLK
        0.479  lanes[7].receiver.align.payload_TRELLIS_FF_Q_24/Q
        0.740  lanes[7].receiver.align.payload_TRELLIS_FF_Q/M
4. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[6].receiver.align.word_group_TRELLIS_FF_Q_2/CLK
        0.479  lanes[6].receiver.align.word_group_TRELLIS_FF_Q_2/Q
        0.740  lanes[6].receiver.align.word_group_TRELLIS_FF_Q_3/M
5. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[6].receiver.align.payload_TRELLIS_FF_Q_5/CLK
        0.479  lanes[6].receiver.align.payload_TRELLIS_FF_Q_5/Q
        0.740  lanes[6].receiver.align.payload_TRELLIS_FF_Q_9/M
```

## Placement

![placement](pnr_seed3.png)

Colours by top-level instance:

- clocks: rgb(230, 25, 75)
- core: rgb(60, 180, 75)
- core boundary: rgb(255, 225, 25)
- core boundary merger: rgb(0, 130, 200)
- core candidates: rgb(245, 130, 48)
- core resolve: rgb(145, 30, 180)
- core sort: rgb(70, 240, 240)
- core stack: rgb(240, 50, 230)
- core stack finder: rgb(210, 245, 60)
- core stack projection: rgb(250, 190, 212)
- core_bridge: rgb(0, 128, 128)
- core_regs: rgb(220, 190, 255)
- core_timeline: rgb(170, 110, 40)
- input_end: rgb(255, 250, 200)
- launcher: rgb(128, 0, 0)
- left lanes: rgb(170, 255, 195)
- left_bridge: rgb(128, 128, 0)
- left_regs: rgb(255, 215, 180)
- left_timeline: rgb(0, 0, 128)
- output_path: rgb(128, 128, 128)
- right lanes: rgb(255, 255, 255)
- right_bridge: rgb(90, 60, 200)
- right_regs: rgb(200, 90, 60)
- right_timeline: rgb(60, 200, 160)
- slot_reader: rgb(160, 200, 60)
- spy_buffers: rgb(200, 60, 160)
- system_unit: rgb(230, 25, 75)
- top: rgb(60, 180, 75)
