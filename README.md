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
| `make pnr SEED=3` | synthesis, placement and routing of the whole device on one seed (router1, about two hours), the bitstream, and a run record in `runs/` |
| `python3 scripts/congestion.py --prefix DIR/heat_ --placed DIR/placed1.json` | overuse summary of a run routed with `scripts/flow.py pnr --router router2` |
| `make release` | synthesis and four seeds side by side, each with its run record |
| `make tables` | regenerates `rtl/tables/` from the model |
| `make efficiency` | the model's merging and sort figures over 100,000 generated events |
| `make coverage` | line coverage of the RTL over the 21 short top-level cases, against the 90% target |
| `make netlist-smoke` | the smoke case on the synthesized netlist, in Verilator |
| `python3 scripts/run_tb.py --case NAME` | one top-level testbench case in Verilator (`--sim icarus` for the four-state run) |

`.ci/run` installs what is missing and runs `make test`. Flow stages are
cached under `build/` by the content of their inputs, so a stage runs again
only when what it reads has changed. `build/` is never committed.

## Status

The figures below name the commit or run that made them. The 21 short
top-level cases were last run on commit 07be3df, with the same figures as
on b95c94d, and the drift case on 508fb5a (`runs/tb_regression.md`).
c1424b2 changed only the output path's track index select after that, and
its unit tests and five top-level cases passed on it. The coverage was last run
on 1b3b210, whose RTL equals that of c1424b2, with all 21 cases passing
(`runs/tb_coverage.md`). The packed sizes and the
routing attempts are those of `runs/pnr_routing_attempts.md`. The routed
records are `runs/pnr_seed3.md` (run AJ: the placement of `make pnr
SEED=3 THREADS=4` at 1b3b210 routed by router1 with timing weights, as the
flow does since 5bb0453), `runs/pnr_seed2.md` (run AF) and
`runs/pnr_seed7.md` (run AH), all on the design RTL of c1424b2. Since then
the slot reader's tag selection (ed730b0) and the configuration write port
(07be3df) have changed the RTL; HEAD has not been placed and routed as a
whole.

### Met

- Pin list: every one of the 51 top-level ports has exactly one ball and an
  I/O standard that agree with the port table of `doc/interface.rst` and the
  Trellis database, on the frozen bank plan (`scripts/check_pins.py`, run in
  CI).
- Bit-exact event path: the Python model and the RTL units agree on every
  compared item (projection, finder, merger, resolution, sort and the core
  path, 2,000 to 4,000 model items each, `tests/rtl/`). Since 47009a4 the
  same unit tests also run on the synthesized netlists of the sort, merger,
  resolution, spy buffers and projection in CI
  (`tests/rtl/test_netlist_units.py`).
- Top-level testbench against the model at the pins, in Verilator: all 21
  short cases pass on commit ed730b0 and the 11 ms drift case on 508fb5a,
  every output word and header compared with the model, every frame placed
  at E + 400, and every frame summary read at least two core cycles after
  its write (`runs/tb_regression.md`, seed 1 only). The short four-state
  run in Icarus shows no unknown output after reset on b95c94d.
- Line coverage: the 21 short top-level cases cover 2,503 of 2,666 RTL
  lines (93.9%, target 90%) on commit 1b3b210 (`runs/tb_coverage.md`).
- The whole device synthesizes, packs, places and routes on the frozen
  pin list with the floorplan of `flow/floorplan.py`, with no allow-fail or
  allow-unconstrained option: 58,868 logic cells (70%), 52,982 FFs (63%),
  155 EBRs (75%) and 132 multipliers (85%), routed by router1 on seeds 3,
  2 and 7 in 88 to 126 minutes, and the bitstreams pack with ecppack. On
  seed 3 with timing weights (run AJ) the left lane clock meets 100 MHz
  (103.2) and the RGMII receive clock 125 MHz (175.9). Hold passes on
  seed 7 (run AH).
- Netlist smoke test: the smoke case passes on the synthesized and tidied
  netlist of 4f9a914 in Verilator (`runs/tb_netlist_smoke.md`, run 4).
- CI: 515 passed, 0 failed in 316 s on a clean checkout of 7a66281. It
  covers lint of all RTL, the model tests, the pin check, the unit
  testbenches and their netlist runs, the top-level smoke case and its
  loopback checks, the crossing check and the hold check on their test
  designs, the carry map proof, the floorplan names, the flow's routing
  settings and hard-block site assignment, the congestion summary, the run
  record's clock targets and path excerpts, the netlist cell models, the
  planted faults and the synthesis with packing of the whole design, which
  must hold the 132 planned multipliers.

### Open

See the known issues below. In short: the full device routes, but
the core, right lane and system clocks miss (93.1, 98.3 and 107.7 MHz
against 120, 100 and 125 on seed 3, run AJ), the crossing check fails on
150 unmarked crossing bits and 16 marked ones over their bound, hold
fails on registers clocked over fabric routing (two on seed 3, one on
seed 2), and the model misses five of its six merging and sort targets.

## Known issues

Each entry is a missed target, a failing test or check, or a part that is
not built, with its reason.

| # | Issue | Reason and state |
|---|---|---|
| 1 | On the routed device the core reaches 93.1 MHz (target 120), the right lane clock 98.3 (100) and the system clock 107.7 (125); the left lane clock meets 100 at 103.2 and the RGMII receive clock 125 at 175.9 (run AJ, seed 3, router1 with timing weights, `runs/pnr_seed3.md`). Without timing weights seeds 2 and 7 give 76.3 and 68.1 MHz for the core (runs AF and AH). | router2 stalls at 15,000 to 16,500 overused wires on every seed and variant tried (runs T to AD of `runs/pnr_routing_attempts.md`), and router1 finishes in 88 to 126 minutes. The worst core path on every run is the slot reader's choice of the lowest source lane's tag, about ten LUT levels spread across the device. ed730b0 keeps that choice on each side and 07be3df shortens the configuration nets, neither yet placed and routed. Next is a timing-driven run of HEAD and the paths it reports. |
| 2 | Hold fails on the routed device: two violations on seed 3 with timing weights (run AJ, worst -0.233 ns), one on seed 2, none on seed 7, each on a register clocked over fabric routing from a PLL output or the reference input (the core enable synchronizer and the reference monitor toggle). | `scripts/check_hold.py` on the SDF of runs AJ, AF and AH. It has no common-path credit (issue 17), which makes exactly this case pessimistic, so the violations may not be real; not yet resolved either way. The other endpoints of the core clock pass, and the lane, system and RGMII clocks have a worst slack of 0.359 ns. |
| 3 | Seeds 3, 2 and 7 are routed and recorded (runs AJ, AF and AH); the release needs four seeds reported (3, 1, 2 and 7), with every clock and hold met on the committed seed and on at least one other. | Seed 1 has not been routed with router1, and only seed 3 with timing weights. router2 stalled on seeds 1, 2, 3 and 4 (runs W, X, Z and AA). |
| 4 | The crossing check fails on the routed device, 169 failures on seed 3 with timing weights and 174 on the other runs: the side offset from the right lane clock into the left lane receivers carries no crossing mark (150 bits), 16 to 21 marked output path bits exceed their 10 ns schedule bound (10.07 to 10.40 ns in run AJ), and the marks on `waiting`, `summary_ok` and `right_skip_held` are not in the routed netlist. | `scripts/check_crossings.py` on runs AJ, AF and AH (881 marked crossing bits). The gearing reset into the I/O registers (35 bits) is accepted by name, as the specification's crossing section states, since it changes only while the edge clocks are stopped. `SIDE_OFFSET` is a host register of the right side that the left lanes use without a synchronizer, so it needs a mark and a rule that it is written only while the left lanes are held; the output path's bits need a shorter route or a longer schedule; `summary_ok` is known issue 22. |
| 5 | Merging efficiency 96.55% (target at least 99.0%), chains of two with one survivor 95.48% (99.0%), wrong merges of close pairs 1.61% (at most 1.0%), particles losing every candidate 0.73% (0.1%), sort against truth 97.21% (99.5%); only the exact sort meets its target (`runs/model_efficiency.md`, model commit 69d1975). | The finder mixes tracklets of close tracks, because members are chosen by the closest extrapolated position, whose error in the outer layers exceeds the spacing of close tracks. A study of seven alternative rules (`runs/model_finder_study.md`) reached at best 97.78% with a combined rule, and a finder that never mixes would still miss the close-pair target, which then needs a change in the merger too. Two attempts so far; the targets stay as set. |
| 6 | The drift case cannot tell from the pins which lane lost a frame when dropping either lane gives the same tracks. | The header flag does not name the lane, so a loss on another lane than the drifting one passes where its tracks are the same (`runs/tb_drift.md`). |
| 7 | Every top-level case was run on seed 1 only, so each relock case saw three divider phases. | Time. The release needs several seeds. |
| 8 | Logic exceeds the requirements estimate in some units: lane receiver 491 logic cells per lane out of context (530 with the reset threshold of 9716e2b) against 220, finder 3,551 against 3,000, spy buffers 1,917 against 1,500, Ethernet and register bus 3,694 against 3,000. The whole design needs 155 EBRs against the estimate's 126. | Each unit was cut with rewrites whose outputs match the previous RTL in every cycle (the latest sections of the `runs/ooc_*.md` records). The lane receiver's remaining excess is the alignment control that every lane carries; one engine per side would have to align several lanes at once to stay inside the 2,500-frame timeout, and that moves a unit boundary, so it needs a review of the plan first. The merger's scaled parameters (32 EBRs) and the output path's frame summaries (3) moved from LUT RAM into block RAM. |
| 9 | Out-of-context misses: `tm_core` 122.6 MHz against the 160 MHz aim (not run again since its units changed), `tm_resolve` 149.4 to 159.4 MHz against 160, `tm_spy` 156.8 MHz on one seed against 166, and the lane side of `tm_output` 108.7 to 115.3 MHz against 133 (c1424b2). | Recorded in `runs/ooc_<module>.md`. The resolution's path is the 24-step iteration behind the fixed link interface. The output path was below 133 MHz before its reduction too; since the summary capture moved to frame group 39 its worst path runs from `lead_groups` into the registers that take a new E. `tm_sort` now passes 160 MHz on all three seeds. These runs predate the reset threshold of 9716e2b except the lane receiver's (154.7 MHz, seed 1). |
| 10 | The latency budget has no pad left (merger and resolution 38 cycles against 34 planned). | The longest chain of duplicates needs 24 fixed-point steps. The quality field of the second release must find its cycles elsewhere. |
| 11 | The netlist smoke test covers only the smoke case on seed 1, in two-state Verilator, before placement and without delays, and the MULT18X18D and DP16KD models it needs are the project's own. | `make netlist-smoke` passes on the netlist of 4f9a914 (`runs/tb_netlist_smoke.md`). The unit netlist tests in CI add the sort, merger, resolution, spy buffers and projection, in two-state Verilator as well. A netlist build takes about 19 minutes, so the whole-design netlist case is not in CI. |
| 12 | The full-length Verilator runs of the release are not built. Line coverage is measured but excludes `drift` and the register paths no case drives. | `make coverage` gives 93.9% of the RTL's lines over the 21 short cases on commit 1b3b210, above the 90% target, with the core registers (74.4%), MDIO (33.3%), the lane-side register blocks, the system engine (89.2%) and the merger's elaboration-time function below 90% (`runs/tb_coverage.md`). |
| 13 | The left-to-right timeline offset of a real build (`SIDE_OFFSET`) is not derived from the routed delay of the LLC PLL input. | The routed input net of the LLC PLL is on the global network (`runs/pnr_seed3.md` lists its wires), and nextpnr reports no delay for a global net, so the simulation uses the models' 5 ns. |
| 14 | A backward move of E (the return rule) drops one output frame instead of sending the frame it cuts short. | The specification allows it, and the frame is flagged. |
| 15 | The expected tag can be taken from a stale slot of an aligned lane with a good CRC. | Rule of the specification, seen by reasoning and not tested. |
| 16 | RGMII pad timing assumes the PHY adds the 2 ns clock delays in both directions. | A board setting to be confirmed; no timing budget of the RGMII interface is written yet. |
| 17 | The hold check has no common-path credit and does not tell clock edges apart, and nextpnr's SDF gives every arc of the primary clock network zero delay. | The first two make the check pessimistic: on a small test design with the clocking unit, a synchronizer clocked over fabric routing from a PLL output fails by 0.089 ns, and passes by about 0.36 ns with the shared route counted once. The third means skew on the global network is not in the figure. |
| 18 | The probe move timing of the lane receiver for word selections 0, 1, 6 and 7, which occur only after a wrap, has no directed test. | The unit and drift runs reach those selections only through wraps, and none was checked for them. |
| 19 | The merger's block RAMs, the sort's compare chains and multiplexer LUTs and the projection's multipliers are instantiated under `ifdef SYNTHESIS`, and every RTL simulation runs their behavioural branch. | The instantiated branch is checked by the netlist unit tests in CI and the whole-design netlist smoke case, both two-state. The cycle-exact comparisons of each rewrite against the previous RTL ran outside the repository and are described in the run records. |
| 20 | The lane aligner recovers from an invalid mode code (5 to 7) without clearing the frame's word position, so a frame running at that moment could write stray words until its end or a lane reset. | The state cannot be reached from reset, and clearing the position there costs 8 logic cells per lane; found by reasoning, not tested. |
| 21 | A merger start while its operand select is still on the differences (a restart at count 5 or later, or a start in the cycle of `done`) squares a difference in slot 0 instead of scaling candidate 0. | The behaviour predates the reduction and was kept exactly. `tm_core` starts a merger once per event, at least 48 cycles apart, so the design never does it. |
| 22 | The output path's frame summaries cross from the core clock to the lane clock inside a DP16KD, where the crossing check has no path to time. | `scripts/check_crossings.py` on the routed out-of-context netlist of `tm_output` reports the `summary_ok` mark missing, before the change and after it (`runs/ooc_tm_output.md`). The write-to-read schedule is the crossing's bound, as for the payload words. |
| 23 | nextpnr times a MULT18X18D with only its A input registered as if neither input were registered, and it does not time the multiplier's internal path from the pipeline register to the output register. | The projection path registers only A (`runs/ooc_tm_projection.md`). The first is pessimistic, the second is not checked. |
| 24 | Small synchronous resets are built in LUTs, which costs 1,729 logic cells in the whole design. | nextpnr allows one LSR net per tile, so the 1,265 reset groups of fewer than eight flip-flops each needed whole tiles. The placer's legalisation hung on the two netlists before the change and finished at once after it (`runs/pnr_routing_attempts.md`). |
| 25 | The first output frame after E moves later by two bits or more can capture its summary less than two core cycles (16.7 ns) after the core writes it, and from a step of eight bits on at or before the write. The latency-step flag is then missed and the new E is taken by the three-frame rule. | The output path captures the summary at frame group 39, on the edge that also takes a new E, with the event number and the latency-step flag in fabric registers (review Q1). While E holds, the spacing is 20.0 to 35.0 ns for every `e_pos` (`tests/rtl/test_tm_output.py`, all 160 values, where group 38 gave 10.0 to 25.0 ns). The first frame after a forward step is still captured at the old place while the core already launches at the new E. The top-level summary spacing monitor (`tb/top/tb_summary_spacing.v`, in every RTL case) failed `late_lane` and `relock_right` on the RTL of 56d4415 and passes all 21 short cases since the change, with a smallest spacing of 21.7 ns (seed 1). |
