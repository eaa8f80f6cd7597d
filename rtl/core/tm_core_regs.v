// Core-domain registers, table write ports and event counters.
module tm_core_regs (
    input  wire           clk,
    input  wire           rst,

    input  wire           bus_valid,
    input  wire           bus_write,
    input  wire [19:0]    bus_address,
    input  wire [31:0]    bus_wdata,
    output reg            bus_ready,
    output reg  [1:0]     bus_error,
    output reg  [31:0]    bus_rdata,

    output reg  [4:0]     geom_we,
    output reg  [6:0]     geom_addr,
    output reg  [35:0]    geom_wdata,
    output reg  [4:0]     coef_we,
    output reg  [8:0]     coef_addr,       // layer in 8:6, mask in 5:0
    output reg  [35:0]    coef_wdata,
    output reg  [5:0]     window_we,       // one per layer
    output reg  [11:0]    merge_we,        // 3 * boundary + word
    output reg  [27:0]    config_wdata,
    output reg  [29:0]    lane_enable,
    output wire           table_written,

    input  wire           event_done,
    input  wire [6:0]     event_flags,
    input  wire [29:0]    event_drop
);

`include "rtl/tables/defaults.vh"

    localparam [1:0] OK          = 2'd0;
    localparam [1:0] BAD_ADDRESS = 2'd1;
    localparam [1:0] ACCESS      = 2'd2;

    // CONFIGURATION
    // Configuration keeps its value through a core reset, so that a relock
    // does not undo what the host has written. The finders and mergers use
    // copies of the windows, weights and thresholds kept next to them in
    // tm_core, which take each write one cycle after the registers here.
    reg [3:0]      table_high;
    reg [59:0]     win_y;
    reg [35:0]     win_a;
    reg [4*48-1:0] merge_weight;
    reg [4*24-1:0] merge_threshold;

    initial begin
        table_high      = 4'd0;
        lane_enable     = 30'h3FFFFFFF;
        win_y           = DEFAULT_WIN_Y;
        win_a           = DEFAULT_WIN_A;
        merge_weight    = {DEFAULT_WEIGHT_B3, DEFAULT_WEIGHT_B2, DEFAULT_WEIGHT_B1, DEFAULT_WEIGHT_B0};
        merge_threshold = {DEFAULT_THRESHOLD_B3, DEFAULT_THRESHOLD_B2, DEFAULT_THRESHOLD_B1,
                           DEFAULT_THRESHOLD_B0};
    end

    // REQUEST STAGES
    // The request is registered where it arrives and decoded into registers in
    // the next cycle, so the route from the bridge, the decode and the read
    // multiplexer each have a cycle of their own. The bridge holds one request
    // at a time, so a write is done before the next request is decoded.
    reg        request_valid;
    reg        request_write;
    reg [19:0] request_address;
    reg [31:0] request_wdata;

    always @(posedge clk) begin
        request_valid <= bus_valid && !rst;
        if (bus_valid) begin
            request_write   <= bus_write;
            request_address <= bus_address;
            request_wdata   <= bus_wdata;
        end
    end

    // DECODE
    wire        control = request_address[19:16] == 4'h0 && request_address[15:12] == 4'h0;
    wire        geometry = request_address[19:16] == 4'h1 && request_address[15:10] == 6'd0
                           && request_address[9:7] < 3'd5;
    wire        momentum = request_address[19:16] == 4'h2 && request_address[15:12] == 4'd0
                           && request_address[11:9] < 3'd5 && request_address[8:6] < 3'd6;
    wire [11:0] offset = request_address[11:0];
    wire        window_word = control && offset >= 12'h008 && offset <= 12'h00D;
    wire        merge_word  = control && offset >= 12'h010 && offset <= 12'h01F && offset[1:0] != 2'd3;
    wire        flag_word   = control && offset >= 12'h021 && offset <= 12'h027;
    wire        drop_word   = control && offset >= 12'h040 && offset <= 12'h05D;
    wire        writable    = control && (offset == 12'h000 || offset == 12'h001 || window_word
                                          || merge_word);
    wire        readable    = control && (writable || (offset >= 12'h002 && offset <= 12'h004)
                                          || offset == 12'h020 || flag_word || drop_word);
    integer     i;

    reg        access_valid;
    reg        access_write;
    reg [19:0] access_address;
    reg [31:0] access_wdata;
    reg        access_geometry;
    reg        access_momentum;
    reg        access_counter;     // counter read
    reg        access_readable;
    reg        access_writable;
    reg        access_config;      // window, weight or threshold word
    reg [5:0]  access_window;      // one-hot layer of a window word
    reg [11:0] access_merge;       // one-hot 3 * boundary + word of a merge word
    reg [4:0]  access_status;      // one-hot offsets 0 to 4
    reg [4:0]  access_geom_write;  // one-hot stack of a geometry table write
    reg [4:0]  access_coef_write;  // one-hot stack of a momentum table write

    wire [11:0] access_offset = access_address[11:0];
    // COUNTERS
    // The 38 counters sit in LUT RAM and share one incrementer. An event sets
    // a mask that is walked one counter per cycle, 39 cycles with the write
    // back against at least 48 between events. A counter read waits for the
    // walk, and a core reset clears the RAM with the same walk.
    localparam [5:0] LAST_COUNTER = 6'd37;

    reg  [31:0] counters [0:63];
    reg  [37:0] walk_mask;
    reg  [5:0]  walk_index;
    reg         walking;
    reg         clearing;
    reg  [37:0] queued_mask;
    reg         queued;
    reg  [19:0] last_address;
    reg  [35:0] last_entry;
    reg         last_valid;
    reg  [7:0]  written_hold;

    wire [37:0] event_mask      = {event_drop, event_flags, 1'b1};
    wire [5:0]  counter_index   = access_offset[6] ? 6'd8 + {1'b0, access_offset[4:0]}
                                                   : {3'd0, access_offset[2:0]};
    wire [5:0]  counter_address = walking ? walk_index : counter_index;
    wire [31:0] counter_value   = counters[counter_address];
    wire        from_queue      = !walking && queued;
    wire        direct          = !walking && !queued && event_done;

    // The increment is written back one cycle after the read, which keeps the
    // LUT RAM read and the 32-bit carry chain in separate cycles. A walk visits
    // each counter once, so no read meets its own pending write.
    reg         pending_we;
    reg         pending_clear;
    reg  [5:0]  pending_index;
    reg  [31:0] pending_value;

    always @(posedge clk) begin
        pending_we    <= walking && (walk_mask[0] || clearing);
        pending_clear <= clearing;
        pending_index <= walk_index;
        pending_value <= counter_value;
        if (pending_we)
            counters[pending_index] <= pending_clear ? 32'd0 : pending_value + 32'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            walking    <= 1'b1;
            clearing   <= 1'b1;
            walk_index <= 6'd0;
            queued     <= 1'b0;
        end else begin
            if (walking) begin
                walk_mask  <= walk_mask >> 1;
                walk_index <= walk_index + 6'd1;
                if (walk_index == LAST_COUNTER) begin
                    walking  <= 1'b0;
                    clearing <= 1'b0;
                end
            end
            if (from_queue || direct) begin
                walking    <= 1'b1;
                walk_index <= 6'd0;
                walk_mask  <= from_queue ? queued_mask : event_mask;
            end

            // an event that arrives during a walk waits for the next one
            if (from_queue)
                queued <= event_done;
            else if (walking && event_done)
                queued <= 1'b1;
            if (event_done)
                queued_mask <= event_mask;
        end
    end

    // ACCESS
    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        if (access_status[0])
            read_word = read_word | {2'd0, lane_enable};
        if (access_status[1])
            read_word = read_word | {28'd0, table_high};
        if (access_status[2])
            read_word = read_word | {last_valid, table_written, 10'd0, last_address};
        if (access_status[3])
            read_word = read_word | {28'd0, last_entry[35:32]};
        if (access_status[4])
            read_word = read_word | last_entry[31:0];
        for (i = 0; i < 6; i = i + 1)
            if (access_window[i])
                read_word = read_word | {10'd0, win_a[6 * i +: 6], 6'd0, win_y[10 * i +: 10]};
        for (i = 0; i < 4; i = i + 1) begin
            if (access_merge[3 * i])
                read_word = read_word | {4'd0, merge_weight[48 * i + 12 +: 12], 4'd0, merge_weight[48 * i +: 12]};
            if (access_merge[3 * i + 1])
                read_word = read_word | {4'd0, merge_weight[48 * i + 36 +: 12], 4'd0, merge_weight[48 * i + 24 +: 12]};
            if (access_merge[3 * i + 2])
                read_word = read_word | {8'd0, merge_threshold[24 * i +: 24]};
        end
    end

    always @(posedge clk) begin
        access_valid     <= request_valid && !rst;
        access_write     <= request_write;
        access_address   <= request_address;
        access_wdata     <= request_wdata;
        access_geometry  <= geometry;
        access_momentum  <= momentum;
        access_counter   <= control && !request_write && (offset == 12'h020 || flag_word || drop_word);
        access_readable  <= readable;
        access_writable  <= writable;
        access_config    <= window_word || merge_word;
        for (i = 0; i < 5; i = i + 1) begin
            access_geom_write[i] <= geometry && request_write && request_address[9:7] == i[2:0];
            access_coef_write[i] <= momentum && request_write && request_address[11:9] == i[2:0];
        end
        for (i = 0; i < 5; i = i + 1)
            access_status[i] <= offset == i[11:0];
        for (i = 0; i < 6; i = i + 1)
            access_window[i] <= offset == 12'h008 + i[11:0];
        for (i = 0; i < 4; i = i + 1) begin
            access_merge[3 * i]     <= offset == 12'h010 + {i[9:0], 2'd0};
            access_merge[3 * i + 1] <= offset == 12'h011 + {i[9:0], 2'd0};
            access_merge[3 * i + 2] <= offset == 12'h012 + {i[9:0], 2'd0};
        end
    end

    reg counter_read;

    // The table write ports run to the stacks, so they are one LUT level
    // after the access registers, outside the decode below: a table write is
    // a write to the geometry or momentum region, never a counter read. The
    // address and data are loaded for every write to the region, and the
    // tables take them only with the enable.
    always @(posedge clk) begin
        geom_we <= access_valid && !rst ? access_geom_write : 5'd0;
        coef_we <= access_valid && !rst ? access_coef_write : 5'd0;
        if (|access_geom_write) begin
            geom_addr  <= access_address[6:0];
            geom_wdata <= {table_high, access_wdata};
        end
        if (|access_coef_write) begin
            coef_addr  <= access_address[8:0];
            coef_wdata <= {table_high, access_wdata};
        end
    end

    always @(posedge clk) begin
        bus_ready <= 1'b0;
        window_we <= 6'd0;
        merge_we  <= 12'd0;

        if (counter_read && !walking && !pending_we) begin
            bus_ready    <= 1'b1;
            bus_rdata    <= counter_value;
            counter_read <= 1'b0;
        end

        if (rst) begin
            counter_read <= 1'b0;
            last_valid   <= 1'b0;
            last_address <= 20'd0;
            last_entry   <= 36'd0;
            written_hold <= 8'd0;
        end else begin
            if (written_hold != 8'd0)
                written_hold <= written_hold - 8'd1;

            if (access_valid) begin
                bus_ready <= 1'b1;
                bus_rdata <= 32'd0;
                bus_error <= OK;
                if (access_counter) begin
                    bus_ready    <= 1'b0;
                    counter_read <= 1'b1;
                end else if (access_geometry || access_momentum) begin
                    if (!access_write) begin
                        bus_error <= ACCESS;
                    end else begin
                        // the write to the entry address commits the whole entry
                        last_valid   <= 1'b1;
                        last_address <= access_address;
                        last_entry   <= {table_high, access_wdata};
                        written_hold <= 8'd255;
                    end
                end else if (!access_readable) begin
                    bus_error <= BAD_ADDRESS;
                end else if (access_write && !access_writable) begin
                    bus_error <= ACCESS;
                end else if (access_write) begin
                    if (access_offset == 12'h000)
                        lane_enable <= access_wdata[29:0];
                    if (access_offset == 12'h001)
                        table_high <= access_wdata[3:0];
                    // windows, weights and thresholds flag the events in flight like a table write
                    if (access_config) begin
                        written_hold <= 8'd255;
                        config_wdata <= access_wdata[27:0];
                    end
                    for (i = 0; i < 6; i = i + 1)
                        if (access_window[i]) begin
                            win_y[10 * i +: 10] <= access_wdata[9:0];
                            win_a[6 * i +: 6]   <= access_wdata[21:16];
                            window_we[i]        <= 1'b1;
                        end
                    for (i = 0; i < 4; i = i + 1) begin
                        if (access_merge[3 * i]) begin
                            merge_weight[48 * i +: 12]      <= access_wdata[11:0];
                            merge_weight[48 * i + 12 +: 12] <= access_wdata[27:16];
                            merge_we[3 * i]                 <= 1'b1;
                        end
                        if (access_merge[3 * i + 1]) begin
                            merge_weight[48 * i + 24 +: 12] <= access_wdata[11:0];
                            merge_weight[48 * i + 36 +: 12] <= access_wdata[27:16];
                            merge_we[3 * i + 1]             <= 1'b1;
                        end
                        if (access_merge[3 * i + 2]) begin
                            merge_threshold[24 * i +: 24] <= access_wdata[23:0];
                            merge_we[3 * i + 2]           <= 1'b1;
                        end
                    end
                end else begin
                    bus_rdata <= read_word;
                end
            end
        end
    end

    // The level stays up for 256 cycles after the last write, longer than
    // an event spends in the pipeline.
    assign table_written = written_hold != 8'd0 || |geom_we || |coef_we;

endmodule
