`timescale 1ps/1ps

module tb_tm_launch;

    parameter integer CORE_OFFSET_PS = 1667;   // core slot 0 after right slot 0

`include "tb/unit/clock/tb_tm_launch_harness.vh"

    integer  errors;
    integer  checked;
    integer  position;
    integer  expected_cycle;
    integer  launch_cycle;

    initial begin
        errors = 0;
        checked = 0;
        rst = 1'b1;
        e_valid = 1'b1;
        for (position = 0; position < 160; position = position + 1) begin
            e_pos = position;
            rst = 1'b1;
            repeat (3) @(posedge clk);
            rst <= 1'b0;
            // two frames to take E, then the launches of three events
            repeat (96) @(posedge clk);
            repeat (3) begin
                @(posedge clk);
                while (!launch) @(posedge clk);
                launch_cycle = 48 * event_count + slot_count;
                expected_cycle = launch_cycle_for(position, event_number);
                if (launch_cycle != expected_cycle) begin
                    if (errors < 10)
                        $display("FAIL e_pos %0d: launch at core cycle %0d of event %0d, expected %0d",
                                 position, launch_cycle, event_number, expected_cycle);
                    errors = errors + 1;
                end
                checked = checked + 1;
            end
        end
        $display("checked %0d launches", checked);
        if (errors == 0)
            $display("PASS tm_launch");
        $finish;
    end

endmodule
