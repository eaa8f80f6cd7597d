// System domain: Ethernet, the register bus, the system registers and the bridges.
module tm_sys #(
    parameter [47:0] MAC_ADDRESS    = 48'h020000544D01,
    parameter [31:0] IP_ADDRESS     = 32'hC0A8010A,
    parameter [15:0] PORT           = 16'd50000,
    parameter integer BRIDGE_TIMEOUT = 1024
) (
    input  wire          clk,              // system clock, 125 MHz
    input  wire          rst,              // system domain reset
    input  wire          rx_rst,           // RGMII receive domain reset, asynchronous

    input  wire          rgmii_rxc,
    input  wire          rgmii_rx_ctl,
    input  wire [3:0]    rgmii_rxd,
    output wire          rgmii_txc,
    output wire          rgmii_tx_ctl,
    output wire [3:0]    rgmii_txd,
    output wire          mdc,
    output wire          mdio_out,
    output wire          mdio_oe,
    input  wire          mdio_in,

    input  wire          ref_lost,
    input  wire          ref_pll_locked,
    input  wire          left_pll_locked,

    output wire          core_request,
    output wire [56:0]   core_request_bus,
    input  wire          core_ack,
    input  wire [37:0]   core_ack_bus,
    input  wire          core_heartbeat,
    output wire          left_request,
    output wire [56:0]   left_request_bus,
    input  wire          left_ack,
    input  wire [37:0]   left_ack_bus,
    input  wire          left_heartbeat,
    output wire          right_request,
    output wire [56:0]   right_request_bus,
    input  wire          right_ack,
    input  wire [37:0]   right_ack_bus,
    input  wire          right_heartbeat,

    output reg           spy_freeze,
    input  wire [33:0]   spy_frozen,
    input  wire [33:0]   spy_pointer_valid,
    input  wire [34*7-1:0] spy_pointer,
    input  wire [33:0]   spy_wrapped,
    input  wire [33:0]   spy_partial,
    output reg  [5:0]    spy_read_lane,
    output reg  [8:0]    spy_read_word,
    input  wire [35:0]   spy_read_data
);

    // UNIT RESET COPY
    // The unit takes the system domain reset from a register of its own, set
    // with it and released one system cycle later. The reset routed from the
    // clocking unit then ends at one register, which the floorplan keeps with
    // the unit. The receive FIFO keeps its own copy beside its synchronizer.
    (* keep *) reg unit_rst;

    initial unit_rst = 1'b1;

    (* keep *) always @(posedge clk or posedge rst)
        if (rst)
            unit_rst <= 1'b1;
        else
            unit_rst <= 1'b0;

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] BAD_ADDRESS = 3'd1;
    localparam [2:0] ACCESS      = 3'd2;

    // RGMII RECEIVE DOMAIN
    wire       rx_reset;
    wire       rx_valid;
    wire       rx_error;
    wire [7:0] rx_data;
    wire       mac_valid;
    wire       mac_first;
    wire       mac_last;
    wire       mac_good;
    wire [7:0] mac_data;
    wire       frame_stored;
    wire       frame_dropped;
    wire       tx_valid;
    wire [7:0] tx_data;

    tm_sys_reset_sync rx_reset_sync (
        .clk         (rgmii_rxc),
        .async_reset (rx_rst),
        .reset       (rx_reset)
    );

    tm_rgmii_io rgmii (
        .rx_clk       (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error),
        .rx_data      (rx_data),
        .tx_clk       (clk),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    tm_mac_rx mac_rx (
        .clk       (rgmii_rxc),
        .rst       (rx_reset),
        .rx_valid  (rx_valid),
        .rx_error  (rx_error),
        .rx_data   (rx_data),
        .out_valid (mac_valid),
        .out_first (mac_first),
        .out_last  (mac_last),
        .out_good  (mac_good),
        .out_data  (mac_data)
    );

    reg [2:0] rx_beat;
    reg       stored_toggle;
    reg       dropped_toggle;

    initial begin
        rx_beat        = 3'd0;
        stored_toggle  = 1'b0;
        dropped_toggle = 1'b0;
    end

    always @(posedge rgmii_rxc) begin
        rx_beat <= rx_beat + 3'd1;
        if (frame_stored)
            stored_toggle <= ~stored_toggle;
        if (frame_dropped)
            dropped_toggle <= ~dropped_toggle;
    end

    // RECEIVE FIFO
    wire       flush;
    wire       head_valid;
    wire       head_last;
    wire [7:0] head_data;
    wire       take;

    tm_rx_fifo rx_fifo (
        .write_clk          (rgmii_rxc),
        .write_domain_reset (rx_reset),
        .in_valid           (mac_valid),
        .in_first           (mac_first),
        .in_last            (mac_last),
        .in_good            (mac_good),
        .in_data            (mac_data),
        .frame_stored       (frame_stored),
        .frame_dropped      (frame_dropped),
        .read_clk           (clk),
        .read_domain_reset  (rst),
        .flush              (flush),
        .head_valid         (head_valid),
        .head_last          (head_last),
        .head_data          (head_data),
        .take               (take)
    );

    // STATUS INTO THE SYSTEM CLOCK
    wire ref_lost_sync;
    wire ref_locked_sync;
    wire left_locked_sync;
    wire rx_beat_sync;
    wire stored_sync;
    wire dropped_sync;

    tm_sys_sync #(.WIDTH(6)) status_sync (
        .clk (clk),
        .in  ({ref_lost, ref_pll_locked, left_pll_locked, rx_beat[2], stored_toggle, dropped_toggle}),
        .out ({ref_lost_sync, ref_locked_sync, left_locked_sync, rx_beat_sync, stored_sync, dropped_sync})
    );

    reg        ref_lost_last;
    reg        rx_beat_last;
    reg        stored_last;
    reg        dropped_last;
    reg [6:0]  rx_quiet;
    reg [31:0] relock_count;
    reg [31:0] rx_frame_count;
    reg [31:0] rx_drop_count;
    reg [31:0] request_count;
    reg [31:0] bad_request_count;
    wire       request_answered;
    wire       request_rejected;
    wire       rx_running = rx_quiet != 7'd64;

    always @(posedge clk) begin
        ref_lost_last <= ref_lost_sync;
        rx_beat_last  <= rx_beat_sync;
        stored_last   <= stored_sync;
        dropped_last  <= dropped_sync;
        if (unit_rst) begin
            rx_quiet          <= 7'd64;
            relock_count      <= 32'd0;
            rx_frame_count    <= 32'd0;
            rx_drop_count     <= 32'd0;
            request_count     <= 32'd0;
            bad_request_count <= 32'd0;
        end else begin
            if (rx_beat_sync != rx_beat_last)
                rx_quiet <= 7'd0;
            else if (rx_running)
                rx_quiet <= rx_quiet + 7'd1;
            if (ref_lost_last && !ref_lost_sync)
                relock_count <= relock_count + 32'd1;
            if (stored_sync != stored_last)
                rx_frame_count <= rx_frame_count + 32'd1;
            if (dropped_sync != dropped_last)
                rx_drop_count <= rx_drop_count + 32'd1;
            if (request_answered)
                request_count <= request_count + 32'd1;
            if (request_rejected)
                bad_request_count <= bad_request_count + 32'd1;
        end
    end

    // SYSTEM CONFIGURATION
    // Configuration keeps its value through a system reset.
    reg [47:0] local_mac;
    reg [31:0] local_ip;
    reg [31:0] scratch;
    reg [27:0] mdio_command;

    initial begin
        local_mac    = MAC_ADDRESS;
        local_ip     = IP_ADDRESS;
        scratch      = 32'd0;
        mdio_command = 28'd0;
        spy_freeze   = 1'b0;
    end

    // REQUEST ENGINE AND TRANSMITTER
    wire        access_start;
    wire        access_write;
    wire [31:0] access_address;
    wire [31:0] access_wdata;
    wire [31:0] issue_address;
    wire        issue_bridged;
    reg         access_done;
    reg  [2:0]  access_status;
    reg  [31:0] access_rdata;
    wire        tx_start;
    wire        tx_arp;
    wire [47:0] peer_mac;
    wire [31:0] peer_ip;
    wire [15:0] peer_port;
    wire [8:0]  reply_words;
    wire        tx_busy;
    wire [8:0]  reply_read_address;
    wire [31:0] reply_read_data;

    tm_sys_engine #(.PORT(PORT)) engine (
        .clk                (clk),
        .rst                (unit_rst),
        .flush              (flush),
        .head_valid         (head_valid),
        .head_last          (head_last),
        .head_data          (head_data),
        .take               (take),
        .local_mac          (local_mac),
        .local_ip           (local_ip),
        .access_start       (access_start),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_wdata       (access_wdata),
        .issue_address      (issue_address),
        .issue_bridged      (issue_bridged),
        .access_done        (access_done),
        .access_status      (access_status),
        .access_rdata       (access_rdata),
        .tx_start           (tx_start),
        .tx_arp             (tx_arp),
        .peer_mac           (peer_mac),
        .peer_ip            (peer_ip),
        .peer_port          (peer_port),
        .reply_words        (reply_words),
        .tx_busy            (tx_busy),
        .reply_read_address (reply_read_address),
        .reply_read_data    (reply_read_data),
        .request_answered   (request_answered),
        .request_rejected   (request_rejected)
    );

    tm_mac_tx mac_tx (
        .clk             (clk),
        .rst             (unit_rst),
        .start           (tx_start),
        .arp             (tx_arp),
        .local_mac       (local_mac),
        .local_ip        (local_ip),
        .local_port      (PORT),
        .peer_mac        (peer_mac),
        .peer_ip         (peer_ip),
        .peer_port       (peer_port),
        .payload_words   (reply_words),
        .payload_address (reply_read_address),
        .payload_data    (reply_read_data),
        .busy            (tx_busy),
        .tx_valid        (tx_valid),
        .tx_data         (tx_data)
    );

    // MDIO
    reg         mdio_start;
    wire        mdio_busy;
    wire [15:0] mdio_data;

    tm_mdio mdio (
        .clk       (clk),
        .rst       (unit_rst),
        .start     (mdio_start),
        .command   (mdio_command),
        .busy      (mdio_busy),
        .read_data (mdio_data),
        .mdc       (mdc),
        .mdio_out  (mdio_out),
        .mdio_oe   (mdio_oe),
        .mdio_in   (mdio_in)
    );

    // REGISTER DECODE
    // The wide compares of the address are made on the engine's next address
    // in the cycle before the access starts, and the decode combines them with
    // the region and the low offset bits. The engine loads access_address from
    // issue_address when it issues, and issue_bridged is its bridged check.
    wire [19:0] next_offset = issue_address[19:0];
    wire        next_top    = issue_address[31:24] == 8'd0;

    reg         upper_zero;     // address bits 31:24 and 19:6 are zero
    reg         pointer_range;  // offset 0x10 to 0x31
    reg         data_range;     // a SPY_DATA word of a spy lane, any region
    reg  [5:0]  write_low;      // offset bits 5:0 are 0x0B, 0x0A, 0x09, 0x08, 0x01, 0x00
    reg         system_write;   // one of the system registers of write_low
    reg         class_bridged;

    always @(posedge clk) begin
        upper_zero    <= next_top && next_offset[19:6] == 14'd0;
        pointer_range <= next_offset[19:6] == 14'd0 && next_offset[5:0] >= 6'h10 && next_offset[5:0] <= 6'h31;
        data_range    <= next_top && next_offset[19:16] == 4'h1 && next_offset[15:10] < 6'd34
                         && next_offset[9:1] < 9'd480;
        write_low     <= {next_offset[5:0] == 6'hB, next_offset[5:0] == 6'hA, next_offset[5:0] == 6'h9,
                          next_offset[5:0] == 6'h8, next_offset[5:0] == 6'h1, next_offset[5:0] == 6'h0};
        system_write  <= next_offset[5:0] == 6'h1 || (next_offset[5:0] >= 6'h8 && next_offset[5:0] <= 6'hB);
        class_bridged <= issue_bridged;
    end

    wire [3:0]  region     = access_address[23:20];
    wire [19:0] offset     = access_address[19:0];
    wire [5:0]  low        = access_address[5:0];
    wire        system_row = upper_zero && region == 4'h0;
    wire        spy_row    = upper_zero && region == 4'h4;
    wire        unused_address = &{1'b0, access_address[31:24], issue_address[23:20]};

    reg         request_valid;
    reg         request_write;
    reg  [19:0] request_offset;
    reg  [31:0] request_wdata;
    reg         request_spy;
    reg         system;
    reg         spy_pointer_word;
    reg         spy_control;
    reg         spy_data;
    reg         writable;
    reg         bridged;
    reg  [2:0]  bridge_select;
    reg  [5:0]  write_select;       // freeze, scratch, MAC high, MAC low, IP, MDIO command
    reg  [7:0]  low_select;         // one-hot offset of the low half of the local reads
    reg  [4:0]  high_select;

    wire [5:0]  write_target = write_low & {{5{system_row}}, spy_row};

    always @(posedge clk) begin
        request_valid <= access_start && !unit_rst;
        write_select  <= write_target & {6{access_start && access_write && !unit_rst}};
        if (access_start) begin
            request_write    <= access_write;
            request_offset   <= offset;
            request_wdata    <= access_wdata;
            request_spy      <= region == 4'h4;
            system           <= system_row && low <= 6'h0C;
            spy_pointer_word <= pointer_range;
            spy_control      <= spy_row && (low <= 6'h02 || pointer_range);
            spy_data         <= data_range && region == 4'h4;
            writable         <= (system_row && system_write) || (spy_row && write_low[0]);
            bridged          <= class_bridged;
            bridge_select    <= (region == 4'h1) ? 3'b001 : (region == 4'h2) ? 3'b010 : 3'b100;
            low_select       <= 8'd1 << offset[2:0];
            high_select      <= 5'd1 << offset[2:0];
        end
    end

    // BRIDGES
    reg  [2:0]  bridge_start;
    wire [2:0]  bridge_done;
    wire [8:0]  bridge_status;
    wire [95:0] bridge_rdata;
    wire [2:0]  bridge_running;
    wire [2:0]  bridge_down;

    // core
    tm_bridge_src #(.TIMEOUT(BRIDGE_TIMEOUT)) core_bridge (
        .clk         (clk),
        .rst         (unit_rst),
        .start       (bridge_start[0]),
        .write       (request_write),
        .address     (request_offset),
        .wdata       (request_wdata),
        .done        (bridge_done[0]),
        .status      (bridge_status[2:0]),
        .rdata       (bridge_rdata[31:0]),
        .running     (bridge_running[0]),
        .down        (bridge_down[0]),
        .request     (core_request),
        .request_bus (core_request_bus),
        .ack         (core_ack),
        .ack_bus     (core_ack_bus),
        .heartbeat   (core_heartbeat)
    );

    // left lanes
    tm_bridge_src #(.TIMEOUT(BRIDGE_TIMEOUT)) left_bridge (
        .clk         (clk),
        .rst         (unit_rst),
        .start       (bridge_start[1]),
        .write       (request_write),
        .address     (request_offset),
        .wdata       (request_wdata),
        .done        (bridge_done[1]),
        .status      (bridge_status[5:3]),
        .rdata       (bridge_rdata[63:32]),
        .running     (bridge_running[1]),
        .down        (bridge_down[1]),
        .request     (left_request),
        .request_bus (left_request_bus),
        .ack         (left_ack),
        .ack_bus     (left_ack_bus),
        .heartbeat   (left_heartbeat)
    );

    // right lanes and output
    tm_bridge_src #(.TIMEOUT(BRIDGE_TIMEOUT)) right_bridge (
        .clk         (clk),
        .rst         (unit_rst),
        .start       (bridge_start[2]),
        .write       (request_write),
        .address     (request_offset),
        .wdata       (request_wdata),
        .done        (bridge_done[2]),
        .status      (bridge_status[8:6]),
        .rdata       (bridge_rdata[95:64]),
        .running     (bridge_running[2]),
        .down        (bridge_down[2]),
        .request     (right_request),
        .request_bus (right_request_bus),
        .ack         (right_ack),
        .ack_bus     (right_ack_bus),
        .heartbeat   (right_heartbeat)
    );

    // SPY READ SIDE
    // The flags and pointers of tm_spy come from registers spread over the
    // device, so every one is registered here before it is merged. The merge
    // then takes two more stages, within each lane group and across the
    // groups, and the word joins the response two stages after the other
    // local reads, which keeps the read latency. The inputs are sampled on
    // the same edge as the local registers.
    reg  [34*10-1:0] lane_word;        // {valid, wrapped, partial, pointer} of every spy lane
    reg  [33:0]      frozen_seen;
    reg  [33:0]      pointer_select;   // one-hot spy lane of a SPY_POINTER read
    reg  [2:0]       control_select;   // SPY_FREEZE, SPY_ACK_INPUT, SPY_ACK_OUTPUT
    reg  [10*3-1:0]  pointer_any;
    reg  [10*3-1:0]  pointer_group;    // left inputs, right inputs, outputs
    reg  [29:0]      spy_control_word;
    reg  [31:0]      spy_word;
    integer          lane;
    integer          member;

    always @(posedge clk) begin
        for (lane = 0; lane < 34; lane = lane + 1) begin
            lane_word[10 * lane +: 10] <= {spy_pointer_valid[lane], spy_wrapped[lane], spy_partial[lane],
                                           spy_pointer[7 * lane +: 7]};
            pointer_select[lane]       <= spy_pointer_word && {26'd0, request_offset[5:0]} == lane + 16;
        end
        frozen_seen    <= spy_frozen;
        control_select <= spy_pointer_word ? 3'b000 : 3'b001 << request_offset[1:0];
    end

    always @* begin
        pointer_any = 30'd0;
        for (member = 0; member < 34; member = member + 1)
            pointer_any[10 * (member / 15) +: 10] = pointer_any[10 * (member / 15) +: 10]
                                                    | (lane_word[10 * member +: 10] & {10{pointer_select[member]}});
    end

    wire [9:0] pointer_merged = pointer_group[9:0] | pointer_group[19:10] | pointer_group[29:20];

    always @(posedge clk) begin
        pointer_group    <= pointer_any;
        spy_control_word <= ({29'd0, spy_freeze} & {30{control_select[0]}})
                            | (frozen_seen[29:0] & {30{control_select[1]}})
                            | ({26'd0, frozen_seen[33:30]} & {30{control_select[2]}});
        spy_word         <= {pointer_merged[9:7], 22'd0, pointer_merged[6:0]} | {2'd0, spy_control_word};
    end

    // LOCAL READS
    // The system registers are read in two registered halves and selected a
    // cycle later.
    reg [31:0] system_low;     // offsets 0 to 7
    reg [31:0] system_high;    // offsets 8 to 12

    always @(posedge clk) begin
        system_low <= (32'h544D0001 & {32{low_select[0]}})
                      | (scratch & {32{low_select[1]}})
                      | ({13'd0, bridge_down, 5'd0, bridge_running, 3'd0, rx_running, 1'b0, left_locked_sync,
                          ref_locked_sync, ref_lost_sync} & {32{low_select[2]}})
                      | (relock_count & {32{low_select[3]}})
                      | (rx_frame_count & {32{low_select[4]}})
                      | (rx_drop_count & {32{low_select[5]}})
                      | (request_count & {32{low_select[6]}})
                      | (bad_request_count & {32{low_select[7]}});

        system_high <= ({16'd0, local_mac[47:32]} & {32{high_select[0]}})
                       | (local_mac[31:0] & {32{high_select[1]}})
                       | (local_ip & {32{high_select[2]}})
                       | ({4'd0, mdio_command} & {32{high_select[3]}})
                       | ({mdio_busy, 15'd0, mdio_data} & {32{high_select[4]}});
    end

    // ACCESS RESPONSE
    // Accesses that stay in the system domain all answer five cycles after
    // the decode, the latency of a spy data word, so that the engine can
    // issue reads back to back and take the results in order.
    reg         bridge_busy;
    reg  [4:0]  stage_valid;
    reg  [14:0] stage_status;
    reg  [4:0]  stage_spy;          // the word comes from the spy read port
    reg  [4:0]  stage_high;         // spy word bits 35:32
    reg         stage_local;        // a system or spy control register is read
    reg         stage_select_spy;
    reg         stage_select_high;
    reg  [1:0]  stage_spy_word;     // stage 2 takes spy_word two cycles late
    reg  [127:0] stage_word;        // stages 1 to 4

    wire [2:0] local_status = spy_data ? (request_write ? ACCESS : OK)
                            : (!system && !spy_control) ? BAD_ADDRESS
                            : (request_write && !writable) ? ACCESS : OK;
    wire [31:0] local_word  = !stage_local || stage_select_spy ? 32'd0
                            : stage_select_high ? system_high : system_low;

    always @(posedge clk) begin
        access_done  <= 1'b0;
        bridge_start <= 3'd0;
        mdio_start   <= 1'b0;

        // decode stage
        stage_status[2:0] <= local_status;
        stage_spy[0]      <= spy_data && !request_write;
        stage_high[0]     <= request_offset[0];
        stage_local       <= !spy_data && (system || spy_control) && !request_write;
        stage_select_spy  <= request_spy;
        stage_select_high <= request_offset[3];

        // delay to the spy read latency
        stage_status[14:3] <= stage_status[11:0];
        stage_spy[4:1]     <= stage_spy[3:0];
        stage_high[4:1]    <= stage_high[3:0];
        stage_spy_word     <= {stage_spy_word[0], stage_local && stage_select_spy};
        stage_word         <= {stage_word[95:64], stage_spy_word[1] ? spy_word : stage_word[63:32],
                               stage_word[31:0], local_word};

        // configuration writes
        if (!unit_rst) begin
            if (write_select[0])
                spy_freeze <= request_wdata[0];
            if (write_select[1])
                scratch <= request_wdata;
            if (write_select[2])
                local_mac[47:32] <= request_wdata[15:0];
            if (write_select[3])
                local_mac[31:0] <= request_wdata;
            if (write_select[4])
                local_ip <= request_wdata;
            if (write_select[5]) begin
                mdio_command <= request_wdata[27:0];
                mdio_start   <= 1'b1;
            end
        end

        if (unit_rst) begin
            bridge_busy <= 1'b0;
            stage_valid <= 5'd0;
        end else begin
            stage_valid <= {stage_valid[3:0], request_valid && !bridged};

            if (request_valid) begin
                if (bridged) begin
                    bridge_start <= bridge_select;
                    bridge_busy  <= 1'b1;
                end else if (spy_data && !request_write) begin
                    spy_read_lane <= request_offset[15:10];
                    spy_read_word <= request_offset[9:1];
                end
            end

            if (stage_valid[4]) begin
                access_done   <= 1'b1;
                access_status <= stage_status[14:12];
                access_rdata  <= !stage_spy[4] ? stage_word[127:96]
                               : stage_high[4] ? {28'd0, spy_read_data[35:32]} : spy_read_data[31:0];
            end

            // bridge answer
            if (bridge_busy && |bridge_done) begin
                bridge_busy   <= 1'b0;
                access_done   <= 1'b1;
                access_status <= bridge_done[0] ? bridge_status[2:0]
                               : bridge_done[1] ? bridge_status[5:3] : bridge_status[8:6];
                access_rdata  <= bridge_done[0] ? bridge_rdata[31:0]
                               : bridge_done[1] ? bridge_rdata[63:32] : bridge_rdata[95:64];
            end
        end
    end

endmodule
