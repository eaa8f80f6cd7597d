// Slot reader that takes an event's lane slots into the core and starts the event path.
module tm_slot_reader (
    input  wire             clk,
    input  wire             rst,
    input  wire             launch,
    input  wire [23:0]      event_number,    // the next launch's number, stable from four cycles before it

    output wire [6:0]       raddr,           // shared by the 30 lane buffers
    input  wire [30*36-1:0] rdata,

    input  wire [29:0]      lane_enable,
    input  wire [29:0]      lane_aligned,    // lane clock levels
    input  wire [29:0]      lane_in_window,  // right lane clock levels
    input  wire             e_latch_toggle,  // right lane clock, toggles when E is latched
    input  wire             e_step_toggle,   // right lane clock, toggles when E changes

    output wire             start,
    output wire [4:0]       stack_start,     // copies of start, one for each stack's projection
    output wire [23:0]      start_event,
    output wire             checked,         // the lane checks below are loaded
    output wire [119:0]     trk_valid,       // 24*stack + 4*layer + position
    output wire [120*32-1:0] trk_word,       // from start until the projections' load
    output reg  [4:0]       tag,
    output wire             lane_dropped,
    output wire [29:0]      drop_mask,
    output reg              latency_step     // first event launched after E changed
);

/* verilator lint_off UNUSEDPARAM */
`include "tm_budget.vh"
/* verilator lint_on UNUSEDPARAM */

    // The lane checks run in cycles 2 to CHECK_CYCLES - 1 after the launch, beside the
    // projections, which take trk_valid only in their load cycle.
    localparam integer CHECK_CYCLES = 7;
    localparam integer LOAD_AFTER_LAUNCH = LAT_LAUNCH + LAT_PROJ - 1;

    generate
        // The last payload word read before the launch reaches trk_word in cycle 2.
        if (LAT_LAUNCH < 2 || LAT_LAUNCH > 7) begin : budget_mismatch
            tm_slot_reader_needs_two_to_seven_launch_cycles check ();
        end
        if (CHECK_CYCLES > LOAD_AFTER_LAUNCH) begin : checks_late
            tm_slot_reader_checks_end_after_the_projection_load check ();
        end
    endgenerate

    // CROSSING INPUTS
    (* tm_cdc = "sync:8.0", keep *) reg [29:0] aligned_meta;
    (* tm_cdc = "sync:8.0", keep *) reg [29:0] window_meta;
    (* tm_cdc = "sync:8.0", keep *) reg        latch_meta;
    (* tm_cdc = "sync:8.0", keep *) reg        step_meta;
    reg [29:0] aligned_sync;
    reg [29:0] window_sync;
    reg        latch_sync;
    reg        latch_seen;
    reg        relatch;
    reg        step_sync;
    reg        step_seen;
    reg        stepped;

    always @(posedge clk) begin
        aligned_meta <= lane_aligned;
        aligned_sync <= aligned_meta;
        window_meta <= lane_in_window;
        window_sync <= window_meta;
        latch_meta <= e_latch_toggle;
        latch_sync <= latch_meta;
        step_meta <= e_step_toggle;
        step_sync <= step_meta;
    end

    // READ SEQUENCE
    // Payload words 1 to 4 are read in rotation before the launch, since they are written
    // at least four lane cycles before the status word. The status word is read at the launch.
    // The rotation also runs in reset, so a launch in the first cycle after a core reset
    // finds every payload word read.
    reg  [1:0] rotation;
    reg  [7:1] phase;   // one-hot, cycles 1 to 7 after the launch
    wire [7:0] steps = {phase, launch};  // launch in bit 0

    initial rotation = 2'd0;

    assign raddr = {event_number[3:0], launch ? 3'd0 : {1'b0, rotation} + 3'd1};

    always @(posedge clk) begin
        if (rst)
            phase <= 7'd0;
        else
            phase <= {phase[6:1], launch};
        rotation <= rotation + 2'd1;
    end

    // A launch whose number does not follow the one before comes after a
    // window that tm_launch left without a launch. That window may have
    // carried lane frames, so the tag is taken anew, as after a latch of E.
    reg [23:0] launch_event;
    reg        renumbered;

    always @(posedge clk)
        if (launch) begin
            launch_event <= event_number;
            renumbered <= event_number[3:0] != launch_event[3:0] + 4'd1;
        end

    assign start = phase[LAT_LAUNCH];
    assign start_event = launch_event;
    assign checked = phase[CHECK_CYCLES];

    // PAYLOAD HOLD
    // The payload registers are the tracklet outputs. A word read in cycle t
    // reaches them in cycle t + 3, through the lane's read register and the
    // delayed capture enable. The words read in cycles 1 to HOLD_CYCLES after
    // the launch are not captured, so the outputs hold from cycle 2 to
    // HOLD_CYCLES + 3, past the projections' load. One cycle fewer would do,
    // but the hold is kept at its length from before the read register, so
    // that the next launch still comes at least HOLD_CYCLES + 5 cycles after
    // this one.
    localparam integer HOLD_CYCLES = LAT_LAUNCH + LAT_PROJ - 3;

    generate
        if (HOLD_CYCLES < 3 || HOLD_CYCLES > 15) begin : hold_mismatch
            tm_slot_reader_needs_a_hold_of_3_to_15_cycles check ();
        end
    endgenerate

    reg  [3:0] hold_count;
    wire       hold = hold_count != 4'd0;

    always @(posedge clk)
        if (rst)
            hold_count <= 4'd0;
        else if (launch)
            hold_count <= HOLD_CYCLES[3:0];
        else if (hold)
            hold_count <= hold_count - 4'd1;

    // EXPECTED TAG STATE
    // use_held and stepped are sampled in cycle 3 after the launch, where
    // the checks were loaded before they were pipelined, although the
    // checks that use them now run a cycle later. A toggle arriving near a
    // launch then falls on the same event as before.
    reg        tag_held;
    reg  [4:0] tag_next;
    reg        use_held;
    reg        step_taken;

    wire [1:0]     side_found;   // a source lane on the side, or on the left side
    wire [2*5-1:0] side_first;   // its tag as each side sees it
    wire [1:0]     side_held;    // use_held and tag_next as each side sees them
    wire [2*5-1:0] side_next;

    wire       have_tag = use_held || side_found[0];
    wire [4:0] event_tag = use_held ? tag_next : side_first[4:0];

    always @(posedge clk) begin
        if (rst) begin
            tag_held <= 1'b0;
            relatch <= 1'b0;
            latch_seen <= latch_sync;
            stepped <= 1'b0;
            step_seen <= step_sync;
        end else begin
            if (step_sync != step_seen) begin
                step_seen <= step_sync;
                stepped <= 1'b1;
            end else if (phase[3]) begin
                stepped <= 1'b0;
            end
            if (latch_sync != latch_seen) begin
                latch_seen <= latch_sync;
                relatch <= 1'b1;
            end else if (phase[3]) begin
                relatch <= 1'b0;
            end
            if (phase[6] && have_tag)
                tag_held <= 1'b1;
        end

        if (phase[3]) begin
            use_held <= tag_held && !relatch && !renumbered;
            step_taken <= stepped;
        end

        if (phase[6]) begin
            tag <= have_tag ? event_tag : 5'd0;
            latency_step <= step_taken;
            if (have_tag)
                tag_next <= event_tag + 5'd1;
        end
    end

    // LANE CHECKS
    // Every lane, side and stack keeps its own copy of the strobes and of the event number,
    // so that its registers can be placed in its own region. keep stops synthesis from
    // merging the equal copies into one.
    wire [29:0]     source;
    wire [30*5-1:0] lane_tag;
    wire [2*20-1:0] side_number;  // bits 23:4 of the launched event's number
    wire [29:0]     lane_match;
    wire [30*4-1:0] lane_filled;
    wire [30*32-1:0] lane_payload;

    genvar g;
    genvar k;

    generate
        for (g = 0; g < 30; g = g + 1) begin : lane
            localparam integer SIDE = g < 15 ? 0 : 1;

            // The lane's EBR drives rdata straight from its array, about 4 ns
            // after the clock, so it is registered once here, on the lane's
            // side, before the checks and before the route to the stack.
            // keep stops Yosys from merging the register into the EBR.
            /* verilator lint_off UNUSEDSIGNAL */
            (* keep *) reg [35:0] word;  // sender flags and slot bits are not checked
            /* verilator lint_on UNUSEDSIGNAL */
            (* keep *) reg        enable_copy;
            (* keep *) reg        strobe;
            (* keep *) reg [19:0] number;      // the side's number, a cycle late
            reg                   aligned;     // aligned_sync, a cycle late
            reg                   in_window;   // window_sync, a cycle late
            reg [4:0] tag_word;
            reg [2:0] count;
            reg       tag_source;
            reg       good;        // every check but the tag
            reg       held_match;  // tag equals the held expected tag
            reg       enable;
            reg       match;
            reg       drop;
            reg [3:0] filled;      // slots below the count

            wire taken = good && (side_held[SIDE] ? held_match : side_found[SIDE] && tag_word == side_first[5 * SIDE +: 5]);

            // The levels are delayed with the read data, so they are
            // sampled in the same cycles after the launch as before.
            always @(posedge clk) begin
                word <= rdata[36 * g +: 36];
                enable_copy <= lane_enable[g];
                aligned <= aligned_sync[g];
                in_window <= window_sync[g];
                strobe <= !rst && phase[1];
                number <= side_number[20 * SIDE +: 20];
            end

            // A slot left from an earlier event must not give the expected
            // tag, so the event number is checked before the tag is taken.
            // Bits 3:0 of the number are the slot address and always match.
            // The side loads its number at the launch, and the lane's copy
            // takes it in cycle 1 and holds it from cycle 2, the strobe's.
            always @(posedge clk)
                if (strobe) begin
                    tag_word <= word[11:7];
                    count <= word[6:4];
                    tag_source <= enable_copy && aligned && word[2] && word[3]
                                  && word[16 +: 20] == number;
                end

            always @(posedge clk) begin
                if (phase[3]) begin
                    good <= tag_source && in_window && count <= 3'd4;
                    held_match <= tag_word == side_next[5 * SIDE +: 5];
                    filled <= {count > 3'd3, count > 3'd2, count > 3'd1, count > 3'd0};
                end
                if (phase[4])
                    enable <= enable_copy;
                if (phase[5])
                    match <= taken;
                if (phase[6])
                    drop <= enable && !match;
            end

            assign source[g] = tag_source;
            assign lane_tag[5 * g +: 5] = tag_word;
            assign lane_match[g] = match;
            assign lane_filled[4 * g +: 4] = filled;
            assign lane_payload[32 * g +: 32] = word[31:0];
            assign drop_mask[g] = drop;
        end
    endgenerate

    // LOWEST SOURCE LANE
    // Each side picks its lowest source lane by a tree of priority pairs in
    // cycle 3 after the launch. In cycle 4 each side takes the other side's
    // choice into a register of its own, the left side first, so the only
    // path that crosses the device is one LUT level between two registers.
    wire [1:0]     side_any;
    wire [2*5-1:0] side_tag;

    genvar c, node;
    generate
        for (c = 0; c < 2; c = c + 1) begin : side
            wire [15:0]     any_0 = {1'b0, source[15 * c +: 15]};
            wire [16*5-1:0] tag_0 = {5'd0, lane_tag[75 * c +: 75]};
            wire [7:0]      any_1;
            wire [8*5-1:0]  tag_1;
            wire [3:0]      any_2;
            wire [4*5-1:0]  tag_2;
            wire [1:0]      any_3;
            wire [2*5-1:0]  tag_3;

            for (node = 0; node < 8; node = node + 1) begin : level_1
                assign any_1[node]         = any_0[2 * node] | any_0[2 * node + 1];
                assign tag_1[5 * node +: 5] = any_0[2 * node] ? tag_0[10 * node +: 5] : tag_0[10 * node + 5 +: 5];
            end

            for (node = 0; node < 4; node = node + 1) begin : level_2
                assign any_2[node]         = any_1[2 * node] | any_1[2 * node + 1];
                assign tag_2[5 * node +: 5] = any_1[2 * node] ? tag_1[10 * node +: 5] : tag_1[10 * node + 5 +: 5];
            end

            for (node = 0; node < 2; node = node + 1) begin : level_3
                assign any_3[node]         = any_2[2 * node] | any_2[2 * node + 1];
                assign tag_3[5 * node +: 5] = any_2[2 * node] ? tag_2[10 * node +: 5] : tag_2[10 * node + 5 +: 5];
            end

            (* keep *) reg [19:0] number;
            (* keep *) reg        found;
            (* keep *) reg [4:0]  first;
            (* keep *) reg        held;    // use_held for the side's lanes
            (* keep *) reg [4:0]  next;    // tag_next for the side's lanes
            reg                   any;
            reg [4:0]             lowest;

            always @(posedge clk) begin
                if (launch)
                    number <= event_number[23:4];
                if (phase[3]) begin
                    any <= any_3[0] | any_3[1];
                    lowest <= any_3[0] ? tag_3[4:0] : tag_3[9:5];
                    held <= tag_held && !relatch && !renumbered;
                end
                if (phase[4]) begin
                    found <= side_any[0] | side_any[1];
                    first <= side_any[0] ? side_tag[4:0] : side_tag[9:5] & {5{side_any[1]}};
                end
                if (phase[6] && have_tag)
                    next <= event_tag + 5'd1;
            end

            assign side_number[20 * c +: 20] = number;
            assign side_any[c]               = any;
            assign side_tag[5 * c +: 5]      = lowest;
            assign side_found[c]             = found;
            assign side_first[5 * c +: 5]    = first;
            assign side_held[c]              = held;
            assign side_next[5 * c +: 5]     = next;
        end
    endgenerate

    // TRACKLET REGISTERS
    // The payload words and valid bits of a stack's six lanes sit with the
    // stack's projection, each stack with its own capture enables and its
    // own copy of start. The enables equal !hold with the word read two
    // cycles before, which the lanes' read registers hold.
    reg [3:0] capture_next;

    always @(posedge clk)
        capture_next <= {4{rst || !hold}}
                        & {raddr[2:0] == 3'd4, raddr[2:0] == 3'd3, raddr[2:0] == 3'd2, raddr[2:0] == 3'd1};

    genvar s;
    generate
        for (s = 0; s < 5; s = s + 1) begin : stack
            (* keep *) reg [3:0] capture;
            (* keep *) reg       start_copy;
            reg [24*32-1:0] words;
            reg [23:0]      valid;

            always @(posedge clk) begin
                capture <= capture_next;
                start_copy <= !rst && steps[LAT_LAUNCH - 1];
            end

            for (g = 0; g < 6; g = g + 1) begin : layer
                for (k = 0; k < 4; k = k + 1) begin : position
                    always @(posedge clk) begin
                        if (capture[k])
                            words[32 * (4 * g + k) +: 32] <= lane_payload[32 * (6 * s + g) +: 32];
                        if (phase[6])
                            valid[4 * g + k] <= lane_match[6 * s + g] && lane_filled[4 * (6 * s + g) + k];
                    end
                end
            end

            assign trk_word[24 * 32 * s +: 24 * 32] = words;
            assign trk_valid[24 * s +: 24] = valid;
            assign stack_start[s] = start_copy;
        end
    endgenerate

    assign lane_dropped = |drop_mask;

endmodule
