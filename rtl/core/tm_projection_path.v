// One projection path: a geometry table copy and two multipliers for six tracklets.

module tm_projection_path #(
    parameter GEOM_FILE = "rtl/tables/geom_s0.mem"
) (
    input  wire          clk,
    input  wire          tbl_we,
    input  wire [6:0]    tbl_addr,
    input  wire [35:0]   tbl_wdata,
    input  wire [2:0]    layer,     // layer of the tracklet issued this cycle
    input  wire [31:8]   word,      // y, dy and pad row of the tracklet
    input  wire          load,      // take the last six results
    output reg  [6*14-1:0] out_yl,
    output reg  [6*14-1:0] out_yr
);

    function [13:0] sat14;
        input [14:0] value;
        begin
            if (value[14] != value[13])
                sat14 = value[14] ? 14'h2000 : 14'h1FFF;
            else
                sat14 = value[13:0];
        end
    endfunction

    // GEOMETRY TABLE
    // Reads that collide with a host write return undefined data, which the
    // table-write flag covers, so no bypass logic is built for them.
    (* no_rw_check *)
    reg [35:0] geometry [0:127];
    reg [35:0] entry;

    initial $readmemh(GEOM_FILE, geometry);

    always @(posedge clk) begin
        if (tbl_we)
            geometry[tbl_addr] <= tbl_wdata;
        entry <= geometry[{layer, word[11:8]}];
    end

    // ISSUE
    // The table output has no register of its own in the inferred EBR, and
    // its 4.3 ns clock-to-output leaves no time for a route into a MULT18X18D
    // input register. The entry is registered in the fabric instead and goes
    // to the unregistered B inputs. The tracklet fields take the A input
    // registers one cycle after issue.
    reg        [35:0] entry_hold;
    reg signed [12:0] y_issue;
    reg signed [6:0]  dy_issue;

    always @(posedge clk) begin
        entry_hold <= entry;
        y_issue    <= word[31:19];
        dy_issue   <= word[18:12];
    end

    // PRODUCTS
    // Only the bits that survive the shifts are read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] y_gain;
    wire signed [35:0] dy_lever;
    /* verilator lint_on UNUSEDSIGNAL */

    // Product 0 is y times the gain and product 1 is dy times the lever
    // arm. Both take the tracklet field into the A input register and the
    // entry into the unregistered B input, and product 1 also passes the
    // pipeline register.
    wire [2*18-1:0] mult_a = {{11{dy_issue[6]}}, dy_issue, {5{y_issue[12]}}, y_issue};
    wire [2*18-1:0] mult_b = {{8{entry_hold[9]}}, entry_hold[9:0], 6'd0, entry_hold[35:24]};
    wire [2*36-1:0] mult_p;
    genvar product;

    generate
        for (product = 0; product < 2; product = product + 1) begin : g_mult
            wire signed [17:0] a = mult_a[product*18 +: 18];
            wire signed [17:0] b = mult_b[product*18 +: 18];
            wire signed [35:0] p;

            // nextpnr times a cell that registers only one input as one with
            // no input registers, so the A input is held to the output
            // register setup, the longer of the two.
            tm_mult18 #(
                .INPUT_A_REG  (1),
                .INPUT_B_REG  (0),
                .PIPELINE_REG (product == 1 ? 1 : 0)
            ) mult (
                .clk (clk),
                .ce  (1'b1),
                .a   (a),
                .b   (b),
                .p   (p)
            );

            assign mult_p[product*36 +: 36] = p;
        end
    endgenerate

    assign y_gain   = mult_p[0 +: 36];
    assign dy_lever = mult_p[36 +: 36];

    reg signed [13:0] offset;

    always @(posedge clk)
        offset <= entry_hold[23:10];

    // LAYER POSITION
    // Both products fit in 25 and 17 bits, so 15-bit sums cannot overflow.
    wire signed [14:0] yl_sum = {y_gain[24], y_gain[24:11]} + {offset[13], offset};
    reg  signed [13:0] yl;
    wire signed [12:0] deflection = dy_lever[16:4];

    always @(posedge clk)
        yl <= sat14(yl_sum);

    // REFERENCE PLANE POSITION
    wire signed [14:0] yr_sum = {yl[13], yl} + {{2{deflection[12]}}, deflection};
    wire        [13:0] yr     = sat14(yr_sum);

    // RESULT CHAIN
    reg [27:0] chain [0:4];
    integer shift;
    integer stage;

    always @(posedge clk) begin
        chain[0] <= {yl, yr};
        for (shift = 1; shift < 5; shift = shift + 1)
            chain[shift] <= chain[shift - 1];
    end

    always @(posedge clk) begin
        if (load) begin
            out_yl[5*14 +: 14] <= yl;
            out_yr[5*14 +: 14] <= yr;
            for (stage = 0; stage < 5; stage = stage + 1) begin
                out_yl[(4 - stage)*14 +: 14] <= chain[stage][27:14];
                out_yr[(4 - stage)*14 +: 14] <= chain[stage][13:0];
            end
        end
    end

endmodule

