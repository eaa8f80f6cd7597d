// Core event path from the slot reader's tracklets to the output buffer.

module tm_core (
    input  wire              clk,
    input  wire              rst,

    // events from the slot reader
    input  wire              start,
    input  wire [4:0]        stack_start,    // copies of start, one for each stack's projection
    input  wire              checked,        // tag and flags loaded, after start and before the finders are done
    input  wire [5*24-1:0]   stack_valid,    // 24*stack + 4*layer + position
    input  wire [5*24*32-1:0] stack_word,
    input  wire [4:0]        tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]       event_number,   // the summary carries bits 15:0
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire              lane_dropped,
    input  wire [29:0]       drop_mask,      // lanes dropped from the event, with checked
    input  wire              relock,
    input  wire              latency_step,
    input  wire              table_written,

    // tables and registers
    input  wire [4:0]        geom_we,
    input  wire [6:0]        geom_addr,
    input  wire [35:0]       geom_wdata,
    input  wire [4:0]        coef_we,
    input  wire [8:0]        coef_addr,
    input  wire [35:0]       coef_wdata,
    input  wire [5:0]        window_we,      // one per layer
    input  wire [11:0]       merge_we,       // 3 * boundary + word
    input  wire [27:0]       config_wdata,

    // output buffer
    output reg               ob_pay_we,
    output reg  [5:0]        ob_pay_addr,
    output reg  [31:0]       ob_pay_data,
    output wire              ob_meta_we,
    output wire              ob_meta_half,
    output wire [127:0]      ob_meta_data,
    output reg  [29:0]       ob_meta_drop    // drop mask of the event whose summary is written
);

/* verilator lint_off UNUSEDPARAM */
`include "tm_budget.vh"
/* verilator lint_on UNUSEDPARAM */
`include "rtl/tables/defaults.vh"

    localparam [4*48-1:0] DEFAULT_WEIGHT    = {DEFAULT_WEIGHT_B3, DEFAULT_WEIGHT_B2, DEFAULT_WEIGHT_B1,
                                               DEFAULT_WEIGHT_B0};
    localparam [4*24-1:0] DEFAULT_THRESHOLD = {DEFAULT_THRESHOLD_B3, DEFAULT_THRESHOLD_B2,
                                               DEFAULT_THRESHOLD_B1, DEFAULT_THRESHOLD_B0};

    // Merger and resolution run side by side from the finders' done.
    // Resolution iterates once the duplicate matrices are complete.
    localparam integer LAT_PAIRS   = 27;
    localparam integer LAT_RESOLVE = 38;

    // PROJECTION AND FINDERS
    wire [4:0]        projection_done;
    wire [5*24-1:0]   slot_valid;
    wire [5*24*14-1:0] slot_yl;
    wire [5*24*14-1:0] slot_yr;
    wire [5*24*7-1:0] slot_a;
    wire [5*24*4-1:0] slot_row;

    wire [4:0]        finder_done;
    wire [29:0]       cand_valid;
    wire [30*3-1:0]   cand_n;
    wire [30*14-1:0]  cand_y0;
    wire [30*12-1:0]  cand_c;
    wire [30*7-1:0]   cand_a;
    wire [30*7-1:0]   cand_z;
    wire [30*4-1:0]   cand_row;
    wire [30*12-1:0]  cand_chi2;
    wire [4:0]        overflow;

    genvar s, b, g;
    generate
        for (s = 0; s < 5; s = s + 1) begin : stack
            /* verilator lint_off UNUSEDSIGNAL */
            wire [6*6-1:0] cand_mask;  // not used past the finder
            /* verilator lint_on UNUSEDSIGNAL */

            // Window copy of the stack, declared in the stack's block so that
            // the floorplan places it with the finder. The five copies are
            // equal, and keep stops synthesis from merging them into one.
            (* keep *) reg [59:0] win_y;
            (* keep *) reg [35:0] win_a;

            initial begin
                win_y = DEFAULT_WIN_Y;
                win_a = DEFAULT_WIN_A;
            end

            integer l;
            always @(posedge clk)
                for (l = 0; l < 6; l = l + 1)
                    if (window_we[l]) begin
                        win_y[10*l +: 10] <= config_wdata[9:0];
                        win_a[6*l +: 6]   <= config_wdata[21:16];
                    end

            tm_projection #(.STACK(s)) projection (
                .clk       (clk),
                .rst       (rst),
                .start     (stack_start[s]),
                .in_valid  (stack_valid[24*s +: 24]),
                .in_word   (stack_word[24*32*s +: 24*32]),
                .tbl_we    (geom_we[s]),
                .tbl_addr  (geom_addr),
                .tbl_wdata (geom_wdata),
                .done      (projection_done[s]),
                .out_valid (slot_valid[24*s +: 24]),
                .out_yl    (slot_yl[24*14*s +: 24*14]),
                .out_yr    (slot_yr[24*14*s +: 24*14]),
                .out_a     (slot_a[24*7*s +: 24*7]),
                .out_row   (slot_row[24*4*s +: 24*4])
            );

            tm_finder #(.STACK(s)) finder (
                .clk        (clk),
                .rst        (rst),
                .start      (projection_done[s]),
                .in_valid   (slot_valid[24*s +: 24]),
                .in_yl      (slot_yl[24*14*s +: 24*14]),
                .in_yr      (slot_yr[24*14*s +: 24*14]),
                .in_a       (slot_a[24*7*s +: 24*7]),
                .in_row     (slot_row[24*4*s +: 24*4]),
                .win_y      (win_y),
                .win_a      (win_a),
                .tbl_we     (coef_we[s]),
                .tbl_addr   (coef_addr),
                .tbl_wdata  (coef_wdata),
                .done       (finder_done[s]),
                .cand_valid (cand_valid[6*s +: 6]),
                .cand_mask  (cand_mask),
                .cand_n     (cand_n[18*s +: 18]),
                .cand_y0    (cand_y0[84*s +: 84]),
                .cand_c     (cand_c[72*s +: 72]),
                .cand_a     (cand_a[42*s +: 42]),
                .cand_z     (cand_z[42*s +: 42]),
                .cand_row   (cand_row[24*s +: 24]),
                .cand_chi2  (cand_chi2[72*s +: 72]),
                .overflow   (overflow[s])
            );
        end
    endgenerate

    // REGION REGISTERS
    // The finders' outputs are registered once more where they leave the
    // stacks, with one copy beside each boundary's merger and one in the
    // middle for the resolution, the sort keys and the track words. The
    // merge start follows them by one cycle.
    reg merge_start;

    always @(posedge clk)
        merge_start <= !rst && &finder_done;

    generate
        if (1) begin : candidates
            // Y0 and A are cut to the bits that the track words use, because
            // keep holds every bit of a copy.
            (* keep *) reg [29:0]      valid;
            (* keep *) reg [30*3-1:0]  n;
            (* keep *) reg [30*7-1:0]  y0_high;     // Y0 bits 13:7
            (* keep *) reg [30*12-1:0] c;
            (* keep *) reg [30*4-1:0]  a_high;      // A bits 6:3
            (* keep *) reg [30*4-1:0]  row;
            (* keep *) reg [30*12-1:0] chi2;
            (* keep *) reg [4:0]       overflow_flags;

            integer m;
            always @(posedge clk) begin
                valid          <= cand_valid;
                n              <= cand_n;
                c              <= cand_c;
                row            <= cand_row;
                chi2           <= cand_chi2;
                overflow_flags <= overflow;
                for (m = 0; m < 30; m = m + 1) begin
                    y0_high[7*m +: 7] <= cand_y0[14*m+7 +: 7];
                    a_high[4*m +: 4]  <= cand_a[7*m+3 +: 4];
                end
            end
        end
    endgenerate

    // BOUNDARY MERGERS AND RESOLUTION
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]      merger_done;   // resolution counts its own cycles to the matrices
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4*36-1:0] dup;
    wire            resolve_done;
    wire [29:0]     survive;

    generate
        for (b = 0; b < 4; b = b + 1) begin : boundary
            // weight and threshold copy of the boundary
            reg [47:0] weight;
            reg [23:0] threshold;

            initial begin
                weight    = DEFAULT_WEIGHT[48*b +: 48];
                threshold = DEFAULT_THRESHOLD[24*b +: 24];
            end

            // candidate copy of the boundary, kept apart from the other copies
            (* keep *) reg [5:0]  left_valid, right_valid;
            (* keep *) reg [83:0] left_y0, right_y0;
            (* keep *) reg [71:0] left_c, right_c;
            (* keep *) reg [41:0] left_a, right_a, left_z, right_z;

            always @(posedge clk) begin
                left_valid  <= cand_valid[6*b +: 6];
                left_y0     <= cand_y0[84*b +: 84];
                left_c      <= cand_c[72*b +: 72];
                left_a      <= cand_a[42*b +: 42];
                left_z      <= cand_z[42*b +: 42];
                right_valid <= cand_valid[6*(b+1) +: 6];
                right_y0    <= cand_y0[84*(b+1) +: 84];
                right_c     <= cand_c[72*(b+1) +: 72];
                right_a     <= cand_a[42*(b+1) +: 42];
                right_z     <= cand_z[42*(b+1) +: 42];
            end

            always @(posedge clk) begin
                if (merge_we[3*b])
                    weight[23:0] <= {config_wdata[27:16], config_wdata[11:0]};
                if (merge_we[3*b+1])
                    weight[47:24] <= {config_wdata[27:16], config_wdata[11:0]};
                if (merge_we[3*b+2])
                    threshold <= config_wdata[23:0];
            end

            tm_merger #(.BOUNDARY(b)) merger (
                .clk         (clk),
                .rst         (rst),
                .start       (merge_start),
                .left_valid  (left_valid),
                .left_y0     (left_y0),
                .left_c      (left_c),
                .left_a      (left_a),
                .left_z      (left_z),
                .right_valid (right_valid),
                .right_y0    (right_y0),
                .right_c     (right_c),
                .right_a     (right_a),
                .right_z     (right_z),
                .weight      (weight),
                .threshold   (threshold),
                .done        (merger_done[b]),
                .dup         (dup[36*b +: 36])
            );
        end
    endgenerate

    tm_resolve #(
        .DUP_READY (LAT_PAIRS),
        .LATENCY   (LAT_RESOLVE)
    ) resolve (
        .clk        (clk),
        .rst        (rst),
        .start      (merge_start),
        .cand_valid (candidates.valid),
        .cand_n     (candidates.n),
        .cand_chi2  (candidates.chi2),
        .dup        (dup),
        .done       (resolve_done),
        .survive    (survive)
    );

    // SORT
    wire [30*12-1:0] sort_key;
    wire             sort_done;
    wire [16*5-1:0]  rank_index;
    wire [15:0]      rank_valid;
    wire             truncated;

    // A register on the keys costs no cycle, because the middle copy is
    // loaded in cycle 42 and holds until the next event's, and the sort
    // takes the keys in cycle 81.
    generate
        for (g = 0; g < 30; g = g + 1) begin : magnitude
            wire [11:0] c = candidates.c[12*g +: 12];
            reg  [11:0] key;

            always @(posedge clk)
                key <= c[11] ? 12'd0 - c : c;

            assign sort_key[12*g +: 12] = key;
        end
    endgenerate

    tm_sort sort (
        .clk        (clk),
        .rst        (rst),
        .start      (resolve_done),
        .valid      (survive),
        .key        (sort_key),
        .done       (sort_done),
        .rank_index (rank_index),
        .rank_valid (rank_valid),
        .truncated  (truncated)
    );

    // EVENT SUMMARY
    // Three copies follow each event, because an event is in the finders
    // while the one before it is still in the sort. A table write seen at
    // any time before the merge start marks the event.
    reg [15:0] launch_number;
    reg [4:0]  launch_tag;
    reg [2:0]  launch_flags;       // lane dropped, relock, latency step
    reg        launch_table;
    reg        launch_busy;

    reg [15:0] merge_number;
    reg [4:0]  merge_tag;
    reg [4:0]  merge_flags;        // and finder overflow, table written

    reg [15:0] sort_number;
    reg [4:0]  sort_tag;
    reg [4:0]  sort_flags;

    reg [29:0] launch_drop;
    reg [29:0] merge_drop;
    reg        merge_written;      // a merger weight or threshold written in the merger phase

    always @(posedge clk) begin
        if (rst) begin
            launch_busy  <= 1'b0;
            launch_table <= 1'b0;
        end else if (start) begin
            launch_busy  <= 1'b1;
            launch_table <= table_written | (|geom_we) | (|coef_we);
        end else if (launch_busy) begin
            launch_table <= launch_table | table_written | (|geom_we) | (|coef_we);
            if (merge_start)
                launch_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start)
            launch_number <= event_number[15:0];
        if (checked) begin
            launch_tag    <= tag;
            launch_flags  <= {latency_step, relock, lane_dropped};
            launch_drop   <= drop_mask;
        end
        if (merge_start) begin
            merge_number  <= launch_number;
            merge_tag     <= launch_tag;
            merge_flags   <= {launch_table, |candidates.overflow_flags, launch_flags};
            merge_drop    <= launch_drop;
            merge_written <= |merge_we;
        end else if (|merge_we) begin
            merge_written <= 1'b1;
        end
        if (resolve_done) begin
            sort_number  <= merge_number;
            sort_tag     <= merge_tag;
            sort_flags   <= {merge_flags[4] | merge_written | (|merge_we), merge_flags[3:0]};
            ob_meta_drop <= merge_drop;
        end
    end

    // TRACK WORDS
    // The 30 words are written one per cycle while the mergers run, picked
    // by a rotating one-hot select. A missing candidate is written as zero.
    reg        pay_busy;
    reg [29:0] pay_select;
    reg [4:0]  pay_index;
    reg [2:0]  pay_stack;
    reg        pay_half;
    reg [31:0] track;

    integer i;
    always @(*) begin
        track = 32'd0;
        for (i = 0; i < 30; i = i + 1) begin
            if (pay_select[i] && candidates.valid[i])
                track = track | {candidates.c[12*i+4 +: 8], candidates.y0_high[7*i +: 7],
                                 candidates.a_high[4*i +: 4], 3'd0, candidates.row[4*i +: 4],
                                 candidates.n[3*i +: 2], 4'd0};
        end
        track[12:10] = |(pay_select & candidates.valid) ? pay_stack : 3'd0;
    end

    always @(posedge clk) begin
        if (rst) begin
            pay_busy   <= 1'b0;
            pay_select <= 30'd0;
            pay_half   <= 1'b1;    // the first event after a reset goes into half 0
            ob_pay_we  <= 1'b0;
        end else begin
            if (merge_start) begin
                pay_busy   <= 1'b1;
                pay_select <= 30'd1;
                pay_index  <= 5'd0;
                pay_stack  <= 3'd0;
                pay_half   <= !pay_half;
            end else if (pay_busy) begin
                pay_busy   <= !pay_select[29];
                pay_select <= {pay_select[28:0], 1'b0};
                pay_index  <= pay_index + 5'd1;
                if (pay_select[5] || pay_select[11] || pay_select[17] || pay_select[23])
                    pay_stack <= pay_stack + 3'd1;
            end
            ob_pay_we <= pay_busy;
        end
        ob_pay_addr <= {pay_half, pay_index};
        ob_pay_data <= track;
    end

    // SUMMARY
    // Every field comes straight from a register, so the summary is written
    // in the cycle the sort is done.
    // The track word halves alternate with every merger start instead of
    // following the event number, which skips one at a forward step across
    // the end of the frame period. ob_meta_half names the half, and the
    // output keeps the summary by its number.
    reg sort_half;

    always @(posedge clk)
        if (resolve_done)
            sort_half <= pay_half;

    assign ob_meta_we   = sort_done;
    assign ob_meta_half = sort_half;
    assign ob_meta_data = {sort_number, 1'b0, truncated, 1'b0, sort_flags, 3'd0, sort_tag,
                           rank_valid, rank_index};

    // ELABORATION CHECKS
    // Resolution ends four cycles after the merger budget, which come out
    // of the pad.
    generate
        if (LAT_LANE_RX + LAT_LAUNCH + LAT_PROJ + LAT_FINDER + LAT_REGION + LAT_MERGER + LAT_SORT + LAT_OUTPUT
            + LAT_PAD != LAT_TOTAL) begin : budget_sum
            tm_core_budget_does_not_add_up error ();
        end
        if (LAT_RESOLVE > LAT_MERGER + LAT_PAD) begin : budget_pad
            tm_core_merger_overruns_the_pad error ();
        end
        if (LAT_REGION != 1) begin : region_registers
            tm_core_has_one_stage_of_region_registers error ();
        end
    endgenerate

endmodule
