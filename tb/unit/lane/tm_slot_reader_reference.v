// Slot reader of commit b3bf8a5 with the majority tag and one enable sample per event, the reference for the pipelined lane checks.
module tm_slot_reader_reference (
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

    output reg              start,
    output reg  [23:0]      start_event,
    output reg  [119:0]     trk_valid,       // 24*stack + 4*layer + position
    output wire [120*32-1:0] trk_word,       // from start until the projections' load
    output reg  [4:0]       tag,
    output wire             lane_dropped,
    output reg  [29:0]      drop_mask,
    output reg              latency_step     // first event launched after E changed
);

    // budget of that commit
    localparam integer LAT_LAUNCH = 4;
    localparam integer LAT_PROJ   = 10;

    // The pipeline below is built for four cycles from launch to start.
    generate
        if (LAT_LAUNCH != 4) begin : budget_mismatch
            tm_slot_reader_reference_needs_four_launch_cycles check ();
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
    reg  [2:0] phase;   // one-hot, cycles 1 to 3 after the launch

    initial rotation = 2'd0;

    assign raddr = {event_number[3:0], launch ? 3'd0 : {1'b0, rotation} + 3'd1};

    always @(posedge clk) begin
        if (rst)
            phase <= 3'd0;
        else
            phase <= {phase[1:0], launch};
        rotation <= rotation + 2'd1;
    end

    // CAPTURE
    reg [30*36-1:0]  status_word;
    reg [120*32-1:0] payload;
    reg [23:0]       launch_event;
    reg              renumbered;       // the launch does not follow the one before

    // The payload registers are the tracklet outputs. Their captures stop
    // in cycles 1 to HOLD_CYCLES after the launch, so the words hold from
    // start, LAT_LAUNCH cycles after the launch, until the projections take
    // the last of them in their load cycle, LAT_PROJ - 1 cycles after start.
    // The next launch must come after the hold and four rotation cycles.
    localparam integer HOLD_CYCLES = LAT_LAUNCH + LAT_PROJ - 3;

    generate
        if (HOLD_CYCLES < 3 || HOLD_CYCLES > 15) begin : hold_mismatch
            tm_slot_reader_reference_needs_a_hold_of_3_to_15_cycles check ();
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

    // Each stack has its own registered copies of the capture enables and of
    // the status strobe, because a single enable would drive about a
    // thousand registers spread over the width of the device. The copies
    // equal !hold with the word read in the cycle before, and the launch,
    // in every cycle.
    (* keep *) reg [19:0] capture_enable;
    (* keep *) reg [4:0] status_strobe;

    integer lane;
    integer slot;

    genvar g;
    genvar h;

    // one process per copy, so that each copy is a flip-flop of its own
    generate
        for (g = 0; g < 5; g = g + 1) begin : copy
            always @(posedge clk) begin
                capture_enable[4 * g +: 4] <= {4{rst || !hold}}
                                              & {raddr[2:0] == 3'd4, raddr[2:0] == 3'd3, raddr[2:0] == 3'd2, raddr[2:0] == 3'd1};
                status_strobe[g] <= !rst && launch;
            end
        end
    endgenerate

    always @(posedge clk)
        if (launch) begin
            launch_event <= event_number;
            renumbered <= event_number != launch_event + 24'd1;
        end

    generate
        for (g = 0; g < 30; g = g + 1) begin : lanes
            always @(posedge clk)
                if (status_strobe[g / 6])
                    status_word[36 * g +: 36] <= rdata[36 * g +: 36];

            for (h = 0; h < 4; h = h + 1) begin : capture
                always @(posedge clk)
                    if (capture_enable[4 * (g / 6) + h])
                        payload[32 * (4 * g + h) +: 32] <= rdata[36 * g +: 32];
            end
        end
    endgenerate

    // LANE CHECKS
    // The tag carried by more than half of the source lanes is registered in the first check
    // cycle and compared with every lane's tag in the second.
    reg  [29:0] lane_good;       // every check but the tag
    reg  [29:0] tag_source;      // may give the expected tag, taken with the status word
    reg  [29:0] enable_sample;   // LANE_ENABLE at the status strobe, for taking and the drop mask
    wire [29:0] lane_match;
    wire [30*5-1:0] lane_tag;
    wire [30*3-1:0] lane_count;

    reg        tag_held;
    reg  [4:0] tag_next;
    wire       use_held = tag_held && !relatch && !renumbered;

    reg        major_found;
    reg  [4:0] major_tag;

    // MAJORITY TAG
    integer votes;
    integer sources;
    integer value;
    integer voter;
    reg     found_now;
    reg [4:0] major_now;

    always @(*) begin
        sources = 0;
        for (voter = 0; voter < 30; voter = voter + 1)
            sources = sources + tag_source[voter];
        found_now = 1'b0;
        major_now = 5'd0;
        for (value = 0; value < 32; value = value + 1) begin
            votes = 0;
            for (voter = 0; voter < 30; voter = voter + 1)
                if (tag_source[voter] && lane_tag[5 * voter +: 5] == value)
                    votes = votes + 1;
            if (2 * votes > sources) begin
                found_now = 1'b1;
                major_now = value[4:0];
            end
        end
    end

    always @(posedge clk)
        if (phase[1]) begin
            major_found <= found_now;
            major_tag <= major_now;
        end

    wire       have_tag = major_found || use_held;
    wire [4:0] event_tag = major_found ? major_tag : tag_next;

    generate
        for (g = 0; g < 30; g = g + 1) begin : check
            /* verilator lint_off UNUSEDSIGNAL */
            wire [35:0] word = status_word[36 * g +: 36];  // sender flags and slot bits are not checked
            /* verilator lint_on UNUSEDSIGNAL */

            assign lane_tag[5 * g +: 5] = word[11:7];
            assign lane_count[3 * g +: 3] = word[6:4];
            assign lane_match[g] = lane_good[g] && have_tag && word[11:7] == event_tag;

            // A slot left from an earlier event must not give the expected
            // tag, so the event number is checked before the tag is taken.
            // Bits 3:0 of the number are the slot address and always match.
            always @(posedge clk)
                if (status_strobe[g / 6]) begin
                    enable_sample[g] <= lane_enable[g];
                    tag_source[g] <= lane_enable[g] && aligned_sync[g] && rdata[36 * g + 2] && rdata[36 * g + 3]
                                     && rdata[36 * g + 16 +: 20] == launch_event[23:4];
                end

            always @(posedge clk)
                if (phase[1])
                    lane_good[g] <= tag_source[g] && window_sync[g] && word[6:4] <= 3'd4;
        end
    endgenerate

    // EXPECTED TAG AND OUTPUTS
    always @(posedge clk) begin
        start <= 1'b0;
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
            end else if (phase[2]) begin
                stepped <= 1'b0;
            end
            if (latch_sync != latch_seen) begin
                latch_seen <= latch_sync;
                relatch <= 1'b1;
            end else if (phase[2]) begin
                relatch <= 1'b0;
            end
            if (phase[2]) begin
                start <= 1'b1;
                start_event <= launch_event;
                latency_step <= stepped;
                tag <= have_tag ? event_tag : 5'd0;
                // an event without a tag leaves none held
                tag_held <= have_tag;
                tag_next <= event_tag + 5'd1;
                for (lane = 0; lane < 30; lane = lane + 1) begin
                    for (slot = 0; slot < 4; slot = slot + 1)
                        trk_valid[4 * lane + slot] <= lane_match[lane] && slot < lane_count[3 * lane +: 3];
                    // the enable of cycle 3, for the test that shows the comparison fails
`ifdef TM_REFERENCE_LATE_ENABLE
                    drop_mask[lane] <= lane_enable[lane] && !lane_match[lane];
`else
                    drop_mask[lane] <= enable_sample[lane] && !lane_match[lane];
`endif
                end
            end
        end
    end

    assign trk_word = payload;

    assign lane_dropped = |drop_mask;

endmodule
