`timescale 1ps/1ps

module tb_tm_output;

    parameter integer E_POS      = 37;
    parameter integer STEP_BITS  = 3;     // E moves by this much once, modulo 160
    parameter integer STEP_EVENT = 14;    // first event launched and placed at the new E
    parameter integer LATE_EVENT = 9;     // the writer skips this event
    parameter integer EVENTS     = 24;
    parameter integer PLACE_BIAS = 0;     // added to the model's start bit, for the failing check

`include "tm_budget.vh"

    // The core writes the summary in the cycle that begins this many core
    // cycles after the launch, four to the start and 96 through the core.
    parameter integer WRITE_CYCLES = LAT_LAUNCH + 96;

    localparam integer BIT_PS = 2500;
    localparam integer FRAME_PS = 400000;
    localparam integer CORE_PHASE_PS = 1667;            // core slot 0 after right slot 0
    localparam integer SPACING_MIN_PS = 16667;          // two core cycles
    parameter integer WRAP       = 0;     // 1 lets the step cross the end of the frame period
    parameter integer FLAG_SHIFT = 0;     // moves the expected flag by whole events, for the failing check
    parameter integer CORE_FLAG  = -1;    // event, relative to STEP_EVENT, whose summary has the core's step bit
    parameter integer UNSENT     = -1;    // an event the model takes as not sent, for the failing check
    parameter integer HALF_PHASE = 0;     // 1 puts the words of event 1 into half 1, in step with the numbers
    parameter integer META_HALF_BY_NUMBER = 0;  // 1 names the half by the event number, for the failing check

    localparam integer E_AFTER = (WRAP != 0 || E_POS + STEP_BITS >= 0 && E_POS + STEP_BITS < 160)
                                 ? ((E_POS + STEP_BITS) % 160 + 160) % 160 : E_POS;

    // E of each event, as it stands at right slot 0 of the event
    function integer event_e;
        input integer n;
        event_e = (n >= STEP_EVENT) ? E_AFTER : E_POS;
    endfunction

    // tm_launch sends no launch for an event whose E is before that of the
    // event before.
    function launched;
        input integer n;
        launched = event_e(n) >= event_e(n - 1);
    endfunction

    // A frame placed earlier than the frame before would cut it short, so
    // the output sends nothing for it. The first frame sent at the new E
    // carries the latency-step flag.
    function sent;
        input integer n;
        sent = !(n == STEP_EVENT && E_AFTER < E_POS) && n != UNSENT;
    endfunction

    function stepped;
        input integer n;
        stepped = E_AFTER != E_POS && n == STEP_EVENT + (E_AFTER < E_POS ? 1 : 0) + FLAG_SHIFT;
    endfunction

    // CLOCKS
    reg eclk_raw;
    reg core_clk;
    reg divider_reset;

    initial begin
        eclk_raw = 1'b0;
        divider_reset = 1'b1;
        #20000 divider_reset = 1'b0;
    end

    always #2500 eclk_raw = ~eclk_raw;

    wire eclk = eclk_raw;
    wire clk;

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk));

    // RIGHT TIMELINE
    reg         rst;
    reg         start;
    wire        running;
    wire [5:0]  slot_count;
    wire [23:0] event_count;
    wire        strobe_unused;
    wire        resync_unused;

    tm_timeline #(.PERIOD(40), .ORIGIN(1'b1)) timeline (
        .clk (clk), .rst (rst), .strobe_in (start), .event_in (24'd0),
        .running (running), .slot_count (slot_count), .event_count (event_count),
        .strobe_out (strobe_unused), .resync (resync_unused)
    );

    // DESIGN
    reg         ob_pay_we;
    reg  [5:0]  ob_pay_addr;
    reg  [31:0] ob_pay_data;
    reg         ob_meta_we;
    reg         ob_meta_half;
    reg [127:0] ob_meta_data;
    reg         e_valid;
    reg  [7:0]  e_pos;
    reg         e_step;
    wire [3:0]  out_data;
    wire        out_clk;
    wire [3:0]  spy_we;
    wire [143:0] spy_data;
    wire [15:0] late_count;

    tm_output dut (
        .core_clk (core_clk), .core_rst (1'b0),
        .ob_pay_we (ob_pay_we), .ob_pay_addr (ob_pay_addr), .ob_pay_data (ob_pay_data),
        .ob_meta_we (ob_meta_we), .ob_meta_half (ob_meta_half), .ob_meta_data (ob_meta_data),
        .clk (clk), .eclk (eclk), .rst (rst), .gear_rst (divider_reset), .running (running),
        .slot_count (slot_count), .event_count (event_count),
        .e_valid (e_valid), .e_pos (e_pos),
        .out_data (out_data), .out_clk (out_clk),
        .spy_we (spy_we), .spy_data (spy_data), .late_count (late_count)
    );

    realtime slot_zero [0:255];

    // CORE CLOCK
    // 48 core cycles to a frame, with core slot 0 1.67 ns after right slot 0
    // as the core timeline places it. Edge k is rounded to the picosecond.
    time    core_origin;
    integer core_edge;

    initial begin
        core_clk = 1'b0;
        wait (running && slot_count == 6'd39);
        @(posedge clk);
        core_origin = $time + CORE_PHASE_PS;
        for (core_edge = 0; ; core_edge = core_edge + 1) begin
            #(core_origin + core_edge * FRAME_PS / 48 - $time) core_clk = 1'b1;
            #4166 core_clk = 1'b0;
        end
    end

    function time core_cycle_start;
        input integer n;
        input integer cycles;
        core_cycle_start = slot_zero[n % 256] + CORE_PHASE_PS + cycles * FRAME_PS / 48;
    endfunction

    // EVENT CONTENT
    function [4:0] rank_index;
        input integer n;
        input integer rank;
        rank_index = (rank * 7 + n) % 30;
    endfunction

    function integer valid_ranks;
        input integer n;
        valid_ranks = (n * 5) % 17;
    endfunction

    function [31:0] track;
        input integer n;
        input integer candidate;
        track = {n[7:0], 3'd0, candidate[4:0], 16'hA5C3 ^ n[15:0]};
    endfunction

    // The core's own latency-step bit can land on the last event launched at
    // the old E, as the slot reader may place it, and the output must not send it.
    function [6:0] summary_flags;
        input integer n;
        summary_flags = ((n * 37) % 128) & 7'b111_1011 | ((n == STEP_EVENT + CORE_FLAG && E_AFTER != E_POS)
                        ? 7'b000_0100 : 7'b000_0000);
    endfunction

    // EXPECTED FRAME
    function [15:0] crc16;
        input [143:0] bits;
        integer i;
        reg feedback;
        begin
            crc16 = 16'hFFFF;
            for (i = 143; i >= 0; i = i - 1) begin
                feedback = crc16[15] ^ bits[i];
                crc16 = {crc16[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    function [159:0] expected_frame;
        input integer n;
        input integer lane;
        input integer late;
        input integer step;
        integer rank;
        integer count;
        reg [6:0] flags;
        reg [1:0] lane_flag;
        reg [143:0] body;
        begin
            flags = late ? 7'b010_0000 : summary_flags(n);
            count = 0;
            body = 144'd0;
            for (rank = 4 * lane; rank < 4 * lane + 4; rank = rank + 1)
                if (!late && rank < valid_ranks(n)) begin
                    body[143 - 16 - 32 * count -: 32] = track(n, rank_index(n, rank));
                    count = count + 1;
                end
            case (lane)
                0: lane_flag = {flags[0], flags[1]};
                1: lane_flag = {step != 0, flags[3]};
                2: lane_flag = {flags[4], flags[5]};
                default: lane_flag = {flags[6], 1'b0};
            endcase
            body[143:128] = {6'b101101, count[2:0], n[4:0], lane_flag};
            expected_frame = {body, crc16(body)};
        end
    endfunction

    // CORE WRITER
    // The launch of event n is at core slot LAT_LANE_RX + 1 + floor(3 E / 10)
    // of its slot period, with the E the model places its frame with. As in
    // tm_core, the summary goes in at the end of the cycle WRITE_CYCLES after
    // the launch, and the 30 track words on the 30 edges from PAYLOAD_LEAD
    // edges before it, so that the next event's words can come before the
    // summary. Each launched event's words go into the other half from the
    // event before, and a burst that the next one overtakes stops there.
    localparam integer PAYLOAD_LEAD = 52;

    function time summary_start;
        input integer n;
        summary_start = core_cycle_start(n, LAT_LANE_RX + 1 + 3 * event_e(n) / 10 + WRITE_CYCLES);
    endfunction

    function time payload_start;
        input integer n;
        payload_start = core_cycle_start(n, LAT_LANE_RX + 1 + 3 * event_e(n) / 10 + WRITE_CYCLES - PAYLOAD_LEAD);
    endfunction

    // track words
    integer burst_event;
    integer burst_word;
    integer next_event;
    reg     burst_half;
    reg     event_half [0:255];

    initial begin
        ob_pay_we = 1'b0;
        ob_pay_addr = 6'd0;
        ob_pay_data = 32'd0;
        burst_half = HALF_PHASE == 0;
        burst_word = 30;
        next_event = 1;
        while (!launched(next_event))
            next_event = next_event + 1;
        wait (running);
        forever begin
            @(posedge core_clk);
            if (next_event < EVENTS + 4 && event_count > next_event && $time >= payload_start(next_event)) begin
                if ($time != payload_start(next_event))
                    $display("FAIL event %0d: payload write at %0t ps, expected %0t ps", next_event, $time,
                             payload_start(next_event));
                burst_event = next_event;
                burst_word = 0;
                burst_half = !burst_half;
                event_half[burst_event % 256] = burst_half;
                next_event = next_event + 1;
                while (!launched(next_event))
                    next_event = next_event + 1;
            end
            if (burst_word < 30) begin
                ob_pay_we <= 1'b1;
                ob_pay_addr <= {burst_half, burst_word[4:0]};
                ob_pay_data <= track(burst_event, burst_word);
                burst_word = burst_word + 1;
            end else begin
                ob_pay_we <= 1'b0;
            end
        end
    end

    // summaries
    integer  write_event;
    integer  rank;
    time     write_time;
    reg [127:0] summary;

    initial begin
        ob_meta_we = 1'b0;
        ob_meta_half = 1'b0;
        ob_meta_data = 128'd0;
        wait (running);
        for (write_event = 1; write_event < EVENTS + 4; write_event = write_event + 1) begin
            wait (event_count > write_event);
            if (launched(write_event)) begin
                write_time = summary_start(write_event);
                if (write_time > $time + 1000)
                    #(write_time - 1000 - $time);
                else
                    $display("FAIL event %0d: writer behind its schedule", write_event);
                @(posedge core_clk);
                if ($time != write_time)
                    $display("FAIL event %0d: summary write at %0t ps, expected %0t ps", write_event, $time,
                             write_time);
                if (write_event != LATE_EVENT) begin
                    summary = 128'd0;
                    for (rank = 0; rank < 16; rank = rank + 1) begin
                        summary[5 * rank +: 5] = rank_index(write_event, rank);
                        summary[80 + rank] = rank < valid_ranks(write_event);
                    end
                    summary[100:96] = write_event[4:0];
                    summary[110:104] = summary_flags(write_event);
                    summary[127:112] = write_event[15:0];
                    ob_meta_we <= 1'b1;
                    ob_meta_half <= META_HALF_BY_NUMBER != 0 ? write_event[0] : event_half[write_event % 256];
                    ob_meta_data <= summary;
                    @(posedge core_clk);
                    ob_meta_we <= 1'b0;
                end
            end
        end
    end

    // START AND E
    initial begin
        rst = 1'b1;
        start = 1'b0;
        e_valid = 1'b0;
        e_pos = E_POS;
        e_step = 1'b0;
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (7) @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        // tm_input_end changes E and its valid bit only on the edge that ends slot 36
        wait (running && slot_count == 6'd36);
        @(posedge clk);
        e_valid <= 1'b1;
        wait (event_count == STEP_EVENT - 1 && slot_count == 6'd36);
        @(posedge clk);
        if (E_AFTER != E_POS) begin
            e_pos <= E_AFTER;
            e_step <= 1'b1;
            @(posedge clk);
            e_step <= 1'b0;
        end
    end

    always @(posedge clk)
        if (running && slot_count == 6'd39)
            slot_zero[(event_count + 1) % 256] = $realtime;

    // SUMMARY SPACING
    // From the core edge that writes a summary to the lane edge that captures
    // its half, with a write on the same instant as a capture counted as 0.
    // Every capture counts, including those next to a move of E.
    time    written_at [0:1];
    reg     written [0:1];
    time    captured_at;
    reg     captured_half;
    time    spacing;
    time    spacing_min;
    integer captures;
    integer short;

    initial begin
        written[0] = 1'b0;
        written[1] = 1'b0;
        captured_at = 0;
        spacing_min = {64{1'b1}};
        captures = 0;
        short = 0;
    end

    always @(posedge core_clk)
        if (ob_meta_we) begin
            written[ob_meta_data[112]] = 1'b1;
            written_at[ob_meta_data[112]] = $time;
            if (captured_at == $time && captured_half == ob_meta_data[112]) begin
                spacing_min = 0;
                short = short + 1;
            end
        end

    always @(posedge clk)
        if (dut.capture && !rst) begin
            captured_at = $time;
            captured_half = dut.next_number[0];
            if (written[captured_half]) begin
                spacing = $time - written_at[captured_half];
                captures = captures + 1;
                if (spacing < spacing_min)
                    spacing_min = spacing;
                if (spacing < SPACING_MIN_PS) begin
                    short = short + 1;
                    if (short <= 4)
                        $display("spacing event %0d: summary captured %0t ps after its write", dut.next_number,
                                 spacing);
                end
            end
        end

    // PIN RECORD
    // Every bit is sampled at its centre on the right timeline's bit grid.
    reg [3:0] pins [0:65535];
    reg       clock_pin [0:65535];
    integer   bit_index;

    initial begin
        wait (running && event_count == 1);
        bit_index = 0;
        #(slot_zero[1] - $realtime + BIT_PS / 2);
        forever begin
            pins[bit_index] = out_data;
            #(BIT_PS / 4);
            clock_pin[bit_index] = out_clk;
            #(BIT_PS * 3 / 4);
            bit_index = bit_index + 1;
        end
    end

    // CHECK
    // Every frame sent is compared at its place, and every other bit from
    // the first checked frame to the last must be idle.
    integer errors;
    integer n;
    integer lane;
    integer position;
    integer found;
    integer idle_errors;
    integer clock_errors;
    reg [159:0] frame;
    reg [159:0] want;
    reg [15:0]  late_before;
    reg         covered [0:65535];

    initial begin
        errors = 0;
        idle_errors = 0;
        clock_errors = 0;
        for (bit_index = 0; bit_index < 65536; bit_index = bit_index + 1)
            covered[bit_index] = 1'b0;
        wait (running && event_count == 5);
        late_before = late_count;
        wait (running && event_count == EVENTS + 4);
        // Bit 0 of the record is bit 0 of slot period 1.
        for (n = 4; n < EVENTS; n = n + 1)
            if (sent(n)) begin
                position = 160 * (n - 1) + event_e(n) + 401 + PLACE_BIAS;
                found = 0;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    for (bit_index = 0; bit_index < 160; bit_index = bit_index + 1) begin
                        frame[159 - bit_index] = pins[position + bit_index][lane];
                        covered[position + bit_index] = 1'b1;
                    end
                    want = expected_frame(n, lane, n == LATE_EVENT, stepped(n));
                    if (frame == want)
                        found = found + 1;
                    else if ($test$plusargs("debug")) begin
                        $display("debug event %0d lane %0d got  %h", n, lane, frame);
                        $display("debug event %0d lane %0d want %h", n, lane, want);
                    end
                end
                if (found != 4) begin
                    $display("FAIL event %0d: no frame at E + 400 (E at bit %0d of its slot period)", n,
                             event_e(n));
                    errors = errors + 1;
                end
            end
        for (bit_index = 160 * 3 + E_POS + 401; bit_index < 160 * (EVENTS - 2) + event_e(EVENTS - 1) + 561;
             bit_index = bit_index + 1)
            if (!covered[bit_index] && pins[bit_index] != 4'd0)
                idle_errors = idle_errors + 1;
        if (idle_errors != 0) begin
            $display("FAIL %0d bits outside the expected frames are not idle", idle_errors);
            errors = errors + 1;
        end
        for (bit_index = 0; bit_index < 160 * EVENTS; bit_index = bit_index + 1)
            if (clock_pin[bit_index] !== ((bit_index % 2) == 0))
                clock_errors = clock_errors + 1;
        if (clock_errors != 0) begin
            $display("FAIL forwarded clock wrong at %0d bits", clock_errors);
            errors = errors + 1;
        end
        $display("SPACING %0d captures, minimum %0t ps", captures, spacing_min);
        if (captures == 0 || short != 0) begin
            $display("FAIL %0d summaries captured less than %0d ps after their write", short, SPACING_MIN_PS);
            errors = errors + 1;
        end
        if (late_count - late_before != 16'd1) begin
            $display("FAIL %0d late frames after event 5, expected 1", late_count - late_before);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tm_output");
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
