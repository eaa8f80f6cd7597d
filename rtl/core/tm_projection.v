// Tracklet projection of one stack to sector coordinates at the reference plane.

module tm_projection #(
    parameter integer STACK = 0,
    parameter GEOM_FILE = {"rtl/tables/geom_s", 8'd48 + STACK[7:0], ".mem"}
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              start,
    input  wire [23:0]       in_valid,
    input  wire [24*32-1:0]  in_word,
    input  wire              tbl_we,
    input  wire [6:0]        tbl_addr,
    input  wire [35:0]       tbl_wdata,
    output reg               done,
    output reg  [23:0]       out_valid,
    output wire [24*14-1:0]  out_yl,
    output wire [24*14-1:0]  out_yr,
    output reg  [24*7-1:0]   out_a,
    output reg  [24*4-1:0]   out_row
);

/* verilator lint_off UNUSEDPARAM */
`include "tm_budget.vh"
/* verilator lint_on UNUSEDPARAM */

    // Layer l issues in cycle l after start and its result is registered
    // four cycles later, so layer 5 lands in cycle 10.
    localparam integer LOAD_CYCLE = LAT_PROJ - 1;

    // SEQUENCE
    reg [3:0] cycle;
    reg       busy;

    always @(posedge clk) begin
        if (rst) begin
            cycle <= 4'd0;
            busy  <= 1'b0;
        end else if (start) begin
            cycle <= 4'd1;
            busy  <= 1'b1;
        end else if (busy) begin
            cycle <= cycle + 4'd1;
            if (cycle == LOAD_CYCLE[3:0])
                busy <= 1'b0;
        end
    end

    wire       load  = busy && cycle == LOAD_CYCLE[3:0];
    wire [2:0] layer = start ? 3'd0 : cycle[2:0];

    // Layers 1 to 5 are picked by a one-hot copy of the cycle count, which
    // only has to be right in those cycles because no other issue reaches
    // the outputs. A restart clears it, so two layers never overlap.
    reg [5:1] issue;

    always @(posedge clk) begin
        if (rst)
            issue <= 5'd0;
        else if (start)
            issue <= 5'd1;
        else
            issue <= {issue[4:1], 1'b0};
    end

    always @(posedge clk) begin
        if (rst)
            done <= 1'b0;
        else
            done <= load;
    end

    // TABLE WRITE
    reg        tbl_we_q;
    reg [6:0]  tbl_addr_q;
    reg [35:0] tbl_wdata_q;

    always @(posedge clk) begin
        if (rst)
            tbl_we_q <= 1'b0;
        else
            tbl_we_q <= tbl_we;
        tbl_addr_q  <= tbl_addr;
        tbl_wdata_q <= tbl_wdata;
    end

    // PATHS
    // Path k takes frame position k of every layer, slot 4l + k.
    genvar path, lane;

    generate
        for (path = 0; path < 4; path = path + 1) begin : g_path
            reg  [31:8]     word;
            wire [6*14-1:0] yl;
            wire [6*14-1:0] yr;

            // The later layers are kept apart from the start select, which
            // maps them into three LUTs per bit and the select into one.
            (* keep *) wire [31:8] later = {24{issue[1]}} & in_word[(1*4 + path)*32 + 8 +: 24]
                                         | {24{issue[2]}} & in_word[(2*4 + path)*32 + 8 +: 24]
                                         | {24{issue[3]}} & in_word[(3*4 + path)*32 + 8 +: 24]
                                         | {24{issue[4]}} & in_word[(4*4 + path)*32 + 8 +: 24]
                                         | {24{issue[5]}} & in_word[(5*4 + path)*32 + 8 +: 24];

            always @(*)
                word = start ? in_word[path*32 + 8 +: 24] : later;

            tm_projection_path #(
                .GEOM_FILE (GEOM_FILE)
            ) unit (
                .clk       (clk),
                .tbl_we    (tbl_we_q),
                .tbl_addr  (tbl_addr_q),
                .tbl_wdata (tbl_wdata_q),
                .layer     (layer),
                .word      (word),
                .load      (load),
                .out_yl    (yl),
                .out_yr    (yr)
            );

            for (lane = 0; lane < 6; lane = lane + 1) begin : g_layer
                assign out_yl[(4*lane + path)*14 +: 14] = yl[lane*14 +: 14];
                assign out_yr[(4*lane + path)*14 +: 14] = yr[lane*14 +: 14];
            end
        end
    endgenerate

    // PASS-THROUGH FIELDS
    integer slot;

    always @(posedge clk) begin
        if (rst)
            out_valid <= 24'd0;
        else if (load)
            out_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (load) begin
            for (slot = 0; slot < 24; slot = slot + 1) begin
                out_a[slot*7 +: 7]   <= in_word[slot*32 + 12 +: 7];
                out_row[slot*4 +: 4] <= in_word[slot*32 + 8 +: 4];
            end
        end
    end

endmodule
