# Track merger

The track merger is the level-1 trigger board that combines the tracklets of
five detector stacks of six layers each into tracks. It receives 30 LVDS
lanes at 400 Mb/s, projects every tracklet to sector coordinates, builds at
most six track candidates per stack, removes the duplicates that straddle the
four stack boundaries by a chi-square comparison, and sends the 16 tracks of
highest transverse momentum on four LVDS lanes with a forwarded clock. The
output frame of every event starts 40 reference cycles (400 bit periods)
after the last input frame ends. Registers and spy buffers are reached over
Gigabit Ethernet (RGMII, UDP). The device is an LFE5U-85F, speed grade 8, in
the CABGA381 package, with the core at 120 MHz.

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | rates, formats, arithmetic, timeline, latency and resource budgets, resets, targets |
| [doc/interface.rst](doc/interface.rst) | ports and pins, register map, UDP protocol, spy buffers, concurrent requests |
| [doc/units.rst](doc/units.rst) | RTL unit boundaries and ports |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [constraints/track_merger.lpf](constraints/track_merger.lpf) | the frozen pin list |
| [runs/](runs/) | records of the model, out-of-context, testbench and full-device runs |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design in Verilog: `top`, `clock`, `lane`, `core`, `output`, `eth`, `spy`, `common`, and the generated table files in `tables` |
| `sim/primitives/` | behavioural models of the ECP5 primitives for simulation only |
| `model/` | the bit-exact Python model, the table generator, the event generator and the efficiency run |
| `tb/` | the unit testbenches and the top-level testbench |
| `tests/` | the pytest suite; `tests/cases/` holds the test inputs that the project writes |
| `flow/` | the synthesis script, the carry map it applies and the floorplan that the placer applies |
| `scripts/` | flow, netlist tidy step, run records, pin check, crossing check, hold check, planted faults, out-of-context runs, testbench runner |

## Build and test

The tools are Yosys, nextpnr-ecp5 with the Trellis database, ecppack,
Verilator, Icarus Verilog and Python 3 with NumPy and pytest.

| Command | What it does |
|---|---|
| `make test` | the test command: lint, model tests, pin check, unit testbenches, the top-level smoke case, the crossing check on its test designs, the planted faults, and synthesis with packing of the whole design |
| `make pnr SEED=3` | synthesis, placement and routing of the whole device on one seed (router1 at the clock targets, about one and a half hours), the bitstream, and a run record in `runs/` |
| `python3 scripts/congestion.py --prefix DIR/heat_ --placed DIR/placed1.json` | overuse summary of a run routed with `scripts/flow.py pnr --router router2` |
| `make release` | synthesis and seeds 3, 1, 2 and 7 side by side, each with its run record (clocks, hold, crossings, LLC PLL input, placement picture) |
| `make tables` | regenerates `rtl/tables/` from the model |
| `make efficiency` | the model's merging and sort figures over 100,000 generated events |
| `make coverage` | line coverage of the RTL over the 23 short top-level cases, against the 90% target |
| `make tb-seeds` | the seven relock and reset cases on testbench seeds 1 to 4 |
| `make full-length` | 10,000 events at full occupancy with spy reads over Ethernet at the stated rate (about 10 minutes) |
| `make netlist-smoke` | the smoke case on the synthesized netlist, in Verilator |
| `python3 scripts/run_tb.py --case NAME` | one top-level testbench case in Verilator (`--sim icarus` for the four-state run) |

`.ci/run` installs what is missing and runs `make test`. Flow stages are
cached under `build/` by the content of their inputs, so a stage runs again
only when what it reads has changed. `build/` is never committed.

## Status

The figures below name the commit or run that made them. The last release
run was made on commit 2c73350: seeds 3, 1, 2 and 7 of one `make release`
(runs AX to BA of `runs/pnr_routing_attempts.md`, records
`runs/pnr_seed1.md`, `pnr_seed2.md` and `pnr_seed7.md`). Seed 3 met every
clock in its routing log, but its routed results were removed by a second
report step started too early, so it has no hold check, crossing check
or record (known issue 30), and `runs/pnr_seed3.md` is still run AW on 2dfe083. The
23 short top-level cases, the coverage, the seeded relock and reset cases,
`drift`, `full_rate` and the netlist smoke case ran on 2c73350 and again on
992f23d (`runs/tb_regression.md`, `runs/tb_seeds.md`). The commits after
2c73350 change the RTL again and are described under "After the release
run".

### Met

- Pin list: every one of the 51 top-level ports has exactly one ball and an
  I/O standard that agree with the port table of `doc/interface.rst` and the
  Trellis database, on the frozen bank plan (`scripts/check_pins.py`, run in
  CI). The interface document was checked against the RTL for every
  register, port and concurrent request (`runs/interface_check.md`).
- Bit-exact event path: the Python model and the RTL units agree on every
  compared item (projection, finder, merger, resolution, sort and the core
  path, 2,000 to 4,000 model items each, `tests/rtl/`), also on the
  synthesized netlists of the sort, merger, resolution, spy buffers and
  projection in CI.
- Top-level testbench against the model at the pins, in Verilator: all 23
  short cases pass on 2c73350 and on 992f23d, every output word and header compared with
  the model, every frame placed at E + 400, every frame summary read at
  least two core cycles after its write, the crossing rules of
  `SIDE_OFFSET` and `gear_rst` asserted, and every relock flagged
  (`runs/tb_regression.md`). The summary spacing monitor was seen to fail a
  summary written two core cycles late. The seven relock and reset cases
  pass on seeds 1 to 4 on 992f23d (`make tb-seeds`, `runs/tb_seeds.md`);
  on 2c73350 they fail on seed 4 at power-up (known issue 31). The drift
  case passes on 2c73350 and 992f23d with every lost frame on the drifting
  lane's drop counter. The short four-state run in Icarus shows no unknown
  output after reset (CI).
- Fixed latency across moves of E: `latency_step` passes on seeds 1 to 3
  on 2c73350 and on seed 4 on 992f23d, with every step flagged, every frame at E + 400 and the one
  frame at the 40-bit return left out as the specification allows
  (`runs/tb_latency_step.md`).
- Full-length run: `make full-length` (case `full_rate`) passes on 2c73350
  (10,017 events) and 992f23d (10,083 events), at full occupancy on all 30 lanes, every frame
  at E + 400 and equal to the model, with spy block reads over Ethernet at
  18.216 reads per us against the stated 18.2, in 11 minutes on a loaded
  machine (`runs/tb_full_rate.md`).
- Fixed latency for any left-to-right offset in the phase-check window in
  simulation: the left grid alignment (design review L1 to L7) puts the
  left edge clock 5 ns behind the right at every lock, and the six offset
  cases pass on 67c53d5 (`runs/tb_left_alignment.md`).
- Line coverage: the 23 short cases cover 2,866 of 3,017 RTL lines (95.0%,
  target 90%) on 992f23d and 2,857 of 3,007 on 2c73350
  (`runs/tb_coverage.md`).
- Netlist smoke test: the smoke case passes on the synthesized netlists of
  2c73350 (40 events) and 992f23d (107 events) in Verilator
  (`runs/tb_netlist_smoke.md`).
- The whole device synthesizes, packs, places and routes on the frozen pin
  list with the floorplan of `flow/floorplan.py`, with no allow-fail or
  allow-unconstrained option. The route step times every clock at its own
  target (`flow/route_clocks.py`). On the release run of 2c73350 the system
  clock meets 125 MHz on every seed (130.0 to 151.9 MHz), the left lane and
  RGMII receive clocks meet on every seed, the core clock meets on seeds 3
  and 7 (122.5 and 125.8 MHz) and misses on seeds 1 and 2, and the right
  lane clock misses on seed 7 (99.9 MHz). Seed 3 meets every clock (known
  issue 1).
- Hold: `scripts/check_hold.py`, with common-path credit, passes on seeds
  1, 2 and 7 of 2c73350, and no register is clocked over fabric routing (every
  clock arrives on the primary network, which the SDF gives zero delay,
  known issue 20).
- Crossings: `scripts/check_crossings.py` passes on seeds 1 and 2 of
  2c73350, with all 1,048 marked crossing bits found, no unmarked crossing,
  and the receive FIFO's write reset inside its bound. Seed 7 fails on one
  bit (known issue 2).
- Interface timing budgets for the LVDS inputs and outputs, RGMII, MDIO
  and the reference input are in the specification, every figure marked
  datasheet, routed, derived or assumed. Their routed figures are still
  those of run AJ (c1424b2), not of a release run.
- CI: 785 passed, 0 failed (one known miss, known issue 10) in 6 minutes 1 second on a clean checkout of 5c95e12, beside a run report on the same machine, and the same on 425a6e7. It covers lint of all RTL, the model tests, the pin and interface checks, the unit testbenches and their netlist runs, the top-level smoke case, its loopback and four-state runs and the rule checks of the long cases, the crossing, hold, offset and I/O timing checks on their test designs, the route step's clock targets on a small design, the flow's stall stop, the carry map proof, the floorplan names, the run record parsing, the planted faults and the synthesis with packing of the whole design.

### Open

See the known issues below. In short: on the release run of 2c73350 seed 3
meets every clock, but its hold and crossing checks were lost, seeds 1 and
2 miss the core clock on one core register read path that 992f23d
registers, and seed 7 misses the right lane clock by 0.011 ns and one
crossing bound by 0.04 ns. So the release
condition (every clock, hold and crossing on seed 3 and one other seed of
one `make release`) is not met. The commits after 2c73350 are not routed.
The built rules of the model miss five of its six merging and sort
targets. Release 1.0 is not made: it waits for the timing closure.

### After the release run

The commits after 2c73350 change the RTL as follows. Each passed the unit
tests of the units it changes, and 992f23d passed the 23 short cases, the
seeded cases on seeds 1 to 4, `latency_step` on seed 4, `drift`,
`full_rate` and the netlist smoke case.

| Commit | Change | Checked |
|---|---|---|
| ec5d1ac | the PLLs lock during the monitor's last three windows, and the stop, divide and restart steps are 128 ns apart, so start-up and relock meet 200 us for all 16 phase tries | clocking unit tests (60 passed), forced 16-try runs at 187.6 us from power-up and 164.9 us after a return, `runs/tb_seeds.md` |
| 992f23d | core register read word selected by registered one-hot selects in the reply cycle | interface and `tm_sys` tests, the 23 short cases |

Neither is placed or routed.

## Known issues

Each entry is a missed target, a failing test or check, or a part that is
not built, with its reason.

| # | Issue | Reason and state |
|---|---|---|
| 1 | No seed of the release run of 2c73350 has every clock, hold and crossing checked and met. Seed 3 (run AX) meets every clock in its routing log: core 122.5, system 132.9, left 112.3, right 101.4 and RGMII receive 171.8 MHz, but its hold and crossing checks were lost (issue 30). The core clock misses on seeds 1 and 2 (114.3 and 116.3 MHz) and the right lane clock on seed 7 (99.9 MHz); the system clock meets on every seed (130.0 to 151.9). | Every failing core endpoint on seeds 1 and 2 is the core register read from `request_address` through the decode and read multiplexer into `access_read_word` (7 and 8 LUT levels, 6.9 ns of routing), which 992f23d takes from registered one-hot selects; not routed. The system clock misses of 28bde2e were removed by the registered loss condition of 4c166ea. The right lane miss of seed 7 is one endpoint at -0.011 ns, from the right lane reset synchronizer through six LUT levels and 8.5 ns of routing into lane 20's aligner; not fixed (`runs/pnr_seed7.md`). |
| 2 | The crossing check passes on seeds 1 and 2 of 2c73350, the receive FIFO's write reset among them. On seed 7 it fails on one bit, the grid detector's right sample, routed at 2.54 ns against its 2.50 ns phase bound. It was not run on seed 3 of that run. Run AW (seed 3 of 2dfe083) and seed 1 of 28bde2e failed on that reset at 8.38 and 8.30 ns against its 8.00 ns bound. | 2c73350 gives the system reset a register of one load next to the synchronizer. The gearing reset (35 bits at the I/O resets) and `SIDE_OFFSET` pass by rules that every RTL case asserts. |
| 3 | With the built rules the model reaches a merging efficiency of 96.55% (target at least 99.0%), chains of two with one survivor 95.48% (99.0%), close-pair wrong merges 1.61% (at most 1.0%), particles losing every candidate 0.73% (0.1%) and a truth sort of 97.21% (99.5%) (`runs/model_efficiency.md`). The third attempt's rules reach 98.37%, 98.36%, 0.87% (met), 0.54% and 98.52%, and with the study's combined finder 98.75%, 98.67%, 0.84%, 0.45% and 99.20% (`runs/model_merge_attempt3.md`). | Three attempts: window and weight tuning, finder member rules, and pair weights with exclusive members and a layer test. The remaining misses come from the finder filling a layer whose own tracklet is missing with a close partner's tracklet; with a finder that never mixes, the new merger meets every target. The third attempt is in the model and the specification, marked as not built, and not in the RTL: it would need 32 more EBRs, about 3,450 more logic cells, one more finder cycle and about 2,520 more wires into the middle of the device, where the core clock already misses. Exclusive members also lower the finder efficiency from 94.90% to 93.55%, and the close-pair margin is thin (0.87% and 0.93% on seeds 1 and 2). |
| 4 | The event that a return of E leaves without a launch has no summary, so its lane drops are not counted in `DROP_COUNT`, and a latency-step bit that the slot reader holds goes to the next launch. After a window without a launch, and after a forward step across the end of the frame period, the tag is taken anew from the lowest source lane, so a wrong tag on that lane drops the event's other lanes. | The return fix (2dfe083) gives no launch to a window whose E is before the one before, and `latency_step` now passes on seeds 1 to 3. No case reads the counters around a return. The tag rule is the same as after every latch of E; `tests/rtl/test_tm_slot_reader_gaps.py` shows the drop with a wrong tag on lane 0. |
| 5 | The left grid alignment is exact in simulation for any left PLL input delay, and on a device only up to terms that no tool gives: the launch and duty-cycle differences of the grid detector, the lane clock against the edge clock at the IDDRX2F, and drift after lock, which nothing corrects. | Design review L6 and L7. The `PHASESEL` and `PHASEDIR` coding, the step of a VCO eighth on the falling edge of `PHASESTEP` and glitch-free stepping come from the Trellis `ecppll` template only, since no Lattice document was available. The 200 us relock time holds for the models; the device PLL lock time is not known. `align_steps`, `align_fault` and `phase_fault` are not in the register map. The netlist simulation of the detector has no launch delay, so its result there depends on the simulator's order of events. |
| 6 | The routed left-to-right offset of the LLC PLL input is not known. `scripts/llc_offset.py` fails on every routed run. | nextpnr gives the global net no delay, and the Trellis database has no timing class for any step of it (spine, branch, PLL reference mux). With the left grid alignment the design no longer needs the figure, and `SIDE_OFFSET` stays at its build value of 2. |
| 7 | `SIDE_OFFSET` may be written only while the left lane domain is in reset, and no register can request that reset. | The left lane receivers take it without a synchronizer (marked `static:20.0`). The rule is asserted in every RTL case and in `tb/unit/lane/tb_side_offset.v`, which fails on a write in traffic; the host must leave the register at its build value. |
| 8 | The RGMII receive hold margin is 0.903 ns less the primary-network delay T of `rgmii_rxc` to the bank 0 input registers, which nothing bounds. RGMII pad timing assumes the PHY adds the 2 ns clock delays in both directions. | nextpnr writes zero for T and the data pins have no delay element, so the receive budget stays open until T is taken from the data sheet or measured on the board. The PHY setting is a board setting to be confirmed (specification, Interface timing budgets). |
| 9 | The interface timing budgets rest on assumed figures: sender and cable jitter, the downstream receiver, trace skews, reference jitter, PLL jitter, the DELAYF tap (25 ps, plus or minus 20%) and the VCO range. The LVDS input margin is 0.212 ns with 25 ps taps and 0.012 ns with 30 ps taps. | No ECP5 data sheet was available, so device figures come from the High-Speed I/O Interface technical note and the Trellis cell models, and the rest are marked assumed. The forwarded output clock leaves edge-aligned, so the downstream receiver must add half a bit of delay, to be confirmed with the receiving board. |
| 10 | An MDIO frame cut short by a system reset is completed by a PHY from the ones of the next preamble: a cut write can put wrong data into a PHY register, and a cut read can leave the PHY driving during the next preamble. | Found by the MDIO unit testbench with a PHY model that keeps its state (`test_mdio_reset_with_phy_state`, a strict expected failure). A system reset comes only from the loss of the system PLL's lock. The specification asks the host to check the PHY registers after a system reset; letting a frame finish through the reset is not built. |
| 11 | Out-of-context misses: `tm_core` 124.8 and 134.8 MHz against the 160 MHz aim (seeds 1 and 2, e6977f5) and `tm_resolve` 152.5 and 150.4 against 160. | `runs/ooc_tm_core.md`, `ooc_tm_resolve.md`. No sort path is among the core's failing endpoints any more; the worst is a merger's operand select into a multiplier. The resolution needs 49 LUT levels in 11 cycles, its worst paths are routing, per-side copies were slower, and four levels a cycle would add three cycles to `LAT_RESOLVE`; in the device it meets 120 MHz on every seed. `tm_sort` (224.8 to 238.8), `tm_merger` (180.0 to 180.2), `tm_finder` (180.0, seed 1), `tm_sys` with `tm_spy` (177.7 to 180.2 against 166), `tm_output` (163.6 to 173.2 against 133), `tm_launch` (205.2, seed 1) and the slot reader (224.8, seed 1) meet their aims. |
| 12 | Logic exceeds the requirements estimate in some units: lane receiver 491 logic cells per lane out of context (530 with the reset threshold of 9716e2b) against 220, finder 3,551 against 3,000, spy buffers 1,917 against 1,500, Ethernet and register bus 3,644 against 3,000. The whole design needs 155 EBRs against the estimate's 126, and the region copies of the slot checks add about 3,400 FFs. | The lane receiver's remaining excess is the alignment control that every lane carries; one engine per side would align several lanes at once and moves a unit boundary, so it needs a review of the plan first and is not built. |
| 13 | The latency budget has no pad (merger and resolution 38 cycles against 34 planned). | The longest chain of duplicates needs 24 fixed-point steps. The pipelined slot checks leave two free cycles in the launch stage (`LAT_LAUNCH` can go from 3 to 1 without moving the summary write). |
| 14 | The netlist smoke test covers only the smoke case on seed 1, in two-state Verilator, before placement and without delays, and the MULT18X18D and DP16KD models it needs are the project's own. | `make netlist-smoke` passes on the netlists of 2c73350 and 992f23d (`runs/tb_netlist_smoke.md`). A netlist build takes about 10 to 19 minutes, so the whole-design netlist case is not in CI. |
| 15 | The full-length case does not compare the streamed spy data, sends no register traffic through the bridges at rate, and reads back only input lane 22 frozen. | The buffers are not frozen while they are read (`runs/tb_full_rate.md`). `host.parse_results` reads the words past the end of a truncated reply as zeros; the new rate judge guards against it, the open-length checks (sweep, peek) do not. |
| 16 | Only the seven relock and reset cases and `latency_step` ran on testbench seeds 1 to 4 (on 2c73350 and 992f23d); the other 16 cases ran on seed 1 only. | The seeded runs take about 25 minutes beside other work; the short cases draw their lane phases from seed 1 alone. Since ec5d1ac the output starts about 26 us earlier, so the cases compare more events per lock than on 2c73350 (smoke 106 against 41). |
| 17 | A backward move of E (the return rule) drops one output frame instead of sending the frame it cuts short. | The specification allows it, and the frame is flagged. |
| 18 | The specification does not say from which event a configuration write is certain to take effect, nor whether one request that writes several registers can leave an event with a mix of old and new values. | `config_write` writes one register per request and treats every unflagged event after the flagged ones as having the new values (`runs/tb_config_write.md`). |
| 19 | `stale_slot` holds lane 0's lane buffer write enable low by force while the lane stays aligned; no cause at the pins is known. | The slot reader drops the lane, also where the stale tag matches, on seeds 1 to 4 (`runs/tb_stale_slot.md`). |
| 20 | The hold check does not tell clock edges apart, credits shared routes only between flip-flop clock pins, and nextpnr's SDF gives every arc of the primary clock network zero delay. The path from the negedge `core_enable` register to the core clock gate's `CE` is not checked. | The first is pessimistic by half a period between opposite edges (the `core_enable` register shows 0.033 ns). The `CE` path must settle within half a core period (4.17 ns) less the difference of the two DCCA insertion delays, which no tool gives. |
| 21 | The reference monitor assumes a reference duty cycle of 32% to 68%, and the reference pin into its synchronizer has no clock domain in the crossing check. | The pin is sampled as data by the system clock, so no register is clocked over fabric routing; the crossing check gives top-level pins no domain. |
| 22 | Block RAMs on two clocks have no fabric path. The crossing check confirms their write and read clocks and the schedule mark on their read data and times nothing, and the write-to-read spacing is asserted only for the frame summaries. | `tb/top/tb_summary_spacing.v` asserts at least 16.7 ns for the frame summaries; the lane buffers, spy buffers and receive FIFO rely on the rules of the specification's table of block RAM crossings. The summary spacing monitor does not fail a capture that finds another event's summary. On `relock_right` (2dfe083) 409 of 420 captures found their own event's summary, which the monitor counts and does not fail; the other 11 were not looked into. |
| 23 | The slot reader's read address and the summary bus to the output buffer are not registered where they change region. | Registering the read address moves the status read one cycle later, and a register on the summary bus cuts into the 2.4-cycle capture margin. |
| 24 | The probe move timing of the lane receiver for word selections 0, 1, 6 and 7, which occur only after a wrap, has no directed test. | The unit and drift runs reach those selections only through wraps, and none was checked for them. |
| 25 | The merger's block RAMs, the sort's compare chains and multiplexer LUTs and the projection's multipliers are instantiated under `ifdef SYNTHESIS`, and every RTL simulation runs their behavioural branch. | The instantiated branch is checked by the netlist unit tests in CI and the whole-design netlist smoke case, both two-state. |
| 26 | The lane aligner recovers from an invalid mode code (5 to 7) without clearing the frame's word position, so a frame running at that moment could write stray words until its end or a lane reset. | The state cannot be reached from reset, and clearing the position there costs 8 logic cells per lane; found by reasoning, not tested. |
| 27 | A merger start while its operand select is still on the differences (a restart at count 5 or later, or a start in the cycle of `done`) squares a difference in slot 0 instead of scaling candidate 0. | `tm_core` starts a merger once per event, at least 48 cycles apart, so the design never does it. |
| 28 | nextpnr times a MULT18X18D with only its A input registered as if neither input were registered, and it does not time the multiplier's internal path from the pipeline register to the output register. | The projection path registers only A (`runs/ooc_tm_projection.md`). The first is pessimistic, the second is not checked. |
| 29 | Small synchronous resets are built in LUTs, which costs 1,729 logic cells in the whole design. | nextpnr allows one LSR net per tile, and the placer's legalisation hung on the netlists before the change (`runs/pnr_routing_attempts.md`). |
| 30 | Seed 3 of the release run of 2c73350 has no record: a second report step of that seed, started by hand while its flow was still writing its outputs, found no finished run and started the seed again in the same folder, which removed the routed results. Seed 3 did not finish its placement on the netlist of 28bde2e. | The report step may only be started after the seed's flow has ended; `make release` does so. Seed 3 placed on 2dfe083 and 2c73350. The flow stops a tool that writes nothing for 30 minutes (`TM_STALL_SECONDS`). |
| 31 | On 2c73350 every seeded case (`latency_step` and the seven relock and reset cases) fails on testbench seed 4 at power-up: the left divider comes up in the rejected phase four times, each rejected try cost 2.95 us, and the output started at about 205 us against the 200 us (500-frame) limit. | ec5d1ac locks the PLLs during the monitor's last windows and spaces the restart steps 128 ns apart, so a try costs 1.42 us and 16 tries end at 187.6 us; all cases pass on seed 4 on 992f23d. Not placed or routed. |
