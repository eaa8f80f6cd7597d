`timescale 1ns/1ps

module tb_tm_regs_lane;

    parameter integer RIGHT    = 0;
    parameter integer SEED     = 1;
    parameter integer REQUESTS = 3000;
    parameter integer OVERRIDE = 0;             // 0 keeps the module's own defaults, as tm_top does
    parameter [15:0]  ALIGN_TIMEOUT_RESET = 16'd2500;
    parameter [7:0]   SKEW_WINDOW_RESET   = 8'd16;
    parameter [7:0]   SIDE_OFFSET_RESET   = 8'd2;

    // Local bus errors carry the reply status codes of the register map.
    localparam [1:0] OK          = 2'd0;
    localparam [1:0] BAD_ADDRESS = 2'd1;
    localparam [1:0] ACCESS      = 2'd2;

    localparam integer WAIT_LIMIT = 8;
    localparam integer LANE_WORDS = 30;

    localparam [19:0] INPUT_END     = 20'h00020;
    localparam [19:0] STEP_COUNT    = 20'h00021;
    localparam [19:0] RETURN_COUNT  = 20'h00022;
    localparam [19:0] ALIGN_TIMEOUT = 20'h00023;
    localparam [19:0] SKEW_WINDOW   = 20'h00024;
    localparam [19:0] SIDE_OFFSET   = 20'h00025;
    localparam [19:0] END_ENABLE    = 20'h00026;
    localparam [19:0] LATE_COUNT    = 20'h00027;

    localparam [19:0] LAST_ADDRESS  = RIGHT ? LATE_COUNT : 20'h0001D;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    // SLAVE
    reg          bus_valid = 1'b0;
    reg          bus_write = 1'b0;
    reg  [19:0]  bus_address = 20'd0;
    reg  [31:0]  bus_wdata = 32'd0;
    wire         bus_ready;
    wire [1:0]   bus_error;
    wire [31:0]  bus_rdata;

    reg  [959:0] lane_status = 960'd0;
    reg          e_valid = 1'b0;
    reg  [7:0]   e_pos = 8'd0;
    reg  [15:0]  step_count = 16'd0;
    reg  [15:0]  return_count = 16'd0;
    reg  [15:0]  late_count = 16'd0;

    wire [15:0]  align_timeout;
    wire [7:0]   skew_window;
    wire [7:0]   side_offset;
    wire [29:0]  end_enable;

    generate
        if (RIGHT != 0 && OVERRIDE != 0) begin : right_set
            tm_regs_right #(
                .DEFAULT_ALIGN_TIMEOUT (ALIGN_TIMEOUT_RESET),
                .DEFAULT_SKEW_WINDOW   (SKEW_WINDOW_RESET),
                .DEFAULT_SIDE_OFFSET   (SIDE_OFFSET_RESET)
            ) dut (
                .clk (clk), .rst (rst),
                .bus_valid (bus_valid), .bus_write (bus_write), .bus_address (bus_address),
                .bus_wdata (bus_wdata), .bus_ready (bus_ready), .bus_error (bus_error),
                .bus_rdata (bus_rdata),
                .lane_status (lane_status), .e_valid (e_valid), .e_pos (e_pos),
                .step_count (step_count), .return_count (return_count), .late_count (late_count),
                .align_timeout (align_timeout), .skew_window (skew_window),
                .side_offset (side_offset), .end_enable (end_enable)
            );
        end else if (RIGHT != 0) begin : right_build
            tm_regs_right #(.DEFAULT_SIDE_OFFSET (SIDE_OFFSET_RESET)) dut (
                .clk (clk), .rst (rst),
                .bus_valid (bus_valid), .bus_write (bus_write), .bus_address (bus_address),
                .bus_wdata (bus_wdata), .bus_ready (bus_ready), .bus_error (bus_error),
                .bus_rdata (bus_rdata),
                .lane_status (lane_status), .e_valid (e_valid), .e_pos (e_pos),
                .step_count (step_count), .return_count (return_count), .late_count (late_count),
                .align_timeout (align_timeout), .skew_window (skew_window),
                .side_offset (side_offset), .end_enable (end_enable)
            );
        end else begin : left
            tm_regs_left dut (
                .clk (clk), .rst (rst),
                .bus_valid (bus_valid), .bus_write (bus_write), .bus_address (bus_address),
                .bus_wdata (bus_wdata), .bus_ready (bus_ready), .bus_error (bus_error),
                .bus_rdata (bus_rdata),
                .lane_status (lane_status)
            );
        end
    endgenerate

    // REPORTING
    integer errors = 0;
    integer requests = 0;
    integer answers = 0;

    task automatic fail(input [8*64-1:0] what, input [19:0] address, input [31:0] seen,
                        input [31:0] wanted);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0s at address %05h: %08h, expected %08h (t=%0t)", what, address,
                         seen, wanted, $time);
        end
    endtask

    // REFERENCE MODEL
    reg [15:0] model_align_timeout = ALIGN_TIMEOUT_RESET;
    reg [7:0]  model_skew_window   = SKEW_WINDOW_RESET;
    reg [7:0]  model_side_offset   = SIDE_OFFSET_RESET;
    reg [29:0] model_end_enable    = 30'h3FFFFFFF;

    // An abandoned write can leave either value behind until it is read.
    reg        uncertain = 1'b0;
    reg [19:0] uncertain_address = 20'd0;
    reg [31:0] uncertain_value = 32'd0;

    function [31:0] lane_word(input [19:0] address);
        reg [4:0] lane;
        begin
            lane = address[5:1];
            lane_word = lane_status[64 * lane + 32 * address[0] +: 32];
        end
    endfunction

    function writable(input [19:0] address);
        begin
            writable = RIGHT != 0 && address >= ALIGN_TIMEOUT && address <= END_ENABLE;
        end
    endfunction

    function [31:0] masked(input [19:0] address, input [31:0] data);
        begin
            case (address)
                ALIGN_TIMEOUT: masked = {16'd0, data[15:0]};
                SKEW_WINDOW:   masked = {24'd0, data[7:0]};
                SIDE_OFFSET:   masked = {24'd0, data[7:0]};
                END_ENABLE:    masked = {2'd0, data[29:0]};
                default:       masked = 32'd0;
            endcase
        end
    endfunction

    // {error, read data}
    function [33:0] expected(input write, input [19:0] address);
        begin
            expected = {BAD_ADDRESS, 32'd0};
            if (address < LANE_WORDS)
                expected = write ? {ACCESS, 32'd0} : {OK, lane_word(address)};
            else if (RIGHT != 0)
                case (address)
                    INPUT_END:     expected = write ? {ACCESS, 32'd0} : {OK, e_valid, 23'd0, e_pos};
                    STEP_COUNT:    expected = write ? {ACCESS, 32'd0} : {OK, 16'd0, step_count};
                    RETURN_COUNT:  expected = write ? {ACCESS, 32'd0} : {OK, 16'd0, return_count};
                    LATE_COUNT:    expected = write ? {ACCESS, 32'd0} : {OK, 16'd0, late_count};
                    ALIGN_TIMEOUT: expected = {OK, 16'd0, model_align_timeout};
                    SKEW_WINDOW:   expected = {OK, 24'd0, model_skew_window};
                    SIDE_OFFSET:   expected = {OK, 24'd0, model_side_offset};
                    END_ENABLE:    expected = {OK, 2'd0, model_end_enable};
                    default:       expected = {BAD_ADDRESS, 32'd0};
                endcase
        end
    endfunction

    task store(input [19:0] address, input [31:0] data);
        begin
            case (address)
                ALIGN_TIMEOUT: model_align_timeout = data[15:0];
                SKEW_WINDOW:   model_skew_window = data[7:0];
                SIDE_OFFSET:   model_side_offset = data[7:0];
                END_ENABLE:    model_end_enable = data[29:0];
                default: ;
            endcase
        end
    endtask

    // BUS PROTOCOL MONITOR
    reg     owed = 1'b0;
    reg     rst_before = 1'b1;
    reg     started = 1'b0;
    reg     write_owed = 1'b0;
    integer quiet = 0;

    always @(posedge clk) begin
        if (started && $isunknown(bus_ready))
            fail("unknown bus_ready", bus_address, 32'd0, 32'd0);
        if (bus_ready === 1'b1 && $isunknown(bus_error))
            fail("unknown bus_error", bus_address, {30'd0, bus_error}, 32'd0);

        if (bus_ready === 1'b1) begin
            if (rst_before)
                fail("bus_ready from a reset cycle", bus_address, 32'd1, 32'd0);
            else if (!owed)
                fail("bus_ready without a request", bus_address, 32'd1, 32'd0);
            owed = 1'b0;
            write_owed = 1'b0;
        end
        if (rst) begin
            owed = 1'b0;
            write_owed = 1'b0;
        end
        if (bus_valid && !rst) begin
            owed = 1'b1;
            write_owed = bus_write;
        end

        quiet = write_owed ? 0 : quiet + 1;
        rst_before = rst;
        started = 1'b1;
    end

    // Configuration outputs follow the model from the cycle after a write
    // is answered, and keep their values through every reset.
    function settled(input [19:0] address);
        begin
            settled = !(uncertain && uncertain_address == address);
        end
    endfunction

    always @(posedge clk) begin
        if (RIGHT != 0 && quiet >= 2) begin
            if (align_timeout !== model_align_timeout && settled(ALIGN_TIMEOUT))
                fail("align_timeout output", ALIGN_TIMEOUT, align_timeout, model_align_timeout);
            if (skew_window !== model_skew_window && settled(SKEW_WINDOW))
                fail("skew_window output", SKEW_WINDOW, skew_window, model_skew_window);
            if (side_offset !== model_side_offset && settled(SIDE_OFFSET))
                fail("side_offset output", SIDE_OFFSET, side_offset, model_side_offset);
            if (end_enable !== model_end_enable && settled(END_ENABLE))
                fail("end_enable output", END_ENABLE, end_enable, model_end_enable);
        end
    end

    // STIMULUS HELPERS
    // The driver changes and samples the bus 1 ns after the clock edge, so
    // it never races the slave's own edge in either simulator.
    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    integer seed;
    integer i;
    integer k;

    task noise;
        begin
            bus_write <= $random(seed);
            bus_address <= $random(seed);
            bus_wdata <= $random(seed);
        end
    endtask

    task new_inputs;
        begin
            for (i = 0; i < LANE_WORDS; i = i + 1)
                lane_status[32 * i +: 32] <= $random(seed);
            e_valid <= $random(seed);
            e_pos <= $random(seed);
            step_count <= $random(seed);
            return_count <= $random(seed);
            late_count <= $random(seed);
        end
    endtask

    // Every word holds its lane, its half and its own index, so a word of
    // the wrong lane or half cannot match.
    task marked_inputs(input [7:0] tag);
        begin
            for (i = 0; i < LANE_WORDS; i = i + 1)
                lane_status[32 * i +: 32] <= {tag, 3'd0, i[5:1], 7'd0, i[0], i[7:0] ^ 8'h5A};
            e_valid <= tag[0];
            e_pos <= tag ^ 8'hC3;
            step_count <= {tag, 8'h21};
            return_count <= {tag, 8'h22};
            late_count <= {tag, 8'h27};
        end
    endtask

    // ACCESS
    // gap 0 raises bus_valid in the cycle after the previous bus_ready, gap 1
    // loads the bus one cycle ahead as the bridge does, and a larger gap adds
    // idle cycles with noise on the bus and new inputs. A nonzero cut raises
    // rst that many cycles after bus_valid. An end_reset drops rst together
    // with bus_valid, so the access lands in the first cycle after the reset.
    reg [33:0] want;
    reg        answered;
    reg        gave_up;
    reg [1:0]  got_error;
    reg [31:0] got_data;
    integer    waited;

    task access(input write, input [19:0] address, input [31:0] data, input integer gap,
                input integer cut, input end_reset);
        begin
            if (gap > 1) begin
                repeat (gap - 1) begin
                    noise;
                    if ({$random(seed)} % 4 == 0)
                        new_inputs;
                    step;
                end
            end
            if (gap > 0) begin
                bus_write <= write;
                bus_address <= address;
                bus_wdata <= data;
                step;
            end

            want = expected(write, address);
            bus_valid <= 1'b1;
            bus_write <= write;
            bus_address <= address;
            bus_wdata <= data;
            if (end_reset)
                rst <= 1'b0;
            requests = requests + 1;
            step;
            bus_valid <= 1'b0;

            if (cut > 0 && write && writable(address)) begin
                uncertain = 1'b1;
                uncertain_address = address;
                uncertain_value = masked(address, data);
            end

            answered = 1'b0;
            gave_up = 1'b0;
            waited = 1;
            while (!answered && !gave_up) begin
                if (bus_ready === 1'b1) begin
                    answered = 1'b1;
                    got_error = bus_error;
                    got_data = bus_rdata;
                end else if (waited >= WAIT_LIMIT || (cut > 0 && waited > cut)) begin
                    gave_up = 1'b1;
                end else begin
                    if (waited == cut)
                        rst <= 1'b1;
                    step;
                    waited = waited + 1;
                end
            end

            if (answered) begin
                answers = answers + 1;
                check(write, address, data);
            end else if (cut == 0) begin
                fail(write ? "no answer to a write" : "no answer to a read", address, 32'd0, 32'd1);
            end
        end
    endtask

    task check(input write, input [19:0] address, input [31:0] data);
        begin
            if (got_error !== want[33:32]) begin
                fail(write ? "write error" : "read error", address, {30'd0, got_error},
                     {30'd0, want[33:32]});
            end else if (!write && want[33:32] == OK) begin
                if (uncertain && address == uncertain_address &&
                    (got_data === uncertain_value || got_data === want[31:0])) begin
                    store(address, got_data);
                    uncertain = 1'b0;
                end else if (got_data !== want[31:0]) begin
                    fail("read data", address, got_data, want[31:0]);
                end
            end
            if (write && want[33:32] == OK) begin
                store(address, data);
                if (uncertain && address == uncertain_address)
                    uncertain = 1'b0;
            end
        end
    endtask

    task read_word(input [19:0] address);
        access(1'b0, address, $random(seed), 1, 0, 1'b0);
    endtask

    task write_word(input [19:0] address, input [31:0] data);
        access(1'b1, address, data, 1, 0, 1'b0);
    endtask

    task reset(input integer cycles);
        begin
            rst <= 1'b1;
            repeat (cycles) step;
        end
    endtask

    // Reset the domain, then access it in the first cycle after the release.
    task reset_then_access(input integer cycles, input write, input [19:0] address,
                           input [31:0] data);
        begin
            reset(cycles);
            bus_write <= write;
            bus_address <= address;
            bus_wdata <= data;
            step;
            access(write, address, data, 0, 0, 1'b1);
        end
    endtask

    task reset_then_read(input integer cycles, input [19:0] address);
        reset_then_access(cycles, 1'b0, address, 32'd0);
    endtask

    // A request raised while rst is asserted must get no answer and change nothing.
    task access_in_reset(input write, input [19:0] address, input [31:0] data, input integer hold);
        begin
            rst <= 1'b1;
            step;
            bus_valid <= 1'b1;
            bus_write <= write;
            bus_address <= address;
            bus_wdata <= data;
            requests = requests + 1;
            step;
            bus_valid <= 1'b0;
            repeat (hold) step;
            rst <= 1'b0;
            repeat (WAIT_LIMIT + 2) step;
        end
    endtask

    // ADDRESS CHOICE
    function [19:0] mapped_address(input [31:0] pick);
        begin
            if (RIGHT != 0)
                mapped_address = pick % 38 < 30 ? pick % 38 : INPUT_END + pick % 38 - 30;
            else
                mapped_address = pick % 30;
        end
    endfunction

    reg [19:0] target;
    reg [31:0] data;

    task random_address;
        begin
            case ({$random(seed)} % 10)
                0, 1, 2, 3, 4: target = mapped_address($random(seed));
                5: target = LAST_ADDRESS - 4 + {$random(seed)} % 8;
                6: target = 20'h0001C + {$random(seed)} % 6;
                7: target = $random(seed);
                8: target = mapped_address($random(seed)) | (20'h1 << (6 + {$random(seed)} % 14));
                default: target = {$random(seed)} % 64;
            endcase
        end
    endtask

    // SEQUENCE
    reg [31:0] value;
    integer    n;
    integer    word;
    integer    bit_index;

    initial begin
        seed = SEED * 104729 + RIGHT;
        new_inputs;

        // configuration values during the first reset
        repeat (4) step;

        // defaults and marked lane words
        marked_inputs(8'h00);
        reset_then_read(2, 20'd0);
        for (n = 0; n < 3; n = n + 1) begin
            marked_inputs(8'h30 + n);
            step;
            for (word = 0; word <= LAST_ADDRESS; word = word + 1)
                read_word(word);
        end
        for (word = 0; word <= LAST_ADDRESS; word = word + 1)
            if (writable(word))
                read_word(word);

        // complementary words, every bit both ways
        for (n = 0; n < 4; n = n + 1) begin
            new_inputs;
            step;
            for (word = 0; word <= LAST_ADDRESS; word = word + 1)
                read_word(word);
            lane_status <= ~lane_status;
            e_valid <= ~e_valid;
            e_pos <= ~e_pos;
            step_count <= ~step_count;
            return_count <= ~return_count;
            late_count <= ~late_count;
            step;
            for (word = 0; word <= LAST_ADDRESS; word = word + 1)
                read_word(word);
        end

        // walking one through the lane status inputs
        for (bit_index = 0; bit_index < 960; bit_index = bit_index + 1) begin
            lane_status <= 960'd1 << bit_index;
            step;
            read_word(bit_index / 32);
            read_word((bit_index / 32 + 1 + {$random(seed)} % 29) % 30);
        end

        // writable registers: masks, walking one, readback
        for (word = 0; word <= LAST_ADDRESS; word = word + 1) begin
            if (writable(word)) begin
                write_word(word, 32'hFFFFFFFF);
                read_word(word);
                write_word(word, 32'd0);
                read_word(word);
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                    write_word(word, 32'd1 << bit_index);
                    read_word(word);
                end
                repeat (8) begin
                    write_word(word, $random(seed));
                    read_word(word);
                end
            end
        end

        // read-only words ignore writes
        new_inputs;
        step;
        for (word = 0; word <= LAST_ADDRESS; word = word + 1) begin
            write_word(word, $random(seed));
            read_word(word);
        end

        // every low address both ways
        for (word = 0; word < 256; word = word + 1) begin
            access(1'b1, word, $random(seed), 1 + {$random(seed)} % 3, 0, 1'b0);
            access(1'b0, word, 32'd0, 1 + {$random(seed)} % 3, 0, 1'b0);
        end
        for (word = 0; word <= LAST_ADDRESS; word = word + 1)
            read_word(word);

        // one upper address bit set on every mapped address
        for (word = 0; word <= LAST_ADDRESS; word = word + 1) begin
            for (bit_index = 5; bit_index < 20; bit_index = bit_index + 1) begin
                access(1'b1, word | (20'h1 << bit_index), $random(seed), 1, 0, 1'b0);
                access(1'b0, word | (20'h1 << bit_index), 32'd0, 1, 0, 1'b0);
            end
        end
        for (word = 0; word <= LAST_ADDRESS; word = word + 1)
            read_word(word);
        write_word(20'hFFFFF, $random(seed));
        read_word(20'hFFFFF);
        read_word(20'h80000);
        read_word(20'h7FFFF);
        read_word(20'h10000 | LAST_ADDRESS);

        // configuration kept through resets
        if (RIGHT != 0) begin
            write_word(ALIGN_TIMEOUT, 32'hDEAD1357);
            write_word(SKEW_WINDOW, 32'h0000005A);
            write_word(SIDE_OFFSET, 32'h000000FE);
            write_word(END_ENABLE, 32'h2AAAAAAA);
        end
        for (n = 0; n < 4; n = n + 1) begin
            word = RIGHT != 0 ? ALIGN_TIMEOUT + n : n;
            reset_then_read(1 + 3 * n, word);
            for (k = 0; k <= LAST_ADDRESS; k = k + 1)
                read_word(k);
            reset_then_access(2 + n, 1'b1, word, $random(seed));
            read_word(word);
        end

        // requests while rst is asserted
        for (n = 0; n < 8; n = n + 1) begin
            word = RIGHT != 0 ? ALIGN_TIMEOUT + n % 4 : n;
            access_in_reset(n < 4, word, $random(seed), n);
            read_word(word);
            access_in_reset(1'b0, mapped_address($random(seed)), 32'd0, WAIT_LIMIT - n);
            read_word(word);
        end

        // reset arriving during a request
        for (n = 0; n < 12; n = n + 1) begin
            word = RIGHT != 0 ? ALIGN_TIMEOUT + n % 4 : n;
            access(n % 3 != 2, word, $random(seed), 1, 1 + n % 3, 1'b0);
            repeat (n % 4) step;
            reset_then_read(1, word);
            read_word(word);
        end

        // back-to-back requests
        read_word(20'd0);
        for (n = 0; n < 400; n = n + 1) begin
            random_address;
            access({$random(seed)} % 2, target, $random(seed), 0, 0, 1'b0);
        end

        // random sequence
        for (n = 0; n < REQUESTS; n = n + 1) begin
            random_address;
            data = {$random(seed)} % 4 == 0 ? 32'hFFFFFFFF : $random(seed);
            case ({$random(seed)} % 64)
                0: reset_then_access({$random(seed)} % 5, {$random(seed)} % 2, target, data);
                1: access_in_reset({$random(seed)} % 2, target, data, {$random(seed)} % 4);
                2: begin
                       access(1'b1, target, data, 1, 1 + {$random(seed)} % 2, 1'b0);
                       reset_then_read({$random(seed)} % 3, target);
                   end
                default: access({$random(seed)} % 5 < 2, target, data, {$random(seed)} % 5, 0,
                                1'b0);
            endcase
        end
        for (word = 0; word <= LAST_ADDRESS; word = word + 1)
            read_word(word);

        repeat (WAIT_LIMIT + 2) step;
        if (errors == 0 && RIGHT != 0)
            $display("PASS tm_regs_right %0d requests, %0d answers", requests, answers);
        else if (errors == 0)
            $display("PASS tm_regs_left %0d requests, %0d answers", requests, answers);
        else if (RIGHT != 0)
            $display("FAIL tm_regs_right %0d errors in %0d requests", errors, requests);
        else
            $display("FAIL tm_regs_left %0d errors in %0d requests", errors, requests);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL simulation timeout");
        $finish;
    end

endmodule
