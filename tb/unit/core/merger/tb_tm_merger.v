// Testbench of tm_merger against model vectors.
`timescale 1ns / 1ps

module tb_tm_merger;

    localparam UNIT                = "tm_merger";
    localparam RESULT              = "dup";
    localparam integer LATENCY     = 27;
    localparam integer WIDTH       = 600;
    localparam integer RESULT_BITS = 36;
    localparam integer SEED        = 1;

`include "tb/unit/core/tb_packed_vector_harness.vh"

    wire [35:0] dup;

    // vector fields, most significant first
    wire [5:0]      left_valid  = current[599:594];
    wire [6*14-1:0] left_y0     = current[593:510];
    wire [6*12-1:0] left_c      = current[509:438];
    wire [6*7-1:0]  left_a      = current[437:396];
    wire [6*7-1:0]  left_z      = current[395:354];
    wire [5:0]      right_valid = current[353:348];
    wire [6*14-1:0] right_y0    = current[347:264];
    wire [6*12-1:0] right_c     = current[263:192];
    wire [6*7-1:0]  right_a     = current[191:150];
    wire [6*7-1:0]  right_z     = current[149:108];
    wire [4*12-1:0] weight      = current[107:60];
    wire [23:0]     threshold   = current[59:36];

    tm_merger #(.BOUNDARY(1)) dut (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .left_valid  (left_valid),
        .left_y0     (left_y0),
        .left_c      (left_c),
        .left_a      (left_a),
        .left_z      (left_z),
        .right_valid (right_valid),
        .right_y0    (right_y0),
        .right_c     (right_c),
        .right_a     (right_a),
        .right_z     (right_z),
        .weight      (weight),
        .threshold   (threshold),
        .done        (done),
        .dup         (dup)
    );

    assign result = dup;

    // EVENT HOOKS
    task apply_inputs;
        begin
        end
    endtask

    task after_start;
        output integer cycles;
        cycles = 0;
    endtask

    task report_mismatch;
        $display("FAIL event %0d: dup %h expected %h", finished, dup, expected);
    endtask

endmodule
