// Signed 18 x 18 multiplier on one MULT18X18D with input and output registers.

// Latency is 2 cycles from a and b to p, one less without an input register
// and one more with the pipeline register.
module tm_mult18 #(
    parameter integer INPUT_REGS   = 1,
    parameter integer INPUT_A_REG  = INPUT_REGS,
    parameter integer INPUT_B_REG  = INPUT_REGS,
    parameter integer PIPELINE_REG = 0
) (
    input  wire               clk,
    input  wire               ce,
    input  wire signed [17:0] a,
    input  wire signed [17:0] b,
    output wire signed [35:0] p
);

`ifdef SYNTHESIS

    // Yosys maps a plain * to a MULT18X18D with no internal registers, so
    // the cell is instantiated here with its input and output registers on.
    localparam INPUT_A_CLK  = INPUT_A_REG != 0 ? "CLK0" : "NONE";
    localparam INPUT_B_CLK  = INPUT_B_REG != 0 ? "CLK0" : "NONE";
    localparam PIPELINE_CLK = PIPELINE_REG != 0 ? "CLK0" : "NONE";

    MULT18X18D #(
        .REG_INPUTA_CLK   (INPUT_A_CLK),
        .REG_INPUTA_CE    ("CE0"),
        .REG_INPUTA_RST   ("RST0"),
        .REG_INPUTB_CLK   (INPUT_B_CLK),
        .REG_INPUTB_CE    ("CE0"),
        .REG_INPUTB_RST   ("RST0"),
        .REG_INPUTC_CLK   ("NONE"),
        .REG_PIPELINE_CLK (PIPELINE_CLK),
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
        .CE0(ce), .CE1(), .CE2(), .CE3(),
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
    reg signed [17:0] b_reg;
    reg signed [35:0] pipeline;
    reg signed [35:0] p_reg;

    always @(posedge clk) begin
        if (ce) begin
            a_reg <= a;
            b_reg <= b;
        end
    end

    wire signed [17:0] a_in = INPUT_A_REG != 0 ? a_reg : a;
    wire signed [17:0] b_in = INPUT_B_REG != 0 ? b_reg : b;

    always @(posedge clk) begin
        if (ce) begin
            pipeline <= a_in * b_in;
            p_reg <= PIPELINE_REG != 0 ? pipeline : a_in * b_in;
        end
    end

    assign p = p_reg;

`endif

endmodule
