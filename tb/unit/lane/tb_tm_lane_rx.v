`timescale 1ps/1ps
// Bit-level testbench of one lane receiver through the delay and sampler models.
module tb_tm_lane_rx;

    parameter integer PROBE_FRAMES = 16;
    parameter integer IDDR_LATENCY = 2;
    parameter integer MAX_FRAMES = 4096;
    parameter integer PROBE_TAPS = 20;
    parameter integer TRACK_TAPS = 8;

    localparam integer BIT_PS = 2500;
    localparam integer FRAME_PS = 400000;
    localparam integer T0 = 100000;

    // SETTINGS
    reg [1023:0] frame_file;
    integer frames;
    integer phase_ps;
    integer drift_ps;
    integer drift_frames;
    integer jitter_ps;
    integer bad_frame;
    integer max_lost;
    integer want_wrap;
    integer use_e;
    integer reset_frame;
    integer start_frame;
    integer align_limit;
    integer want_edge;
    integer want_tap;
    integer want_scans;
    integer want_pos;

    initial begin
        if (!$value$plusargs("frames_file=%s", frame_file)) frame_file = "frames.mem";
        if (!$value$plusargs("frames=%d", frames)) frames = 600;
        if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
        if (!$value$plusargs("drift_ps=%d", drift_ps)) drift_ps = 0;
        if (!$value$plusargs("drift_frames=%d", drift_frames)) drift_frames = 1;
        if (!$value$plusargs("jitter_ps=%d", jitter_ps)) jitter_ps = 0;
        if (!$value$plusargs("bad_frame=%d", bad_frame)) bad_frame = -1;
        if (!$value$plusargs("max_lost=%d", max_lost)) max_lost = 0;
        if (!$value$plusargs("want_wrap=%d", want_wrap)) want_wrap = 0;
        if (!$value$plusargs("use_e=%d", use_e)) use_e = 0;
        if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = -1;
        if (!$value$plusargs("start_frame=%d", start_frame)) start_frame = 0;
        if (!$value$plusargs("align_limit=%d", align_limit)) align_limit = 400;
        if (!$value$plusargs("want_edge=%d", want_edge)) want_edge = 1;
        if (!$value$plusargs("want_tap=%d", want_tap)) want_tap = -1;
        if (!$value$plusargs("want_scans=%d", want_scans)) want_scans = -1;
        if (!$value$plusargs("want_pos=%d", want_pos)) want_pos = -1;
    end

    reg [159:0] frame_mem [0:MAX_FRAMES-1];
    initial $readmemh(frame_file, frame_mem);

    // CLOCKS AND TIMELINE
    reg eclk = 1'b0;
    reg clk = 1'b0;
    reg rst = 1'b1;
    // The gearing reset is released while the edge clock is stopped, and the edge clock
    // starts half a lane cycle before a lane clock edge, so every fourth sample closes a
    // word at a lane clock edge.
    reg gear_rst = 1'b1;

    initial begin
        #5000 gear_rst = 1'b0;
        #7500;
        forever begin
            eclk = 1'b1;
            #2500 eclk = 1'b0;
            #2500;
        end
    end

    initial begin
        #2500;
        forever #5000 clk = ~clk;
    end

    reg [5:0]  slot_count = 6'd0;
    reg [23:0] event_count = 24'd0;
    reg [63:0] slot_zero_ps = 0;
    reg        timeline_on = 1'b0;

    always @(posedge clk) begin
        if (timeline_on) begin
            slot_count <= slot_count == 6'd39 ? 6'd0 : slot_count + 6'd1;
            if (slot_count == 6'd39)
                event_count <= event_count + 24'd1;
        end
    end

    // Slot 0 of event 0 is the lane cycle before the first counting edge.
    initial begin
        @(posedge clk);
        @(posedge clk);
        #1;
        timeline_on = 1'b1;
        @(posedge clk);
        slot_zero_ps = $time - 10000;
        rst <= 1'b0;
    end

    // LANE DRIVER
    reg        lane = 1'b0;
    reg [63:0] drift_start_ps = 64'hFFFF_FFFF_FFFF;
    integer    drift_sign = 0;
    reg [31:0] rand_state = 32'h1234567;

    function integer offset_at;
        input [63:0] t;
        reg [63:0] span;
        integer part;
        begin
            span = drift_frames * FRAME_PS;
            if (t <= drift_start_ps)
                offset_at = phase_ps;
            else if (t >= drift_start_ps + span)
                offset_at = phase_ps + drift_sign * drift_ps;
            else
            begin
                part = (t - drift_start_ps) * drift_ps / span;
                offset_at = phase_ps + drift_sign * part;
            end
        end
    endfunction

    integer n;
    integer k;
    reg [159:0] bits;
    reg signed [63:0] when;
    integer     wobble;

    // DELAYF tap at which each bit of a frame entered the delay
    integer tap_low [0:MAX_FRAMES-1];
    integer tap_high [0:MAX_FRAMES-1];
    reg     frame_lost [0:MAX_FRAMES-1];

    initial begin
        for (n = 0; n < frames; n = n + 1) begin
            bits = frame_mem[n];
            if (n == bad_frame)
                bits[77] = ~bits[77];
            for (k = 0; k < 160; k = k + 1) begin
                when = T0 + (n * 160 + k) * 64'sd2500;
                when = when + offset_at(when);
                if (jitter_ps > 0) begin
                    rand_state = rand_state ^ (rand_state << 13);
                    rand_state = rand_state ^ (rand_state >> 17);
                    rand_state = rand_state ^ (rand_state << 5);
                    wobble = rand_state % (2 * jitter_ps + 1);
                    when = when + wobble - jitter_ps;
                end
                if (when > $time)
                    #(when - $time);
                // a sender that starts late keeps the timing of the frames it did not send
                lane = n >= start_frame && bits[159 - k];
                if (k == 0)
                    frame_lost[n] = 1'b0;
                if (k == 0 || dut.delay.tap < tap_low[n])
                    tap_low[n] = dut.delay.tap;
                if (k == 0 || dut.delay.tap > tap_high[n])
                    tap_high[n] = dut.delay.tap;
            end
        end
    end

    // DUT
    reg  [7:0]  e_pos = 8'd0;
    reg         e_valid = 1'b0;
    wire        aligned;
    wire        frame_end;
    wire [7:0]  frame_pos;
    wire        buf_we;
    wire [6:0]  buf_addr;
    wire [35:0] buf_data;
    wire        spy_we;
    wire [35:0] spy_data;
    wire [63:0] status;

    tm_lane_rx #(
        .IDDR_LATENCY(IDDR_LATENCY),
        .PROBE_FRAMES(PROBE_FRAMES)
    ) dut (
        .clk(clk),
        .eclk(eclk),
        .rst(rst),
        .gear_rst(gear_rst),
        .lane_in(lane),
        .slot_count(slot_count),
        .event_count(event_count),
        .e_valid(e_valid),
        .e_pos(e_pos),
        .side_offset(8'd0),
        .aligned(aligned),
        .frame_end(frame_end),
        .frame_pos(frame_pos),
        .buf_we(buf_we),
        .buf_addr(buf_addr),
        .buf_data(buf_data),
        .spy_we(spy_we),
        .spy_data(spy_data),
        .status(status)
    );

    // CHECKS
    reg [35:0] shadow [0:127];
    integer errors = 0;
    integer checked = 0;
    integer lost = 0;
    integer spy_words = 0;
    integer first_pos = -1;
    integer pos_at_align = -1;
    integer align_frame = -1;
    integer index;
    integer expect_event;
    integer end_bit;
    integer now_bit;
    integer pos_error;
    reg signed [63:0] end_ps;
    reg signed [63:0] true_end;
    integer write_delay;
    integer delay_max = 0;
    reg signed [63:0] end_base;
    reg [159:0] sent;
    reg [35:0] head;
    integer w;

    always @(posedge clk) begin
        if (buf_we)
            shadow[buf_addr] <= buf_data;
        if (spy_we)
            spy_words = spy_words + 1;
        if (rst && (buf_we || spy_we)) begin
            $display("FAIL write during the lane reset");
            errors = errors + 1;
        end
    end

    // lane reset in the middle of traffic, with the spy's word count reset alongside
    integer resets = 0;
    initial begin
        if (reset_frame >= 0) begin
            #(T0 + reset_frame * FRAME_PS + 123000);
            @(posedge clk);
            rst <= 1'b1;
            repeat (5) @(posedge clk);
            rst <= 1'b0;
            spy_words = 0;
            resets = 1;
        end
    end

    // SCANS BEFORE THE FIRST ALIGNMENT
    // Every scan ends at tap 124, and the centring never goes past 113.
    integer scans = 0;
    integer scan_tap = 0;
    integer scans_at_align = -1;
    integer edge_at_align = -1;
    integer tap_at_align = -1;

    always @(posedge clk) begin
        if (align_frame < 0 && dut.delay.tap >= 124 && scan_tap < 124)
            scans = scans + 1;
        scan_tap = dut.delay.tap;
    end

    always @(posedge clk) begin
        if (aligned && align_frame < 0) begin
            align_frame = ($time - T0) / FRAME_PS;
            pos_at_align = frame_pos;
            scans_at_align = scans;
            edge_at_align = status[4];
            tap_at_align = status[14:8];
            $display("aligned at frame %0d, tap %0d, edge %0d, scans %0d, frame_pos %0d", align_frame,
                     status[14:8], status[4], scans, frame_pos);
            drift_sign = status[14:8] < 64 ? 1 : -1;
            drift_start_ps = $time + 20 * FRAME_PS;
            if (use_e) begin
                e_valid <= 1'b1;
                e_pos <= frame_pos == 8'd0 ? 8'd159 : frame_pos - 8'd1;
            end
        end

        // word 5 follows the status word, so the whole slot is known here
        if (buf_we && buf_addr[2:0] == 3'd5 && spy_words % 5 != 0) begin
            $display("FAIL spy record of %0d words", spy_words % 5);
            errors = errors + 1;
        end
        if (buf_we && buf_addr[2:0] == 3'd5 && shadow[{buf_addr[6:3], 3'd0}][2]) begin
            head = shadow[{buf_addr[6:3], 3'd0}];
            now_bit = ($time - slot_zero_ps) / BIT_PS;
            end_bit = now_bit - ((now_bit - buf_data[7:0]) % 160);
            end_ps = slot_zero_ps + end_bit * BIT_PS;
            end_base = end_ps - T0 - offset_at(end_ps);
            index = (end_base + FRAME_PS / 2) / FRAME_PS - 1;
            sent = frame_mem[index];
            // the status word was written one cycle before word 5
            true_end = T0 + (index + 1) * 64'sd400000 + offset_at(end_ps);
            write_delay = $time - 10000 - true_end;
            if (write_delay > delay_max)
                delay_max = write_delay;
            expect_event = end_bit / 160 + ((e_valid && buf_data[7:0] > e_pos) ? 1 : 0);

            if (!head[3]) begin
                lost = lost + 1;
                if (index >= 0 && index < MAX_FRAMES)
                    frame_lost[index] = 1'b1;
                if (index != bad_frame && !buf_data[8]) begin
                    $display("FAIL frame %0d lost outside a delay move", index);
                    errors = errors + 1;
                end
            end else begin
                checked = checked + 1;
                if (index == bad_frame) begin
                    $display("FAIL frame %0d with a flipped bit passed the CRC", index);
                    errors = errors + 1;
                end
                if (head[11:7] !== sent[150:146] || head[6:4] !== sent[153:151] || head[1:0] !== sent[145:144]) begin
                    $display("FAIL frame %0d header fields %h", index, head);
                    errors = errors + 1;
                end
                for (w = 0; w < 4; w = w + 1)
                    if (shadow[{buf_addr[6:3], 3'd0} + w + 1] !== {4'h0, sent[143 - 32 * w -: 32]}) begin
                        $display("FAIL frame %0d payload word %0d %h", index, w,
                                 shadow[{buf_addr[6:3], 3'd0} + w + 1]);
                        errors = errors + 1;
                    end
                if (head[35:12] !== expect_event[23:0] || buf_addr[6:3] !== expect_event[3:0]) begin
                    $display("FAIL frame %0d event number %0d, expected %0d", index, head[35:12], expect_event);
                    errors = errors + 1;
                end
            end

            // frame end: the last bit leaves the pins inside (frame_pos, frame_pos + 1]
            if (first_pos < 0) begin
                first_pos = buf_data[7:0];
                if (pos_at_align != first_pos) begin
                    $display("FAIL frame_pos %0d when the lane aligned, first frame end %0d", pos_at_align,
                             first_pos);
                    errors = errors + 1;
                end
                pos_error = (T0 + (index + 1) * FRAME_PS + phase_ps) - end_ps;
                $display("frame end position %0d, last bit ends %0d ps after it", first_pos, pos_error);
                if (pos_error < -300 || pos_error > BIT_PS + 300) begin
                    $display("FAIL frame end position off by %0d ps", pos_error);
                    errors = errors + 1;
                end
            end else if (buf_data[7:0] != first_pos) begin
                $display("FAIL frame end moved from %0d to %0d at frame %0d", first_pos, buf_data[7:0], index);
                errors = errors + 1;
                first_pos = buf_data[7:0];
            end
        end
    end

    // PROBE DWELL
    // Frames whose bits all entered the delay at one tap are visits to that tap, and the frames
    // between two visits are the moves. A probe visit lies a probe distance from the home tap.
    // It must last exactly one frame, the moves out and back one frame each, and the probe
    // with the step or the first frame of the wrap after it may lose at most three frames.
    integer probes = 0;
    integer probe_lost_max = 0;

    function integer distance;
        input integer a;
        input integer b;
        distance = a > b ? a - b : b - a;
    endfunction

    // the probe stops at the end of the taps
    function probe_tap;
        input integer t;
        input integer home;
        probe_tap = t != home && (distance(t, home) == PROBE_TAPS
                                  || ((t == 0 || t == 127) && distance(t, home) < PROBE_TAPS));
    endfunction

    task check_probes;
        input integer first;
        input integer last;
        integer f;
        integer t;
        integer home;
        integer visit_tap;
        integer visit_frames;
        integer visit_lost;
        integer move_frames;
        integer move_lost;
        integer move_first_lost;
        integer in_probe;
        integer chained;
        integer probe_start;
        integer cost;
        begin
            home = -1;
            visit_tap = -1;
            visit_frames = 0;
            visit_lost = 0;
            move_frames = 0;
            move_lost = 0;
            move_first_lost = 0;
            in_probe = 0;
            probe_start = -1;
            cost = 0;
            for (f = first; f <= last; f = f + 1) begin
                t = tap_low[f];
                if (tap_low[f] != tap_high[f]) begin
                    if (move_frames == 0)
                        move_first_lost = frame_lost[f];
                    move_frames = move_frames + 1;
                    move_lost = move_lost + frame_lost[f];
                end else if (move_frames == 0 && visit_frames > 0 && t == visit_tap) begin
                    visit_frames = visit_frames + 1;
                    visit_lost = visit_lost + frame_lost[f];
                end else begin
                    chained = 0;

                    // end of a probe visit
                    if (in_probe) begin
                        cost = cost + visit_lost;
                        if (visit_frames != 1) begin
                            $display("FAIL probe at frame %0d: %0d whole frames at tap %0d", probe_start,
                                     visit_frames, visit_tap);
                            errors = errors + 1;
                        end
                        if (t == home) begin
                            cost = cost + move_lost;
                            if (move_frames != 1) begin
                                $display("FAIL probe at frame %0d: the move back from tap %0d took %0d frames",
                                         probe_start, visit_tap, move_frames);
                                errors = errors + 1;
                            end
                        end else if (probe_tap(t, home)) begin
                            // the next probe may start in the frame after the move back
                            cost = cost + move_first_lost;
                            chained = 1;
                            if (move_frames != 2) begin
                                $display("FAIL probe at frame %0d: the delay went on from tap %0d to tap %0d in %0d frames",
                                         probe_start, visit_tap, t, move_frames);
                                errors = errors + 1;
                            end
                        end else if (distance(t, home) == TRACK_TAPS) begin
                            cost = cost + move_lost;
                            home = t;
                            if (move_frames > 2) begin
                                $display("FAIL probe at frame %0d: the move back and the step took %0d frames",
                                         probe_start, move_frames);
                                errors = errors + 1;
                            end
                        end else begin
                            // a wrap, whose frames after the first are not a cost of the probe
                            cost = cost + move_first_lost;
                            home = t;
                        end
                        probes = probes + 1;
                        if (cost > probe_lost_max)
                            probe_lost_max = cost;
                        if (cost > 3) begin
                            $display("FAIL probe at frame %0d lost %0d frames", probe_start, cost);
                            errors = errors + 1;
                        end
                        in_probe = 0;
                    end

                    // start of the next visit
                    if (chained) begin
                        in_probe = 1;
                        probe_start = f - 1;
                        cost = move_lost - move_first_lost;
                    end else if (home < 0) begin
                        home = t;
                    end else if (t == home) begin
                        if (move_frames > 0 && visit_tap == home) begin
                            $display("FAIL probe at frame %0d: the delay left tap %0d for %0d frames with no whole frame elsewhere",
                                     f - move_frames, home, move_frames);
                            errors = errors + 1;
                        end
                    end else if (probe_tap(t, home)) begin
                        in_probe = 1;
                        probe_start = f - move_frames;
                        cost = move_lost;
                        if (move_frames != 1) begin
                            $display("FAIL probe at frame %0d: the move from tap %0d to tap %0d took %0d frames",
                                     probe_start, home, t, move_frames);
                            errors = errors + 1;
                        end
                    end else begin
                        home = t;
                    end
                    visit_tap = t;
                    visit_frames = 1;
                    visit_lost = frame_lost[f];
                    move_frames = 0;
                    move_lost = 0;
                end
            end
        end
    endtask

    initial begin
        #(T0 + frames * FRAME_PS - 2 * FRAME_PS);
        if (align_frame >= 0)
            check_probes(align_frame + 2, (reset_frame >= 0 ? reset_frame : frames - 3) - 1);
        $display("frames checked %0d, lost %0d, status write at most %0d ps after the last bit, tap %0d, shift %0d, wraps %0d, losses %0d, bad %0d",
                 checked, lost, delay_max, status[14:8], $signed(status[18:16]), status[63:56], status[55:48],
                 status[47:32]);
        $display("probes %0d, at most %0d frames lost in a probe", probes, probe_lost_max);
        if (probes == 0) begin
            $display("FAIL no probe checked");
            errors = errors + 1;
        end
        if (align_frame < 0 || align_frame > align_limit) begin
            $display("FAIL no alignment within %0d frames", align_limit);
            errors = errors + 1;
        end
        if (align_frame >= 0 && want_edge >= 0 && edge_at_align != want_edge) begin
            $display("FAIL aligned with edge found %0d, expected %0d", edge_at_align, want_edge);
            errors = errors + 1;
        end
        if (align_frame >= 0 && want_tap >= 0 && tap_at_align != want_tap) begin
            $display("FAIL aligned at tap %0d, expected %0d", tap_at_align, want_tap);
            errors = errors + 1;
        end
        if (align_frame >= 0 && want_scans >= 0 && scans_at_align != want_scans) begin
            $display("FAIL aligned after %0d scans, expected %0d", scans_at_align, want_scans);
            errors = errors + 1;
        end
        if (align_frame >= 0 && want_pos >= 0 && pos_at_align != want_pos) begin
            $display("FAIL aligned with frame_pos %0d, expected %0d", pos_at_align, want_pos);
            errors = errors + 1;
        end
        if (checked < frames - align_frame - 40 - 220 * resets) begin
            $display("FAIL only %0d frames checked", checked);
            errors = errors + 1;
        end
        if (lost > max_lost) begin
            $display("FAIL %0d frames lost, limit %0d", lost, max_lost);
            errors = errors + 1;
        end
        if (status[55:48] != 0) begin
            $display("FAIL alignment lost %0d times", status[55:48]);
            errors = errors + 1;
        end
        if (want_wrap && status[63:56] == 0) begin
            $display("FAIL no delay wrap");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tm_lane_rx");
        else
            $display("FAIL tm_lane_rx errors %0d", errors);
        $finish;
    end

endmodule
