# Full place and route, seed 7

Commit 400c2bf, nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pre-place flow/floorplan.py --placer static --seed 7 --threads 3 --no-route, placed 2 times with the multipliers and block RAMs of each later pass fixed near their logic in the pass before, then routed from the last placement with --no-pack --no-place --router router1, timing-driven, no allow-fail or allow-unconstrained option.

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
| $glbnet$left_clk | 114.3 | 100.0 | yes |
| $glbnet$rgmii_rxc$TRELLIS_IO_IN | 191.6 | 125.0 | yes |
| $glbnet$right_clk | 111.4 | 100.0 | yes |
| $glbnet$sys_clk | 134.3 | 125.0 | yes |
| clocks.core_clk_free | 548.8 | 120.0 | yes |
| core_clk | 126.2 | 120.0 | yes |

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
1.76 ns logic, 6.99 ns routing
Critical path report for clock 'clocks.core_clk_free' (posedge -> negedge):
0.40 ns logic, 0.52 ns routing
Critical path report for clock '$glbnet$right_clk' (posedge -> posedge):
2.38 ns logic, 6.61 ns routing
Critical path report for clock 'core_clk' (posedge -> posedge):
2.53 ns logic, 5.40 ns routing
Critical path report for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN' (posedge -> posedge):
1.80 ns logic, 3.42 ns routing
Critical path report for clock '$glbnet$sys_clk' (posedge -> posedge):
1.84 ns logic, 5.61 ns routing
Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$sys_clk':
0.00 ns logic, 7.22 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
1.29 ns logic, 3.30 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.29 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge core_clk':
0.40 ns logic, 2.03 ns routing
Critical path report for cross-domain path 'negedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 0.57 ns routing
Critical path report for cross-domain path 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN' -> 'posedge $glbnet$sys_clk':
0.86 ns logic, 1.12 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 1.42 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.14 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge core_clk':
1.38 ns logic, 3.48 ns routing
Critical path report for cross-domain path 'negedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 0.56 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> '<async>':
0.40 ns logic, 5.63 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$left_clk':
0.50 ns logic, 5.27 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN':
0.68 ns logic, 1.59 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$right_clk':
0.50 ns logic, 5.41 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge clocks.core_clk_free':
0.40 ns logic, 0.58 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge core_clk':
0.40 ns logic, 1.30 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 1.77 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 0.79 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.00 ns routing
```

Worst clock against its target, core_clk:

```
clk-to-q  0.40  0.40 Source core.stack[4].finder.total_TRELLIS_FF_Q_22.Q
routing  0.87  1.26 Net core.stack[4].finder.fit_sum[22] (106,38) -> (106,39)
logic  0.18  1.45 Source core.stack[4].finder.y0_next_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
routing  0.45  1.90 Net core.stack[4].finder.y0_next_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[1] (106,39) -> (106,39)
logic  0.18  2.08 Source core.stack[4].finder.y0_next_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
routing  0.60  2.68 Net core.stack[4].finder.y0_next_LUT4_Z_D_LUT4_Z_D[3] (106,39) -> (106,39)
logic  0.18  2.86 Source core.stack[4].finder.y0_next_LUT4_Z_D_LUT4_Z.F
routing  2.53  5.39 Net core.stack[4].finder.y0_next_LUT4_Z_D[2] (106,39) -> (105,67)
logic  0.18  5.57 Source core.stack[4].finder.y0_next_LUT4_Z_6.F
routing  0.83  6.40 Net core.stack[4].finder.y0_next[0] (105,67) -> (108,67)
logic  0.35  6.75 Source core.stack[4].finder.late_yr[6]_CCU2C_A1$CCU2_COMB1.FCO
routing  0.00  6.75 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_COUT (108,67) -> (108,67)
logic  0.06  6.81 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1$CCU2_COMB0.FCO
routing  0.00  6.81 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1$CCU2_FCI_INT (108,67) -> (108,67)
logic  0.06  6.86 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1$CCU2_COMB1.FCO
routing  0.00  6.86 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_COUT (108,67) -> (108,67)
logic  0.06  6.92 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_1$CCU2_COMB0.FCO
routing  0.00  6.92 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_1$CCU2_FCI_INT (108,67) -> (108,67)
logic  0.06  6.98 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_1$CCU2_COMB1.FCO
routing  0.00  6.98 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_1_COUT (108,67) -> (108,67)
logic  0.06  7.03 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_2$CCU2_COMB0.FCO
routing  0.00  7.03 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_2$CCU2_FCI_INT (108,67) -> (108,67)
logic  0.06  7.09 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_2$CCU2_COMB1.FCO
routing  0.00  7.09 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_2_COUT (108,67) -> (109,67)
logic  0.06  7.14 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_3$CCU2_COMB0.FCO
routing  0.00  7.14 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_3$CCU2_FCI_INT (109,67) -> (109,67)
logic  0.06  7.20 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_3$CCU2_COMB1.FCO
routing  0.00  7.20 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_3_COUT (109,67) -> (109,67)
logic  0.06  7.26 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_4$CCU2_COMB0.FCO
routing  0.00  7.26 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_4$CCU2_FCI_INT (109,67) -> (109,67)
logic  0.06  7.31 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_4$CCU2_COMB1.FCO
routing  0.00  7.31 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_4_COUT (109,67) -> (109,67)
logic  0.06  7.37 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_5$CCU2_COMB0.FCO
routing  0.00  7.37 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_5$CCU2_FCI_INT (109,67) -> (109,67)
logic  0.06  7.42 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_5$CCU2_COMB1.FCO
routing  0.00  7.42 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_5_COUT (109,67) -> (109,67)
logic  0.06  7.48 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_6$CCU2_COMB0.FCO
routing  0.00  7.48 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_6$CCU2_FCI_INT (109,67) -> (109,67)
logic  0.33  7.81 Source core.stack[4].finder.late_yr[6]_CCU2C_A1_S1_CCU2C_S1_6$CCU2_COMB1.F
routing  0.12  7.93 Net core.stack[4].finder.late_yr[6]_CCU2C_A1_S1[14] (109,67) -> (109,67)
```

## Final timing lines

```
Max frequency for clock                '$glbnet$left_clk': 114.30 MHz (PASS at 100.00 MHz)
Max frequency for clock            'clocks.core_clk_free': 548.85 MHz (PASS at 120.00 MHz)
Max frequency for clock               '$glbnet$right_clk': 111.36 MHz (PASS at 100.00 MHz)
Max frequency for clock                        'core_clk': 126.17 MHz (PASS at 120.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 191.64 MHz (PASS at 125.00 MHz)
Max frequency for clock                 '$glbnet$sys_clk': 134.28 MHz (PASS at 125.00 MHz)
```

## Setup endpoints

scripts/setup_paths.py passed. Its table of clock roots, the failing paths of each clock by top-level unit pair, its comparison with nextpnr and its verdict:

| Clock root | Period ns | Clock nets | Endpoints timed | Failing | Worst slack ns | TNS ns |
|---|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 10.000 | $gbuf$left_clk/CLKO | 13189 of 13425 | 0 | 1.251 | 0.000 |
| clocks.reference_pll/CLKOS | 8.333 | clocks.core_free/CLKO, clocks.core_gate/CLKO | 74400 of 75192 | 0 | 0.407 | 0.000 |
| clocks.right_divider/CDIVX | 10.000 | $gbuf$right_clk/CLKO | 16115 of 16374 | 0 | 1.020 | 0.000 |
| clocks.system_pll/CLKOP | 8.000 | $gbuf$sys_clk/CLKO | 9118 of 9627 | 0 | 0.553 | 0.000 |
| rgmii_rxc$tr_io/O | 8.000 | $gbuf$rgmii_rxc$TRELLIS_IO_IN/CLKO | 421 of 443 | 0 | 2.782 | 0.000 |

```
Worst slack of each clock net pair against the critical path that nextpnr reports for it:
| nextpnr clock pair | nextpnr slack ns | Slack here ns | Result |
|---|---|---|---|
| posedge $glbnet$left_clk -> posedge $glbnet$left_clk | 1.251 | 1.251 | agrees, endpoint here lanes[2].receiver.align.aligned_TRELLIS_FF_Q/LSR, nextpnr lanes[2].receiver.align.aligned_TRELLIS_FF_Q/LSR |
| posedge clocks.core_clk_free -> negedge clocks.core_clk_free | 3.256 | 3.256 | agrees, endpoint here clocks.core_enable_TRELLIS_FF_Q/M, nextpnr clocks.core_enable_TRELLIS_FF_Q/M |
| posedge $glbnet$right_clk -> posedge $glbnet$right_clk | 1.020 | 1.020 | agrees, endpoint here lanes[15].receiver.align.timer_TRELLIS_FF_Q_1/DI, nextpnr lanes[15].receiver.align.timer_TRELLIS_FF_Q_1/DI |
| posedge core_clk -> posedge core_clk | 0.407 | 0.407 | agrees, endpoint here core.stack[4].finder.fit_offset_TRELLIS_FF_Q/DI, nextpnr core.stack[4].finder.fit_offset_TRELLIS_FF_Q/DI |
| posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN -> posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN | 2.782 | 2.782 | agrees, endpoint here system_unit.rx_fifo.base_LUT4_Z_4_D_TRELLIS_FF_Q/DI, nextpnr system_unit.rx_fifo.base_LUT4_Z_4_D_TRELLIS_FF_Q/DI |
| posedge $glbnet$sys_clk -> posedge $glbnet$sys_clk | 0.553 | 0.553 | agrees, endpoint here clocks.state_TRELLIS_FF_Q_5/DI, nextpnr clocks.state_TRELLIS_FF_Q_5/DI |
Run time 39 s.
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

check_hold: /var/cache/track-merger/rel8/build/flow/pnr-s7-72416efc6b0da5a4/tm_top.sdf, 2008412 lines, 123923 cells, 362901 interconnect arcs, 303959 cell arcs, 115061 register endpoints

| Clock | Endpoints checked | Worst hold slack ns | Violations | Without credit ns | Clock arrival ns |
|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 13189 of 13425 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.reference_pll/CLKOS | 74400 of 75192 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.right_divider/CDIVX | 16115 of 16374 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.system_pll/CLKOP | 9118 of 9627 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| rgmii_rxc$tr_io/O | 421 of 443 | 0.359 | 0 | 0.359 | 0.250 to 0.250 |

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
        0.150  lanes[9].receiver.align.payload_TRELLIS_FF_Q_14/CLK
        0.479  lanes[9].receiver.align.payload_TRELLIS_FF_Q_14/Q
        0.740  lanes[9].receiver.align.payload_TRELLIS_FF_Q_18/M
2. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[9].receiver.align.crc_TRELLIS_FF_Q_12/CLK
        0.479  lanes[9].receiver.align.crc_TRELLIS_FF_Q_12/Q
        0.740  lanes[9].receiver.align.crc_TRELLIS_FF_Q_7/M
3. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.payload_TRELLIS_FF_Q_26/CLK
        0.479  lanes[8].receiver.align.payload_TRELLIS_FF_Q_26/Q
        0.740  lanes[8].receiver.align.payload_TRELLIS_FF_Q_2/M
4. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.payload_TRELLIS_FF_Q_8/CLK
        0.479  lanes[8].receiver.align.payload_TRELLIS_FF_Q_8/Q
        0.740  lanes[8].receiver.align.payload_TRELLIS_FF_Q_12/M
5. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.header_TRELLIS_FF_Q_8/CLK
        0.479  lanes[8].receiver.align.header_TRELLIS_FF_Q_8/Q
        0.740  lanes[8].receiver.align.header_TRELLIS_FF_Q_12/M
```

## Placement

![placement](pnr_seed7.png)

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
