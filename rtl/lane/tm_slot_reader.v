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
    localparam integer CHECK_CYCLES = 12;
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
    reg  [12:1] phase;   // one-hot, cycles 1 to 12 after the launch
    wire [12:0] steps = {phase, launch};  // launch in bit 0

    initial rotation = 2'd0;

    assign raddr = {event_number[3:0], launch ? 3'd0 : {1'b0, rotation} + 3'd1};

    always @(posedge clk) begin
        if (rst)
            phase <= 12'd0;
        else
            phase <= {phase[11:1], launch};
        rotation <= rotation + 2'd1;
    end

    // A launch whose number does not follow the one before comes after a
    // window that tm_launch left without a launch. That window may have
    // carried lane frames, so the held tag is dropped, as after a latch of E.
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
    // The held tag and the step flag are sampled in cycle 3 after the launch,
    // which fixes the event that a latch or step toggle near a launch falls
    // on. Both sides decide the tag alike, and side 0's decision drives the
    // outputs.
    reg        tag_held;
    reg        step_taken;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]     side_have;    // the event has an expected tag, side 1's is not read
    wire [2*5-1:0] side_tag;     // that tag as each side decides it
    /* verilator lint_on UNUSEDSIGNAL */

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
            if (phase[11])
                tag_held <= side_have[0];
        end

        if (phase[3])
            step_taken <= stepped;

        if (phase[11]) begin
            tag <= side_have[0] ? side_tag[4:0] : 5'd0;
            latency_step <= step_taken;
        end
    end

    // LANE CHECKS
    // Every lane, side and stack keeps its own copy of the strobes and of the event number,
    // so that its registers can be placed in its own region. keep stops synthesis from
    // merging the equal copies into one.
    wire [29:0]     source;
    wire [30*5-1:0] lane_tag;
    wire [29:0]     lane_vote;
    wire [2*20-1:0] side_number;  // bits 23:4 of the launched event's number
    wire [2*5-1:0]  side_candidate;
    wire [1:0]      side_major;
    wire [1:0]      side_held;
    wire [2*5-1:0]  side_next;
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
            reg       enabled;     // the one enable sample of the event
            reg       good;        // every check but the tag
            reg       held_match;  // tag equals the held expected tag
            reg       vote;        // source lane with the side's candidate tag
            reg       match;
            reg       drop;
            reg [3:0] filled;      // slots below the count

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

            // A slot left from an earlier event must not vote for the expected
            // tag, so the event number is checked before the tag counts.
            // Bits 3:0 of the number are the slot address and always match.
            // The side loads its number at the launch, and the lane's copy
            // takes it in cycle 1 and holds it from cycle 2, the strobe's.
            // The enable is sampled here only, so that a LANE_ENABLE write
            // between the checks cannot count a lane that was not taken.
            always @(posedge clk)
                if (strobe) begin
                    tag_word <= word[11:7];
                    count <= word[6:4];
                    enabled <= enable_copy;
                    tag_source <= enable_copy && aligned && word[2] && word[3]
                                  && word[16 +: 20] == number;
                end

            always @(posedge clk) begin
                if (phase[3]) begin
                    good <= tag_source && in_window && count <= 3'd4;
                    held_match <= tag_word == side_next[5 * SIDE +: 5];
                    filled <= {count > 3'd3, count > 3'd2, count > 3'd1, count > 3'd0};
                end
                if (phase[6])
                    vote <= tag_source && tag_word == side_candidate[5 * SIDE +: 5];
                if (phase[10])
                    match <= good && (side_major[SIDE] ? vote : side_held[SIDE] && held_match);
                if (phase[11])
                    drop <= enabled && !match;
            end

            assign source[g] = tag_source;
            assign lane_tag[5 * g +: 5] = tag_word;
            assign lane_vote[g] = vote;
            assign lane_match[g] = match;
            assign lane_filled[4 * g +: 4] = filled;
            assign lane_payload[32 * g +: 32] = word[31:0];
            assign drop_mask[g] = drop;
        end
    endgenerate

    // MAJORITY TAG
    // A tag carried by more than half of the source lanes wins every bit
    // vote, so the candidate is built bit by bit and then confirmed by a
    // count of the lanes that carry it. Without a majority the held tag is
    // used. Each side copies the source bits, tag bits and votes of all 30
    // lanes into registers of its own in cycles 3 and 7, and counts its own
    // lanes and the other side's from those copies in cycles 4 and 8. Every
    // path from a lane to a side, across the side or across the device, thus
    // runs between two registers, and every count starts from registers
    // placed beside it.
    wire [30*5-1:0] lane_bit_set;

    generate
        for (g = 0; g < 30; g = g + 1) begin : lane_bits
            assign lane_bit_set[5 * g +: 5] = {5{source[g]}} & lane_tag[5 * g +: 5];
        end
    endgenerate

    genvar c, b;
    generate
        for (c = 0; c < 2; c = c + 1) begin : side
            localparam integer NEAR = 15 * c;
            localparam integer FAR  = 15 * (1 - c);

            (* keep *) reg [19:0]     number;
            (* keep *) reg            held;        // the held tag applies to this event
            (* keep *) reg [4:0]      next;        // the held tag for the next event
            (* keep *) reg [29:0]     source_copy; // cycle 3 copies of every lane
            (* keep *) reg [30*5-1:0] bit_copy;
            (* keep *) reg [29:0]     vote_copy;   // cycle 7 copy of every lane's vote
            (* keep *) reg [19:0]     ones;        // this side's source lanes with each tag bit set
            (* keep *) reg [3:0]      sources;
            (* keep *) reg [19:0]     far_ones;    // the other side's counts
            (* keep *) reg [3:0]      far_sources;
            (* keep *) reg [4:0]      candidate;
            (* keep *) reg [4:0]      total;       // source lanes of both sides
            (* keep *) reg [3:0]      votes;
            (* keep *) reg [3:0]      far_votes;
            (* keep *) reg            major;
            (* keep *) reg            have;
            (* keep *) reg [4:0]      event_tag;

            wire [5*4-1:0] ones_now;
            wire [5*4-1:0] far_ones_now;

            for (b = 0; b < 5; b = b + 1) begin : tag_bit
                wire [14:0] near_set;
                wire [14:0] far_set;

                for (k = 0; k < 15; k = k + 1) begin : lane_bit
                    assign near_set[k] = bit_copy[5 * (NEAR + k) + b];
                    assign far_set[k]  = bit_copy[5 * (FAR + k) + b];
                end

                assign ones_now[4 * b +: 4]     = ones_of(near_set);
                assign far_ones_now[4 * b +: 4] = ones_of(far_set);
            end

            wire [4:0] all_votes = {1'b0, votes} + {1'b0, far_votes};

            integer t;

            always @(posedge clk) begin
                if (launch)
                    number <= event_number[23:4];
                if (phase[3]) begin
                    source_copy <= source;
                    bit_copy <= lane_bit_set;
                    held <= tag_held && !relatch && !renumbered;
                end
                if (phase[4]) begin
                    ones <= ones_now;
                    sources <= ones_of(source_copy[NEAR +: 15]);
                    far_ones <= far_ones_now;
                    far_sources <= ones_of(source_copy[FAR +: 15]);
                end
                if (phase[5]) begin
                    total <= {1'b0, sources} + {1'b0, far_sources};
                    for (t = 0; t < 5; t = t + 1)
                        candidate[t] <= {{1'b0, ones[4 * t +: 4]} + {1'b0, far_ones[4 * t +: 4]}, 1'b0}
                                        > {1'b0, {1'b0, sources} + {1'b0, far_sources}};
                end
                if (phase[7])
                    vote_copy <= lane_vote;
                if (phase[8]) begin
                    votes <= ones_of(vote_copy[NEAR +: 15]);
                    far_votes <= ones_of(vote_copy[FAR +: 15]);
                end
                if (phase[9]) begin
                    major <= {all_votes, 1'b0} > {1'b0, total};
                    have <= {all_votes, 1'b0} > {1'b0, total} || held;
                    event_tag <= {all_votes, 1'b0} > {1'b0, total} ? candidate : next;
                end
                if (phase[11] && have)
                    next <= event_tag + 5'd1;
            end

            assign side_number[20 * c +: 20] = number;
            assign side_candidate[5 * c +: 5] = candidate;
            assign side_major[c]              = major;
            assign side_held[c]               = held;
            assign side_next[5 * c +: 5]      = next;
            assign side_have[c]               = have;
            assign side_tag[5 * c +: 5]       = event_tag;
        end
    endgenerate

    // Balanced sum, so each level is one short carry chain.
    function [3:0] ones_of;
        input [14:0] bits;
        reg   [1:0]  pairs [0:7];
        reg   [2:0]  quads [0:3];
        reg   [3:0]  halves [0:1];
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
            pairs[7] = {1'b0, bits[14]};
            for (i = 0; i < 4; i = i + 1)
                quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
            for (i = 0; i < 2; i = i + 1)
                halves[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
            ones_of = halves[0] + halves[1];
        end
    endfunction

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
                        if (phase[11])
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
