# Full place and route, seed 2

Commit e2d2d17, nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pre-place flow/floorplan.py --placer static --seed 2 --threads 3 --no-route, placed 2 times with the multipliers and block RAMs of each later pass fixed near their logic in the pass before, then routed from the last placement with --no-pack --no-place --router router1, timing-driven, no allow-fail or allow-unconstrained option.

## Utilization

| Resource | Used | Available |
|---|---|---|
| LUT4 and carry | 60048 | 83640 |
| FF | 61523 | 83640 |
| EBR | 155 | 208 |
| MULT18X18D | 132 | 156 |
| PLL | 3 | 4 |
| I/O | 51 | 365 |

## Clocks

| Clock | Achieved MHz | Target MHz | Met |
|---|---|---|---|
| $glbnet$left_clk | 111.1 | 100.0 | yes |
| $glbnet$rgmii_rxc$TRELLIS_IO_IN | 175.3 | 125.0 | yes |
| $glbnet$right_clk | 113.6 | 100.0 | yes |
| $glbnet$sys_clk | 136.2 | 125.0 | yes |
| clocks.core_clk_free | 295.5 | 120.0 | yes |
| core_clk | 127.2 | 120.0 | yes |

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
2.02 ns logic, 6.99 ns routing
Critical path report for clock 'clocks.core_clk_free' (posedge -> negedge):
0.40 ns logic, 1.30 ns routing
Critical path report for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN' (posedge -> posedge):
2.36 ns logic, 3.35 ns routing
Critical path report for clock 'core_clk' (posedge -> posedge):
1.48 ns logic, 6.39 ns routing
Critical path report for clock '$glbnet$right_clk' (posedge -> posedge):
1.65 ns logic, 7.14 ns routing
Critical path report for clock '$glbnet$sys_clk' (posedge -> posedge):
1.84 ns logic, 5.51 ns routing
Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$sys_clk':
0.00 ns logic, 8.27 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
0.94 ns logic, 4.53 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.24 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge core_clk':
0.40 ns logic, 1.69 ns routing
Critical path report for cross-domain path 'negedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 0.57 ns routing
Critical path report for cross-domain path 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN' -> 'posedge $glbnet$sys_clk':
0.86 ns logic, 0.58 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 1.68 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.19 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge core_clk':
1.56 ns logic, 3.13 ns routing
Critical path report for cross-domain path 'negedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 0.71 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> '<async>':
0.40 ns logic, 6.16 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$left_clk':
1.20 ns logic, 3.77 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN':
0.68 ns logic, 2.90 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$right_clk':
0.50 ns logic, 6.39 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge clocks.core_clk_free':
0.40 ns logic, 0.53 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge core_clk':
0.40 ns logic, 2.81 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 2.39 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$right_clk':
0.40 ns logic, 1.22 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.03 ns routing
```

Worst clock against its target, core_clk:

```
clk-to-q  0.40  0.40 Source core_regs.access_address_TRELLIS_FF_Q_15.Q
routing  1.14  1.54 Net core_regs.access_address[1] (56,60) -> (56,69)
logic  0.18  1.72 Source core_regs.counter_address_LUT4_Z.F
routing  1.63  3.35 Net core_regs.counter_address[1] (56,69) -> (62,73)
logic  0.18  3.53 Source core_regs.counters.0.5$DPRAM_COMB3.F
routing  1.05  4.58 Net core_regs.counters.0.5_DO_3[1] (62,73) -> (63,68)
logic  0.18  4.76 Source core_regs.counters.0.5_DO_3_LUT4_C.F
routing  0.45  5.22 Net core_regs.counters.0.5_DO_3_LUT4_C_Z[1] (63,68) -> (63,68)
logic  0.18  5.40 Source core_regs.counter_value_LUT4_Z_11.F
routing  1.83  7.23 Net core.launch_table_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_11_D_LUT4_Z_D[1] (63,68) -> (61,56)
logic  0.18  7.41 Source core.launch_table_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_11_D_LUT4_Z.F
routing  0.16  7.56 Net core.launch_table_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_11_D[2] (61,56) -> (61,56)
logic  0.18  7.74 Source core.launch_table_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_11.F
routing  0.12  7.86 Net core.launch_table_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[23] (61,56) -> (61,56)
setup  0.00  7.86 Source core_regs.bus_rdata_TRELLIS_FF_Q_13.DI
1.48 ns logic, 6.39 ns routing
```

## Final timing lines

```
Max frequency for clock                '$glbnet$left_clk': 111.09 MHz (PASS at 100.00 MHz)
Max frequency for clock            'clocks.core_clk_free': 295.51 MHz (PASS at 120.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 175.28 MHz (PASS at 125.00 MHz)
Max frequency for clock                        'core_clk': 127.21 MHz (PASS at 120.00 MHz)
Max frequency for clock               '$glbnet$right_clk': 113.65 MHz (PASS at 100.00 MHz)
Max frequency for clock                 '$glbnet$sys_clk': 136.18 MHz (PASS at 125.00 MHz)
```

## Setup endpoints

scripts/setup_paths.py passed. Its table of clock roots, the failing paths of each clock by top-level unit pair, its comparison with nextpnr and its verdict:

| Clock root | Period ns | Clock nets | Endpoints timed | Failing | Worst slack ns | TNS ns |
|---|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 10.000 | $gbuf$left_clk/CLKO | 13121 of 13357 | 0 | 0.998 | 0.000 |
| clocks.reference_pll/CLKOS | 8.333 | clocks.core_free/CLKO, clocks.core_gate/CLKO | 73245 of 74038 | 0 | 0.472 | 0.000 |
| clocks.right_divider/CDIVX | 10.000 | $gbuf$right_clk/CLKO | 16055 of 16314 | 0 | 1.201 | 0.000 |
| clocks.system_pll/CLKOP | 8.000 | $gbuf$sys_clk/CLKO | 9118 of 9627 | 0 | 0.657 | 0.000 |
| rgmii_rxc$tr_io/O | 8.000 | $gbuf$rgmii_rxc$TRELLIS_IO_IN/CLKO | 421 of 443 | 0 | 2.295 | 0.000 |

```
Worst slack of each clock net pair against the critical path that nextpnr reports for it:
| nextpnr clock pair | nextpnr slack ns | Slack here ns | Result |
|---|---|---|---|
| posedge $glbnet$left_clk -> posedge $glbnet$left_clk | 0.998 | 0.998 | agrees, endpoint here lanes[8].receiver.align.timer_TRELLIS_FF_Q_1/DI, nextpnr lanes[8].receiver.align.timer_TRELLIS_FF_Q_1/DI |
| posedge clocks.core_clk_free -> negedge clocks.core_clk_free | 2.474 | 2.475 | agrees, endpoint here clocks.core_enable_TRELLIS_FF_Q/M, nextpnr clocks.core_enable_TRELLIS_FF_Q/M |
| posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN -> posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN | 2.295 | 2.295 | agrees, endpoint here system_unit.rx_fifo.base_LUT4_Z_3_D_CCU2C_A1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_A0_TRELLIS_FF_Q/DI, nextpnr system_unit.rx_fifo.base_LUT4_Z_3_D_CCU2C_A1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_A0_TRELLIS_FF_Q/DI |
| posedge core_clk -> posedge core_clk | 0.472 | 0.472 | agrees, endpoint here core_regs.bus_rdata_TRELLIS_FF_Q_13/DI, nextpnr core_regs.bus_rdata_TRELLIS_FF_Q_13/DI |
| posedge $glbnet$right_clk -> posedge $glbnet$right_clk | 1.201 | 1.201 | agrees, endpoint here right_regs.bus_rdata_TRELLIS_FF_Q_13/DI, nextpnr right_regs.bus_rdata_TRELLIS_FF_Q_13/DI |
| posedge $glbnet$sys_clk -> posedge $glbnet$sys_clk | 0.657 | 0.657 | agrees, endpoint here clocks.timer_TRELLIS_FF_Q_13/DI, nextpnr clocks.timer_TRELLIS_FF_Q_13/DI |
Run time 32 s.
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

check_hold: /var/cache/track-merger/rel3/build/flow/pnr-s2-61ef5a67ad88d6d6/tm_top.sdf, 1980642 lines, 122020 cells, 358032 interconnect arcs, 300056 cell arcs, 113779 register endpoints

| Clock | Endpoints checked | Worst hold slack ns | Violations | Without credit ns | Clock arrival ns |
|---|---|---|---|---|---|
| clocks.left_divider/CDIVX | 13121 of 13357 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.reference_pll/CLKOS | 73245 of 74038 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
| clocks.right_divider/CDIVX | 16055 of 16314 | 0.359 | 0 | 0.359 | 0.150 to 0.150 |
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
No launching register: 852 endpoints are reached only from ports, constants or clock and PLL outputs, or not at all.
Distributed RAM: 188 outputs launched by their write clock 0.706 ns after it, from the Trellis database, as the SDF has no arc for them.
I/O registers: 190 clock-to-output arcs of the SDF cut to 0.281 ns, the smallest in the Trellis database.
Common path credit: 0 endpoints fail without it and are checked again over every launch register, with the shared part of the two clock paths counted once. A shared SDF segment gives its whole max - min, and pips shared inside one routed clock net give the smallest spread that the Trellis database allows (with routed netlist). The other endpoints keep the figure without credit, which is a lower bound.
Clock buffer outputs: 62237 of 62241 routed arcs have zero delay in the SDF. nextpnr gives the primary clock network no delay, so these figures hold no skew, insertion delay or credit of that network, and hold between two of its clocks is not shown here.
Worst paths:
1. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[9].receiver.align.crc_TRELLIS_FF_Q_12/CLK
        0.479  lanes[9].receiver.align.crc_TRELLIS_FF_Q_12/Q
        0.740  lanes[9].receiver.align.crc_TRELLIS_FF_Q_7/M
2. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.move_trail_TRELLIS_FF_Q_1/CLK
        0.479  lanes[8].receiver.align.move_trail_TRELLIS_FF_Q_1/Q
        0.740  lanes[8].receiver.align.move_trail_TRELLIS_FF_Q_2/M
3. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.delay_move_TRELLIS_FF_Q/CLK
        0.479  lanes[8].receiver.align.delay_move_TRELLIS_FF_Q/Q
        0.740  lanes[8].receiver.align.move_trail_TRELLIS_FF_Q_1/M
4. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[8].receiver.align.crc_TRELLIS_FF_Q_10/CLK
        0.479  lanes[8].receiver.align.crc_TRELLIS_FF_Q_10/Q
        0.740  lanes[8].receiver.align.crc_TRELLIS_FF_Q_9/M
5. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[7].receiver.align.crc_TRELLIS_FF_Q_10/CLK
        0.479  lanes[7].receiver.align.crc_TRELLIS_FF_Q_10/Q
        0.740  lanes[7].receiver.align.crc_TRELLIS_FF_Q_9/M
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
