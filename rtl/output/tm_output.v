// Output buffer, framer and serializer of the four output lanes, placed at E + 400.
module tm_output (
    // core side
    input  wire           core_clk,
    input  wire           core_rst,
    input  wire           ob_pay_we,
    input  wire [5:0]     ob_pay_addr,     // half in 5, global candidate index in 4:0
    input  wire [31:0]    ob_pay_data,
    input  wire           ob_meta_we,
    input  wire           ob_meta_half,    // half of the event's track words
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
    // A summary is stored by the parity of its event number, where the
    // capture looks for it, together with the half that holds its track
    // words. The fields are kept in block RAM. The number, valid bit and
    // track word half stay in flip-flops, because the capture copies them
    // straight into the lane clock domain.
    (* ram_style = "block" *) reg [107:0] summary_fields [0:1];  // flags 110:104, tag, ranks, indices 100:0
    reg [29:0]  summary_number;          // event number bits 15:1, of the odd number in 29:15
    reg [1:0]   summary_valid;
    reg [1:0]   summary_payload;         // half of the track words
    wire        write_parity = ob_meta_data[112];

    always @(posedge core_clk)
        if (core_rst)
            summary_valid <= 2'b00;
        else if (ob_meta_we)
            summary_valid[write_parity] <= 1'b1;

    always @(posedge core_clk)
        if (ob_meta_we) begin
            summary_fields[write_parity] <= {ob_meta_data[110:104], ob_meta_data[100:0]};
            if (write_parity)
                summary_number[29:15] <= ob_meta_data[127:113];
            else
                summary_number[14:0] <= ob_meta_data[127:113];
            summary_payload[write_parity] <= ob_meta_half;
        end

    // E OF EACH EVENT
    // The frame of event n is placed with E as it stands at right slot 0 of
    // n, the value that tm_launch launches n with. tm_input_end moves E only
    // at slot 37, so taking it at the end of slot 39 is exact.
    reg [8:0] e_history [0:3];           // valid bit and E, of this event and the three before
    integer   age;

    always @(posedge clk)
        if (rst)
            for (age = 0; age < 4; age = age + 1)
                e_history[age] <= 9'd0;
        else if (running && slot_count == 6'd39) begin
            e_history[0] <= {e_valid, e_pos};
            for (age = 1; age < 4; age = age + 1)
                e_history[age] <= e_history[age - 1];
        end

    // FRAME POSITION ON THE RIGHT TIMELINE
    // The first bit of event n leaves the pins at bit 160 n + E + 401. A
    // stream group made in lane cycle c reaches the pins in cycle c + 4, so
    // frame group 0 is made at lane cycle 40 n + lead, with lead = (E + 1) / 4
    // + 96. frame_group is registered from the group of the next cycle, which
    // is the slot count less lead - 1, kept as lead_frames * 40 + lead_groups.
    function [9:0] lead_of;              // lead frames, lead groups and residual of lead - 1
        input [7:0] position;
        reg   [5:0] quarter;
        begin
            quarter = position[7:2] + {5'd0, &position[1:0]};
            if (quarter >= 6'd25)
                lead_of = {2'd3, quarter - 6'd25, position[1:0] + 2'd1};
            else
                lead_of = {2'd2, quarter + 6'd15, position[1:0] + 2'd1};
        end
    endfunction

    function [5:0] group_of;
        input [5:0] slot;
        input [5:0] lead;
        reg   [6:0] difference;
        begin
            difference = {1'b0, slot} - {1'b0, lead};
            // adding 40 leaves the low three bits as they are
            group_of = {difference[5:3] + {difference[6], 1'b0, difference[6]}, difference[2:0]};
        end
    endfunction

    reg  [1:0] started;                  // 01 loads E, 11 runs
    reg  [7:0] e_used;
    reg  [1:0] residual;
    reg  [5:0] lead_groups;
    reg  [1:0] lead_frames;
    reg  [5:0] frame_group;
    wire       running_frames = started[1];
    wire [9:0] lead_start = lead_of(e_pos);

    // NEXT FRAME AND ITS E
    // Group 36 picks the E of the next frame's event, and group 38 decides
    // from its lead whether E moves and which event group 39 captures.
    reg  [8:0]  e_next;
    reg  [9:0]  lead_next;
    reg         picked;
    reg  [9:0]  lead_pending;
    reg         move_armed;
    reg         capture_blocked;
    reg         numbered;
    reg  [23:0] next_number;
    wire        moves = e_next[8] && e_next[7:0] != e_used;
    wire        same_lead = lead_next[9:2] == {lead_frames, lead_groups};
    wire        frame_sooner = lead_next[9:2] == {lead_frames - 2'd1, lead_groups};  // from E = 159 to 0, 1 or 2
    wire        behind_3_at_36 = lead_frames[0] && lead_groups >= 6'd3;
    wire [1:0]  behind_at_38 = lead_frames - {1'b0, lead_groups == 6'd0};

    always @(posedge clk) begin
        if (frame_group == 6'd36)
            e_next <= behind_3_at_36 ? e_history[3] : e_history[2];
        lead_next <= lead_of(e_next[7:0]);
        if (frame_group == 6'd38) begin
            lead_pending <= lead_next;
            // With a new lead the summary is captured at the new group 39. An
            // earlier E in the same group sends no frame at the next group 0.
            // A lead one frame shorter starts the frame after next at once.
            capture_blocked <= same_lead ? e_next[7:0] < e_used : !frame_sooner;
            next_number <= event_count - {22'd0, behind_at_38} + {23'd0, moves && frame_sooner};
        end
    end

    // Both flags wait for groups 36 and 38 after a start, and a move is
    // armed for one group 39 only.
    always @(posedge clk)
        if (!running_frames) begin
            picked <= 1'b0;
            numbered <= 1'b0;
            move_armed <= 1'b0;
        end else if (frame_group == 6'd36) begin
            picked <= 1'b1;
        end else if (frame_group == 6'd38) begin
            numbered <= picked;
            move_armed <= picked && moves;
        end else if (frame_group == 6'd39) begin
            move_armed <= 1'b0;
        end

    wire relatch = numbered && frame_group == 6'd39 && move_armed;
    wire capture = numbered && frame_group == 6'd39 && !(move_armed && capture_blocked) && e_valid && running;

    always @(posedge clk)
        if (rst || !e_valid || !running)
            started <= 2'b00;
        else
            started <= {started[0], 1'b1};

    always @(posedge clk)
        if (!running_frames) begin
            e_used <= e_pos;
            {lead_frames, lead_groups, residual} <= lead_start;
        end else if (relatch) begin
            e_used <= e_next[7:0];
            {lead_frames, lead_groups, residual} <= lead_pending;
        end

    always @(posedge clk)
        frame_group <= group_of(slot_count, relatch ? lead_pending[7:2] : lead_groups);

    // FRAME STATE
    // After a start or a move of E the output stays idle until a frame whose
    // summary was captured at its own place, and the first frame sent after
    // a move carries the latency-step flag.
    reg        summary_ready;
    reg        summary_ok;
    reg        waiting;
    reg        step_pending;
    reg        frame_step;
    reg        sending;
    wire       summary_found;

    // In group 0 after a capture the number compare decides at once, and
    // summary_ok holds its result from group 1 on.
    wire first_group = frame_group == 6'd0 && summary_ready;
    wire summary_now = first_group ? summary_found : summary_ok;
    wire active = running_frames && (!waiting || first_group);
    wire emit = active && (sending || summary_now);

    always @(posedge clk)
        if (!running_frames) begin
            waiting <= 1'b1;
            step_pending <= 1'b0;
            frame_step <= 1'b0;
        end else begin
            if (relatch) begin
                waiting <= 1'b1;
                step_pending <= 1'b1;
            end else if (frame_group == 6'd0 && summary_ready) begin
                waiting <= 1'b0;
            end
            if (emit && frame_group == 6'd0) begin
                frame_step <= step_pending;
                step_pending <= 1'b0;
            end
        end

    // Events that were never launched send no late frames after a start.
    always @(posedge clk)
        if (rst || !running_frames)
            sending <= 1'b0;
        else if (active && frame_group == 6'd0 && summary_now)
            sending <= 1'b1;

    // SUMMARY CAPTURE AT FRAME GROUP 39
    // The number, valid bit and track word half of both halves are copied
    // as they are, so the crossing has no logic in it, and group 0 compares
    // the copy of the half that the frame's number selects. The fields leave
    // the block RAM 4.3 ns after the capture edge, so they are copied into
    // fabric registers in group 0 and read from group 1 on.
    (* tm_cdc = "schedule:10.0", keep *) reg [1:0]  copy_valid;
    (* tm_cdc = "schedule:10.0", keep *) reg [29:0] copy_number;
    (* tm_cdc = "schedule:10.0", keep *) reg [1:0]  copy_payload;
    (* tm_cdc = "schedule:10.0", keep *) reg [107:0] frame_fields;
    reg [107:0] fields;
    reg         copy_fields;
    reg [23:0]  frame_number;
    reg         frame_payload;           // half of the frame's track words
    reg [4:0]   frame_tag;

    always @(posedge clk)
        if (capture) begin
            copy_valid <= summary_valid;
            copy_number <= summary_number;
            copy_payload <= summary_payload;
        end

    wire frame_odd = frame_number[0];
    assign summary_found = (frame_odd ? copy_valid[1] : copy_valid[0])
                           && (frame_odd ? copy_number[29:15] : copy_number[14:0]) == frame_number[15:1];

    always @(posedge clk)
        if (rst) begin
            summary_ok <= 1'b0;
            summary_ready <= 1'b0;
            frame_number <= 24'd0;
            late_count <= 16'd0;
        end else begin
            if (capture)
                summary_ready <= 1'b1;
            else if (frame_group == 6'd0)
                summary_ready <= 1'b0;
            if (capture)
                frame_number <= next_number;
            if (first_group)
                summary_ok <= summary_found;
            if (emit && frame_group == 6'd0 && !summary_now && late_count != 16'hFFFF)
                late_count <= late_count + 16'd1;
        end

    always @(posedge clk)
        if (first_group)
            frame_payload <= frame_odd ? copy_payload[1] : copy_payload[0];

    always @(posedge clk)
        if (capture && !rst)
            frame_fields <= summary_fields[next_number[0]];

    always @(posedge clk) begin
        copy_fields <= capture;
        if (copy_fields)
            fields <= frame_fields;
    end

    // HEADER FLAGS
    // The core's latency-step bit (106) is not used. The output path flags
    // the first frame that it places at a new E.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] frame_summary = {17'd0, fields[107:101], 3'd0, fields[100:0]};  // summary word layout
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0] flags = summary_ok ? frame_summary[110:104] & 7'b111_1011 : 7'b010_0000;
    wire [4:0] tag = summary_ok ? frame_summary[100:96] : frame_tag + 5'd1;
    wire [7:0] lane_flags = {flags[6], 1'b0, flags[4], flags[5], flags[2] | frame_step, flags[3],
                             flags[0], flags[1]};

    // the tag of the frame being sent, from group 2 on
    always @(posedge clk)
        if (rst)
            frame_tag <= 5'd0;
        else if (emit && frame_group == 6'd1)
            frame_tag <= tag;

    // LANES
    wire [3:0] stream_bits [0:3];
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : lane
            // Every lane keeps its own copy of the payload words, written by
            // the core and fetched by index at frame groups 1, 9, 17 and 25.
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
            reg [31:0] track_hold;
            reg [31:0] shifter;
            reg [3:0]  group_bits;
            reg [15:0] crc;
            wire [15:0] crc_next;

            always @(posedge clk)
                if (frame_group[2:0] == 3'd1 && !frame_group[5])
                    track_word <= rank_valid[fetch_rank] ? payload[{frame_payload, fetch_index}] : 32'd0;

            // the block RAM output goes straight into a fabric register
            always @(posedge clk)
                if (frame_group[2:0] == 3'd2)
                    track_hold <= track_word;

            // The first header nibble is constant, so the summary fields are
            // needed only from group 1.
            reg [31:0] source;

            always @(*)
                case (frame_group)
                    6'd0:    source = {header[15:12], 28'd0};
                    6'd1:    source = {header[11:0], 20'd0};
                    6'd4,
                    6'd12,
                    6'd20,
                    6'd28:   source = track_hold;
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
                        spy_data[36 * q +: 36] <= {frame_number, frame_tag, count, 1'b1, ~summary_ok,
                                                   lane_flags[2 * q +: 2]};
                    else
                        spy_data[36 * q +: 36] <= {4'h0, track_hold};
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
