`timescale 1ps/1ps
// Self-checking top-level testbench of the track merger.
module tb_top #(
    parameter integer MAX_FRAMES = 32768,
    parameter integer MAX_HOST_FRAMES = 256,
    parameter integer MAX_HOST_BYTES = 65536
);

    localparam integer LANES = 30;
    localparam integer BIT_PS = 2500;
    localparam integer FRAME_BITS = 160;
    localparam integer FRAME_PS = BIT_PS * FRAME_BITS;
    localparam integer REF_HALF_PS = 12500;
    localparam integer LATENCY_BITS = 400;
    localparam integer REPORT_LIMIT = 40;
    localparam [31:0]  SENTINEL = 32'h7B5E_0C4D;

    // CASE FILES
    // The indices of the case words are fixed in scripts/run_tb.py.
    localparam integer W_SENTINEL       = 0;
    localparam integer W_FRAMES         = 1;
    localparam integer W_FRAME0_PS      = 2;
    localparam integer W_REF_PHASE_PS   = 3;
    localparam integer W_OSC_PERIOD_PS  = 4;
    localparam integer W_OSC_PHASE_PS   = 5;
    localparam integer W_FIRST_CHECK    = 6;
    localparam integer W_LAST_CHECK     = 7;
    localparam integer W_END_NS         = 8;
    localparam integer W_XCHECK_NS      = 9;
    localparam integer W_STEP_FLAGS     = 10;
    localparam integer W_REQUESTS       = 11;
    localparam integer W_REPLIES        = 12;
    localparam integer W_TX_DELAY_PS    = 13;
    localparam integer W_OUTAGES        = 14;
    localparam integer W_LEFT_DELAY_PS  = 15;
    localparam integer W_OUTAGE_TABLE   = 16;  // eight pairs of start and stop in ns
    localparam integer W_FORCE_TABLE    = 32;  // eight pairs of start and hold in ns
    localparam integer W_LOSS_LIMIT     = 48;  // lost frames allowed per drifting lane
    localparam integer CASE_WORDS       = 64;
    localparam integer ALTERNATES       = 3;   // per event, fixed in scripts/run_tb.py

    string      dir;
    string      case_name;
    reg [31:0]  case_words [0:CASE_WORDS];
    reg [31:0]  lane_config [0:LANES*16];
    reg [159:0] lane_frames [0:LANES*MAX_FRAMES];
    reg [159:0] expect_frames [0:8*MAX_FRAMES];
    reg [31:0]  event_meta [0:4*MAX_FRAMES];
    reg [31:0]  alt_lanes [0:ALTERNATES*MAX_FRAMES];             // lanes whose frames were dropped, 0 for none
    reg [159:0] alt_frames [0:4*ALTERNATES*MAX_FRAMES];
    reg         ready;
    reg         files_ok;
    integer     i;

    initial begin
        ready = 1'b0;
        files_ok = 1'b1;
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("TB FAIL: no +dir= argument");
            $fatal(1, "no case directory");
        end
        if (!$value$plusargs("case=%s", case_name))
            case_name = "unnamed";
        for (i = 0; i <= CASE_WORDS; i = i + 1)
            case_words[i] = 0;
        $readmemh({dir, "/case.mem"}, case_words);
        $readmemh({dir, "/lane_config.mem"}, lane_config);
        $readmemh({dir, "/lanes.mem"}, lane_frames);
        $readmemh({dir, "/expect.mem"}, expect_frames);
        $readmemh({dir, "/meta.mem"}, event_meta);
        $readmemh({dir, "/alt_lanes.mem"}, alt_lanes);
        $readmemh({dir, "/alt_frames.mem"}, alt_frames);

        // Every file ends with the sentinel at the last index, so a missing
        // or truncated file is caught in both simulators.
        if (case_words[CASE_WORDS] !== SENTINEL || case_words[W_SENTINEL] !== SENTINEL) files_ok = 1'b0;
        if (lane_config[LANES*16] !== SENTINEL) files_ok = 1'b0;
        if (lane_frames[LANES*MAX_FRAMES] !== {128'd0, SENTINEL}) files_ok = 1'b0;
        if (expect_frames[8*MAX_FRAMES] !== {128'd0, SENTINEL}) files_ok = 1'b0;
        if (event_meta[4*MAX_FRAMES] !== SENTINEL) files_ok = 1'b0;
        if (alt_lanes[ALTERNATES*MAX_FRAMES] !== SENTINEL) files_ok = 1'b0;
        if (alt_frames[4*ALTERNATES*MAX_FRAMES] !== {128'd0, SENTINEL}) files_ok = 1'b0;
        if (case_words[W_FRAMES] > MAX_FRAMES) files_ok = 1'b0;
        if (!files_ok) begin
            $display("TB FAIL %0s: case files in %0s missing, truncated or built for another size", case_name, dir);
            $fatal(1, "case files");
        end
        // Let the continuous assignments from the loaded tables settle first.
        #1 ready = 1'b1;
    end

    wire [31:0] frames = case_words[W_FRAMES];
    wire [63:0] frame0_ps = {32'd0, case_words[W_FRAME0_PS]};

    // REFERENCE CLOCK WITH OUTAGES
    reg        ref_clk;
    reg        osc_clk;
    reg [63:0] next_edge;
    reg [63:0] now_ns;
    reg        outage;
    reg        ideal_level;
    integer    window;

    // The reference comes back on its own schedule, so it keeps its phase to
    // the lanes across an outage, as a mesochronous reference does.
    initial begin
        ref_clk = 1'b0;
        ideal_level = 1'b0;
        wait (ready);
        next_edge = case_words[W_REF_PHASE_PS];
        forever begin
            #(next_edge - $time);
            now_ns = $time / 1000;
            outage = 1'b0;
            for (window = 0; window < case_words[W_OUTAGES] && window < 8; window = window + 1)
                if (now_ns >= case_words[W_OUTAGE_TABLE + 2 * window] && now_ns < case_words[W_OUTAGE_TABLE + 2 * window + 1])
                    outage = 1'b1;
            ideal_level = ~ideal_level;
            ref_clk = outage ? 1'b0 : ideal_level;
            next_edge = next_edge + REF_HALF_PS;
        end
    end

    initial begin
        osc_clk = 1'b0;
        wait (ready);
        #(case_words[W_OSC_PHASE_PS] + 1);
        forever begin
            #(case_words[W_OSC_PERIOD_PS] / 2) osc_clk = 1'b1;
            #(case_words[W_OSC_PERIOD_PS] - case_words[W_OSC_PERIOD_PS] / 2) osc_clk = 1'b0;
        end
    end

    // INPUT LANES
    wire [29:0]        lane_in;
    wire [30*32-1:0]   frame_index;
    wire [30*160-1:0]  frame_data;
    wire [29:0]        end_toggle;
    wire [30*32-1:0]   end_frame;
    wire [30*64-1:0]   end_ps;

    genvar lane_number;
    generate
        for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin : lane
            wire [511:0] config_words;
            genvar field;
            for (field = 0; field < 16; field = field + 1) begin : field_map
                assign config_words[32*field +: 32] = lane_config[16*lane_number + field];
            end
            assign frame_data[160*lane_number +: 160] =
                lane_frames[LANES * frame_index[32*lane_number +: 32] + lane_number];

            tb_lane_driver #(.LANE(lane_number)) driver (
                .ready(ready),
                .frames(frames),
                .frame0_ps(frame0_ps),
                .config_words(config_words),
                .frame_data(frame_data[160*lane_number +: 160]),
                .frame_index(frame_index[32*lane_number +: 32]),
                .lane(lane_in[lane_number]),
                .end_toggle(end_toggle[lane_number]),
                .end_frame(end_frame[32*lane_number +: 32]),
                .end_ps(end_ps[64*lane_number +: 64])
            );
        end
    endgenerate

    // Frame ends per event and lane, zero where the lane sent no whole frame.
    reg [63:0] end_time [0:LANES*MAX_FRAMES-1];
    reg [29:0] seen_toggle;
    integer    l;

    initial begin
        for (l = 0; l < LANES * MAX_FRAMES; l = l + 1)
            end_time[l] = 0;
        seen_toggle = 0;
    end

    always @(end_toggle) begin
        for (l = 0; l < LANES; l = l + 1)
            if (end_toggle[l] != seen_toggle[l]) begin
                seen_toggle[l] = end_toggle[l];
                if (end_frame[32*l +: 32] < MAX_FRAMES)
                    end_time[LANES * end_frame[32*l +: 32] + l] = end_ps[64*l +: 64];
            end
    end

    // DESIGN
    wire [3:0] out_data;
    wire       out_clk;
    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       mdc;
    tri1       mdio;

`ifdef TB_LOOPBACK
    tb_loopback #(.MAX_FRAMES(MAX_FRAMES)) dut (
`else
    tm_top dut (
`endif
        .lane_in(lane_in),
        .ref_clk(ref_clk),
        .osc_clk(osc_clk),
        .out_data(out_data),
        .out_clk(out_clk),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .mdc(mdc),
        .mdio(mdio)
    );

    // CASE FORCES AND PARAMETERS
    // Domain resets that no port can cause are forced on the design's own
    // reset nets, at the times of the force table.
`ifdef TB_CASE_INCLUDE
    `include "tb_case.vh"
`endif

    // LEFT PLL INPUT DELAY
    // The PLL model takes the route delay of the reference copy to the left
    // PLL from the testbench, since the routed figure is not known in
    // simulation. The model clears it at time zero, so it is set after that.
`ifndef TB_LOOPBACK
    initial begin
        wait (ready);
        #1 dut.clocks.left_pll.input_delay_ps = case_words[W_LEFT_DELAY_PS];
    end
`endif

    // DIVIDER PHASES
    // The divider models draw their start phase at every release of their
    // reset. The draws in use when the sequencer releases the right lane
    // domain are the phases that the lock was accepted with.
`ifdef TB_RTL_HIERARCHY
    reg right_phase;
    reg left_phase;
    integer divider_restarts;

    initial divider_restarts = 0;

    always @(negedge dut.clocks.divider_reset) begin
        right_phase = dut.clocks.right_divider.late_start;
        left_phase = dut.clocks.left_divider.late_start;
        divider_restarts = divider_restarts + 1;
    end

    always @(negedge dut.clocks.right_reset_request)
        if (ready)
            $display("PHASE right lane release at %0t ps: divider phases right %0d left %0d, %0d tries, %0d restarts so far",
                     $time, right_phase, left_phase, dut.clocks.phase_tries, divider_restarts);
`endif

    // ETHERNET PHY AND HOST
    wire [31:0] replies_seen;
    wire [31:0] reply_errors;

    tb_rgmii_phy #(.MAX_FRAMES(MAX_HOST_FRAMES), .MAX_BYTES(MAX_HOST_BYTES)) phy (
        .ready(ready),
        .request_count(case_words[W_REQUESTS]),
        .reply_count(case_words[W_REPLIES]),
        .tx_sample_delay_ps(case_words[W_TX_DELAY_PS]),
        .rxc(rgmii_rxc),
        .rx_ctl(rgmii_rx_ctl),
        .rxd(rgmii_rxd),
        .txc(rgmii_txc),
        .tx_ctl(rgmii_tx_ctl),
        .txd(rgmii_txd),
        .replies_seen(replies_seen),
        .reply_errors(reply_errors)
    );

    // OUTPUT DECODER
    wire         frame_toggle;
    wire [63:0]  frame_start_ps;
    wire [639:0] frame_bits;
    wire [3:0]   frame_valid;
    wire [31:0]  lock_count;

    tb_out_decoder decoder (
        .out_data(out_data),
        .out_clk(out_clk),
        .frame_toggle(frame_toggle),
        .frame_start_ps(frame_start_ps),
        .frame_bits(frame_bits),
        .frame_valid(frame_valid),
        .lock_count(lock_count)
    );

    // SUMMARY SPACING
    // The monitor reads nets of the RTL hierarchy, so the loopback and the
    // flat netlist are built without it.
`ifdef TB_SUMMARY_SPACING
    wire spacing_ok;

    tb_summary_spacing spacing (
        .ok(spacing_ok)
    );
`else
    wire spacing_ok = 1'b1;
`endif

    // CROSSING RULES
    // SIDE_OFFSET reaches the left lanes without a synchronizer, and gear_rst
    // reaches the I/O resets with no capture register, so each is accepted
    // only by its rule, which is asserted here in every RTL case.
`ifdef TB_RTL_HIERARCHY
    wire [31:0] side_offset_violations, gear_right_violations, gear_left_violations;

    tb_held_rule #(.WIDTH(8), .NAME("SIDE_OFFSET")) side_offset_rule (
        .value(dut.side_offset), .held(dut.left_rst), .violations(side_offset_violations));
    tb_stopped_clock_rule #(.NAME("gear_rst")) gear_rule_right (
        .clock(dut.right_eclk), .value(dut.gear_rst), .violations(gear_right_violations));
    tb_stopped_clock_rule #(.NAME("gear_rst")) gear_rule_left (
        .clock(dut.left_eclk), .value(dut.gear_rst), .violations(gear_left_violations));

    wire crossing_rules_ok = side_offset_violations == 0 && gear_right_violations == 0
                             && gear_left_violations == 0;
`else
    wire crossing_rules_ok = 1'b1;
`endif

    // RELOCK FLAGS
    // Which event after a restart carries the relock flag is not fixed, so
    // the runner only counts the summaries that carry it.
`ifdef TB_RTL_HIERARCHY
    integer relock_summaries;
    initial relock_summaries = 0;

    always @(posedge dut.core_clk)
        if (dut.ob_meta_we && dut.ob_meta_data[105])
            relock_summaries = relock_summaries + 1;
`endif

    // UNKNOWN OUTPUTS
    integer unknown_outputs;
    reg     xcheck_started;
    initial unknown_outputs = 0;

    // The outputs are also sampled once when the check starts, because an
    // output that is already unknown then and never changes gives no event.
    initial begin
        xcheck_started = 1'b0;
        wait (ready);
        #(case_words[W_XCHECK_NS] * 64'd1000 - $time);
        xcheck_started = 1'b1;
    end

    always @(out_data or out_clk or rgmii_txc or rgmii_tx_ctl or rgmii_txd or mdc or mdio or xcheck_started)
        if (ready && $time >= case_words[W_XCHECK_NS] * 64'd1000
                && ^{out_data, out_clk, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio} === 1'bx) begin
            if (unknown_outputs < REPORT_LIMIT)
                $display("UNKNOWN output at %0t ps: out_data %b out_clk %b txc %b tx_ctl %b txd %b mdc %b mdio %b",
                         $time, out_data, out_clk, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio);
            unknown_outputs = unknown_outputs + 1;
        end

    // PLANTED UNKNOWN
    // +x_stream_ns=T forces lane 0's output stream nibble to 4'b000x for 1 us
    // from T ns, ahead of the gearbox shift and the ODDRX2F, so a four-state
    // run can show that its check fails on an unknown of the design. Only
    // Icarus builds get it, because Verilator has no unknown to force.
`ifdef TB_RTL_HIERARCHY
`ifdef __ICARUS__
    integer x_stream_ns;

    initial
        if ($value$plusargs("x_stream_ns=%d", x_stream_ns)) begin
            wait (ready);
            #(x_stream_ns * 64'd1000 - $time);
            force dut.output_path.lane[0].group_bits = 4'b000x;
            #(64'd1000000);
            release dut.output_path.lane[0].group_bits;
        end
`endif
`endif

    // EVENT CHECK
    // Meta words per event: flags (bit 0 content, bit 1 latency, bit 2 step
    // allowed, bit 3 optional, bit 4 undefined, bit 5 frame may be lost, bit 6
    // printed for run_tb.py to judge), lanes that count for E, lanes that count
    // after the step, and the latency in bits, which differs from 400 only
    // while E waits to return.
    reg [MAX_FRAMES-1:0] event_seen;
    integer      mismatches;
    integer      mismatch_events;
    integer      latency_misses;
    integer      decode_errors;
    integer      events_compared;
    integer      latencies_checked;
    integer      step_flags;
    integer      stray_frames;
    integer      starts;
    reg          stepped;
    reg          started;
    integer      last_event;
    integer      skipped;
    reg signed [63:0] latency_min;
    reg signed [63:0] latency_max;

    initial begin
        event_seen = 0;
        mismatches = 0;
        mismatch_events = 0;
        latency_misses = 0;
        decode_errors = 0;
        events_compared = 0;
        latencies_checked = 0;
        step_flags = 0;
        stray_frames = 0;
        starts = 0;
        stepped = 1'b0;
        started = 1'b0;
        last_event = 0;
        latency_min = 64'sh7FFF_FFFF_FFFF;
        latency_max = -64'sh7FFF_FFFF_FFFF;
    end

    task report_field;
        input integer event_number;
        input integer q;
        input [8*12-1:0] part;
        input [8*8-1:0]  field;
        input [31:0] got;
        input [31:0] want;
        begin
            if (mismatches < REPORT_LIMIT)
                $display("MISMATCH event %0d lane %0d %0s %0s: got 0x%0h expected 0x%0h",
                         event_number, q, part, field, got, want);
            mismatches = mismatches + 1;
        end
    endtask

    task compare_word;
        input integer event_number;
        input integer q;
        input integer word;
        input [31:0] got;
        input [31:0] want;
        input [31:0] mask;
        reg [8*12-1:0] part;
        begin
            case (word)
                0: part = "track 0";
                1: part = "track 1";
                2: part = "track 2";
                default: part = "track 3";
            endcase
            if (((got ^ want) & mask & 32'hFF00_0000) != 0) report_field(event_number, q, part, "qpt", got[31:24], want[31:24]);
            if (((got ^ want) & mask & 32'h00FE_0000) != 0) report_field(event_number, q, part, "position", got[23:17], want[23:17]);
            if (((got ^ want) & mask & 32'h0001_E000) != 0) report_field(event_number, q, part, "angle", got[16:13], want[16:13]);
            if (((got ^ want) & mask & 32'h0000_1C00) != 0) report_field(event_number, q, part, "stack", got[12:10], want[12:10]);
            if (((got ^ want) & mask & 32'h0000_03C0) != 0) report_field(event_number, q, part, "row", got[9:6], want[9:6]);
            if (((got ^ want) & mask & 32'h0000_0030) != 0) report_field(event_number, q, part, "layers", got[5:4], want[5:4]);
            if (((got ^ want) & mask & 32'h0000_000F) != 0) report_field(event_number, q, part, "spare", got[3:0], want[3:0]);
        end
    endtask

    task compare_frame;
        input integer event_number;
        integer q;
        integer word;
        integer previous;
        reg [159:0] got;
        reg [159:0] want;
        reg [159:0] mask;
        begin
            previous = mismatches;
            for (q = 0; q < 4; q = q + 1) begin
                got = frame_bits[160*q +: 160];
                want = expect_frames[8 * event_number + q];
                mask = expect_frames[8 * event_number + 4 + q];
                if (((got[159:144] ^ want[159:144]) & mask[159:144] & 16'hFC00) != 0) report_field(event_number, q, "header", "sync", got[159:154], want[159:154]);
                if (((got[159:144] ^ want[159:144]) & mask[159:144] & 16'h0380) != 0) report_field(event_number, q, "header", "count", got[153:151], want[153:151]);
                if (((got[159:144] ^ want[159:144]) & mask[159:144] & 16'h007C) != 0) report_field(event_number, q, "header", "tag", got[150:146], want[150:146]);
                if (((got[159:144] ^ want[159:144]) & mask[159:144] & 16'h0002) != 0) report_field(event_number, q, "header", "flag 1", got[145], want[145]);
                if (((got[159:144] ^ want[159:144]) & mask[159:144] & 16'h0001) != 0) report_field(event_number, q, "header", "flag 0", got[144], want[144]);
                for (word = 0; word < 4; word = word + 1)
                    compare_word(event_number, q, word, got[143 - 32*word -: 32], want[143 - 32*word -: 32], mask[143 - 32*word -: 32]);
                if (((got[15:0] ^ want[15:0]) & mask[15:0]) != 0) report_field(event_number, q, "trailer", "CRC", got[15:0], want[15:0]);
            end
            if (mismatches != previous)
                mismatch_events = mismatch_events + 1;
        end
    endtask

    // LANE LOSS
    // A frame of a drifting lane that a probe or a delay step costs is
    // dropped and flagged, so an event that differs from the plain
    // expectation is compared with the same event with that lane dropped.
    integer lost_frames [0:LANES-1];
    integer lost_events;
    integer lost_lane;
    integer found;
    reg [29:0] dropped_lanes;

    initial begin
        for (lost_lane = 0; lost_lane < LANES; lost_lane = lost_lane + 1)
            lost_frames[lost_lane] = 0;
        lost_events = 0;
    end

    // The match is 0 for the plain expectation, 1 + the alternative, or -1 for none.
    task match_event;
        input  integer event_number;
        output integer match;
        integer     j;
        integer     q;
        reg [639:0] want;
        reg [639:0] mask;
        begin
            for (q = 0; q < 4; q = q + 1) begin
                want[160*q +: 160] = expect_frames[8 * event_number + q];
                mask[160*q +: 160] = expect_frames[8 * event_number + 4 + q];
            end
            match = ((frame_bits ^ want) & mask) == 0 ? 0 : -1;
            for (j = 0; j < ALTERNATES && match < 0; j = j + 1)
                if (alt_lanes[ALTERNATES * event_number + j] != 0) begin
                    for (q = 0; q < 4; q = q + 1)
                        want[160*q +: 160] = alt_frames[4 * (ALTERNATES * event_number + j) + q];
                    if (((frame_bits ^ want) & mask) == 0)
                        match = j + 1;
                end
        end
    endtask

    function signed [63:0] input_end;
        input integer event_number;
        input [29:0] counted;
        integer lane_index;
        reg [63:0] t;
        begin
            input_end = -1;
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
                if (counted[lane_index]) begin
                    t = end_time[LANES * event_number + lane_index];
                    if (t == 0)
                        input_end = -2;
                    else if (input_end != -2 && $signed(t) > input_end)
                        input_end = $signed(t);
                end
        end
    endfunction

    integer           event_number;
    integer           expected_bits;
    reg [4:0]         tag_shift;
    reg [31:0]        flags;
    reg [29:0]        counted;
    reg signed [63:0] e_time;
    reg signed [63:0] latency;
    reg signed [63:0] offset;
    reg signed [63:0] estimate;

    always @(posedge frame_toggle or negedge frame_toggle) begin
        // The event is the one whose nominal output start lies nearest.
        estimate = $signed(frame_start_ps) - $signed(frame0_ps) - LATENCY_BITS * BIT_PS - FRAME_PS;
        event_number = estimate < -FRAME_PS / 2 ? -1 : (estimate + FRAME_PS / 2) / FRAME_PS;

        if (event_number < 0 || event_number >= MAX_FRAMES || event_number < case_words[W_FIRST_CHECK]
                || event_number >= case_words[W_LAST_CHECK]) begin
            stray_frames = stray_frames + 1;
        end else begin
            flags = event_meta[4 * event_number];
            if (flags[6])
                $display("WATCH event %0d start %0d valid %h frames %h", event_number, frame_start_ps, frame_valid,
                         frame_bits);

            // The output starts, after power-up or a relock, at the first good frame
            // without the late flag in an optional event, and is checked from there.
            // The design may send nothing while the reference is lost, so any
            // undefined event since the last frame also ends the checked stretch.
            for (skipped = last_event + 1; skipped < event_number; skipped = skipped + 1)
                if (skipped >= 0 && event_meta[4 * skipped][4])
                    started = 1'b0;
            last_event = event_number;
            if (flags[4]) begin
                started = 1'b0;
            end else if (!started && (!flags[3] || (frame_valid == 4'hF && !frame_bits[2*160 + 144]))) begin
                started = 1'b1;
                starts = starts + 1;
                $display("START output checked from event %0d at %0t ps", event_number, frame_start_ps);
            end
            if (!started)
                flags = 0;

            if (frame_bits[160 + 145] && flags[2]) begin
                step_flags = step_flags + 1;
                stepped = 1'b1;
            end
            counted = stepped ? event_meta[4 * event_number + 2] : event_meta[4 * event_number + 1];

            if (flags[0] || flags[1]) begin
                if (event_seen[event_number])
                    $display("DUPLICATE output frame for event %0d at %0t ps", event_number, frame_start_ps);
                event_seen[event_number] = 1'b1;
                if (frame_valid != 4'hF) begin
                    $display("DECODE event %0d: lanes with a bad sync, count or CRC %b", event_number, ~frame_valid);
                    decode_errors = decode_errors + 1;
                end
            end

            if (flags[1]) begin
                e_time = input_end(event_number, counted);
                if (e_time < 0) begin
                    $display("LATENCY event %0d: no frame end recorded for a counted lane", event_number);
                    latency_misses = latency_misses + 1;
                end else begin
                    latency = $signed(frame_start_ps) - e_time;
                    expected_bits = event_meta[4 * event_number + 3];
                    offset = latency - expected_bits * BIT_PS;
                    latencies_checked = latencies_checked + 1;
                    if (offset < latency_min) latency_min = offset;
                    if (offset > latency_max) latency_max = offset;
                    // The design takes a frame end to the next bit boundary of its
                    // own grid, so the first output bit starts less than one bit
                    // period after the exact E + 400 bits, and never before it.
                    if (offset < 0 || offset >= BIT_PS) begin
                        if (latency_misses < REPORT_LIMIT)
                            $display("LATENCY event %0d: output starts %0d ps after E, %0d bits, expected %0d",
                                     event_number, latency, latency / BIT_PS, expected_bits);
                        latency_misses = latency_misses + 1;
                    end
                end
            end

            // A frame of a neighbouring event points at a latency off by whole frames.
            tag_shift = (frame_bits[150:146] - expect_frames[8 * event_number][150:146]) & 5'h1F;
            if ((flags[0] || flags[1]) && frame_valid[0] && tag_shift != 0) begin
                if (latency_misses < REPORT_LIMIT)
                    $display("LATENCY event %0d: the frame carries the tag of event %0d", event_number,
                             tag_shift < 16 ? event_number + tag_shift : event_number + tag_shift - 32);
                latency_misses = latency_misses + 1;
            end

            if (flags[0]) begin
                events_compared = events_compared + 1;
                match_event(event_number, found);
                if (found < 0) begin
                    compare_frame(event_number);
                end else if (found > 0) begin
                    dropped_lanes = alt_lanes[ALTERNATES * event_number + found - 1];
                    lost_events = lost_events + 1;
                    for (lost_lane = 0; lost_lane < LANES; lost_lane = lost_lane + 1)
                        if (dropped_lanes[lost_lane]) begin
                            lost_frames[lost_lane] = lost_frames[lost_lane] + 1;
                            if (lost_events <= 100)
                                $display("LOST event %0d lane %0d: dropped and flagged", event_number, lost_lane);
                        end
                end
            end
        end
    end

    // VERDICT
    integer missing;
    integer n;
    integer lost_total;
    integer over_limit;
    reg     pass;

    initial begin
        wait (ready);
        #(case_words[W_END_NS] * 64'd1000 - $time);

        missing = 0;
        for (n = case_words[W_FIRST_CHECK]; n < case_words[W_LAST_CHECK] && n < MAX_FRAMES; n = n + 1)
            if ((event_meta[4 * n] & 3) != 0 && (event_meta[4 * n] & 40) == 0 && !event_seen[n]) begin
                if (missing < REPORT_LIMIT)
                    $display("MISSING output frame for event %0d", n);
                missing = missing + 1;
            end

        lost_total = 0;
        over_limit = 0;
        for (lost_lane = 0; lost_lane < LANES; lost_lane = lost_lane + 1)
            if (lost_frames[lost_lane] > 0) begin
                $display("LOST lane %0d: %0d frames, at most %0d allowed", lost_lane, lost_frames[lost_lane],
                         case_words[W_LOSS_LIMIT]);
                lost_total = lost_total + lost_frames[lost_lane];
                if (lost_frames[lost_lane] > case_words[W_LOSS_LIMIT])
                    over_limit = over_limit + 1;
            end

        pass = mismatches == 0 && over_limit == 0 && latency_misses == 0 && decode_errors == 0 && missing == 0
            && unknown_outputs == 0 && spacing_ok && crossing_rules_ok && reply_errors == 0 && replies_seen == case_words[W_REPLIES]
            && (case_words[W_STEP_FLAGS] == 32'hFFFF_FFFF || step_flags == case_words[W_STEP_FLAGS])
            && (events_compared + latencies_checked > 0 || case_words[W_LAST_CHECK] <= case_words[W_FIRST_CHECK]);

        if (case_words[W_STEP_FLAGS] != 32'hFFFF_FFFF && step_flags != case_words[W_STEP_FLAGS])
            $display("STEP flags seen %0d, expected %0d", step_flags, case_words[W_STEP_FLAGS]);
        if (replies_seen != case_words[W_REPLIES])
            $display("RGMII replies seen %0d, expected %0d", replies_seen, case_words[W_REPLIES]);
`ifdef TB_SUMMARY_SPACING
        spacing.report;
`endif
`ifdef TB_RTL_HIERARCHY
        $display("RELOCK FLAGS %0d summaries", relock_summaries);
`endif
        if (latencies_checked > 0)
            $display("LATENCY offset from the expected start: %0d to %0d ps over %0d events",
                     latency_min, latency_max, latencies_checked);

        $display("TB %0s %0s: %0d events compared from %0d starts, %0d mismatched fields in %0d events, %0d latency misses, %0d missing, %0d decode errors, %0d unknown outputs, %0d of %0d replies with %0d errors, %0d output locks, %0d lane frames lost",
                 pass ? "PASS" : "FAIL", case_name, events_compared, starts, mismatches, mismatch_events, latency_misses,
                 missing, decode_errors, unknown_outputs, replies_seen, case_words[W_REPLIES], reply_errors, lock_count, lost_total);
        if (!pass)
            $fatal(1, "case %0s failed", case_name);
        $finish;
    end

endmodule
