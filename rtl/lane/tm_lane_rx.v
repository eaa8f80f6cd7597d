// Receiver of one input lane, from the pad to its lane buffer slot.
module tm_lane_rx #(
    parameter integer IDDR_LATENCY = 2,    // lane cycles from a sample to the IDDRX2F outputs
    parameter integer BIT_TAPS     = 100,  // delay taps in one bit period
    parameter integer SCAN_STEP    = 4,
    parameter integer PROBE_TAPS   = 20,
    parameter integer TRACK_TAPS   = 8,
    parameter integer PROBE_FRAMES = 1000, // frames between two probes, at most 1023
    parameter integer HUNT_FRAMES  = 12,
    parameter integer CHECK_FRAMES = 3,
    parameter integer LOSS_FRAMES  = 4,
    parameter integer SHIFT_LIMIT  = 2,
    parameter [0:0]   DIR_LATER    = 1'b0  // DELAYF DIRECTION level that adds delay
) (
    input  wire        clk,
    input  wire        eclk,
    // The domain reset sets the lane reset copy at once; the other units of the
    // domain take it as a synchronous reset.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        gear_rst,        // IDDRX2F reset, released while the edge clock is stopped
    input  wire        lane_in,

    input  wire [5:0]  slot_count,
    input  wire [23:0] event_count,
    input  wire        e_valid,         // quasi-static, from the right lane domain
    input  wire [7:0]  e_pos,
    input  wire [7:0]  side_offset,     // two's complement, zero on the right side

    output wire        aligned,
    output wire        frame_end,
    output wire [7:0]  frame_pos,

    output wire        buf_we,
    output wire [6:0]  buf_addr,
    output wire [35:0] buf_data,
    output wire        spy_we,
    output wire [35:0] spy_data,

    output wire [63:0] status
);

    // INPUT DELAY AND 1:4 GEARING
    wire delay_loadn;
    wire delay_move;
    wire delay_direction;
    /* verilator lint_off UNUSEDSIGNAL */
    wire delay_limit;  // the tap count is kept in the fabric instead
    /* verilator lint_on UNUSEDSIGNAL */
    wire delayed;
    wire [3:0] q;

    DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(0)
    ) delay (
        .A(lane_in),
        .LOADN(delay_loadn),
        .MOVE(delay_move),
        .DIRECTION(delay_direction),
        .Z(delayed),
        .CFLAG(delay_limit)
    );

    IDDRX2F sampler (
        .D(delayed),
        .SCLK(clk),
        .ECLK(eclk),
        .RST(gear_rst),
        .ALIGNWD(1'b0),
        .Q0(q[3]),
        .Q1(q[2]),
        .Q2(q[1]),
        .Q3(q[0])
    );

    // LANE RESET COPY
    // The aligner takes the domain reset from a register of its own, set with the
    // domain reset and released one lane cycle after it. The domain reset then
    // ends at one register per lane instead of crossing the side to every aligner
    // register. keep on the process puts the attribute on the flip-flop cell,
    // which stops synthesis from merging the equal copies of the lanes into one.
    reg lane_rst;

    (* keep *) always @(posedge clk or posedge rst)
        if (rst)
            lane_rst <= 1'b1;
        else
            lane_rst <= 1'b0;

    tm_lane_align #(
        .IDDR_LATENCY(IDDR_LATENCY),
        .BIT_TAPS(BIT_TAPS),
        .SCAN_STEP(SCAN_STEP),
        .PROBE_TAPS(PROBE_TAPS),
        .TRACK_TAPS(TRACK_TAPS),
        .PROBE_FRAMES(PROBE_FRAMES),
        .HUNT_FRAMES(HUNT_FRAMES),
        .CHECK_FRAMES(CHECK_FRAMES),
        .LOSS_FRAMES(LOSS_FRAMES),
        .SHIFT_LIMIT(SHIFT_LIMIT),
        .DIR_LATER(DIR_LATER)
    ) align (
        .clk(clk),
        .rst(lane_rst),
        .q(q),
        .delay_loadn(delay_loadn),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .slot_count(slot_count),
        .event_count(event_count),
        .e_valid(e_valid),
        .e_pos(e_pos),
        .side_offset(side_offset),
        .aligned(aligned),
        .frame_end(frame_end),
        .frame_pos(frame_pos),
        .buf_we(buf_we),
        .buf_addr(buf_addr),
        .buf_data(buf_data),
        .spy_we(spy_we),
        .spy_data(spy_data),
        .status(status)
    );

endmodule
