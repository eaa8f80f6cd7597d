// PLLs, edge clocks, dividers, start-up sequence, phase check and domain resets.
module tm_clocking #(
    parameter integer LOCK_TIMEOUT  = 2000000,   // system cycles, 16 ms
    parameter integer SETTLE        = 64,        // system cycles between steps
    parameter integer RESTART_SETTLE = 16,       // system cycles between the steps of a divider restart
    parameter integer MEASURE_LIMIT = 8192,      // system cycles for one phase measurement
    parameter integer PHASE_TRIES   = 16,
    parameter [5:0]   LEFT_ACCEPT   = 6'b011100, // accepted (left skip - right skip) mod 6
    parameter integer REF_WINDOW    = 1024,
    parameter integer REF_LOW       = 320,
    parameter integer REF_HIGH      = 336,
    parameter integer REF_GOOD      = 4,
    parameter integer ALIGN_READS   = 15,        // detector reads per phase step, odd
    parameter integer ALIGN_WAIT    = 16,        // system cycles from a step to the first read
    parameter integer ALIGN_FIND    = 30,        // steps allowed to reach a band
    parameter integer ALIGN_BAND    = 12,        // steps allowed inside a band
    parameter [0:0]   ALIGN_PHASEDIR = 1'b0      // PHASEDIR of the search steps, either works
) (
    input  wire        ref_clk,
    input  wire        osc_clk,

    // reset requests, system clock levels
    input  wire        request_core,
    input  wire        request_left,
    input  wire        request_right,
    input  wire        request_system,
    input  wire        request_rgmii,

    // clocks and domain resets
    output wire        sys_clk,
    output wire        sys_rst,
    output wire        rgmii_rst,
    output wire        core_clk,
    output wire        core_rst,
    output wire        right_eclk,
    output wire        right_clk,
    output wire        right_rst,
    output wire        left_eclk,
    output wire        left_clk,
    output wire        left_rst,
    output wire        gear_rst,         // IDDRX2F and ODDRX2F, released with the edge clocks stopped

    // timeline start and strobes
    output wire        right_start,      // right lane clock
    input  wire        right_strobe,     // right lane clock
    input  wire [23:0] right_event,      // right lane clock, stable around the strobe
    output reg         core_strobe,
    output reg  [23:0] core_event,
    output reg         left_strobe,
    output reg  [23:0] left_event,

    // reference relock flag for the next event
    input  wire        core_event_start,
    output reg         relock,

    // status, system clock
    output wire        ref_lost,
    output wire        ref_pll_locked,
    output wire        left_pll_locked,
    output reg  [2:0]  right_skip,
    output reg  [2:0]  left_skip,
    output reg  [4:0]  phase_tries,
    output reg         phase_fault
);

    // SYSTEM PLL
    wire sys_feedback;
    wire sys_lock;
    wire [4:0] unused_system_pll;

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .FEEDBK_PATH  ("INT_OP")
    ) system_pll (
        .CLKI (osc_clk), .CLKFB (sys_feedback), .CLKINTFB (sys_feedback),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
        .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (sys_clk), .CLKOS (unused_system_pll[0]), .CLKOS2 (unused_system_pll[1]),
        .CLKOS3 (unused_system_pll[2]), .LOCK (sys_lock), .INTLOCK (unused_system_pll[3]),
        .REFCLK (unused_system_pll[4])
    );

    /* verilator lint_off SYNCASYNCNET */
    wire power_rst;  // also the asynchronous RGMII receive reset
    /* verilator lint_on SYNCASYNCNET */

    tm_reset_sync power_reset (.clk(sys_clk), .async_reset(~sys_lock), .reset(power_rst));
    tm_reset_sync system_reset (.clk(sys_clk), .async_reset(~sys_lock | request_system), .reset(sys_rst));

    assign rgmii_rst = power_rst | request_rgmii;

    // REFERENCE PLL, RIGHT EDGE CLOCK AND CORE CLOCK
    reg  ref_pll_reset;
    reg  left_pll_reset;
    reg  eclk_stop;
    reg  divider_reset;
    wire ref_feedback;
    wire ref_lock;
    wire right_eclk_pll;
    wire core_clk_pll;
    wire ref_copy_pll;
    wire [2:0] unused_reference_pll;

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (3),
        .CLKOP_CPHASE  (2),
        .CLKOS_DIV     (5),
        .CLKOS_CPHASE  (4),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS3_DIV    (15),
        .CLKOS3_CPHASE (14),
        .CLKOS3_ENABLE ("ENABLED"),
        .FEEDBK_PATH   ("INT_OP")
    ) reference_pll (
        .CLKI (ref_clk), .CLKFB (ref_feedback), .CLKINTFB (ref_feedback),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
        .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (ref_pll_reset),
        .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b1),
        .CLKOP (right_eclk_pll), .CLKOS (core_clk_pll), .CLKOS2 (unused_reference_pll[0]),
        .CLKOS3 (ref_copy_pll), .LOCK (ref_lock), .INTLOCK (unused_reference_pll[1]),
        .REFCLK (unused_reference_pll[2])
    );

    // One ECLKSYNCB drives the edge clocks of both banks of a side.
    ECLKSYNCB right_eclk_sync (.ECLKI(right_eclk_pll), .STOP(eclk_stop), .ECLKO(right_eclk));
    CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(right_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(right_clk));

    // The gate enable changes on the falling edge of an ungated copy of the
    // core clock, and the gate never cuts a pulse short. The copy has its own
    // DCCA, always enabled, to keep the enable registers on the primary
    // network. Clocked from the PLL output directly they were reached over
    // fabric routing and failed hold.
    wire core_clk_free;
    reg  core_enable_request;
    wire core_enable_sync;
    reg  core_enable;

    DCCA core_free (.CLKI(core_clk_pll), .CE(1'b1), .CLKO(core_clk_free));

    tm_sync sync_core_enable (.clk(core_clk_free), .in(core_enable_request), .out(core_enable_sync));

    initial core_enable = 1'b0;

    always @(negedge core_clk_free)
        core_enable <= core_enable_sync;

    DCCA core_gate (.CLKI(core_clk_pll), .CE(core_enable), .CLKO(core_clk));

    // LEFT PLL AND LEFT EDGE CLOCK
    // The reference copy reaches the LLC PLL over the primary clock network.
    // The edge clock comes from CLKOS, which the alignment steps, while CLKOP
    // stays the loop feedback and does not move.
    wire ref_copy;
    wire left_feedback;
    wire left_lock;
    wire left_eclk_pll;
    wire [4:0] unused_left_pll;
    reg  phase_step;
    reg  phase_direction;

    DCCA ref_copy_buffer (.CLKI(ref_copy_pll), .CE(1'b1), .CLKO(ref_copy));

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2", BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (3),
        .CLKOP_CPHASE  (2),
        .CLKOS_DIV     (3),
        .CLKOS_CPHASE  (2),
        .CLKOS_ENABLE  ("ENABLED"),
        .FEEDBK_PATH   ("INT_OP"),
        .DPHASE_SOURCE ("ENABLED")
    ) left_pll (
        .CLKI (ref_copy), .CLKFB (left_feedback), .CLKINTFB (left_feedback),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (phase_direction ^ ALIGN_PHASEDIR), .PHASESTEP (phase_step),
        .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (left_pll_reset),
        .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (unused_left_pll[0]), .CLKOS (left_eclk_pll), .CLKOS2 (unused_left_pll[1]),
        .CLKOS3 (unused_left_pll[2]), .LOCK (left_lock), .INTLOCK (unused_left_pll[3]),
        .REFCLK (unused_left_pll[4])
    );

    ECLKSYNCB left_eclk_sync (.ECLKI(left_eclk_pll), .STOP(eclk_stop), .ECLKO(left_eclk));
    CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(left_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(left_clk));

    assign gear_rst = divider_reset;

    // DOMAIN RESETS
    reg core_reset_request;
    reg left_reset_request;
    reg right_reset_request;

    tm_reset_sync core_reset (.clk(core_clk), .async_reset(core_reset_request), .reset(core_rst));
    tm_reset_sync left_reset (.clk(left_clk), .async_reset(left_reset_request), .reset(left_rst));
    tm_reset_sync right_reset (.clk(right_clk), .async_reset(right_reset_request), .reset(right_rst));

    // REFERENCE MONITOR
    wire ref_back;
    wire ref_good;
    wire monitor_restart;

    tm_ref_monitor #(
        .WINDOW       (REF_WINDOW),
        .EDGES_LOW    (REF_LOW),
        .EDGES_HIGH   (REF_HIGH),
        .GOOD_WINDOWS (REF_GOOD)
    ) monitor (
        .ref_in   (ref_clk),
        .clk      (sys_clk),
        .rst      (power_rst),
        .restart  (monitor_restart),
        .ref_back (ref_back),
        .ref_good (ref_good),
        .ref_lost (ref_lost)
    );

    tm_sync #(.WIDTH(2)) sync_locks (.clk(sys_clk), .in({left_lock, ref_lock}), .out({left_pll_locked, ref_pll_locked}));

    // The sequencer takes its own copies of the lock flags, because the
    // synchronizer outputs are also read by the system unit across the device.
    // The PLLs lock while the monitor counts its last good windows, so the
    // left copy waits for ref_good as well.
    reg ref_locked_copy;
    reg left_ready;

    always @(posedge sys_clk) begin
        ref_locked_copy <= ref_pll_locked;
        left_ready      <= left_pll_locked && ref_good;
    end

    // PHASE CHECK
    // Both lane clocks sample one free-running Johnson counter of the core
    // clock, so their skip positions are compared on a common scale.
    reg  [2:0] johnson;
    reg        measure;
    wire       measure_right;
    wire       measure_left;
    wire       right_anchor;
    wire       left_anchor;
    wire [2:0] right_skip_lane;
    wire [2:0] left_skip_lane;
    wire       right_valid_lane;
    wire       left_valid_lane;
    wire       right_unstable_lane;
    wire       left_unstable_lane;

    initial johnson = 3'b000;

    always @(posedge core_clk)
        if (johnson == 3'b010 || johnson == 3'b101)
            johnson <= 3'b000;
        else
            johnson <= {johnson[1:0], ~johnson[2]};

    tm_sync sync_measure_right (.clk(right_clk), .in(measure), .out(measure_right));
    tm_sync sync_measure_left (.clk(left_clk), .in(measure), .out(measure_left));

    tm_phase_detect right_phase (
        .clk      (right_clk),
        .johnson  (johnson),
        .measure  (measure_right),
        .anchor   (right_anchor),
        .skip     (right_skip_lane),
        .valid    (right_valid_lane),
        .unstable (right_unstable_lane)
    );

    tm_phase_detect left_phase (
        .clk      (left_clk),
        .johnson  (johnson),
        .measure  (measure_left),
        .anchor   (left_anchor),
        .skip     (left_skip_lane),
        .valid    (left_valid_lane),
        .unstable (left_unstable_lane)
    );

    wire right_valid;
    wire left_valid;
    wire right_unstable;
    wire left_unstable;

    tm_sync #(.WIDTH(4)) sync_phase (
        .clk (sys_clk),
        .in  ({left_unstable_lane, right_unstable_lane, left_valid_lane, right_valid_lane}),
        .out ({left_unstable, right_unstable, left_valid, right_valid})
    );

    // The skip values are stable from before valid rises until measure falls.
    (* tm_cdc = "bus:8.0", keep *) reg [2:0] right_skip_held;
    (* tm_cdc = "bus:8.0", keep *) reg [2:0] left_skip_held;

    always @(posedge sys_clk) begin
        right_skip_held <= right_skip_lane;
        left_skip_held <= left_skip_lane;
    end

    wire [2:0] skip_difference = (left_skip_held >= right_skip_held) ? left_skip_held - right_skip_held
                                                                     : left_skip_held + 3'd6 - right_skip_held;

    // GRID DETECTOR
    wire right_first_half_lane;
    wire left_first_half_lane;
    wire right_first_half;
    wire left_first_half;

    tm_grid_detect grid (
        .right_clk        (right_clk),
        .left_clk         (left_clk),
        .right_first_half (right_first_half_lane),
        .left_first_half  (left_first_half_lane)
    );

    tm_sync #(.WIDTH(2)) sync_grid (
        .clk (sys_clk),
        .in  ({left_first_half_lane, right_first_half_lane}),
        .out ({left_first_half, right_first_half})
    );

    // START-UP AND RELOCK SEQUENCE
    localparam [3:0] S_HOLD     = 4'd0,
                     S_REF_LOCK = 4'd1,
                     S_LEFT_LOCK = 4'd2,
                     S_STOP     = 4'd3,
                     S_DIVIDE   = 4'd4,
                     S_RESTART  = 4'd5,
                     S_MEASURE  = 4'd6,
                     S_CORE     = 4'd7,
                     S_LEFT     = 4'd8,
                     S_RIGHT    = 4'd9,
                     S_RUN      = 4'd10,
                     S_GATE     = 4'd11,
                     S_CORE_HOLD = 4'd12,
                     S_UNGATE   = 4'd13,
                     S_LOSS     = 4'd14,
                     S_ALIGN    = 4'd15;

    // Stages of the alignment and parts of one phase step
    localparam [2:0] A_START = 3'd0,
                     A_LEAVE = 3'd1,
                     A_FIND  = 3'd2,
                     A_COUNT = 3'd3,
                     A_BACK  = 3'd4;
    localparam [1:0] P_SETUP = 2'd0,
                     P_PULSE = 2'd1,
                     P_WAIT  = 2'd2,
                     P_READ  = 2'd3;
    localparam integer MAJORITY = ALIGN_READS / 2;

    reg  [3:0]  state;
    reg  [23:0] timer;
    reg         start_enable;
    reg         relock_toggle;
    reg         after_loss;
    reg  [2:0]  relay_phase;
    reg  [1:0]  left_delay;
    reg         aligned;               // once per lock
    reg  [2:0]  align_stage;
    reg  [1:0]  align_part;
    reg  [4:0]  stage_steps;
    reg  [4:0]  reads;
    reg  [4:0]  right_votes;
    reg  [4:0]  left_votes;
    reg  signed [7:0] align_steps;     // net CLKOS steps of the last lock, search direction positive
    reg         align_fault;
    wire        request_core_sync;
    wire        request_left_sync;
    wire        request_right_sync;

    tm_sync #(.WIDTH(3)) sync_requests (
        .clk (sys_clk),
        .in  ({request_right, request_left, request_core}),
        .out ({request_right_sync, request_left_sync, request_core_sync})
    );

    // Configuration loads these values, so everything is held before the
    // system PLL locks and the sequencer takes over.
    initial begin
        ref_pll_reset = 1'b1;
        left_pll_reset = 1'b1;
        eclk_stop = 1'b1;
        divider_reset = 1'b1;
        core_enable_request = 1'b0;
        core_reset_request = 1'b1;
        left_reset_request = 1'b1;
        right_reset_request = 1'b1;
        measure = 1'b0;
        start_enable = 1'b0;
        phase_step = 1'b0;
        phase_direction = 1'b0;
    end

    wire timer_done = (timer == 24'd0);

    // Majority of the reads at one phase position
    wire right_read = (right_votes > MAJORITY[4:0]);
    wire left_read = (left_votes > MAJORITY[4:0]);
    wire outputs_equal = (right_read == left_read);

    assign monitor_restart = (state == S_LOSS);
    // A loss is registered before it reaches the states, because the lock
    // flags come from the PLL corner and the states are spread over the
    // alignment logic. The sequencer reacts one system cycle later.
    reg lost;

    always @(posedge sys_clk)
        lost <= ref_lost || !ref_pll_locked || !left_pll_locked;

    // The sequencer has its own copy of the power reset, which reaches every
    // one of its registers through logic.
    reg sequence_rst;

    initial sequence_rst = 1'b1;

    always @(posedge sys_clk)
        sequence_rst <= power_rst;

    always @(posedge sys_clk)
        if (sequence_rst) begin
            state <= S_HOLD;
            timer <= SETTLE[23:0];
            ref_pll_reset <= 1'b1;
            left_pll_reset <= 1'b1;
            eclk_stop <= 1'b1;
            divider_reset <= 1'b1;
            core_enable_request <= 1'b0;
            core_reset_request <= 1'b1;
            left_reset_request <= 1'b1;
            right_reset_request <= 1'b1;
            measure <= 1'b0;
            start_enable <= 1'b0;
            relock_toggle <= 1'b0;
            after_loss <= 1'b0;
            relay_phase <= 3'd0;
            left_delay <= 2'd0;
            right_skip <= 3'd0;
            left_skip <= 3'd0;
            phase_tries <= 5'd0;
            phase_fault <= 1'b0;
            phase_step <= 1'b0;
            phase_direction <= 1'b0;
            aligned <= 1'b0;
            align_stage <= A_START;
            align_part <= P_SETUP;
            stage_steps <= 5'd0;
            reads <= 5'd0;
            right_votes <= 5'd0;
            left_votes <= 5'd0;
            align_steps <= 8'sd0;
            align_fault <= 1'b0;
        end else begin
            if (!timer_done)
                timer <= timer - 24'd1;

            case (state)
                S_HOLD:
                    if (ref_back && timer_done) begin
                        ref_pll_reset <= 1'b0;
                        timer <= LOCK_TIMEOUT[23:0];
                        state <= S_REF_LOCK;
                    end

                S_REF_LOCK:
                    if (ref_lost || timer_done) begin
                        timer <= SETTLE[23:0];
                        state <= S_LOSS;
                    end else if (ref_locked_copy) begin
                        left_pll_reset <= 1'b0;
                        timer <= LOCK_TIMEOUT[23:0];
                        state <= S_LEFT_LOCK;
                    end

                S_LEFT_LOCK:
                    if (ref_lost || timer_done || !ref_locked_copy) begin
                        timer <= SETTLE[23:0];
                        state <= S_LOSS;
                    end else if (left_ready) begin
                        phase_tries <= 5'd0;
                        phase_fault <= 1'b0;
                        aligned <= 1'b0;
                        timer <= RESTART_SETTLE[23:0];
                        state <= S_STOP;
                    end

                // DIVIDER RESET WITH THE EDGE CLOCKS STOPPED
                // Every rejected phase check runs these steps again, so they
                // are 128 ns apart. That still gives each ECLKSYNCB many edge
                // clock cycles to stop or start, and the detectors several
                // lane cycles of new samples before measure reaches them.
                S_STOP: begin
                    eclk_stop <= 1'b1;
                    measure <= 1'b0;
                    if (lost) begin
                        timer <= SETTLE[23:0];
                        state <= S_LOSS;
                    end else if (timer_done) begin
                        divider_reset <= 1'b1;
                        timer <= RESTART_SETTLE[23:0];
                        state <= S_DIVIDE;
                    end
                end

                S_DIVIDE:
                    if (timer_done) begin
                        divider_reset <= 1'b0;
                        timer <= RESTART_SETTLE[23:0];
                        state <= S_RESTART;
                    end

                S_RESTART:
                    if (timer_done) begin
                        eclk_stop <= 1'b0;
                        core_enable_request <= 1'b1;
                        timer <= RESTART_SETTLE[23:0];
                        phase_direction <= 1'b0;
                        align_stage <= A_START;
                        align_part <= P_WAIT;
                        stage_steps <= 5'd0;
                        reads <= 5'd0;
                        right_votes <= 5'd0;
                        left_votes <= 5'd0;
                        if (!aligned) begin
                            align_steps <= 8'sd0;
                            align_fault <= 1'b0;
                        end
                        state <= aligned ? S_MEASURE : S_ALIGN;
                    end

                // LEFT GRID ALIGNMENT
                // The edge clocks keep running across a step, so the dividers
                // never skip an edge and the lane clocks move by the step alone.
                S_ALIGN:
                    if (lost) begin
                        phase_step <= 1'b0;
                        timer <= SETTLE[23:0];
                        state <= S_LOSS;
                    end else if (timer_done) begin
                        case (align_part)
                            // PHASEDIR is set at least two cycles before PHASESTEP falls
                            P_SETUP: begin
                                phase_step <= 1'b1;
                                timer <= 24'd1;
                                align_part <= P_PULSE;
                            end

                            P_PULSE: begin
                                phase_step <= 1'b0;
                                align_steps <= phase_direction ? align_steps - 8'sd1 : align_steps + 8'sd1;
                                if (align_stage != A_BACK)
                                    stage_steps <= stage_steps + 5'd1;
                                timer <= ALIGN_WAIT[23:0];
                                align_part <= P_WAIT;
                            end

                            P_WAIT: begin
                                reads <= 5'd0;
                                right_votes <= 5'd0;
                                left_votes <= 5'd0;
                                timer <= 24'd1;
                                if (align_stage != A_BACK) begin
                                    align_part <= P_READ;
                                end else if (stage_steps != 5'd0) begin
                                    stage_steps <= stage_steps - 5'd1;
                                    align_part <= P_SETUP;
                                end else begin
                                    aligned <= 1'b1;
                                    timer <= SETTLE[23:0];
                                    state <= S_MEASURE;
                                end
                            end

                            // Reads are two system cycles apart, so each one
                            // sees a new lane clock edge.
                            default:
                                if (reads != ALIGN_READS[4:0]) begin
                                    reads <= reads + 5'd1;
                                    right_votes <= right_votes + {4'd0, right_first_half};
                                    left_votes <= left_votes + {4'd0, left_first_half};
                                    timer <= 24'd1;
                                end else if (align_stage == A_START) begin
                                    stage_steps <= 5'd0;
                                    align_stage <= outputs_equal ? A_LEAVE : A_FIND;
                                    align_part <= P_SETUP;
                                end else if (align_stage == A_LEAVE && !outputs_equal) begin
                                    stage_steps <= 5'd0;
                                    align_stage <= A_FIND;
                                    align_part <= P_SETUP;
                                end else if (align_stage == A_FIND && outputs_equal) begin
                                    stage_steps <= 5'd0;
                                    align_stage <= A_COUNT;
                                    align_part <= P_SETUP;
                                end else if (align_stage == A_COUNT && !outputs_equal) begin
                                    // back to the middle of the band
                                    stage_steps <= (stage_steps + 5'd1) >> 1;
                                    phase_direction <= 1'b1;
                                    align_stage <= A_BACK;
                                    align_part <= P_WAIT;
                                end else if (stage_steps == (align_stage == A_FIND ? ALIGN_FIND[4:0]
                                                                                   : ALIGN_BAND[4:0])) begin
                                    // give up, flagged, and go on unaligned
                                    align_fault <= 1'b1;
                                    aligned <= 1'b1;
                                    timer <= SETTLE[23:0];
                                    state <= S_MEASURE;
                                end else begin
                                    align_part <= P_SETUP;
                                end
                        endcase
                    end

                // PHASE CHECK
                S_MEASURE:
                    if (lost) begin
                        timer <= SETTLE[23:0];
                        state <= S_LOSS;
                    end else if (!measure) begin
                        if (timer_done) begin
                            measure <= 1'b1;
                            timer <= MEASURE_LIMIT[23:0];
                        end
                    end else if (right_valid && left_valid || right_unstable || left_unstable || timer_done) begin
                        right_skip <= right_skip_held;
                        left_skip <= left_skip_held;
                        phase_tries <= phase_tries + 5'd1;
                        if (right_valid && left_valid && !right_unstable && !left_unstable
                                && LEFT_ACCEPT[skip_difference]) begin
                            relay_phase <= left_skip_held;
                            left_delay <= (skip_difference >= 3'd4) ? 2'd0 : (skip_difference <= 3'd2) ? 2'd2
                                                                             : 2'd1;
                            timer <= SETTLE[23:0];
                            state <= S_CORE;
                        end else if (phase_tries == PHASE_TRIES[4:0] - 5'd1) begin
                            // give up the check but run, flagged
                            phase_fault <= 1'b1;
                            relay_phase <= left_skip_held;
                            timer <= SETTLE[23:0];
                            state <= S_CORE;
                        end else begin
                            measure <= 1'b0;
                            timer <= RESTART_SETTLE[23:0];
                            state <= S_STOP;
                        end
                    end

                // RELEASE IN ORDER
                S_CORE:
                    if (timer_done) begin
                        core_reset_request <= 1'b0;
                        if (after_loss)
                            relock_toggle <= ~relock_toggle;
                        after_loss <= 1'b0;
                        timer <= SETTLE[23:0];
                        state <= S_LEFT;
                    end

                S_LEFT:
                    if (timer_done) begin
                        left_reset_request <= 1'b0;
                        timer <= SETTLE[23:0];
                        state <= S_RIGHT;
                    end

                S_RIGHT:
                    if (timer_done) begin
                        right_reset_request <= 1'b0;
                        timer <= SETTLE[23:0];
                        state <= S_RUN;
                    end

                S_RUN: begin
                    start_enable <= timer_done;
                    left_reset_request <= request_left_sync;
                    right_reset_request <= request_right_sync;
                    if (lost) begin
                        core_enable_request <= 1'b0;
                        timer <= SETTLE[23:0];
                        state <= S_LOSS;
                    end else if (request_core_sync) begin
                        core_enable_request <= 1'b0;
                        timer <= SETTLE[23:0];
                        state <= S_GATE;
                    end
                end

                // CORE RESET ALONE, WITH ITS CLOCK STOPPED
                S_GATE:
                    if (timer_done) begin
                        core_reset_request <= 1'b1;
                        timer <= SETTLE[23:0];
                        state <= S_CORE_HOLD;
                    end

                S_CORE_HOLD:
                    if (timer_done && !request_core_sync) begin
                        core_enable_request <= 1'b1;
                        timer <= SETTLE[23:0];
                        state <= S_UNGATE;
                    end

                S_UNGATE:
                    if (timer_done) begin
                        core_reset_request <= 1'b0;
                        timer <= SETTLE[23:0];
                        state <= S_RUN;
                    end

                // REFERENCE OR LOCK LOST
                // The core clock stops before any reset is asserted, and the
                // edge clocks stop before the PLLs are reset.
                default: begin
                    core_enable_request <= 1'b0;
                    start_enable <= 1'b0;
                    measure <= 1'b0;
                    after_loss <= 1'b1;
                    if (timer_done) begin
                        core_reset_request <= 1'b1;
                        left_reset_request <= 1'b1;
                        right_reset_request <= 1'b1;
                        eclk_stop <= 1'b1;
                        timer <= SETTLE[23:0];
                        if (eclk_stop) begin
                            ref_pll_reset <= 1'b1;
                            left_pll_reset <= 1'b1;
                            divider_reset <= 1'b1;
                            state <= S_HOLD;
                        end
                    end
                end
            endcase
        end

    // RIGHT TIMELINE START
    // The right timeline starts on an anchor, at a fixed place in the 50 ns
    // pattern, and never on the release of a reset.
    wire start_enable_right;

    tm_sync sync_start (.clk(right_clk), .in(start_enable), .out(start_enable_right));

    assign right_start = right_anchor && start_enable_right;

    // RIGHT TO CORE
    // The strobe and relay toggles keep their value through a reset of their
    // own domain. Clearing one would show the far side a change, and its
    // timeline would load a stale event number at a random slot.
    reg right_toggle;

    initial right_toggle = 1'b0;

    always @(posedge right_clk)
        if (right_strobe)
            right_toggle <= ~right_toggle;

    (* tm_cdc = "phase:3.0", keep *) reg        right_toggle_core;
    (* tm_cdc = "static:20.0", keep *) reg [23:0] right_event_core;
    reg right_toggle_last;

    always @(posedge core_clk) begin
        right_toggle_core <= right_toggle;
        right_toggle_last <= right_toggle_core;
        right_event_core <= right_event;
        core_strobe <= right_toggle_core ^ right_toggle_last;
        if (right_toggle_core ^ right_toggle_last)
            core_event <= right_event_core;
    end

    // CORE TO LEFT
    // The relay leaves on the core edge whose Johnson state no left edge
    // samples, which puts it a full core period ahead of the next left edge.
    (* tm_cdc = "static:20.0", keep *) reg [2:0] relay_phase_core;
    reg       relay_pending;
    reg       relay_toggle;
    reg [23:0] relay_event;

    function [2:0] next_count;
        input [2:0] code;
        case (code)
            3'b000:  next_count = 3'd1;
            3'b001:  next_count = 3'd2;
            3'b011:  next_count = 3'd3;
            3'b111:  next_count = 3'd4;
            3'b110:  next_count = 3'd5;
            default: next_count = 3'd0;
        endcase
    endfunction

    initial relay_toggle = 1'b0;

    always @(posedge core_clk) begin
        relay_phase_core <= relay_phase;
        if (core_rst) begin
            relay_pending <= 1'b0;
        end else if (core_strobe) begin
            relay_pending <= 1'b1;
            relay_event <= right_event_core;
        end else if (relay_pending && next_count(johnson) == relay_phase_core) begin
            relay_pending <= 1'b0;
            relay_toggle <= ~relay_toggle;
        end
    end

    (* tm_cdc = "phase:6.0", keep *) reg        relay_toggle_left;
    (* tm_cdc = "static:20.0", keep *) reg [23:0] relay_event_left;
    (* tm_cdc = "static:20.0", keep *) reg [1:0]  left_delay_left;
    reg       relay_toggle_last;
    reg [1:0] relay_seen;

    // Each step of the skip difference below 4 brings the relay in one left
    // cycle later, so the strobe is delayed by 4 less the difference. Left
    // slot 0 then comes one left delay after right slot 0 for every accepted
    // difference.
    always @(posedge left_clk) begin
        relay_toggle_left <= relay_toggle;
        relay_toggle_last <= relay_toggle_left;
        relay_event_left <= relay_event;
        left_delay_left <= left_delay;
        relay_seen <= {relay_seen[0], relay_toggle_left ^ relay_toggle_last};
        left_strobe <= (left_delay_left == 2'd0) ? relay_toggle_left ^ relay_toggle_last
                     : (left_delay_left == 2'd1) ? relay_seen[0] : relay_seen[1];
        if (relay_toggle_left ^ relay_toggle_last)
            left_event <= relay_event_left;
    end

    // RELOCK FLAG
    // Power-up values only: a core reset must not clear them, because the
    // relock toggle changes at the core reset release after a loss.
    wire relock_sync;
    reg  relock_last;

    initial begin
        relock = 1'b0;
        relock_last = 1'b0;
    end

    tm_sync sync_relock (.clk(core_clk), .in(relock_toggle), .out(relock_sync));

    always @(posedge core_clk) begin
        relock_last <= relock_sync;
        if (relock_sync ^ relock_last)
            relock <= 1'b1;
        else if (core_event_start)
            relock <= 1'b0;
    end

    wire unused_anchor = left_anchor;

    // Alignment status that no register reads yet
    wire unused_align = &{align_steps, align_fault};

endmodule
