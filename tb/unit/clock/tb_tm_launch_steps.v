`timescale 1ps/1ps

module tb_tm_launch_steps;

    parameter integer CORE_OFFSET_PS = 1667;   // core slot 0 after right slot 0
    parameter integer MOVE_DELAY_PS  = 0;      // added to the route of E into the core
    parameter integer MIN_SPACING    = 43;     // core cycles between two launches

`include "tb/unit/clock/tb_tm_launch_harness.vh"

    // EXPECTED LAUNCHES
    // E moves on the right edge that starts slot 37 of event MOVE_EVENT, 370 ns
    // after right slot 0, so the events from MOVE_EVENT + 1 on use the new E.
    // Event n is launched at core cycle 48 n + the first cycle at least ten
    // core periods after its last bit, unless its E is before the E of the
    // event before.
    localparam integer MOVE_EVENT = 4;

    integer old_e;
    integer new_e;

    function integer e_of;
        input integer n;
        e_of = (n > MOVE_EVENT) ? new_e : old_e;
    endfunction

    function integer launch_cycle_of;
        input integer n;
        launch_cycle_of = launch_cycle_for(e_of(n), n);
    endfunction

    function launched_event;
        input integer n;
        launched_event = e_of(n) >= e_of(n - 1);
    endfunction

    // RIGHT SIDE E
    // Core slot 0 of event 0 starts one period before the edge that leaves
    // it, and right slot 0 CORE_OFFSET_PS before that.
    time origin;

    always @(posedge clk)
        if (!rst && slot_count == 6'd0 && event_count == 24'd0)
            origin = $time - 8332 - CORE_OFFSET_PS;

    // EVENT NUMBER AGE
    // The slot reader needs the number of a launch from four cycles before it.
    reg [23:0] number_before;
    integer    number_age;

    always @(posedge clk) begin
        number_before <= event_number;
        number_age <= (event_number != number_before) ? 0 : number_age + 1;
    end

    // CHECK
    integer errors;
    integer checked;
    integer skipped;
    integer pair;
    integer n;
    integer last_cycle;
    integer cycle;
    integer expected_event;
    integer step;
    integer spacing_min;

    initial begin
        errors = 0;
        checked = 0;
        skipped = 0;
        spacing_min = 1000;
        rst = 1'b1;
        e_valid = 1'b1;
        for (pair = 0; pair < 160 * 8; pair = pair + 1) begin
            old_e = pair / 8;
            case (pair % 8)
                0: step = 2;
                1: step = 8;
                2: step = 40;
                3: step = 79;
                4: step = -2;
                5: step = -8;
                6: step = -40;
                default: step = -80;
            endcase
            new_e = ((old_e + step) % 160 + 160) % 160;
            e_pos = old_e;
            rst = 1'b1;
            repeat (3) @(posedge clk);
            rst <= 1'b0;
            fork
                begin
                    wait (!rst && event_count == MOVE_EVENT && slot_count == 6'd1);
                    #(origin + 400000 * MOVE_EVENT + 370000 + MOVE_DELAY_PS - $time);
                    e_pos = new_e;
                end
                begin
                    // events 2 to 9
                    last_cycle = -1000;
                    expected_event = 2;
                    while (expected_event < 10) begin
                        @(posedge clk);
                        if (launch) begin
                            cycle = 48 * event_count + slot_count;
                            while (expected_event < 10 && !launched_event(expected_event)) begin
                                expected_event = expected_event + 1;
                                skipped = skipped + 1;
                            end
                            if (event_number >= 2) begin
                                if (event_number != expected_event || cycle != launch_cycle_of(expected_event)) begin
                                    if (errors < 10)
                                        $display("FAIL E %0d to %0d: launch of event %0d at core cycle %0d, expected event %0d at %0d",
                                                 old_e, new_e, event_number, cycle, expected_event,
                                                 launch_cycle_of(expected_event));
                                    errors = errors + 1;
                                end
                                if (event_number != number_before || number_age < 3) begin
                                    if (errors < 10)
                                        $display("FAIL E %0d to %0d: number %0d not held for four cycles before its launch",
                                                 old_e, new_e, event_number);
                                    errors = errors + 1;
                                end
                                if (cycle - last_cycle < MIN_SPACING) begin
                                    if (errors < 10)
                                        $display("FAIL E %0d to %0d: launches %0d core cycles apart", old_e, new_e,
                                                 cycle - last_cycle);
                                    errors = errors + 1;
                                end
                                if (cycle - last_cycle < spacing_min)
                                    spacing_min = cycle - last_cycle;
                                last_cycle = cycle;
                                checked = checked + 1;
                                expected_event = event_number + 1;
                            end
                        end
                    end
                end
            join
        end
        $display("checked %0d launches, %0d events without a launch, launches at least %0d core cycles apart",
                 checked, skipped, spacing_min);
        if (errors == 0 && skipped > 0)
            $display("PASS tm_launch");
        $finish;
    end

endmodule
