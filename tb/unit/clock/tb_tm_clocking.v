`timescale 1ps/1ps

module tb_tm_clocking;

    parameter [5:0]   LEFT_ACCEPT   = 6'b011100;
    parameter integer LEFT_DELAY_PS = 3500;
    parameter integer RELOCKS       = 8;
    parameter integer CORE_LOAD     = 30;
    parameter integer LEFT_LOAD     = 32;
    parameter integer NO_GATE       = 0;     // keep the core gate open, for the failing check
    parameter integer LAUNCH_RIGHT_PS = 600; // grid detector flops
    parameter integer LAUNCH_LEFT_PS  = 600;
    parameter integer REVERSE       = 0;     // search with PHASEDIR 1, as if its coding were reversed
    parameter integer JITTER_PS     = 0;     // left PLL input wander, either way
    parameter integer GRID_LIMIT_PS = 208;   // allowed left edge error against 5 ns
    parameter integer REF_GOOD      = 2;     // monitor windows, 2.05 us each

`include "tb/unit/clock/tb_tm_clocking_harness.vh"

    // These two are set here rather than in the harness, so that tb_gear_rst
    // keeps the defaults of tm_clocking.
    defparam dut.LEFT_ACCEPT = LEFT_ACCEPT;
    defparam dut.ALIGN_PHASEDIR = REVERSE != 0;

    // CORE AND LEFT TIMELINES
    wire        core_running, left_running;
    wire [5:0]  core_slot, left_slot;
    wire [23:0] core_count, left_count;
    wire        core_resync, left_resync;
    wire        core_unused_strobe, left_unused_strobe;

    tm_timeline #(.PERIOD(48), .LOAD_SLOT(CORE_LOAD)) core_timeline (
        .clk (core_clk), .rst (core_rst), .strobe_in (core_strobe), .event_in (core_event),
        .running (core_running), .slot_count (core_slot), .event_count (core_count),
        .strobe_out (core_unused_strobe), .resync (core_resync)
    );

    tm_timeline #(.PERIOD(40), .LOAD_SLOT(LEFT_LOAD)) left_timeline (
        .clk (left_clk), .rst (left_rst), .strobe_in (left_strobe), .event_in (left_event),
        .running (left_running), .slot_count (left_slot), .event_count (left_count),
        .strobe_out (left_unused_strobe), .resync (left_resync)
    );

    // A defparam two levels down does not build in Verilator, so runs there
    // keep the detector defaults.
`ifndef VERILATOR
    defparam dut.grid.LAUNCH_RIGHT_PS = LAUNCH_RIGHT_PS;
    defparam dut.grid.LAUNCH_LEFT_PS = LAUNCH_LEFT_PS;
`endif

    // The model clears its own delay at time zero, so this waits 1 ps.
    initial #1 dut.left_pll.input_delay_ps = LEFT_DELAY_PS;

    // Jitter stops once the alignment is done. Aligned, the left lane clock
    // samples the Johnson counter exactly on core edges in the models, where
    // any jitter makes the phase check unstable.
    reg jitter_on;

    initial jitter_on = 1'b1;

    always @(posedge sys_clk)
        if (dut.state == 4'd6)
            jitter_on <= 1'b0;
        else if (dut.state == 4'd15)
            jitter_on <= 1'b1;

    // The model takes the input delay at every realignment of its outputs
    // (200 ns), so a new draw each 100 ns moves the left clocks by up to
    // JITTER_PS either way.
    integer jitter_state;

    initial begin
        jitter_state = 5;
        if (JITTER_PS != 0) begin
            #2;
            forever begin
                #100000;
                dut.left_pll.input_delay_ps = LEFT_DELAY_PS
                    + (jitter_on ? $dist_uniform(jitter_state, -JITTER_PS, JITTER_PS) : 0);
            end
        end
    end


    // TIMELINE ORIGINS
    realtime right_zero, right_edge, core_zero, left_zero, left_edge, core_edge;
    reg [23:0] right_zero_event;
    realtime core_offset, left_offset, left_phase;
    integer    event_errors;

    initial begin
        right_zero = 0; right_edge = 0; core_zero = 0; left_zero = 0; left_edge = 0; core_edge = 0;
        core_offset = -1; left_offset = -1; left_phase = -1; event_errors = 0;
        right_zero_event = 24'd0;
    end

    always @(posedge right_clk) begin
        right_edge = $realtime;
        if (right_running && right_slot == 6'd39) begin
            right_zero = $realtime + 10000;
            right_zero_event = right_count + 24'd1;
        end
    end

    always @(posedge core_clk) begin
        core_edge = $realtime;
        if (core_running && core_slot == 6'd0 && right_zero > 0) begin
            core_zero = $realtime;
            core_offset = $realtime - right_zero;
            if (core_count != right_zero_event)
                event_errors = event_errors + 1;
        end
    end

    always @(posedge left_clk) begin
        left_edge = $realtime;
        left_phase = $realtime - right_edge;
        if (left_running && left_slot == 6'd0 && right_zero > 0) begin
            left_zero = $realtime;
            left_offset = $realtime - right_zero;
            if (left_count != right_zero_event)
                event_errors = event_errors + 1;
        end
    end

    // CORE-ONLY VIEW OF THE LEFT CLOCK
    // Positions of the last five left edges after the previous core edge.
    // A check against the core clock alone sees only this set.
    integer positions [0:4];
    integer position_next;
    integer signature;

    initial begin
        position_next = 0;
        for (signature = 0; signature < 5; signature = signature + 1)
            positions[signature] = 0;
    end

    always @(posedge left_clk) begin
        positions[position_next] = ($realtime - core_edge + 50) / 100;
        position_next = (position_next + 1) % 5;
    end

    function integer set_signature;
        input integer unused_arg;
        integer index;
        begin
            set_signature = 0;
            for (index = 0; index < 5; index = index + 1)
                set_signature = set_signature + positions[index] * positions[index];
        end
    endfunction

    // MEASUREMENT OUTCOMES
    integer accepted;
    integer rejected;
    integer accepted_signature;
    integer rejected_signature;
    integer signature_errors;
    reg [3:0] state_last;

    initial begin
        accepted = 0; rejected = 0; signature_errors = 0;
        accepted_signature = -1; rejected_signature = -1;
        state_last = 4'd0;
    end

    always @(posedge sys_clk) begin
        if (state_last == 4'd6 && dut.state != 4'd6 && dut.state != 4'd14) begin
            if (dut.state == 4'd7) begin
                accepted = accepted + 1;
                if (accepted_signature < 0)
                    accepted_signature = set_signature(0);
            end else begin
                rejected = rejected + 1;
                if (rejected_signature < 0)
                    rejected_signature = set_signature(0);
            end
            $display("measure at %0t: right skip %0d left skip %0d %0s, core-only signature %0d",
                     $time, dut.right_skip_held, dut.left_skip_held,
                     dut.state == 4'd7 ? "accepted" : "rejected", set_signature(0));
        end
        if (state_last != dut.state && $test$plusargs("trace"))
            $display("%0t state %0d", $time, dut.state);
        state_last <= dut.state;
    end

    // GATING RULES
    // The core reset may rise only while the core clock is stopped, the PLLs
    // may be reset only while the edge clocks are stopped, and no clock of
    // the design may carry a pulse shorter than its half period.
    realtime core_edge_any, right_eclk_edge, left_eclk_edge;
    realtime core_high_start, right_high_start, left_high_start;
    integer  rule_errors;
    integer  core_resets_seen;

    initial begin
        core_edge_any = 0; right_eclk_edge = 0; left_eclk_edge = 0;
        core_high_start = 0; right_high_start = 0; left_high_start = 0;
        rule_errors = 0;
        core_resets_seen = 0;
    end

    initial
        if (NO_GATE != 0) begin
            #1;
            force dut.core_enable = 1'b1;
        end

    always @(core_clk) begin
        if (!core_clk && core_high_start > 0 && $realtime - core_high_start < 4000) begin
            $display("FAIL core clock pulse of %0.0f ps at %0t", $realtime - core_high_start, $time);
            rule_errors = rule_errors + 1;
        end
        if (core_clk)
            core_high_start = $realtime;
        core_edge_any = $realtime;
    end

    always @(right_clk) begin
        if (!right_clk && right_high_start > 0 && $realtime - right_high_start < 4900) begin
            $display("FAIL right lane clock pulse of %0.0f ps at %0t", $realtime - right_high_start, $time);
            rule_errors = rule_errors + 1;
        end
        if (right_clk)
            right_high_start = $realtime;
    end

    // A phase step earlier shortens one left edge clock cycle by 208 ps.
    always @(left_clk) begin
        if (!left_clk && left_high_start > 0 && $realtime - left_high_start < 4700) begin
            $display("FAIL left lane clock pulse of %0.0f ps at %0t", $realtime - left_high_start, $time);
            rule_errors = rule_errors + 1;
        end
        if (left_clk)
            left_high_start = $realtime;
    end

    always @(right_eclk) right_eclk_edge = $realtime;
    always @(left_eclk) left_eclk_edge = $realtime;

    always @(posedge core_rst)
        if ($realtime > 100000) begin
            core_resets_seen = core_resets_seen + 1;
            if ($realtime - core_edge_any < 50000) begin
                $display("FAIL core reset rose %0.0f ps after a core clock edge", $realtime - core_edge_any);
                rule_errors = rule_errors + 1;
            end
        end

    always @(posedge dut.ref_pll_reset or posedge dut.left_pll_reset)
        if ($realtime > 100000 && ($realtime - right_eclk_edge < 50000 || $realtime - left_eclk_edge < 50000)) begin
            $display("FAIL a PLL was reset while an edge clock ran, at %0t", $time);
            rule_errors = rule_errors + 1;
        end

    // REFERENCE QUALIFICATION
    // The reference PLL may leave reset only after a good window since the
    // monitor's restart, and the divider restart may start only with
    // ref_good. A bad window clears both flags and raises ref_lost on the
    // same edge, which the sequencer answers a cycle later.
    reg     ref_pll_reset_last;
    integer qualify_errors;

    initial begin
        ref_pll_reset_last = 1'b1;
        qualify_errors = 0;
    end

    always @(posedge sys_clk) begin
        if (ref_pll_reset_last && !dut.ref_pll_reset && !dut.ref_back && !dut.ref_lost) begin
            $display("FAIL reference PLL released at %0t before a good window", $time);
            qualify_errors = qualify_errors + 1;
        end
        if (state_last == 4'd2 && dut.state == 4'd3 && !dut.ref_good && !dut.ref_lost) begin
            $display("FAIL divider restart at %0t before ref_good", $time);
            qualify_errors = qualify_errors + 1;
        end
        ref_pll_reset_last <= dut.ref_pll_reset;
    end

    // ALIGNMENT TIME
    // Every step takes a fixed number of reads, so no step may take longer
    // than 500 ns, jitter or not.
    realtime align_start, align_time, step_time, step_time_max;
    integer  align_pulses, align_pulses_max;
    integer  align_faults;

    initial begin
        align_start = 0; align_time = 0; step_time = 0; step_time_max = 0;
        align_pulses = 0; align_pulses_max = 0; align_faults = 0;
    end

    always @(negedge dut.phase_step)
        if (dut.state == 4'd15)
            align_pulses = align_pulses + 1;

    always @(posedge sys_clk) begin
        if (state_last != 4'd15 && dut.state == 4'd15) begin
            align_start = $realtime;
            align_pulses = 0;
        end
        if (state_last == 4'd15 && dut.state != 4'd15) begin
            align_time = $realtime - align_start;
            step_time = align_time / (align_pulses + 1);
            if (step_time > step_time_max)
                step_time_max = step_time;
            if (align_pulses > align_pulses_max)
                align_pulses_max = align_pulses;
            if (dut.align_fault)
                align_faults = align_faults + 1;
            $display("align at %0t: %0d steps, net %0d, %0.0f ns, fault %b",
                     $time, align_pulses, dut.align_steps, align_time / 1000, dut.align_fault);
        end
    end

    // RELOCKS
    realtime first_core_offset, first_left_offset, first_left_phase;
    realtime grid_error, grid_error_max;
    integer  grid_errors;
    integer  lock_errors;
    integer  relock_index;
    integer  errors;

    task wait_running;
        begin
            wait (right_running && core_running && left_running);
            #4000000;
        end
    endtask

    function realtime magnitude;
        input realtime value;
        magnitude = value < 0 ? -value : value;
    endfunction

    initial begin
        lock_errors = 0;
        grid_errors = 0;
        grid_error_max = 0;
        errors = 0;
        first_core_offset = -1; first_left_offset = -1; first_left_phase = -1;
        for (relock_index = 0; relock_index <= RELOCKS; relock_index = relock_index + 1) begin
            wait_running;
            $display("lock %0d: core offset %0.0f ps, left offset %0.0f ps, left edge after right edge %0.0f ps, tries %0d",
                     relock_index, core_offset, left_offset, left_phase, phase_tries);
            grid_error = magnitude(left_offset - 5000);
            if (magnitude(left_phase - 5000) > grid_error)
                grid_error = magnitude(left_phase - 5000);
            if (grid_error > grid_error_max)
                grid_error_max = grid_error;
            if (grid_error > GRID_LIMIT_PS + JITTER_PS)
                grid_errors = grid_errors + 1;
            // Each lock aligns afresh, so the left relation may move by the
            // grid error either way.
            if (relock_index == 0) begin
                first_core_offset = core_offset;
                first_left_offset = left_offset;
                first_left_phase = left_phase;
            end else if (core_offset != first_core_offset
                         || magnitude(left_offset - first_left_offset) > 2 * (GRID_LIMIT_PS + JITTER_PS)
                         || magnitude(left_phase - first_left_phase) > 2 * (GRID_LIMIT_PS + JITTER_PS)) begin
                lock_errors = lock_errors + 1;
            end
            if (relock_index < RELOCKS) begin
                ref_on = 1'b0;
                #20000000;
                ref_on = 1'b1;
                wait (!right_running);
            end
        end

        // CHECKS
        $display("left grid error up to %0.0f ps, alignment up to %0d steps and %0.0f ns per step",
                 grid_error_max, align_pulses_max, step_time_max / 1000);
        if (grid_errors != 0) begin
            $display("FAIL left lane clock more than %0d ps off 5 ns after %0d locks", GRID_LIMIT_PS + JITTER_PS,
                     grid_errors);
            errors = errors + 1;
        end
        if (align_faults != 0) begin
            $display("FAIL alignment fault in %0d locks", align_faults);
            errors = errors + 1;
        end
        if (step_time_max > 500000) begin
            $display("FAIL an alignment took %0.0f ns per step", step_time_max / 1000);
            errors = errors + 1;
        end
        if (lock_errors != 0) begin
            $display("FAIL timeline relation changed after %0d relocks", lock_errors);
            errors = errors + 1;
        end
        if (event_errors != 0) begin
            $display("FAIL %0d event numbers differ from the right timeline", event_errors);
            errors = errors + 1;
        end
        if (rejected == 0) begin
            $display("FAIL no divider phase was rejected, so the check was not exercised");
            errors = errors + 1;
        end
        // The signature rounds edge positions to 100 ps, which jitter changes.
        if (accepted_signature != rejected_signature && JITTER_PS == 0) begin
            $display("FAIL core-only signatures differ: accepted %0d rejected %0d", accepted_signature, rejected_signature);
            errors = errors + 1;
        end
        if (!(core_offset > 0 && core_offset < 8334)) begin
            $display("FAIL core slot 0 is %0.0f ps from right slot 0", core_offset);
            errors = errors + 1;
        end
        if (!(left_offset > 0 && left_offset < 10000)) begin
            $display("FAIL left slot 0 is %0.0f ps from right slot 0", left_offset);
            errors = errors + 1;
        end
        if (phase_fault) begin
            $display("FAIL phase fault");
            errors = errors + 1;
        end
        if (qualify_errors != 0) begin
            $display("FAIL %0d steps taken before the reference was qualified", qualify_errors);
            errors = errors + 1;
        end
        if (rule_errors != 0 || core_resets_seen < RELOCKS) begin
            $display("FAIL %0d gating rule violations over %0d core resets", rule_errors, core_resets_seen);
            errors = errors + 1;
        end
        $display("accepted %0d rejected %0d", accepted, rejected);
        if (errors == 0)
            $display("PASS tm_clocking");
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
