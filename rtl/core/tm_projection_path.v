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

`ifdef SYNTHESIS
            // nextpnr times a cell that registers only one input as one with
            // no input registers, so the A input is held to the output
            // register setup, the longer of the two.
            MULT18X18D #(
                .REG_INPUTA_CLK   ("CLK0"),
                .REG_INPUTA_CE    ("CE0"),
                .REG_INPUTA_RST   ("RST0"),
                .REG_INPUTB_CLK   ("NONE"),
                .REG_INPUTB_CE    ("CE0"),
                .REG_INPUTB_RST   ("RST0"),
                .REG_INPUTC_CLK   ("NONE"),
                .REG_PIPELINE_CLK (product == 1 ? "CLK0" : "NONE"),
                .REG_PIPELINE_CE  ("CE0"),
                .REG_PIPELINE_RST ("RST0"),
                .REG_OUTPUT_CLK   ("CLK0"),
                .REG_OUTPUT_CE    ("CE0"),
                .REG_OUTPUT_RST   ("RST0"),
                .CLK0_DIV         ("ENABLED"),
                .CLK1_DIV         ("ENABLED"),
                .CLK2_DIV         ("ENABLED"),
                .CLK3_DIV         ("ENABLED"),
                .HIGHSPEED_CLK    ("NONE"),
                .GSR              ("DISABLED"),
                .CAS_MATCH_REG    ("FALSE"),
                .SOURCEB_MODE     ("B_SHIFT"),
                .MULT_BYPASS      ("DISABLED"),
                .RESETMODE        ("SYNC")
            ) mult (
                .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
                .A11(a[11]), .A10(a[10]), .A9(a[9]),   .A8(a[8]),   .A7(a[7]),   .A6(a[6]),
                .A5(a[5]),   .A4(a[4]),   .A3(a[3]),   .A2(a[2]),   .A1(a[1]),   .A0(a[0]),
                .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
                .B11(b[11]), .B10(b[10]), .B9(b[9]),   .B8(b[8]),   .B7(b[7]),   .B6(b[6]),
                .B5(b[5]),   .B4(b[4]),   .B3(b[3]),   .B2(b[2]),   .B1(b[1]),   .B0(b[0]),
                .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
                .C11(1'b0), .C10(1'b0), .C9(1'b0),  .C8(1'b0),  .C7(1'b0),  .C6(1'b0),
                .C5(1'b0),  .C4(1'b0),  .C3(1'b0),  .C2(1'b0),  .C1(1'b0),  .C0(1'b0),
                .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
                .CLK0(clk), .CLK1(), .CLK2(), .CLK3(),
                .CE0(1'b1), .CE1(), .CE2(), .CE3(),
                .RST0(1'b0), .RST1(), .RST2(), .RST3(),
                .SRIA17(), .SRIA16(), .SRIA15(), .SRIA14(), .SRIA13(), .SRIA12(),
                .SRIA11(), .SRIA10(), .SRIA9(),  .SRIA8(),  .SRIA7(),  .SRIA6(),
                .SRIA5(),  .SRIA4(),  .SRIA3(),  .SRIA2(),  .SRIA1(),  .SRIA0(),
                .SRIB17(), .SRIB16(), .SRIB15(), .SRIB14(), .SRIB13(), .SRIB12(),
                .SRIB11(), .SRIB10(), .SRIB9(),  .SRIB8(),  .SRIB7(),  .SRIB6(),
                .SRIB5(),  .SRIB4(),  .SRIB3(),  .SRIB2(),  .SRIB1(),  .SRIB0(),
                .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(),
                .SROA11(), .SROA10(), .SROA9(),  .SROA8(),  .SROA7(),  .SROA6(),
                .SROA5(),  .SROA4(),  .SROA3(),  .SROA2(),  .SROA1(),  .SROA0(),
                .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(),
                .SROB11(), .SROB10(), .SROB9(),  .SROB8(),  .SROB7(),  .SROB6(),
                .SROB5(),  .SROB4(),  .SROB3(),  .SROB2(),  .SROB1(),  .SROB0(),
                .ROA17(), .ROA16(), .ROA15(), .ROA14(), .ROA13(), .ROA12(),
                .ROA11(), .ROA10(), .ROA9(),  .ROA8(),  .ROA7(),  .ROA6(),
                .ROA5(),  .ROA4(),  .ROA3(),  .ROA2(),  .ROA1(),  .ROA0(),
                .ROB17(), .ROB16(), .ROB15(), .ROB14(), .ROB13(), .ROB12(),
                .ROB11(), .ROB10(), .ROB9(),  .ROB8(),  .ROB7(),  .ROB6(),
                .ROB5(),  .ROB4(),  .ROB3(),  .ROB2(),  .ROB1(),  .ROB0(),
                .ROC17(), .ROC16(), .ROC15(), .ROC14(), .ROC13(), .ROC12(),
                .ROC11(), .ROC10(), .ROC9(),  .ROC8(),  .ROC7(),  .ROC6(),
                .ROC5(),  .ROC4(),  .ROC3(),  .ROC2(),  .ROC1(),  .ROC0(),
                .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
                .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]),
                .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
                .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
                .P11(p[11]), .P10(p[10]), .P9(p[9]),   .P8(p[8]),   .P7(p[7]),   .P6(p[6]),
                .P5(p[5]),   .P4(p[4]),   .P3(p[3]),   .P2(p[2]),   .P1(p[1]),   .P0(p[0]),
                .SIGNEDP()
            );
`else
            reg signed [17:0] a_reg;
            reg signed [35:0] pipeline;
            reg signed [35:0] p_reg;

            always @(posedge clk) begin
                a_reg    <= a;
                pipeline <= a_reg * b;
                p_reg    <= product == 1 ? pipeline : a_reg * b;
            end

            assign p = p_reg;
`endif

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

