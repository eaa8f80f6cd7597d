// Track finder of one stack: seeds, window search, used marks and the momentum fit.

module tm_finder #(
    parameter integer STACK = 0
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              start,
    input  wire [23:0]       in_valid,
    input  wire [24*14-1:0]  in_yl,
    input  wire [24*14-1:0]  in_yr,
    input  wire [24*7-1:0]   in_a,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [24*4-1:0]   in_row,        // only seed rows are carried
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [6*10-1:0]   win_y,
    input  wire [6*6-1:0]    win_a,
    input  wire              tbl_we,
    input  wire [8:0]        tbl_addr,
    input  wire [35:0]       tbl_wdata,
    output reg               done,
    output reg  [5:0]        cand_valid,
    output reg  [6*6-1:0]    cand_mask,
    output reg  [6*3-1:0]    cand_n,
    output reg  [6*14-1:0]   cand_y0,
    output reg  [6*12-1:0]   cand_c,
    output reg  [6*7-1:0]    cand_a,
    output reg  [6*7-1:0]    cand_z,
    output reg  [6*4-1:0]    cand_row,
    output reg  [6*12-1:0]   cand_chi2,
    output reg               overflow
);

/* verilator lint_off UNUSEDPARAM */
`include "tm_budget.vh"
/* verilator lint_on UNUSEDPARAM */

    // Fixed schedule in cycles after start. Seed s is searched in cycles
    // s to s + 4 and resolved in s + 5. Multiplier operands are selected one
    // cycle before the DSP input register, and products appear two cycles later.
    localparam integer SEED_LAST    = 11;
    localparam integer READ_FIRST   = 17;   // table read again for the CB products
    localparam integer MEMBER_FIRST = 18;
    localparam integer CB_FIRST     = 19;
    localparam integer LOAD_CYCLE   = LAT_FINDER - 1;
    localparam integer CB_BEFORE    = CB_FIRST - 1;
    localparam [2:0]   CB_BASE      = CB_BEFORE[2:0];

    genvar lane;
    integer tag_index, clear_index, chi_clear_index, late_index, chi_index, out_index, ahead_index, store_index;

    // SEQUENCE
    // A one-hot timeline drives the schedule, and a binary count gives the
    // candidate and position indices.
    reg  [LOAD_CYCLE:1] phase;
    wire [LOAD_CYCLE:0] at = {phase, start};
    reg  [4:0]          count;

    always @(posedge clk) begin
        if (rst) begin
            phase <= {LOAD_CYCLE{1'b0}};
            count <= 5'd0;
        end else begin
            phase <= at[LOAD_CYCLE-1:0];
            count <= start ? 5'd1 : (count == 5'd0 || at[LOAD_CYCLE]) ? 5'd0 : count + 5'd1;
        end
    end

    wire load = at[LOAD_CYCLE];

    always @(posedge clk) begin
        if (rst)
            done <= 1'b0;
        else
            done <= load;
    end

    // These windows fan out to every layer, so each is registered from the
    // phase one cycle ahead, which holds because the phase shifts every cycle.
    reg        in_read;
    reg        in_member;
    reg        cb_next;

    always @(posedge clk) begin
        if (rst) begin
            in_read   <= 1'b0;
            in_member <= 1'b0;
            cb_next   <= 1'b0;
        end else begin
            in_read   <= |at[READ_FIRST - 1 +: 6];
            in_member <= |at[MEMBER_FIRST - 1 +: 6];
            cb_next   <= |at[CB_FIRST - 2 +: 6];
        end
    end
    reg        op_cb;
    reg [2:0]  op_cb_cand;

    always @(posedge clk) begin
        op_cb      <= cb_next;
        op_cb_cand <= count[2:0] - CB_BASE;
    end

    // WINDOW SEARCH
    // The seed index has its own counter, which rests at 0, so that the
    // wide seed select sees neither start nor the shared count.
    reg  [3:0]  match_seed;

    always @(posedge clk) begin
        if (rst)
            match_seed <= 4'd0;
        else if (start)
            match_seed <= 4'd1;
        else if (match_seed != 4'd0 && match_seed != SEED_LAST[3:0])
            match_seed <= match_seed + 4'd1;
        else
            match_seed <= 4'd0;
    end

    wire        match_issue = |at[SEED_LAST:0];
    wire [5:0]  early_mask;
    wire        m_issue;
    wire [3:0]  m_seed;
    wire        m_seed_valid;
    wire [6:0]  m_seed_a;
    wire [13:0] m_seed_yr;
    wire [59:0] m_distance;
    wire [5:0]  m_below;
    wire [5:0]  m_mask;
    wire [2:0]  m_count;
    wire [11:0] m_member;
    wire [11:0] m_marks;

    tm_finder_match match (
        .clk            (clk),
        .rst            (rst),
        .issue          (match_issue),
        .seed           (match_seed),
        .in_valid       (in_valid),
        .in_yr          (in_yr),
        .in_a           (in_a),
        .win_y          (win_y),
        .win_a          (win_a),
        .early_mask     (early_mask),
        .out_issue      (m_issue),
        .out_seed       (m_seed),
        .out_seed_valid (m_seed_valid),
        .out_seed_a     (m_seed_a),
        .out_seed_yr    (m_seed_yr),
        .out_mask       (m_mask),
        .out_count      (m_count),
        .out_member     (m_member),
        .out_marks      (m_marks),
        .out_distance   (m_distance),
        .out_below      (m_below)
    );

    // CANDIDATE STORE
    reg [5:0]   st_valid;
    reg [5:0]   st_mask   [0:5];
    reg [2:0]   st_n      [0:5];
    reg [11:0]  st_member [0:5];
    reg [6:0]   st_a      [0:5];
    reg [3:0]   st_row    [0:5];
    reg [13:0]  st_y0     [0:5];
    reg [11:0]  st_c      [0:5];
    reg [11:0]  st_chi2   [0:5];

    // RESOLVE
    // Only seeds are checked against the marks, so 12 bits cover them. The
    // mark of the next seed is looked up a cycle ahead, from the marks as they
    // will stand, which keeps the 12-way select out of the accept path. The
    // seed index reaches the search output five cycles after it is issued.
    reg  [11:0] used;
    reg         used_hit;
    reg  [3:0]  seed_ahead [1:4];   // index is cycles after the issue
    reg  [2:0]  cand_count;
    reg  [5:0]  cand_slot;          // cand_count one-hot, zero when full
    reg         overflow_flag;

    wire        accept    = m_issue && m_seed_valid && m_count >= 3'd4 && !used_hit;
    wire        room      = cand_count != 3'd6;
    wire [11:0] used_next = accept ? used | m_marks : used;

    always @(posedge clk) begin
        seed_ahead[1] <= match_seed;
        for (ahead_index = 2; ahead_index <= 4; ahead_index = ahead_index + 1)
            seed_ahead[ahead_index] <= seed_ahead[ahead_index - 1];
    end

    always @(posedge clk) begin
        if (rst || start) begin
            used          <= 12'd0;
            used_hit      <= 1'b0;
            cand_count    <= 3'd0;
            cand_slot     <= 6'd1;
            overflow_flag <= 1'b0;
        end else begin
            used     <= used_next;
            used_hit <= |(used_next & (12'd1 << seed_ahead[4]));
            if (accept) begin
                if (room) begin
                    cand_count <= cand_count + 3'd1;
                    cand_slot  <= {cand_slot[4:0], 1'b0};
                end else begin
                    overflow_flag <= 1'b1;
                end
            end
        end
    end

    wire [12*4-1:0] seed_row = in_row[0 +: 12*4];
    wire [5:0]      store    = accept && !start ? cand_slot : 6'd0;

    always @(posedge clk) begin
        for (store_index = 0; store_index < 6; store_index = store_index + 1) begin
            if (start)
                st_valid[store_index] <= 1'b0;
            else if (store[store_index])
                st_valid[store_index] <= 1'b1;
            if (store[store_index]) begin
                st_mask[store_index] <= m_mask;
                st_n[store_index]    <= m_count;
                st_a[store_index]    <= m_seed_a;
                st_row[store_index]  <= seed_row[4*m_seed +: 4];
            end
        end
    end

    reg        s5_fit;          // accepted and numbered
    reg [2:0]  s5_number;
    reg [11:0] s5_member;

    always @(posedge clk) begin
        s5_fit    <= accept && room && !rst;
        s5_number <= cand_count;
        s5_member <= m_member;
    end

    // The member RAM is written a cycle after the accept to keep its write
    // enable off the used-mark loop.
    always @(posedge clk)
        if (s5_fit)
            st_member[s5_number] <= s5_member;

    // The member distances ride along until Y0 of their candidate is out of
    // the fit. Index is the cycle after the seed resolves, and the search
    // delivers the distance a cycle after its other results.
    reg [13:0] late_yr       [1:6];
    reg [5:0]  late_mask     [1:7];
    reg [59:0] late_distance [2:7];
    reg [5:0]  late_below    [1:7];

    always @(posedge clk) begin
        late_yr[1]       <= m_seed_yr;
        late_mask[1]     <= m_mask;
        late_distance[2] <= m_distance;
        late_below[1]    <= m_below;
        for (late_index = 2; late_index <= 7; late_index = late_index + 1) begin
            late_mask[late_index]  <= late_mask[late_index - 1];
            late_below[late_index] <= late_below[late_index - 1];
        end
        for (late_index = 3; late_index <= 7; late_index = late_index + 1)
            late_distance[late_index] <= late_distance[late_index - 1];
        for (late_index = 2; late_index <= 6; late_index = late_index + 1)
            late_yr[late_index] <= late_yr[late_index - 1];
    end

    // MOMENTUM TABLES
    reg        tbl_we_q;
    reg [8:0]  tbl_addr_q;
    reg [35:0] tbl_wdata_q;

    always @(posedge clk) begin
        if (rst)
            tbl_we_q <= 1'b0;
        else
            tbl_we_q <= tbl_we;
        tbl_addr_q  <= tbl_addr;
        tbl_wdata_q <= tbl_wdata;
    end

    // The mask and members of the candidate read next are fetched a cycle
    // early. Count bits 2:0 run 0 to 5 over cycles 16 to 21, and a candidate
    // stored in cycle 16 is taken straight from the search.
    reg [5:0]  read_next;
    reg [2:0]  read_index;
    reg [5:0]  member_next_mask;
    reg [11:0] member_next;

    always @(posedge clk) begin
        read_index <= count[2:0];
        if (accept && room && cand_count == count[2:0])
            read_next <= m_mask;
        else
            read_next <= st_mask[count[2:0]];
        member_next_mask <= st_mask[read_index];
        if (s5_fit && s5_number == read_index)
            member_next <= s5_member;
        else
            member_next <= st_member[read_index];
    end

    wire [5:0] read_mask = in_read ? read_next : early_mask;

    // lane operand sources
    wire [5:0]  op_mask   = in_member ? member_next_mask : m_mask;
    wire [11:0] op_member = in_member ? member_next      : m_member;

    // Each user reads only the product bits that its range can reach.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6*36-1:0] product;
    wire [6*36-1:0] residual_square;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [13:0] fit_y0;
    reg  [14:0] fit_offset;     // seed Yr minus Y0

    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_lane
            localparam [7:0] STACK_CHAR = 8'd48 + STACK[7:0];
            localparam [7:0] LAYER_CHAR = 8'd48 + lane;
            localparam [8*25-1:0] COEF_FILE = {"rtl/tables/coef_s", STACK_CHAR, "_l", LAYER_CHAR, ".mem"};

            // Reads that collide with a host write return undefined data, which
            // the table-write flag covers, so no bypass logic is built for them.
            (* no_rw_check *)
            reg [35:0] coef [0:63];
            reg [35:0] entry;
            reg [17:0] coefficient;

            initial $readmemh(COEF_FILE, coef);

            always @(posedge clk) begin
                if (tbl_we_q && tbl_addr_q[8:6] == lane)
                    coef[tbl_addr_q[5:0]] <= tbl_wdata_q;
                entry       <= coef[read_mask];
                coefficient <= cb_next ? entry[35:18] : entry[17:0];
            end

            // fit operands
            wire [4*14-1:0] layer_yl = in_yl[56*lane +: 56];
            reg signed [13:0] yl_op;

            always @(posedge clk)
                yl_op <= op_mask[lane] ? layer_yl[14*op_member[2*lane +: 2] +: 14] : 14'd0;

            tm_mult18 mult (
                .clk (clk),
                .ce  (1'b1),
                .a   ({{4{yl_op[13]}}, yl_op}),
                .b   (coefficient),
                .p   (product[36*lane +: 36])
            );

            // residual of the member
            // Yr - Y0 is the seed offset plus the signed member distance, which
            // saves a position select per layer. An absent layer gets zero.
            wire [9:0]  distance = late_distance[7][10*lane +: 10];
            wire        below    = late_below[7][lane];
            wire [14:0] step     = {5'd0, distance} ^ {15{below}};
            reg  [14:0] residual;

            always @(posedge clk) begin
                if (late_mask[7][lane])
                    residual <= fit_offset + step + {14'd0, below};
                else
                    residual <= 15'd0;
            end

            tm_mult18 square (
                .clk (clk),
                .ce  (1'b1),
                .a   ({{3{residual[14]}}, residual}),
                .b   ({{3{residual[14]}}, residual}),
                .p   (residual_square[36*lane +: 36])
            );
        end
    endgenerate

    // FIT SUMS
    // Y0 comes from the CY products of a seed as soon as it is accepted, and
    // C from the CB products after the last seed. Both share one adder tree.
    // The valid flags of every fit pipeline are cleared by a reset, so an
    // event cut short writes nothing into the next one.
    reg       tag_fit   [1:6];
    reg       tag_cb    [1:6];
    reg [2:0] tag_cand  [1:6];

    always @(posedge clk) begin
        tag_fit[1]  <= !rst && (op_cb ? st_valid[op_cb_cand] : s5_fit);
        tag_cb[1]   <= op_cb;
        tag_cand[1] <= op_cb ? op_cb_cand : s5_number;
        for (tag_index = 2; tag_index <= 6; tag_index = tag_index + 1) begin
            tag_fit[tag_index]  <= tag_fit[tag_index - 1] && !rst;
            tag_cb[tag_index]   <= tag_cb[tag_index - 1];
            tag_cand[tag_index] <= tag_cand[tag_index - 1];
        end
    end

    wire signed [31:0] term_0 = product[36*0 +: 32];
    wire signed [31:0] term_1 = product[36*1 +: 32];
    wire signed [31:0] term_2 = product[36*2 +: 32];
    wire signed [31:0] term_3 = product[36*3 +: 32];
    wire signed [31:0] term_4 = product[36*4 +: 32];
    wire signed [31:0] term_5 = product[36*5 +: 32];

    reg signed [32:0] pair_01;
    reg signed [32:0] pair_23;
    reg signed [32:0] pair_45;
    reg signed [33:0] quad;
    reg signed [33:0] pair_45_hold;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [34:0] total;        // bits 11:0 fall away in the shift
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        pair_01      <= {term_0[31], term_0} + {term_1[31], term_1};
        pair_23      <= {term_2[31], term_2} + {term_3[31], term_3};
        pair_45      <= {term_4[31], term_4} + {term_5[31], term_5};
        quad         <= {pair_01[32], pair_01} + {pair_23[32], pair_23};
        pair_45_hold <= {pair_45[32], pair_45};
        total        <= {quad[33], quad} + {pair_45_hold[33], pair_45_hold};
    end

    // sum >>> 12, saturated
    wire [22:0] fit_sum   = total[34:12];
    wire        over_14   = fit_sum[22:13] != {10{fit_sum[22]}};
    wire        over_12   = fit_sum[22:11] != {12{fit_sum[22]}};
    reg  [11:0] fit_c;

    wire [13:0] y0_next   = over_14 ? {fit_sum[22], {13{!fit_sum[22]}}} : fit_sum[13:0];
    wire [13:0] seed_yr   = late_yr[6];

    always @(posedge clk) begin
        fit_y0     <= y0_next;
        fit_offset <= {seed_yr[13], seed_yr} - {y0_next[13], y0_next};
        fit_c      <= over_12 ? {fit_sum[22], {11{!fit_sum[22]}}} : fit_sum[11:0];
    end

    always @(posedge clk) begin
        if (start) begin
            for (clear_index = 0; clear_index < 6; clear_index = clear_index + 1) begin
                st_y0[clear_index] <= 14'd0;
                st_c[clear_index]  <= 12'd0;
            end
        end else if (tag_fit[6]) begin
            if (tag_cb[6])
                st_c[tag_cand[6]] <= fit_c;
            else
                st_y0[tag_cand[6]] <= fit_y0;
        end
    end

    // CHI-SQUARE
    // Any residual square of 2^18 or more caps the result, so the sum is
    // formed over the low 18 bits of each square only.
    reg       chi_fit  [8:13];      // index is the cycle after the seed resolves
    reg [2:0] chi_cand [8:13];

    always @(posedge clk) begin
        chi_fit[8]  <= tag_fit[6] && !tag_cb[6] && !rst;
        chi_cand[8] <= tag_cand[6];
        for (chi_index = 9; chi_index <= 13; chi_index = chi_index + 1) begin
            chi_fit[chi_index]  <= chi_fit[chi_index - 1] && !rst;
            chi_cand[chi_index] <= chi_cand[chi_index - 1];
        end
    end

    wire [17:0] chi_term_0 = residual_square[36*0 +: 18];
    wire [17:0] chi_term_1 = residual_square[36*1 +: 18];
    wire [17:0] chi_term_2 = residual_square[36*2 +: 18];
    wire [17:0] chi_term_3 = residual_square[36*3 +: 18];
    wire [17:0] chi_term_4 = residual_square[36*4 +: 18];
    wire [17:0] chi_term_5 = residual_square[36*5 +: 18];

    // The large flag of each square is registered beside its multiplier and
    // the six flags are joined one cycle later, in step with the adder tree.
    reg  [5:0]  square_large;
    integer     large_index;

    always @(posedge clk)
        for (large_index = 0; large_index < 6; large_index = large_index + 1)
            square_large[large_index] <= |residual_square[36*large_index + 18 +: 11];

    reg [18:0] chi_01;
    reg [18:0] chi_23;
    reg [18:0] chi_45;
    reg [19:0] chi_quad;
    reg [18:0] chi_45_hold;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [20:0] chi_total;           // bits 5:0 fall away in the shift
    /* verilator lint_on UNUSEDSIGNAL */
    reg        chi_large_2;
    reg        chi_large_3;

    always @(posedge clk) begin
        chi_01      <= {1'b0, chi_term_0} + {1'b0, chi_term_1};
        chi_23      <= {1'b0, chi_term_2} + {1'b0, chi_term_3};
        chi_45      <= {1'b0, chi_term_4} + {1'b0, chi_term_5};
        chi_quad    <= {1'b0, chi_01} + {1'b0, chi_23};
        chi_45_hold <= chi_45;
        chi_large_2 <= |square_large;
        chi_total   <= {1'b0, chi_quad} + {2'b00, chi_45_hold};
        chi_large_3 <= chi_large_2;
    end

    always @(posedge clk) begin
        if (start) begin
            for (chi_clear_index = 0; chi_clear_index < 6; chi_clear_index = chi_clear_index + 1)
                st_chi2[chi_clear_index] <= 12'd0;
        end else if (chi_fit[13]) begin
            st_chi2[chi_cand[13]] <= chi_large_3 || |chi_total[20:18] ? 12'hFFF : chi_total[17:6];
        end
    end

    // OUTPUTS
    always @(posedge clk) begin
        if (rst) begin
            cand_valid <= 6'd0;
            overflow   <= 1'b0;
        end else if (load) begin
            cand_valid <= st_valid;
            overflow   <= overflow_flag;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            for (out_index = 0; out_index < 6; out_index = out_index + 1) begin
                cand_mask[6*out_index +: 6]  <= st_valid[out_index] ? st_mask[out_index] : 6'd0;
                cand_n[3*out_index +: 3]     <= st_valid[out_index] ? st_n[out_index] : 3'd0;
                cand_y0[14*out_index +: 14]  <= st_y0[out_index];
                cand_c[12*out_index +: 12]   <= st_c[out_index];
                cand_a[7*out_index +: 7]     <= st_valid[out_index] ? st_a[out_index] : 7'd0;
                cand_z[7*out_index +: 7]     <= st_valid[out_index] ? STACK[2:0] * 7'd16 + {3'd0, st_row[out_index]} : 7'd0;
                cand_row[4*out_index +: 4]   <= st_valid[out_index] ? st_row[out_index] : 4'd0;
                cand_chi2[12*out_index +: 12] <= st_chi2[out_index];
            end
        end
    end

endmodule
