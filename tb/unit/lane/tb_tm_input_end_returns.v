`timescale 1ps/1ps
// Input end testbench: returns when the latest lane moves back, holds while a lane is down, resets and moves across slot 0.
module tb_tm_input_end_returns;

    parameter integer RETURN_FRAMES = 32;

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

    // A right lane reset, then every lane aligned again and the counts cleared.
    task restart;
        input integer base;
        input integer latest;
        begin
            rst = 1'b1;
            wait_frames(2);
            lane_aligned = 30'd0;
            rst = 1'b0;
            returns = 0;
            steps = 0;
            toggles = 0;
            step_toggles = 0;
            align_all(base, latest);
            wait_frames(4);
        end
    endtask

    integer move;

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
        // E is held while the lane that leaves it is down, and returns to the
        // latest end once every lane is usable again.
        lane_aligned[8] = 1'b0;
        wait_frames(6);
        check("E while lane 8 is down", e_pos, 110);
        align(8, 95);
        wait_frames(3);
        check("E after the first return", e_pos, 103);
        check("first return", returns, 1);
        check("latch toggles after the first return", toggles, 2);
        check("step count after the first return", step_count, 0);
        lane_aligned[7] = 1'b0;
        wait_frames(6);
        check("E while lane 7 is down", e_pos, 103);
        align(7, 95);
        wait_frames(3);
        check("E after the second return", e_pos, 100);
        check("second return", returns, 2);
        check("latch toggles after the second return", toggles, 3);
        check("step count after the second return", step_count, 0);
        check("steps with the returns", steps, 4);

        // LATEST LANE MOVES BACK
        // Lane 20 moves d bits later and E steps to it. It then fails four
        // frames, realigns with the others, and E follows it back.
        restart(90, 100);
        check("E before lane 20 moves", e_pos, 100);
        for (move = 2; move <= 16; move = move + 7) begin
            realign(20, 100 + move);
            wait_frames(4);
            check("E after lane 20 moved later", e_pos, 100 + move);
            lane_aligned[20] = 1'b0;
            wait_frames(4);
            check("E while lane 20 realigns", e_pos, 100 + move);
            align(20, 100);
            wait_frames(3);
            check("E after lane 20 moved back", e_pos, 100);
            check("step count after lane 20 moved back", step_count, 0);
        end
        check("returns of lane 20", returns, 3);
        check("latch toggles of lane 20", toggles, 4);
        check("steps of lane 20", steps, 6);

        // HOLD WHILE AN END_ENABLE LANE IS DOWN
        // With lane 4 down, E waits RETURN_FRAMES after lane 20 leaves.
        restart(90, 100);
        lane_aligned[4] = 1'b0;
        realign(20, 109);
        wait_frames(4);
        check("E with lane 4 down", e_pos, 109);
        lane_aligned[20] = 1'b0;
        wait_frames(4);
        align(20, 100);
        wait_frames(RETURN_FRAMES - 7);
        check("E held for lane 4", e_pos, 109);
        check("returns held for lane 4", returns, 0);
        wait_frames(6);
        check("E after the hold", e_pos, 100);
        check("returns after the hold", returns, 1);

        // Lane 4 realigns inside the hold, so E returns at once.
        realign(20, 109);
        wait_frames(4);
        lane_aligned[20] = 1'b0;
        wait_frames(4);
        align(20, 100);
        wait_frames(4);
        check("E before lane 4 realigns", e_pos, 109);
        align(4, 94);
        wait_frames(3);
        check("E after lane 4 realigned", e_pos, 100);
        check("returns after lane 4 realigned", returns, 2);

        // A lane outside END_ENABLE does not hold E.
        restart(90, 100);
        end_enable[4] = 1'b0;
        lane_aligned[4] = 1'b0;
        realign(20, 109);
        wait_frames(4);
        lane_aligned[20] = 1'b0;
        wait_frames(4);
        align(20, 100);
        wait_frames(3);
        check("E with lane 4 down outside END_ENABLE", e_pos, 100);
        check("returns with lane 4 outside END_ENABLE", returns, 1);
        end_enable[4] = 1'b1;
        align(4, 94);
        wait_frames(4);
        check("E after lane 4 is back", e_pos, 100);

        // RIGHT LANE RESET DURING THE RETURN WAIT
        // Lane 7 stays down, so E is latched anew after the timeout of 20
        // frames at the latest end, and no return follows.
        restart(90, 100);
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
        restart(148, 5);
        check("E after slot 0", e_pos, 5);
        lane_aligned[12] = 1'b0;
        wait_frames(3);
        check("E while lane 12 is down", e_pos, 5);
        align(12, 150);
        wait_frames(3);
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
