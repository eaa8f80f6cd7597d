// Slot reader of commit b3bf8a5 with the tag taken anew after a gap in the launch numbers, the reference for the pipelined lane checks.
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
    // The tag of the lowest source lane is registered in the first check cycle and compared
    // with every lane's tag in the second, from two copies of the register to halve the fanout.
    reg  [29:0] lane_good;       // every check but the tag
    reg  [29:0] held_match;      // tag equals the held expected tag
    reg  [29:0] tag_source;      // may give the expected tag, taken with the status word
    wire [29:0] lane_match;
    wire [30*5-1:0] lane_tag;
    wire [30*3-1:0] lane_count;

    reg        tag_held;
    reg  [4:0] tag_next;
    wire       use_held = tag_held && !relatch && !renumbered;

    reg              first_found;
    (* keep *) reg [4:0] first_tag_low;
    (* keep *) reg [4:0] first_tag_high;

    // LOWEST SOURCE LANE
    // Each side picks its lowest source lane by a tree of priority pairs and
    // the left side goes first, so that no select chain crosses the device.
    wire [1:0]     side_any;
    wire [2*5-1:0] side_tag;

    genvar c, node;
    generate
        for (c = 0; c < 2; c = c + 1) begin : side
            wire [15:0]     any_0 = {1'b0, tag_source[15 * c +: 15]};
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

            assign side_any[c]         = any_3[0] | any_3[1];
            assign side_tag[5 * c +: 5] = any_3[0] ? tag_3[4:0] : tag_3[9:5];
        end
    endgenerate

`ifdef TM_REFERENCE_RIGHT_FIRST
    // wrong priority, for the test that shows the comparison fails
    wire [4:0] lowest_tag = side_any[1] ? side_tag[9:5] : side_tag[4:0] & {5{side_any[0]}};
`else
    wire [4:0] lowest_tag = side_any[0] ? side_tag[4:0] : side_tag[9:5] & {5{side_any[1]}};
`endif

    always @(posedge clk)
        if (phase[1]) begin
            first_found <= |tag_source;
            first_tag_low <= lowest_tag;
            first_tag_high <= lowest_tag;
        end

    generate
        for (g = 0; g < 30; g = g + 1) begin : check
            /* verilator lint_off UNUSEDSIGNAL */
            wire [35:0] word = status_word[36 * g +: 36];  // sender flags and slot bits are not checked
            /* verilator lint_on UNUSEDSIGNAL */
            wire [4:0] first_tag_near = g < 15 ? first_tag_low : first_tag_high;

            assign lane_tag[5 * g +: 5] = word[11:7];
            assign lane_count[3 * g +: 3] = word[6:4];
            assign lane_match[g] = lane_good[g] && (use_held ? held_match[g] : first_found && word[11:7] == first_tag_near);

            // A slot left from an earlier event must not give the expected
            // tag, so the event number is checked before the tag is taken.
            // Bits 3:0 of the number are the slot address and always match.
            always @(posedge clk)
                if (status_strobe[g / 6])
                    tag_source[g] <= lane_enable[g] && aligned_sync[g] && rdata[36 * g + 2] && rdata[36 * g + 3]
                                     && rdata[36 * g + 16 +: 20] == launch_event[23:4];

            always @(posedge clk)
                if (phase[1]) begin
                    lane_good[g] <= tag_source[g] && window_sync[g] && word[6:4] <= 3'd4;
                    held_match[g] <= word[11:7] == tag_next;
                end
        end
    endgenerate

    wire       have_tag = use_held || first_found;
    wire [4:0] event_tag = use_held ? tag_next : first_tag_low;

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
                if (have_tag) begin
                    tag_held <= 1'b1;
                    tag_next <= event_tag + 5'd1;
                end
                for (lane = 0; lane < 30; lane = lane + 1) begin
                    for (slot = 0; slot < 4; slot = slot + 1)
                        trk_valid[4 * lane + slot] <= lane_match[lane] && slot < lane_count[3 * lane +: 3];
                    drop_mask[lane] <= lane_enable[lane] && !lane_match[lane];
                end
            end
        end
    end

    assign trk_word = payload;

    assign lane_dropped = |drop_mask;

endmodule
