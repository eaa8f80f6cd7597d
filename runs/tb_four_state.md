# Four-state run of tm_top

The short four-state run simulates `tm_top` in Icarus Verilog 13.0 with the
input lanes and reference of the smoke case, to 250 us, and fails on any unknown
value of `out_data`, `out_clk`, `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd`,
`mdc` or `mdio` from 100 us on (`mdio` since 20f22f7). The outputs are sampled at every change and once at
100 us, so an output that is already unknown then and never moves is caught
too. No event is compared, but the runner still requires the summary
spacing and relock flag lines that every build of `tm_top` prints.

```
python3 scripts/run_tb.py --case smoke --sim icarus --four-state 250 100 [--seed N] [--rev COMMIT]
```

CI runs it on `tm_top` with seed 2 (`test_four_state_on_design` in
`tests/rtl/test_top_smoke.py`) and the planted unknown below with seed 3.
`tests/conftest.py` places both at the head of their own xdist worker's
first batch, so neither waits behind other tests. The four-state run on the
testbench's loopback stays in `test_harness_on_loopback` as the self-test of
the harness, and it never compiles `tm_top`.

## Results

All runs used the testbench of the working tree with the start-of-check
sample and the planted unknown of this record. The working tree's RTL was
that of ad367d0 before and after its runs (`git diff HEAD -- rtl sim` was
empty).

| Design | Seed | Right lane release | Summary captures | Unknown outputs | Build, run | Result |
|---|---|---|---|---|---|---|
| e2d2d17 (release RTL) | 1 | 98.77 us | 190 | 0 | 4 s, 290 s | pass |
| working tree, RTL of ad367d0 | 1 | 98.77 us | 190 | 0 | 4 s, 378 s | pass |
| working tree, RTL of ad367d0 (CI test) | 2 | 100.15 us | 190 | 0 | cached, 384 s test | pass |

```
PHASE right lane release at 98771821 ps: divider phases right 1 left 0, 2 tries, 2 restarts so far
SPACING 190 captures checked, minimum 30.000 ns, 0 under 16.667 ns, 0 without payload first, 2 with no write in their half, 190 of their own event
TB PASS smoke: 0 events compared from 0 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 0 unknown outputs, 0 of 0 replies with 0 errors, 1 output locks, 0 lane frames lost (icarus, seed 1, build 4 s, run 290 s, log build/tb/smoke/seed1_e2d2d170/icarus.log)
```

The e2d2d17 run ran beside the Verilator and loopback tests of
`tests/rtl/test_top_smoke.py`, and the seed 1 run of the tree beside the two
CI tests, one core each. Both CI tests took 385 s of wall time in
`python3 -m pytest -q -n 2 tests/rtl/test_top_smoke.py -k four_state`
(384 s and 103 s). In a run of the whole file with `-n 3`, made on the
working tree after 50eee8f was committed, both started first on workers of
their own and took 400 s and 124 s, with the same seed 2 figures as above,
and the file took 443 s. The Icarus build of the whole design takes about
4 s.

On seeds 2 and 3 the right lane domain is released 0.15 and 0.20 us after
the check starts, so those runs also cover the end of that reset.

## Planted unknown

`+x_stream_ns=T` forces the output stream nibble of lane 0
(`dut.output_path.lane[0].group_bits`, ahead of the gearbox shift and the
ODDRX2F) to `4'b000x` for 1 us from T ns. The testbench has it only in
Icarus builds of `tm_top`. The run on the working tree (RTL of ad367d0) was

```
python3 scripts/run_tb.py --case smoke --sim icarus --seed 3 --four-state 115 100 --plusarg x_stream_ns=110000
```

and it failed as it must, in 103 s:

```
UNKNOWN output at 110034298 ps: out_data 000x out_clk 1 txc 0 tx_ctl 0 txd 0000 mdc 0
UNKNOWN output at 110189298 ps: out_data 000x out_clk 1 txc 0 tx_ctl 0 txd 0000 mdc 0
TB FAIL smoke: 0 events compared from 0 starts, 0 mismatched fields in 0 events, 0 latency misses, 0 missing, 0 decode errors, 252 unknown outputs, 0 of 0 replies with 0 errors, 0 output locks, 0 lane frames lost
```

The unknown reaches `out_data[0]` 34 ns after the force. The test requires
the failing verdict with a nonzero count, and every printed unknown (the
first 40 of 252) on `out_data` 000x between 110.0 and 111.1 us.

The start-of-check sample was seen on the loopback: with `mdc` unknown from
10 us (`--loopback --seed 4 --four-state 30 20 --plusarg loop_x_ns=10000`)
the first unknown is reported at exactly 20000000 ps.

## Release RTL

On the RTL of 50eee8f, with the testbench of 20f22f7, which adds `mdio` to
the checked outputs, both CI tests passed: `python3 -m pytest -q -n 2
tests/rtl/test_top_smoke.py -k four_state` gave 2 passed in 342 s (seed 2
on `tm_top` with 0 unknown outputs, and the planted unknown failing as it
must), and they passed again in the whole suite (`pytest -n 10 tests`,
862 passed, beside four place-and-route runs).

## Not checked

- Only seeds 1 to 3 were run, and the netlist has no four-state run.
- The planted unknown is on the stream nibble. A header flag or CRC
  register is sent only from about 182 us, so a planted unknown there would
  make the negative run as long as the full one.
- The runs before 20f22f7 did not check `mdio`. Two earlier runs of seed 1,
  on e2d2d17 and on an uncommitted tree, used the testbench before the
  start-of-check sample was added. Both passed with the figures above.
