// Window search of one seed per cycle against the 24 tracklet slots of a stack.

module tm_finder_match (
    input  wire              clk,
    input  wire              rst,
    input  wire              issue,         // a seed enters this cycle
    input  wire [3:0]        seed,          // slot index 0 to 11
    input  wire [23:0]       in_valid,
    input  wire [24*14-1:0]  in_yr,
    input  wire [24*7-1:0]   in_a,
    input  wire [6*10-1:0]   win_y,
    input  wire [6*6-1:0]    win_a,
    output reg  [5:0]        early_mask,    // one cycle ahead of the results below
    output reg               out_issue,
    output reg  [3:0]        out_seed,
    output reg               out_seed_valid,
    output reg  [6:0]        out_seed_a,
    output reg  [13:0]       out_seed_yr,
    output reg  [5:0]        out_mask,
    output reg  [2:0]        out_count,
    output reg  [6*2-1:0]    out_member,    // frame position of the member in each layer
    output reg  [11:0]       out_marks,     // seed and members among slots 0 to 11
    output reg  [6*10-1:0]   out_distance,  // |Yr - Yr(seed)| of the member, zero in the seed layer, a cycle after the rest
    output reg  [5:0]        out_below      // member Yr below the seed Yr
);

    genvar slot, layer;

    // SEED
    reg               s0_issue;
    reg        [3:0]  s0_seed;
    reg               s0_valid;
    reg signed [13:0] s0_yr;
    reg signed [6:0]  s0_a;

    wire [11:0]      seed_valid = in_valid[11:0];
    wire [12*14-1:0] seed_yr = in_yr[0 +: 12*14];
    wire [12*7-1:0]  seed_a  = in_a[0 +: 12*7];

    always @(posedge clk) begin
        if (rst)
            s0_issue <= 1'b0;
        else
            s0_issue <= issue;
        s0_seed  <= seed;
        s0_valid <= seed_valid[seed];
        s0_yr    <= seed_yr[14*seed +: 14];
        s0_a     <= seed_a[7*seed +: 7];
    end

    reg        s1_issue;
    reg [3:0]  s1_seed;
    reg        s1_valid;
    reg [6:0]  s1_a;
    reg [13:0] s1_yr;
    reg        s2_issue;
    reg [3:0]  s2_seed;
    reg        s2_valid;
    reg [6:0]  s2_a;
    reg [13:0] s2_yr;

    always @(posedge clk) begin
        if (rst) begin
            s1_issue <= 1'b0;
            s2_issue <= 1'b0;
        end else begin
            s1_issue <= s0_issue;
            s2_issue <= s1_issue;
        end
        s1_seed  <= s0_seed;
        s1_valid <= s0_valid;
        s1_a     <= s0_a;
        s1_yr    <= s0_yr;
        s2_seed  <= s1_seed;
        s2_valid <= s1_valid;
        s2_a     <= s1_a;
        s2_yr    <= s1_yr;
    end

    // ANGLE LIMITS PER LAYER
    // Angles are compared in offset binary (sign bit inverted) against limits
    // clamped to 0 and 127, so the slot tests are unsigned 7-bit compares.
    wire [6:0]     seed_offset = {~s0_a[6], s0_a[5:0]};
    wire [6*7-1:0] a_high;
    wire [6*7-1:0] a_low;

    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_limit
            wire [7:0] high_sum = {1'b0, seed_offset} + {2'b00, win_a[6*layer +: 6]};
            wire [7:0] low_sum  = {1'b0, seed_offset} - {2'b00, win_a[6*layer +: 6]};
            reg  [6:0] high;
            reg  [6:0] low;

            always @(posedge clk) begin
                high <= high_sum[7] ? 7'd127 : high_sum[6:0];
                low  <= low_sum[7]  ? 7'd0   : low_sum[6:0];
            end

            assign a_high[7*layer +: 7] = high;
            assign a_low[7*layer +: 7]  = low;
        end
    endgenerate

    // SLOT TESTS
    // The slots are ordered by their Y margin, the window less the distance,
    // which the window test forms anyway. All slots of a layer see the same
    // window, so the margin orders them as the distance does. The window is
    // kept to turn the margin of the member back into its distance.
    reg [23:0]    s2_hit;
    reg [23:0]    s2_below;
    reg [6*10-1:0] s2_window;
    wire [24*10-1:0] s2_margin;

    always @(posedge clk)
        s2_window <= win_y;

    generate
        for (slot = 0; slot < 24; slot = slot + 1) begin : g_slot
            localparam integer SLOT_LAYER = slot / 4;

            wire signed [13:0] yr = in_yr[14*slot +: 14];
            wire        [6:0]  a  = {~in_a[7*slot + 6], in_a[7*slot +: 6]};

            reg [14:0] up;      // slot minus seed

            always @(posedge clk)
                up <= {yr[13], yr} - {s0_yr[13], s0_yr};

            // Compares are written as the sign of a difference. Yosys maps a
            // plain <= to a lookahead compare with a LUT per bit. The inverted
            // difference of a slot below the seed is one short of its distance,
            // which saves a second carry chain for the magnitude.
            wire        below     = up[14];
            wire        near      = up[14:10] == 5'b00000 || up[14:10] == 5'b11111;
            wire [9:0]  magnitude = up[9:0] ^ {10{below}};

            // The Y window and both angle limits share one carry chain, which
            // saves the carry-in and sign halves of two chains. The bit under
            // the Y field is !below over below, so that field borrows exactly
            // when the slot is below, and it gives the margin of the exact
            // distance. The slot valid over a 0 parts the angle fields. For a
            // valid slot that bit never borrows, so each field is a subtraction
            // of its own, and both parting bits read 0 when the field below
            // them borrowed. An invalid slot is no hit anyway. A constant 1
            // there would let Yosys split the chain again.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [26:0] margin   = {1'b0, win_y[10*SLOT_LAYER +: 10], !below, a_high[7*SLOT_LAYER +: 7],
                                    in_valid[slot], a}
                                 - {1'b0, magnitude, below, a, 1'b0, a_low[7*SLOT_LAYER +: 7]};
            /* verilator lint_on UNUSEDSIGNAL */
            wire        inside_y = near && !margin[26];
            wire        inside_a = margin[15] && margin[7];
            wire        own      = {1'b0, s1_seed[3:2]} == SLOT_LAYER[2:0];
            reg  [9:0]  kept;

            always @(posedge clk) begin
                s2_hit[slot]   <= in_valid[slot] && inside_y && inside_a && !own;
                kept           <= margin[25:16];
                s2_below[slot] <= below;
            end

            assign s2_margin[10*slot +: 10] = kept;
        end
    endgenerate

    // NEAREST OF EACH PAIR
    // Ties keep the lower frame position here and in the next stage.
    reg        s3_issue;
    reg [3:0]  s3_seed;
    reg        s3_valid;
    reg [6:0]  s3_a;
    reg [13:0] s3_yr;
    reg [5:0]  s3_mask;
    reg [2:0]  s3_count;
    reg [5:0]  s3_low_hit;
    reg [5:0]  s3_low_pick;
    reg [5:0]  s3_high_hit;
    reg [5:0]  s3_high_pick;
    reg [6*10-1:0] s3_low_margin;
    reg [6*10-1:0] s3_high_margin;
    reg [6*10-1:0] s3_window;
    reg [5:0]  s3_low_below;
    reg [5:0]  s3_high_below;

    wire [5:0] found;

    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_pair
            localparam [2:0] LAYER = layer;
            wire [9:0] r0 = s2_margin[10*(4*layer)     +: 10];
            wire [9:0] r1 = s2_margin[10*(4*layer + 1) +: 10];
            wire [9:0] r2 = s2_margin[10*(4*layer + 2) +: 10];
            wire [9:0] r3 = s2_margin[10*(4*layer + 3) +: 10];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [10:0] order_01 = {1'b0, r0} - {1'b0, r1};     // sign only
            wire [10:0] order_23 = {1'b0, r2} - {1'b0, r3};
            /* verilator lint_on UNUSEDSIGNAL */
            wire take_0 = s2_hit[4*layer]     && (!s2_hit[4*layer + 1] || !order_01[10]);
            wire take_2 = s2_hit[4*layer + 2] && (!s2_hit[4*layer + 3] || !order_23[10]);

            assign found[layer] = |s2_hit[4*layer +: 4] || {1'b0, s2_seed[3:2]} == LAYER;

            always @(posedge clk) begin
                s3_low_hit[layer]                 <= s2_hit[4*layer] || s2_hit[4*layer + 1];
                s3_low_pick[layer]                <= !take_0;
                s3_low_margin[10*layer +: 10]     <= take_0 ? r0 : r1;
                s3_low_below[layer]               <= take_0 ? s2_below[4*layer] : s2_below[4*layer + 1];
                s3_high_hit[layer]                <= s2_hit[4*layer + 2] || s2_hit[4*layer + 3];
                s3_high_pick[layer]               <= !take_2;
                s3_high_margin[10*layer +: 10]    <= take_2 ? r2 : r3;
                s3_high_below[layer]              <= take_2 ? s2_below[4*layer + 2] : s2_below[4*layer + 3];
            end
        end
    endgenerate

    wire [2:0] count = {2'b00, found[0]} + {2'b00, found[1]} + {2'b00, found[2]} +
                       {2'b00, found[3]} + {2'b00, found[4]} + {2'b00, found[5]};

    always @(posedge clk) begin
        if (rst)
            s3_issue <= 1'b0;
        else
            s3_issue <= s2_issue;
        s3_seed    <= s2_seed;
        s3_valid   <= s2_valid;
        s3_a       <= s2_a;
        s3_yr      <= s2_yr;
        s3_mask    <= found;
        s3_count   <= count;
        s3_window  <= s2_window;
        early_mask <= found;
    end

    // NEAREST OF EACH LAYER
    wire [6*2-1:0]  member;
    wire [11:0]     marks;
    wire [6*10-1:0] member_margin;
    wire [5:0]      member_own;
    wire [5:0]      member_below;

    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_layer
            localparam [2:0] LAYER = layer;
            wire [9:0] low_margin  = s3_low_margin[10*layer +: 10];
            wire [9:0] high_margin = s3_high_margin[10*layer +: 10];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [10:0] order    = {1'b0, low_margin} - {1'b0, high_margin};   // sign only
            /* verilator lint_on UNUSEDSIGNAL */
            wire        take_low = s3_low_hit[layer] && (!s3_high_hit[layer] || !order[10]);

            wire own_layer = {1'b0, s3_seed[3:2]} == LAYER;

            assign member[2*layer +: 2] = own_layer ? s3_seed[1:0] :
                                          take_low ? {1'b0, s3_low_pick[layer]} :
                                                     {1'b1, s3_high_pick[layer]};

            assign member_margin[10*layer +: 10] = take_low ? low_margin : high_margin;
            assign member_own[layer]             = own_layer;
            assign member_below[layer] = !own_layer && (take_low ? s3_low_below[layer] : s3_high_below[layer]);

            // marks are decoded straight from the picks to keep them off the member mux
            if (layer < 3) begin : g_mark
                wire [3:0] own_mark   = 4'b0001 << s3_seed[1:0];
                wire [3:0] found_mark = {!take_low &&  s3_high_pick[layer],
                                         !take_low && !s3_high_pick[layer],
                                          take_low &&  s3_low_pick[layer],
                                          take_low && !s3_low_pick[layer]};

                assign marks[4*layer +: 4] = own_layer ? own_mark :
                                             s3_mask[layer] ? found_mark : 4'b0000;
            end
        end
    endgenerate

    reg [6*10-1:0] s4_margin;
    reg [6*10-1:0] s4_window;
    reg [5:0]      s4_own;

    always @(posedge clk) begin
        if (rst)
            out_issue <= 1'b0;
        else
            out_issue <= s3_issue;
        out_seed       <= s3_seed;
        out_seed_valid <= s3_valid;
        out_seed_a     <= s3_a;
        out_seed_yr    <= s3_yr;
        out_mask       <= s3_mask;
        out_count      <= s3_count;
        out_member     <= member;
        out_marks      <= marks;
        out_below      <= member_below;
        s4_margin      <= member_margin;
        s4_window      <= s3_window;
        s4_own         <= member_own;
    end

    // DISTANCE OF THE MEMBER
    // The subtraction takes a cycle of its own, so that it does not follow
    // the layer compare. The fit needs the distance seven cycles later.
    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_distance
            always @(posedge clk)
                out_distance[10*layer +: 10] <= s4_own[layer] ? 10'd0 :
                                                s4_window[10*layer +: 10] - s4_margin[10*layer +: 10];
        end
    endgenerate

endmodule
