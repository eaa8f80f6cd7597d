Design review
=============

The architecture plan of the track merger was reviewed before design work by
working concrete cases through it. Every fault that was shown with a case is
listed below with its fix and the test or run that covers it. Rows R1 to R12
are the findings of that review, S1 to S4 the items it suspected without a
case, and P1 to P6 further cases found on a second reading of the plan.
Q1 and Q2 come from the same kind of review of later changes: the merger's
scaled parameters, the output summaries and the spy read side in block RAM,
the carry map and netlist tidy step, and the reset threshold of synthesis.

Testbench cases are run with ``python3 scripts/run_tb.py --case NAME``. Unit
tests are under ``tests/``, and out-of-context runs are recorded in
``runs/ooc_<module>.md``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a relock, stack 4 restarts 200 us late and lane 29 ends 3 bit
       periods after the others. E is latched from the 24 lanes aligned so
       far, lane 29 is then late and dropped for every event, and the output
       starts 397 bit periods after the true last frame. Waiting for all 30
       lanes instead stops the output on a dead lane.
     - high
     - E is latched when every enabled lane is aligned or a timeout expires.
       A later lane inside the skew window moves E forward once and sets the
       latency-step flag (Specification, Input end and skew window).
     - ``tests/rtl/test_tm_input_end.py``, ``relock_right``, ``late_lane``,
       ``dead_lane``
   * - R2
     - A read of a core register during a core reset times out and leaves
       request 1 against acknowledge 0. The next write toggles the request
       back to 0, matches the stale acknowledge and is reported done, but the
       core never performs it.
     - high
     - Requests are numbered and the acknowledge returns the number. After
       a timeout the bridge answers errors until the domain's status shows
       it running, and the destination loads its request state at reset
       release.
     - ``tests/rtl/test_tm_bridge.py``, ``reg_access_reset``,
       ``reset_core``, ``reset_lane_left``, ``reset_lane_right``
   * - R3
     - Both receive FIFO pointers stand at 300 when a link drop resets the
       RGMII receive domain alone. The system side sees 1,748 stale bytes and
       executes an old table write (GEOM[5] = A) after the newer one (B).
     - high
     - Both pointers are reset together through a synchronizer, and the
       writer stays idle until both sides are out of reset. A frame that
       cannot be stored whole is dropped.
     - ``tests/rtl/test_tm_sys.py``, ``rgmii_fifo_reset``,
       ``reset_rgmii``, ``reset_system``
   * - R4
     - Slot counters released by an asynchronous synchronizer start a lane
       cycle apart from one relock to the next (about 30% and 70% with the
       left lane clock 3 ns behind), so a latest lane on the left moves the
       output by 4 bit periods.
     - medium
     - Every slot counter starts from one strobe of the right lane domain
       over phase-fixed crossings. The left PLL input route delay is
       reported from the routed design.
     - ``relock_left``, ``relock_right``
   * - R5
     - The right lane to system clock pair carries 19 spy pointers and the
       bridge return data. nextpnr keeps one worst path per clock pair and
       no minimum delay, so a bridge bit at 11 ns hides whether the Gray
       pointers meet their 8 ns bound.
     - medium
     - Every synchronizer input and crossing bus is marked in the RTL, and
       ``scripts/check_crossings.py`` checks each marked net's routed delays
       against its own bound.
     - ``tests/flow/test_check_crossings.py`` (``cdc_bound``),
       ``scripts/check_crossings.py`` on the routed full design
   * - R6
     - 96 events is not a power of two, so the Gray write pointer of a spy
       buffer changes three bits at the wrap and a sample can read 31 or
       127. A freeze in the middle of an event leaves a torn event.
     - medium
     - A freeze takes effect at the next event boundary and is acknowledged.
       The host reads the pointer only after the acknowledge.
     - ``tests/rtl/test_tm_spy.py``, ``spy_freeze``
   * - R7
     - A 32-input sorting network with indices takes about 6,876 LUTs, and a
       parallel fetch of 16 payloads out of 30 adds about 7,680, all in the
       middle of the device.
     - medium
     - The network carries keys and indices only and is pruned to the 16
       kept outputs. The framer fetches payloads from a LUT RAM per output
       lane.
     - ``tests/rtl/test_tm_sort.py``, ``runs/ooc_tm_sort.md``, first full
       placement
   * - R8
     - No edge clock crosses between the sides. The left bridge joins banks
       6 and 7 only, and the reference ball (C18) is not a PCLK pin.
     - medium
     - The LLC PLL takes a 40 MHz copy of the reference from CLKOS3 of the
       URC PLL over the primary clock network.
     - First full placement, route delay in the clock and reset plan
   * - R9
     - A host table write and a pipeline read of the same EBR address in one
       cycle return undefined data.
     - medium
     - Every event processed while a table write is in progress carries the
       table-written flag.
     - ``table_write``
   * - R10
     - A stopped lane leaves old slots behind, and one of them matches again
       once the 5-bit tag wraps.
     - medium
     - The status word of a slot carries the lane's 24-bit event number, and
       only lanes whose status shows them aligned are read.
     - ``tests/rtl/test_tm_slot_reader.py``, ``stopped_lane``
   * - R11
     - With four merger candidates per side, a stack with six candidates
       near a boundary sends two past the merger unchecked.
     - high
     - All 36 pairs are formed. Parameters are scaled once per candidate, so
       each term needs one multiplier and the eight multipliers finish in
       24 issue cycles.
     - ``tests/model/test_model_merger.py``,
       ``tests/rtl/test_tm_merger.py``, ``occupancy_full``
   * - R12
     - Yosys maps a ``*`` to a MULT18X18D without its internal registers,
       so the pipeline registers stay in the fabric.
     - medium
     - ``tm_mult18`` instantiates MULT18X18D with its input and output
       registers.
     - ``runs/ooc_tm_merger.md``, ``runs/ooc_tm_finder.md``
   * - S1
     - Six multipliers per finder may not cover the fit, the momentum and
       the fit chi-square of six candidates in time.
     - not shown
     - The finder budget was raised to 32 cycles.
     - ``runs/ooc_tm_finder.md``, ``tests/rtl/test_tm_finder.py``
   * - S2
     - Drift tracking with one sampler per pair may move the sampling point
       through live data.
     - not shown
     - Probe frames 20 taps to either side every 1,000 frames show the
       direction, and the receiver steps 8 taps away from a failing side.
       Probe frames are live data, so a failing one is lost and flagged
       (Specification, Lane receiver).
     - ``tests/rtl/test_tm_lane_rx.py`` (``edge_drift``), ``drift``
   * - S3
     - The input delay spans about 1.27 bit periods (127 steps of about
       25 ps), and its spread over process, voltage and temperature is not
       known.
     - not shown
     - None. The spread cannot be measured without hardware, and the
       simulation models use the nominal step.
     - Not coverable in simulation
   * - S4
     - CI with whole-design synthesis, a Verilator build and the planted
       faults may exceed twenty minutes.
     - not shown
     - None yet.
     - Wall time printed by ``.ci/run``
   * - P1
     - The divider phase check samples a lane clock with the core clock. The
       pattern of core edges against the lane clock repeats every 25 ns,
       two and a half lane cycles, and the two CLKDIVF phases are 5 ns
       apart, so the check sees the same pattern for both. The left timeline
       can then be two bit periods off after a relock.
     - high
     - Both lane clocks sample one Johnson counter of the core clock, whose
       pattern repeats every 50 ns, and the skip values of the two divider
       phases differ by three. The left divider is accepted only at a skip
       difference of 2, 3 or 4 against the right one (Specification,
       Divider phase check).
     - ``tests/rtl/test_tm_clocking.py`` (``test_unchecked_left_phase_fails``
       and the relock tests), ``relock_left``, ``relock_right``
   * - P2
     - A transient slip of one lane moves E forward, and E never moves back
       while locked, so every later output frame leaves 403 bit periods
       after its last input frame instead of 400.
     - high
     - E is latched again at the latest end once every ``END_ENABLE``
       lane is aligned there, and after 4,096 frames while one is not
       (Specification, Return rule).
     - ``tests/rtl/test_tm_input_end.py``, ``slip_return``
   * - P3
     - An asynchronous core reset during a reference loss can violate the
       address setup time of the EBR lookup tables and corrupt them, and
       nothing reloads them afterwards.
     - high
     - The core clock is stopped by a DCCA gate before the core reset is
       asserted or a PLL is reset, and restarted only after the reset is
       released and the clock is stable. The units use synchronous resets
       (Specification, Resets).
     - ``tests/rtl/test_tm_clocking.py``
       (``test_core_reset_with_running_clock_fails``), ``reset_core``. No
       simulation can show the setup violation itself.
   * - P4
     - The input delay (128 settings of about 25 ps) cannot take up a full
       bit period of drift, and one sampler per bit gives no direction of
       the drift.
     - medium
     - A step past either end of the taps becomes a wrap of 92 taps the
       other way, and the word selection shifts by one bit, so the frame
       end stays. Probe frames give the direction (Specification, Lane
       receiver).
     - ``tests/rtl/test_tm_lane_rx.py`` (``edge_drift``), ``drift``
   * - P5
     - A clock crossing that nobody marked passes a check that reads only
       the marks.
     - medium
     - ``scripts/check_crossings.py`` finds every path between domains in
       the routed netlist and fails on an unmarked one.
     - ``tests/flow/test_check_crossings.py`` (``cdc_unmarked``)
   * - P6
     - A1 (6 layers) and A2 (4 layers) in stack 0 are two close tracks, and
       B (5 layers) in stack 1 is a copy of A1. A1-B and A2-B are both under
       the threshold. Resolving each pair on its own lets the removed B
       remove the genuine A2.
     - high
     - Matches are resolved in rank order over all four boundaries, and a
       removed candidate removes no other. A1 and A2 survive, and B is
       removed.
     - ``tests/model/test_model_merger.py``,
       ``tests/model/test_model_event.py``, ``tests/rtl/test_tm_resolve.py``,
       ``boundary_chains``
   * - Q1
     - The core writes each frame summary at launch + 100 core cycles, since
       the merger and resolution took the 4-cycle pad, and not at launch + 96.
       The capture at frame group 38 then comes 8.3 to 23.3 ns after the
       write, depending on ``e_pos``, where the specification gives 41.7 ns
       and requires at least 16.7 ns. The spacing is below 16.7 ns for 80 of
       the 160 values of ``e_pos`` and one core cycle (8.3 ns) for ``e_pos``
       = 10 mod 20. In ``late_lane`` with lane 27 ending 14 bits after the
       latest lane, E steps from 136 to 150, and every later summary is read
       from its DP16KD 8.3 ns after it was written, which is less than the
       10 ns ``schedule`` bound of the crossing check. The committed
       ``late_lane`` case runs at 15.0 ns before its step (E = 126).
     - high
     - The output path captures the summary at frame group 39, on the same
       edge as the decision on a new E, which reads the event number and the
       latency-step flag from fabric registers. Counting frames towards a new
       E stays at group 38. Measured from the clock edges that write and
       capture, the spacing is 20.0 to 35.0 ns for every ``e_pos``, where
       group 38 gave 10.0 to 25.0 ns (the figures above count from the
       start of each cycle). The first summary after a forward step of d
       bits is still captured at the old place, less than 16.7 ns after its
       write for some E from d = 2 on (Specification, Output placement).
     - ``tests/rtl/test_tm_output.py`` (``summary_spacing`` for all 160
       values of ``e_pos``, ``summary_one_cycle_late_fails``)
   * - Q2
     - The host reads word w of spy lane k without a freeze in the cycle in
       which lane k writes word w. The DP16KD is written on the lane clock
       and read on the system clock, so the word is undefined (as in R9),
       while the interface allows only a word of the old or the new event.
     - low
     - The interface says that such a word can also be undefined
       (Concurrent requests). The freeze protocol never meets the case, so
       the RTL stays as it is.
     - Not coverable in simulation, because the DP16KD model returns the old
       word.

Status
------

A row is closed when every test and run that it names passes on the current
design. The table gives the state of each row, with the record that shows
it. Top-level cases were run in Verilator on seed 1 only.

.. list-table::
   :header-rows: 1

   * - Row
     - State
     - Record
   * - R1
     - unit test passes, ``dead_lane`` and ``relock_right`` pass,
       ``late_lane`` still loses the frame before a forward step
     - ``runs/tb_dead_lane.md``, ``runs/tb_relock_right.md``,
       ``runs/tb_late_lane.md``
   * - R2
     - closed
     - ``tests/rtl/test_tm_bridge.py``, ``runs/tb_reg_access_reset.md``,
       ``runs/tb_reset_core.md``
   * - R3
     - closed
     - ``tests/rtl/test_tm_sys.py``, ``runs/tb_rgmii_fifo_reset.md``
   * - R4
     - closed for seed 1
     - ``runs/tb_relock_left.md``, ``runs/tb_relock_right.md``
   * - R5
     - open: the check passes and fails as it should on its test designs,
       but has not yet run on a routed full design
     - ``tests/flow/test_check_crossings.py``
   * - R6
     - closed
     - ``tests/rtl/test_tm_spy.py``, ``runs/tb_spy_freeze.md``
   * - R7
     - open: the sort is now 1,737 logic cells and the whole design places,
       but routing has not finished
     - ``runs/ooc_tm_sort.md``, ``runs/pnr_placed_ab58cd2.md``
   * - R8
     - open: the LLC PLL is placed and fed from the URC PLL, but its input
       route delay has not been reported
     - ``runs/pack_clocks.md``, ``runs/pnr_placed_ab58cd2.md``
   * - R9
     - closed
     - ``runs/tb_table_write.md``
   * - R10
     - closed
     - ``runs/tb_stopped_lane.md``
   * - R11
     - closed
     - ``tests/rtl/test_tm_merger.py``, ``runs/tb_boundary_chains.md``
   * - R12
     - closed on the unit runs
     - ``runs/ooc_tm_merger.md``, ``runs/ooc_tm_finder.md``
   * - S1
     - closed: twelve multipliers per finder inside 32 cycles
     - ``runs/ooc_tm_finder.md``
   * - S2
     - open: the unit test passes, and ``drift`` loses 30 of 27,643 events
       at probe steps, which the specification allows but the case does
       not
     - ``runs/tb_drift.md``
   * - S3
     - open, not coverable in simulation
     - none
   * - S4
     - CI took 1,155 s on a clean checkout while other runs loaded the
       machine
     - ``.ci/run`` output
   * - P1
     - closed for seed 1
     - ``tests/rtl/test_tm_clocking.py``, ``runs/tb_relock_left.md``
   * - P2
     - unit test passes, ``slip_return`` not yet passed on the current
       design
     - ``tests/rtl/test_tm_input_end.py``, ``runs/tb_slip_return.md``
   * - P3
     - closed as far as simulation can show
     - ``tests/rtl/test_tm_clocking.py``, ``runs/tb_reset_core.md``
   * - P4
     - unit test passes, see S2 for the top-level case
     - ``tests/rtl/test_tm_lane_rx.py``, ``runs/tb_drift.md``
   * - P5
     - open with R5
     - ``tests/flow/test_check_crossings.py``
   * - P6
     - closed
     - ``tests/model/test_model_merger.py``, ``tests/rtl/test_tm_resolve.py``,
       ``runs/tb_boundary_chains.md``
   * - Q1
     - closed for a fixed E, open for the first frame after a forward step
       of 2 bits or more
     - ``tests/rtl/test_tm_output.py``, ``runs/ooc_tm_output.md``
   * - Q2
     - closed in the documents, not coverable in simulation
     - ``doc/interface.rst``

Left grid alignment
-------------------

This change is built with the fixes of its review, the table at the end of
this section (rows L1 to L7). The built design is described in the
specification (Timeline and fixed latency, Left-to-right offset), and
``runs/tb_left_alignment.md`` records its runs. It differs from the
proposal below in three ways.

- It searches on the equality of the two detector outputs (L1, L2).
- It takes 15 reads per step and their majority (L3).
- It steps without stopping the edge clocks, so a step takes 416 ns and
  the relock in ``relock_left`` takes 5 to 14 us longer (L4).

The text below is the proposal as it was reviewed.

The failing case is the left-to-right offset of the specification (Timeline
and fixed latency, Left-to-right offset). A left frame end is rounded on the
left bit grid, which lies D_L - ``SIDE_OFFSET`` * 2.5 ns off the reference
grid, and D_L is known only to lie in (3.33, 8.33] ns. With the latest lane
on the left, ``relock_left_offset_low`` (3.4 ns) puts every output one bit
late, and ``relock_left_offset_inner_high`` (7.4 ns) and
``relock_left_offset_high`` (8.3 ns) put every output one bit early. No
whole-bit offset is exact for more than 1.5 ns of the 5 ns window.

We propose to move the left edge clock until the left lane clock runs
5 ns behind the right one, to within the residual below, so that
``SIDE_OFFSET`` 2 is exact on every build and at every lock.

- The left PLL drives the left edge clock from CLKOS (``CLKOS_DIV`` 3)
  with ``DPHASE_SOURCE = "ENABLED"`` and ``PHASESEL`` 00. CLKOP stays the
  internal feedback, so a step of CLKOS does not move the loop.
- A grid detector compares the two lane clocks. In each lane domain one
  flop toggles on the rising edge and a second copies it on the falling
  edge, and the other domain samples both on its rising edge. The XOR of
  the two samples is high while the sampling edge lies in the first half
  of the other clock's period, so each direction changes state where the
  two lane clocks are 0 or 5 ns apart, displaced by its own launch delay.
  The flops of the detector are placed together.
- A sequencer step ``align`` runs once per lock, after the restart and
  before the first phase check. For each phase step it stops both edge
  clocks, pulses ``PHASESTEP``, restarts the clocks and reads both detector
  outputs through synchronizers, 16 equal reads in a row. It steps later
  until the right-side output changes, then counts the steps n until the
  left-side output changes (n is zero when both change on the same step),
  and steps back by (n + 1) / 2, rounded down. The launch delays of the two
  directions cancel at that point, apart from half their difference.
- The dividers keep their count while the edge clocks are stopped, so the
  lane clocks end 0 or 5 ns apart. The phase check then accepts only the
  5 ns case (skip difference 3) and redoes the divider reset for the other,
  which keeps the alignment because the edge clock period is 5 ns.
- The net step count is reported, which gives the routed D_L as 5 ns less
  the steps times 208 ps, modulo 5 ns. No change of the right-side output
  within 30 steps, or n above 12, sets an alignment fault, and the sequence
  goes on as it does today.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Phase step
     - 208 ps, one eighth of the 1.667 ns VCO period
   * - Steps per alignment
     - at most 43, about 25 to the first change, 12 across the pair and
       6 back
   * - Time per step
     - about 1.7 us with the 64-cycle settle time of the other steps
   * - Added relock time
     - at most about 75 us
   * - Residual error
     - up to 208 ps from the step size, plus half the difference of the
       two launch delays and of the two lane clock duty cycles, plus any
       left-right
       difference between the lane clock in the fabric and the edge clock
       at the IDDRX2F
   * - Resources
     - about 40 flip-flops and 60 LUTs, one more PLL output, no block RAM

The residual must stay below the 0.375 ns of the specification. The step
size takes up to 0.208 ns of it, because each of the two changes is found
only to within one step, which leaves 0.167 ns for the other terms. We
expect flops placed together to differ in launch delay by well under 0.1 ns
and the two sides to be built alike, but no run or timing model gives these
terms.

These are the points that a review should try to break.

- The coding of ``PHASESEL``, the step size, the ``PHASESTEP`` edge that
  takes effect and whether the output glitches are taken from a public
  example design, not from Lattice's ECP5 sysCLOCK PLL/DLL Design and Usage
  Guide, which we have not read. Stopping the edge clocks across each step
  guards against a glitch.
- The Trellis database has the ``DPHASE_SOURCE`` bit for several PLL tiles.
  Whether nextpnr sets it for the LL PLL has not been checked.
- The detector sees the lane clocks in the fabric and not the edge clocks
  at the pins.
- D_L can drift with temperature after lock, and nothing corrects it while
  the lanes run. A change of the detector outputs in the run state could be
  flagged.
- The relock takes longer, and the top-level cases allow 500 frames (200 us)
  for the output to return.
- The simulation model of EHXPLLL does not model dynamic phase, and its
  flops have no launch delay, so a simulation can show the procedure and
  the final grid but not the residual.

We looked at four other ways and did not take them.

- A whole-bit ``SIDE_OFFSET`` per build misses most of the window and needs
  a routed D_L that the tools do not give.
- The Johnson counter phase detector alone resolves 1.67 ns, more than four
  times the allowed error.
- A sub-bit ``SIDE_OFFSET`` with one rounding on the reference grid needs the
  same detector and a swept clock to measure D_L, and then leaves two
  figures to agree instead of one.
- A carry-chain time-to-digital converter needs calibration over process,
  voltage and temperature, and the simulation cannot model it.

.. list-table:: Review of the left grid alignment
   :header-rows: 1
   :widths: 5 38 8 30 19


   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Every step stops and restarts both edge clocks from one system
       register. Each ECLKSYNCB stops and starts on its own edges, so when
       ``STOP`` changes between a left and a right edge the two dividers
       miss a different number of edges and the lane clocks jump 5 ns
       against each other. Both detector outputs then change on the same
       step, which the sequence reads as the right-side change with n = 0.
       A testbench of the proposed sequence on the project's ECLKSYNCB and
       CLKDIVF models, with each phase step made as one stretched edge clock
       cycle (commit b0505f9, Icarus, seeds 1 to 100, not in the
       repository), saw such a jump in 98 alignments, and 89 ended more than
       0.375 ns off the 5 ns grid, by up to 2.5 ns. Seed 1 starts at
       2.77 ns, jumps on the second step and stops at 8.18 ns. That lies
       inside the accepted window of the phase check, so every left frame
       end is off by more than a bit.
     - high
     - Search on the equality of the two outputs. They are equal only in
       the band between a right-side and a left-side change, around both
       0 and 5 ns, and a 5 ns jump maps one band onto the other. The
       sequence leaves the band if it starts inside, steps until the
       outputs are equal, counts the n steps until they differ and steps
       back (n + 1) / 2. In the same testbench all 100 runs then end within
       208 ps, 98 of them with jumps. Stepping without a stop also passes
       (100 of 100), but whether a step glitches the output is not known.
     - ``test_alignment_from_every_offset`` in
       ``tests/rtl/test_tm_clocking.py``, 26 left input delays, each lock
       checked within 208 ps of 5 ns (all pass).
       ``test_unequal_launch_delays_fail`` shows the check failing. The
       proposed search was not built, so its failure was not shown, and no
       run stops the edge clocks at each step.
   * - L2
     - The search expects the right-side change first, which holds only
       when a step moves the left lane clock later. The ``PHASEDIR`` coding
       (0 delays) comes from a comment in the Trellis ``ecppll`` template
       and was not checked against Lattice documentation. With the step
       direction reversed the left-side change comes first, the next one is
       about 5 ns away and n passes 12, so every lock ends in the alignment
       fault (40 of 40 runs in the testbench of L1, clocks not stopped).
     - medium
     - The band search of L1 does not depend on the direction. With
       reversed steps it ended within 216 ps in 40 of 40 runs, with the
       clocks stopped at every step. No simulation can check the coding,
       so the sequence must work for either direction.
     - ``test_alignment_with_reversed_direction``, six delays searched with
       ``PHASEDIR`` 1 (``ALIGN_PHASEDIR``), all within 208 ps
   * - L3
     - A step that leaves a detector flop sampling within the jitter of the
       other clock's toggle gives reads that differ at random. At even odds
       16 equal reads in a row take 65,535 reads (0.52 ms) on average, and
       no limit is given. With edge jitter of up to 30 ps either way on the
       left clock, 6 of 40 runs of the L1 testbench had a single read longer
       than 8 us, the longest 173 us (21,626 system cycles).
     - medium
     - Take a fixed number of reads per step and use the majority. A split
       vote only marks a step at a change, which moves the result by at most
       one step.
     - ``test_alignment_with_jitter``, three delays with the left PLL input
       moved by up to 30 ps either way during the alignment, asserting at
       most 500 ns per step (394 ns seen). The jitter stops before the phase
       check (see the run record).
   * - L4
     - ``runs/tb_relock_left.md`` compares the output again from 155 to
       163 us after the reference returns (events 899, 1468 and 2025 at
       400 ns per event), and the cases allow 500 frames (200 us). The
       alignment adds 43 steps of 1.7 us (73 us), or 82 us at the fault
       limits of 30, 12 and 6 steps. That gives 228 to 245 us, past the
       limit of ``relock_left``, ``relock_right`` and the offset cases
       (computed, not run, because the alignment is not built). The specification gives no
       relock time, so a larger ``settle_frames`` would have nothing to be
       checked against.
     - medium
     - Give the time from the reference return to the first correct output
       in the specification and derive ``settle_frames`` from it. If a step
       needs no stop (L1), it is a ``PHASESTEP`` pulse and 16 reads, about
       0.2 us, and the alignment adds about 9 us.
     - ``relock_left``, ``relock_right`` and the six offset cases with
       ``settle_frames`` 500 (200 us, the limit of the specification), all
       pass. The device PLL lock time is not known.
   * - L5
     - The proposal has the phase check accept only skip difference 3. In
       the models the boundary between differences 3 and 4 lies exactly at
       D_L = 5.0 ns, the target of the alignment. ``tb_tm_clocking``
       (commit b0505f9, Icarus, seed 3) with a left input delay of 4.9 ns
       accepts difference 4, and with ``LEFT_ACCEPT`` = 6'b001000 it ends
       in ``phase_fault`` after 16 tries. In the device the boundary moves
       with the routed sampling delays, so some builds will land there.
     - medium
     - Keep ``LEFT_ACCEPT`` at 2, 3 and 4. The aligned D_L is then 1.67 ns
       inside the accepted window and the other divider phase 1.67 ns
       outside it.
     - ``test_alignment_from_every_offset`` with left input delays of 4.9 and
       5.1 ns, both pass with ``LEFT_ACCEPT`` 6'b011100
   * - L6
     - After the step size, 0.167 ns of the 0.375 ns is left for half the
       launch delay and duty cycle differences, the left-right difference
       between the edge clock at the IDDRX2F and the lane clock at the
       detector, and drift after lock. nextpnr gives the primary and edge
       clock networks no delay, and the speed 8 timing data of Trellis has
       no class for ECLK, CLKDIVF, DCC or PLL paths. No run on any build can
       show that the budget holds, so the claim that ``SIDE_OFFSET`` 2 is
       exact on every build cannot be checked.
     - medium
     - None in simulation. The specification must state the alignment as
       exact only up to these unmeasured terms, and the offset cases show
       the procedure, not the residual.
     - Not coverable in simulation or with the installed timing data. The
       specification states the terms and that the alignment is exact only
       up to them.
   * - L7
     - After alignment the outputs sit in the middle of the band, whose
       width is the sum of two launch delays (1.22 to 1.29 ns in the L1
       testbench, whose detector flops launch 0.60 to 0.65 ns after their
       clocks). A drift after lock changes an output only after about half
       that width (0.6 ns), while a drift of 0.17 ns added to a step error
       of 0.208 ns already passes 0.375 ns. The suggested run-state flag
       misses every drift that matters.
     - low
     - None. Drift after lock stays an open term of L6, and the flag must
       not be described as covering it.
     - Not coverable in simulation, because the models do not drift. No
       run-state flag was built.


Pipelined lane checks and region registers
------------------------------------------

This change of the architecture was reviewed on the points below, and its
findings are the rows T1 to T3 at the end of this section. T1 and T2 are
fixed: the clocking unit clears the relock flag at ``checked``, and each
side keeps its own copies of ``use_held`` and ``tag_next``. T3 stays open.

- The slot reader's lane checks run in cycles 1 to 5 after the launch,
  beside the projection, and ``start`` comes 3 cycles after the launch
  instead of 4. The projections take ``trk_valid`` only in their load cycle
  (launch + 12), and ``tm_core`` takes the tag and flags at ``checked``
  (launch + 6).
- Each side picks its lowest source lane in its own register, and each side
  takes the choice of both sides into a register of its own, so the only
  path across the device is one LUT level between two registers. The held
  tag, relatch and step are sampled in cycle 3, as before.
- The finders' outputs are registered once more in each boundary and in
  the middle (``LAT_REGION`` = 1), and the merge start follows by one cycle.
  The summary is still written in the cycle ``launch`` + 100, so the output
  and the latency at the pins are unchanged.
- The register interface counts ``DROP_COUNT`` from the drop mask present
  at the summary write, which now belongs to the event after the
  summary's, where it belonged to the second event after it before.

The slot reader testbench compares the new slot reader with the one of
commit b3bf8a5 cycle by cycle, with random levels and toggles around the
launches (``tests/rtl/test_tm_slot_reader.py``).

.. list-table:: Review of the pipelined lane checks and region registers
   :header-rows: 1
   :widths: 5 38 8 30 19


   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A reference loss and relock, as in ``relock_right``. The relock flag
       in ``tm_clocking`` is cleared by ``start`` (``core_event_start``),
       which now comes at launch + 3, and ``tm_core`` takes the flag at
       ``checked`` (launch + 6), so it always reads zero. The first event
       after a relock carries no relock flag, which the specification
       requires (Start-up and relock sequence), and ``FLAG_COUNT[1]`` never
       counts. With a monitor of the summary writes in an uncommitted copy
       of the testbench, ``relock_right`` (seed 1) flags the summaries of
       events 172, 171 and 168 on b3bf8a5 and none on 0e71133. The case passes on both, because
       the testbench leaves the relock flag unchecked for four events after
       every start.
     - high
     - ``tm_top`` connects ``core_event_start`` to ``checked``, so the flag
       is cleared in the cycle in which ``tm_core`` takes it. With that
       line changed, the monitored run flags events 172, 171 and 168 again.
       Taking ``relock`` at ``start`` in ``tm_core`` gives the same result
       but also needs the unit testbench of ``tm_core`` changed.
     - Not covered yet. The top-level check must expect the flag on the
       first summary after each relock and on no other (``relock_left``,
       ``relock_right``).
   * - T2
     - The expected tag state is not copied by side. ``use_held`` and
       ``tag_next`` are single registers that the floorplan leaves free,
       and all 30 lanes on both sides read them. In the netlist of the
       flow's synthesis commands for ``tm_slot_reader``, ``use_held``
       reaches ``lane[g].match`` through four LUT levels and ``tag_next``
       reaches ``lane[g].held_match`` through two. Paths of more than one
       LUT level therefore still cross the device, against the single level
       that this section states.
     - low
     - Each side keeps its own copy of ``use_held`` and ``tag_next`` (six
       flip-flops with ``keep`` in ``side[c]``), loaded in cycles 3 and 5
       as now, so only the inputs of the copies cross the device.
     - Not covered. Only a routed full device shows the delay, and the
       change has not been placed as a whole.
   * - T3
     - ``DROP_COUNT`` takes the drop mask present at the summary write of
       event n (launch + 100), which is the mask of the last event
       launched by launch + 94. With launches 48 cycles apart that is event
       n + 1. A backward move of E by 7 bit periods or more brings one
       launch 2 core cycles or more closer to the one before, and then the
       summaries of events n - 1, n and n + 1 count the masks of events
       n + 1, n + 2 and n + 2. The drops of event n are never counted and
       those of event n + 2 are counted twice. On b3bf8a5 the same happened
       at a forward move of one core cycle, which the change cures.
       ``FLAG_COUNT[0]`` counts event n itself at the same write.
     - low
     - ``tm_core`` carries the drop mask with the tag and flags through its
       three summary stages (90 flip-flops), so that every summary write
       counts the mask of its own event.
     - Not covered. Found by arithmetic and not run, and no top-level case
       reads ``DROP_COUNT``.
