// Duplicate matrix of one stack boundary from the scaled pair chi-square.

module tm_merger #(
    parameter integer BOUNDARY = 0
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            start,
    input  wire [5:0]      left_valid,
    input  wire [6*14-1:0] left_y0,
    input  wire [6*12-1:0] left_c,
    input  wire [6*7-1:0]  left_a,
    input  wire [6*7-1:0]  left_z,
    input  wire [5:0]      right_valid,
    input  wire [6*14-1:0] right_y0,
    input  wire [6*12-1:0] right_c,
    input  wire [6*7-1:0]  right_a,
    input  wire [6*7-1:0]  right_z,
    input  wire [4*12-1:0] weight,
    input  wire [23:0]     threshold,
    output reg             done,
    output reg  [35:0]     dup
);

    // Slot s (0 to 23) drives the multipliers in cycle s after start. Slots
    // 0 to 5 scale candidate s of both sides, slots 6 to 23 square the
    // differences of pairs 2(s-6) and 2(s-6)+1. A square leaves its
    // multiplier two cycles after its slot, and its pair is decided over
    // the next two cycles.
    localparam integer SCALE_SLOTS = 6;
    localparam integer LAST_SLOT   = 23;
    localparam integer LATENCY     = LAST_SLOT + 4;

    // Pair q is (left q, right q) from these tables. Pairs come in rings of
    // growing max(i, j), so both scaled candidates of a pair are ready two
    // cycles before its slot.
    function [36*3-1:0] pair_table;
        input right_side;
        integer ring;
        integer step;
        integer q;
        reg [2:0] left;
        reg [2:0] right;
        begin
            pair_table = {36*3{1'b0}};
            q = 0;
            for (ring = 0; ring < 6; ring = ring + 1) begin
                for (step = 0; step <= 2 * ring; step = step + 1) begin
                    // Indices are below 6, so the truncation to 3 bits is exact.
                    /* verilator lint_off WIDTHTRUNC */
                    left  = (step <= ring) ? ring : step - ring - 1;
                    right = (step <= ring) ? step : ring;
                    /* verilator lint_on WIDTHTRUNC */
                    pair_table[3*q +: 3] = right_side ? right : left;
                    q = q + 1;
                end
            end
        end
    endfunction

    localparam [36*3-1:0] PAIR_LEFT  = pair_table(1'b0);
    localparam [36*3-1:0] PAIR_RIGHT = pair_table(1'b1);

    // A parameter of at most 14 bits times a 12-bit weight fits in 26 bits,
    // so only product bits 25:6 are taken for the scaled value.
    function [17:0] scale_sat;
        input [19:0] value;
        begin
            if (&value[19:17] || ~|value[19:17])
                scale_sat = value[17:0];
            else
                scale_sat = {value[19], {17{~value[19]}}};
        end
    endfunction

    function [17:0] sat18;
        input [35:0] value;
        begin
            if (&value[35:17] || ~|value[35:17])
                sat18 = value[17:0];
            else
                sat18 = {value[35], {17{~value[35]}}};
        end
    endfunction

    // CONTROL
    reg  [4:0]  count;
    reg         running;
    wire [31:0] cycle = {27'd0, count};

    always @(posedge clk) begin
        if (rst) begin
            count   <= 5'd0;
            running <= 1'b0;
        end else if (start) begin
            count   <= 5'd1;
            running <= 1'b1;
        end else if (running) begin
            if (cycle == LATENCY - 1) begin
                count   <= 5'd0;
                running <= 1'b0;
            end else begin
                count <= count + 5'd1;
            end
        end
    end

    // PARAMETERS OF BOTH SIDES
    // Z is 16 * stack + row, never negative, so it is zero-extended.
    wire [24*18-1:0] left_param;
    wire [24*18-1:0] right_param;

    genvar c, k, g;
    generate
        for (c = 0; c < 6; c = c + 1) begin : param
            assign left_param[18*c +: 18]        = {{4{left_y0[14*c+13]}}, left_y0[14*c +: 14]};
            assign left_param[18*(6+c) +: 18]    = {{6{left_c[12*c+11]}}, left_c[12*c +: 12]};
            assign left_param[18*(12+c) +: 18]   = {{11{left_a[7*c+6]}}, left_a[7*c +: 7]};
            assign left_param[18*(18+c) +: 18]   = {11'd0, left_z[7*c +: 7]};
            assign right_param[18*c +: 18]       = {{4{right_y0[14*c+13]}}, right_y0[14*c +: 14]};
            assign right_param[18*(6+c) +: 18]   = {{6{right_c[12*c+11]}}, right_c[12*c +: 12]};
            assign right_param[18*(12+c) +: 18]  = {{11{right_a[7*c+6]}}, right_a[7*c +: 7]};
            assign right_param[18*(18+c) +: 18]  = {11'd0, right_z[7*c +: 7]};
        end
    endgenerate

    // MULTIPLIERS
    // Multiplier 4g+k takes parameter k of side g while scaling, and term k
    // of the slot's pair g afterwards. A one-hot select (candidates 0 to 5,
    // then the difference) keeps the operand two LUT levels deep, because
    // the multipliers of a merger can sit far apart in the device.
    reg  [6:0]       select;
    reg  [8*18-1:0]  diff;
    wire [8*36-1:0]  product;

    always @(posedge clk) begin
        if (rst || !running && !start)
            select <= 7'b0000001;
        else if (start)
            select <= 7'b0000010;
        else if (!select[6])
            select <= {select[5:0], 1'b0};
    end

    // The differences are held at zero while the next select is not on
    // them, so they need no gate of their own in the operands.
    wire square_next = !rst && running && !start && (select[5] || select[6]);

    generate
        for (g = 0; g < 2; g = g + 1) begin : side
            for (k = 0; k < 4; k = k + 1) begin : term
                wire [6*18-1:0] params = (g == 0) ? left_param[18*6*k +: 6*18] : right_param[18*6*k +: 6*18];
                wire [17:0]     pair_diff = diff[18*(4*g+k) +: 18];
                reg  [17:0]     mult_a;

                integer m;
                always @(*) begin
                    mult_a = pair_diff;
                    for (m = 0; m < 6; m = m + 1)
                        mult_a = mult_a | ({18{select[m]}} & params[18*m +: 18]);
                end

                wire [17:0] mult_b = pair_diff | {6'd0, weight[12*k +: 12] & {12{!select[6]}}};

                tm_mult18 mult (
                    .clk (clk),
                    .ce  (1'b1),
                    .a   (mult_a),
                    .b   (mult_b),
                    .p   (product[36*(4*g+k) +: 36])
                );
            end
        end
    endgenerate

    // SCALED PARAMETERS AND PAIR OPERANDS
    // Each pair keeps its own copy of the scaled parameters of a side in a
    // block RAM, written in cycles 2 to 7. The pair of slot s is selected in
    // cycle s-4, read in s-3, registered in s-2 and differenced in s-1.
    reg  [2:0]  select_left  [0:1];
    reg  [2:0]  select_right [0:1];
    wire        store_write = running && cycle >= 2 && cycle < 2 + SCALE_SLOTS;
    wire [2:0]  store_index = count[2:0] - 3'd2;
    wire [71:0] scaled_left;
    wire [71:0] scaled_right;

    integer q;
    always @(posedge clk) begin
        select_left[0]  <= 3'd0;
        select_right[0] <= 3'd0;
        select_left[1]  <= 3'd0;
        select_right[1] <= 3'd0;
        for (q = 0; q < 36; q = q + 1) begin
            if (cycle == SCALE_SLOTS - 4 + q / 2) begin
                select_left[q % 2]  <= PAIR_LEFT[3*q +: 3];
                select_right[q % 2] <= PAIR_RIGHT[3*q +: 3];
            end
        end
    end

    // Left candidate 1 of slot 6 is read in the cycle it is written, which
    // the block RAM does not resolve, so it is taken from its own register.
    reg  [71:0] late_left;
    wire        late_pick = cycle == 4;

    always @(posedge clk)
        if (cycle == 3)
            late_left <= scaled_left;

    generate
        for (k = 0; k < 4; k = k + 1) begin : scale
            assign scaled_left[18*k +: 18]  = scale_sat(product[36*k+6 +: 20]);
            assign scaled_right[18*k +: 18] = scale_sat(product[36*(4+k)+6 +: 20]);
        end

        for (g = 0; g < 2; g = g + 1) begin : pair
            wire [71:0] left_read;
            wire [71:0] right_read;
            reg  [71:0] pick_left;
            reg  [71:0] pick_right;

            for (c = 0; c < 2; c = c + 1) begin : store
                wire [2:0]  read_index = c == 0 ? select_left[g] : select_right[g];
                wire [71:0] write_data = c == 0 ? scaled_left : scaled_right;
                wire [71:0] read_data;
`ifdef SYNTHESIS
                // Two 512 x 36 block RAMs, written on port A and read on port B
                genvar h;
                for (h = 0; h < 2; h = h + 1) begin : half
                    wire [35:0] data_in = write_data[36*h +: 36];
                    wire [35:0] data_out;

                    DP16KD #(
                        .DATA_WIDTH_A (36),
                        .DATA_WIDTH_B (36),
                        .REGMODE_A    ("NOREG"),
                        .REGMODE_B    ("NOREG"),
                        .RESETMODE    ("SYNC"),
                        .WRITEMODE_A  ("NORMAL"),
                        .WRITEMODE_B  ("NORMAL"),
                        .GSR          ("DISABLED")
                    ) ram (
                        .CLKA (clk), .CEA (store_write), .OCEA (1'b0), .WEA (1'b1), .RSTA (1'b0),
                        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                        .ADA0 (1'b1), .ADA1 (1'b1), .ADA2 (1'b1), .ADA3 (1'b1), .ADA4 (1'b0),
                        .ADA5 (store_index[0]), .ADA6 (store_index[1]), .ADA7 (store_index[2]),
                        .ADA8 (1'b0), .ADA9 (1'b0), .ADA10 (1'b0), .ADA11 (1'b0), .ADA12 (1'b0), .ADA13 (1'b0),
                        .DIA0 (data_in[0]),   .DIA1 (data_in[1]),   .DIA2 (data_in[2]),   .DIA3 (data_in[3]),
                        .DIA4 (data_in[4]),   .DIA5 (data_in[5]),   .DIA6 (data_in[6]),   .DIA7 (data_in[7]),
                        .DIA8 (data_in[8]),   .DIA9 (data_in[9]),   .DIA10 (data_in[10]), .DIA11 (data_in[11]),
                        .DIA12 (data_in[12]), .DIA13 (data_in[13]), .DIA14 (data_in[14]), .DIA15 (data_in[15]),
                        .DIA16 (data_in[16]), .DIA17 (data_in[17]),
                        .DIB0 (data_in[18]),  .DIB1 (data_in[19]),  .DIB2 (data_in[20]),  .DIB3 (data_in[21]),
                        .DIB4 (data_in[22]),  .DIB5 (data_in[23]),  .DIB6 (data_in[24]),  .DIB7 (data_in[25]),
                        .DIB8 (data_in[26]),  .DIB9 (data_in[27]),  .DIB10 (data_in[28]), .DIB11 (data_in[29]),
                        .DIB12 (data_in[30]), .DIB13 (data_in[31]), .DIB14 (data_in[32]), .DIB15 (data_in[33]),
                        .DIB16 (data_in[34]), .DIB17 (data_in[35]),
                        .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                        .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
                        .ADB5 (read_index[0]), .ADB6 (read_index[1]), .ADB7 (read_index[2]),
                        .ADB8 (1'b0), .ADB9 (1'b0), .ADB10 (1'b0), .ADB11 (1'b0), .ADB12 (1'b0), .ADB13 (1'b0),
                        .DOA0 (data_out[0]),   .DOA1 (data_out[1]),   .DOA2 (data_out[2]),   .DOA3 (data_out[3]),
                        .DOA4 (data_out[4]),   .DOA5 (data_out[5]),   .DOA6 (data_out[6]),   .DOA7 (data_out[7]),
                        .DOA8 (data_out[8]),   .DOA9 (data_out[9]),   .DOA10 (data_out[10]), .DOA11 (data_out[11]),
                        .DOA12 (data_out[12]), .DOA13 (data_out[13]), .DOA14 (data_out[14]), .DOA15 (data_out[15]),
                        .DOA16 (data_out[16]), .DOA17 (data_out[17]),
                        .DOB0 (data_out[18]),  .DOB1 (data_out[19]),  .DOB2 (data_out[20]),  .DOB3 (data_out[21]),
                        .DOB4 (data_out[22]),  .DOB5 (data_out[23]),  .DOB6 (data_out[24]),  .DOB7 (data_out[25]),
                        .DOB8 (data_out[26]),  .DOB9 (data_out[27]),  .DOB10 (data_out[28]), .DOB11 (data_out[29]),
                        .DOB12 (data_out[30]), .DOB13 (data_out[31]), .DOB14 (data_out[32]), .DOB15 (data_out[33]),
                        .DOB16 (data_out[34]), .DOB17 (data_out[35])
                    );

                    assign read_data[36*h +: 36] = data_out;
                end
`else
                // A read in the cycle of a write to the same entry returns the
                // old data here, and an undefined value in the device. Neither
                // reaches the multipliers.
                reg [71:0] memory [0:7];
                reg [71:0] data_out;

                always @(posedge clk) begin
                    if (store_write)
                        memory[store_index] <= write_data;
                    data_out <= memory[read_index];
                end

                assign read_data = data_out;
`endif
                if (c == 0) begin : left
                    assign left_read = read_data;
                end else begin : right
                    assign right_read = read_data;
                end
            end

            always @(posedge clk) begin
                pick_left  <= g == 1 && late_pick ? late_left : left_read;
                pick_right <= right_read;
            end

            for (k = 0; k < 4; k = k + 1) begin : term
                wire signed [18:0] difference = $signed({pick_left[18*k+17], pick_left[18*k +: 18]})
                                              - $signed({pick_right[18*k+17], pick_right[18*k +: 18]});

                always @(posedge clk)
                    diff[18*(4*g+k) +: 18] <= square_next ? sat18({{17{difference[18]}}, difference}) : 18'd0;
            end
        end
    endgenerate

    // PAIR DECISION
    // The squares are summed in pairs in the cycle they arrive. In the next
    // cycle a carry-save adder folds the negated threshold into bits 8 and
    // up of the sums, so one carry chain gives the sign of chi2 - 256 *
    // threshold. The bound is below 2^32, so a square of 2^32 or more only
    // marks its pair as too far, and the sums take the low 32 bits of each
    // square.
    //
    // A pair that is too far or has an invalid candidate adds 2^34 or 2^35
    // on carry bits that are otherwise zero, which makes the sign positive.
    // The chain output then goes straight to the decision registers with no
    // gate behind it. The sums stay below 2^34, so 37 bits hold the sign
    // with both terms added.
    localparam integer W    = 37;
    localparam integer HIGH = W - 8;

    wire [HIGH-1:0] bound = ~{{HIGH-24{1'b0}}, threshold};
    wire [1:0]      pair_hit;
    reg  [29:0]     pair_history [0:1];
    reg  [5:0]      left_pick    [0:1];   // one-hot candidates of the next decision
    reg  [5:0]      right_pick   [0:1];

    // The candidates of a decision are those selected six cycles earlier.
    always @(posedge clk) begin
        pair_history[0] <= {pair_history[0][23:0], select_left[0], select_right[0]};
        pair_history[1] <= {pair_history[1][23:0], select_left[1], select_right[1]};
        left_pick[0]  <= 6'd1 << pair_history[0][29:27];
        right_pick[0] <= 6'd1 << pair_history[0][26:24];
        left_pick[1]  <= 6'd1 << pair_history[1][29:27];
        right_pick[1] <= 6'd1 << pair_history[1][26:24];
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : decide
            reg  [W-1:0] first_sum;
            reg  [W-1:0] second_sum;
            reg          too_far;

            always @(posedge clk) begin
                first_sum  <= {5'd0, product[36*(4*g) +: 32]} + {5'd0, product[36*(4*g+1) +: 32]};
                second_sum <= {5'd0, product[36*(4*g+2) +: 32]} + {5'd0, product[36*(4*g+3) +: 32]};
                too_far    <= |{product[36*(4*g)+32 +: 4], product[36*(4*g+1)+32 +: 4],
                                product[36*(4*g+2)+32 +: 4], product[36*(4*g+3)+32 +: 4]};
            end

            wire left_barred  = ~|(left_pick[g] & left_valid);
            wire right_barred = ~|(right_pick[g] & right_valid) || too_far;

            wire [HIGH-1:0] first_high  = first_sum[W-1:8];
            wire [HIGH-1:0] second_high = second_sum[W-1:8];
            wire [HIGH-1:0] sum   = first_high ^ second_high ^ bound;
            wire [HIGH-2:0] carry = (first_high[HIGH-2:0] & second_high[HIGH-2:0])
                                  | (first_high[HIGH-2:0] & bound[HIGH-2:0])
                                  | (second_high[HIGH-2:0] & bound[HIGH-2:0]);
            wire [W-1:0]    total = {sum, first_sum[7:0]}
                                  + {carry[HIGH-2], left_barred, right_barred, carry[HIGH-5:0], 1'b1, second_sum[7:0]};

            assign pair_hit[g] = total[W-1];
        end
    endgenerate

    // DUPLICATE MATRIX
    // Decisions are made in consecutive cycles, so each pair shifts its
    // decision into a history, and the matrix is read from the histories in
    // the last cycle.
    localparam integer DECISIONS = 18;

    reg  [DECISIONS-2:0]   decided      [0:1];
    reg                    last;
    reg  [35:0]            matrix;

    always @(posedge clk) begin
        decided[0] <= {decided[0][DECISIONS-3:0], pair_hit[0]};
        decided[1] <= {decided[1][DECISIONS-3:0], pair_hit[1]};
    end

    always @(*) begin
        matrix = 36'd0;
        for (q = 0; q < 36; q = q + 1)
            matrix[6 * PAIR_LEFT[3*q +: 3] + PAIR_RIGHT[3*q +: 3]] =
                q / 2 == DECISIONS - 1 ? pair_hit[q % 2] : decided[q % 2][DECISIONS - 2 - q / 2];
    end

    always @(posedge clk) begin
        if (rst) begin
            last <= 1'b0;
            dup  <= 36'd0;
            done <= 1'b0;
        end else begin
            last <= running && !start && cycle == LATENCY - 2;
            done <= last;
            if (last)
                dup <= matrix;
        end
    end

    // ELABORATION CHECKS
    generate
        if (BOUNDARY < 0 || BOUNDARY > 3) begin : bad_boundary
            tm_merger_boundary_out_of_range error ();
        end
    endgenerate

endmodule
