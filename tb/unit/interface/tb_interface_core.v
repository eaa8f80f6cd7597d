`timescale 1ns / 1ps
// Core registers with the event path: table-written flag, counters, decode and reset.
module tb_interface_core;

    localparam integer PERIOD   = 48;    // core cycles between starts, the shortest spacing
    localparam integer HOLD     = 255;   // cycles of table_written after the last write
    localparam integer PAIRS    = 27;    // merger cycles after merge_start that read weights and thresholds
    localparam integer SLACK    = 4;     // cycles left open at each end of a window
    localparam integer MAX_EVENTS = 1024;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4.167 clk = ~clk;

    // EVENT SOURCE
    // Start and drop mask change on one edge, as the slot reader drives them.
    reg         start        = 1'b0;
    reg  [23:0] event_number = 24'd0;
    reg  [29:0] drop_mask    = 30'd0;

    // REGISTER BUS
    reg         bus_valid   = 1'b0;
    reg         bus_write   = 1'b0;
    reg  [19:0] bus_address = 20'd0;
    reg  [31:0] bus_wdata   = 32'd0;
    wire        bus_ready;
    wire [1:0]  bus_error;
    wire [31:0] bus_rdata;

    wire [4:0]   geom_we;
    wire [6:0]   geom_addr;
    wire [35:0]  geom_wdata;
    wire [4:0]   coef_we;
    wire [8:0]   coef_addr;
    wire [35:0]  coef_wdata;
    wire [5:0]   window_we;
    wire [11:0]  merge_we;
    wire [27:0]  config_wdata;
    wire [29:0]  lane_enable;
    wire         table_written;
    wire         ob_pay_we;
    wire [5:0]   ob_pay_addr;
    wire [31:0]  ob_pay_data;
    wire         ob_meta_we;
    wire         ob_meta_half;
    wire [127:0] ob_meta_data;
    wire [29:0]  ob_meta_drop;

    // The slot reader loads its checks four cycles after start.
    reg  [3:0]   start_history = 4'd0;
    wire         checked = start_history[3];

    always @(posedge clk)
        start_history <= {start_history[2:0], start};

    tm_core_regs regs (
        .clk (clk), .rst (rst),
        .bus_valid (bus_valid), .bus_write (bus_write), .bus_address (bus_address),
        .bus_wdata (bus_wdata), .bus_ready (bus_ready), .bus_error (bus_error), .bus_rdata (bus_rdata),
        .geom_we (geom_we), .geom_addr (geom_addr), .geom_wdata (geom_wdata),
        .coef_we (coef_we), .coef_addr (coef_addr), .coef_wdata (coef_wdata),
        .window_we (window_we), .merge_we (merge_we), .config_wdata (config_wdata),
        .lane_enable (lane_enable), .table_written (table_written),
        .event_done (ob_meta_we), .event_flags (ob_meta_data[110:104]), .event_drop (ob_meta_drop)
    );

    tm_core core (
        .clk (clk), .rst (rst),
        .start (start), .stack_start ({5{start}}), .checked (checked), .stack_valid (120'd0), .stack_word ({120*32{1'b0}}), .tag (5'd1),
        .event_number (event_number), .lane_dropped (|drop_mask), .drop_mask (drop_mask), .relock (1'b0), .latency_step (1'b0),
        .table_written (table_written),
        .geom_we (geom_we), .geom_addr (geom_addr), .geom_wdata (geom_wdata),
        .coef_we (coef_we), .coef_addr (coef_addr), .coef_wdata (coef_wdata),
        .window_we (window_we), .merge_we (merge_we), .config_wdata (config_wdata),
        .ob_pay_we (ob_pay_we), .ob_pay_addr (ob_pay_addr), .ob_pay_data (ob_pay_data),
        .ob_meta_we (ob_meta_we), .ob_meta_half (ob_meta_half), .ob_meta_data (ob_meta_data),
        .ob_meta_drop (ob_meta_drop)
    );

    // EVENT LOG
    integer cycle       = 0;
    integer started     = 0;
    integer finished    = 0;
    integer merged      = 0;
    integer start_at    [0:MAX_EVENTS-1];
    integer merge_at    [0:MAX_EVENTS-1];
    integer done_at     [0:MAX_EVENTS-1];
    reg     flagged     [0:MAX_EVENTS-1];
    integer writes      = 0;
    integer write_at    [0:63];
    integer written_first = -1;
    integer written_last  = -1;
    integer errors      = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst) begin
            if (start) begin
                start_at[started] = cycle;
                started = started + 1;
            end
            if (core.merge_start) begin
                merge_at[merged] = cycle;
                merged = merged + 1;
            end
            if (ob_meta_we) begin
                done_at[finished] = cycle;
                flagged[finished] = ob_meta_data[108];
                finished = finished + 1;
            end
            if (|coef_we || |geom_we || |merge_we || |window_we) begin
                write_at[writes] = cycle;
                writes = writes + 1;
            end
            if (table_written) begin
                if (written_first < 0)
                    written_first = cycle;
                written_last = cycle;
            end
        end
    end

    // TASKS
    task access;
        input         write;
        input  [19:0] address;
        input  [31:0] data;
        output [1:0]  error;
        output [31:0] value;
        begin
            @(posedge clk);
            #1;
            bus_valid   = 1'b1;
            bus_write   = write;
            bus_address = address;
            bus_wdata   = data;
            @(posedge clk);
            #1;
            bus_valid = 1'b0;
            while (bus_ready !== 1'b1) begin
                @(posedge clk);
                #1;
            end
            error = bus_error;
            value = bus_rdata;
        end
    endtask

    task expect_access;
        input         write;
        input  [19:0] address;
        input  [1:0]  want_error;
        input  [31:0] want_value;
        input         check_value;
        reg    [1:0]  error;
        reg    [31:0] value;
        begin
            access(write, address, want_value, error, value);
            if (error !== want_error || (check_value && value !== want_value)) begin
                $display("FAIL %s 0x%05h: status %0d value %h, expected status %0d value %h",
                         write ? "write" : "read", address, error, value, want_error, want_value);
                errors = errors + 1;
            end
        end
    endtask

    // Events every PERIOD cycles, each with its own drop mask when asked.
    reg events_on   = 1'b0;
    reg lane_masks  = 1'b0;

    always begin
        @(posedge clk);
        if (events_on) begin
            start        <= 1'b1;
            event_number <= event_number + 24'd1;
            drop_mask    <= lane_masks ? 30'd1 << (started % 30) : 30'd0;
            @(posedge clk);
            start <= 1'b0;
            repeat (PERIOD - 2) @(posedge clk);
        end
    end

    task wait_start;
        input integer index;
        begin
            while (started <= index)
                @(posedge clk);
        end
    endtask

    task settle;
        begin
            events_on = 1'b0;
            repeat (HOLD + 200) @(posedge clk);
        end
    endtask

    // CHECKS
    reg [8*16-1:0] check;
    reg [8*16-1:0] kind;
    integer i;
    integer k;
    integer w;
    integer length;
    integer use_end;
    reg     required;
    reg     possible;
    reg [1:0]  error;
    reg [31:0] value;
    reg [31:0] count_before;

    initial begin
        if (!$value$plusargs("check=%s", check)) begin
            $display("FAIL tb_interface_core needs +check");
            $finish;
        end
        if (!$value$plusargs("kind=%s", kind))
            kind = "coef";
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        repeat (60) @(posedge clk);

        // LEVEL LENGTH
        if (check == "level") begin
            expect_access(1'b1, 20'h20000, 2'd0, 32'h0, 1'b0);
            repeat (HOLD + 20) @(posedge clk);
            length = written_last - written_first + 1;
            if (length !== HOLD) begin
                $display("FAIL table_written high for %0d cycles after a COEF commit, expected %0d",
                         length, HOLD);
                errors = errors + 1;
            end
            written_first = -1;
            expect_access(1'b1, 20'h00012, 2'd0, 32'd59, 1'b0);
            repeat (HOLD + 20) @(posedge clk);
            length = written_last - written_first + 1;
            if (length !== HOLD) begin
                $display("FAIL table_written high for %0d cycles after a MERGE_THRESHOLD write, expected %0d",
                         length, HOLD);
                errors = errors + 1;
            end
        end

        // FLAG WINDOW
        // One write every ten events at a different offset from a start, so
        // every phase of an event meets a write. An event must carry the flag
        // when a write lands between HOLD cycles before its start and the last
        // cycle in which it can read what was written, and must not carry it
        // when every write came after it ended or long before it started.
        if (check == "flags") begin
            events_on = 1'b1;
            for (i = 0; i < 16; i = i + 1) begin
                wait_start(10 * i + 4);
                repeat (7 * i) @(posedge clk);
                if (kind == "merge")
                    expect_access(1'b1, 20'h00012, 2'd0, 32'd59, 1'b0);
                else
                    expect_access(1'b1, 20'h20000, 2'd0, 32'h0, 1'b0);
            end
            wait_start(10 * 16 + 8);
            settle;
            for (k = 0; k < finished; k = k + 1) begin
                use_end  = (kind == "merge") ? merge_at[k] + PAIRS : merge_at[k];
                required = 1'b0;
                possible = 1'b0;
                for (w = 0; w < writes; w = w + 1) begin
                    if (write_at[w] >= start_at[k] - HOLD + SLACK && write_at[w] <= use_end - SLACK)
                        required = 1'b1;
                    if (write_at[w] >= start_at[k] - HOLD - SLACK && write_at[w] <= done_at[k])
                        possible = 1'b1;
                end
                if (required && !flagged[k]) begin
                    $display("FAIL event %0d (start %0d, merge %0d, done %0d) lacks the table-written flag",
                             k, start_at[k], merge_at[k], done_at[k]);
                    errors = errors + 1;
                end
                if (flagged[k] && !possible) begin
                    $display("FAIL event %0d (start %0d) carries the table-written flag with no write near it",
                             k, start_at[k]);
                    errors = errors + 1;
                end
            end
            if (finished < 160) begin
                $display("FAIL only %0d events finished", finished);
                errors = errors + 1;
            end
        end

        // DROP COUNTS
        // Event k drops lane k alone, so every DROP_COUNT must read one.
        if (check == "drops") begin
            lane_masks = 1'b1;
            events_on  = 1'b1;
            wait_start(29);
            events_on = 1'b0;
            repeat (300) @(posedge clk);
            expect_access(1'b0, 20'h00020, 2'd0, 32'd30, 1'b1);
            expect_access(1'b0, 20'h00021, 2'd0, 32'd30, 1'b1);
            for (i = 0; i < 30; i = i + 1)
                expect_access(1'b0, 20'h00040 + i, 2'd0, 32'd1, 1'b1);
        end

        // DECODE
        if (check == "decode") begin
            expect_access(1'b0, 20'h00000, 2'd0, 32'h3FFFFFFF, 1'b1);
            expect_access(1'b0, 20'h00001, 2'd0, 32'h0, 1'b1);
            expect_access(1'b0, 20'h00002, 2'd0, 32'h0, 1'b1);
            expect_access(1'b0, 20'h00004, 2'd0, 32'h0, 1'b1);
            expect_access(1'b0, 20'h0000D, 2'd0, 32'h0, 1'b0);
            expect_access(1'b0, 20'h0001E, 2'd0, 32'h0, 1'b0);
            expect_access(1'b0, 20'h00027, 2'd0, 32'h0, 1'b1);
            expect_access(1'b0, 20'h0005D, 2'd0, 32'h0, 1'b1);
            for (i = 0; i < 19; i = i + 1)
                expect_access(1'b0, (i < 3) ? 20'h00005 + i : (i < 5) ? 20'h0000E + i - 3
                              : (i < 9) ? 20'h00013 + 4 * (i - 5) : (i < 12) ? 20'h00028 + 8 * (i - 9)
                              : (i == 12) ? 20'h0005E : (i == 13) ? 20'h10280 : (i == 14) ? 20'h10400
                              : (i == 15) ? 20'h20180 : (i == 16) ? 20'h201C0 : (i == 17) ? 20'h20A00
                              : 20'h30000, 2'd1, 32'h0, 1'b0);
            expect_access(1'b1, 20'h00002, 2'd2, 32'h0, 1'b0);
            expect_access(1'b1, 20'h00020, 2'd2, 32'h0, 1'b0);
            expect_access(1'b1, 20'h0005D, 2'd2, 32'h0, 1'b0);
            expect_access(1'b0, 20'h1027F, 2'd2, 32'h0, 1'b0);
            expect_access(1'b0, 20'h2097F, 2'd2, 32'h0, 1'b0);
            expect_access(1'b1, 20'h2097F, 2'd0, 32'h0, 1'b0);
            expect_access(1'b0, 20'h00002, 2'd0, 32'hC002097F, 1'b1);
        end

        // ALIASES
        // Address bits 15:12 of the control block are part of the address.
        if (check == "alias") begin
            expect_access(1'b0, 20'h01000, 2'd1, 32'h0, 1'b0);
            expect_access(1'b0, 20'h0F008, 2'd1, 32'h0, 1'b0);
            expect_access(1'b1, 20'h08001, 2'd1, 32'h5, 1'b0);
            expect_access(1'b0, 20'h00001, 2'd0, 32'h0, 1'b1);
        end

        // COUNTER READS AROUND AN UPDATE AND A RESET
        if (check == "counters") begin
            events_on = 1'b1;
            for (i = 0; i < 9; i = i + 1) begin
                wait_start(2 + 3 * i);
                // land the read from four cycles before to four after the summary write
                repeat (96 - 6 + i) @(posedge clk);
                count_before = finished;
                access(1'b0, 20'h00020, 32'h0, error, value);
                if (error !== 2'd0 || (value !== count_before && value !== count_before + 1
                                       && value !== finished && value !== finished - 1)) begin
                    $display("FAIL EVENT_COUNT read %0d (status %0d) with %0d to %0d events done",
                             value, error, count_before, finished);
                    errors = errors + 1;
                end
            end

            // configuration written before the reset must survive it
            expect_access(1'b1, 20'h00000, 2'd0, 32'h15555555, 1'b0);
            expect_access(1'b1, 20'h00012, 2'd0, 32'h00ABCDEF, 1'b0);
            @(posedge clk);
            #1 rst = 1'b1;
            events_on = 1'b0;
            repeat (5) @(posedge clk);
            #1 rst = 1'b0;

            // a counter read in the first cycle after the reset waits for the clearing walk
            bus_valid   = 1'b1;
            bus_write   = 1'b0;
            bus_address = 20'h00020;
            @(posedge clk);
            #1 bus_valid = 1'b0;
            while (bus_ready !== 1'b1) begin
                @(posedge clk);
                #1;
            end
            if (bus_error !== 2'd0 || bus_rdata !== 32'd0) begin
                $display("FAIL EVENT_COUNT right after the core reset reads %0d (status %0d)", bus_rdata,
                         bus_error);
                errors = errors + 1;
            end
            expect_access(1'b0, 20'h0005D, 2'd0, 32'd0, 1'b1);
            expect_access(1'b0, 20'h00000, 2'd0, 32'h15555555, 1'b1);
            expect_access(1'b0, 20'h00012, 2'd0, 32'h00ABCDEF, 1'b1);
            expect_access(1'b0, 20'h00002, 2'd0, 32'h0, 1'b1);
            if (core.boundary[0].threshold !== 24'hABCDEF) begin
                $display("FAIL the merger copy of MERGE_THRESHOLD[0] is %h after the reset",
                         core.boundary[0].threshold);
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("PASS tb_interface_core %0s %0s, %0d events, %0d writes", check, kind, finished, writes);
        else
            $display("FAIL tb_interface_core %0s %0s with %0d errors", check, kind, errors);
        $finish;
    end

endmodule
