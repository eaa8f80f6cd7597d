`timescale 1ps/1ps
// Host, PHY and domain harness for tm_sys, its bridges and the register slaves.
module tb_tm_sys;

    localparam integer MAX_ROWS  = 4096;
    localparam integer MAX_BYTES = 262144;

    // CLOCKS
    reg sys_clk   = 1'b0;
    reg rx_clk    = 1'b0;
    reg core_clk  = 1'b0;
    reg left_clk  = 1'b0;
    reg right_clk = 1'b0;
    reg core_run  = 1'b1;

    always #4000 sys_clk = ~sys_clk;
    always #4002 rx_clk = ~rx_clk;
    always #4167 core_clk = core_run ? ~core_clk : core_clk;
    always #5000 left_clk = ~left_clk;
    always #5050 right_clk = ~right_clk;

    // RESETS
    reg sys_rst   = 1'b1;
    reg rx_rst    = 1'b1;
    reg core_rst  = 1'b1;
    reg left_rst  = 1'b1;
    reg right_rst = 1'b1;

    // HOST SIDE PINS
    reg        rx_ctl = 1'b0;
    reg  [3:0] rxd    = 4'd0;
    wire       txc;
    wire       tx_ctl;
    wire [3:0] txd;
    wire       mdc;
    wire       mdio_out;
    wire       mdio_oe;
    wire       mdio_pin = mdio_oe ? mdio_out : 1'b1;

    // DOMAIN WIRES
    wire        core_request;
    wire [56:0] core_request_bus;
    wire        core_ack;
    wire [37:0] core_ack_bus;
    wire        core_heartbeat;
    wire        left_request;
    wire [56:0] left_request_bus;
    wire        left_ack;
    wire [37:0] left_ack_bus;
    wire        left_heartbeat;
    wire        right_request;
    wire [56:0] right_request_bus;
    wire        right_ack;
    wire [37:0] right_ack_bus;
    wire        right_heartbeat;

    wire        spy_freeze;
    wire [33:0] spy_frozen;
    wire [33:0] spy_pointer_valid;
    wire [34*7-1:0] spy_pointer;
    wire [33:0] spy_wrapped;
    wire [33:0] spy_partial;
    wire [5:0]  spy_read_lane;
    wire [8:0]  spy_read_word;
    wire [35:0] spy_read_data;

    tm_sys dut (
        .clk               (sys_clk),
        .rst               (sys_rst),
        .rx_rst            (rx_rst),
        .rgmii_rxc         (rx_clk),
        .rgmii_rx_ctl      (rx_ctl),
        .rgmii_rxd         (rxd),
        .rgmii_txc         (txc),
        .rgmii_tx_ctl      (tx_ctl),
        .rgmii_txd         (txd),
        .mdc               (mdc),
        .mdio_out          (mdio_out),
        .mdio_oe           (mdio_oe),
        .mdio_in           (mdio_pin),
        .ref_lost          (1'b0),
        .ref_pll_locked    (1'b1),
        .left_pll_locked   (1'b1),
        .core_request      (core_request),
        .core_request_bus  (core_request_bus),
        .core_ack          (core_ack),
        .core_ack_bus      (core_ack_bus),
        .core_heartbeat    (core_heartbeat),
        .left_request      (left_request),
        .left_request_bus  (left_request_bus),
        .left_ack          (left_ack),
        .left_ack_bus      (left_ack_bus),
        .left_heartbeat    (left_heartbeat),
        .right_request     (right_request),
        .right_request_bus (right_request_bus),
        .right_ack         (right_ack),
        .right_ack_bus     (right_ack_bus),
        .right_heartbeat   (right_heartbeat),
        .spy_freeze        (spy_freeze),
        .spy_frozen        (spy_frozen),
        .spy_pointer_valid (spy_pointer_valid),
        .spy_pointer       (spy_pointer),
        .spy_wrapped       (spy_wrapped),
        .spy_partial       (spy_partial),
        .spy_read_lane     (spy_read_lane),
        .spy_read_word     (spy_read_word),
        .spy_read_data     (spy_read_data)
    );

    // CORE DOMAIN
    reg         event_done  = 1'b0;
    reg  [6:0]  event_flags = 7'd0;
    reg  [29:0] event_drop  = 30'd0;
    wire        core_valid;
    wire        core_write;
    wire [19:0] core_address;
    wire [31:0] core_wdata;
    wire        core_ready;
    wire [1:0]  core_error;
    wire [31:0] core_rdata;
    wire [4:0]  geom_we;
    wire        table_written;
    wire [6:0]  geom_addr;
    wire [35:0] geom_wdata;

    tm_bridge_dst core_dst (
        .clk (core_clk), .rst (core_rst),
        .request (core_request), .request_bus (core_request_bus),
        .ack (core_ack), .ack_bus (core_ack_bus), .heartbeat (core_heartbeat),
        .bus_valid (core_valid), .bus_write (core_write), .bus_address (core_address),
        .bus_wdata (core_wdata), .bus_ready (core_ready), .bus_error (core_error),
        .bus_rdata (core_rdata)
    );

    tm_core_regs core_regs (
        .clk (core_clk), .rst (core_rst),
        .bus_valid (core_valid), .bus_write (core_write), .bus_address (core_address),
        .bus_wdata (core_wdata), .bus_ready (core_ready), .bus_error (core_error),
        .bus_rdata (core_rdata),
        .geom_we (geom_we), .geom_addr (geom_addr), .geom_wdata (geom_wdata),
        .coef_we (), .coef_addr (), .coef_wdata (),
        .window_we (), .merge_we (), .config_wdata (), .lane_enable (),
        .table_written (table_written),
        .event_done (event_done), .event_flags (event_flags), .event_drop (event_drop)
    );

    // LANE DOMAINS
    reg [15*64-1:0] left_status;
    reg [15*64-1:0] right_status;
    integer n;

    initial begin
        for (n = 0; n < 15; n = n + 1) begin
            left_status[64 * n +: 64]  = {32'hC0000000 + n, 32'hA0000000 + n};
            right_status[64 * n +: 64] = {32'hC0000000 + n + 32'd15, 32'hA0000000 + n + 32'd15};
        end
    end

    wire        left_valid;
    wire        left_write;
    wire [19:0] left_address;
    wire [31:0] left_wdata;
    wire        left_ready;
    wire [1:0]  left_error;
    wire [31:0] left_rdata;

    tm_bridge_dst left_dst (
        .clk (left_clk), .rst (left_rst),
        .request (left_request), .request_bus (left_request_bus),
        .ack (left_ack), .ack_bus (left_ack_bus), .heartbeat (left_heartbeat),
        .bus_valid (left_valid), .bus_write (left_write), .bus_address (left_address),
        .bus_wdata (left_wdata), .bus_ready (left_ready), .bus_error (left_error),
        .bus_rdata (left_rdata)
    );

    tm_regs_left left_regs (
        .clk (left_clk), .rst (left_rst),
        .bus_valid (left_valid), .bus_write (left_write), .bus_address (left_address),
        .bus_wdata (left_wdata), .bus_ready (left_ready), .bus_error (left_error),
        .bus_rdata (left_rdata), .lane_status (left_status)
    );

    wire        right_valid;
    wire        right_write;
    wire [19:0] right_address;
    wire [31:0] right_wdata;
    wire        right_ready;
    wire [1:0]  right_error;
    wire [31:0] right_rdata;

    tm_bridge_dst right_dst (
        .clk (right_clk), .rst (right_rst),
        .request (right_request), .request_bus (right_request_bus),
        .ack (right_ack), .ack_bus (right_ack_bus), .heartbeat (right_heartbeat),
        .bus_valid (right_valid), .bus_write (right_write), .bus_address (right_address),
        .bus_wdata (right_wdata), .bus_ready (right_ready), .bus_error (right_error),
        .bus_rdata (right_rdata)
    );

    tm_regs_right right_regs (
        .clk (right_clk), .rst (right_rst),
        .bus_valid (right_valid), .bus_write (right_write), .bus_address (right_address),
        .bus_wdata (right_wdata), .bus_ready (right_ready), .bus_error (right_error),
        .bus_rdata (right_rdata), .lane_status (right_status),
        .e_valid (1'b1), .e_pos (8'h5A), .step_count (16'd3), .return_count (16'd7), .late_count (16'd9),
        .align_timeout (), .skew_window (), .side_offset (), .end_enable ()
    );

    // SPY
    reg [29:0]      in_spy_we = 30'd0;
    reg [30*36-1:0] in_spy_data = {30*36{1'b0}};
    reg [3:0]       out_spy_we = 4'd0;
    reg [4*36-1:0]  out_spy_data = {4*36{1'b0}};

    tm_spy spy (
        .clk_left (left_clk), .rst_left (left_rst), .clk_right (right_clk), .rst_right (right_rst),
        .clk_sys (sys_clk),
        .in_spy_we (in_spy_we), .in_spy_data (in_spy_data),
        .out_spy_we (out_spy_we), .out_spy_data (out_spy_data),
        .freeze (spy_freeze), .frozen (spy_frozen), .pointer_valid (spy_pointer_valid),
        .pointer (spy_pointer), .wrapped (spy_wrapped), .partial (spy_partial),
        .read_lane (spy_read_lane), .read_word (spy_read_word), .read_data (spy_read_data)
    );

    // GEOMETRY WRITE LOG
    integer    geom_count = 0;
    reg [35:0] geom_last  = 36'd0;

    always @(posedge core_clk)
        if (geom_we[0] && geom_addr == 7'd5) begin
            geom_count = geom_count + 1;
            geom_last  = geom_wdata;
        end

    // SCRIPT AND FRAMES
    string     dir;
    reg [31:0] script [0:4*MAX_ROWS-1];
    reg [7:0]  frames [0:MAX_BYTES-1];
    reg [7:0]  expected [0:MAX_BYTES-1];
    reg [7:0]  mask [0:MAX_BYTES-1];
    integer    errors = 0;

    // REPLY CAPTURE
    reg [7:0]  reply [0:2047];
    integer    reply_length = 0;
    integer    replies = 0;
    integer    capture = 0;
    reg [7:0]  tx_byte;
    reg        tx_valid_low;

    initial begin
        forever begin
            @(posedge txc);
            #2000;
            tx_byte[3:0] = txd;
            tx_valid_low = tx_ctl;
            @(negedge txc);
            #2000;
            tx_byte[7:4] = txd;
            if (tx_valid_low) begin
                if (capture < 2048)
                    reply[capture] = tx_byte;
                capture = capture + 1;
            end else if (capture != 0) begin
                reply_length = capture;
                replies = replies + 1;
                capture = 0;
            end
        end
    end

    function [31:0] crc_step;
        input [31:0] state;
        input [7:0]  data;
        integer b;
        begin
            crc_step = state;
            for (b = 0; b < 8; b = b + 1)
                crc_step = (crc_step[0] ^ data[b]) ? ((crc_step >> 1) ^ 32'hEDB88320) : (crc_step >> 1);
        end
    endfunction

    // HOST TASKS
    task send_byte;
        input       valid;
        input [7:0] data;
        begin
            @(negedge rx_clk);
            #1000;
            rx_ctl = valid;
            rxd    = data[3:0];
            @(posedge rx_clk);
            #1000;
            rxd = data[7:4];
        end
    endtask

    task send_frame;
        input integer offset;
        input integer length;
        input [31:0]  action;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                if (action[31:28] != 4'd0 && i == action[15:0]) begin
                    if (action[31:28] == 4'd1)
                        fork
                            begin rx_rst = 1'b1; #100000 rx_rst = 1'b0; end
                        join_none
                    else
                        fork
                            begin
                                @(posedge sys_clk); #1000 sys_rst = 1'b1;
                                repeat (20) @(posedge sys_clk);
                                #1000 sys_rst = 1'b0;
                            end
                        join_none
                end
                send_byte(1'b1, frames[offset + i]);
            end
            for (i = 0; i < 12; i = i + 1)
                send_byte(1'b0, 8'h00);
        end
    endtask

    task expect_reply;
        input integer offset;
        input integer length;
        integer waited;
        integer i;
        reg [31:0] crc;
        begin
            waited = 0;
            while (replies == 0 && waited < 400) begin
                #1000000;
                waited = waited + 1;
            end
            if (replies == 0) begin
                $display("FAIL no reply for the frame expected at %0d", offset);
                errors = errors + 1;
            end else begin
                replies = replies - 1;
                crc = 32'hFFFFFFFF;
                for (i = 8; i < reply_length; i = i + 1)
                    crc = crc_step(crc, reply[i]);
                if (crc != 32'hDEBB20E3) begin
                    $display("FAIL reply at %0d has a bad FCS", offset);
                    errors = errors + 1;
                end
                if (reply_length - 12 != length) begin
                    $display("FAIL reply at %0d is %0d bytes, expected %0d", offset, reply_length - 12, length);
                    errors = errors + 1;
                end
                for (i = 0; i < length && i + 8 < reply_length; i = i + 1)
                    if ((reply[i + 8] & mask[offset + i]) !== (expected[offset + i] & mask[offset + i])) begin
                        $display("FAIL reply at %0d byte %0d is %02x, expected %02x", offset, i,
                                 reply[i + 8], expected[offset + i]);
                        errors = errors + 1;
                    end
            end
        end
    endtask

    // A reply that may be missing, because its request met a reset.
    integer optional_seen = 0;
    integer optional_missing = 0;

    task accept_reply;
        input integer offset;
        input integer length;
        input integer nanoseconds;
        integer i;
        begin
            #(nanoseconds * 1000);
            if (replies == 0)
                optional_missing = optional_missing + 1;
            if (replies != 0) begin
                optional_seen = optional_seen + 1;
                replies = replies - 1;
                if (reply_length - 12 != length) begin
                    $display("FAIL optional reply at %0d is %0d bytes", offset, reply_length - 12);
                    errors = errors + 1;
                end
                for (i = 0; i < length && i + 8 < reply_length; i = i + 1)
                    if ((reply[i + 8] & mask[offset + i]) !== (expected[offset + i] & mask[offset + i])) begin
                        $display("FAIL optional reply at %0d byte %0d is %02x, expected %02x", offset, i,
                                 reply[i + 8], expected[offset + i]);
                        errors = errors + 1;
                    end
            end
            if (replies != 0) begin
                $display("FAIL %0d extra replies", replies);
                errors = errors + replies;
                replies = 0;
            end
        end
    endtask

    task expect_silence;
        input integer nanoseconds;
        begin
            #(nanoseconds * 1000);
            if (replies != 0) begin
                $display("FAIL %0d unexpected replies", replies);
                errors = errors + replies;
                replies = 0;
            end
        end
    endtask

    task spy_events;
        input integer count;
        integer e;
        integer w;
        begin
            for (e = 0; e < count; e = e + 1)
                for (w = 0; w < 5; w = w + 1) begin
                    @(posedge left_clk);
                    #100;
                    in_spy_we[0] = 1'b1;
                    in_spy_data[35:0] = {4'h5, 8'h00, e[7:0], 8'h00, w[7:0]};
                    @(posedge left_clk);
                    #100;
                    in_spy_we[0] = 1'b0;
                end
        end
    endtask

    // Events on one spy lane, on the lane's own clock
    task spy_lane_events;
        input integer lane;
        input integer count;
        integer e;
        integer w;
        begin
            for (e = 0; e < count; e = e + 1)
                for (w = 0; w < 5; w = w + 1) begin
                    if (lane < 15) @(posedge left_clk);
                    else @(posedge right_clk);
                    #100;
                    if (lane < 30) begin
                        in_spy_we[lane] = 1'b1;
                        in_spy_data[36 * lane +: 36] = {lane[7:0], e[15:0], 4'h0, w[7:0]};
                    end else begin
                        out_spy_we[lane - 30] = 1'b1;
                        out_spy_data[36 * (lane - 30) +: 36] = {lane[7:0], e[15:0], 4'h0, w[7:0]};
                    end
                    if (lane < 15) @(posedge left_clk);
                    else @(posedge right_clk);
                    #100;
                    if (lane < 30)
                        in_spy_we[lane] = 1'b0;
                    else
                        out_spy_we[lane - 30] = 1'b0;
                end
        end
    endtask

    // Core events 48 cycles apart, the shortest spacing.
    task core_events;
        input integer count;
        input [6:0]   flags;
        input [29:0]  drops;
        integer e;
        begin
            for (e = 0; e < count; e = e + 1) begin
                @(posedge core_clk);
                #100;
                event_done  = 1'b1;
                event_flags = flags;
                event_drop  = drops;
                @(posedge core_clk);
                #100;
                event_done = 1'b0;
                repeat (46) @(posedge core_clk);
            end
        end
    endtask

    // DECODE CHECK
    // tm_sys takes the wide address compares from the engine's issue_address
    // a cycle before the access starts, so every access is decoded again here
    // from access_address itself.
    function [10:0] decode_of;
        input [31:0] address;
        input        write;
        reg          top;
        reg   [3:0]  region;
        reg   [19:0] offset;
        reg   [5:0]  target;
        begin
            top    = address[31:24] == 8'd0;
            region = address[23:20];
            offset = address[19:0];
            target = {top && region == 4'h0 && offset == 20'hB, top && region == 4'h0 && offset == 20'hA,
                      top && region == 4'h0 && offset == 20'h9, top && region == 4'h0 && offset == 20'h8,
                      top && region == 4'h0 && offset == 20'h1, top && region == 4'h4 && offset == 20'h0};
            decode_of = {top && region == 4'h0 && offset <= 20'hC,
                         top && region == 4'h4 && (offset <= 20'h2 || (offset >= 20'h10 && offset <= 20'h31)),
                         top && region == 4'h4 && offset[19:16] == 4'h1 && offset[15:10] < 6'd34
                             && offset[9:1] < 9'd480,
                         top && (region == 4'h1 || region == 4'h2 || region == 4'h3),
                         |target, target & {6{write}}};
        end
    endfunction

    reg        decode_pending = 1'b0;
    reg [10:0] decode_expected;
    reg [31:0] decode_address;
    integer    decode_checks = 0;

    always @(posedge sys_clk) begin
        decode_pending  <= dut.access_start;
        decode_expected <= decode_of(dut.access_address, dut.access_write && !sys_rst);
        decode_address  <= dut.access_address;
    end

    // The engine takes its access results under its accessing flag, which
    // must follow the state.
    always @(negedge sys_clk)
        if (!sys_rst && dut.engine.accessing !== (dut.engine.state == dut.engine.S_ACCESS)) begin
            $display("FAIL engine accessing flag %b in state %0d", dut.engine.accessing, dut.engine.state);
            errors = errors + 1;
        end

    always @(negedge sys_clk)
        if (decode_pending) begin
            decode_checks = decode_checks + 1;
            if ({dut.system, dut.spy_control, dut.spy_data, dut.bridged, dut.writable, dut.write_select}
                !== decode_expected) begin
                $display("FAIL decode of address %h: %b, expected %b", decode_address,
                         {dut.system, dut.spy_control, dut.spy_data, dut.bridged, dut.writable, dut.write_select},
                         decode_expected);
                errors = errors + 1;
            end
        end

    // SEQUENCE
    integer    row;
    integer    op;
    integer    background_count;
    integer    pulse_kind;
    integer    pulse_ns;
    reg [6:0]  background_flags;
    reg [29:0] background_drops;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("FAIL no +dir");
            $finish;
        end
        $readmemh({dir, "/script.mem"}, script);
        $readmemh({dir, "/frames.mem"}, frames);
        $readmemh({dir, "/expected.mem"}, expected);
        $readmemh({dir, "/mask.mem"}, mask);

        #200000;
        rx_rst = 1'b0;
        @(posedge core_clk); #1000 core_rst = 1'b0;
        @(posedge left_clk); #1000 left_rst = 1'b0;
        @(posedge right_clk); #1000 right_rst = 1'b0;
        @(posedge sys_clk); #1000 sys_rst = 1'b0;
        #2000000;

        // no unknown control output once every domain is out of reset
        if (^{tx_ctl, txd, mdc, mdio_oe, core_request, left_request, right_request, core_ack,
              left_ack, right_ack, core_heartbeat, spy_freeze, spy_frozen, spy_pointer_valid,
              geom_we, table_written, core_valid, left_valid, right_valid} === 1'bx) begin
            $display("FAIL unknown control output after reset");
            errors = errors + 1;
        end

        row = 0;
        op  = script[0];
        while (op != 0) begin
            case (op)
                1: send_frame(script[4 * row + 1], script[4 * row + 2], script[4 * row + 3]);
                2: #(script[4 * row + 1] * 1000);
                3: expect_reply(script[4 * row + 1], script[4 * row + 2]);
                4: expect_silence(script[4 * row + 1]);
                5: begin
                       @(posedge core_clk);
                       #1000 core_rst = script[4 * row + 1] != 0;
                   end
                6: core_run = script[4 * row + 1] != 0;
                7: if (geom_count != script[4 * row + 1] || geom_last[31:0] != script[4 * row + 2]) begin
                       $display("FAIL geometry entry 5 written %0d times, last %h; expected %0d, %h",
                                geom_count, geom_last, script[4 * row + 1], script[4 * row + 2]);
                       errors = errors + 1;
                   end
                8: spy_events(script[4 * row + 1]);
                9: core_events(script[4 * row + 1], script[4 * row + 2], script[4 * row + 3]);
                11: begin
                        pulse_kind = script[4 * row + 1];
                        pulse_ns   = script[4 * row + 2];
                        fork
                            if (pulse_kind == 1) begin
                                rx_rst = 1'b1;
                                #(pulse_ns * 1000) rx_rst = 1'b0;
                            end else begin
                                @(posedge sys_clk); #1000 sys_rst = 1'b1;
                                #(pulse_ns * 1000);
                                @(posedge sys_clk); #1000 sys_rst = 1'b0;
                            end
                        join_none
                    end
                13: spy_lane_events(script[4 * row + 1], script[4 * row + 2]);
                12: accept_reply(script[4 * row + 1], script[4 * row + 2], script[4 * row + 3]);
                10: begin
                        // the forked task starts after this row has moved on
                        background_count = script[4 * row + 1];
                        background_flags = script[4 * row + 2];
                        background_drops = script[4 * row + 3];
                        fork
                            core_events(background_count, background_flags, background_drops);
                        join_none
                    end
                default: begin
                    $display("FAIL unknown script row %0d", row);
                    errors = errors + 1;
                end
            endcase
            row = row + 1;
            op  = script[4 * row];
        end

        expect_silence(20000);
        if (decode_checks == 0) begin
            $display("FAIL no access was decoded");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tm_sys, %0d optional replies seen and %0d missing, %0d accesses decoded", optional_seen,
                     optional_missing, decode_checks);
        else
            $display("FAIL tm_sys with %0d errors", errors);
        $finish;
    end

endmodule
