// Input end E of the latest aligned lane, with the forward step and return rules.
module tm_input_end #(
    parameter integer RETURN_FRAMES = 4096
) (
    input  wire            clk,               // right lane clock
    input  wire            rst,
    input  wire [5:0]      slot_count,        // right-side timeline

    input  wire [29:0]     lane_aligned,      // levels from both lane domains
    input  wire [30*8-1:0] lane_pos,          // frame_pos of each lane on its own side

    input  wire [29:0]     end_enable,
    input  wire [15:0]     align_timeout,     // frames
    input  wire [7:0]      skew_window,       // bits after E
    input  wire [7:0]      side_offset,       // right = left + offset, two's complement

    output reg             e_valid,
    output reg  [7:0]      e_pos,
    output reg             e_step,
    output reg             e_return,
    output reg             e_latch_toggle,
    output reg             e_step_toggle,
    output reg  [29:0]     in_window,
    output reg  [15:0]     step_count,
    output reg  [15:0]     return_count
);

    localparam integer RETURN_BITS = $clog2(RETURN_FRAMES + 1);
    localparam integer RETURN_INT = RETURN_FRAMES - 1;
    localparam [RETURN_BITS-1:0] RETURN_LAST = RETURN_INT[RETURN_BITS-1:0];

    // ALIGNED LEVELS
    (* tm_cdc = "sync:8.0", keep *) reg [29:0] aligned_meta;
    reg [29:0] aligned_sync;
    reg [29:0] aligned_before;   // aligned at the previous scan too

    always @(posedge clk) begin
        aligned_meta <= lane_aligned;
        aligned_sync <= aligned_meta;
    end

    // SCAN OF THE LANES, ONE PER CYCLE
    // A lane's position is used only when it was aligned at two scans in a row, so the
    // position bus of a left lane has been stable for a frame when it is sampled.
    // The lane is also held as a one-hot select, which picks the lane's inputs with an
    // AND-OR and is empty whenever no scan runs.
    reg  [4:0]  scan_lane;
    reg  [29:0] scan_select;
    reg         scan_run;
    wire        scan_begin = slot_count == 6'd0;

    (* tm_cdc = "static:20.0", keep *) reg [7:0] pos_sample;
    reg        usable_1;
    reg        enabled_1;
    reg        left_1;
    reg        first_1;
    reg        last_1;
    reg        valid_1;

    reg [7:0]  pos_picked;
    integer    lane;

    always @(*) begin
        pos_picked = 8'd0;
        for (lane = 0; lane < 30; lane = lane + 1)
            pos_picked = pos_picked | (lane_pos[8 * lane +: 8] & {8{scan_select[lane]}});
    end

    always @(posedge clk) begin
        if (rst) begin
            scan_run <= 1'b0;
            scan_lane <= 5'd0;
            scan_select <= 30'd0;
            valid_1 <= 1'b0;
            aligned_before <= 30'd0;
        end else begin
            valid_1 <= scan_run;
            if (scan_begin) begin
                scan_run <= 1'b1;
                scan_lane <= 5'd0;
                scan_select <= 30'd1;
            end else if (scan_run) begin
                scan_lane <= scan_lane + 5'd1;
                scan_select <= {scan_select[28:0], 1'b0};
                if (scan_lane == 5'd29)
                    scan_run <= 1'b0;
            end
            for (lane = 0; lane < 30; lane = lane + 1)
                if (scan_select[lane])
                    aligned_before[lane] <= aligned_sync[lane];
        end
        pos_sample <= pos_picked;
        usable_1 <= |(aligned_sync & aligned_before & scan_select);
        enabled_1 <= |(end_enable & scan_select);
        left_1 <= scan_lane < 5'd15;
        first_1 <= scan_lane == 5'd0;
        last_1 <= scan_lane == 5'd29;
    end

    // right-side position
    wire signed [9:0] right_raw = $signed({2'b00, pos_sample})
                                  + (left_1 ? $signed({{2{side_offset[7]}}, side_offset}) : 10'sd0);
    reg  [7:0] pos_2;
    reg        usable_2;
    reg        enabled_2;
    reg        first_2;
    reg        last_2;
    reg        valid_2;

    always @(posedge clk) begin
        valid_2 <= valid_1 && !rst;
        usable_2 <= usable_1;
        enabled_2 <= enabled_1;
        first_2 <= first_1;
        last_2 <= last_1;
        if (right_raw[9])
            pos_2 <= plus_160(right_raw[7:0]);
        else if (at_least_160(right_raw[8:0]))
            pos_2 <= minus_160(right_raw[7:0]);
        else
            pos_2 <= right_raw[7:0];
    end

    // distance after the reference, -80 to 79 bits
    // Before E is latched the reference is the first usable lane of the previous scan, so it
    // stays still while a scan runs.
    reg        have_reference;
    reg  [7:0] reference;
    reg        next_found;
    reg  [7:0] next_reference;
    wire [7:0] base = e_valid ? e_pos : (have_reference ? reference : pos_2);
    wire [8:0] gap_raw = {1'b0, pos_2} - {1'b0, base};
    wire [7:0] window = at_least_80(skew_window) ? 8'd79 : skew_window;

    // gap modulo 160, then its signed value and the window tests
    reg  [7:0] gap_mod;
    reg        usable_3;
    reg        enabled_3;
    reg        first_3;
    reg        last_3;
    reg        valid_3;

    always @(posedge clk) begin
        valid_3 <= valid_2 && !rst;
        gap_mod <= gap_raw[8] ? plus_160(gap_raw[7:0]) : gap_raw[7:0];
        usable_3 <= usable_2;
        enabled_3 <= enabled_2;
        first_3 <= first_2;
        last_3 <= last_2;
        if (rst || (valid_2 && first_2))
            next_found <= 1'b0;
        if (valid_2 && usable_2 && enabled_2 && (first_2 || !next_found)) begin
            next_found <= 1'b1;
            next_reference <= pos_2;
        end
    end

    reg signed [8:0] gap_4;
    reg        usable_4;
    reg        enabled_4;
    reg        first_4;
    reg        last_4;
    reg [29:0] select_4;     // one-hot lane, empty without valid_4
    reg        valid_4;
    wire       in_reach = gap_mod <= window;
    reg        late_4;       // after E, inside the window
    reg        beyond_4;     // after the window
    reg        before_4;     // at E or before it

    always @(posedge clk) begin
        valid_4 <= valid_3 && !rst;
        gap_4 <= at_least_80(gap_mod) ? {!at_least_160({1'b0, gap_mod}), minus_160(gap_mod)} : {1'b0, gap_mod};
        late_4 <= gap_mod != 8'd0 && in_reach;
        beyond_4 <= !in_reach && !at_least_80(gap_mod);
        before_4 <= gap_mod == 8'd0 || at_least_80(gap_mod);
        usable_4 <= usable_3;
        enabled_4 <= enabled_3;
        first_4 <= first_3;
        last_4 <= last_3;
        // Lanes arrive in unbroken runs that start at lane 0, and a reset empties every
        // stage at once, so the select of a later lane is the one before shifted by one.
        if (rst || !valid_3)
            select_4 <= 30'd0;
        else
            select_4 <= first_3 ? 30'd1 : {select_4[28:0], 1'b0};
    end

    // SCAN RESULTS
    reg               counted;
    reg               all_ready;
    reg               any_late;
    reg signed [8:0]  latest;       // over in-window lanes, or over all lanes before E
    reg signed [8:0]  late_most;
    reg [29:0]        outside;
    wire              scan_done = valid_4 && last_4;
    wire              inside_4 = e_valid && usable_4 && before_4;
    wire              outside_4 = e_valid && usable_4 && beyond_4;
    wire              contributes = usable_4 && enabled_4 && (!e_valid || !beyond_4);

    always @(posedge clk) begin
        if (rst) begin
            counted <= 1'b0;
            all_ready <= 1'b1;
            any_late <= 1'b0;
            latest <= -9'sd80;
            late_most <= 9'sd0;
            return_count <= 16'd0;
        end else if (valid_4) begin
            // latest end over the lanes that count, those inside the window once E is latched
            if (first_4) begin
                counted <= contributes;
                latest <= gap_4;
            end else if (contributes && (!counted || gap_4 > latest)) begin
                counted <= 1'b1;
                latest <= gap_4;
            end

            if (first_4)
                all_ready <= usable_4 || !enabled_4;
            else if (enabled_4 && !usable_4)
                all_ready <= 1'b0;

            // forward step candidates and the per-lane window
            if (first_4) begin
                any_late <= 1'b0;
                late_most <= 9'sd0;
            end
            if (e_valid && usable_4 && enabled_4 && late_4) begin
                any_late <= 1'b1;
                if (gap_4 > late_most || first_4)
                    late_most <= gap_4;
            end
            if (!outside_4 && inside_4 && |(outside & select_4))
                return_count <= return_count + 16'd1;
        end
    end

    // Each lane bit is written with its own select as the enable.
    always @(posedge clk)
        if (rst) begin
            in_window <= 30'd0;
            outside <= 30'd0;
        end else begin
            for (lane = 0; lane < 30; lane = lane + 1)
                if (select_4[lane]) begin
                    in_window[lane] <= inside_4;
                    if (outside_4 || inside_4)
                        outside[lane] <= outside_4;
                end
        end

    // LATCH, STEP AND RETURN
    reg [15:0]            waited;
    reg [RETURN_BITS-1:0] below;
    reg                   decide;

    // one shift serves the latch, the forward step and the return
    wire [7:0]        shift_from = e_valid ? e_pos : reference;
    wire signed [8:0] shift_by = e_valid && any_late ? late_most : latest;
    wire [7:0]        e_next = shifted(shift_from, shift_by);

    always @(posedge clk)
        decide <= scan_done && !rst;

    always @(posedge clk) begin
        e_step <= 1'b0;
        e_return <= 1'b0;
        if (rst) begin
            have_reference <= 1'b0;
            e_valid <= 1'b0;
            e_pos <= 8'd0;
            e_latch_toggle <= 1'b0;
            e_step_toggle <= 1'b0;
            waited <= 16'd0;
            below <= {RETURN_BITS{1'b0}};
            step_count <= 16'd0;
        end else if (decide) begin
            have_reference <= next_found;
            reference <= next_reference;
            if (!e_valid) begin
                // wait for every enabled lane, up to the timeout
                if (waited != 16'hFFFF)
                    waited <= waited + 16'd1;
                if (counted && have_reference && (all_ready || waited >= align_timeout)) begin
                    e_valid <= 1'b1;
                    e_pos <= e_next;
                    e_latch_toggle <= ~e_latch_toggle;
                    step_count <= 16'd0;
                    below <= {RETURN_BITS{1'b0}};
                end
            end else if (any_late) begin
                e_pos <= e_next;
                e_step <= 1'b1;
                e_step_toggle <= ~e_step_toggle;
                step_count <= step_count + 16'd1;
                below <= {RETURN_BITS{1'b0}};
            end else if (counted && latest < 0) begin
                // With every END_ENABLE lane's end known, E follows the latest end at once.
                // While one is missing, E is held for RETURN_FRAMES frames, so that a
                // lane realigning at the old end does not move E back and forth.
                if (all_ready || below == RETURN_LAST) begin
                    e_pos <= e_next;
                    e_step <= 1'b1;
                    e_step_toggle <= ~e_step_toggle;
                    e_return <= 1'b1;
                    e_latch_toggle <= ~e_latch_toggle;
                    step_count <= 16'd0;
                    below <= {RETURN_BITS{1'b0}};
                end else begin
                    below <= below + 1'b1;
                end
            end else begin
                below <= {RETURN_BITS{1'b0}};
            end
        end
    end

    function [7:0] shifted;
        input [7:0]        position;
        input signed [8:0] distance;
        reg   signed [9:0] sum;
        begin
            sum = $signed({2'b00, position}) + distance;
            if (sum[9])
                shifted = plus_160(sum[7:0]);
            else if (at_least_160(sum[8:0]))
                shifted = minus_160(sum[7:0]);
            else
                shifted = sum[7:0];
        end
    endfunction

    // CONSTANTS AS LOGIC
    // 160 has five low zero bits, so adding or taking it touches only the top three bits.
    function [7:0] plus_160;
        input [7:0] value;
        plus_160 = {value[7:5] + 3'd5, value[4:0]};
    endfunction

    function [7:0] minus_160;
        input [7:0] value;
        minus_160 = {value[7:5] + 3'd3, value[4:0]};
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function at_least_160;
        input [8:0] value;
        at_least_160 = value[8] || value[7] && (value[6] || value[5]);
    endfunction

    function at_least_80;
        input [7:0] value;
        at_least_80 = value[7] || value[6] && (value[5] || value[4]);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
