// Duplicate resolution over the four boundaries in the candidate rank order.

module tm_resolve #(
    parameter integer DUP_READY = 27,  // cycle after start from which dup is valid
    parameter integer LATENCY   = 38
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            start,
    input  wire [29:0]     cand_valid,
    input  wire [30*3-1:0] cand_n,
    input  wire [30*12-1:0] cand_chi2,
    input  wire [4*36-1:0] dup,
    output reg             done,
    output reg  [29:0]     survive
);

    // A chain of duplicates, each ranked after the previous one, alternates
    // between even and odd stacks, so it holds at most 13 + 12 candidates.
    // Every candidate has its final value after 24 steps of the iteration.
    // They take eleven cycles from DUP_READY: one to load the links, nine of
    // two and a half steps, and one of one and a half.
    localparam integer SCHEDULE = 11;

    // CONTROL
    reg  [5:0]  count;
    reg         running;
    wire [31:0] cycle = {26'd0, count};

    always @(posedge clk) begin
        if (rst) begin
            count   <= 6'd0;
            running <= 1'b0;
        end else if (start) begin
            count   <= 6'd1;
            running <= 1'b1;
        end else if (running) begin
            if (cycle == LATENCY - 1) begin
                count   <= 6'd0;
                running <= 1'b0;
            end else begin
                count <= count + 6'd1;
            end
        end
    end

    // RANK ORDER ACROSS EACH BOUNDARY
    // Left candidate i of boundary b is selected in cycle i and compared with
    // the six right candidates in cycle i+1. More layers rank first, then
    // the smaller fit chi-square, and a tie goes to the left side, whose
    // stack is lower.
    reg  [4*36-1:0] right_first;
    reg  [4*36-1:0] left_first;
    reg  [2:0]      row;
    reg  [2:0]      compared_row;
    reg             compare;

    always @(posedge clk) begin
        if (rst || start || !running)
            row <= start ? 3'd1 : 3'd0;
        else if (row != 3'd6)
            row <= row + 3'd1;
        compared_row <= row;
        compare      <= !rst && (start || (running && row != 3'd6));
    end

    genvar b, j, r, x;
    generate
        for (b = 0; b < 4; b = b + 1) begin : boundary
            wire [6*3-1:0]  left_n    = cand_n[18*b +: 18];
            wire [6*12-1:0] left_chi2 = cand_chi2[72*b +: 72];
            reg  [14:0]     left_key;

            // Row 6 selects candidate 4, which no compare reads, so the
            // select takes four LUTs a bit.
            wire [14:0] key_0 = {left_n[2:0],   left_chi2[11:0]};
            wire [14:0] key_1 = {left_n[5:3],   left_chi2[23:12]};
            wire [14:0] key_2 = {left_n[8:6],   left_chi2[35:24]};
            wire [14:0] key_3 = {left_n[11:9],  left_chi2[47:36]};
            wire [14:0] key_4 = {left_n[14:12], left_chi2[59:48]};
            wire [14:0] key_5 = {left_n[17:15], left_chi2[71:60]};
            wire [14:0] low    = (row[0] ? key_1 : key_0) & {15{~row[1]}};
            wire [14:0] middle = (row[0] ? key_3 : key_2) & {15{row[1]}};
            wire [14:0] high   = row[0] ? key_5 : key_4;

            always @(posedge clk)
                left_key <= row[2] ? high : low | middle;

            // The right candidate ranks first if its key {~n, chi2} is
            // strictly smaller. Swapping the layer counts of the two sides
            // gives the same difference without an inverted port bit. The
            // borrow leaves the carry chain as a sum bit. Bit 16 is its
            // complement, which synthesis takes from an inverter, and both
            // are kept because each link reset needs one of them.
            for (j = 0; j < 6; j = j + 1) begin : right
                wire [2:0]  right_n    = cand_n[3*(6*(b+1) + j) +: 3];
                wire [11:0] right_chi2 = cand_chi2[12*(6*(b+1) + j) +: 12];
                /* verilator lint_off UNUSEDSIGNAL */
                wire [16:0] difference = {2'b10, left_key[14:12], right_chi2} - {2'b00, right_n, left_key[11:0]};
                /* verilator lint_on UNUSEDSIGNAL */

                for (r = 0; r < 6; r = r + 1) begin : left
                    always @(posedge clk) begin
                        if (compare && compared_row == r) begin
                            right_first[36*b + 6*r + j] <= difference[15];
                            left_first[36*b + 6*r + j]  <= difference[16];
                        end
                    end
                end
            end
        end
    endgenerate

    // NEIGHBOURS
    // Neighbour n of candidate x is left candidate n (n < 6) or right
    // candidate n - 6 of the next stack. ranked_later marks a neighbour
    // that ranks after x or is absent, so a duplicate with it cannot
    // remove x.
    wire [30*12-1:0] pair_dup;
    wire [30*12-1:0] ranked_later;

    generate
        for (x = 0; x < 30; x = x + 1) begin : links
            localparam integer STACK  = x / 6;
            localparam integer NUMBER = x % 6;

            for (j = 0; j < 6; j = j + 1) begin : neighbour
                if (STACK > 0) begin : left_side
                    assign pair_dup[12*x + j]     = dup[36*(STACK-1) + 6*j + NUMBER];
                    assign ranked_later[12*x + j] = right_first[36*(STACK-1) + 6*j + NUMBER];
                end else begin : no_left
                    assign pair_dup[12*x + j]     = 1'b0;
                    assign ranked_later[12*x + j] = 1'b1;
                end
                if (STACK < 4) begin : right_side
                    assign pair_dup[12*x + 6 + j]     = dup[36*STACK + 6*NUMBER + j];
                    assign ranked_later[12*x + 6 + j] = left_first[36*STACK + 6*NUMBER + j];
                end else begin : no_right
                    assign pair_dup[12*x + 6 + j]     = 1'b0;
                    assign ranked_later[12*x + 6 + j] = 1'b1;
                end
            end
        end
    endgenerate

    // ITERATION
    // A candidate survives unless a duplicate ranked before it survives, and
    // each step applies that rule to the survivors of the step before,
    // starting from every candidate. A step is two LUT levels: a removal
    // link per neighbour (duplicate, ranked first, not removed itself) and
    // an OR of four links. The state is therefore three partial removals per
    // candidate, or the twelve links between two levels. Registers sit every
    // five levels, so the state alternates between the two forms and a cycle
    // makes two and a half steps. Each state register has a single source,
    // because a multiplexer in front of it would add a sixth level.
    function [30*3-1:0] removals_of;   // links to removals
        input [30*12-1:0] remover;
        integer target;
        integer g;
        begin
            for (target = 0; target < 30; target = target + 1)
                for (g = 0; g < 3; g = g + 1)
                    removals_of[3*target + g] = |remover[12*target + 4*g +: 4];
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    reg  [30*12-1:0] link;     // links past stacks 0 and 4 stay unused
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [30*3-1:0]  removal;
    reg  [30*12-1:0] remover;

    // two and a half steps from removals to links
    wire [30*12-1:0] forward_links_one;
    wire [30*3-1:0]  forward_one = removals_of(forward_links_one);
    wire [30*12-1:0] forward_links_two;
    wire [30*3-1:0]  forward_two = removals_of(forward_links_two);
    wire [30*12-1:0] forward_half;

    tm_merger_links forward_first  (.link(link), .removal(removal),     .active(forward_links_one));
    tm_merger_links forward_second (.link(link), .removal(forward_one), .active(forward_links_two));
    tm_merger_links forward_third  (.link(link), .removal(forward_two), .active(forward_half));

    // and from links back to removals, of which the last cycle takes the
    // first step and a half
    wire [30*3-1:0]  back_half = removals_of(remover);
    wire [30*12-1:0] back_links_one;
    wire [30*3-1:0]  back_one = removals_of(back_links_one);
    wire [30*12-1:0] back_links_two;
    wire [30*3-1:0]  back_two = removals_of(back_links_two);

    tm_merger_links back_first  (.link(link), .removal(back_half), .active(back_links_one));
    tm_merger_links back_second (.link(link), .removal(back_one),  .active(back_links_two));

    wire [29:0] alive;
    genvar y;
    generate
        for (y = 0; y < 30; y = y + 1) begin : result
            assign alive[y] = cand_valid[y] & ~|back_one[3*y +: 3];
        end
    endgenerate

    wire load_cycle    = running && cycle == DUP_READY;
    wire forward_cycle = running && cycle > DUP_READY && cycle < LATENCY - 1 && cycle % 2 != DUP_READY % 2;
    wire back_cycle    = running && cycle > DUP_READY && cycle < LATENCY - 1 && cycle % 2 == DUP_READY % 2;

    // A link is held at zero while its neighbour ranks later, through the
    // synchronous reset of its flip-flop, so the load needs no gate. The
    // rank order changes only in the six cycles after a start, so from the
    // load cycle to done each link is its loaded duplicate bit AND its rank
    // order.
    integer k;
    always @(posedge clk)
        for (k = 0; k < 30*12; k = k + 1)
            if (ranked_later[k])
                link[k] <= 1'b0;
            else if (load_cycle)
                link[k] <= pair_dup[k];

    always @(posedge clk) begin
        if (load_cycle)
            removal <= {30*3{1'b0}};
        else if (back_cycle)
            removal <= back_two;
        if (forward_cycle)
            remover <= forward_half;
    end

    always @(posedge clk) begin
        if (rst) begin
            survive <= 30'd0;
            done    <= 1'b0;
        end else begin
            done <= running && cycle == LATENCY - 1;
            if (running && cycle == LATENCY - 1)
                survive <= alive;
        end
    end

    // ELABORATION CHECKS
    generate
        if (LATENCY != DUP_READY + SCHEDULE) begin : wrong_latency
            tm_resolve_latency_is_dup_ready_plus_eleven error ();
        end
    endgenerate

endmodule
