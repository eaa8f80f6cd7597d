// Adders on CCU2C chains that make their own carry in.

// The first half slice of every chain turns CI into the carry, with its LUT4
// at zero so that the carry arriving from the west is ignored. The netlist
// tidy step then opens the chain's CIN, and nextpnr adds no feed-in slice.
(* techmap_celltype = "$alu" *)
module carry_alu (A, B, CI, BI, X, Y, CO);
    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH = 1;
    parameter B_WIDTH = 1;
    parameter Y_WIDTH = 1;

    (* force_downto *)
    input [A_WIDTH-1:0] A;
    (* force_downto *)
    input [B_WIDTH-1:0] B;
    input CI, BI;
    (* force_downto *)
    output [Y_WIDTH-1:0] X, Y, CO;

    // short adders are left to the LUT mapping
    wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

    localparam SLICES = Y_WIDTH <= 4 ? 3 : (Y_WIDTH + 2) / 2;
    localparam HALVES = 2 * SLICES;

    localparam [15:0] CARRY_IN = 16'h000A;  // LUT4 zero, LUT2 passes A
    localparam [15:0] ADD_BIT = 16'h96AA;   // LUT4 A^B^C with D high, LUT2 passes A

    (* force_downto *)
    wire [Y_WIDTH-1:0] a, b;
    \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a));
    \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b));

    (* force_downto *)
    wire [Y_WIDTH-1:0] b_used = BI ? ~b : b;

    // HALF INPUTS
    (* force_downto *)
    wire [HALVES-1:0] half_a, half_b, half_sum;
    assign half_a[0] = CI;
    assign half_b[0] = 1'b1;
    generate
        if (HALVES > Y_WIDTH + 1) begin : spare
            assign half_a[HALVES-1] = 1'b0;
            assign half_b[HALVES-1] = 1'b0;
        end
    endgenerate
    assign half_a[Y_WIDTH:1] = a;
    assign half_b[Y_WIDTH:1] = b;

    // CHAIN
    (* force_downto *)
    wire [SLICES-1:0] carry;
    (* force_downto *)
    wire [SLICES-1:0] chain_in = {carry[SLICES-2:0], 1'b0};
    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : slice
            CCU2C #(
                .INIT0(s == 0 ? CARRY_IN : ADD_BIT),
                .INIT1(ADD_BIT),
                .INJECT1_0("NO"),
                .INJECT1_1("NO")
            ) cell (
                .CIN(chain_in[s]),
                .A0(half_a[2*s]), .B0(half_b[2*s]), .C0(s == 0 ? 1'b1 : BI), .D0(1'b1),
                .A1(half_a[2*s+1]), .B1(half_b[2*s+1]), .C1(BI), .D1(1'b1),
                .S0(half_sum[2*s]), .S1(half_sum[2*s+1]),
                .COUT(carry[s])
            );
        end
    endgenerate

    // OUTPUTS
    // A bit in the first half of a slice has no carry pin of its own, so
    // its carry out is rebuilt from the carry into it.
    genvar i;
    generate
        for (i = 0; i < Y_WIDTH; i = i + 1) begin : bit_out
            assign Y[i] = half_sum[i+1];
            if (i % 2 == 0) begin : odd_half
                assign CO[i] = carry[i/2];
            end else begin : even_half
                assign CO[i] = (a[i] && b_used[i]) || (carry[(i-1)/2] && (a[i] || b_used[i]));
            end
        end
    endgenerate

    assign X = a ^ b_used;
endmodule
