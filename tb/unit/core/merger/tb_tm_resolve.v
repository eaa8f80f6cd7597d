// Testbench of tm_resolve against model vectors.
`timescale 1ns / 1ps

module tb_tm_resolve #(
    parameter integer LATENCY  = 38,
    parameter integer DUP_LATE = 0   // extra cycles before the matrix is driven
);

    localparam UNIT                = "tm_resolve";
    localparam RESULT              = "survive";
    localparam integer DUP_READY   = 27;
    localparam integer WIDTH       = 656;
    localparam integer RESULT_BITS = 30;
    localparam integer SEED        = 5;

`include "tb/unit/core/tb_packed_vector_harness.vh"

    reg  [4*36-1:0]  dup = {4*36{1'bx}};
    wire [29:0]      survive;

    // vector fields, most significant first
    wire [29:0]      cand_valid = current[653:624];
    wire [30*3-1:0]  cand_n     = current[623:534];
    wire [30*12-1:0] cand_chi2  = current[533:174];
    wire [4*36-1:0]  dup_vector = current[173:30];

    tm_resolve #(
        .DUP_READY (DUP_READY),
        .LATENCY   (LATENCY)
    ) dut (
        .clk        (clk),
        .rst        (rst),
        .start      (start),
        .cand_valid (cand_valid),
        .cand_n     (cand_n),
        .cand_chi2  (cand_chi2),
        .dup        (dup),
        .done       (done),
        .survive    (survive)
    );

    assign result = survive;

    // EVENT HOOKS
    // The duplicate matrix is unknown until DUP_READY cycles after start,
    // as it is behind the mergers.
    task apply_inputs;
        dup <= {4*36{1'bx}};
    endtask

    task after_start;
        output integer cycles;
        begin
            cycles = DUP_READY + DUP_LATE - 1;
            repeat (cycles) @(posedge clk);
            dup <= dup_vector;
        end
    endtask

    task report_mismatch;
        $display("FAIL event %0d: survive %h expected %h", finished, survive, expected);
    endtask

endmodule
