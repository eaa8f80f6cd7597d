# Full place and route, seed 2

Commit 400c2bf, nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pre-place flow/floorplan.py --placer static --seed 2 --threads 3 --no-route, placed 2 times with the multipliers and block RAMs of each later pass fixed near their logic in the pass before, then routed from the last placement with --no-pack --no-place --router router1, timing-driven, no allow-fail or allow-unconstrained option.

## Utilization

| Resource | Used | Available |
|---|---|---|
| LUT4 and carry | 61276 | 83640 |
| FF | 62198 | 83640 |
| EBR | 155 | 208 |
| MULT18X18D | 132 | 156 |
| PLL | 3 | 4 |
| I/O | 51 | 365 |

## Clocks

| Clock | Achieved MHz | Target MHz | Met |
|---|---|---|---|
| $glbnet$left_clk | 114.1 | 100.0 | yes |
| $glbnet$rgmii_rxc$TRELLIS_IO_IN | 182.6 | 125.0 | yes |
| $glbnet$right_clk | 110.5 | 100.0 | yes |
| $glbnet$sys_clk | 134.9 | 125.0 | yes |
| clocks.core_clk_free | 211.6 | 120.0 | yes |
| core_clk | 130.2 | 120.0 | yes |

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
1.84 ns logic, 6.93 ns routing
Critical path report for clock 'clocks.core_clk_free' (posedge -> negedge):
0.40 ns logic, 1.97 ns routing
Critical path report for clock '$glbnet$right_clk' (posedge -> posedge):
2.38 ns logic, 6.67 ns routing
Critical path report for clock 'core_clk' (posedge -> posedge):
2.36 ns logic, 5.32 ns routing
Critical path report for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN' (posedge -> posedge):
2.13 ns logic, 3.34 ns routing
Critical path report for clock '$glbnet$sys_clk' (posedge -> posedge):
1.84 ns logic, 5.58 ns routing
Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$sys_clk':
0.00 ns logic, 6.59 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
1.12 ns logic, 3.04 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.83 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge core_clk':
0.40 ns logic, 1.24 ns routing
Critical path report for cross-domain path 'negedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 0.57 ns routing
Critical path report for cross-domain path 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN' -> 'posedge $glbnet$sys_clk':
0.86 ns logic, 0.58 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 2.39 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.67 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge core_clk':
1.38 ns logic, 2.93 ns routing
Critical path report for cross-domain path 'negedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 0.56 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> '<async>':
0.40 ns logic, 5.02 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$left_clk':
0.50 ns logic, 5.16 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN':
0.86 ns logic, 3.22 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$right_clk':
0.50 ns logic, 5.46 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge clocks.core_clk_free':
0.40 ns logic, 1.68 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge core_clk':
0.68 ns logic, 1.58 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 1.93 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 1.32 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.69 ns routing
```

Worst clock against its target, $glbnet$sys_clk:

```
clk-to-q  0.40  0.40 Source clocks.timer_TRELLIS_FF_Q_14.Q
routing  0.84  1.24 Net clocks.timer[14] (67,78) -> (68,78)
logic  0.18  1.42 Source clocks.after_loss_LUT4_C_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_D_LUT4_Z.F
routing  0.32  1.74 Net clocks.after_loss_LUT4_C_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_D[3] (68,78) -> (68,78)
logic  0.18  1.92 Source clocks.after_loss_LUT4_C_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z.F
routing  0.56  2.48 Net clocks.after_loss_LUT4_C_D_LUT4_Z_D_LUT4_Z_3_D[1] (68,78) -> (65,78)
logic  0.18  2.66 Source clocks.after_loss_LUT4_C_D_LUT4_Z_D_LUT4_Z_3.F
routing  0.56  3.22 Net clocks.after_loss_LUT4_C_D_LUT4_Z_D[3] (65,78) -> (63,77)
logic  0.18  3.40 Source clocks.after_loss_LUT4_C_D_LUT4_Z.F
routing  0.55  3.96 Net clocks.after_loss_LUT4_C_D[2] (63,77) -> (63,77)
logic  0.18  4.14 Source clocks.monitor.ref_lost_LUT4_C.F
routing  0.48  4.61 Net clocks.monitor.ref_lost_LUT4_C_Z[3] (63,77) -> (63,77)
logic  0.18  4.79 Source clocks.left_valid_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z.F
routing  1.13  5.93 Net clocks.left_valid_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z[0] (63,77) -> (66,78)
logic  0.18  6.11 Source clocks.left_valid_LUT4_C_Z_LUT4_D_Z_LUT4_C_D_LUT4_D_1_Z_LUT4_C_Z_LUT4_Z_1_C_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_17_B_CCU2C_S1_S0_LUT4_Z.F
routing  1.01  7.12 Net clocks.left_valid_LUT4_C_Z_LUT4_D_Z_LUT4_C_D_LUT4_D_1_Z_LUT4_C_Z_LUT4_Z_1_C_CCU2C_S1_CIN_CCU2C_COUT_S0[1] (66,78) -> (69,77)
logic  0.18  7.30 Source clocks.left_valid_LUT4_C_Z_LUT4_D_Z_LUT4_C_D_LUT4_D_1_Z_LUT4_C_Z_LUT4_Z_1_C_CCU2C_S1_S0_LUT4_C_Z_LUT4_Z_8.F
routing  0.12  7.41 Net clocks.left_valid_LUT4_C_Z_LUT4_D_Z_LUT4_C_D_LUT4_D_1_Z_LUT4_C_Z_LUT4_Z_1_C_CCU2C_S1_S0_LUT4_C_Z[22] (69,77) -> (69,77)
setup  0.00  7.41 Source clocks.timer_TRELLIS_FF_Q_22.DI
1.84 ns logic, 5.58 ns routing
```

## Final timing lines

```
Max frequency for clock                '$glbnet$left_clk': 114.08 MHz (PASS at 100.00 MHz)
Max frequency for clock            'clocks.core_clk_free': 211.60 MHz (PASS at 120.00 MHz)
Max frequency for clock               '$glbnet$right_clk': 110.52 MHz (PASS at 100.00 MHz)
Max frequency for clock                        'core_clk': 130.23 MHz (PASS at 120.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 182.58 MHz (PASS at 125.00 MHz)
Max frequency for clock                 '$glbnet$sys_clk': 134.88 MHz (PASS at 125.00 MHz)
```

## Setup endpoints

scripts/setup_paths.py passed. Its table of clock roots, the failing paths of each clock by top-level unit pair, its comparison with nextpnr and its verdict:

| Clock root | Period ns | Clock nets | Endpoints timed | Failing | Worst slack ns | TNS ns |
|---|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 10.000 | $gbuf$left_clk/CLKO | 13189 of 13425 | 0 | 1.234 | 0.000 |
| clocks.reference_pll/CLKOS | 8.333 | clocks.core_free/CLKO, clocks.core_gate/CLKO | 74400 of 75192 | 0 | 0.654 | 0.000 |
| clocks.right_divider/CDIVX | 10.000 | $gbuf$right_clk/CLKO | 16115 of 16374 | 0 | 0.952 | 0.000 |
| clocks.system_pll/CLKOP | 8.000 | $gbuf$sys_clk/CLKO | 9118 of 9627 | 0 | 0.586 | 0.000 |
| rgmii_rxc$tr_io/O | 8.000 | $gbuf$rgmii_rxc$TRELLIS_IO_IN/CLKO | 421 of 443 | 0 | 2.523 | 0.000 |

```
Worst slack of each clock net pair against the critical path that nextpnr reports for it:
| nextpnr clock pair | nextpnr slack ns | Slack here ns | Result |
|---|---|---|---|
| posedge $glbnet$left_clk -> posedge $glbnet$left_clk | 1.234 | 1.234 | agrees, endpoint here lanes[2].receiver.align.move_phase_TRELLIS_FF_Q/DI, nextpnr lanes[2].receiver.align.move_phase_TRELLIS_FF_Q/DI |
| posedge clocks.core_clk_free -> negedge clocks.core_clk_free | 1.803 | 1.804 | agrees, endpoint here clocks.core_enable_TRELLIS_FF_Q/M, nextpnr clocks.core_enable_TRELLIS_FF_Q/M |
| posedge $glbnet$right_clk -> posedge $glbnet$right_clk | 0.952 | 0.952 | agrees, endpoint here lanes[15].receiver.align.timer_TRELLIS_FF_Q/DI, nextpnr lanes[15].receiver.align.timer_TRELLIS_FF_Q/DI |
| posedge core_clk -> posedge core_clk | 0.654 | 0.654 | agrees, endpoint here core.stack[0].finder.fit_offset_TRELLIS_FF_Q_13/DI, nextpnr core.stack[0].finder.fit_offset_TRELLIS_FF_Q_13/DI |
| posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN -> posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN | 2.523 | 2.523 | agrees, endpoint here system_unit.rx_fifo.base_LUT4_Z_5_D_TRELLIS_FF_Q/DI, nextpnr system_unit.rx_fifo.base_LUT4_Z_5_D_TRELLIS_FF_Q/DI |
| posedge $glbnet$sys_clk -> posedge $glbnet$sys_clk | 0.586 | 0.586 | agrees, endpoint here clocks.timer_TRELLIS_FF_Q_22/DI, nextpnr clocks.timer_TRELLIS_FF_Q_22/DI |
Run time 42 s.
```

```
```

## Clock crossings

scripts/check_crossings.py exit status 0. Its summary, its failures grouped by net with bus indices removed, and the first ten failures:

```
check_crossings: 906 marked crossing bits, 0 unmarked, 35 accepted by rule (gear_rst), 72 block RAMs on two clocks, 40 RTL marks located, 0 failures
```

## Hold

scripts/check_hold.py passed.

check_hold: /var/cache/track-merger/rel8/build/flow/pnr-s2-52279f29c9fac0fb/tm_top.sdf, 2008412 lines, 123923 cells, 362901 interconnect arcs, 303959 cell arcs, 115061 register endpoints

| Clock | Endpoints checked | Worst hold slack ns | Violations | Without credit ns | Clock arrival ns |
|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 13189 of 13425 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.reference_pll/CLKOS | 74400 of 75192 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.right_divider/CDIVX | 16115 of 16374 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.system_pll/CLKOP | 9118 of 9627 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| rgmii_rxc$tr_io/O | 421 of 443 | 0.361 | 0 | 0.361 | 0.250 to 0.250 |

```
Cross-clock: 979 endpoint paths come from registers of another clock. They are not checked here and are bounded by scripts/check_crossings.py.
  clocks.left_divider/CDIVX -> clocks.reference_pll/CLKOS: 15
  clocks.left_divider/CDIVX -> clocks.right_divider/CDIVX: 25
  clocks.left_divider/CDIVX -> clocks.system_pll/CLKOP: 196
  clocks.reference_pll/CLKOS -> clocks.left_divider/CDIVX: 28
  clocks.reference_pll/CLKOS -> clocks.right_divider/CDIVX: 37
  clocks.reference_pll/CLKOS -> clocks.system_pll/CLKOP: 40
  clocks.right_divider/CDIVX -> clocks.left_divider/CDIVX: 19
  clocks.right_divider/CDIVX -> clocks.reference_pll/CLKOS: 85
  clocks.right_divider/CDIVX -> clocks.system_pll/CLKOP: 236
  clocks.system_pll/CLKOP -> clocks.left_divider/CDIVX: 95
  clocks.system_pll/CLKOP -> clocks.reference_pll/CLKOS: 66
  clocks.system_pll/CLKOP -> clocks.right_divider/CDIVX: 103
  clocks.system_pll/CLKOP -> rgmii_rxc$tr_io/O: 17
  rgmii_rxc$tr_io/O -> clocks.system_pll/CLKOP: 17
No launching register: 851 endpoints are reached only from ports, constants or clock and PLL outputs, or not at all.
Distributed RAM: 188 outputs launched by their write clock 0.706 ns after it, from the Trellis database, as the SDF has no arc for them.
I/O registers: 190 clock-to-output arcs of the SDF cut to 0.281 ns, the smallest in the Trellis database.
Common path credit: 0 endpoints fail without it and are checked again over every launch register, with the shared part of the two clock paths counted once. A shared SDF segment gives its whole max - min, and pips shared inside one routed clock net give the smallest spread that the Trellis database allows (with routed netlist). The other endpoints keep the figure without credit, which is a lower bound.
Clock buffer outputs: 62912 of 62916 routed arcs have zero delay in the SDF. nextpnr gives the primary clock network no delay, so these figures hold no skew, insertion delay or credit of that network, and hold between two of its clocks is not shown here.
Worst paths:
1. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[9].receiver.align.payload_TRELLIS_FF_Q_21/CLK
        0.479  lanes[9].receiver.align.payload_TRELLIS_FF_Q_21/Q
        0.740  lanes[9].receiver.align.payload_TRELLIS_FF_Q_25/M
2. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[9].receiver.align.payload_TRELLIS_FF_Q_15/CLK
        0.479  lanes[9].receiver.align.payload_TRELLIS_FF_Q_15/Q
        0.740  lanes[9].receiver.align.payload_TRELLIS_FF_Q_19/M
3. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[9].receiver.align.crc_TRELLIS_FF_Q_12/CLK
        0.479  lanes[9].receiver.align.crc_TRELLIS_FF_Q_12/Q
        0.740  lanes[9].receiver.align.crc_TRELLIS_FF_Q_7/M
4. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.header_TRELLIS_FF_Q_8/CLK
        0.479  lanes[8].receiver.align.header_TRELLIS_FF_Q_8/Q
        0.740  lanes[8].receiver.align.header_TRELLIS_FF_Q_12/M
5. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[7].receiver.align.delay_move_TRELLIS_FF_Q/CLK
        0.479  lanes[7].receiver.align.delay_move_TRELLIS_FF_Q/Q
        0.740  lanes[7].receiver.align.move_trail_TRELLIS_FF_Q_1/M
```

## Placement

![placement](pnr_seed2.png)

Colours by top-level instance:

- clocks: rgb(230, 25, 75)
- core: rgb(60, 180, 75)
- core boundary: rgb(255, 225, 25)
- core boundary merger: rgb(0, 130, 200)
- core candidates: rgb(245, 130, 48)
- core magnitude: rgb(145, 30, 180)
- core resolve: rgb(70, 240, 240)
- core sort: rgb(240, 50, 230)
- core stack: rgb(210, 245, 60)
- core stack finder: rgb(250, 190, 212)
- core stack projection: rgb(0, 128, 128)
- core_bridge: rgb(220, 190, 255)
- core_regs: rgb(170, 110, 40)
- core_timeline: rgb(255, 250, 200)
- input_end: rgb(128, 0, 0)
- launcher: rgb(170, 255, 195)
- left lanes: rgb(128, 128, 0)
- left_bridge: rgb(255, 215, 180)
- left_regs: rgb(0, 0, 128)
- left_timeline: rgb(128, 128, 128)
- output_path: rgb(255, 255, 255)
- right lanes: rgb(90, 60, 200)
- right_bridge: rgb(200, 90, 60)
- right_regs: rgb(60, 200, 160)
- right_timeline: rgb(160, 200, 60)
- slot_reader: rgb(200, 60, 160)
- spy_buffers: rgb(230, 25, 75)
- system_unit: rgb(60, 180, 75)
- top: rgb(255, 225, 25)
