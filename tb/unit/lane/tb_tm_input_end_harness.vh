// Input end testbench harness, included in the module body.

    // CLOCK AND FRAME COUNT
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5000 clk = ~clk;

    reg [5:0] slot_count = 6'd0;
    integer   frame = 0;

    always @(posedge clk) begin
        slot_count <= slot_count == 6'd39 ? 6'd0 : slot_count + 6'd1;
        if (slot_count == 6'd39)
            frame <= frame + 1;
    end

    // DUT
    reg  [29:0]     lane_aligned = 30'd0;
    reg  [30*8-1:0] lane_pos = 0;
    reg  [29:0]     end_enable = 30'h3FFF_FFFF;
    wire            e_valid;
    wire [7:0]      e_pos;
    wire            e_step;
    wire            e_return;
    wire            e_latch_toggle;
    wire            e_step_toggle;
    wire [29:0]     in_window;
    wire [15:0]     step_count;
    wire [15:0]     return_count;

    tm_input_end #(
        .RETURN_FRAMES(RETURN_FRAMES)
    ) dut (
        .clk(clk),
        .rst(rst),
        .slot_count(slot_count),
        .lane_aligned(lane_aligned),
        .lane_pos(lane_pos),
        .end_enable(end_enable),
        .align_timeout(16'd20),
        .skew_window(8'd16),
        .side_offset(8'hFB),
        .e_valid(e_valid),
        .e_pos(e_pos),
        .e_step(e_step),
        .e_return(e_return),
        .e_latch_toggle(e_latch_toggle),
        .e_step_toggle(e_step_toggle),
        .in_window(in_window),
        .step_count(step_count),
        .return_count(return_count)
    );

    // LANE DRIVERS
    // Positions are given on the right-side timeline and moved to the left side for lanes 0 to 14.
    task align;
        input integer lane;
        input integer right_pos;
        begin
            lane_pos[8 * lane +: 8] = lane < 15 ? (right_pos + 5) % 160 : right_pos;
            lane_aligned[lane] = 1'b1;
        end
    endtask

    task wait_frames;
        input integer count;
        integer target;
        begin
            target = frame + count;
            while (frame < target)
                @(posedge clk);
        end
    endtask

    // EVENT COUNTERS
    integer errors = 0;
    integer steps = 0;
    integer returns = 0;
    integer toggles = 0;
    integer step_toggles = 0;
    reg     last_toggle = 1'b0;
    reg     last_step_toggle = 1'b0;

    always @(posedge clk) begin
        if (e_step)
            steps = steps + 1;
        if (e_return)
            returns = returns + 1;
        if (e_latch_toggle != last_toggle)
            toggles = toggles + 1;
        last_toggle <= e_latch_toggle;
        if (e_step_toggle != last_step_toggle)
            step_toggles = step_toggles + 1;
        last_step_toggle <= e_step_toggle;
    end

    task report;
        begin
            if (errors == 0)
                $display("PASS tm_input_end");
            else
                $display("FAIL tm_input_end errors %0d", errors);
            $finish;
        end
    endtask
