`timescale 1ps/1ps

module tb_gear_rst;

    parameter integer RELOCKS          = 2;
    parameter integer RUN_EDGE_CLOCKS  = 0;   // keep ECLKSYNCB running, for the failing check

    localparam integer REF_GOOD = 2;          // monitor windows

`include "tb/unit/clock/tb_tm_clocking_harness.vh"

    initial
        if (RUN_EDGE_CLOCKS != 0)
            force dut.eclk_stop = 1'b0;

    // RULE OF THE GEARING RESET
    wire [31:0] right_violations, left_violations;

    tb_stopped_clock_rule #(.NAME("gear_rst at the right edge clock")) right_rule (
        .clock (right_eclk), .value (gear_rst), .violations (right_violations)
    );

    tb_stopped_clock_rule #(.NAME("gear_rst at the left edge clock")) left_rule (
        .clock (left_eclk), .value (gear_rst), .violations (left_violations)
    );

    integer changes;

    initial changes = 0;

    always @(gear_rst)
        if ($time > 0)
            changes = changes + 1;

    // RELOCKS
    integer relock_index;

    initial begin
        for (relock_index = 0; relock_index <= RELOCKS; relock_index = relock_index + 1) begin
            wait (right_running && !right_rst && !left_rst);
            #1000000;
            if (relock_index < RELOCKS) begin
                ref_on = 1'b0;
                #20000000;
                ref_on = 1'b1;
                wait (!right_running);
            end
        end

        // Every lock releases the gearing reset once, and every loss asserts it again.
        if (changes < 2 * RELOCKS + 1)
            $display("FAIL gear_rst changed %0d times over %0d relocks, so the rule was not exercised",
                     changes, RELOCKS);
        else if (right_violations == 0 && left_violations == 0)
            $display("PASS tb_gear_rst: %0d changes of gear_rst, none within 10 ns of an edge clock edge",
                     changes);
        $finish;
    end

    initial begin
        #300000000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
