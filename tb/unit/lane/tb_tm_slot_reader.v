`timescale 1ps/1ps
// Slot reader testbench: lane buffers filled per event, outputs compared with the model's acceptance.
module tb_tm_slot_reader;

    parameter integer EVENTS = 48;
    parameter integer CHECK_CYCLES = 12;  // launch to checked

`include "tm_budget.vh"

    reg [1023:0] stim_file;
    reg [1023:0] expect_file;
    integer events;
    integer spacing;  // core cycles from one launch to the next
    integer jitter;   // random level and toggle changes, checked against the reference only
    integer seed;
    integer late_number;  // event number changed exactly four cycles before each launch
    integer toggle_lane;  // lane whose enable is written once per launch period, -1 for none

    initial begin
        if (!$value$plusargs("stim=%s", stim_file)) stim_file = "stim.mem";
        if (!$value$plusargs("wanted=%s", expect_file)) expect_file = "wanted.mem";
        if (!$value$plusargs("events=%d", events)) events = 8;
        if (!$value$plusargs("spacing=%d", spacing)) spacing = 48;
        if (!$value$plusargs("jitter=%d", jitter)) jitter = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("late_number=%d", late_number)) late_number = 0;
        if (!$value$plusargs("toggle_lane=%d", toggle_lane)) toggle_lane = -1;
    end

    // write, aligned, in window, enabled, status word, payload words 0 to 3
    reg [167:0] stim [0:EVENTS*31-1];
    // no launch, step of E, core reset and relatch before the event, tag, drop mask
    reg [38:0]  wanted [0:EVENTS-1];

    initial begin
        $readmemh(stim_file, stim);
        $readmemh(expect_file, wanted);
    end

    // CLOCKS
    reg core_clk = 1'b0;
    reg lane_clk = 1'b0;
    always #4167 core_clk = ~core_clk;
    always #5000 lane_clk = ~lane_clk;

    reg rst = 1'b1;

    // LANE BUFFERS
    reg  [29:0]      we = 30'd0;
    reg  [6:0]       waddr = 7'd0;
    reg  [30*36-1:0] wdata = 0;
    wire [6:0]       raddr;
    wire [30*36-1:0] rdata;

    genvar g;
    generate
        for (g = 0; g < 30; g = g + 1) begin : lane
            tm_lane_buffer buffer (
                .lane_clk(lane_clk),
                .we(we[g]),
                .waddr(waddr),
                .wdata(wdata[36 * g +: 36]),
                .core_clk(core_clk),
                .raddr(raddr),
                .rdata(rdata[36 * g +: 36])
            );
        end
    endgenerate

    // DUT
    reg          launch = 1'b0;
    reg  [23:0]  event_number = 24'd0;
    reg  [29:0]  lane_enable = 30'd0;
    reg  [29:0]  lane_aligned = 30'd0;
    reg  [29:0]  lane_in_window = 30'd0;
    reg          e_latch_toggle = 1'b0;
    reg          e_step_toggle = 1'b0;
    wire         latency_step;
    wire         start;
    wire [4:0]   stack_start;
    wire [23:0]  start_event;
    wire         checks_loaded;
    wire [119:0] trk_valid;
    wire [120*32-1:0] trk_word;
    wire [4:0]   tag;
    wire         lane_dropped;
    wire [29:0]  drop_mask;

    tm_slot_reader dut (
        .clk(core_clk),
        .rst(rst),
        .launch(launch),
        .event_number(event_number),
        .raddr(raddr),
        .rdata(rdata),
        .lane_enable(lane_enable),
        .lane_aligned(lane_aligned),
        .lane_in_window(lane_in_window),
        .e_latch_toggle(e_latch_toggle),
        .e_step_toggle(e_step_toggle),
        .start(start),
        .stack_start(stack_start),
        .start_event(start_event),
        .checked(checks_loaded),
        .trk_valid(trk_valid),
        .trk_word(trk_word),
        .tag(tag),
        .lane_dropped(lane_dropped),
        .drop_mask(drop_mask),
        .latency_step(latency_step)
    );

    // REFERENCE
    wire         ref_step;
    wire         ref_start;
    wire [23:0]  ref_event;
    wire [119:0] ref_valid;
    wire [120*32-1:0] ref_word;
    wire [4:0]   ref_tag;
    wire         ref_dropped;
    wire [29:0]  ref_drop;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]   ref_raddr;  // equal to raddr
    /* verilator lint_on UNUSEDSIGNAL */

    tm_slot_reader_reference reference (
        .clk(core_clk),
        .rst(rst),
        .launch(launch),
        .event_number(event_number),
        .raddr(ref_raddr),
        .rdata(rdata),
        .lane_enable(lane_enable),
        .lane_aligned(lane_aligned),
        .lane_in_window(lane_in_window),
        .e_latch_toggle(e_latch_toggle),
        .e_step_toggle(e_step_toggle),
        .start(ref_start),
        .start_event(ref_event),
        .trk_valid(ref_valid),
        .trk_word(ref_word),
        .tag(ref_tag),
        .lane_dropped(ref_dropped),
        .drop_mask(ref_drop),
        .latency_step(ref_step)
    );

    // STIMULUS
    integer n;
    integer k;
    integer w;
    integer cycle;
    integer errors = 0;
    integer checked = 0;   // events started
    integer loaded = 0;    // events whose checks were loaded
    integer compared = 0;  // events compared with the reference
    integer gaps = 0;      // events written without a launch
    integer toggled_taken = 0;  // events that took the written lane
    integer launch_cycle = -1;
    integer core_cycles = 0;
    reg [167:0] item;
    reg [29:0]  writes;

    integer since_launch = 0;
    integer launches = 0;
    integer closest = 0;
    integer number_age = 0;
    reg [23:0] last_number = 24'd0;

    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
        since_launch <= launch ? 1 : since_launch + 1;
        last_number <= event_number;
        number_age <= event_number != last_number ? 0 : number_age + 1;
    end

    // stimulus against the timeline rules
    always @(posedge core_clk)
        if (launch) begin
            if (launches > 0 && (launches == 1 || since_launch < closest))
                closest = since_launch;
            if (launches > 0 && since_launch < spacing) begin
                $display("FAIL stimulus launch %0d only %0d cycles after the previous one", launches, since_launch);
                errors = errors + 1;
            end
            if (event_number != last_number || number_age < 3) begin
                $display("FAIL stimulus event number %0d not held for four cycles before launch %0d",
                         event_number, launches);
                errors = errors + 1;
            end
            launches = launches + 1;
        end

    // Levels and toggles change at random lane clock edges, also in the
    // cycles around a launch, where the two slot readers must still agree.
    always @(posedge lane_clk)
        if (jitter != 0) begin
            if (($random(seed) & 15) == 0)
                e_latch_toggle <= ~e_latch_toggle;
            if (($random(seed) & 15) == 0)
                e_step_toggle <= ~e_step_toggle;
            if (($random(seed) & 3) == 0)
                lane_aligned[$unsigned($random(seed)) % 30] <= $random(seed);
            if (($random(seed) & 3) == 0)
                lane_in_window[$unsigned($random(seed)) % 30] <= $random(seed);
        end

    always @(posedge core_clk)
        if (jitter != 0 && ($random(seed) & 3) == 0)
            lane_enable[$unsigned($random(seed)) % 30] <= $random(seed);

    // ENABLE WRITES AGAINST THE LAUNCH
    // The write of each period comes one cycle later every second event, so
    // that every offset from the launch meets a write in both directions.
    integer periods = 0;

    always @(posedge core_clk) begin
        if (launch)
            periods <= periods + 1;
        if (toggle_lane >= 0 && periods > 0 && since_launch == 1 + ((periods - 1) / 2) % spacing)
            lane_enable[toggle_lane] <= ~lane_enable[toggle_lane];
    end

    initial begin
        repeat (10) @(posedge core_clk);
        rst <= 1'b0;

        for (n = 0; n < events; n = n + 1) begin
            // slot writes on the lane clock, payload first and status last
            @(posedge lane_clk);
            writes = 30'd0;
            for (k = 0; k < 30; k = k + 1)
                writes[k] = stim[31 * n + k][167];
            for (w = 1; w <= 5; w = w + 1) begin
                @(posedge lane_clk);
                we <= writes;
                waddr <= {n[3:0], w == 5 ? 3'd0 : w[2:0]};
                for (k = 0; k < 30; k = k + 1) begin
                    item = stim[31 * n + k];
                    wdata[36 * k +: 36] <= w == 5 ? item[163:128] : {4'h0, item[127 - 32 * (w - 1) -: 32]};
                end
            end
            @(posedge lane_clk);
            we <= 30'd0;

            // lane levels and the next event number, well before the launch
            for (k = 0; k < 30; k = k + 1) begin
                item = stim[31 * n + k];
                lane_aligned[k] <= item[166];
                lane_in_window[k] <= item[165];
                if (k != toggle_lane)
                    lane_enable[k] <= item[164];
            end
            if (wanted[n][35])
                e_latch_toggle <= ~e_latch_toggle;
            if (wanted[n][37])
                e_step_toggle <= ~e_step_toggle;

            // The slots of an event that tm_launch leaves without a launch
            // are written, the number moves on to the next event at once, as
            // tm_launch moves it, and the launch time passes unused.
            if (wanted[n][38]) begin
                gaps = gaps + 1;
                @(posedge core_clk);
                if (late_number == 0)
                    event_number <= n + 1;
                while (core_cycles < launch_cycle + spacing)
                    @(posedge core_clk);
                launch_cycle = core_cycles;
            end else begin
                @(posedge core_clk);
                if (late_number == 0)
                    event_number <= n;

                // launch one spacing after the previous one
                while (launch_cycle >= 0 && core_cycles < launch_cycle + spacing)
                    @(posedge core_clk);
                repeat (launch_cycle < 0 ? 20 : 0) @(posedge core_clk);

                // The last rotation reads before the launch are then the only
                // reads of the new slot, so the launch comes four cycles later.
                if (late_number != 0) begin
                    event_number <= n;
                    repeat (4) @(posedge core_clk);
                end

                // a core reset that ends in the cycle before the launch
                if (wanted[n][36]) begin
                    rst <= 1'b1;
                    repeat (6) @(posedge core_clk);
                    rst <= 1'b0;
                end
                launch <= 1'b1;
                launch_cycle = core_cycles;
                @(posedge core_clk);
                launch <= 1'b0;
            end
        end

        repeat (60) @(posedge core_clk);
        $display("launch spacing %0d, closest %0d", spacing, closest);
        $display("compared %0d events with the reference%0s", compared,
                 spacing >= 16 ? "" : ", their words not");
        if (toggle_lane >= 0)
            $display("lane %0d taken in %0d of %0d events", toggle_lane, toggled_taken, loaded);
        if (checked != events || loaded != events || compared != events - gaps) begin
            $display("FAIL %0d of %0d events started, %0d loaded, %0d compared", checked, events, loaded, compared);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tm_slot_reader");
        else
            $display("FAIL tm_slot_reader errors %0d", errors);
        $finish;
    end

    // CHECKS
    integer lane_index;
    integer slot;
    reg [38:0]  want;
    reg [35:0]  status;
    reg         valid_want;
    reg [119:0] held_valid;
    reg [120*32-1:0] held_word;
    reg [4:0]   held_tag;
    reg [29:0]  held_drop;
    reg         held_dropped;
    reg         held_step;
    integer     since_start = 0;

    task hold_outputs;
        begin
            held_valid = trk_valid;
            held_tag = tag;
            held_drop = drop_mask;
            held_dropped = lane_dropped;
            held_step = latency_step;
        end
    endtask

    // start and the payload words
    always @(posedge core_clk) begin
        if (start) begin
            if (since_launch != LAT_LAUNCH) begin
                $display("FAIL event %0d started %0d cycles after the launch", checked, since_launch);
                errors = errors + 1;
            end
            for (lane_index = 0; lane_index < 30 && jitter == 0; lane_index = lane_index + 1) begin
                item = stim[31 * checked + lane_index];
                for (slot = 0; slot < 4; slot = slot + 1)
                    if (slot < item[134:132] && trk_word[32 * (4 * lane_index + slot) +: 32] !== item[127 - 32 * slot -: 32]) begin
                        $display("FAIL event %0d lane %0d slot %0d word %h", checked, lane_index, slot,
                                 trk_word[32 * (4 * lane_index + slot) +: 32]);
                        errors = errors + 1;
                    end
            end
            held_word = trk_word;
            since_start = 0;
            checked = checked + 1;
            while (checked < events && wanted[checked][38])
                checked = checked + 1;
        end else if (checked > 0) begin
            since_start = since_start + 1;
            if (since_start <= LAT_PROJ - 1 && trk_word !== held_word) begin
                $display("FAIL event %0d words changed %0d cycles after start", checked - 1, since_start);
                errors = errors + 1;
                held_word = trk_word;
            end
        end
    end

    // lane checks against the model, held until the next load
    always @(posedge core_clk) begin
        if (checks_loaded) begin
            if (since_launch != CHECK_CYCLES) begin
                $display("FAIL event %0d checks loaded %0d cycles after the launch", loaded, since_launch);
                errors = errors + 1;
            end
            want = wanted[loaded];
            if (jitter == 0 && (start_event != loaded || tag !== want[34:30] || drop_mask !== want[29:0]
                                || lane_dropped !== |want[29:0] || latency_step !== want[37])) begin
                $display("FAIL event %0d: tag %0d drop %h step %b, expected tag %0d drop %h step %b", loaded,
                         tag, drop_mask, latency_step, want[34:30], want[29:0], want[37]);
                errors = errors + 1;
            end
            for (lane_index = 0; lane_index < 30 && jitter == 0; lane_index = lane_index + 1) begin
                item = stim[31 * loaded + lane_index];
                status = item[163:128];
                // The written lane may be taken or not, but with all of its slots or none.
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    valid_want = !want[lane_index] && slot < status[6:4]
                                 && (lane_index == toggle_lane ? |trk_valid[4 * lane_index +: 4] : item[164]);
                    if (trk_valid[4 * lane_index + slot] !== valid_want) begin
                        $display("FAIL event %0d lane %0d slot %0d valid %b", loaded, lane_index, slot,
                                 trk_valid[4 * lane_index + slot]);
                        errors = errors + 1;
                    end
                end
            end
            if (toggle_lane >= 0 && |trk_valid[4 * toggle_lane +: 4])
                toggled_taken = toggled_taken + 1;
            hold_outputs;
            loaded = loaded + 1;
            while (loaded < events && wanted[loaded][38])
                loaded = loaded + 1;
        end else if (loaded > 0) begin
            // start_event follows the launch and is checked at the load only
            if (trk_valid !== held_valid || tag !== held_tag || drop_mask !== held_drop
                || lane_dropped !== held_dropped || latency_step !== held_step) begin
                $display("FAIL event %0d outputs changed %0d cycles after start", loaded - 1, since_start);
                errors = errors + 1;
                hold_outputs;
            end
        end
    end

    // REFERENCE COMPARISON
    // The reference starts one cycle after the DUT and has loaded its checks
    // by then, so every output of an event is compared when the DUT has
    // loaded its own, and the words in every cycle up to the projection load.
    // The reference stops its captures for one cycle more and needs launches
    // 16 cycles apart, so the words are not compared at closer spacings.
    reg [7:0] start_history = 8'd0;
    integer   word_cycles = 0;

    always @(posedge core_clk)
        start_history <= {start_history[6:0], start};

    always @(posedge core_clk) begin
        if (!rst && ref_start !== start_history[3 - LAT_LAUNCH]) begin
            $display("FAIL compare start %b, reference start %b", start_history[3 - LAT_LAUNCH], ref_start);
            errors = errors + 1;
        end
        if (start && spacing >= 16)
            word_cycles = LAT_PROJ;
        if (word_cycles > 0) begin
            if (trk_word !== ref_word) begin
                $display("FAIL compare event %0d words, %0d cycles before the load", compared, word_cycles - 1);
                errors = errors + 1;
            end
            word_cycles = word_cycles - 1;
        end
        if (checks_loaded) begin
            if (trk_valid !== ref_valid || tag !== ref_tag || drop_mask !== ref_drop || lane_dropped !== ref_dropped
                || latency_step !== ref_step || start_event !== ref_event) begin
                $display("FAIL compare event %0d: tag %0d drop %h step %b, reference tag %0d drop %h step %b",
                         compared, tag, drop_mask, latency_step, ref_tag, ref_drop, ref_step);
                errors = errors + 1;
            end
            compared = compared + 1;
        end
    end

    // Every stack's copy of start equals start in every cycle.
    // TM_TB_LATE_STACK_START compares one copy a cycle late, to show the check fails.
    reg [4:0] compared_start;

    always @(*) begin
        compared_start = stack_start;
`ifdef TM_TB_LATE_STACK_START
        compared_start[2] = start_history[0];
`endif
    end

    always @(posedge core_clk)
        if (core_cycles > 1 && compared_start !== {5{start}}) begin
            $display("FAIL stack start %b, start %b", compared_start, start);
            errors = errors + 1;
        end

endmodule
