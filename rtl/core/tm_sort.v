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

    localparam integer PAIRS  = 15;
    localparam integer RANKS  = 16;
    localparam integer W      = 13;  // valid flag above the 12-bit key
    localparam integer GROUPS = 4;   // copies of the next pair, four entries each

    // Candidates go in as pairs in index order, pair p in the cycle p + 1
    // after start. A rank array entry or a new candidate is {valid, key},
    // ordered by {~valid, key}. Each compare subtracts with the valid flags
    // swapped between the operands, which gives that order without
    // inverting a flag. Empty entries hold key 0 and index 0, and an
    // invalid candidate never goes before one, which leaves index 0 on
    // every unused rank.
    //
    // Each entry keeps two flags that say whether the even and the odd
    // candidate of the pair being inserted go before it. They are compared
    // against the next pair a cycle ahead and move with the entries through
    // the same selects as the values, so the insertion itself has no
    // compare in it. Start sets every flag, which places pair 0 on entries
    // 0 and 1 of the cleared array whether valid or not, so an invalid
    // candidate of pair 0 is given key 0 to make it an empty entry.

    // CONTROL
    reg  [PAIRS-1:0] phase;   // bit k in the cycle that inserts pair k
    reg  [3:0]       pair;    // pair being inserted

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

    // CANDIDATE WORDS
    wire [30*W-1:0] word;
    wire [2*W-1:0]  first_pair = {valid[1], key[23:12] & {12{valid[1]}}, valid[0], key[11:0] & {12{valid[0]}}};

    genvar g, k;
    /* verilator lint_off UNUSEDGENVAR */
    genvar c;  // serves the synthesis branch only
    /* verilator lint_on UNUSEDGENVAR */
    generate
        for (g = 0; g < 30; g = g + 1) begin : candidate_word
            assign word[W*g +: W] = {valid[g], key[12*g +: 12]};
        end
    endgenerate

    // CAPTURE
    // Pairs 0 to 2 go straight into the pair pipeline and pair 3 into its
    // staging register. Each later pair waits in a stash register and moves
    // into its own staging register for the cycle before it is upcoming,
    // which is cleared again after it. Only one staging register is in use
    // at a time, so an OR tree replaces the multiplexer.
    reg  [2*PAIRS*W-1:8*W] stash;   // pair p at [2*W*p +: 2*W]
    reg  [2*PAIRS*W-1:6*W] staged;
    reg  [2*W-1:0]         feed;

    generate
        for (g = 3; g < PAIRS; g = g + 1) begin : capture
            if (g == 3) begin : first_staged
                always @(posedge clk)
                    if (rst)
                        staged[2*W*g +: 2*W] <= {2*W{1'b0}};
                    else if (start)
                        staged[2*W*g +: 2*W] <= word[2*W*g +: 2*W];
                    else if (phase[0])
                        staged[2*W*g +: 2*W] <= {2*W{1'b0}};
            end else begin : stashed
                always @(posedge clk)
                    if (start)
                        stash[2*W*g +: 2*W] <= word[2*W*g +: 2*W];

                always @(posedge clk)
                    if (rst || start || phase[g-3])
                        staged[2*W*g +: 2*W] <= {2*W{1'b0}};
                    else if (phase[g-4])
                        staged[2*W*g +: 2*W] <= stash[2*W*g +: 2*W];
            end
        end
    endgenerate

    integer p;
    always @(*) begin
        feed = {2*W{1'b0}};
        for (p = 3; p < PAIRS; p = p + 1)
            feed = feed | staged[2*W*p +: 2*W];
    end

    // PAIR PIPELINE
    // While pair p is inserted, p + 1 is next and p + 2 upcoming. The next
    // pair reaches the 32 entry compares through one copy per group of four
    // entries, and the current pair reaches the entries through one copy
    // per half.
    reg [2*W-1:0] upcoming_pair;
    reg [2*W-1:0] next_pair;

    always @(posedge clk) begin
        upcoming_pair <= start ? word[4*W +: 2*W] : feed;
        next_pair     <= start ? word[2*W +: 2*W] : upcoming_pair;
    end

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            (* keep *) reg [2*W-1:0] next_copy;

            always @(posedge clk)
                next_copy <= start ? word[2*W +: 2*W] : upcoming_pair;
        end
    endgenerate

    // PAIR ORDER
    // The odd candidate goes first only on a strictly smaller value,
    // because the even one has the lower index. The order within the next
    // pair and its compares with the current pair are taken a cycle ahead,
    // from the ports for pairs 0 and 1 and from the pipeline after them.
    // Compare 0 is the order within the first pair, and compare 1 + 2a + b
    // puts candidate a of the second pair against candidate b of the first.
    wire [4:0] port_order;
    wire [4:0] pipe_order;

    generate
        for (g = 0; g < 2; g = g + 1) begin : order_source
            wire [2*W-1:0] first  = (g == 0) ? word[0 +: 2*W] : next_pair;
            wire [2*W-1:0] second = (g == 0) ? word[2*W +: 2*W] : upcoming_pair;

            for (k = 0; k < 5; k = k + 1) begin : compare
                wire [W-1:0] ahead;
                wire [W-1:0] behind;
                wire         goes_first;

                if (k == 0) begin : same_pair
                    assign ahead  = first[2*W-1:W];
                    assign behind = first[W-1:0];
                end else begin : two_pairs
                    assign ahead  = second[W*((k-1)/2) +: W];
                    assign behind = first[W*((k-1)%2) +: W];
                end

                // {behind valid, ahead key} below {ahead valid, behind key}
                // is a chain of seven CCU2C: the first half takes the carry
                // of bit 0 from its LUT2, twelve halves pass the carry where
                // the bits are equal, and the last half puts out the
                // inverted carry, which is the borrow, as a sum bit. The
                // adder mapping would spend an eighth cell on the carry in,
                // and nextpnr adds a feed-out cell after it.
                wire [W-1:0] low  = {behind[W-1], ahead[W-2:0]};
                wire [W-1:0] high = {ahead[W-1], behind[W-2:0]};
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
                if (g == 0) begin : port_side
                    assign port_order[k] = goes_first;
                end else begin : pipe_side
                    assign pipe_order[k] = goes_first;
                end
            end
        end
    endgenerate

    // An invalid candidate of pair 1 could go before an invalid one of pair
    // 0 on its key, so a port compare of the two pairs also needs the valid
    // flag of the candidate going ahead.
    wire [4:0] order_next = start ? port_order & {valid[3], valid[3], valid[2], valid[2], 1'b1} : pipe_order;

    generate
        for (g = 0; g < 2; g = g + 1) begin : half
            (* keep *) reg [2*W-1:0] current_pair;
            (* keep *) reg           odd_first;
            (* keep *) reg [3:0]     pair_order;   // bit 2a+b: next candidate a before current b

            always @(posedge clk) begin
                current_pair <= start ? first_pair : next_pair;
                odd_first    <= order_next[0];
                pair_order   <= order_next[4:1];
            end
        end
    endgenerate

    // RANK ARRAY
    localparam integer ENTRY = W + 7;   // value, index and the two flags

    reg  [RANKS*W-1:0] value;
    reg  [RANKS*5-1:0] index;
    reg  [RANKS-1:0]   even_before;   // even candidate of the current pair goes before entry j
    reg  [RANKS-1:0]   odd_before;
    wire [RANKS-1:0]   next_even_before;
    wire [RANKS-1:0]   next_odd_before;
    wire [RANKS*ENTRY-1:0] next_entry;

    genvar j;
    generate
        for (j = 0; j < RANKS; j = j + 1) begin : entry
            wire [W-1:0] own       = value[W*j +: W];
            wire [2*W-1:0] current = (j < RANKS / 2) ? half[0].current_pair : half[1].current_pair;
            wire [2*W-1:0] coming  = group[j / (RANKS / GROUPS)].next_copy;
            wire         odd_ahead = (j < RANKS / 2) ? half[0].odd_first : half[1].odd_first;
            wire [3:0]   order     = (j < RANKS / 2) ? half[0].pair_order : half[1].pair_order;

            // COMPARES
            // A candidate of the next pair goes before the entry if {own
            // valid, new key} is below {new valid, own key}, on the same
            // seven-cell chain as the pair order.
            for (k = 0; k < 2; k = k + 1) begin : compare
                wire [W-1:0] candidate = (k == 0) ? coming[W-1:0] : coming[2*W-1:W];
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
                    assign next_even_before[j] = goes_first;
                end else begin : odd_side
                    assign next_odd_before[j]  = goes_first;
                end
            end

            wire         even_above;
            wire         odd_above;
            wire         even_two;
            wire         odd_two;
            wire [ENTRY-1:0] from_one;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [ENTRY-1:0] from_two;      // not read by entries 0 and 1
            /* verilator lint_on UNUSEDSIGNAL */

            if (j >= 1) begin : one_above
                assign even_above = even_before[j-1];
                assign odd_above  = odd_before[j-1];
                assign from_one   = {value[W*(j-1) +: W], index[5*(j-1) +: 5],
                                     next_even_before[j-1], next_odd_before[j-1]};
            end else begin : top_one
                assign even_above = 1'b0;
                assign odd_above  = 1'b0;
                assign from_one   = {ENTRY{1'b0}};
            end

            if (j >= 2) begin : two_above
                assign even_two = even_before[j-2];
                assign odd_two  = odd_before[j-2];
                assign from_two = {value[W*(j-2) +: W], index[5*(j-2) +: 5],
                                   next_even_before[j-2], next_odd_before[j-2]};
            end else begin : top_two
                assign even_two = 1'b0;
                assign odd_two  = 1'b0;
                assign from_two = {ENTRY{1'b0}};
            end

            // Each entry moves down by the number of new candidates ranked
            // before it, or takes one of them, and its flags go with it. The
            // selects are kept as nets so that each is one LUT after the
            // flag registers and the multiplexer two more.
            (* keep *) wire take_own  = ~even_before[j] & ~odd_before[j];
            (* keep *) wire take_one  = even_above ^ odd_above;
            /* verilator lint_off UNUSEDSIGNAL */
            (* keep *) wire take_two  = even_two & odd_two;
            /* verilator lint_on UNUSEDSIGNAL */
            (* keep *) wire take_even = odd_ahead ? even_above & ~even_two : even_before[j] & ~even_above;
            (* keep *) wire take_odd  = odd_ahead ? odd_before[j] & ~odd_above : odd_above & ~odd_two;

            // An odd candidate takes index bit 0 from its valid flag, because
            // pair 0 is placed whether valid or not. Below entry 1 it is
            // always valid.
            wire [ENTRY-1:0] own_word  = {own, index[5*j +: 5], next_even_before[j], next_odd_before[j]};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [ENTRY-1:0] even_word = {current[W-1:0], pair, 1'b0, order[0], order[2]};
            wire [ENTRY-1:0] odd_word  = {current[2*W-1:W], pair, current[2*W-1], order[1], order[3]};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [ENTRY-1:0] merged;

            // Below entry 1 every bit is three LUTs in two levels, one for
            // the shift by one, one for the new pair and one that adds the
            // shift by two. They are instantiated because abc otherwise
            // rebuilds the selects inside each bit, which costs a fourth LUT.
            for (k = 0; k < ENTRY; k = k + 1) begin : word_bit
                if (j < 2) begin : top_entry
                    assign merged[k] = (take_own & own_word[k]) | (take_one & from_one[k])
                                     | (take_even & even_word[k]) | (take_odd & odd_word[k]);
                end else begin : lower_entry
                    wire shifted;
                    wire inserted;
`ifdef SYNTHESIS
                    LUT4 #(.INIT(16'hF888)) shift_lut (
                        .A(take_own), .B(own_word[k]), .C(take_one), .D(from_one[k]), .Z(shifted));
                    if (k == 2) begin : odd_flag
                        assign inserted = take_odd;
                    end else begin : new_bit
                        LUT4 #(.INIT(16'hF888)) insert_lut (
                            .A(take_even), .B(even_word[k]), .C(take_odd), .D(odd_word[k]), .Z(inserted));
                    end
                    LUT4 #(.INIT(16'hFEEE)) merge_lut (
                        .A(shifted), .B(inserted), .C(take_two), .D(from_two[k]), .Z(merged[k]));
`else
                    assign shifted   = (take_own & own_word[k]) | (take_one & from_one[k]);
                    if (k == 2) begin : odd_flag
                        assign inserted = take_odd;
                    end else begin : new_bit
                        assign inserted = (take_even & even_word[k]) | (take_odd & odd_word[k]);
                    end
                    assign merged[k] = shifted | inserted | (take_two & from_two[k]);
`endif
                end
            end

            assign next_entry[ENTRY*j +: ENTRY] = merged;

            always @(posedge clk) begin
                if (start) begin
                    value[W*j +: W] <= {W{1'b0}};
                    index[5*j +: 5] <= 5'd0;
                    even_before[j]  <= 1'b1;
                    odd_before[j]   <= 1'b1;
                end else begin
                    value[W*j +: W] <= merged[ENTRY-1:7];
                    index[5*j +: 5] <= merged[6:2];
                    even_before[j]  <= merged[1];
                    odd_before[j]   <= merged[0];
                end
            end
        end
    endgenerate

    // SURVIVOR COUNT
    reg  [4:0] count;
    wire [4:0] next_count = count + {4'd0, half[0].current_pair[W-1]} + {4'd0, half[0].current_pair[2*W-1]};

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
                for (r = 0; r < RANKS; r = r + 1) begin
                    rank_index[5*r +: 5] <= next_entry[ENTRY*r + 2 +: 5];
                    rank_valid[r]        <= next_entry[ENTRY*r + ENTRY - 1];
                end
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
