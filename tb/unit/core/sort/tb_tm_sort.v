// Testbench of tm_sort against model vectors.
`timescale 1ns / 1ps

module tb_tm_sort;

    localparam UNIT                = "tm_sort";
    localparam RESULT              = "outputs";
    localparam integer LATENCY     = 16;
    localparam integer WIDTH       = 488;
    localparam integer RESULT_BITS = 97;
    localparam integer SEED        = 9;

`include "tb/unit/core/tb_packed_vector_harness.vh"

    wire [16*5-1:0]  rank_index;
    wire [15:0]      rank_valid;
    wire             truncated;

    // vector fields, most significant first
    reg  [29:0]      valid;
    reg  [30*12-1:0] key;
    wire [16*5-1:0]  expected_index = current[96:17];
    wire [15:0]      expected_valid = current[16:1];
    wire             expected_trunc = current[0];

    tm_sort dut (
        .clk        (clk),
        .rst        (rst),
        .start      (start),
        .valid      (valid),
        .key        (key),
        .done       (done),
        .rank_index (rank_index),
        .rank_valid (rank_valid),
        .truncated  (truncated)
    );

    assign result = {rank_index, rank_valid, truncated};

    // EVENT HOOKS
    task apply_inputs;
        begin
            valid <= vectors[event_index][486:457];
            key   <= vectors[event_index][456:97];
        end
    endtask

    // inputs are only promised for the start cycle
    task after_start;
        output integer cycles;
        begin
            valid <= {$random(seed)} % (1 << 30);
            key   <= {12{$random(seed)}};
            cycles = 0;
        end
    endtask

    task report_mismatch;
        $display("FAIL event %0d: index %h valid %h truncated %b, expected %h %h %b", finished,
                 rank_index, rank_valid, truncated, expected_index, expected_valid, expected_trunc);
    endtask

endmodule
