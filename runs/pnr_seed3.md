# Full place and route, seed 3

Commit 7e49225 (design RTL of c1424b2), nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pre-place flow/floorplan.py --placer static --seed 3 --threads 4 --no-route, placed twice by make pnr SEED=3 THREADS=4 (run W) with the multipliers and block RAMs of the second pass fixed near their logic in the first, then routed from the second placement with --no-pack --no-place --router router1, timing-driven, with the placement's settings (threads 4), no allow-fail or allow-unconstrained option.

## Utilization

| Resource | Used | Available |
|---|---|---|
| LUT4 and carry | 58868 | 83640 |
| FF | 52982 | 83640 |
| EBR | 155 | 208 |
| MULT18X18D | 132 | 156 |
| PLL | 3 | 4 |
| I/O | 51 | 365 |

## Clocks

| Clock | Achieved MHz | Target MHz | Met |
|---|---|---|---|
| $glbnet$left_clk | 103.2 | 100.0 | yes |
| $glbnet$rgmii_rxc$TRELLIS_IO_IN | 175.9 | 125.0 | yes |
| $glbnet$right_clk | 98.3 | 100.0 | no |
| $glbnet$sys_clk | 107.7 | 125.0 | no |
| clocks.core_clk_pll | 532.5 | 120.0 | yes |
| core_clk | 93.1 | 120.0 | no |
| ref_clk$TRELLIS_IO_IN | 1154.7 | 40.0 | yes |

The targets are those of the placement (place1.log), because a placed netlist routed with --no-pack is timed against nextpnr's 12 MHz default.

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

## Critical paths (report excerpt)

```
Critical path report for clock 'ref_clk$TRELLIS_IO_IN' (posedge -> posedge):
0.57 ns logic, 0.29 ns routing
Critical path report for clock '$glbnet$left_clk' (posedge -> posedge):
2.73 ns logic, 6.96 ns routing
Critical path report for clock 'clocks.core_clk_pll' (posedge -> negedge):
0.40 ns logic, 0.62 ns routing
Critical path report for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN' (posedge -> posedge):
2.13 ns logic, 3.55 ns routing
Critical path report for clock 'core_clk' (posedge -> posedge):
2.02 ns logic, 8.73 ns routing
Critical path report for clock '$glbnet$right_clk' (posedge -> posedge):
5.16 ns logic, 5.01 ns routing
Critical path report for clock '$glbnet$sys_clk' (posedge -> posedge):
2.19 ns logic, 7.09 ns routing
Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$sys_clk':
0.00 ns logic, 0.84 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$right_clk':
1.12 ns logic, 3.05 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.25 ns routing
Critical path report for cross-domain path 'posedge $glbnet$left_clk' -> 'posedge core_clk':
0.40 ns logic, 1.55 ns routing
Critical path report for cross-domain path 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN' -> 'posedge $glbnet$sys_clk':
0.86 ns logic, 1.08 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$left_clk':
1.97 ns logic, 6.07 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 1.22 ns routing
Critical path report for cross-domain path 'posedge $glbnet$right_clk' -> 'posedge core_clk':
5.07 ns logic, 4.34 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> '<async>':
0.40 ns logic, 5.23 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$left_clk':
1.20 ns logic, 5.62 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN':
0.86 ns logic, 0.98 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge $glbnet$right_clk':
1.20 ns logic, 5.11 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge clocks.core_clk_pll':
0.40 ns logic, 0.82 ns routing
Critical path report for cross-domain path 'posedge $glbnet$sys_clk' -> 'posedge core_clk':
0.40 ns logic, 0.98 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$left_clk':
0.40 ns logic, 1.04 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$right_clk':
1.29 ns logic, 2.98 ns routing
Critical path report for cross-domain path 'posedge core_clk' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 0.97 ns routing
Critical path report for cross-domain path 'posedge ref_clk$TRELLIS_IO_IN' -> 'posedge $glbnet$sys_clk':
0.40 ns logic, 0.37 ns routing
```

Worst clock against its target, core_clk:

```
clk-to-q  0.40  0.40 Source slot_reader.tag_source_TRELLIS_FF_Q_3.Q
routing  1.89  2.29 Net slot_reader.first_found_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_2_D_LUT4_C_D_LUT4_Z_D[1] (15,26) -> (25,41)
logic  0.18  2.47 Source slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z.F
routing  0.32  2.79 Net slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z_D[1] (25,41) -> (25,41)
logic  0.18  2.97 Source slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z.F
routing  0.76  3.73 Net slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1_D_LUT4_Z_1_D[2] (25,41) -> (28,44)
logic  0.18  3.91 Source slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_B.F
routing  2.11  6.02 Net slot_reader.first_found_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_2_D_LUT4_C_Z_LUT4_Z_C[3] (28,44) -> (75,44)
logic  0.18  6.20 Source slot_reader.lowest_tag_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
routing  1.21  7.41 Net slot_reader.lowest_tag_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[3] (75,44) -> (94,44)
logic  0.18  7.59 Source slot_reader.lowest_tag_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
routing  0.03  7.62 Net slot_reader.first_found_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_2_C[3] (94,44) -> (94,44)
logic  0.18  7.80 Source slot_reader.first_found_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_2_D_LUT4_C_Z_LUT4_Z_1.F
routing  1.32  9.11 Net slot_reader.first_found_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_2_D_LUT4_C_Z[3] (94,44) -> (71,44)
logic  0.18  9.29 Source slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1_D_LUT4_Z.F
routing  0.16  9.45 Net slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1_D[3] (71,44) -> (71,44)
logic  0.18  9.63 Source slot_reader.lowest_tag_LUT4_Z_3_D_LUT4_Z_1.F
routing  0.62  10.25 Net slot_reader.lowest_tag_LUT4_Z_3_D[1] (71,44) -> (75,45)
logic  0.18  10.43 Source slot_reader.lowest_tag_LUT4_Z_3.F
routing  0.31  10.74 Net slot_reader.lowest_tag[4] (75,45) -> (75,45)
setup  0.00  10.74 Source slot_reader.first_tag_high_TRELLIS_FF_Q_4.M
2.02 ns logic, 8.73 ns routing
```

## Final timing lines

```
Max frequency for clock           'ref_clk$TRELLIS_IO_IN': 1154.73 MHz (PASS at 12.00 MHz)
Max frequency for clock                '$glbnet$left_clk': 103.16 MHz (PASS at 12.00 MHz)
Max frequency for clock             'clocks.core_clk_pll': 532.48 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 175.90 MHz (PASS at 12.00 MHz)
Max frequency for clock                        'core_clk': 93.11 MHz (PASS at 12.00 MHz)
Max frequency for clock               '$glbnet$right_clk': 98.34 MHz (PASS at 12.00 MHz)
Max frequency for clock                 '$glbnet$sys_clk': 107.68 MHz (PASS at 12.00 MHz)
```

## Clock crossings

scripts/check_crossings.py exit status 1. Its summary, its failures grouped by net with bus indices removed, and the first ten failures:

```
check_crossings: 881 marked crossing bits, 150 unmarked, 35 accepted by name (gear_rst), 169 failures
GROUP 150 unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset
GROUP 6 output_path.lead_groups: routed delay exceeds its schedule bound
GROUP 6 output_path.e_used: routed delay exceeds its schedule bound
GROUP 1 output_path.lead_frames: routed delay exceeds its schedule bound
GROUP 1 output_path.forced_step: routed delay exceeds its schedule bound
GROUP 1 output_path.capture_LUT4_Z_D_LUT4_D_C_LUT4_Z_D_LUT4_Z_1_D: routed delay exceeds its schedule bound
GROUP 1 output_path.capture_LUT4_Z_D_LUT4_D_C_LUT4_Z_D_LUT4_Z_D: routed delay exceeds its schedule bound
GROUP 1 mark on right_skip_held in the RTL is not in the routed netlist
GROUP 1 mark on summary_ok in the RTL is not in the routed netlist
GROUP 1 mark on waiting in the RTL is not in the routed netlist
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q_7.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q_6.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q_5.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q_4.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q_3.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q_2.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q_1.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.right_pos_TRELLIS_FF_Q.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.period_carry_TRELLIS_FF_Q_1.DI
FAIL unmarked crossing clocks.right_divider.CDIVX -> clocks.left_divider.CDIVX: net side_offset[0] into lanes[9].receiver.align.period_carry_TRELLIS_FF_Q.DI
```

## Hold

scripts/check_hold.py FAILED with exit status 1.

check_hold: /var/cache/track-merger/exp/r1trun/tm_top.sdf, 1831915 lines, 112302 cells, 336265 interconnect arcs, 287652 cell arcs, 103880 register endpoints

| Clock | Endpoints checked | Worst hold slack ns | Violations | Clock arrival ns |
|---|---|---|---|---|
| clocks.left_divider/CDIVX | 13103 of 13314 | 0.359 | 0 | 0.150 to 0.150 |
| clocks.reference_pll/CLKOS | 64656 of 65497 | -0.194 | 1 | 0.150 to 5.712 |
| clocks.right_divider/CDIVX | 15235 of 15443 | 0.359 | 0 | 0.150 to 0.150 |
| clocks.system_pll/CLKOP | 8678 of 9182 | 0.359 | 0 | 0.150 to 0.150 |
| ref_clk$tr_io/O | 1 of 1 | -0.233 | 1 | 5.304 to 6.006 |
| rgmii_rxc$tr_io/O | 421 of 443 | 0.359 | 0 | 0.250 to 0.250 |

```
Cross-clock: 1104 endpoint paths come from registers of another clock. They are not checked here and are bounded by scripts/check_crossings.py.
  clocks.left_divider/CDIVX -> clocks.reference_pll/CLKOS: 15
  clocks.left_divider/CDIVX -> clocks.right_divider/CDIVX: 23
  clocks.left_divider/CDIVX -> clocks.system_pll/CLKOP: 195
  clocks.reference_pll/CLKOS -> clocks.left_divider/CDIVX: 28
  clocks.reference_pll/CLKOS -> clocks.right_divider/CDIVX: 25
  clocks.reference_pll/CLKOS -> clocks.system_pll/CLKOP: 40
  clocks.right_divider/CDIVX -> clocks.left_divider/CDIVX: 159
  clocks.right_divider/CDIVX -> clocks.reference_pll/CLKOS: 85
  clocks.right_divider/CDIVX -> clocks.system_pll/CLKOP: 235
  clocks.system_pll/CLKOP -> clocks.left_divider/CDIVX: 95
  clocks.system_pll/CLKOP -> clocks.reference_pll/CLKOS: 66
  clocks.system_pll/CLKOP -> clocks.right_divider/CDIVX: 103
  clocks.system_pll/CLKOP -> rgmii_rxc$tr_io/O: 17
  ref_clk$tr_io/O -> clocks.system_pll/CLKOP: 1
  rgmii_rxc$tr_io/O -> clocks.system_pll/CLKOP: 17
No launching register: 866 endpoints are reached only from ports, constants or clock and PLL outputs, or not at all.
Distributed RAM: 204 outputs launched by their write clock 0.706 ns after it, from the Trellis database, as the SDF has no arc for them.
I/O registers: 190 clock-to-output arcs of the SDF cut to 0.281 ns, the smallest in the Trellis database.
Clock buffer outputs: 53708 of 53712 routed arcs have zero delay in the SDF, so they add no skew.
Worst paths:
1. slack -0.233 ns on ref_clk$tr_io/O: data 6.005 ns, capture clock 6.006 ns (min 5.304), hold 0.232 ns
        5.304  clocks.monitor.ref_toggle_TRELLIS_FF_Q/CLK
        5.633  clocks.monitor.ref_toggle_TRELLIS_FF_Q/Q
        5.754  clocks.monitor.ref_toggle_TRELLIS_FF_Q_DI_LUT4_Z/D
        5.907  clocks.monitor.ref_toggle_TRELLIS_FF_Q_DI_LUT4_Z/F
        6.005  clocks.monitor.ref_toggle_TRELLIS_FF_Q/DI
2. slack -0.194 ns on clocks.reference_pll/CLKOS: data 5.749 ns, capture clock 5.712 ns (min 5.116), hold 0.231 ns
        5.116  clocks.sync_core_enable.in_meta_TRELLIS_FF_Q/CLK
        5.445  clocks.sync_core_enable.in_meta_TRELLIS_FF_Q/Q
        5.749  clocks.sync_core_enable.out_TRELLIS_FF_Q/M
3. slack 0.033 ns on clocks.reference_pll/CLKOS: data 5.897 ns, capture clock 5.633 ns (min 5.015), hold 0.231 ns
        5.116  clocks.sync_core_enable.out_TRELLIS_FF_Q/CLK
        5.445  clocks.sync_core_enable.out_TRELLIS_FF_Q/Q
        5.897  clocks.core_enable_TRELLIS_FF_Q/M
4. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  left_bridge.captured_TRELLIS_FF_Q/CLK
        0.479  left_bridge.captured_TRELLIS_FF_Q/Q
        0.740  left_bridge.bus_valid_TRELLIS_FF_Q/M
5. slack 0.359 ns on clocks.left_divider/CDIVX: data 0.740 ns, capture clock 0.150 ns (min 0.150), hold 0.231 ns
        0.150  lanes[9].receiver.align.payload_TRELLIS_FF_Q_23/CLK
        0.479  lanes[9].receiver.align.payload_TRELLIS_FF_Q_23/Q
        0.740  lanes[9].receiver.align.payload_TRELLIS_FF_Q_27/M
FAIL 2 hold violations
```

## Placement

![placement](pnr_seed3.png)

Colours by top-level instance:

- clocks: rgb(230, 25, 75)
- core: rgb(60, 180, 75)
- core boundary merger: rgb(255, 225, 25)
- core resolve: rgb(0, 130, 200)
- core sort: rgb(245, 130, 48)
- core stack finder: rgb(145, 30, 180)
- core stack projection: rgb(70, 240, 240)
- core_bridge: rgb(240, 50, 230)
- core_regs: rgb(210, 245, 60)
- core_timeline: rgb(250, 190, 212)
- input_end: rgb(0, 128, 128)
- launcher: rgb(220, 190, 255)
- left lanes: rgb(170, 110, 40)
- left_bridge: rgb(255, 250, 200)
- left_regs: rgb(128, 0, 0)
- left_timeline: rgb(170, 255, 195)
- output_path: rgb(128, 128, 0)
- right lanes: rgb(255, 215, 180)
- right_bridge: rgb(0, 0, 128)
- right_regs: rgb(128, 128, 128)
- right_timeline: rgb(255, 255, 255)
- slot_reader: rgb(90, 60, 200)
- spy_buffers: rgb(200, 90, 60)
- system_unit: rgb(60, 200, 160)
- top: rgb(160, 200, 60)
