// Launch of each event on the core timeline, a fixed time after its input end E.
module tm_launch #(
    parameter integer LANE_RX = 10      // core cycles from the last bit at the pins to the slot write
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        running,
    input  wire [5:0]  slot_count,
    input  wire [23:0] event_count,
    input  wire        e_valid,           // right lane clock, held
    input  wire [7:0]  e_pos,             // right lane clock, held

    output reg         launch,
    output reg  [23:0] event_number
);

    // E AND ITS VALID BIT
    (* tm_cdc = "static:20.0", keep *) reg [8:0] e_meta;
    reg [8:0] e_sampled;
    reg [8:0] e_taken;
    reg [8:0] e_before;                  // E of the window before
    wire [10:0] unused_fraction;

    always @(posedge clk) begin
        e_meta <= {e_valid, e_pos};
        e_sampled <= e_meta;
    end

    // Event n is launched with E as it stands at right slot 0 of n. E moves
    // only at right slot 37, so sampling at core slot 4 (43 ns after right
    // slot 0, 73 ns after the last move) gives the same E that tm_output
    // places the frame with.
    localparam [5:0] TAKE_SLOT = 6'd4;

    // The last bit of the frame that ends at E leaves the pins at
    // (e_pos + 1) * 2.5 ns after right slot 0, which is 0.3 e_pos + 0.1 core
    // cycles after core slot 0. The launch is the first core edge at least
    // LANE_RX cycles after that, at cycle LANE_RX + 1 + floor(3 e_pos / 10)
    // of the event, 11 to 58. 3 e_pos / 10 is taken as 3 e_pos * 205 / 2048,
    // exact up to e_pos 159.
    reg  [8:0]  three_e;
    reg  [5:0]  tenths;
    // 205 = 128 + 64 + 8 + 4 + 1, as adds so that no multiplier is used
    wire [16:0] scaled = {1'b0, three_e, 7'd0} + {2'b00, three_e, 6'd0} + {5'd0, three_e, 3'd0}
                       + {6'd0, three_e, 2'd0} + {8'd0, three_e};
    wire [6:0]  cycle_sum = {1'b0, tenths} + LANE_RX[6:0] + 7'd1;

    assign unused_fraction = scaled[10:0];

    // LAUNCH WINDOWS
    // The window of event n runs from core slot 11 of n to slot 10 of n + 1,
    // and its position counts 11 to 58, so each window has at most one launch
    // cycle. A window whose E is before the E of the window before sends no
    // launch. After a return of E its launch would come up to 24 cycles less
    // than a frame after the one before, closer than the core can take, and
    // tm_output leaves its frame out. After a forward step across the end of
    // the frame period the frames of the event were taken one window earlier.
    reg  [6:0] launch_cycle;
    reg        launch_enable;
    reg        launched;

    wire [5:0] slot_next = (slot_count == 6'd47) ? 6'd0 : slot_count + 6'd1;
    wire [6:0] position_next = (slot_next >= 6'd11) ? {1'b0, slot_next} : {1'b0, slot_next} + 7'd48;
    wire       earlier = e_before[8] && e_taken[7:0] < e_before[7:0];

    always @(posedge clk)
        if (rst || !running) begin
            e_taken <= 9'd0;
            e_before <= 9'd0;
            three_e <= 9'd0;
            tenths <= 6'd0;
            launch_cycle <= 7'd0;
            launch_enable <= 1'b0;
        end else begin
            if (slot_count == TAKE_SLOT) begin
                e_before <= e_taken;
                if (e_sampled == e_meta)
                    e_taken <= e_sampled;
            end
            three_e <= {e_taken[7:0], 1'b0} + {1'b0, e_taken[7:0]};
            tenths <= scaled[16:11];
            if (slot_count == 6'd9) begin
                launch_cycle <= cycle_sum;
                launch_enable <= e_taken[8] && !earlier;
            end
        end

    // LAUNCH AND ITS EVENT NUMBER
    // The number is that of the window until its launch and the next one
    // after it, so it holds for the whole time between two launches. A
    // window without a launch counts as launched from its first cycle,
    // because the next launch can come in the first cycle of the next window
    // and the slot reader needs the number four cycles ahead.
    wire [23:0] window_next = (slot_count <= 6'd9) ? event_count - 24'd1 : event_count;
    wire        launched_next = (slot_count == 6'd10) ? !launch_enable : launched || launch;

    always @(posedge clk)
        if (rst || !running) begin
            // the window in progress at a restart has no launch
            launch <= 1'b0;
            launched <= 1'b1;
            event_number <= 24'd0;
        end else begin
            launch <= launch_enable && position_next == launch_cycle;
            launched <= launched_next;
            event_number <= window_next + {23'd0, launched_next};
        end

endmodule
