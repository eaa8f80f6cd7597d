`timescale 1ns/1ps

module tb_tm_finder;

    parameter integer STACK     = 0;
    parameter integer MAX_ITEMS = 4096;
    parameter integer GAP       = 48;   // cycles from one start to the next

`include "tm_budget.vh"

    localparam UNIT                = "tm_finder";
    localparam INDEX_NAME          = "candidate";
    localparam integer LATENCY     = LAT_FINDER;
    localparam integer TABLE_WORDS = 6*64;

`include "tb/unit/core/tb_stack_unit_harness.vh"

    // DEVICE UNDER TEST
    reg  [23:0]      in_valid = 24'd0;
    reg  [24*14-1:0] in_yl = {24*14{1'b0}};
    reg  [24*14-1:0] in_yr = {24*14{1'b0}};
    reg  [24*7-1:0]  in_a = {24*7{1'b0}};
    reg  [24*4-1:0]  in_row = {24*4{1'b0}};
    reg  [6*10-1:0]  win_y = {6*10{1'b0}};
    reg  [6*6-1:0]   win_a = {6*6{1'b0}};
    wire [5:0]       cand_valid;
    wire [6*6-1:0]   cand_mask;
    wire [6*3-1:0]   cand_n;
    wire [6*14-1:0]  cand_y0;
    wire [6*12-1:0]  cand_c;
    wire [6*7-1:0]   cand_a;
    wire [6*7-1:0]   cand_z;
    wire [6*4-1:0]   cand_row;
    wire [6*12-1:0]  cand_chi2;
    wire             overflow;

    tm_finder #(
        .STACK (STACK)
    ) dut (
        .clk        (clk),
        .rst        (rst),
        .start      (start),
        .in_valid   (in_valid),
        .in_yl      (in_yl),
        .in_yr      (in_yr),
        .in_a       (in_a),
        .in_row     (in_row),
        .win_y      (win_y),
        .win_a      (win_a),
        .tbl_we     (tbl_we),
        .tbl_addr   (tbl_addr),
        .tbl_wdata  (tbl_wdata),
        .done       (done),
        .cand_valid (cand_valid),
        .cand_mask  (cand_mask),
        .cand_n     (cand_n),
        .cand_y0    (cand_y0),
        .cand_c     (cand_c),
        .cand_a     (cand_a),
        .cand_z     (cand_z),
        .cand_row   (cand_row),
        .cand_chi2  (cand_chi2),
        .overflow   (overflow)
    );

    assign control_unknown = ^{done, cand_valid, overflow} === 1'bx;

    // VECTORS
    reg [23:0]      vec_in_valid [0:MAX_ITEMS-1];
    reg [24*14-1:0] vec_in_yl    [0:MAX_ITEMS-1];
    reg [24*14-1:0] vec_in_yr    [0:MAX_ITEMS-1];
    reg [24*7-1:0]  vec_in_a     [0:MAX_ITEMS-1];
    reg [24*4-1:0]  vec_in_row   [0:MAX_ITEMS-1];
    reg [6*10-1:0]  vec_win_y    [0:MAX_ITEMS-1];
    reg [6*6-1:0]   vec_win_a    [0:MAX_ITEMS-1];
    reg [5:0]       vec_valid    [0:MAX_ITEMS-1];
    reg [6*6-1:0]   vec_mask     [0:MAX_ITEMS-1];
    reg [6*3-1:0]   vec_n        [0:MAX_ITEMS-1];
    reg [6*14-1:0]  vec_y0       [0:MAX_ITEMS-1];
    reg [6*12-1:0]  vec_c        [0:MAX_ITEMS-1];
    reg [6*7-1:0]   vec_a        [0:MAX_ITEMS-1];
    reg [6*7-1:0]   vec_z        [0:MAX_ITEMS-1];
    reg [6*4-1:0]   vec_row      [0:MAX_ITEMS-1];
    reg [6*12-1:0]  vec_chi2     [0:MAX_ITEMS-1];
    reg [0:0]       vec_overflow [0:MAX_ITEMS-1];

    task load_vectors;
        output complete;
        begin
            $sformat(path, "%0s/in_valid.hex", directory);   $readmemh(path, vec_in_valid, 0, items - 1);
            $sformat(path, "%0s/in_yl.hex", directory);      $readmemh(path, vec_in_yl, 0, items - 1);
            $sformat(path, "%0s/in_yr.hex", directory);      $readmemh(path, vec_in_yr, 0, items - 1);
            $sformat(path, "%0s/in_a.hex", directory);       $readmemh(path, vec_in_a, 0, items - 1);
            $sformat(path, "%0s/in_row.hex", directory);     $readmemh(path, vec_in_row, 0, items - 1);
            $sformat(path, "%0s/win_y.hex", directory);      $readmemh(path, vec_win_y, 0, items - 1);
            $sformat(path, "%0s/win_a.hex", directory);      $readmemh(path, vec_win_a, 0, items - 1);
            $sformat(path, "%0s/cand_valid.hex", directory); $readmemh(path, vec_valid, 0, items - 1);
            $sformat(path, "%0s/cand_mask.hex", directory);  $readmemh(path, vec_mask, 0, items - 1);
            $sformat(path, "%0s/cand_n.hex", directory);     $readmemh(path, vec_n, 0, items - 1);
            $sformat(path, "%0s/cand_y0.hex", directory);    $readmemh(path, vec_y0, 0, items - 1);
            $sformat(path, "%0s/cand_c.hex", directory);     $readmemh(path, vec_c, 0, items - 1);
            $sformat(path, "%0s/cand_a.hex", directory);     $readmemh(path, vec_a, 0, items - 1);
            $sformat(path, "%0s/cand_z.hex", directory);     $readmemh(path, vec_z, 0, items - 1);
            $sformat(path, "%0s/cand_row.hex", directory);   $readmemh(path, vec_row, 0, items - 1);
            $sformat(path, "%0s/cand_chi2.hex", directory);  $readmemh(path, vec_chi2, 0, items - 1);
            $sformat(path, "%0s/overflow.hex", directory);   $readmemh(path, vec_overflow, 0, items - 1);
            complete = !(^vec_in_yr[items-1] === 1'bx || ^vec_win_a[items-1] === 1'bx
                         || ^vec_chi2[items-1] === 1'bx || ^vec_overflow[items-1] === 1'bx);
        end
    endtask

    task apply_inputs;
        input integer item;
        begin
            in_valid <= vec_in_valid[item];
            in_yl    <= vec_in_yl[item];
            in_yr    <= vec_in_yr[item];
            in_a     <= vec_in_a[item];
            in_row   <= vec_in_row[item];
            win_y    <= vec_win_y[item];
            win_a    <= vec_win_a[item];
        end
    endtask

    // CHECKS
    integer number;

    task check_outputs;
        input integer item;
        begin
            if (cand_valid !== vec_valid[item])
                report("cand_valid", item, -1, {26'd0, cand_valid}, {26'd0, vec_valid[item]});
            if (overflow !== vec_overflow[item][0])
                report("overflow", item, -1, {31'd0, overflow}, {31'd0, vec_overflow[item][0]});
            // fields of absent candidates are zero and are checked too
            for (number = 0; number < 6; number = number + 1) begin
                if (cand_mask[6*number +: 6] !== vec_mask[item][6*number +: 6])
                    report("mask", item, number, cand_mask[6*number +: 6], vec_mask[item][6*number +: 6]);
                if (cand_n[3*number +: 3] !== vec_n[item][3*number +: 3])
                    report("n", item, number, cand_n[3*number +: 3], vec_n[item][3*number +: 3]);
                if (cand_y0[14*number +: 14] !== vec_y0[item][14*number +: 14])
                    report("y0", item, number, cand_y0[14*number +: 14], vec_y0[item][14*number +: 14]);
                if (cand_c[12*number +: 12] !== vec_c[item][12*number +: 12])
                    report("c", item, number, cand_c[12*number +: 12], vec_c[item][12*number +: 12]);
                if (cand_a[7*number +: 7] !== vec_a[item][7*number +: 7])
                    report("a", item, number, cand_a[7*number +: 7], vec_a[item][7*number +: 7]);
                if (cand_z[7*number +: 7] !== vec_z[item][7*number +: 7])
                    report("z", item, number, cand_z[7*number +: 7], vec_z[item][7*number +: 7]);
                if (cand_row[4*number +: 4] !== vec_row[item][4*number +: 4])
                    report("row", item, number, cand_row[4*number +: 4], vec_row[item][4*number +: 4]);
                if (cand_chi2[12*number +: 12] !== vec_chi2[item][12*number +: 12])
                    report("chi2", item, number, cand_chi2[12*number +: 12], vec_chi2[item][12*number +: 12]);
            end
        end
    endtask

endmodule
