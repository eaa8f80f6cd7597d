// Top level of the track merger: I/O, clocking and every unit.
module tm_top (
    input  wire [29:0] lane_in,         // true side of the LVDS pairs
    input  wire        ref_clk,
    input  wire        osc_clk,
    output wire [3:0]  out_data,
    output wire        out_clk,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio
);

    // Only the lane receive budget and the frame length are used here.
    /* verilator lint_off UNUSEDPARAM */
`include "tm_budget.vh"
    /* verilator lint_on UNUSEDPARAM */

    // Slots loaded by the core and left timelines on their strobes, which
    // put core slot 0 1.7 ns and left slot 0 one D after right slot 0.
    localparam integer CORE_LOAD = 30;
    localparam integer LEFT_LOAD = 32;

    // Left lane positions are moved to the right timeline by D_L / 2.5 ns.
    // Two bit periods is the 5 ns that the models give with no left PLL
    // input delay, and a build sets its own figure through the register.
    localparam [7:0] SIDE_OFFSET = 8'd2;

    // RESET REQUESTS
    // No port or register asks for a domain reset yet. The nets are named
    // so a testbench can force them, and they are loaded with zero on every
    // system clock instead of being tied off, because Verilator keeps a
    // forced value after release on a net whose only driver is a constant.
    reg request_core;
    reg request_left;
    reg request_right;
    reg request_system;
    reg request_rgmii;

    initial begin
        request_core = 1'b0;
        request_left = 1'b0;
        request_right = 1'b0;
        request_system = 1'b0;
        request_rgmii = 1'b0;
    end

    // CLOCKING
    wire        sys_clk, sys_rst, rgmii_rst;
    wire        core_clk, core_rst;
    wire        right_eclk, right_clk, right_rst;
    wire        left_eclk, left_clk, left_rst;
    wire        gear_rst;
    wire        right_start;
    wire        right_strobe;
    wire [23:0] right_event;
    wire        core_strobe, left_strobe;
    wire [23:0] core_event, left_event;
    wire        relock;
    wire        ref_lost, ref_pll_locked, left_pll_locked;
    wire [2:0]  right_skip, left_skip;
    wire [4:0]  phase_tries;
    wire        phase_fault;
    wire        event_start;
    wire        event_checked;    // the core takes the relock flag here

    tm_clocking clocks (
        .ref_clk          (ref_clk),
        .osc_clk          (osc_clk),
        .request_core     (request_core),
        .request_left     (request_left),
        .request_right    (request_right),
        .request_system   (request_system),
        .request_rgmii    (request_rgmii),
        .sys_clk          (sys_clk),
        .sys_rst          (sys_rst),
        .rgmii_rst        (rgmii_rst),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .right_eclk       (right_eclk),
        .right_clk        (right_clk),
        .right_rst        (right_rst),
        .left_eclk        (left_eclk),
        .left_clk         (left_clk),
        .left_rst         (left_rst),
        .gear_rst         (gear_rst),
        .right_start      (right_start),
        .right_strobe     (right_strobe),
        .right_event      (right_event),
        .core_strobe      (core_strobe),
        .core_event       (core_event),
        .left_strobe      (left_strobe),
        .left_event       (left_event),
        .core_event_start (event_checked),
        .relock           (relock),
        .ref_lost         (ref_lost),
        .ref_pll_locked   (ref_pll_locked),
        .left_pll_locked  (left_pll_locked),
        .right_skip       (right_skip),
        .left_skip        (left_skip),
        .phase_tries      (phase_tries),
        .phase_fault      (phase_fault)
    );

    always @(posedge sys_clk) begin
        request_core <= 1'b0;
        request_left <= 1'b0;
        request_right <= 1'b0;
        request_system <= 1'b0;
        request_rgmii <= 1'b0;
    end

    // TIMELINES
    wire        right_running, core_running, left_running;
    wire [5:0]  right_slot, core_slot, left_slot;
    wire [23:0] right_count, core_count, left_count;
    wire        right_resync, core_resync, left_resync;
    wire        unused_core_strobe, unused_left_strobe;

    tm_timeline #(.PERIOD(40), .LOAD_SLOT(0), .STROBE_SLOT(21), .ORIGIN(1'b1)) right_timeline (
        .clk         (right_clk),
        .rst         (right_rst),
        .strobe_in   (right_start),
        .event_in    (24'd0),
        .running     (right_running),
        .slot_count  (right_slot),
        .event_count (right_count),
        .strobe_out  (right_strobe),
        .resync      (right_resync)
    );

    assign right_event = right_count;

    tm_timeline #(.PERIOD(CORE_PER_FRAME), .LOAD_SLOT(CORE_LOAD)) core_timeline (
        .clk         (core_clk),
        .rst         (core_rst),
        .strobe_in   (core_strobe),
        .event_in    (core_event),
        .running     (core_running),
        .slot_count  (core_slot),
        .event_count (core_count),
        .strobe_out  (unused_core_strobe),
        .resync      (core_resync)
    );

    tm_timeline #(.PERIOD(40), .LOAD_SLOT(LEFT_LOAD)) left_timeline (
        .clk         (left_clk),
        .rst         (left_rst),
        .strobe_in   (left_strobe),
        .event_in    (left_event),
        .running     (left_running),
        .slot_count  (left_slot),
        .event_count (left_count),
        .strobe_out  (unused_left_strobe),
        .resync      (left_resync)
    );

    // INPUT END
    wire        e_valid;
    wire [7:0]  e_pos;
    wire        e_step, e_return, e_latch_toggle, e_step_toggle;
    wire [29:0] in_window;
    wire [15:0] step_count, return_count;
    wire [29:0] lane_aligned;
    wire [30*8-1:0] lane_pos;
    wire [29:0] end_enable;
    wire [15:0] align_timeout;
    wire [7:0]  skew_window;
    wire [7:0]  side_offset;

    tm_input_end input_end (
        .clk            (right_clk),
        .rst            (right_rst),
        .slot_count     (right_slot),
        .lane_aligned   (lane_aligned),
        .lane_pos       (lane_pos),
        .end_enable     (end_enable),
        .align_timeout  (align_timeout),
        .skew_window    (skew_window),
        .side_offset    (side_offset),
        .e_valid        (e_valid),
        .e_pos          (e_pos),
        .e_step         (e_step),
        .e_return       (e_return),
        .e_latch_toggle (e_latch_toggle),
        .e_step_toggle  (e_step_toggle),
        .in_window      (in_window),
        .step_count     (step_count),
        .return_count   (return_count)
    );

    // SIDE OFFSET INTO THE LEFT LANES
    // One left lane register takes the quasi-static offset, so the crossing is a
    // single route and the adders of the lanes are timed on the left lane clock.
    (* tm_cdc = "static:20.0" *) reg [7:0] side_offset_left;

    always @(posedge left_clk)
        side_offset_left <= side_offset;

    // LANE RECEIVERS AND LANE BUFFERS
    wire [29:0]       lane_frame_end;
    wire [29:0]       buf_we;
    wire [30*7-1:0]   buf_addr;
    wire [30*36-1:0]  buf_data;
    wire [29:0]       in_spy_we;
    wire [30*36-1:0]  in_spy_data;
    wire [30*64-1:0]  lane_status;
    wire [6:0]        slot_raddr;
    wire [30*36-1:0]  slot_rdata;

    genvar lane;
    generate
        for (lane = 0; lane < 30; lane = lane + 1) begin : lanes
            wire left_side = (lane < 15);

            tm_lane_rx receiver (
                .clk         (left_side ? left_clk : right_clk),
                .eclk        (left_side ? left_eclk : right_eclk),
                .rst         (left_side ? left_rst : right_rst),
                .gear_rst    (gear_rst),
                .lane_in     (lane_in[lane]),
                .slot_count  (left_side ? left_slot : right_slot),
                .event_count (left_side ? left_count : right_count),
                .e_valid     (e_valid),
                .e_pos       (e_pos),
                .side_offset (left_side ? side_offset_left : 8'd0),
                .aligned     (lane_aligned[lane]),
                .frame_end   (lane_frame_end[lane]),
                .frame_pos   (lane_pos[8 * lane +: 8]),
                .buf_we      (buf_we[lane]),
                .buf_addr    (buf_addr[7 * lane +: 7]),
                .buf_data    (buf_data[36 * lane +: 36]),
                .spy_we      (in_spy_we[lane]),
                .spy_data    (in_spy_data[36 * lane +: 36]),
                .status      (lane_status[64 * lane +: 64])
            );

            tm_lane_buffer buffer (
                .lane_clk (left_side ? left_clk : right_clk),
                .we       (buf_we[lane]),
                .waddr    (buf_addr[7 * lane +: 7]),
                .wdata    (buf_data[36 * lane +: 36]),
                .core_clk (core_clk),
                .raddr    (slot_raddr),
                .rdata    (slot_rdata[36 * lane +: 36])
            );
        end
    endgenerate

    // LAUNCH AND SLOT READER
    wire              launch;
    wire [23:0]       launch_number;
    wire [29:0]       lane_enable;
    wire [4:0]        stack_start;
    wire [23:0]       start_event;
    wire [119:0]      trk_valid;
    wire [120*32-1:0] trk_word;
    wire [4:0]        event_tag;
    wire              lane_dropped;
    wire [29:0]       drop_mask;
    wire              latency_step;

    tm_launch #(.LANE_RX(LAT_LANE_RX)) launcher (
        .clk          (core_clk),
        .rst          (core_rst),
        .running      (core_running),
        .slot_count   (core_slot),
        .event_count  (core_count),
        .e_valid      (e_valid),
        .e_pos        (e_pos),
        .launch       (launch),
        .event_number (launch_number)
    );

    tm_slot_reader slot_reader (
        .clk            (core_clk),
        .rst            (core_rst),
        .launch         (launch),
        .event_number   (launch_number),
        .raddr          (slot_raddr),
        .rdata          (slot_rdata),
        .lane_enable    (lane_enable),
        .lane_aligned   (lane_aligned),
        .lane_in_window (in_window),
        .e_latch_toggle (e_latch_toggle),
        .e_step_toggle  (e_step_toggle),
        .start          (event_start),
        .stack_start    (stack_start),
        .start_event    (start_event),
        .checked        (event_checked),
        .trk_valid      (trk_valid),
        .trk_word       (trk_word),
        .tag            (event_tag),
        .lane_dropped   (lane_dropped),
        .drop_mask      (drop_mask),
        .latency_step   (latency_step)
    );

    // CORE EVENT PATH
    wire [4:0]       geom_we;
    wire [6:0]       geom_addr;
    wire [35:0]      geom_wdata;
    wire [4:0]       coef_we;
    wire [8:0]       coef_addr;
    wire [35:0]      coef_wdata;
    wire [5:0]       window_we;
    wire [11:0]      merge_we;
    wire [27:0]      config_wdata;
    wire             table_written;
    wire             ob_pay_we;
    wire [5:0]       ob_pay_addr;
    wire [31:0]      ob_pay_data;
    wire             ob_meta_we;
    wire             ob_meta_half;
    wire [127:0]     ob_meta_data;
    wire [29:0]      ob_meta_drop;

    tm_core core (
        .clk             (core_clk),
        .rst             (core_rst),
        .start           (event_start),
        .stack_start     (stack_start),
        .checked         (event_checked),
        .stack_valid     (trk_valid),
        .stack_word      (trk_word),
        .tag             (event_tag),
        .event_number    (start_event),
        .lane_dropped    (lane_dropped),
        .drop_mask       (drop_mask),
        .relock          (relock),
        .latency_step    (latency_step),
        .table_written   (table_written),
        .geom_we         (geom_we),
        .geom_addr       (geom_addr),
        .geom_wdata      (geom_wdata),
        .coef_we         (coef_we),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .window_we       (window_we),
        .merge_we        (merge_we),
        .config_wdata    (config_wdata),
        .ob_pay_we       (ob_pay_we),
        .ob_pay_addr     (ob_pay_addr),
        .ob_pay_data     (ob_pay_data),
        .ob_meta_we      (ob_meta_we),
        .ob_meta_half    (ob_meta_half),
        .ob_meta_data    (ob_meta_data),
        .ob_meta_drop    (ob_meta_drop)
    );

    // OUTPUT
    wire [3:0]       out_spy_we;
    wire [4*36-1:0]  out_spy_data;
    wire [15:0]      late_count;

    tm_output output_path (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .ob_pay_we    (ob_pay_we),
        .ob_pay_addr  (ob_pay_addr),
        .ob_pay_data  (ob_pay_data),
        .ob_meta_we   (ob_meta_we),
        .ob_meta_half (ob_meta_half),
        .ob_meta_data (ob_meta_data),
        .clk          (right_clk),
        .eclk         (right_eclk),
        .rst          (right_rst),
        .gear_rst     (gear_rst),
        .running      (right_running),
        .slot_count   (right_slot),
        .event_count  (right_count),
        .e_valid      (e_valid),
        .e_pos        (e_pos),
        .out_data     (out_data),
        .out_clk      (out_clk),
        .spy_we       (out_spy_we),
        .spy_data     (out_spy_data),
        .late_count   (late_count)
    );

    // REGISTER BRIDGES
    wire        core_request, left_request, right_request;
    wire [56:0] core_request_bus, left_request_bus, right_request_bus;
    wire        core_ack, left_ack, right_ack;
    wire [37:0] core_ack_bus, left_ack_bus, right_ack_bus;
    wire        core_heartbeat, left_heartbeat, right_heartbeat;

    wire        core_bus_valid, core_bus_write, core_bus_ready;
    wire [19:0] core_bus_address;
    wire [31:0] core_bus_wdata, core_bus_rdata;
    wire [1:0]  core_bus_error;

    tm_bridge_dst core_bridge (
        .clk         (core_clk),
        .rst         (core_rst),
        .request     (core_request),
        .request_bus (core_request_bus),
        .ack         (core_ack),
        .ack_bus     (core_ack_bus),
        .heartbeat   (core_heartbeat),
        .bus_valid   (core_bus_valid),
        .bus_write   (core_bus_write),
        .bus_address (core_bus_address),
        .bus_wdata   (core_bus_wdata),
        .bus_ready   (core_bus_ready),
        .bus_error   (core_bus_error),
        .bus_rdata   (core_bus_rdata)
    );

    tm_core_regs core_regs (
        .clk             (core_clk),
        .rst             (core_rst),
        .bus_valid       (core_bus_valid),
        .bus_write       (core_bus_write),
        .bus_address     (core_bus_address),
        .bus_wdata       (core_bus_wdata),
        .bus_ready       (core_bus_ready),
        .bus_error       (core_bus_error),
        .bus_rdata       (core_bus_rdata),
        .geom_we         (geom_we),
        .geom_addr       (geom_addr),
        .geom_wdata      (geom_wdata),
        .coef_we         (coef_we),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .window_we       (window_we),
        .merge_we        (merge_we),
        .config_wdata    (config_wdata),
        .lane_enable     (lane_enable),
        .table_written   (table_written),
        .event_done      (ob_meta_we),
        .event_flags     (ob_meta_data[110:104]),
        .event_drop      (ob_meta_drop)
    );

    wire        left_bus_valid, left_bus_write, left_bus_ready;
    wire [19:0] left_bus_address;
    wire [31:0] left_bus_wdata, left_bus_rdata;
    wire [1:0]  left_bus_error;

    tm_bridge_dst left_bridge (
        .clk         (left_clk),
        .rst         (left_rst),
        .request     (left_request),
        .request_bus (left_request_bus),
        .ack         (left_ack),
        .ack_bus     (left_ack_bus),
        .heartbeat   (left_heartbeat),
        .bus_valid   (left_bus_valid),
        .bus_write   (left_bus_write),
        .bus_address (left_bus_address),
        .bus_wdata   (left_bus_wdata),
        .bus_ready   (left_bus_ready),
        .bus_error   (left_bus_error),
        .bus_rdata   (left_bus_rdata)
    );

    tm_regs_left left_regs (
        .clk         (left_clk),
        .rst         (left_rst),
        .bus_valid   (left_bus_valid),
        .bus_write   (left_bus_write),
        .bus_address (left_bus_address),
        .bus_wdata   (left_bus_wdata),
        .bus_ready   (left_bus_ready),
        .bus_error   (left_bus_error),
        .bus_rdata   (left_bus_rdata),
        .lane_status (lane_status[0 +: 15 * 64])
    );

    wire        right_bus_valid, right_bus_write, right_bus_ready;
    wire [19:0] right_bus_address;
    wire [31:0] right_bus_wdata, right_bus_rdata;
    wire [1:0]  right_bus_error;

    tm_bridge_dst right_bridge (
        .clk         (right_clk),
        .rst         (right_rst),
        .request     (right_request),
        .request_bus (right_request_bus),
        .ack         (right_ack),
        .ack_bus     (right_ack_bus),
        .heartbeat   (right_heartbeat),
        .bus_valid   (right_bus_valid),
        .bus_write   (right_bus_write),
        .bus_address (right_bus_address),
        .bus_wdata   (right_bus_wdata),
        .bus_ready   (right_bus_ready),
        .bus_error   (right_bus_error),
        .bus_rdata   (right_bus_rdata)
    );

    tm_regs_right #(.DEFAULT_SIDE_OFFSET(SIDE_OFFSET)) right_regs (
        .clk           (right_clk),
        .rst           (right_rst),
        .bus_valid     (right_bus_valid),
        .bus_write     (right_bus_write),
        .bus_address   (right_bus_address),
        .bus_wdata     (right_bus_wdata),
        .bus_ready     (right_bus_ready),
        .bus_error     (right_bus_error),
        .bus_rdata     (right_bus_rdata),
        .lane_status   (lane_status[15 * 64 +: 15 * 64]),
        .e_valid       (e_valid),
        .e_pos         (e_pos),
        .step_count    (step_count),
        .return_count  (return_count),
        .late_count    (late_count),
        .align_timeout (align_timeout),
        .skew_window   (skew_window),
        .side_offset   (side_offset),
        .end_enable    (end_enable)
    );

    // SPY BUFFERS
    wire             spy_freeze;
    wire [33:0]      spy_frozen;
    wire [33:0]      spy_pointer_valid;
    wire [34*7-1:0]  spy_pointer;
    wire [33:0]      spy_wrapped;
    wire [33:0]      spy_partial;
    wire [5:0]       spy_read_lane;
    wire [8:0]       spy_read_word;
    wire [35:0]      spy_read_data;

    tm_spy spy_buffers (
        .clk_left      (left_clk),
        .rst_left      (left_rst),
        .clk_right     (right_clk),
        .rst_right     (right_rst),
        .clk_sys       (sys_clk),
        .in_spy_we     (in_spy_we),
        .in_spy_data   (in_spy_data),
        .out_spy_we    (out_spy_we),
        .out_spy_data  (out_spy_data),
        .freeze        (spy_freeze),
        .frozen        (spy_frozen),
        .pointer_valid (spy_pointer_valid),
        .pointer       (spy_pointer),
        .wrapped       (spy_wrapped),
        .partial       (spy_partial),
        .read_lane     (spy_read_lane),
        .read_word     (spy_read_word),
        .read_data     (spy_read_data)
    );

    // SYSTEM AND ETHERNET
    wire mdio_out;
    wire mdio_oe;

    tm_sys system_unit (
        .clk               (sys_clk),
        .rst               (sys_rst),
        .rx_rst            (rgmii_rst),
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rx_ctl      (rgmii_rx_ctl),
        .rgmii_rxd         (rgmii_rxd),
        .rgmii_txc         (rgmii_txc),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .rgmii_txd         (rgmii_txd),
        .mdc               (mdc),
        .mdio_out          (mdio_out),
        .mdio_oe           (mdio_oe),
        .mdio_in           (mdio),
        .ref_lost          (ref_lost),
        .ref_pll_locked    (ref_pll_locked),
        .left_pll_locked   (left_pll_locked),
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

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // Status that no register reads yet.
    wire unused_status = &{right_skip, left_skip, phase_tries, phase_fault, right_resync, core_resync,
                           left_resync, left_running, e_step, e_return, lane_frame_end};

endmodule
