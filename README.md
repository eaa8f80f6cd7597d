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

The figures below name the commit or run that made them. The four-seed
run of `make release` was made on commit 67c53d5 (runs AO to AR of
`runs/pnr_routing_attempts.md`, records `runs/pnr_seed3.md`,
`pnr_seed1.md`, `pnr_seed2.md` and `pnr_seed7.md`). The 23 short top-level
cases, the coverage, the netlist smoke case, the full-length case and the
latency step, offset and drift cases ran on the RTL of 67c53d5
(`runs/tb_regression.md`). Commits after 67c53d5 change only the
testbench, scripts, documents and records.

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
  short cases pass on 67c53d5, every output word and header compared with
  the model, every frame placed at E + 400, every frame summary read at
  least two core cycles after its write, the crossing rules of
  `SIDE_OFFSET` and `gear_rst` asserted, and every relock flagged
  (`runs/tb_regression.md`). The seven relock and reset cases pass on seeds
  1 to 4 (`make tb-seeds`, `runs/tb_seeds.md`, on b3bf8a5). The drift case
  passes with every lost frame on the drifting lane's drop counter
  (`runs/tb_drift.md`). The short four-state run in Icarus shows no unknown
  output after reset (CI).
- Full-length run: `make full-length` (case `full_rate`) passes on the RTL
  of 67c53d5, 10,016 events at full occupancy on all 30 lanes, every frame
  at E + 400 and equal to the model, with spy block reads over Ethernet at
  18.216 reads per us against the stated 18.2, in 10 minutes
  (`runs/tb_full_rate.md`).
- Fixed latency for any left-to-right offset in the phase-check window in
  simulation: the left grid alignment (design review L1 to L7) puts the
  left edge clock 5 ns behind the right at every lock, and the six offset
  cases pass (`runs/tb_left_alignment.md`).
- Line coverage: the 23 short cases cover 2,756 of 2,908 RTL lines (94.8%,
  target 90%) on 67c53d5 (`runs/tb_coverage.md`).
- Netlist smoke test: the smoke case passes on the synthesized netlist of
  67c53d5 in Verilator (42 events, `runs/tb_netlist_smoke.md`).
- The whole device synthesizes, packs, places and routes on the frozen pin
  list with the floorplan of `flow/floorplan.py`, with no allow-fail or
  allow-unconstrained option, on four seeds from one `make release`:
  59,678 logic cells (71%), 58,458 FFs (69%), 155 EBRs (74%), 132
  multipliers (84%). The route step times every clock at its own target
  (`flow/route_clocks.py`). The left and right lane clocks and the RGMII receive clock meet on every seed, and the system clock on seed 2 (130.3 MHz); the core reaches 103.7 to 106.8 MHz against 120 (known issue 1).
- Hold: `scripts/check_hold.py`, with common-path credit, passes on all four seeds of 67c53d5, and no register is clocked over fabric routing (every clock of the release runs arrives on the primary network, which the SDF gives zero delay, known issue 20).
- Interface timing budgets for the LVDS inputs and outputs, RGMII, MDIO
  and the reference input are in the specification, every figure marked
  datasheet, routed, derived or assumed.
- CI: 690 passed, 0 failed (4 known misses listed) in 289 s on a clean checkout of 10d38f8. It covers lint of all RTL, the model tests, the pin and interface checks, the unit testbenches and their netlist runs, the top-level smoke case, its loopback and four-state runs and the rule checks of the long cases, the crossing, hold, offset and I/O timing checks on their test designs, the route step's clock targets on a small design, the carry map proof, the floorplan names, the run record parsing, the planted faults and the synthesis with packing of the whole design.

### Open

See the known issues below. In short: the core clock misses on every seed (103.7 to 106.8 MHz against 120) and the system clock on three of four (110.4 to 112.3 against 125), the crossing check fails on one output path bit over its schedule bound on seeds 3, 2 and 7, the latency step case fails on the frames just before a 40-bit return of E, and the built rules of the model miss five of its six merging and sort targets (four with the third attempt's rules, which are not in the RTL). Release 1.0 is not made: it waits for the timing closure.

### After the release run

The commits after 67c53d5 (4dca475 to the head) change the RTL from the
setup analysis of runs AO to AR (`scripts/setup_paths.py`, every failing
endpoint, in `runs/pnr_routing_attempts.md`): core register requests
pipelined, finder phase windows registered, lane read words registered on
their side, per-stack start copies, lock flag and reset copies in the clock
sequencer, `tm_sys` read paths, the output buffer halves and `summary_ok`
crossing, and the `DROP_COUNT` and merge-write flag fixes (known issue 10,
now fixed in c6b98e1). Only ff76b33 was placed and routed (run AS, seed 3):
core 107.0 MHz, system 119.2, left 96.2 (misses 100), right 107.6, RGMII
177.5; its record, hold and crossing checks were not made. The head was
not placed or routed, the top-level cases were not run on it (only the unit
tests of the changed units), and no new `make release` was made, so the
figures above stay those of 67c53d5.

## Known issues

Each entry is a missed target, a failing test or check, or a part that is
not built, with its reason.

| # | Issue | Reason and state |
|---|---|---|
| 1 | The core clock misses 120 MHz on every seed of the release run of 67c53d5: 103.7 to 106.8 MHz (runs AO to AR: 106.2 on seed 3, 104.0 on seed 1, 106.8 on seed 2, 103.7 on seed 7). The system clock misses 125 MHz on seeds 3, 1 and 7 (112.3, 110.4 and 110.6) and meets it on seed 2 (130.3). The left lane (107.7 to 113.9), right lane (102.5 to 108.4) and RGMII receive clocks (165.3 to 187.5) meet on every seed. So no seed has every clock met, and the release condition (every clock on the committed seed and one other) is not met. | Four well-founded attempts on the core, each placed and routed: the slot reader's priority tree (ed730b0, runs AK and AL: 93.0 to 95.9 MHz), routing at the real targets (b3bf8a5, 42 instead of 88 to 126 minutes), the counter write back and the output path rewrite (run AN, 108.5 MHz on seed 3), and the pipelined slot checks with region copies (runs AO to AR). The worst core paths are now 6.6 to 8.3 ns of routing with one to three LUT levels of logic: the core register bridge's request capture and a finder's control, so what limits the core is wire across the congested middle of the device (70% of the logic cells). The system clock's worst path starts at `clocks.ref_pll_locked`, read across the device. `runs/pnr_routing_attempts.md` has every run and the next fixes. |
| 2 | The crossing check fails on seeds 3, 2 and 7 of the release run on one bit: the output path's `summary_ok` capture is routed at 10.04, 11.33 and 10.19 ns against its 10 ns schedule bound. Seed 1 passes. Every one of the 1,015 marked crossing bits is found, with no unmarked crossing. | `scripts/check_crossings.py` on the routed netlists, with delays into logic cells taken from the SDF and every block RAM on two clocks taken as a crossing. The capture must be placed next to the frame summary's block RAM or the schedule lengthened, with the arithmetic in the specification. The gearing reset (35 bits at the I/O resets) and `SIDE_OFFSET` pass by rules that every RTL case asserts. |
| 3 | With the built rules the model reaches a merging efficiency of 96.55% (target at least 99.0%), chains of two with one survivor 95.48% (99.0%), close-pair wrong merges 1.61% (at most 1.0%), particles losing every candidate 0.73% (0.1%) and a truth sort of 97.21% (99.5%) (`runs/model_efficiency.md`). The third attempt's rules reach 98.37%, 98.36%, 0.87% (met), 0.54% and 98.52%, and with the study's combined finder 98.75%, 98.67%, 0.84%, 0.45% and 99.20% (`runs/model_merge_attempt3.md`). | Three attempts: window and weight tuning, finder member rules, and pair weights with exclusive members and a layer test. The remaining misses come from the finder filling a layer whose own tracklet is missing with a close partner's tracklet; with a finder that never mixes, the new merger meets every target. The third attempt is in the model and the specification, marked as not built, and not in the RTL: it would need 32 more EBRs, about 3,450 more logic cells, one more finder cycle and about 2,520 more wires into the middle of the device, where the core clock already misses. Exclusive members also lower the finder efficiency from 94.90% to 93.55%, and the close-pair margin is thin (0.87% and 0.93% on seeds 1 and 2). |
| 4 | `latency_step` fails on seeds 1 to 3 on the RTL of 67c53d5: the one or two output frames just before E returns by 40 bits carry wrong track words. Every step is flagged and every frame is at E + 400. | The event number skips one at a step across the end of the frame period, and `tm_core` picks the output buffer half by event number, so two events one frame apart share a half and the later payload overwrites track words of the earlier one before they are sent. The same fault for forward steps across the period end is kept as two strict expected failures in `tests/rtl/test_tm_output.py`. The fix (half chosen by launch count, and the output taking the half whose number matches) is not built. |
| 5 | The left grid alignment is exact in simulation for any left PLL input delay, and on a device only up to terms that no tool gives: the launch and duty-cycle differences of the grid detector, the lane clock against the edge clock at the IDDRX2F, and drift after lock, which nothing corrects. | Design review L6 and L7. The `PHASESEL` and `PHASEDIR` coding, the step of a VCO eighth on the falling edge of `PHASESTEP` and glitch-free stepping come from the Trellis `ecppll` template only, since no Lattice document was available. The 200 us relock time holds for the models; the device PLL lock time is not known. `align_steps`, `align_fault` and `phase_fault` are not in the register map. The netlist simulation of the detector has no launch delay, so its result there depends on the simulator's order of events. |
| 6 | The routed left-to-right offset of the LLC PLL input is not known. `scripts/llc_offset.py` fails on every routed run. | nextpnr gives the global net no delay, and the Trellis database has no timing class for any step of it (spine, branch, PLL reference mux). With the left grid alignment the design no longer needs the figure, and `SIDE_OFFSET` stays at its build value of 2. |
| 7 | `SIDE_OFFSET` may be written only while the left lane domain is in reset, and no register can request that reset. | The left lane receivers take it without a synchronizer (marked `static:20.0`). The rule is asserted in every RTL case and in `tb/unit/lane/tb_side_offset.v`, which fails on a write in traffic; the host must leave the register at its build value. |
| 8 | The RGMII receive hold margin is 0.903 ns less the primary-network delay T of `rgmii_rxc` to the bank 0 input registers, which nothing bounds. RGMII pad timing assumes the PHY adds the 2 ns clock delays in both directions. | nextpnr writes zero for T and the data pins have no delay element, so the receive budget stays open until T is taken from the data sheet or measured on the board. The PHY setting is a board setting to be confirmed (specification, Interface timing budgets). |
| 9 | The interface timing budgets rest on assumed figures: sender and cable jitter, the downstream receiver, trace skews, reference jitter, PLL jitter, the DELAYF tap (25 ps, plus or minus 20%) and the VCO range. The LVDS input margin is 0.212 ns with 25 ps taps and 0.012 ns with 30 ps taps. | No ECP5 data sheet was available, so device figures come from the High-Speed I/O Interface technical note and the Trellis cell models, and the rest are marked assumed. The forwarded output clock leaves edge-aligned, so the downstream receiver must add half a bit of delay, to be confirmed with the receiving board. |
| 10 | `DROP_COUNT[n]` counts the drop mask present at the summary write, which belongs to the following event, and a backward move of E by 7 bit periods or more leaves one event's drops uncounted and counts another's twice. A `MERGE_WEIGHT_*` or `MERGE_THRESHOLD` write during an event's merger phase does not set that event's table-written flag. | Found by the interface check and design review T3 (`runs/interface_check.md`); two strict expected failures in `tests/rtl/test_interface_core.py`. The fixes (the mask carried with the event through the three summary stages, 90 FFs; table writes collected until the resolution is done) are not built; the second also needs the `tm_core` unit testbench's flag window changed. `FLAG_COUNT[5]` always reads zero; late results are counted by `LATE_COUNT` (0x300027). |
| 11 | Out-of-context misses: `tm_core` 118.4 to 124.6 MHz against the 160 MHz aim, `tm_resolve` 150.4 to 156.3 against 160, and `tm_sys` placed with `tm_spy` 175.4, 163.9 and 162.6 against 166 (seeds 1 to 3). | `runs/ooc_tm_core.md`, `ooc_tm_resolve.md`, `ooc_tm_sys.md`. The core's worst paths are inside the finder and the sort. The resolution needs 49 LUT levels in 11 cycles at four a cycle, and its worst path is routing (5.1 to 5.4 ns of 6.4); per-side copies were slower and were reverted. `tm_output` (163.6 to 173.2 against 133), `tm_launch` (212.2 and 215.4 against 160), `tm_sys` alone (169.1 to 170.2 against 166), `tm_spy` (166.5 to 180.1) and the slot reader (212.1 to 237.8) meet their aims. |
| 12 | Logic exceeds the requirements estimate in some units: lane receiver 491 logic cells per lane out of context (530 with the reset threshold of 9716e2b) against 220, finder 3,551 against 3,000, spy buffers 1,917 against 1,500, Ethernet and register bus 3,644 against 3,000. The whole design needs 155 EBRs against the estimate's 126, and the region copies of the slot checks add about 3,400 FFs. | The lane receiver's remaining excess is the alignment control that every lane carries; one engine per side would align several lanes at once and moves a unit boundary, so it needs a review of the plan first and is not built. |
| 13 | The latency budget has no pad (merger and resolution 38 cycles against 34 planned). | The longest chain of duplicates needs 24 fixed-point steps. The pipelined slot checks leave two free cycles in the launch stage (`LAT_LAUNCH` can go from 3 to 1 without moving the summary write). |
| 14 | The netlist smoke test covers only the smoke case on seed 1, in two-state Verilator, before placement and without delays, and the MULT18X18D and DP16KD models it needs are the project's own. | `make netlist-smoke` passes on the netlist of 67c53d5 (`runs/tb_netlist_smoke.md`). A netlist build takes about 10 to 19 minutes, so the whole-design netlist case is not in CI. |
| 15 | The full-length case does not compare the streamed spy data, sends no register traffic through the bridges at rate, and reads back only input lane 22 frozen. | The buffers are not frozen while they are read (`runs/tb_full_rate.md`). `host.parse_results` reads the words past the end of a truncated reply as zeros; the new rate judge guards against it, the open-length checks (sweep, peek) do not. |
| 16 | The short cases compare 29 to 40 fewer events per lock than before the left grid alignment (smoke 74 to 40, boundary_chains 66 to 29). Only the seven relock and reset cases ran on seeds 1 to 4, on b3bf8a5, and latency_step on seeds 1 to 3. | The alignment lengthens every lock and the cases keep their lengths; they were not lengthened. |
| 17 | A backward move of E (the return rule) drops one output frame instead of sending the frame it cuts short. | The specification allows it, and the frame is flagged. |
| 18 | The specification does not say from which event a configuration write is certain to take effect, nor whether one request that writes several registers can leave an event with a mix of old and new values. | `config_write` writes one register per request and treats every unflagged event after the flagged ones as having the new values (`runs/tb_config_write.md`). |
| 19 | `stale_slot` holds lane 0's lane buffer write enable low by force while the lane stays aligned; no cause at the pins is known. | The slot reader drops the lane, also where the stale tag matches, on seeds 1 to 4 (`runs/tb_stale_slot.md`). |
| 20 | The hold check does not tell clock edges apart, credits shared routes only between flip-flop clock pins, and nextpnr's SDF gives every arc of the primary clock network zero delay. The path from the negedge `core_enable` register to the core clock gate's `CE` is not checked. | The first is pessimistic by half a period between opposite edges (the `core_enable` register shows 0.033 ns). The `CE` path must settle within half a core period (4.17 ns) less the difference of the two DCCA insertion delays, which no tool gives. |
| 21 | The reference monitor assumes a reference duty cycle of 32% to 68%, and the reference pin into its synchronizer has no clock domain in the crossing check. | The pin is sampled as data by the system clock, so no register is clocked over fabric routing; the crossing check gives top-level pins no domain. |
| 22 | Block RAMs on two clocks have no fabric path. The crossing check confirms their write and read clocks and the schedule mark on their read data and times nothing, and the write-to-read spacing is asserted only for the frame summaries. | `tb/top/tb_summary_spacing.v` asserts at least 16.7 ns for the frame summaries; the lane buffers, spy buffers and receive FIFO rely on the rules of the specification's table of block RAM crossings. The summary spacing monitor does not fail a capture that finds another event's summary. |
| 23 | The slot reader's read address and the summary bus to the output buffer are not registered where they change region. | Registering the read address moves the status read one cycle later, and a register on the summary bus cuts into the 2.4-cycle capture margin. |
| 24 | The probe move timing of the lane receiver for word selections 0, 1, 6 and 7, which occur only after a wrap, has no directed test. | The unit and drift runs reach those selections only through wraps, and none was checked for them. |
| 25 | The merger's block RAMs, the sort's compare chains and multiplexer LUTs and the projection's multipliers are instantiated under `ifdef SYNTHESIS`, and every RTL simulation runs their behavioural branch. | The instantiated branch is checked by the netlist unit tests in CI and the whole-design netlist smoke case, both two-state. |
| 26 | The lane aligner recovers from an invalid mode code (5 to 7) without clearing the frame's word position, so a frame running at that moment could write stray words until its end or a lane reset. | The state cannot be reached from reset, and clearing the position there costs 8 logic cells per lane; found by reasoning, not tested. |
| 27 | A merger start while its operand select is still on the differences (a restart at count 5 or later, or a start in the cycle of `done`) squares a difference in slot 0 instead of scaling candidate 0. | `tm_core` starts a merger once per event, at least 48 cycles apart, so the design never does it. |
| 28 | nextpnr times a MULT18X18D with only its A input registered as if neither input were registered, and it does not time the multiplier's internal path from the pipeline register to the output register. | The projection path registers only A (`runs/ooc_tm_projection.md`). The first is pessimistic, the second is not checked. |
| 29 | Small synchronous resets are built in LUTs, which costs 1,729 logic cells in the whole design. | nextpnr allows one LSR net per tile, and the placer's legalisation hung on the netlists before the change (`runs/pnr_routing_attempts.md`). |
