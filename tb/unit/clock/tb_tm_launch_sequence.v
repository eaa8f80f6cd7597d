`timescale 1ps/1ps

module tb_tm_launch_sequence;

    parameter integer MOVE_DELAY_PS = 0;       // added to the route of E into the core
    parameter integer MAX_FRAMES    = 4096;

    localparam integer FRAME_PS       = 400000;
    localparam integer CORE_OFFSET_PS = 1667;  // core slot 0 after right slot 0
    localparam integer ORIGIN_PS      = 1000000;
    localparam integer STOP_SLOT      = 20;    // core reset from this slot of a stop frame
    localparam integer RELEASE_SLOT   = 25;    // core reset released in a start frame
    localparam integer LOAD_SLOT      = 30;    // the core timeline loads this slot, as in tm_top

    // One word per right frame: 10:9 core action (1 stop, 2 start), 8 E valid, 7:0 E
    reg [10:0] script [0:MAX_FRAMES - 1];
    integer    frames;
    reg [8*256-1:0] script_file;

    reg         clk;
    reg         rst;
    reg         running;
    reg  [5:0]  slot_count;
    reg  [23:0] event_count;
    reg  [7:0]  e_pos;
    reg         e_valid;
    wire        launch;
    wire [23:0] event_number;

    tm_launch #(.LANE_RX(10)) dut (
        .clk (clk), .rst (rst), .running (running), .slot_count (slot_count), .event_count (event_count),
        .e_valid (e_valid), .e_pos (e_pos), .launch (launch), .event_number (event_number)
    );

    // STIMULUS
    // E of frame f is in place from right slot 37 of frame f - 1. Edge k of
    // the core clock begins core cycle k, slot k mod 48 of event k / 48, and
    // is rounded to the picosecond, so the core keeps its phase to the right
    // side.
    integer frame;
    integer cycle;
    reg [1:0] action;

    initial begin
        clk = 1'b0;
        rst = 1'b1;
        running = 1'b0;
        slot_count = 6'd0;
        event_count = 24'd0;
        cycle = 0;
        if (!$value$plusargs("script=%s", script_file))
            script_file = "script.mem";
        if (!$value$plusargs("frames=%d", frames))
            frames = 0;
        if (frames < 2 || frames > MAX_FRAMES) begin
            $display("FAIL stimulus: frames=%0d", frames);
            $finish;
        end
        $readmemh(script_file, script, 0, frames - 1);
        {e_valid, e_pos} = script[0][8:0];
        fork
            for (frame = 1; frame < frames; frame = frame + 1) begin
                #(ORIGIN_PS + (frame - 1) * FRAME_PS + 370000 + MOVE_DELAY_PS - $time);
                {e_valid, e_pos} = script[frame][8:0];
            end
            for (cycle = 0; cycle < 48 * frames; cycle = cycle + 1) begin
                #(ORIGIN_PS + CORE_OFFSET_PS + (cycle * 64'd400000) / 48 - $time);
                clk = 1'b1;
                action = script[cycle / 48][10:9];
                slot_count <= cycle % 48;
                event_count <= cycle / 48;
                if (action == 2'd1 && cycle % 48 == STOP_SLOT) begin
                    rst <= 1'b1;
                    running <= 1'b0;
                end
                if (action == 2'd2 && cycle % 48 == RELEASE_SLOT)
                    rst <= 1'b0;
                if (action == 2'd2 && cycle % 48 == LOAD_SLOT)
                    running <= 1'b1;
                #4166 clk = 1'b0;
            end
        join
        $display("END %0d", cycle);
        $finish;
    end

    // RECORD
    // Each line gives the core cycle in which the output held the value.
    reg [23:0] number_before;
    integer    number_age;
    integer    seen;

    initial begin
        seen = -1;
        number_age = 0;
    end

    always @(posedge clk) begin
        if (seen == 0 || seen > 0 && event_number != number_before)
            $display("NUMBER %0d %0d", seen, event_number);
        if (seen >= 0 && launch)
            $display("LAUNCH %0d %0d %0d", seen, event_number,
                     event_number == number_before ? number_age + 1 : 0);
        number_age <= (seen >= 0 && event_number == number_before) ? number_age + 1 : 0;
        number_before <= event_number;
        seen <= cycle;
    end

endmodule
