// Alignment, drift tracking, checks and slot writes of one lane receiver.
module tm_lane_align #(
    parameter integer IDDR_LATENCY = 2,    // lane cycles from a sample to the IDDRX2F outputs
    parameter integer BIT_TAPS     = 100,  // delay taps in one bit period
    parameter integer SCAN_STEP    = 4,
    parameter integer PROBE_TAPS   = 20,
    parameter integer TRACK_TAPS   = 8,
    parameter integer PROBE_FRAMES = 1000, // frames between two probes, at most 1023
    parameter integer HUNT_FRAMES  = 12,
    parameter integer CHECK_FRAMES = 3,
    parameter integer LOSS_FRAMES  = 4,
    parameter integer SHIFT_LIMIT  = 2,    // at most 2, so the word selection stays within 0 to 7
    parameter [0:0]   DIR_LATER    = 1'b0  // DELAYF DIRECTION level that adds delay
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  q,               // IDDRX2F word, oldest bit in 3
    output reg         delay_loadn,
    output reg         delay_move,
    output wire        delay_direction,

    input  wire [5:0]  slot_count,
    input  wire [23:0] event_count,
    input  wire        e_valid,         // quasi-static, from the right lane domain
    input  wire [7:0]  e_pos,
    input  wire [7:0]  side_offset,     // two's complement, zero on the right side

    output reg         aligned,
    output reg         frame_end,
    output reg  [7:0]  frame_pos,

    output wire        buf_we,
    output reg  [6:0]  buf_addr,
    output reg  [35:0] buf_data,
    output wire        spy_we,
    output wire [35:0] spy_data,

    output wire [63:0] status
);

    localparam [5:0] SYNC        = 6'b101101;
    localparam integer HALF_INT  = BIT_TAPS / 2;
    localparam integer WRAP_INT  = BIT_TAPS - TRACK_TAPS;
    localparam integer SHIFT_INT = BIT_TAPS - TRACK_TAPS - PROBE_TAPS + 1;
    localparam integer SEND_INT  = 128 - SCAN_STEP;
    localparam integer TEND_INT  = 128 - TRACK_TAPS;
    localparam integer SKEW_INT  = 37 - IDDR_LATENCY;
    localparam integer MOVE_INT  = 35 - IDDR_LATENCY;
    localparam integer TRAIL_INT = IDDR_LATENCY + 3;
    localparam integer HUNT_INT  = HUNT_FRAMES * 40;
    localparam integer CHECK_INT = CHECK_FRAMES - 1;
    localparam integer LOSS_INT  = LOSS_FRAMES - 1;
    localparam integer LOW_INT   = -SHIFT_LIMIT;

    localparam [6:0] HALF_TAPS   = HALF_INT[6:0];
    localparam [6:0] WRAP_TAPS   = WRAP_INT[6:0];
    localparam [6:0] WRAP_SHIFT  = SHIFT_INT[6:0];   // steps left when the wrap crosses the bit edge
    localparam [6:0] SCAN_TAPS   = SCAN_STEP[6:0];
    localparam [6:0] PROBE_MAX   = PROBE_TAPS[6:0];
    localparam [6:0] PROBE_LOW   = (7'd1 << $clog2(PROBE_TAPS)) - 7'd1;   // bits of a distance below PROBE_MAX
    localparam [6:0] TRACK_STEP  = TRACK_TAPS[6:0];
    localparam [9:0] SCAN_END    = SEND_INT[9:0];    // first tap past the scan
    localparam [9:0] TRACK_END   = TEND_INT[9:0];    // first tap with no room for a step up
    localparam [5:0] SLOT_SKEW   = SKEW_INT[5:0];
    localparam [5:0] MOVE_EARLY  = MOVE_INT[5:0];    // frame word that starts a move into the next frame
    localparam [9:0] HUNT_CYCLES = HUNT_INT[9:0];
    localparam [9:0] PROBE_GAP   = PROBE_FRAMES[9:0];
    localparam [1:0] CHECK_LAST  = CHECK_INT[1:0];
    localparam [2:0] LOSS_LAST   = LOSS_INT[2:0];
    localparam [2:0] SHIFT_HIGH  = SHIFT_LIMIT[2:0];
    localparam [2:0] SHIFT_LOW   = LOW_INT[2:0];

    localparam [2:0] M_LOAD    = 3'd0;
    localparam [2:0] M_SCAN    = 3'd1;
    localparam [2:0] M_CENTRE  = 3'd2;
    localparam [2:0] M_ACQUIRE = 3'd3;
    localparam [2:0] M_TRACK   = 3'd4;

    localparam [2:0] P_IDLE    = 3'd0;
    localparam [2:0] P_OUT     = 3'd1;
    localparam [2:0] P_START   = 3'd2;
    localparam [2:0] P_END     = 3'd3;
    localparam [2:0] P_BACK    = 3'd4;
    localparam [2:0] P_STEP    = 3'd5;

    // Comparisons are written as logic, because Yosys puts every relational operator on a
    // carry chain.
    function below;
        input [9:0] value;
        input [9:0] limit;
        integer i;
        begin
            below = 1'b0;
            for (i = 0; i < 10; i = i + 1)
                if (value[i] != limit[i])
                    below = limit[i];
        end
    endfunction

    // Two words of history and the IDDRX2F word, oldest sample in bit 11.
    reg  [7:0]  history;
    wire [11:0] window = {history, q};

    always @(posedge clk)
        history <= window[7:0];

    // WORD SELECTION
    reg  [2:0] sel;
    wire [11:0] window_at_sel = window << sel;
    wire [3:0]  word = window_at_sel[11:8];
    wire [7:0]  window_unused = window_at_sel[7:0];

    wire [3:0] sync_hit;
    assign sync_hit[0] = window[9:4] == SYNC;
    assign sync_hit[1] = window[8:3] == SYNC;
    assign sync_hit[2] = window[7:2] == SYNC;
    assign sync_hit[3] = window[6:1] == SYNC;

    reg [2:0] hit_pos;
    reg [3:0] hit_word;

    always @(*) begin
        if (sync_hit[0]) begin
            hit_pos = 3'd2;
            hit_word = window[9:6];
        end else if (sync_hit[1]) begin
            hit_pos = 3'd3;
            hit_word = window[8:5];
        end else if (sync_hit[2]) begin
            hit_pos = 3'd4;
            hit_word = window[7:4];
        end else begin
            hit_pos = 3'd5;
            hit_word = window[6:3];
        end
    end

    // The hunt registers the word that carries the sync pattern and moves the selection,
    // so the frame starts one cycle later with both already in place.
    reg  [3:0] data;
    reg        hit;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [2:0] pos_hunt;        // bit 2 is not read, and dropping it costs logic in synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    wire       hunt_hit;

    always @(posedge clk) begin
        data <= hunt_hit ? hit_word : word;
        hit <= hunt_hit;
        if (hunt_hit)
            pos_hunt <= hit_pos;
    end

    // STATE
    reg  [2:0]  mode;
    reg         hunting;
    reg         framing;
    reg  [4:0]  word_group;      // one-hot, frame words 0-7, 8-15 and so on
    reg  [2:0]  word_low;
    reg  signed [2:0] shift;
    reg         tap_half;
    reg  [6:0]  tap;
    reg  [9:0]  timer;
    reg  [1:0]  good_run;
    reg  [2:0]  bad_run;
    reg         disturbed;

    assign hunt_hit  = hunting && !framing && !hit && |sync_hit;
    wire start_frame = hunting && !framing && hit;
    wire active      = framing || start_frame;
    wire       restart;

    // The word position is at word 0 whenever no frame runs, so any other word implies an
    // active frame. A restart that ends a frame comes only at its last word or while no frame runs.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [39:0] at_word;        // only some words are decoded
    /* verilator lint_on UNUSEDSIGNAL */

    genvar w;
    generate
        for (w = 0; w < 40; w = w + 1) begin : word_decode
            localparam integer WORD_INT = w % 8;
            localparam [2:0]   WORD     = WORD_INT[2:0];
            assign at_word[w] = word_group[w / 8] && word_low == WORD;
        end
    endgenerate

    wire       first_word = active && at_word[0];

    // CRC AND FIELDS
    // The CRC of the header and payload is compared with the received CRC a nibble at a time,
    // so the frame result is one comparator deep. Ones are shifted in behind the compared
    // nibbles, which leaves the register at its initial value 0xFFFF when the frame ends. Every
    // frame runs to its end or is cut by a reset or restart, which also load it.
    reg  [15:0] crc;
    reg         crc_match;
    reg  [15:0] header;
    reg  [27:0] payload;
    wire [15:0] crc_next;
    wire        crc_field = word_group[4] && word_low[2];

    tm_crc16 #(.WIDTH(4)) crc_step (
        .crc_in(crc),
        .data(data),
        .crc_out(crc_next)
    );

    wire nibble_match = data == crc[15:12];
    wire last_word    = at_word[39];
    wire frame_good   = crc_match && nibble_match && header[15:10] == SYNC;

    always @(posedge clk) begin
        if (rst || restart)
            crc <= 16'hFFFF;
        else if (active)
            crc <= crc_field ? {crc[11:0], 4'hF} : crc_next;

        if (active) begin
            crc_match <= (at_word[36] || crc_match) && nibble_match;
            if (word_group[0] && !word_low[2])
                header <= {header[11:0], data};
            payload <= {payload[23:0], data};
        end
    end

    // FRAME TIMESTAMP
    // The frame's numbers are worked out over its first words, long before the first slot write.
    reg  [5:0]  slot_first;
    reg  [23:0] event_first;
    reg  [7:0]  pos_side;
    reg  [7:0]  right_pos;
    reg  signed [1:0] period_carry;
    reg  [2:0]  event_step;
    reg         end_wraps;
    reg  [23:0] event_number;
    reg  [7:0]  e_pos_sync;
    reg  [7:0]  e_pos_held;
    reg         e_valid_sync;
    reg         e_valid_held;

    (* tm_cdc = "static:20.0", keep *) reg [8:0] e_meta;

    always @(posedge clk) begin
        e_meta <= {e_valid, e_pos};
        {e_valid_sync, e_pos_sync} <= e_meta;
        // take the value only when two samples agree
        if (e_meta == {e_valid_sync, e_pos_sync})
            {e_valid_held, e_pos_held} <= {e_valid_sync, e_pos_sync};
    end

    // Position of the last sample is 4 (slot + SLOT_SKEW) + pos_hunt - 1, less one when the
    // tap is in the upper half. A hunt offset of 5 carries into the slot unless the tap takes it back.
    wire       slot_carry = pos_hunt[1:0] == 2'b01 && !tap_half;
    wire       slot_wraps = slot_carry ? !below({4'd0, slot_first}, 10'd39 - {4'd0, SLOT_SKEW})
                                       : !below({4'd0, slot_first}, 10'd40 - {4'd0, SLOT_SKEW});
    wire [5:0] slot_add   = (slot_wraps ? SLOT_SKEW - 6'd40 : SLOT_SKEW) + {5'd0, slot_carry};
    wire [1:0] bit_side   = pos_hunt[1:0] - 2'd1 - {1'b0, tap_half};

    // The offset is added as an unsigned byte, and its sign then decides what the carry out means.
    wire [8:0] right_raw   = {1'b0, pos_side} + {1'b0, side_offset};
    wire       right_upper = !below({2'd0, right_raw[7:0]}, 10'd160);
    wire       right_low   = side_offset[7] && !right_raw[8];
    wire       right_high  = side_offset[7] ? right_raw[8] && right_upper : right_raw[8] || right_upper;
    wire [2:0] right_fix   = right_low ? 3'b101 : right_high ? 3'b011 : 3'b000;

    always @(posedge clk) begin
        if (first_word) begin
            slot_first <= slot_count;
            event_first <= event_count;
        end
        if (at_word[1]) begin
            pos_side <= {slot_first + slot_add, bit_side};
            end_wraps <= slot_wraps;
        end
        if (at_word[4]) begin
            right_pos <= {right_raw[7:5] + right_fix, right_raw[4:0]};
            period_carry <= {right_low, right_low | right_high};
        end
        // the count steps with the period of the end position, as the position does
        if (at_word[5])
            event_step <= {period_carry[1], period_carry} + {2'b00, end_wraps}
                          + {2'b00, e_valid_held && below({2'd0, e_pos_held}, {2'd0, right_pos})};
        if (at_word[6])
            event_number <= event_first + {{21{event_step[2]}}, event_step};
    end

    // SLOT WRITES
    // Payload words are written as they complete, the status word at the frame end and the
    // frame-end position one cycle later, so the spy sees payload words 0 to 3 and then the status.
    wire payload_done = !word_group[0] && word_low == 3'd3;
    reg  end_pending;
    reg  aligned_frame;
    reg  write;
    reg  spy_write;

    // A write that was due when the reset came is dropped in the first reset cycle.
    assign buf_we = write && !rst;
    assign spy_we = spy_write && !rst;

    always @(posedge clk) begin
        write <= 1'b0;
        spy_write <= 1'b0;
        end_pending <= 1'b0;
        if (payload_done && !rst) begin
            write <= 1'b1;
            spy_write <= 1'b1;
        end else if (last_word && !rst) begin
            write <= 1'b1;
            spy_write <= 1'b1;
            end_pending <= 1'b1;
        end else if (end_pending && !rst) begin
            write <= 1'b1;
        end

        // the buffer takes the address only with a write, so it is loaded in every cycle
        buf_addr[6:3] <= event_number[3:0];
        buf_addr[2:0] <= payload_done ? {word_group[4], word_group[3] | word_group[2], word_group[3] | word_group[1]}
                                       : {end_pending, 1'b0, end_pending};

        // payload words, status word and frame-end word, field by field so that zeros become resets
        if (payload_done || end_pending)
            buf_data[35:32] <= 4'h0;
        else if (last_word)
            buf_data[35:32] <= event_number[23:20];

        if (end_pending)
            buf_data[31:9] <= 23'd0;
        else if (last_word)
            buf_data[31:9] <= {event_number[19:0], header[6:4]};
        else if (payload_done)
            buf_data[31:9] <= payload[27:5];

        if (end_pending)
            buf_data[8:0] <= {disturbed, right_pos};
        else if (last_word)
            buf_data[8:0] <= {header[3:2], header[9:7], frame_good, aligned_frame, header[1:0]};
        else if (payload_done)
            buf_data[8:0] <= {payload[4:0], data};
    end

    assign spy_data = buf_data;

    always @(posedge clk) begin
        if (rst) begin
            frame_end <= 1'b0;
            frame_pos <= 8'd0;
        end else begin
            // The position is set with the last frame before the lane counts as aligned,
            // so it holds for a whole frame before any frame end is reported.
            frame_end <= last_word && aligned_frame;
            if (last_word && (aligned_frame || mode == M_ACQUIRE))
                frame_pos <= pos_side;
        end
    end

    // ALIGNMENT STATE
    reg  [6:0]  move_left;
    reg         move_later;
    reg         move_phase;
    reg         shift_up;
    reg         shift_due;
    reg  [2:0]  probe;
    reg         probe_down;
    reg  [6:0]  span;            // centre tap while centring, probe distance while tracking
    reg         probe_fail_up;
    reg         probe_fail_down;
    reg  [1:0]  centre_phase;
    reg         lose_pending;
    reg         edge_found;
    reg         have_good;
    reg         tap_failed;      // a scanned tap gave no good frames
    reg         rescanned;       // the scan was repeated since the last lock
    reg         rescan_req;      // restart for the repeat, a cycle after the decision
    reg  [6:0]  last_good;
    reg  [1:0]  last_pos;        // a bit edge moves the position by one
    reg  [15:0] bad_frames;
    reg  [7:0]  losses;
    reg  [7:0]  wraps;

    wire moving      = move_left != 7'd0;
    wire timer_zero  = timer == 10'd0;
    wire settled     = !moving && timer_zero;
    wire verify_done = good_run == CHECK_LAST;
    wire scan_done   = !below({3'd0, tap}, SCAN_END);
    wire [1:0] sample_low = pos_hunt[1:0] - 2'd1;

    // the centre lies half a bit period from the edge, on the side with more room
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] edge_sum = {1'b0, last_good} + {1'b0, tap};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0] edge_centre = edge_sum[7:1] + (edge_sum[7] ? -HALF_TAPS : HALF_TAPS);

    // the probe stops at the end of the taps
    wire [6:0] probe_room = probe == P_IDLE ? ~tap : tap;
    wire [6:0] probe_span = below({3'd0, probe_room}, {3'd0, PROBE_MAX}) ? probe_room & PROBE_LOW : PROBE_MAX;

    // MOVE TIMING
    // A probe move has to fall between the first bits of two frames as they enter the delay, so
    // it starts at frame word 33, 34 or 35 (lead 0, 1 or 2) by how far sel and the tap delay put
    // that entry ahead of the sampled word. The lead holds for the whole probe cycle.
    wire       tap_zero  = tap == 7'd0;
    wire       tap_late  = !below({3'd0, tap}, BIT_TAPS[9:0] + 10'd1);
    reg  [2:0] lead_now;        // one-hot: lead 0, 1, 2

    always @(*) begin
        case (sel)
            3'd0:    lead_now = tap_zero ? 3'b010 : 3'b001;
            3'd1:    lead_now = tap_late ? 3'b001 : 3'b010;
            3'd4:    lead_now = tap_zero ? 3'b100 : 3'b010;
            3'd5:    lead_now = tap_late ? 3'b010 : 3'b100;
            3'd6,
            3'd7:    lead_now = 3'b100;
            default: lead_now = 3'b010;
        endcase
    end

    reg  [2:0] lead;
    reg  [TRAIL_INT-1:0] move_trail;
    wire [2:0] move_word = at_word[MOVE_EARLY + 6'd2 -: 3];
    wire       move_slot = |(move_word & lead);
    wire       move_first = |(move_word & lead_now);

    // a pulse shows in the data TRAIL_INT - lead cycles after it
    wire       moved = |({move_trail[TRAIL_INT-3], move_trail[TRAIL_INT-2], move_trail[TRAIL_INT-1]} & lead);

    always @(posedge clk) begin
        if (rst)
            move_trail <= {TRAIL_INT{1'b0}};
        else
            move_trail <= {move_trail[TRAIL_INT-2:0], delay_move};
    end

    // DECISIONS
    wire scanning    = mode == M_SCAN || mode == M_ACQUIRE;
    wire tracking    = mode == M_TRACK;
    wire hunt_start  = scanning && settled && !hunting && !framing;
    wire hunt_over   = scanning && hunting && !framing && timer_zero;
    wire tap_good    = scanning && last_word && frame_good && verify_done;
    wire lock        = tap_good && mode == M_ACQUIRE;
    wire scan_good   = tap_good && mode == M_SCAN;
    wire scan_next   = (hunt_over || scan_good) && mode == M_SCAN && !scan_done;
    wire load_done   = mode == M_LOAD && timer_zero;
    wire centre_step = mode == M_CENTRE && settled;
    // A scan with a failed tap but no edge may have started before the data,
    // so it is repeated once. A device whose taps span barely one bit period
    // can miss the edge of a lane that was there throughout, so the repeat is
    // not made again before the next lock. The decision is registered, and
    // rescan_req restarts the lane in the next cycle, which keeps the
    // decision's terms out of the reset path. The centre step holds in both
    // cycles.
    wire rescan      = centre_step && centre_phase == 2'd0 && have_good && !edge_found && tap_failed
                       && !rescanned;
    wire centre_load = centre_step && centre_phase == 2'd0 && have_good && !rescan && !rescan_req;
    wire centre_tap0 = centre_step && centre_phase == 2'd1;
    wire centre_move = centre_step && centre_phase[1];
    wire probe_up    = tracking && probe == P_IDLE && move_first && timer_zero && !moving;
    wire probe_home  = tracking && probe == P_END && move_slot;
    wire probe_check = tracking && probe == P_END && last_word;
    wire probe_back  = tracking && probe == P_BACK && !moving;
    wire probe_low   = probe_back && !probe_down && move_slot;
    wire probe_judge = tracking && probe == P_STEP && probe_fail_up != probe_fail_down;
    wire step_down   = probe_judge && probe_fail_up && !below({3'd0, tap}, {3'd0, TRACK_STEP});
    wire step_up     = probe_judge && probe_fail_down && below({3'd0, tap}, TRACK_END);
    wire at_limit    = probe_fail_up ? shift == $signed(SHIFT_HIGH) : shift == $signed(SHIFT_LOW);
    wire wrap        = probe_judge && !step_down && !step_up && !at_limit;
    wire shaken      = disturbed || moved;
    wire lose        = tracking && last_word && (lose_pending || (!frame_good && !shaken && bad_run == LOSS_LAST));
    assign restart   = (hunt_over && mode == M_ACQUIRE) || (centre_step && centre_phase == 2'd0 && !have_good)
                       || rescan_req || lose || mode > M_TRACK;

    wire move_start  = scan_next || centre_move || probe_up || probe_home || probe_low || step_down
                       || step_up || wrap;
    wire move_up     = scan_next || centre_move || probe_up || (probe_home && probe_down) || step_up
                       || (wrap && probe_fail_up);

    // COUNTER STEPS
    // Every counter adds its step in every cycle, zero when it holds, which saves the enable
    // logic in front of each register. The zero bit between two fields keeps the carries apart.
    wire stepping   = moving && move_phase;
    wire timer_step = !timer_zero && (tracking ? last_word && probe == P_IDLE : !moving);
    wire track_bad  = tracking && last_word && !frame_good;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [60:0] counted = {bad_frames, 1'b0, losses, 1'b0, wraps, 1'b0, tap, 1'b0, move_left, 1'b0, timer}
                        + {15'd0, track_bad, 1'b0, 7'd0, lose, 1'b0, 7'd0, wrap, 1'b0,
                           {6{stepping & ~move_later}}, stepping, 1'b0, {7{stepping}}, 1'b0, {10{timer_step}}};
    /* verilator lint_on UNUSEDSIGNAL */

    // TIMER
    // Cycles while aligning, frames between probes once aligned.
    always @(posedge clk) begin
        if (rst || restart)
            timer <= 10'd8;
        else if (load_done || scan_next || centre_move)
            timer <= 10'd16;
        else if (hunt_start)
            timer <= HUNT_CYCLES;
        else if (lock || probe_up)
            timer <= PROBE_GAP;
        else if (centre_load)
            timer <= 10'd4;
        else if (centre_tap0)
            timer <= 10'd2;
        else
            timer <= counted[9:0];
    end

    // DELAY STEPPING
    assign delay_direction = move_later ? DIR_LATER : ~DIR_LATER;

    // One tap per two lane cycles, with DIRECTION set a cycle before MOVE rises.
    always @(posedge clk) begin
        if (rst || restart)
            move_left <= 7'd0;
        else if (scan_next)
            move_left <= SCAN_TAPS;
        else if (centre_move || probe_home)
            move_left <= span;
        else if (probe_up || probe_low)
            move_left <= probe_span;
        else if (step_down || step_up)
            move_left <= TRACK_STEP;
        else if (wrap)
            move_left <= WRAP_TAPS;
        else
            move_left <= counted[17:11];

        if (rst) begin
            move_phase <= 1'b0;
            move_later <= 1'b1;
        end else if (move_start) begin
            move_phase <= 1'b0;
            move_later <= move_up;
        end else if (moving) begin
            move_phase <= ~move_phase;
        end

        if (rst)
            delay_move <= 1'b0;
        else
            delay_move <= moving && !move_phase;

        if (rst || load_done || centre_tap0)
            tap <= 7'd0;
        else
            tap <= counted[25:19];

        if (load_done)
            span <= 7'd64;
        else if (scan_good && have_good && !edge_found && sample_low != last_pos)
            span <= edge_centre;
        else if (probe_up || probe_low)
            span <= probe_span;
    end

    // ALIGNMENT CONTROL
    wire clear       = rst || restart;
    wire scan_finish = mode == M_SCAN && scan_done && (hunt_over || scan_good);
    wire scan_bad    = scanning && last_word && !frame_good;
    wire edge_seen   = scan_good && have_good && !edge_found && sample_low != last_pos;
    wire wrap_cross  = moving && move_phase && shift_due && move_left == WRAP_SHIFT;
    wire limit_hit   = probe_judge && !step_down && !step_up && at_limit;

    always @(posedge clk) begin
        if (clear)
            mode <= M_LOAD;
        else if (load_done)
            mode <= M_SCAN;
        else if (scan_finish)
            mode <= M_CENTRE;
        else if (centre_move)
            mode <= M_ACQUIRE;
        else if (lock)
            mode <= M_TRACK;

        if (clear)
            aligned <= 1'b0;
        else if (lock)
            aligned <= 1'b1;

        if (clear || hunt_over || lock || scan_good)
            hunting <= 1'b0;
        else if (hunt_start)
            hunting <= 1'b1;

        if (clear || scan_bad || scan_good)
            framing <= 1'b0;
        else if (start_frame)
            framing <= 1'b1;

        if (rst || hunt_start || scan_bad)
            good_run <= 2'd0;
        else if (scanning && last_word && !verify_done)
            good_run <= good_run + 2'd1;

        if (clear || centre_load)
            delay_loadn <= 1'b0;
        else if ((mode == M_LOAD && timer == 10'd1) || centre_tap0)
            delay_loadn <= 1'b1;

        if (clear || centre_move)
            centre_phase <= 2'd0;
        else if (centre_load)
            centre_phase <= 2'd1;
        else if (centre_tap0)
            centre_phase <= 2'd2;

        if (clear)
            tap_half <= 1'b0;
        else if (centre_move)
            tap_half <= !below({3'd0, span}, {3'd0, HALF_TAPS});

        if (clear)
            lose_pending <= 1'b0;
        else if (limit_hit)
            lose_pending <= 1'b1;

        // the word selection follows a wrap across the bit edge
        if (clear || lock)
            shift <= 3'sd0;
        else if (wrap_cross)
            shift <= shift + {{2{~shift_up}}, 1'b1};

        if (clear || wrap_cross)
            shift_due <= 1'b0;
        else if (wrap)
            shift_due <= 1'b1;

        if (wrap)
            shift_up <= probe_fail_up;

        if (rst)
            sel <= 3'd0;
        else if (hunt_hit)
            sel <= hit_pos;
        else if (wrap_cross)
            sel <= sel + {{2{~shift_up}}, 1'b1};

        // scan record
        if (rst || load_done)
            tap_failed <= 1'b0;
        else if (hunt_over && mode == M_SCAN)
            tap_failed <= 1'b1;

        if (rst || restart)
            rescan_req <= 1'b0;
        else
            rescan_req <= rescan;

        if (rst || lock)
            rescanned <= 1'b0;
        else if (rescan_req)
            rescanned <= 1'b1;

        if (rst || load_done) begin
            have_good <= 1'b0;
            edge_found <= 1'b0;
        end else if (scan_good) begin
            have_good <= 1'b1;
            if (edge_seen)
                edge_found <= 1'b1;
        end

        if (scan_good) begin
            last_good <= tap;
            last_pos <= sample_low;
        end
    end

    // PROBES
    always @(posedge clk) begin
        if (rst || lock) begin
            probe <= P_IDLE;
        end else if (tracking) begin
            case (probe)
                P_IDLE:
                    if (probe_up)
                        probe <= P_OUT;
                P_OUT:
                    if (!moving)
                        probe <= P_START;
                P_START:
                    if (first_word)
                        probe <= P_END;
                P_END:
                    if (probe_check)
                        probe <= P_BACK;
                P_BACK:
                    if (probe_down ? !moving : probe_low)
                        probe <= probe_down ? P_STEP : P_OUT;
                default:
                    probe <= P_IDLE;
            endcase
        end

        if (rst || probe_up)
            probe_down <= 1'b0;
        else if (probe_low)
            probe_down <= 1'b1;

        if (rst)
            lead <= 3'b010;
        else if (probe_up)
            lead <= lead_now;

        if (probe_check && probe_down)
            probe_fail_down <= !frame_good;
        if (probe_check && !probe_down)
            probe_fail_up <= !frame_good;
    end

    // FRAME COUNTING AND COUNTERS
    always @(posedge clk) begin
        if (rst || last_word) begin
            word_group <= 5'b00001;
            word_low <= 3'd0;
        end else if (active) begin
            word_low <= word_low + 3'd1;
            if (&word_low)
                word_group <= {word_group[3:0], 1'b0};
        end

        if (rst) begin
            disturbed <= 1'b0;
            aligned_frame <= 1'b0;
        end else if (first_word) begin
            disturbed <= moved || probe == P_START;
            aligned_frame <= tracking;
        end else if (moved) begin
            disturbed <= 1'b1;
        end

        // loss of alignment, ignoring frames that the delay moved under and probe frames
        if (rst || lock || (tracking && last_word && frame_good))
            bad_run <= 3'd0;
        else if (track_bad && !shaken)
            bad_run <= bad_run + 3'd1;

        if (rst)
            bad_frames <= 16'd0;
        else if (track_bad)
            bad_frames <= counted[60:45];

        if (rst)
            losses <= 8'd0;
        else if (lose)
            losses <= counted[43:36];

        if (rst)
            wraps <= 8'd0;
        else if (wrap)
            wraps <= counted[34:27];
    end

    // STATUS
    assign status = {wraps, losses, bad_frames,
                     frame_pos, 5'd0, shift, 1'b0, tap, 3'd0, edge_found, aligned, mode};

endmodule
