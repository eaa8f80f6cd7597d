# Interface check against the RTL

We compared every register, port and shared resource of `doc/interface.rst`
with the RTL of 9f497f1 (`tm_sys`, `tm_sys_engine`, `tm_mdio`, the bridges,
`tm_core_regs`, `tm_core`, `tm_regs_left`, `tm_regs_right`, `tm_spy`,
`tm_top`, `tm_rx_fifo`, `tm_mac_rx` and the slot reader's outputs) by
reading, and checked the outcomes below with three new tests. The document
was corrected where the RTL follows the specification. Four mismatches are
RTL faults and stay open.

## Tests

| Test | What it runs | Result on 9f497f1 |
|---|---|---|
| `tests/rtl/test_interface_requests.py` | two scenarios on the `tm_sys` harness in Icarus: every register block's reset values, access codes and the first unlisted address on each side of it; a system reset with configuration kept; a second request that arrives during the first; the shared `TABLE_HIGH`; MDIO commands while busy and with operation 00 or 11 | 2 passed, and each scenario fails on a planted fault (2 passed) |
| `tests/rtl/test_interface_core.py` | `tb/unit/interface/tb_interface_core.v`: `tm_core_regs` with `tm_core`, empty events every 48 core cycles | 4 passed, 3 expected failures, and each passing check fails on a planted fault (4 passed) |
| `tests/rtl/test_interface_ports.py` | what `scripts/check_pins.py` leaves out: termination of every LVDS input and none on outputs, the PLL and PCLK functions of the three clock balls in the Trellis database, and the lane and rank columns of the port table | 1 passed, and it fails on three bad inputs (3 passed) |

Command: `python3 -m pytest -q -n 3 tests/rtl/test_interface_*.py`, which
gave 16 passed and 3 xfailed in about 40 s (48 passed with `tests/test_pins.py` and `tests/rtl/test_tm_sys.py` added).

The expected failures are marked `xfail(strict=True)`, so they are listed in
every run and turn into failures when the RTL is fixed. The three failing
runs print:

```
FAIL event 3 (start 210, merge 252, done 306) lacks the table-written flag
FAIL tb_interface_core flags merge with 8 errors
FAIL  read 0x00040: status 0 value 00000000, expected status 0 value 00000001
FAIL  read 0x0005d: status 0 value 00000003, expected status 0 value 00000001
FAIL  read 0x01000: status 0 value 3fffffff, expected status 1 value 00000000
FAIL write 0x08001: status 0 value 00000000, expected status 1 value 00000005
```

## Ports

`scripts/check_pins.py` already compares, for every one of the 51 port bits,
the direction (and so the width) read from `tm_top` by Yosys, the ball, the
complement, the bank and the I/O standard of the port table with the pin
list and the Trellis database, plus the bank plan, the true LVDS output
pairs, the 2.5 V rule, the three `FREQUENCY` constraints and double use of a
ball. It does not look at `DIFFRESISTOR`, the ball functions or the Function
column, which the new port test covers. The pair counts of the text (15 of
32 pairs on the left, 21 of 33 on the right with 12 on A/B pairs and 5 spare)
were recomputed from the database once and are not in a test.

## Document corrections

| Row or section | Was | Now, as the RTL does |
|---|---|---|
| `ALIGN_TIMEOUT`, `SKEW_WINDOW` reset | `defaults.vh` | 2500 and 16, parameters of `tm_regs_right` |
| `SIDE_OFFSET` reset | `defaults.vh` | 2, set by `tm_top` |
| `SIDE_OFFSET` | no write rule | written only while the left lanes are in reset (specification, clock crossings of the lane units) |
| `MDIO_COMMAND` | a write while busy is ignored | every write is stored, only 01 and 10 start a transaction, a running one is not disturbed |
| `MDIO_STATUS` | data of the last read | the data bits shift in while a read runs |
| `RX_DROP_COUNT` | four causes | also a receive error and a frame shorter than 64 bytes |
| `REQUEST_COUNT` | requests answered | ARP replies are not counted |
| `TABLE_LAST_ADDRESS` bit 30 | table write in progress | the `table_written` level, also set by window, weight and threshold writes |
| `table_written` | 256 cycles, sampled at the end of the event | 255 cycles (measured), sampled from the start to the end of the finders |
| Concurrent cases | seven rows | added configuration writes during events, `SIDE_OFFSET`, reads in the cycle a value changes, counter updates, freeze and pointer in one request, MDIO busy, queued requests, and a core reset before a counter read |

## Open mismatches

1. **Merge writes during the merger phase are not flagged.** `tm_core.v`
   lines 257 to 269 accumulate `table_written` into `launch_table` only until
   `merge_start`, but the mergers read `weight` and `threshold` for 27 cycles
   after it. A `MERGE_WEIGHT_*` or `MERGE_THRESHOLD` write in those cycles
   leaves the event unflagged, against the specification's output header
   section ("marks the events in flight"). 8 of the 16 writes of the `merge`
   run hit that window. Proposed fix: at `resolve_done` take
   `sort_flags <= merge_flags | {table_written, 4'd0}`. The level then
   spans the whole life of the event, which is 96 cycles against 255.
2. **`DROP_COUNT` counts another event.** `tm_core_regs` counts `event_drop`
   at `ob_meta_we` (`tm_top.v` line 420), but `drop_mask` of the slot reader
   changes with every `start` (`tm_slot_reader.v` line 284). With starts
   every 48 cycles and a latency of 96, event k counts the mask of event
   k + 2, and after the last start its mask is counted three times
   (`DROP_COUNT[29]` reads 3, `DROP_COUNT[0]` and `[1]` read 0). Proposed
   fix: carry `drop_mask` with the launch, merge and sort copies of the
   summary in `tm_core` (90 flip-flops) and count the sort copy.
3. **`FLAG_COUNT[5]` is always zero.** `tm_top.v` line 419 feeds
   `ob_meta_data[110:104]`, whose bit 109 is the constant zero that the
   output path later replaces with the late flag. `late_count` of
   `tm_output` is unused (`tm_top.v` line 584). Found by reading, not
   simulated. Proposed fix: read `late_count` in `tm_regs_right` at 0x300027
   and document `FLAG_COUNT[5]` as reserved, or move the count there.
4. **The core control block aliases.** `tm_core_regs.v` line 59 decodes
   `control` from address bits 19:16 only, so 0x101000 reads `LANE_ENABLE`
   and a write to 0x108001 changes `TABLE_HIGH`. Proposed fix: add
   `bus_address[15:12] == 4'h0` to `control`.

## Not checked

- The request timing figures (3.8 and 16.0 us) and the bridge timeout of
  8.19 us were not measured again.
- The two-host order was checked with two frames back to back in one
  harness, not with frames whose arrival overlaps in the receive FIFO at
  its limit of 2048 bytes.
- A `LANE_ENABLE` or `END_ENABLE` write in the cycle of a slot read or scan
  was judged by reading only.
- A `SIDE_OFFSET` write while the left lanes run is covered by
  `tb/unit/lane/tb_side_offset.v` only as a rule violation, and its effect
  on one frame was not simulated.
- `FLAG_COUNT[5]` and every other register at the top level were not read
  in a top-level case here. The harness uses the default `SIDE_OFFSET` of
  `tm_regs_right` (0), not the 2 of `tm_top`.

## Fixed after the check

- Findings 1 and 2 are fixed in c6b98e1. `tm_core`
  carries the slot reader's drop mask with each event through its launch,
  merge and sort copies and gives the sort copy to the counters with the
  summary, and a weight or threshold write from the merge start until the
  resolution is done sets the event's table-written flag.
  `test_drop_count_follows_its_event` and `test_flag_covers_merge_writes`
  in `tests/rtl/test_interface_core.py` now pass, where they were strict
  expected failures before. The unit testbench now gives the core a
  `checked` strobe four cycles after each start, as the slot reader does.
