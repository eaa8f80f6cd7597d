`timescale 1ps/1ps
// Input end testbench: two returns in a row, a right lane reset during the return wait, and moves across slot 0.
module tb_tm_input_end_returns;

    parameter integer RETURN_FRAMES = 8;

`include "tb/unit/lane/tb_tm_input_end_harness.vh"

    task align_all;
        input integer base;
        input integer latest;
        integer k;
        begin
            for (k = 0; k < 30; k = k + 1)
                align(k, k == 12 ? latest : (base + k % 9) % 160);
        end
    endtask

    task check;
        input [8*48-1:0] what;
        input integer got;
        input integer want;
        begin
            if (got !== want) begin
                $display("FAIL %0s at frame %0d: %0d, expected %0d", what, frame, got, want);
                errors = errors + 1;
            end
        end
    endtask

    // A lane leaves and realigns at a new end three frames later.
    task realign;
        input integer lane;
        input integer right_pos;
        begin
            lane_aligned[lane] = 1'b0;
            wait_frames(3);
            align(lane, right_pos);
        end
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst = 1'b0;

        // LATCH AND TWO FORWARD STEPS
        align_all(90, 100);
        wait_frames(4);
        check("first E", e_pos, 100);
        check("latch toggles", toggles, 1);
        realign(7, 103);
        wait_frames(4);
        realign(8, 110);
        wait_frames(4);
        check("E after two steps", e_pos, 110);
        check("step count after two steps", step_count, 2);

        // A LANE BACK WHERE IT WAS INSIDE THE WAIT
        lane_aligned[8] = 1'b0;
        wait_frames(RETURN_FRAMES - 4);
        align(8, 110);
        wait_frames(3 * RETURN_FRAMES);
        check("E after a short drop", e_pos, 110);
        check("returns after a short drop", returns, 0);
        check("step count after a short drop", step_count, 2);

        // TWO RETURNS IN A ROW
        realign(8, 95);
        wait_frames(RETURN_FRAMES - 6);
        check("E before the first return", e_pos, 110);
        wait_frames(10);
        check("E after the first return", e_pos, 103);
        check("first return", returns, 1);
        check("latch toggles after the first return", toggles, 2);
        check("step count after the first return", step_count, 0);
        realign(7, 95);
        wait_frames(RETURN_FRAMES - 6);
        check("E before the second return", e_pos, 103);
        wait_frames(10);
        check("E after the second return", e_pos, 100);
        check("second return", returns, 2);
        check("latch toggles after the second return", toggles, 3);
        check("step count after the second return", step_count, 0);
        check("steps with the returns", steps, 4);

        // RIGHT LANE RESET DURING THE RETURN WAIT
        // Lane 7 stays down, so E is latched anew after the timeout of 20
        // frames at the latest end, and no return follows.
        realign(7, 103);
        wait_frames(4);
        check("E before the reset", e_pos, 103);
        lane_aligned[7] = 1'b0;
        wait_frames(RETURN_FRAMES - 3);
        rst = 1'b1;
        wait_frames(1);
        check("E valid in the reset", e_valid, 0);
        check("latch toggle in the reset", e_latch_toggle, 0);
        wait_frames(2);
        rst = 1'b0;
        returns = 0;
        wait_frames(16);
        check("E valid before the timeout", e_valid, 0);
        wait_frames(8);
        check("E after the reset", e_pos, 100);
        check("E valid after the reset", e_valid, 1);
        check("latch toggle after the reset", e_latch_toggle, 1);
        wait_frames(3 * RETURN_FRAMES);
        check("E long after the reset", e_pos, 100);
        check("returns after the reset", returns, 0);
        check("step count after the reset", step_count, 0);

        // MOVES ACROSS SLOT 0
        // E at 5 with the other lanes at 148 to 156 returns to 156, then a
        // lane ending at 3 steps it forward across the end of the period.
        rst = 1'b1;
        wait_frames(2);
        lane_aligned = 30'd0;
        rst = 1'b0;
        align_all(148, 5);
        wait_frames(4);
        check("E after slot 0", e_pos, 5);
        realign(12, 150);
        wait_frames(RETURN_FRAMES - 6);
        check("E before the return across slot 0", e_pos, 5);
        wait_frames(10);
        check("E after the return across slot 0", e_pos, 156);
        check("returns across slot 0", returns, 1);
        realign(7, 3);
        wait_frames(4);
        check("E after the step across the end", e_pos, 3);
        check("step count across the end", step_count, 1);
        check("window of lane 7", in_window[7], 1);
        check("returns at the end", returns, 1);

        report;
    end

endmodule
