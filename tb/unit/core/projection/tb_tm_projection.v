`timescale 1ns/1ps

module tb_tm_projection;

    parameter integer STACK     = 0;
    parameter integer MAX_ITEMS = 4096;
    parameter integer GAP       = 48;   // cycles from one start to the next

`include "tm_budget.vh"

    localparam UNIT                = "tm_projection";
    localparam INDEX_NAME          = "slot";
    localparam integer LATENCY     = LAT_PROJ;
    localparam integer TABLE_WORDS = 128;

`include "tb/unit/core/tb_stack_unit_harness.vh"

    // DEVICE UNDER TEST
    reg  [23:0]      in_valid = 24'd0;
    reg  [24*32-1:0] in_word = {24*32{1'b0}};
    wire [23:0]      out_valid;
    wire [24*14-1:0] out_yl;
    wire [24*14-1:0] out_yr;
    wire [24*7-1:0]  out_a;
    wire [24*4-1:0]  out_row;

    tm_projection #(
        .STACK (STACK)
    ) dut (
        .clk       (clk),
        .rst       (rst),
        .start     (start),
        .in_valid  (in_valid),
        .in_word   (in_word),
        .tbl_we    (tbl_we),
        .tbl_addr  (tbl_addr),
        .tbl_wdata (tbl_wdata),
        .done      (done),
        .out_valid (out_valid),
        .out_yl    (out_yl),
        .out_yr    (out_yr),
        .out_a     (out_a),
        .out_row   (out_row)
    );

    assign control_unknown = ^{done, out_valid} === 1'bx;

    // VECTORS
    reg [23:0]      vec_in_valid  [0:MAX_ITEMS-1];
    reg [24*32-1:0] vec_in_word   [0:MAX_ITEMS-1];
    reg [23:0]      vec_out_valid [0:MAX_ITEMS-1];
    reg [24*14-1:0] vec_out_yl    [0:MAX_ITEMS-1];
    reg [24*14-1:0] vec_out_yr    [0:MAX_ITEMS-1];
    reg [24*7-1:0]  vec_out_a     [0:MAX_ITEMS-1];
    reg [24*4-1:0]  vec_out_row   [0:MAX_ITEMS-1];

    task load_vectors;
        output complete;
        begin
            $sformat(path, "%0s/in_valid.hex", directory);   $readmemh(path, vec_in_valid, 0, items - 1);
            $sformat(path, "%0s/in_word.hex", directory);    $readmemh(path, vec_in_word, 0, items - 1);
            $sformat(path, "%0s/out_valid.hex", directory);  $readmemh(path, vec_out_valid, 0, items - 1);
            $sformat(path, "%0s/out_yl.hex", directory);     $readmemh(path, vec_out_yl, 0, items - 1);
            $sformat(path, "%0s/out_yr.hex", directory);     $readmemh(path, vec_out_yr, 0, items - 1);
            $sformat(path, "%0s/out_a.hex", directory);      $readmemh(path, vec_out_a, 0, items - 1);
            $sformat(path, "%0s/out_row.hex", directory);    $readmemh(path, vec_out_row, 0, items - 1);
            complete = !(^vec_in_word[items-1] === 1'bx || ^vec_out_yr[items-1] === 1'bx
                         || ^vec_out_row[items-1] === 1'bx);
        end
    endtask

    task apply_inputs;
        input integer item;
        begin
            in_valid <= vec_in_valid[item];
            in_word  <= vec_in_word[item];
        end
    endtask

    // CHECKS
    integer slot;

    task check_outputs;
        input integer item;
        begin
            if (out_valid !== vec_out_valid[item])
                report("out_valid", item, -1, {8'd0, out_valid}, {8'd0, vec_out_valid[item]});
            // empty slots carry the projection of their zero word and are checked too
            for (slot = 0; slot < 24; slot = slot + 1) begin
                if (out_yl[14*slot +: 14] !== vec_out_yl[item][14*slot +: 14])
                    report("yl", item, slot, out_yl[14*slot +: 14], vec_out_yl[item][14*slot +: 14]);
                if (out_yr[14*slot +: 14] !== vec_out_yr[item][14*slot +: 14])
                    report("yr", item, slot, out_yr[14*slot +: 14], vec_out_yr[item][14*slot +: 14]);
                if (out_a[7*slot +: 7] !== vec_out_a[item][7*slot +: 7])
                    report("a", item, slot, out_a[7*slot +: 7], vec_out_a[item][7*slot +: 7]);
                if (out_row[4*slot +: 4] !== vec_out_row[item][4*slot +: 4])
                    report("row", item, slot, out_row[4*slot +: 4], vec_out_row[item][4*slot +: 4]);
            end
        end
    endtask

endmodule
