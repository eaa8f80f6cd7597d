// Clocking testbench harness, included in the module body.

    // CLOCKS
    reg ref_clk;
    reg osc_clk;
    reg ref_on;

    initial begin
        ref_clk = 1'b0;
        osc_clk = 1'b0;
        ref_on = 1'b1;
    end

    always #12500 ref_clk = ref_on ? ~ref_clk : 1'b0;
    always #20000 osc_clk = ~osc_clk;

    // DESIGN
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

    tm_clocking #(
        .LOCK_TIMEOUT  (200000),
        .SETTLE        (16),
        .MEASURE_LIMIT (2048),
        .PHASE_TRIES   (16),
        .REF_WINDOW    (256),
        .REF_LOW       (78),
        .REF_HIGH      (86),
        .REF_GOOD      (REF_GOOD)
    ) dut (
        .ref_clk (ref_clk), .osc_clk (osc_clk),
        .request_core (1'b0), .request_left (1'b0), .request_right (1'b0),
        .request_system (1'b0), .request_rgmii (1'b0),
        .sys_clk (sys_clk), .sys_rst (sys_rst), .rgmii_rst (rgmii_rst),
        .core_clk (core_clk), .core_rst (core_rst),
        .right_eclk (right_eclk), .right_clk (right_clk), .right_rst (right_rst),
        .left_eclk (left_eclk), .left_clk (left_clk), .left_rst (left_rst), .gear_rst (gear_rst),
        .right_start (right_start), .right_strobe (right_strobe), .right_event (right_event),
        .core_strobe (core_strobe), .core_event (core_event),
        .left_strobe (left_strobe), .left_event (left_event),
        .core_event_start (1'b0), .relock (relock),
        .ref_lost (ref_lost), .ref_pll_locked (ref_pll_locked), .left_pll_locked (left_pll_locked),
        .right_skip (right_skip), .left_skip (left_skip), .phase_tries (phase_tries), .phase_fault (phase_fault)
    );

    // RIGHT TIMELINE
    wire        right_running;
    wire [5:0]  right_slot;
    wire [23:0] right_count;
    wire        right_resync;

    tm_timeline #(.PERIOD(40), .LOAD_SLOT(0), .STROBE_SLOT(21), .ORIGIN(1'b1)) right_timeline (
        .clk (right_clk), .rst (right_rst), .strobe_in (right_start), .event_in (24'd0),
        .running (right_running), .slot_count (right_slot), .event_count (right_count),
        .strobe_out (right_strobe), .resync (right_resync)
    );

    assign right_event = right_count;
