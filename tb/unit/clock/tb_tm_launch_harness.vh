// Launch testbench harness, included in the module body.

    reg         clk;
    reg         rst;
    reg  [5:0]  slot_count;
    reg  [23:0] event_count;
    reg  [7:0]  e_pos;
    reg         e_valid;
    wire        launch;
    wire [23:0] event_number;

    initial clk = 1'b0;
    always #4166 clk = ~clk;

    tm_launch #(.LANE_RX(10)) dut (
        .clk (clk), .rst (rst), .running (1'b1), .slot_count (slot_count), .event_count (event_count),
        .e_valid (e_valid), .e_pos (e_pos), .launch (launch), .event_number (event_number)
    );

    always @(posedge clk)
        if (rst) begin
            slot_count <= 6'd0;
            event_count <= 24'd0;
        end else if (slot_count == 6'd47) begin
            slot_count <= 6'd0;
            event_count <= event_count + 24'd1;
        end else begin
            slot_count <= slot_count + 6'd1;
        end

    // The last bit of event n leaves the pins (e + 1) * 2.5 ns after right
    // slot 0 of n, and the launch must be the first core edge at least ten
    // core periods later.
    function integer launch_cycle_for;
        input integer e;
        input integer n;
        real end_cycles;
        integer cycle;
        begin
            end_cycles = ((e + 1) * 2500.0 - CORE_OFFSET_PS) / 8333.333 + 48.0 * n;
            cycle = end_cycles + 10.0;
            if (cycle < end_cycles + 10.0)
                cycle = cycle + 1;
            launch_cycle_for = cycle;
        end
    endfunction
