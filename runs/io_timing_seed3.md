# Routed I/O figures of runs CK, BU, BQ, BI, AJ, AF and AH

## Run CK

The interface timing budgets take their routed figures from run CK, seed 3
of the release run of 400c2bf (`runs/pnr_seed3.md`). The script ended with
exit status 0. The other seeds of that run were not read.

```
python3 scripts/io_timing.py build/flow/pnr-s3-f287109d10d383ec/tm_top.sdf
io_timing: build/flow/pnr-s3-f287109d10d383ec/tm_top.sdf, 51 ports, 824 arcs at the ports

| Interface | Arc | Count | Min ns | Max ns | Port of max | Note |
|---|---|---|---|---|---|---|
| LVDS inputs, left | delay control | 45 | 0.551 | 3.614 | lane_in[14] |  |
| LVDS inputs, left | edge clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | input delay to register | 15 | 0.100 | 0.100 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | input register to fabric | 225 | 0.521 | 3.761 | lane_in[14] |  |
| LVDS inputs, left | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | register clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | register reset | 15 | 2.233 | 4.610 | lane_in[0] |  |
| LVDS inputs, left | tied input | 15 | 4.642 | 8.405 | lane_in[3] |  |
| LVDS inputs, right | delay control | 45 | 0.488 | 3.437 | lane_in[16] |  |
| LVDS inputs, right | edge clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | input delay to register | 15 | 0.100 | 0.100 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | input register to fabric | 225 | 0.332 | 2.866 | lane_in[25] |  |
| LVDS inputs, right | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | register clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | register reset | 15 | 3.902 | 6.112 | lane_in[16] |  |
| LVDS inputs, right | tied input | 15 | 2.812 | 6.011 | lane_in[16] |  |
| LVDS outputs | edge clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | fabric to output register | 16 | 1.675 | 3.811 | out_data[3] |  |
| LVDS outputs | register clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | register reset | 5 | 4.293 | 5.273 | out_clk |  |
| LVDS outputs | register to pad buffer | 5 | 0.100 | 0.100 | out_clk | same figure on every arc |
| LVDS outputs | tied input | 4 | 4.175 | 7.694 | out_clk |  |
| RGMII receive | input register to fabric | 11 | 0.686 | 1.309 | rgmii_rxd[3] |  |
| RGMII receive | pad buffer to register | 5 | 0.050 | 0.050 | rgmii_rx_ctl | same figure on every arc |
| RGMII receive | pad to clock buffer | 1 | 0.250 | 0.250 | rgmii_rxc |  |
| RGMII receive | register clock | 5 | 0.000 | 0.000 | rgmii_rx_ctl | zero in the SDF, not timed |
| RGMII receive | tied input | 5 | 7.857 | 10.571 | rgmii_rxd[3] |  |
| RGMII transmit | fabric to output register | 10 | 0.609 | 1.146 | rgmii_txd[3] |  |
| RGMII transmit | register clock | 6 | 0.000 | 0.000 | rgmii_tx_ctl | zero in the SDF, not timed |
| RGMII transmit | register to pad buffer | 6 | 0.100 | 0.100 | rgmii_tx_ctl | same figure on every arc |
| RGMII transmit | tied input | 8 | 3.396 | 7.560 | rgmii_txc |  |
| MDIO | fabric to pad | 2 | 0.621 | 0.964 | mdc |  |
| MDIO | fabric to pad enable | 1 | 0.530 | 0.714 | mdio |  |
| MDIO | pad to fabric | 1 | 0.636 | 0.766 | mdio |  |
| Reference | pad to PLL | 1 | 0.250 | 0.250 | ref_clk |  |
| Reference | pad to fabric | 1 | 6.172 | 6.993 | ref_clk |  |
| Oscillator | pad to PLL | 1 | 0.250 | 0.250 | osc_clk |  |
```

The MDIO figures per pin, from the same arcs (`io_timing.collect`): `mdc`
fabric to pad 0.789 to 0.964 ns, `mdio` fabric to pad 0.621 to 0.796 ns,
pad enable 0.530 to 0.714 ns, pad to fabric 0.636 to 0.766 ns.

Against run BU the largest transfers moved by +0.954 ns (LVDS outputs,
3.811 ns), +0.143 ns (RGMII receive, 1.309 ns) and -0.308 ns (RGMII
transmit, 1.146 ns), the left lanes' IDDRX2F outputs by +0.319 ns (3.761
ns) and the reference pad to its monitor by -0.516 ns (6.993 ns). The LVDS
output transfer leaves 5.702 ns of the 10 ns lane period, the RGMII
receive and transmit transfers 6.410 and 6.359 ns of the 8 ns period. The
MDIO write margins are 245.893 and 245.557 ns and the read margins 191.428
and 19.787 ns. Every budget keeps a positive margin.

## Run BU

Until run CK the interface timing budgets took their routed figures from run BU, seed 3
of the release run of e2d2d17 (`runs/pnr_seed3.md`). The script ended with
exit status 0. The other seeds of that run were not read.

```
python3 scripts/io_timing.py build/flow/pnr-s3-4992c1f15b3cd036/tm_top.sdf
io_timing: /var/cache/track-merger/rel3/build/flow/pnr-s3-4992c1f15b3cd036/tm_top.sdf, 51 ports, 824 arcs at the ports

| Interface | Arc | Count | Min ns | Max ns | Port of max | Note |
|---|---|---|---|---|---|---|
| LVDS inputs, left | delay control | 45 | 0.368 | 3.660 | lane_in[14] |  |
| LVDS inputs, left | edge clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | input delay to register | 15 | 0.100 | 0.100 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | input register to fabric | 225 | 0.324 | 3.442 | lane_in[7] |  |
| LVDS inputs, left | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | register clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | register reset | 15 | 2.241 | 4.300 | lane_in[2] |  |
| LVDS inputs, left | tied input | 15 | 5.974 | 10.603 | lane_in[14] |  |
| LVDS inputs, right | delay control | 45 | 0.488 | 3.435 | lane_in[28] |  |
| LVDS inputs, right | edge clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | input delay to register | 15 | 0.100 | 0.100 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | input register to fabric | 225 | 0.307 | 3.289 | lane_in[27] |  |
| LVDS inputs, right | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | register clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | register reset | 15 | 3.610 | 5.743 | lane_in[16] |  |
| LVDS inputs, right | tied input | 15 | 0.791 | 3.163 | lane_in[28] |  |
| LVDS outputs | edge clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | fabric to output register | 16 | 1.630 | 2.857 | out_data[3] |  |
| LVDS outputs | register clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | register reset | 5 | 4.032 | 5.194 | out_clk |  |
| LVDS outputs | register to pad buffer | 5 | 0.100 | 0.100 | out_clk | same figure on every arc |
| LVDS outputs | tied input | 4 | 1.568 | 2.258 | out_clk |  |
| RGMII receive | input register to fabric | 11 | 0.517 | 1.166 | rgmii_rxd[2] |  |
| RGMII receive | pad buffer to register | 5 | 0.050 | 0.050 | rgmii_rx_ctl | same figure on every arc |
| RGMII receive | pad to clock buffer | 1 | 0.250 | 0.250 | rgmii_rxc |  |
| RGMII receive | register clock | 5 | 0.000 | 0.000 | rgmii_rx_ctl | zero in the SDF, not timed |
| RGMII receive | tied input | 5 | 4.365 | 5.205 | rgmii_rxd[0] |  |
| RGMII transmit | fabric to output register | 10 | 0.575 | 1.454 | rgmii_txd[2] |  |
| RGMII transmit | register clock | 6 | 0.000 | 0.000 | rgmii_tx_ctl | zero in the SDF, not timed |
| RGMII transmit | register to pad buffer | 6 | 0.100 | 0.100 | rgmii_tx_ctl | same figure on every arc |
| RGMII transmit | tied input | 8 | 2.360 | 3.152 | rgmii_txc |  |
| MDIO | fabric to pad | 2 | 0.603 | 0.929 | mdio |  |
| MDIO | fabric to pad enable | 1 | 0.427 | 0.550 | mdio |  |
| MDIO | pad to fabric | 1 | 0.675 | 0.778 | mdio |  |
| Reference | pad to PLL | 1 | 0.250 | 0.250 | ref_clk |  |
| Reference | pad to fabric | 1 | 6.655 | 7.509 | ref_clk |  |
| Oscillator | pad to PLL | 1 | 0.250 | 0.250 | osc_clk |  |
```

The MDIO figures per pin, from the same arcs (`io_timing.collect`): `mdc`
fabric to pad 0.603 to 0.801 ns, `mdio` fabric to pad 0.755 to 0.929 ns,
pad enable 0.427 to 0.550 ns, pad to fabric 0.675 to 0.778 ns.

Against run BQ the largest transfers moved by -0.010 ns (LVDS outputs,
2.857 ns), -0.183 ns (RGMII receive, 1.166 ns) and -1.051 ns (RGMII
transmit, 1.454 ns), the left lanes' IDDRX2F outputs by 0.031 ns (3.442 ns)
and the reference pad to its monitor by 1.453 ns (7.509 ns, still under one
8 ns system cycle). The MDIO write margins are 245.574 and 245.854 ns and
the read margins 191.579 and 19.640 ns. Every budget keeps a positive
margin.

## Run BQ

Until run BU the interface timing budgets took their routed figures from run BQ, seed 3
of the release run of a9d8532 (`runs/pnr_seed3.md`). The script ended with
exit status 0. The other seeds of that run were not read.

```
python3 scripts/io_timing.py build/flow/pnr-s3-09314fd86a3b2165/tm_top.sdf
io_timing: /var/cache/track-merger/rel2/build/flow/pnr-s3-09314fd86a3b2165/tm_top.sdf, 51 ports, 824 arcs at the ports

| Interface | Arc | Count | Min ns | Max ns | Port of max | Note |
|---|---|---|---|---|---|---|
| LVDS inputs, left | delay control | 45 | 0.571 | 3.053 | lane_in[14] |  |
| LVDS inputs, left | edge clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | input delay to register | 15 | 0.100 | 0.100 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | input register to fabric | 225 | 0.512 | 3.411 | lane_in[14] |  |
| LVDS inputs, left | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | register clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | register reset | 15 | 3.166 | 5.275 | lane_in[0] |  |
| LVDS inputs, left | tied input | 15 | 4.849 | 9.562 | lane_in[13] |  |
| LVDS inputs, right | delay control | 45 | 0.488 | 2.971 | lane_in[22] |  |
| LVDS inputs, right | edge clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | input delay to register | 15 | 0.100 | 0.100 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | input register to fabric | 225 | 0.471 | 2.943 | lane_in[19] |  |
| LVDS inputs, right | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | register clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | register reset | 15 | 3.296 | 5.644 | lane_in[15] |  |
| LVDS inputs, right | tied input | 15 | 1.408 | 3.432 | lane_in[29] |  |
| LVDS outputs | edge clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | fabric to output register | 16 | 1.629 | 2.867 | out_data[0] |  |
| LVDS outputs | register clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | register reset | 5 | 3.717 | 4.722 | out_clk |  |
| LVDS outputs | register to pad buffer | 5 | 0.100 | 0.100 | out_clk | same figure on every arc |
| LVDS outputs | tied input | 4 | 1.934 | 5.709 | out_clk |  |
| RGMII receive | input register to fabric | 11 | 0.517 | 1.349 | rgmii_rx_ctl |  |
| RGMII receive | pad buffer to register | 5 | 0.050 | 0.050 | rgmii_rx_ctl | same figure on every arc |
| RGMII receive | pad to clock buffer | 1 | 0.250 | 0.250 | rgmii_rxc |  |
| RGMII receive | register clock | 5 | 0.000 | 0.000 | rgmii_rx_ctl | zero in the SDF, not timed |
| RGMII receive | tied input | 5 | 3.669 | 4.306 | rgmii_rx_ctl |  |
| RGMII transmit | fabric to output register | 10 | 0.558 | 2.505 | rgmii_txd[3] |  |
| RGMII transmit | register clock | 6 | 0.000 | 0.000 | rgmii_tx_ctl | zero in the SDF, not timed |
| RGMII transmit | register to pad buffer | 6 | 0.100 | 0.100 | rgmii_tx_ctl | same figure on every arc |
| RGMII transmit | tied input | 8 | 1.263 | 2.194 | rgmii_txc |  |
| MDIO | fabric to pad | 2 | 0.599 | 0.788 | mdio |  |
| MDIO | fabric to pad enable | 1 | 0.610 | 0.778 | mdio |  |
| MDIO | pad to fabric | 1 | 0.891 | 1.027 | mdio |  |
| Reference | pad to PLL | 1 | 0.250 | 0.250 | ref_clk |  |
| Reference | pad to fabric | 1 | 5.338 | 6.056 | ref_clk |  |
| Oscillator | pad to PLL | 1 | 0.250 | 0.250 | osc_clk |  |
```

The MDIO figures per pin, from the same arcs: `mdc` fabric to pad 0.599 to
0.762 ns, `mdio` fabric to pad 0.623 to 0.788 ns, pad enable 0.610 to 0.778
ns, pad to fabric 0.891 to 1.027 ns.

Against run BI the largest transfers moved by 0.124 ns (LVDS outputs),
0.178 ns (RGMII receive) and 0.526 ns (RGMII transmit), and the reference
pad to its monitor by 1.279 ns. Every budget keeps a positive margin.

## Run BI

Until run BQ the interface timing budgets took their routed figures from
run BI, seed 3 of the release run of c3deea5 (`runs/pnr_seed3.md`). The script ended with
exit status 0. Seeds 1 and 2 of that run (runs BJ and BK) were not read.

```
python3 scripts/io_timing.py build/flow/pnr-s3-b7c9a4738372bd93/tm_top.sdf
io_timing: /var/cache/track-merger/rel/build/flow/pnr-s3-b7c9a4738372bd93/tm_top.sdf, 51 ports, 824 arcs at the ports

| Interface | Arc | Count | Min ns | Max ns | Port of max | Note |
|---|---|---|---|---|---|---|
| LVDS inputs, left | delay control | 45 | 0.533 | 4.988 | lane_in[13] |  |
| LVDS inputs, left | edge clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | input delay to register | 15 | 0.100 | 0.100 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | input register to fabric | 225 | 0.483 | 4.526 | lane_in[13] |  |
| LVDS inputs, left | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[0] | same figure on every arc |
| LVDS inputs, left | register clock | 15 | 0.000 | 0.000 | lane_in[0] | zero in the SDF, not timed |
| LVDS inputs, left | register reset | 15 | 3.030 | 5.264 | lane_in[0] |  |
| LVDS inputs, left | tied input | 15 | 5.249 | 10.224 | lane_in[12] |  |
| LVDS inputs, right | delay control | 45 | 0.356 | 3.169 | lane_in[16] |  |
| LVDS inputs, right | edge clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | input delay to register | 15 | 0.100 | 0.100 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | input register to fabric | 225 | 0.513 | 3.469 | lane_in[28] |  |
| LVDS inputs, right | pad buffer to register | 15 | 0.050 | 0.050 | lane_in[15] | same figure on every arc |
| LVDS inputs, right | register clock | 15 | 0.000 | 0.000 | lane_in[15] | zero in the SDF, not timed |
| LVDS inputs, right | register reset | 15 | 3.263 | 5.369 | lane_in[15] |  |
| LVDS inputs, right | tied input | 15 | 1.123 | 3.335 | lane_in[27] |  |
| LVDS outputs | edge clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | fabric to output register | 16 | 1.358 | 2.743 | out_data[0] |  |
| LVDS outputs | register clock | 5 | 0.000 | 0.000 | out_clk | zero in the SDF, not timed |
| LVDS outputs | register reset | 5 | 3.718 | 4.799 | out_clk |  |
| LVDS outputs | register to pad buffer | 5 | 0.100 | 0.100 | out_clk | same figure on every arc |
| LVDS outputs | tied input | 4 | 1.681 | 2.613 | out_clk |  |
| RGMII receive | input register to fabric | 11 | 0.565 | 1.171 | rgmii_rx_ctl |  |
| RGMII receive | pad buffer to register | 5 | 0.050 | 0.050 | rgmii_rx_ctl | same figure on every arc |
| RGMII receive | pad to clock buffer | 1 | 0.250 | 0.250 | rgmii_rxc |  |
| RGMII receive | register clock | 5 | 0.000 | 0.000 | rgmii_rx_ctl | zero in the SDF, not timed |
| RGMII receive | tied input | 5 | 4.193 | 5.527 | rgmii_rxd[2] |  |
| RGMII transmit | fabric to output register | 10 | 0.856 | 1.979 | rgmii_txd[3] |  |
| RGMII transmit | register clock | 6 | 0.000 | 0.000 | rgmii_tx_ctl | zero in the SDF, not timed |
| RGMII transmit | register to pad buffer | 6 | 0.100 | 0.100 | rgmii_tx_ctl | same figure on every arc |
| RGMII transmit | tied input | 8 | 2.307 | 3.432 | rgmii_txc |  |
| MDIO | fabric to pad | 2 | 0.599 | 0.788 | mdio |  |
| MDIO | fabric to pad enable | 1 | 0.427 | 0.550 | mdio |  |
| MDIO | pad to fabric | 1 | 0.786 | 0.907 | mdio |  |
| Reference | pad to PLL | 1 | 0.250 | 0.250 | ref_clk |  |
| Reference | pad to fabric | 1 | 4.205 | 4.777 | ref_clk |  |
| Oscillator | pad to PLL | 1 | 0.250 | 0.250 | osc_clk |  |
```

The MDIO figures per pin, from the same arcs: `mdc` fabric to pad 0.599 to
0.763 ns, `mdio` fabric to pad 0.623 to 0.788 ns, pad enable 0.427 to 0.550
ns, pad to fabric 0.786 to 0.907 ns.

## Runs AJ, AF and AH

We ran `scripts/io_timing.py` on the SDF of the three routed full-device runs, to take the routed terms of the interface timing budgets in the specification. All three runs place and route the design RTL of c1424b2 (`runs/pnr_seed3.md`, `runs/pnr_seed2.md`, `runs/pnr_seed7.md`). The script was run from the working tree in which it was added, and each call ended with exit status 0.

```
python3 scripts/io_timing.py /var/cache/track-merger/exp/r1trun/tm_top.sdf
io_timing: /var/cache/track-merger/exp/r1trun/tm_top.sdf, 51 ports, 826 arcs at the ports
python3 scripts/io_timing.py /var/cache/track-merger/exp/r1s2run/tm_top.sdf
io_timing: /var/cache/track-merger/exp/r1s2run/tm_top.sdf, 51 ports, 826 arcs at the ports
python3 scripts/io_timing.py /work/main/build/flow/pnr-s7-51cd4debedc08a94/tm_top.sdf
io_timing: /work/main/build/flow/pnr-s7-51cd4debedc08a94/tm_top.sdf, 51 ports, 826 arcs at the ports
```

## Largest routed delays at the ports

| Interface | Arc | AJ, seed 3 ns | AF, seed 2 ns | AH, seed 7 ns |
|---|---|---|---|---|
| LVDS inputs, left | IDDRX2F outputs to the fabric | 4.590 (`lane_in[14]`) | 5.260 (`lane_in[13]`) | 5.152 (`lane_in[13]`) |
| LVDS inputs, left | DELAYF controls | 4.933 (`lane_in[13]`) | 4.987 (`lane_in[13]`) | 5.699 (`lane_in[13]`) |
| LVDS inputs, right | IDDRX2F outputs to the fabric | 2.720 (`lane_in[16]`) | 2.388 (`lane_in[16]`) | 2.365 (`lane_in[23]`) |
| LVDS inputs, right | DELAYF controls | 2.289 (`lane_in[16]`) | 2.456 (`lane_in[16]`) | 2.482 (`lane_in[16]`) |
| LVDS outputs | fabric to ODDRX2F | 2.237 (`out_data[3]`) | 2.462 (`out_data[0]`) | 2.577 (`out_data[3]`) |
| RGMII receive | IDDRX1F outputs to the fabric | 1.522 (`rgmii_rxd[2]`) | 1.590 (`rgmii_rxd[0]`) | 1.617 (`rgmii_rxd[0]`) |
| RGMII transmit | fabric to ODDRX1F | 2.133 (`rgmii_txd[0]`) | 1.912 (`rgmii_txd[3]`) | 1.886 (`rgmii_txd[3]`) |
| MDIO | fabric to pad | 0.941 (`mdc`) | 0.956 (`mdio`) | 0.938 (`mdio`) |
| MDIO | fabric to pad enable, last route | 0.714 | 0.714 | 1.027 |
| MDIO | pad to synchronizer | 0.838 | 0.916 | 0.833 |
| Reference | pad to the monitor flop clock | 6.006 | 4.177 | 3.280 |

The pad paths carry one fixed figure of nextpnr on every run (0.050, 0.100 and 0.250 ns), and every edge clock and primary clock arc into an I/O cell is zero. The script's table marks those rows, and the budgets take no figure from them.

## Not covered

- No pin-level figure comes from these runs. The clock insertion at the RGMII receive registers, the skew of the primary network at the RGMII transmit registers and of the edge clocks at the LVDS cells are zero in every SDF, and the specification lists them as missing.
- The enable of `mdio` passes an inverter LUT, and the script reports only its route into the pad, not the route from the flop into the LUT.
- HEAD has changed the RTL since these runs (ed730b0, 07be3df), and has not been routed.
- `tests/flow/test_io_timing.py` runs the script on SDF files that it writes, and sees it fail on a missing file, a bad delay triple, an unknown I/O cell pin, a missing port, an unknown port and a missing arc class.
