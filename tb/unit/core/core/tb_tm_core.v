// Testbench of tm_core against model vectors, events at the full rate.
`timescale 1ns / 1ps

module tb_tm_core;

`include "tm_budget.vh"

    // start to the summary write, and to the slot reader's checks
    localparam integer LATENCY = LAT_PROJ + LAT_FINDER + LAT_REGION + LAT_MERGER + LAT_SORT;
    localparam integer CHECKED = 7 - LAT_LAUNCH;
    localparam integer WIDTH   = 5084;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #3.125 clk = ~clk;

    reg  [WIDTH-1:0] vectors [0:4095];
    reg  [383:0]     registers [0:0];
    reg  [WIDTH-1:0] current;
    reg              start = 1'b0;
    reg  [7:0]       start_history = 8'd0;
`ifdef TB_CHECKED_AT_START
    wire             checked = start;
`else
    wire             checked = start_history[CHECKED - 1];
`endif

    // vector fields
    wire [5*24-1:0]    stack_valid  = current[5080:4961];
    wire [5*24*32-1:0] stack_word   = current[4960:1121];
    wire [4:0]         event_tag    = current[1120:1116];
    wire [23:0]        event_number = current[1115:1092];
    wire [3:0]         event_flags  = current[1091:1088];  // table, step, relock, dropped
    reg  [4:0]         tag          = 5'd0;
    reg  [2:0]         flags        = 3'd0;

    wire [59:0]      win_y           = registers[0][59:0];
    wire [35:0]      win_a           = registers[0][95:60];
    wire [4*48-1:0]  merge_weight    = registers[0][287:96];
    wire [4*24-1:0]  merge_threshold = registers[0][383:288];

    reg  [5:0]       window_we    = 6'd0;
    reg  [11:0]      merge_we     = 12'd0;
    reg  [27:0]      config_wdata = 28'd0;

    wire         ob_pay_we;
    wire [5:0]   ob_pay_addr;
    wire [31:0]  ob_pay_data;
    wire         ob_meta_we;
    wire         ob_meta_half;
    wire [127:0] ob_meta_data;

    tm_core dut (
        .clk             (clk),
        .rst             (rst),
        .start           (start),
        .stack_start     ({5{start}}),
        .checked         (checked),
        .stack_valid     (stack_valid),
        .stack_word      (stack_word),
        .tag             (tag),
        .event_number    (event_number),
        .lane_dropped    (flags[0]),
        .drop_mask       (30'd0),
        .relock          (flags[1]),
        .latency_step    (flags[2]),
        .table_written   (event_flags[3]),
        .geom_we         (5'd0),
        .geom_addr       (7'd0),
        .geom_wdata      (36'd0),
        .coef_we         (5'd0),
        .coef_addr       (9'd0),
        .coef_wdata      (36'd0),
        .window_we       (window_we),
        .merge_we        (merge_we),
        .config_wdata    (config_wdata),
        .ob_pay_we       (ob_pay_we),
        .ob_pay_addr     (ob_pay_addr),
        .ob_pay_data     (ob_pay_data),
        .ob_meta_we      (ob_meta_we),
        .ob_meta_half    (ob_meta_half),
        .ob_meta_data    (ob_meta_data),
        .ob_meta_drop    ()
    );

    integer events;
    integer errors = 0;
    integer finished = 0;
    integer started = 0;
    integer event_index;
    integer gap;
    integer g;
    integer layer;
    integer boundary;
    integer seed = 3;
    integer cycle = 0;
    integer start_cycle [0:4095];
    reg [31:0] payload [0:63];
    reg [WIDTH-1:0] expected;
    reg [8*256-1:0] path;
    reg [8*256-1:0] register_path;

    // OUTPUT BUFFER AND CHECKS
    // The slot reader changes the tag and flags only when its checks are
    // loaded, so the previous event's values are kept until then.
    always @(posedge clk) begin
        start_history <= {start_history[6:0], start};
        if (start_history[CHECKED - 2]) begin
            tag   <= event_tag;
            flags <= event_flags[2:0];
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (start) begin
            start_cycle[started] = cycle;
            started = started + 1;
        end
        if (ob_pay_we)
            payload[ob_pay_addr] <= ob_pay_data;
        if (ob_meta_we) begin
            expected = vectors[finished];
            if (cycle - start_cycle[finished] != LATENCY) begin
                $display("FAIL event %0d: summary after %0d cycles", finished, cycle - start_cycle[finished]);
                errors = errors + 1;
            end
            if (ob_meta_half !== expected[1092] || ob_meta_data !== expected[127:0]) begin
                $display("FAIL event %0d: summary %h half %b, expected %h", finished, ob_meta_data,
                         ob_meta_half, expected[127:0]);
                errors = errors + 1;
            end
            for (g = 0; g < 30; g = g + 1) begin
                if (payload[{ob_meta_half, g[4:0]}] !== expected[128 + 32*g +: 32]) begin
                    $display("FAIL event %0d: track %0d is %h, expected %h", finished, g,
                             payload[{ob_meta_half, g[4:0]}], expected[128 + 32*g +: 32]);
                    errors = errors + 1;
                end
            end
            finished = finished + 1;
        end
    end

    // STIMULUS
    // Most events follow at the shortest spacing of 48 cycles.
    initial begin
        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("events=%d", events)
            || !$value$plusargs("registers=%s", register_path)) begin
            $display("FAIL tm_core needs +vectors, +registers and +events");
            $finish;
        end
        $readmemh(path, vectors, 0, events - 1);
        $readmemh(register_path, registers);
        current = {WIDTH{1'b0}};
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // configuration in register order, one word per cycle
        for (layer = 0; layer < 6; layer = layer + 1) begin
            window_we    <= 6'd1 << layer;
            config_wdata <= {6'd0, win_a[6*layer +: 6], 6'd0, win_y[10*layer +: 10]};
            @(posedge clk);
        end
        window_we <= 6'd0;
        for (boundary = 0; boundary < 4; boundary = boundary + 1) begin
            merge_we     <= 12'd1 << (3 * boundary);
            config_wdata <= {merge_weight[48*boundary + 12 +: 12], 4'd0, merge_weight[48*boundary +: 12]};
            @(posedge clk);
            merge_we     <= 12'd1 << (3 * boundary + 1);
            config_wdata <= {merge_weight[48*boundary + 36 +: 12], 4'd0, merge_weight[48*boundary + 24 +: 12]};
            @(posedge clk);
            merge_we     <= 12'd1 << (3 * boundary + 2);
            config_wdata <= {4'd0, merge_threshold[24*boundary +: 24]};
            @(posedge clk);
        end
        merge_we <= 12'd0;
        repeat (3) @(posedge clk);

        for (event_index = 0; event_index < events; event_index = event_index + 1) begin
            current <= vectors[event_index];
            start   <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            gap = (($random(seed) & 7) == 0) ? 48 + ($random(seed) & 15) : 48;
            repeat (gap - 1) @(posedge clk);
        end
        repeat (LATENCY + 4) @(posedge clk);

        if (finished != events)
            $display("FAIL tm_core %0d starts, %0d summaries", events, finished);
        else if (errors == 0)
            $display("PASS tm_core %0d events", events);
        else
            $display("FAIL tm_core %0d errors in %0d events", errors, events);
        $finish;
    end

endmodule
