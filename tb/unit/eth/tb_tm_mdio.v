`timescale 1ps/1ps
// Clause 22 frames of the MDIO master against a PHY model on the wire.
module tb_tm_mdio;

    parameter integer SEED   = 1;
    parameter integer FRAMES = 48;

    localparam [1:0] WRITE = 2'b01;
    localparam [1:0] READ  = 2'b10;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4000 clk = ~clk;

    // MASTER
    reg         start   = 1'b0;
    reg  [27:0] command = 28'd0;
    wire        busy;
    wire [15:0] read_data;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_oe;

    reg  phy_oe  = 1'b0;
    reg  phy_out = 1'b1;
    wire mdio    = mdio_oe ? mdio_out : phy_oe ? phy_out : 1'b1;    // pulled up when nobody drives

    tm_mdio dut (
        .clk       (clk),
        .rst       (rst),
        .start     (start),
        .command   (command),
        .busy      (busy),
        .read_data (read_data),
        .mdc       (mdc),
        .mdio_out  (mdio_out),
        .mdio_oe   (mdio_oe),
        .mdio_in   (mdio)
    );

    // ERROR COUNTS
    // Every kind of failure prints its first five cases.
    localparam integer RESET_STATE = 0;
    localparam integer UNKNOWN     = 1;
    localparam integer MDC_HIGH    = 2;
    localparam integer MDC_LOW     = 3;
    localparam integer PIN_CHANGE  = 4;
    localparam integer DRIVEN_IDLE = 5;
    localparam integer READ_CHANGE = 6;
    localparam integer CONTENTION  = 7;
    localparam integer FRAME       = 8;
    localparam integer READ_VALUE  = 9;
    localparam integer PHY_WRITE   = 10;
    localparam integer START       = 11;
    localparam integer STRAY       = 12;
    localparam integer TIMEOUT     = 13;
    localparam integer END_RELEASE = 14;
    localparam integer KINDS       = 15;

    integer errors = 0;
    integer kinds [0:KINDS-1];
    integer kind;

    initial
        for (kind = 0; kind < KINDS; kind = kind + 1)
            kinds[kind] = 0;

    function show(input integer which);
        begin
            errors       = errors + 1;
            kinds[which] = kinds[which] + 1;
            show         = kinds[which] <= 5;
        end
    endfunction

    function [8*16-1:0] kind_name(input integer which);
        case (which)
            RESET_STATE: kind_name = "reset_state";
            UNKNOWN:     kind_name = "unknown";
            MDC_HIGH:    kind_name = "mdc_high";
            MDC_LOW:     kind_name = "mdc_low";
            PIN_CHANGE:  kind_name = "pin_change";
            DRIVEN_IDLE: kind_name = "driven_idle";
            READ_CHANGE: kind_name = "read_change";
            CONTENTION:  kind_name = "contention";
            FRAME:       kind_name = "frame";
            READ_VALUE:  kind_name = "read_value";
            PHY_WRITE:   kind_name = "phy_write";
            START:       kind_name = "start";
            STRAY:       kind_name = "stray";
            TIMEOUT:     kind_name = "timeout";
            default:     kind_name = "end_release";
        endcase
    endfunction

    // PHY MODEL
    // Read bits are launched in one of four modes, chosen per frame. Mode 0
    // changes 1 ps after mdc rises, mode 1 after mdc falls, and mode 2 shows
    // the complement for the first 300 ns after mdc rises. Mode 3 holds the
    // bit only from 20 to 12 ns before the next rising edge, around the pin
    // sample that the synchronizer takes 16 ns before that edge.
    localparam integer HUNT        = 0;
    localparam integer FRAME_START = 1;
    localparam integer HEADER      = 2;
    localparam integer WRITE_DATA  = 3;
    localparam integer READ_DATA   = 4;

    reg  [15:0] phy_registers [0:1023];
    reg  [1:0]  phy_mode        = 2'd0;
    reg         phy_keeps_state = 1'b0;    // a real PHY sees no system reset
    integer     phy_state       = HUNT;
    integer     phy_ones        = 0;
    integer     phy_count       = 0;
    reg  [11:0] phy_header      = 12'd0;
    reg  [17:0] phy_shift       = 18'd0;
    reg  [15:0] phy_value       = 16'd0;
    reg  [1:0]  frame_mode      = 2'd0;
    integer     phy_writes      = 0;

    reg         expect_write   = 1'b0;
    reg  [9:0]  expect_address = 10'd0;
    reg  [15:0] expect_data    = 16'd0;

    event drive_now;
    reg   drive_bit     = 1'b0;
    reg   drive_release = 1'b0;

    always @(posedge mdc) begin
        case (phy_state)
            HUNT: begin
                if (mdio === 1'b1)
                    phy_ones = phy_ones + 1;
                else begin
                    if (phy_ones >= 32)
                        phy_state = FRAME_START;
                    phy_ones = 0;
                end
            end

            FRAME_START: begin
                phy_state = mdio === 1'b1 ? HEADER : HUNT;
                phy_count = 0;
            end

            HEADER: begin
                phy_header = {phy_header[10:0], mdio};
                phy_count  = phy_count + 1;
                if (phy_count == 12) begin
                    phy_count  = 0;
                    frame_mode = phy_mode;
                    phy_value  = phy_registers[phy_header[9:0]];
                    if (phy_header[11:10] == READ)
                        phy_state = READ_DATA;
                    else if (phy_header[11:10] == WRITE)
                        phy_state = WRITE_DATA;
                    else
                        phy_state = HUNT;
                end
            end

            WRITE_DATA: begin
                phy_shift = {phy_shift[16:0], mdio};
                phy_count = phy_count + 1;
                if (phy_count == 18) begin
                    if (phy_shift[17:16] !== 2'b10 && show(PHY_WRITE))
                        $display("FAIL PHY saw turnaround %b on a write at %0t ns", phy_shift[17:16], $time / 1000);
                    if (!expect_write || phy_header[9:0] !== expect_address || phy_shift[15:0] !== expect_data) begin
                        if (show(PHY_WRITE))
                            $display("FAIL PHY took write %h to PHY %0d register %0d at %0t ns, expected %s %h to %0d/%0d",
                                     phy_shift[15:0], phy_header[9:5], phy_header[4:0], $time / 1000,
                                     expect_write ? "write" : "no write", expect_data, expect_address[9:5],
                                     expect_address[4:0]);
                    end
                    expect_write = 1'b0;
                    phy_registers[phy_header[9:0]] = phy_shift[15:0];
                    phy_writes = phy_writes + 1;
                    phy_state  = HUNT;
                    phy_ones   = 0;
                end
            end

            READ_DATA: begin
                // edge 46 launches the turnaround zero, edges 47 to 62 the data, edge 63 ends the read
                drive_release = phy_count == 17;
                drive_bit     = phy_count == 0 ? 1'b0 : phy_value[(16 - phy_count) & 15];
                phy_count     = phy_count + 1;
                -> drive_now;
                if (drive_release) begin
                    phy_state = HUNT;
                    phy_ones  = 0;
                end
            end
        endcase
    end

    reg launch_bit;

    always begin : phy_driver
        @(drive_now);
        launch_bit = drive_bit;
        if (drive_release) begin
            if (frame_mode == 2'd1)
                #256000 phy_oe = 1'b0;
            else
                #1 phy_oe = 1'b0;
        end else begin
            case (frame_mode)
                2'd0: begin
                    #1 phy_oe = 1'b1;
                    phy_out = launch_bit;
                end
                2'd1: begin
                    #256000 phy_oe = 1'b1;
                    phy_out = launch_bit;
                end
                2'd2: begin
                    #1 phy_oe = 1'b1;
                    phy_out = !launch_bit;
                    #299999 phy_out = launch_bit;
                end
                2'd3: begin
                    #1 phy_oe = 1'b1;
                    phy_out = !launch_bit;
                    #491999 phy_out = launch_bit;
                    #8000 phy_out = !launch_bit;
                end
            endcase
        end
    end

    // PHY reset with the master, except in the case that shows a real PHY
    always @(posedge clk)
        if (rst && !phy_keeps_state) begin
            disable phy_driver;
            phy_oe    = 1'b0;
            phy_state = HUNT;
            phy_ones  = 0;
        end

    // CONTENTION
    wire contention = mdio_oe === 1'b1 && phy_oe;

    always @(posedge contention) begin
        #1;
        if (contention && show(CONTENTION))
            $display("FAIL master and PHY drive mdio together at %0t ns", $time / 1000);
    end

    // WIRE AT THE RISING EDGES OF MDC
    reg [63:0] seen_wire   = 64'd0;
    reg [63:0] seen_enable = 64'd0;
    integer    seen_edges  = 0;
    integer    mdc_rises   = 0;

    always @(posedge busy)
        seen_edges = 0;

    always @(posedge mdc) begin
        if (seen_edges < 64) begin
            seen_wire[63 - seen_edges]   = mdio;
            seen_enable[63 - seen_edges] = mdio_oe;
        end
        seen_edges = seen_edges + 1;
        mdc_rises  = mdc_rises + 1;
    end

    // SYSTEM CLOCK MONITOR
    // State is compared at every falling edge of clk, so a difference was
    // made by the rising edge in between, with rst_at_edge as its reset.
    reg        checking    = 1'b0;
    reg        rst_at_edge = 1'b1;
    reg        last_mdc    = 1'b0;
    reg        last_busy   = 1'b0;
    reg  [1:0] last_drive  = 2'b00;
    reg [15:0] last_read   = 16'd0;
    reg  [1:0] drive;
    integer    high_cycles = 0;
    integer    low_cycles  = 0;
    integer    frame_rises = 0;
    reg [15:0] seen_read [0:63];

    always @(posedge clk)
        rst_at_edge = rst;

    always @(negedge clk) begin
        drive = {mdio_oe, mdio_oe & mdio_out};
        if (checking && rst_at_edge) begin
            if ((busy !== 1'b0 || mdio_oe !== 1'b0 || mdc !== 1'b0 || read_data !== 16'd0) && show(RESET_STATE))
                $display("FAIL in reset at %0t ns: busy %b mdio_oe %b mdc %b read_data %h", $time / 1000,
                         busy, mdio_oe, mdc, read_data);
            high_cycles = 0;
            low_cycles  = 0;
            frame_rises = 0;
            seen_edges  = 0;
        end else if (checking) begin
            if ((^{busy, mdc, mdio_oe, read_data} === 1'bx || (mdio_oe && mdio_out === 1'bx)) && show(UNKNOWN))
                $display("FAIL unknown output at %0t ns: busy %b mdc %b mdio_oe %b mdio_out %b read_data %h",
                         $time / 1000, busy, mdc, mdio_oe, mdio_out, read_data);

            if (busy && !last_busy)
                frame_rises = 0;

            // the first bit of a frame starts a low half period like a falling edge
            if (busy && frame_rises == 0 && mdio_oe && !last_drive[1])
                low_cycles = 0;

            if (mdc && !last_mdc) begin
                if (low_cycles != 32 && show(MDC_LOW))
                    $display("FAIL mdc rises at %0t ns after %0d cycles low, expected 32", $time / 1000, low_cycles);
                if (frame_rises < 64)
                    seen_read[frame_rises] = read_data;
                frame_rises = frame_rises + 1;
                high_cycles = 0;
            end
            if (!mdc && last_mdc) begin
                if (high_cycles != 32 && show(MDC_HIGH))
                    $display("FAIL mdc falls at %0t ns after %0d cycles high, expected 32", $time / 1000, high_cycles);
                low_cycles = 0;
            end
            if (mdc)
                high_cycles = high_cycles + 1;
            else
                low_cycles = low_cycles + 1;

            // the pin changes only on the edge that takes mdc low
            if (drive !== last_drive && !(last_mdc && !mdc)
                    && !(busy && frame_rises == 0 && !last_drive[1] && mdio_oe && !mdc)) begin
                if (last_busy && !busy && last_drive[1] && !drive[1] && mdc) begin
                    if (show(END_RELEASE))
                        $display("FAIL mdio released at %0t ns as busy falls with mdc high, %0d cycles after it rose",
                                 $time / 1000, high_cycles);
                end else if (show(PIN_CHANGE))
                    $display("FAIL mdio changed at %0t ns off the falling edge of mdc: enable %b to %b, mdc %b to %b",
                             $time / 1000, last_drive[1], drive[1], last_mdc, mdc);
            end

            if (!busy && mdio_oe !== 1'b0 && show(DRIVEN_IDLE))
                $display("FAIL mdio driven at %0t ns while the master is idle", $time / 1000);

            if (read_data !== last_read && !(mdc && !last_mdc) && show(READ_CHANGE))
                $display("FAIL read_data changed at %0t ns without a rising edge of mdc", $time / 1000);
        end
        last_mdc   = mdc;
        last_busy  = busy;
        last_drive = drive;
        last_read  = read_data;
    end

    // STIMULUS AND FRAME CHECKS
    integer seed;
    integer frames_checked = 0;
    integer reads_checked  = 0;
    integer resets_made    = 0;
    integer n;

    task wait_idle;
        begin
            n = 0;
            while (busy === 1'b1 && n < 5000) begin
                @(negedge clk);
                n = n + 1;
            end
            if (busy !== 1'b0 && show(TIMEOUT))
                $display("FAIL frame still busy at %0t ns", $time / 1000);
        end
    endtask

    task check_frame(input [27:0] value, input [15:0] read_value, input [15:0] previous);
        reg [63:0] expect_wire;
        reg [63:0] expect_enable;
        reg [63:0] mask;
        reg [15:0] shift;
        integer    k;
        begin
            if (value[27:26] == WRITE) begin
                expect_wire   = {32'hFFFFFFFF, 2'b01, value[27:16], 2'b10, value[15:0]};
                expect_enable = {64{1'b1}};
                mask          = {64{1'b1}};
            end else begin
                expect_wire   = {32'hFFFFFFFF, 2'b01, value[27:16], 1'b1, 17'd0};
                expect_enable = {{46{1'b1}}, 18'd0};
                mask          = {{47{1'b1}}, 17'd0};
            end
            if (seen_edges != 64 && show(FRAME))
                $display("FAIL frame %0d for command %h has %0d rising edges of mdc", frames_checked, value, seen_edges);
            if (((seen_wire ^ expect_wire) & mask) !== 64'd0 && show(FRAME))
                $display("FAIL frame %0d for command %h: wire %b, expected %b", frames_checked, value,
                         seen_wire & mask, expect_wire);
            if (seen_enable !== expect_enable && show(FRAME))
                $display("FAIL frame %0d for command %h: mdio_oe %b, expected %b", frames_checked, value,
                         seen_enable, expect_enable);

            // read_data shifts in the data bits one by one and nothing else
            shift = previous;
            for (k = 0; k < 64; k = k + 1) begin
                if (value[27:26] == READ && k >= 48)
                    shift = {shift[14:0], read_value[63 - k]};
                if (seen_read[k] !== shift && show(READ_VALUE))
                    $display("FAIL frame %0d for command %h: read_data %h after rising edge %0d, expected %h",
                             frames_checked, value, seen_read[k], k, shift);
            end
            if (read_data !== shift && show(READ_VALUE))
                $display("FAIL frame %0d for command %h: read_data %h when busy falls, expected %h",
                         frames_checked, value, read_data, shift);

            if (value[27:26] == WRITE && expect_write && show(PHY_WRITE))
                $display("FAIL frame %0d: the PHY did not take the write %h", frames_checked, value);

            frames_checked = frames_checked + 1;
            if (value[27:26] == READ)
                reads_checked = reads_checked + 1;
        end
    endtask

    // Present a command for one cycle, from a falling edge of clk.
    task issue(input [27:0] value);
        begin
            command = value;
            start   = 1'b1;
            @(negedge clk);
            start   = 1'b0;
        end
    endtask

    task expect_command(input [27:0] value);
        begin
            expect_write   = value[27:26] == WRITE;
            expect_address = value[25:16];
            expect_data    = value[15:0];
        end
    endtask

    task transact(input [27:0] value, input [1:0] mode);
        reg [15:0] previous;
        reg [15:0] read_value;
        begin
            previous   = read_data;
            read_value = phy_registers[value[25:16]];
            phy_mode   = mode;
            expect_command(value);
            issue(value);
            if (busy !== 1'b1 && show(START))
                $display("FAIL command %h did not start at %0t ns", value, $time / 1000);
            wait_idle;
            check_frame(value, read_value, previous);
        end
    endtask

    // Nothing may start and nothing may move on the pins for 4 us.
    task expect_quiet(input [27:0] value);
        integer rises;
        integer writes;
        integer cycle;
        begin
            rises  = mdc_rises;
            writes = phy_writes;
            for (cycle = 0; cycle < 500; cycle = cycle + 1) begin
                if ((busy !== 1'b0 || mdio_oe !== 1'b0) && show(STRAY))
                    $display("FAIL command %h started a frame at %0t ns", value, $time / 1000);
                @(negedge clk);
            end
            if ((mdc_rises != rises || phy_writes != writes) && show(STRAY))
                $display("FAIL command %h made %0d mdc cycles and %0d PHY writes", value, mdc_rises - rises,
                         phy_writes - writes);
        end
    endtask

    // Start held high with other commands until the frame ends.
    task start_while_busy(input [27:0] value, input [27:0] other, input [1:0] mode);
        reg [15:0] previous;
        reg [15:0] read_value;
        integer    cycle;
        begin
            previous   = read_data;
            read_value = phy_registers[value[25:16]];
            phy_mode   = mode;
            expect_command(value);
            issue(value);
            cycle = 0;
            while (busy === 1'b1 && cycle < 5000) begin
                command = {other[27:16], other[15:0] ^ cycle[15:0]};
                start   = 1'b1;
                @(negedge clk);
                cycle = cycle + 1;
            end
            start = 1'b0;
            check_frame(value, read_value, previous);
            expect_quiet(other);
        end
    endtask

    task invalid(input [27:0] value, input integer cycles);
        begin
            command = value;
            start   = 1'b1;
            repeat (cycles) @(negedge clk);
            start   = 1'b0;
            expect_quiet(value);
        end
    endtask

    // Reset after the given number of rising edges of mdc and cycles, then
    // start the next frame in the first cycle after the reset or later.
    task cut(input [27:0] value, input integer rises, input integer cycles, input integer length,
             input [27:0] next, input next_at_release);
        reg [15:0] read_value;
        begin
            phy_mode = 2'd0;
            expect_command(value);
            issue(value);
            while (seen_edges < rises && busy === 1'b1)
                @(negedge clk);
            repeat (cycles) @(negedge clk);
            if (busy !== 1'b1 && show(FRAME))
                $display("FAIL command %h ended before its reset at %0d edges and %0d cycles", value, rises, cycles);

            // start is held through the reset with the next command
            rst     = 1'b1;
            command = next;
            start   = 1'b1;
            repeat (length) @(negedge clk);
            expect_write = 1'b0;
            resets_made  = resets_made + 1;

            if (next_at_release) begin
                read_value = phy_registers[next[25:16]];
                expect_command(next);
                rst = 1'b0;
                @(negedge clk);
                start = 1'b0;
                if (busy !== 1'b1 && show(START))
                    $display("FAIL command %h in the first cycle after reset did not start", next);
                wait_idle;
                check_frame(next, read_value, 16'd0);
            end else begin
                rst   = 1'b0;
                start = 1'b0;
                expect_quiet(next);
                transact(next, 2'd1);
            end
        end
    endtask

    function [27:0] random_command(input [1:0] op);
        reg [31:0] value;
        begin
            value          = $random(seed);
            random_command = {op, value[25:0]};
        end
    endfunction

    // CASES
    task frames;
        begin
            // writes and reads with every PHY launch
            transact({WRITE, 5'd5, 5'd27, 16'hA5C3}, 2'd0);
            transact({WRITE, 5'd31, 5'd0, 16'h0001}, 2'd0);
            phy_registers[{5'd1, 5'd2}]   = 16'h8001;
            phy_registers[{5'd30, 5'd17}] = 16'h7FFE;
            phy_registers[{5'd0, 5'd31}]  = 16'h5A3C;
            phy_registers[{5'd21, 5'd10}] = 16'hC3A5;
            transact({READ, 5'd1, 5'd2, 16'h0000}, 2'd0);
            transact({READ, 5'd30, 5'd17, 16'hFFFF}, 2'd1);
            transact({READ, 5'd0, 5'd31, 16'h1234}, 2'd2);
            transact({READ, 5'd21, 5'd10, 16'h0000}, 2'd3);

            // a write followed by a read of the same register
            transact({WRITE, 5'd9, 5'd4, 16'h3CF0}, 2'd0);
            transact({READ, 5'd9, 5'd4, 16'h0000}, 2'd1);
            transact({WRITE, 5'd9, 5'd5, 16'h0000}, 2'd0);

            // start while busy
            start_while_busy({WRITE, 5'd3, 5'd7, 16'h9669}, {READ, 5'd4, 5'd8, 16'h0000}, 2'd0);
            start_while_busy({READ, 5'd12, 5'd1, 16'h0000}, {WRITE, 5'd13, 5'd2, 16'hFFFF}, 2'd3);

            // invalid operation codes
            invalid({2'b00, 5'd5, 5'd1, 16'h1234}, 1);
            invalid({2'b11, 5'd5, 5'd1, 16'h1234}, 1);
            invalid({2'b00, 5'd31, 5'd31, 16'hFFFF}, 20);
            invalid({2'b11, 5'd0, 5'd0, 16'h0000}, 20);
            transact({READ, 5'd5, 5'd1, 16'h0000}, 2'd2);
        end
    endtask

    task resets;
        begin
            cut({WRITE, 5'd1, 5'd1, 16'h0F0F}, 0, 0, 1, {READ, 5'd1, 5'd1, 16'h0000}, 1'b1);
            cut({WRITE, 5'd2, 5'd3, 16'hF00F}, 0, 10, 3, {WRITE, 5'd2, 5'd3, 16'h1111}, 1'b1);
            cut({READ, 5'd3, 5'd4, 16'h0000}, 12, 40, 1, {READ, 5'd3, 5'd4, 16'h0000}, 1'b1);
            cut({WRITE, 5'd4, 5'd5, 16'hAAAA}, 36, 5, 2, {READ, 5'd6, 5'd7, 16'h0000}, 1'b1);
            cut({READ, 5'd8, 5'd9, 16'h0000}, 40, 10, 1, {WRITE, 5'd8, 5'd9, 16'h7E7E}, 1'b1);
            cut({READ, 5'd10, 5'd11, 16'h0000}, 46, 40, 1, {READ, 5'd10, 5'd11, 16'h0000}, 1'b1);
            cut({WRITE, 5'd12, 5'd13, 16'h5555}, 55, 20, 50, {READ, 5'd12, 5'd13, 16'h0000}, 1'b1);
            cut({READ, 5'd14, 5'd15, 16'h0000}, 56, 5, 3, {READ, 5'd16, 5'd17, 16'h0000}, 1'b1);
            cut({WRITE, 5'd18, 5'd19, 16'hC0DE}, 64, 30, 1, {WRITE, 5'd18, 5'd19, 16'hBEEF}, 1'b1);
            cut({READ, 5'd20, 5'd21, 16'h0000}, 64, 2, 20, {READ, 5'd20, 5'd21, 16'h0000}, 1'b0);
            cut({WRITE, 5'd22, 5'd23, 16'h0001}, 20, 33, 4, {WRITE, 5'd24, 5'd25, 16'h8000}, 1'b0);

            // a start in the cycle that asserts reset
            rst     = 1'b1;
            command = {WRITE, 5'd26, 5'd27, 16'h4321};
            start   = 1'b1;
            @(negedge clk);
            start   = 1'b0;
            repeat (3) @(negedge clk);
            rst     = 1'b0;
            resets_made = resets_made + 1;
            expect_quiet(command);
            transact({READ, 5'd26, 5'd27, 16'h0000}, 2'd0);
        end
    endtask

    task random_frames;
        integer frame;
        reg [31:0] choice;
        begin
            for (frame = 0; frame < FRAMES; frame = frame + 1) begin
                choice = $random(seed);
                if (choice[7:0] < 8'd20) begin
                    // an invalid code in the first idle cycle, then the frame in the next
                    command = random_command(choice[8] ? 2'b11 : 2'b00);
                    start   = 1'b1;
                    @(negedge clk);
                    start   = 1'b0;
                    if (busy !== 1'b0 && show(STRAY))
                        $display("FAIL command %h started a frame at %0t ns", command, $time / 1000);
                end
                transact(random_command(choice[9] ? READ : WRITE), choice[11:10]);
            end
        end
    endtask

    // MAIN
    reg [8*16-1:0] case_name;

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "all";
        phy_keeps_state = $test$plusargs("phy_keeps_state");
        seed = SEED;
        for (n = 0; n < 1024; n = n + 1)
            phy_registers[n] = $random(seed);

        repeat (2) @(negedge clk);
        checking = 1'b1;
        repeat (8) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        if (case_name == "all" || case_name == "frames")
            frames;
        if (case_name == "all" || case_name == "reset")
            resets;
        if (case_name == "all" || case_name == "random")
            random_frames;
        repeat (100) @(negedge clk);

        if (frames_checked == 0 && show(FRAME))
            $display("FAIL no frame checked for case %0s", case_name);
        for (kind = 0; kind < KINDS; kind = kind + 1)
            if (kinds[kind] > 0)
                $display("FAIL count %0s %0d", kind_name(kind), kinds[kind]);
        if (errors == 0)
            $display("PASS tm_mdio case %0s: %0d frames, %0d reads, %0d resets", case_name, frames_checked,
                     reads_checked, resets_made);
        else
            $display("FAIL tm_mdio case %0s errors %0d", case_name, errors);
        $finish;
    end

    initial begin
        repeat (2000000) @(posedge clk);
        $display("FAIL tm_mdio timed out");
        $finish;
    end

endmodule
