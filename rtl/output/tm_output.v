// Output buffer, framer and serializer of the four output lanes, placed at E + 400.
module tm_output (
    // core side
    input  wire           core_clk,
    input  wire           core_rst,
    input  wire           ob_pay_we,
    input  wire [5:0]     ob_pay_addr,     // half in 5, global candidate index in 4:0
    input  wire [31:0]    ob_pay_data,
    input  wire           ob_meta_we,
    input  wire           ob_meta_half,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]   ob_meta_data,    // bits 111 and 103:101 carry no field
    /* verilator lint_on UNUSEDSIGNAL */

    // right lane side
    input  wire           clk,
    input  wire           eclk,
    input  wire           rst,
    input  wire           gear_rst,        // ODDRX2F, released with the edge clock stopped
    input  wire           running,
    input  wire [5:0]     slot_count,
    input  wire [23:0]    event_count,
    input  wire           e_valid,
    input  wire [7:0]     e_pos,

    output wire [3:0]     out_data,
    output wire           out_clk,
    output reg  [3:0]     spy_we,
    output reg  [4*36-1:0] spy_data,
    output reg  [15:0]    late_count
);

    // SUMMARY REGISTERS, CORE CLOCK
    // The fields read from the frame start on are kept in block RAM, which the capture
    // reads. The event number and the latency-step flag decide a new E in the capture
    // cycle itself, so their two copies stay in fabric registers.
    (* ram_style = "block" *) reg [107:0] summary_fields [0:1];  // flags 110:104, tag, ranks, indices 100:0
    reg [15:0]  summary_number [0:1];
    reg [1:0]   summary_step;
    reg [1:0]   summary_valid;

    always @(posedge core_clk)
        if (core_rst)
            summary_valid <= 2'b00;
        else if (ob_meta_we)
            summary_valid[ob_meta_half] <= 1'b1;

    always @(posedge core_clk)
        if (ob_meta_we) begin
            summary_fields[ob_meta_half] <= {ob_meta_data[110:104], ob_meta_data[100:0]};
            summary_number[ob_meta_half] <= ob_meta_data[127:112];
            summary_step[ob_meta_half] <= ob_meta_data[106];
        end

    // FRAME POSITION ON THE RIGHT TIMELINE
    // The first bit of event n leaves the pins at bit 160 n + e_pos + 401.
    // A stream group produced in lane cycle c reaches the pins in cycle
    // c + 4, so frame group 0 is produced at lane cycle 40 n + lead, with
    // lead = (e_pos + 1) / 4 + 96 split into 40 lead_frames + lead_groups.
    reg        started;

    // A new E is decided from the core's summary registers, so every register
    // that takes it is a scheduled capture.
    (* tm_cdc = "schedule:10.0", keep *) reg [7:0] e_used;
    (* tm_cdc = "schedule:10.0", keep *) reg [1:0] residual;
    (* tm_cdc = "schedule:10.0", keep *) reg [5:0] lead_groups;
    (* tm_cdc = "schedule:10.0", keep, fsm_encoding = "none" *) reg [1:0] lead_frames;  // FSM recoding drops the mark
    (* tm_cdc = "schedule:10.0", keep *) reg       waiting;

    // A lead of 120 or more, three frames, begins at e_pos 95. Modulo 64 the groups are
    // lead - 120 = e_pos / 4 + 40 and lead - 80 = e_pos / 4 + 16, rounded up.
    wire        lead_far = e_pos[7] || e_pos[6] && (e_pos[5] || &e_pos[4:0]);
    wire [5:0]  lead_offset = lead_far ? 6'd40 : 6'd16;
    wire [5:0]  lead_groups_next = e_pos[7:2] + lead_offset + {5'd0, &e_pos[1:0]};

    // Adding 40 leaves the low three bits as they are.
    wire [6:0]  group_difference = {1'b0, slot_count} - {1'b0, lead_groups};
    wire        group_wraps = group_difference[6];
    wire [5:0]  frame_group = {group_difference[5:3] + {group_wraps, 1'b0, group_wraps}, group_difference[2:0]};
    wire [1:0]  frames_behind = lead_frames - 2'd1 + {1'b0, group_wraps};  // 1 to 3
    wire        count_waits = started && frame_group == 6'd38;
    wire        capture = started && frame_group == 6'd39 && e_valid && running;
    reg         summary_ready;
    (* tm_cdc = "schedule:10.0", keep *) reg summary_ok;
    (* tm_cdc = "schedule:10.0", keep *) reg [1:0] e_waits;
    (* tm_cdc = "schedule:10.0", keep *) reg forced_step;
    (* tm_cdc = "schedule:10.0", keep *) reg [107:0] frame_fields;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] frame_summary = {17'd0, frame_fields[107:101], 3'd0, frame_fields[100:0]};  // summary word layout
    /* verilator lint_on UNUSEDSIGNAL */

    // SUMMARY OF THE NEXT FRAME
    wire [23:0] next_number = event_count - {22'd0, frames_behind};
    wire        half = !next_number[0];
    wire        summary_match = summary_valid[~half] && summary_number[~half] == next_number[15:0];

    // A new E is taken at the last group of a frame when the next frame's
    // summary carries the latency-step flag, which the core sets for the
    // first event launched after the step. Without a flagged summary it is
    // taken after three frames. When the next frame cannot begin at once,
    // the output stays idle until the next whole frame.
    wire step_next = summary_match && summary_step[~half];
    wire relatch = started && frame_group == 6'd39 && e_pos != e_used && (step_next || e_waits == 2'd3);

    always @(posedge clk)
        if (rst || !e_valid || !running)
            started <= 1'b0;
        else
            started <= 1'b1;

    always @(posedge clk)
        if (rst || !e_valid || !running) begin
            waiting <= 1'b1;
            e_waits <= 2'd0;
            forced_step <= 1'b0;
            residual <= 2'd0;
        end else if (!started || relatch) begin
            waiting <= 1'b1;
            e_waits <= 2'd0;
            forced_step <= started && !step_next;
            e_used <= e_pos;
            residual <= e_pos[1:0] + 2'd1;
            lead_groups <= lead_groups_next;
            lead_frames <= lead_far ? 2'd3 : 2'd2;
        end else begin
            if (count_waits)
                e_waits <= (e_pos == e_used || e_waits == 2'd3) ? e_waits & {2{e_pos != e_used}} : e_waits + 2'd1;
            if (frame_group == 6'd0 && summary_ready) begin
                waiting <= 1'b0;
                forced_step <= 1'b0;
            end
        end

    wire active = started && (!waiting || frame_group == 6'd0 && summary_ready);

    // After a start the output stays idle until the first event whose
    // summary is in place, so events that were never launched send no late
    // frames.
    reg  sending;
    wire emit = active && (sending || summary_ok);

    always @(posedge clk)
        if (rst || !started)
            sending <= 1'b0;
        else if (active && frame_group == 6'd0 && summary_ok)
            sending <= 1'b1;

    // SUMMARY CAPTURE AT FRAME GROUP 39
    reg [23:0] frame_number;
    reg [4:0]  last_tag;

    always @(posedge clk)
        if (rst) begin
            summary_ok <= 1'b0;
            summary_ready <= 1'b0;
            frame_number <= 24'd0;
            last_tag <= 5'd0;
            late_count <= 16'd0;
        end else begin
            if (capture)
                summary_ready <= 1'b1;
            else if (frame_group == 6'd0)
                summary_ready <= 1'b0;
            if (capture) begin
                frame_number <= next_number;
                summary_ok <= summary_match;
            end
            if (emit && frame_group == 6'd0) begin
                last_tag <= summary_ok ? frame_summary[100:96] : last_tag + 5'd1;
                if (!summary_ok && late_count != 16'hFFFF)
                    late_count <= late_count + 16'd1;
            end
        end

    always @(posedge clk)
        if (capture && !rst)
            frame_fields <= summary_fields[~half];

    // HEADER FLAGS
    wire [6:0] flags = summary_ok ? frame_summary[110:104] : 7'b010_0000;
    wire [4:0] tag = summary_ok ? frame_summary[100:96] : last_tag + 5'd1;
    wire [7:0] lane_flags = {flags[6], 1'b0, flags[4], flags[5],
                             flags[2] | (forced_step && frame_group == 6'd0), flags[3],
                             flags[0], flags[1]};

    // LANES
    wire [3:0] stream_bits [0:3];
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : lane
            // Every lane keeps its own copy of the payload words, written by
            // the core and fetched by index at frame groups 0, 8, 16 and 24.
            reg [31:0] payload [0:63];

            always @(posedge core_clk)
                if (ob_pay_we)
                    payload[ob_pay_addr] <= ob_pay_data;

            wire [3:0]  rank_valid = summary_ok ? frame_summary[80 + 4 * q +: 4] : 4'b0000;
            wire [2:0]  count = {2'b00, rank_valid[0]} + {2'b00, rank_valid[1]}
                              + {2'b00, rank_valid[2]} + {2'b00, rank_valid[3]};
            wire [1:0]  fetch_rank = frame_group[4:3];
            wire [19:0] lane_indices = frame_summary[20 * q +: 20];

            // An indexed part-select here became a multiplier block in synthesis.
            wire [4:0]  fetch_index = fetch_rank[1] ? (fetch_rank[0] ? lane_indices[19:15] : lane_indices[14:10])
                                                    : (fetch_rank[0] ? lane_indices[9:5] : lane_indices[4:0]);
            wire [15:0] header = {6'b101101, count, tag, lane_flags[2 * q +: 2]};

            (* tm_cdc = "schedule:10.0", keep *) reg [31:0] track_word;
            reg [31:0] shifter;
            reg [3:0]  group_bits;
            reg [15:0] crc;
            wire [15:0] crc_next;

            always @(posedge clk)
                if (frame_group[2:0] == 3'd0 && !frame_group[5])
                    track_word <= rank_valid[fetch_rank] ? payload[{frame_number[0], fetch_index}] : 32'd0;

            reg [31:0] source;

            always @(*)
                case (frame_group)
                    6'd0:    source = {header, 16'd0};
                    6'd4,
                    6'd12,
                    6'd20,
                    6'd28:   source = track_word;
                    6'd36:   source = {crc, 16'd0};
                    default: source = shifter;
                endcase

            tm_crc16 #(.WIDTH(4)) frame_crc (
                .crc_in  (frame_group == 6'd0 ? 16'hFFFF : crc),
                .data    (source[31:28]),
                .crc_out (crc_next)
            );

            always @(posedge clk) begin
                shifter <= {source[27:0], 4'd0};
                group_bits <= emit ? source[31:28] : 4'd0;
                if (frame_group < 6'd36)
                    crc <= crc_next;
            end

            assign stream_bits[q] = group_bits;

            // SPY RECORD
            always @(posedge clk)
                if (rst) begin
                    spy_we[q] <= 1'b0;
                end else begin
                    spy_we[q] <= emit && (frame_group == 6'd5 || frame_group == 6'd13 || frame_group == 6'd21
                                            || frame_group == 6'd29 || frame_group == 6'd37);
                    if (frame_group == 6'd37)
                        spy_data[36 * q +: 36] <= {frame_number, tag, count, 1'b1, ~summary_ok,
                                                   lane_flags[2 * q +: 2]};
                    else
                        spy_data[36 * q +: 36] <= {4'h0, track_word};
                end
        end
    endgenerate

    // GEARBOX SHIFT AND SERIALIZER
    // Every stream group is delayed by the residual of E over four bits, 0
    // to 3 bit periods, ahead of the ODDRX2F. The residual travels with its
    // group, so when E moves the last bits of the frame before still leave
    // with the old one and the new frame starts with the new one.
    reg [3:0] last_bits [0:3];
    reg [3:0] pin_bits [0:3];
    reg [1:0] stream_residual;
    reg [1:0] last_residual;
    integer   k;

    // The ODDRX2F takes a word on the first lane clock edge, before the
    // synchronous reset has cleared the stream, so its inputs power up at zero.
    initial begin
        pin_bits[0] = 4'd0;
        pin_bits[1] = 4'd0;
        pin_bits[2] = 4'd0;
        pin_bits[3] = 4'd0;
    end

    always @(posedge clk) begin
        stream_residual <= residual;
        last_residual <= stream_residual;
        for (k = 0; k < 4; k = k + 1) begin
            last_bits[k] <= stream_bits[k];
            if (rst)
                pin_bits[k] <= 4'd0;
            else
                pin_bits[k] <= (stream_bits[k] >> stream_residual) | tail_bits(last_bits[k][2:0], last_residual);
        end
    end

    // bits of the group before that the residual pushes into this group
    function [3:0] tail_bits;
        input [2:0] bits;
        input [1:0] amount;
        case (amount)
            2'd0:    tail_bits = 4'b0000;
            2'd1:    tail_bits = {bits[0], 3'b000};
            2'd2:    tail_bits = {bits[1:0], 2'b00};
            default: tail_bits = {bits[2:0], 1'b0};
        endcase
    endfunction

    generate
        for (q = 0; q < 4; q = q + 1) begin : serializer
            ODDRX2F data_out (
                .SCLK (clk), .ECLK (eclk), .RST (gear_rst),
                .D0 (pin_bits[q][3]), .D1 (pin_bits[q][2]), .D2 (pin_bits[q][1]), .D3 (pin_bits[q][0]),
                .Q (out_data[q])
            );
        end
    endgenerate

    // The forwarded clock rises at the start of every even bit.
    ODDRX2F clock_out (
        .SCLK (clk), .ECLK (eclk), .RST (gear_rst),
        .D0 (1'b1), .D1 (1'b0), .D2 (1'b1), .D3 (1'b0),
        .Q (out_clk)
    );

endmodule
