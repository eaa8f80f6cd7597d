// Top-16 momentum sort of 30 candidates by insertion, two candidates per cycle.

module tm_sort (
    input  wire             clk,
    input  wire             rst,
    input  wire             start,
    input  wire [29:0]      valid,
    input  wire [30*12-1:0] key,
    output reg              done,
    output reg  [16*5-1:0]  rank_index,
    output reg  [15:0]      rank_valid,
    output reg              truncated
);

/* verilator lint_off UNUSEDPARAM */
`include "tm_budget.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam integer PAIRS = 15;
    localparam integer RANKS = 16;
    localparam integer W     = 13;  // valid flag above the 12-bit key

    // Candidates go in as pairs in index order, pair 0 straight from the
    // ports in the start cycle and pairs 1 to 14 from the capture register.
    // A rank array entry or a new candidate is {valid, key}. Candidates are
    // ordered by {~valid, key}, so a valid candidate ranks before an empty
    // entry. Each compare subtracts with the valid flags swapped between the
    // operands, which gives that order without inverting a flag. Empty
    // entries hold key 0 and index 0, which keeps an invalid candidate out
    // of the array and leaves index 0 on every unused rank.

    // CONTROL
    reg  [PAIRS-1:0] phase;   // bit k-1 in the cycle before insertion edge k
    reg  [3:0]       pair;    // pair number in even and odd

    always @(posedge clk) begin
        if (rst) begin
            phase <= {PAIRS{1'b0}};
            pair  <= 4'd0;
        end else if (start) begin
            phase <= {{(PAIRS-1){1'b0}}, 1'b1};
            pair  <= 4'd0;
        end else begin
            phase <= {phase[PAIRS-2:0], 1'b0};
            pair  <= pair + 4'd1;
        end
    end

    wire last = phase[PAIRS-1];

    // CAPTURE
    // Each pair waits in a stash register and moves into its own staging
    // register one cycle before its turn, which is cleared again after it.
    // Only one staging register is in use at a time, so an OR tree replaces
    // the 15-way multiplexer. An idle staging register holds zero keys and
    // set valid flags, and the flags of the feed are ANDed.
    localparam [2*W-1:0]   IDLE       = {1'b1, {(W-1){1'b0}}, 1'b1, {(W-1){1'b0}}};
    wire [2*W-1:0]         first_pair = {valid[1], key[23:12], valid[0], key[11:0]};
    reg  [2*PAIRS*W-1:4*W] stash;   // pair p at [2*W*p +: 2*W]
    reg  [2*PAIRS*W-1:2*W] staged;
    reg  [2*W-1:0]         feed;

    genvar g;
    generate
        for (g = 1; g < PAIRS; g = g + 1) begin : capture
            wire [2*W-1:0] ports = {valid[2*g+1], key[12*(2*g+1) +: 12], valid[2*g], key[12*(2*g) +: 12]};

            if (g == 1) begin : next_pair
                always @(posedge clk)
                    if (rst || phase[0])
                        staged[2*W*g +: 2*W] <= IDLE;
                    else if (start)
                        staged[2*W*g +: 2*W] <= ports;
            end else begin : later_pair
                always @(posedge clk)
                    if (start)
                        stash[2*W*g +: 2*W] <= ports;

                always @(posedge clk)
                    if (rst || phase[g-1])
                        staged[2*W*g +: 2*W] <= IDLE;
                    else if (phase[g-2])
                        staged[2*W*g +: 2*W] <= stash[2*W*g +: 2*W];
            end
        end
    endgenerate

    // PAIR FEED
    integer p;
    always @(*) begin
        feed = start ? first_pair : IDLE;
        for (p = 1; p < PAIRS; p = p + 1)
            feed = ((feed | staged[2*W*p +: 2*W]) & ~IDLE) | (feed & staged[2*W*p +: 2*W] & IDLE);
    end

    // PAIR REGISTER
    // The odd candidate goes first only on a strictly smaller value,
    // because the even one has the lower index. That order is decided on
    // the feed, a cycle ahead of the insertion.
    wire [W-1:0] feed_even = feed[W-1:0];
    wire [W-1:0] feed_odd  = feed[2*W-1:W];
    wire         feed_odd_first = {feed_even[W-1], feed_odd[W-2:0]} < {feed_odd[W-1], feed_even[W-2:0]};

    reg [W-1:0] even;
    reg [W-1:0] odd;
    reg         odd_first;
    reg [W-1:0] even_lower;   // copies for entries 8 to 15
    reg [W-1:0] odd_lower;
    reg         odd_first_lower;

    always @(posedge clk) begin
        even      <= feed_even;
        odd       <= feed_odd;
        odd_first <= feed_odd_first;
    end

    // The copies halve the fanout on the critical path. They differ from
    // the originals only in their enable, which keeps synthesis from
    // merging them.
    always @(posedge clk)
        if (!rst) begin
            even_lower      <= feed_even;
            odd_lower       <= feed_odd;
            odd_first_lower <= feed_odd_first;
        end

    // RANK ARRAY
    reg  [RANKS*W-1:0] value;
    reg  [RANKS*5-1:0] index;
    wire [RANKS-1:0]   even_before;   // even candidate ranks before entry j
    wire [RANKS-1:0]   odd_before;
    wire [RANKS*W-1:0] next_value;
    wire [RANKS*5-1:0] next_index;

    /* verilator lint_off UNUSEDGENVAR */
    genvar j, k, c;  // c serves the synthesis branch only
    /* verilator lint_on UNUSEDGENVAR */
    generate
        for (j = 0; j < RANKS; j = j + 1) begin : entry
            wire [W-1:0] own        = value[W*j +: W];
            wire [W-1:0] new_even   = (j < RANKS / 2) ? even : even_lower;
            wire [W-1:0] new_odd    = (j < RANKS / 2) ? odd : odd_lower;
            wire         odd_ahead  = (j < RANKS / 2) ? odd_first : odd_first_lower;
            // COMPARES
            // A new candidate goes before the entry if {own valid, new key}
            // is below {new valid, own key}. Each compare is a chain of seven
            // CCU2C: the first half takes the carry of bit 0 from its LUT2,
            // twelve halves pass the carry where the bits are equal, and the
            // last half puts out the inverted carry, which is the borrow, as
            // a sum bit. The adder mapping would spend an eighth cell on the
            // carry in.
            for (k = 0; k < 2; k = k + 1) begin : compare
                wire [W-1:0] candidate = (k == 0) ? new_even : new_odd;
                wire [W-1:0] low  = {own[W-1], candidate[W-2:0]};
                wire [W-1:0] high = {candidate[W-1], own[W-2:0]};
                wire         goes_first;
`ifdef SYNTHESIS
                wire [6:0]  carry;
                wire [13:0] sum;     // only sum[13] is read

                for (c = 0; c < 7; c = c + 1) begin : slice
                    CCU2C #(
                        .INIT0(c == 0 ? 16'h000B : 16'h900A),
                        .INIT1(c == 6 ? 16'hF000 : 16'h900A),
                        .INJECT1_0("NO"),
                        .INJECT1_1("NO")
                    ) chain (
                        .CIN(c == 0 ? 1'b0 : carry[c == 0 ? 0 : c-1]),
                        .A0(low[2*c]), .B0(high[2*c]), .C0(1'b1), .D0(1'b1),
                        .A1(c == 6 ? 1'b1 : low[2*c+1]), .B1(c == 6 ? 1'b1 : high[2*c+1]), .C1(1'b1), .D1(1'b1),
                        .S0(sum[2*c]), .S1(sum[2*c+1]),
                        .COUT(carry[c])
                    );
                end

                assign goes_first = sum[13];
`else
                assign goes_first = low < high;
`endif
                if (k == 0) begin : even_side
                    assign even_before[j] = goes_first;
                end else begin : odd_side
                    assign odd_before[j]  = goes_first;
                end
            end

            wire         even_above;
            wire         odd_above;
            wire         even_two;
            wire         odd_two;
            wire [W+4:0] from_one;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [W+4:0] from_two;      // not read by entries 0 and 1
            /* verilator lint_on UNUSEDSIGNAL */

            if (j >= 1) begin : one_above
                assign even_above = even_before[j-1];
                assign odd_above  = odd_before[j-1];
                assign from_one   = {value[W*(j-1) +: W], index[5*(j-1) +: 5]};
            end else begin : top_one
                assign even_above = 1'b0;
                assign odd_above  = 1'b0;
                assign from_one   = {W+5{1'b0}};
            end

            if (j >= 2) begin : two_above
                assign even_two = even_before[j-2];
                assign odd_two  = odd_before[j-2];
                assign from_two = {value[W*(j-2) +: W], index[5*(j-2) +: 5]};
            end else begin : top_two
                assign even_two = 1'b0;
                assign odd_two  = 1'b0;
                assign from_two = {W+5{1'b0}};
            end

            // Each entry moves down by the number of new candidates ranked
            // before it. The selects are kept as nets so that each is one
            // LUT after the compares and the multiplexer two more.
            (* keep *) wire take_own  = ~even_before[j] & ~odd_before[j];
            (* keep *) wire take_one  = even_above ^ odd_above;
            /* verilator lint_off UNUSEDSIGNAL */
            (* keep *) wire take_two  = even_two & odd_two;
            /* verilator lint_on UNUSEDSIGNAL */
            (* keep *) wire take_even = odd_ahead ? even_above & ~even_two : even_before[j] & ~even_above;
            (* keep *) wire take_odd  = odd_ahead ? odd_before[j] & ~odd_above : odd_above & ~odd_two;

            wire [W+4:0] own_word  = {own, index[5*j +: 5]};
            wire [W+4:0] even_word = {new_even, pair, 1'b0};
            wire [W+4:0] odd_word  = {new_odd, pair, 1'b1};
            wire [W+4:0] merged;

            // Below entry 1 every bit is three LUTs in two levels, one for
            // the shift by one, one for the new pair and one that adds the
            // shift by two. They are instantiated because abc otherwise
            // rebuilds the selects from the compares inside each bit, which
            // costs a fourth LUT.
            for (k = 0; k < W + 5; k = k + 1) begin : word_bit
                if (j < 2) begin : top_entry
                    assign merged[k] = (take_own & own_word[k]) | (take_one & from_one[k])
                                     | (take_even & even_word[k]) | (take_odd & odd_word[k]);
                end else begin : lower_entry
                    wire shifted;
                    wire inserted;
`ifdef SYNTHESIS
                    LUT4 #(.INIT(16'hF888)) shift_lut (
                        .A(take_own), .B(own_word[k]), .C(take_one), .D(from_one[k]), .Z(shifted));
                    if (k == 0) begin : odd_flag
                        assign inserted = take_odd;
                    end else begin : new_bit
                        LUT4 #(.INIT(16'hF888)) insert_lut (
                            .A(take_even), .B(even_word[k]), .C(take_odd), .D(odd_word[k]), .Z(inserted));
                    end
                    LUT4 #(.INIT(16'hFEEE)) merge_lut (
                        .A(shifted), .B(inserted), .C(take_two), .D(from_two[k]), .Z(merged[k]));
`else
                    assign shifted   = (take_own & own_word[k]) | (take_one & from_one[k]);
                    assign inserted  = (take_even & even_word[k]) | (take_odd & odd_word[k]);
                    assign merged[k] = shifted | inserted | (take_two & from_two[k]);
`endif
                end
            end

            assign next_value[W*j +: W] = merged[W+4:5];
            assign next_index[5*j +: 5] = merged[4:0];

            always @(posedge clk) begin
                if (start) begin
                    value[W*j +: W] <= {W{1'b0}};
                    index[5*j +: 5] <= 5'd0;
                end else begin
                    value[W*j +: W] <= next_value[W*j +: W];
                    index[5*j +: 5] <= next_index[5*j +: 5];
                end
            end
        end
    endgenerate

    // SURVIVOR COUNT
    reg  [4:0] count;
    wire [4:0] next_count = count + {4'd0, even[W-1]} + {4'd0, odd[W-1]};

    always @(posedge clk)
        count <= start ? 5'd0 : next_count;

    // OUTPUT
    integer r;
    always @(posedge clk) begin
        if (rst) begin
            done       <= 1'b0;
            rank_index <= 80'd0;
            rank_valid <= 16'd0;
            truncated  <= 1'b0;
        end else begin
            done <= last;
            if (last) begin
                rank_index <= next_index;
                for (r = 0; r < RANKS; r = r + 1)
                    rank_valid[r] <= next_value[W*r + W - 1];
                truncated <= next_count > 5'd16;
            end
        end
    end

    // ELABORATION CHECKS
    generate
        if (PAIRS != LAT_SORT - 1) begin : wrong_depth
            tm_sort_pairs_differ_from_latency error ();
        end
    endgenerate

endmodule
