// Packed vector testbench harness, included in the module body.

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #3.125 clk = ~clk;

    // The expected result is the low end of every vector line.
    reg  [WIDTH-1:0]       vectors [0:9999];
    reg  [WIDTH-1:0]       current;
    reg                    start = 1'b0;
    wire                   done;
    wire [RESULT_BITS-1:0] result;     // driven by the including testbench
    wire [RESULT_BITS-1:0] expected = current[RESULT_BITS-1:0];

    integer events;
    integer errors = 0;
    integer finished = 0;
    integer event_index;
    integer gap;
    integer held;
    integer seed = SEED;
    integer cycle = 0;
    integer start_cycle = 0;
    reg [RESULT_BITS-1:0] last_expected = {RESULT_BITS{1'b0}};
    reg [8*256-1:0] path;

    // CHECKS
    // Every signal is sampled at the clock edge, so done counts edges from
    // the edge that took start.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (start) begin
            start_cycle <= cycle;
            if (finished > 0 && result !== last_expected) begin
                $display("FAIL event %0d: %0s changed to %h before the next done", finished - 1, RESULT, result);
                errors = errors + 1;
            end
        end
        if (done) begin
            if (cycle - start_cycle != LATENCY) begin
                $display("FAIL event %0d: done after %0d cycles", finished, cycle - start_cycle);
                errors = errors + 1;
            end else if (result !== expected) begin
                report_mismatch;
                errors = errors + 1;
            end
            last_expected <= expected;
            finished = finished + 1;
        end
    end

    // STIMULUS
    initial begin
        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("events=%d", events)) begin
            $display("FAIL %0s needs +vectors and +events", UNIT);
            $finish;
        end
        $readmemh(path, vectors, 0, events - 1);
        current = {WIDTH{1'b0}};
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (3) @(posedge clk);

        for (event_index = 0; event_index < events; event_index = event_index + 1) begin
            current <= vectors[event_index];
            start   <= 1'b1;
            apply_inputs;
            @(posedge clk);
            start <= 1'b0;
            after_start(held);
            gap = 48 + ($random(seed) & 7);
            repeat (gap - 1 - held) @(posedge clk);
        end

        if (finished != events)
            $display("FAIL %0s %0d starts, %0d done", UNIT, events, finished);
        else if (errors == 0)
            $display("PASS %0s %0d events", UNIT, events);
        else
            $display("FAIL %0s %0d errors in %0d events", UNIT, errors, events);
        $finish;
    end
