`timescale 1ps/1ps
// Input end testbench: latch after a timeout, forward step, drop outside the window and return.
module tb_tm_input_end;

    parameter integer RETURN_FRAMES = 8;

    integer wrong_expect;
    initial if (!$value$plusargs("wrong_expect=%d", wrong_expect)) wrong_expect = 0;

`include "tb/unit/lane/tb_tm_input_end_harness.vh"

    task check;
        input [255:0] what;
        input integer got;
        input integer want;
        integer target;
        begin
            target = want + (wrong_expect && what == "first E" ? 1 : 0);
            if (got != target) begin
                $display("FAIL %0s at frame %0d: %0d, expected %0d", what, frame, got, target);
                errors = errors + 1;
            end
        end
    endtask

    integer k;

    initial begin
        repeat (5) @(posedge clk);
        rst = 1'b0;

        // every lane but 29 aligns, the latest ending at 100 on both sides
        for (k = 0; k < 29; k = k + 1) begin
            wait_frames(k % 3 == 0 ? 1 : 0);
            align(k, k == 12 || k == 22 ? 100 : 90 + k % 9);
        end
        wait_frames(8);
        check("E before the timeout", e_valid, 0);
        wait_frames(16);
        check("E latched after the timeout", e_valid, 1);
        check("first E", e_pos, 100);
        check("latch toggles", toggles, 1);
        check("window of lane 12", in_window[12], 1);
        check("window of dead lane 29", in_window[29], 0);

        // lane 7 slips and comes back ending at 103: one forward step
        lane_aligned[7] = 1'b0;
        wait_frames(3);
        align(7, 103);
        wait_frames(4);
        check("E after the step", e_pos, 103);
        check("forward steps", steps, 1);
        check("step count", step_count, 1);
        check("window of lane 7", in_window[7], 1);

        // lane 20 comes back 27 bits late, outside the window, then inside
        lane_aligned[20] = 1'b0;
        wait_frames(3);
        align(20, 130);
        wait_frames(4);
        check("E with a lane outside", e_pos, 103);
        check("window of lane 20 outside", in_window[20], 0);
        wait_frames(3);
        check("window of lane 20 still outside", in_window[20], 0);
        lane_aligned[20] = 1'b0;
        wait_frames(3);
        align(20, 99);
        wait_frames(4);
        check("window of lane 20 back", in_window[20], 1);
        check("returns inside", return_count, 1);

        // lane 7 returns to 100 while lane 29 is still dead, so E is held for RETURN_FRAMES before it returns
        lane_aligned[7] = 1'b0;
        wait_frames(3);
        align(7, 100);
        wait_frames(RETURN_FRAMES - 6);
        check("E before the return", e_pos, 103);
        wait_frames(6);
        check("E after the return", e_pos, 100);
        check("return steps", returns, 1);
        check("all steps", steps, 2);
        check("step toggles", step_toggles, 2);
        check("latch toggles after the return", toggles, 2);
        check("step count after the return", step_count, 0);

        // the dead lane comes up inside the window and moves nothing
        align(29, 98);
        wait_frames(4);
        check("E after lane 29", e_pos, 100);
        check("window of lane 29", in_window[29], 1);
        check("steps at the end", steps, 2);

        report;
    end

endmodule
