// Stack unit testbench harness, included in the module body.

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    // SHARED PORTS
    localparam integer TABLE_ADDRESS_BITS = $clog2(TABLE_WORDS);

    reg                          start = 1'b0;
    reg                          tbl_we = 1'b0;
    reg [TABLE_ADDRESS_BITS-1:0] tbl_addr = {TABLE_ADDRESS_BITS{1'b0}};
    reg [35:0]                   tbl_wdata = 36'd0;
    wire                         done;
    wire                         control_unknown;   // driven by the including testbench

    // VECTORS
    reg [31:0]      vec_items   [0:0];
    reg [35:0]      table_image [0:TABLE_WORDS-1];

    reg [8*512-1:0] directory;
    reg [8*512-1:0] table_file;
    reg [8*600-1:0] path;
    reg             write_table;
    integer         items;
    reg             vectors_complete;

    task load;
        begin
            if (!$value$plusargs("vectors=%s", directory)) begin
                $display("FAIL no +vectors directory");
                $finish;
            end
            $sformat(path, "%0s/items.hex", directory);
            vec_items[0] = 32'd0;
            $readmemh(path, vec_items);
            items = vec_items[0];
            if (items < 1 || items > MAX_ITEMS) begin
                $display("FAIL vectors in %0s missing or over %0d items", directory, MAX_ITEMS);
                $finish;
            end
            load_vectors(vectors_complete);
            if (!vectors_complete) begin
                $display("FAIL vectors in %0s incomplete", directory);
                $finish;
            end
            write_table = $value$plusargs("table=%s", table_file);
            if (write_table) begin
                $readmemh(table_file, table_image);
                if (^table_image[TABLE_WORDS-1] === 1'bx) begin
                    $display("FAIL table %0s unreadable", table_file);
                    $finish;
                end
            end
        end
    endtask

    // CHECKS
    integer errors = 0;
    integer started = 0;
    integer finished = 0;
    integer since_start = 0;
    integer reset_every = 0;        // reset in the middle of every n-th event when set
    integer resets = 0;
    reg     reset_since = 1'b0;     // a reset came after the last done

    task report;
        input [8*24-1:0] field;
        input integer item;
        input integer index;
        input [31:0] got;
        input [31:0] want;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL item %0d %0s %0d %0s got %h want %h", item, INDEX_NAME, index, field, got, want);
        end
    endtask

    // Outputs are checked when done rises and again in the last cycle
    // before the next done, to catch a result that does not hold.
    always @(posedge clk) begin
        if (!rst) begin
            if (control_unknown) begin
                errors = errors + 1;
                $display("FAIL unknown control output after reset");
            end
            since_start <= start ? 1 : since_start + 1;
            if (done) begin
                if (since_start != LATENCY || finished >= started) begin
                    errors = errors + 1;
                    $display("FAIL done %0d cycles after start", since_start);
                end
                check_outputs(finished);
                finished    <= finished + 1;
                reset_since <= 1'b0;
            end
            if (finished > 0 && started > finished && since_start == LATENCY - 1 && !reset_since)
                check_outputs(finished - 1);
        end
    end

    // STIMULUS
    integer item;
    integer cycle;
    integer entry;

    initial begin
        load;
        if (!$value$plusargs("reset_every=%d", reset_every))
            reset_every = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        if (write_table) begin
            for (entry = 0; entry < TABLE_WORDS; entry = entry + 1) begin
                tbl_we    <= 1'b1;
                tbl_addr  <= entry[TABLE_ADDRESS_BITS-1:0];
                tbl_wdata <= table_image[entry];
                @(posedge clk);
            end
            tbl_we <= 1'b0;
            repeat (4) @(posedge clk);
        end

        for (item = 0; item < items; item = item + 1) begin
            apply_inputs(item);
            start    <= 1'b1;
            started  <= started + 1;
            @(posedge clk);
            start <= 1'b0;
            if (reset_every > 0 && item % reset_every == reset_every - 1) begin
                // The event is cut by a reset and the next one starts in the
                // first cycle after the reset ends.
                for (cycle = 1; cycle < 1 + item % (LATENCY - 2); cycle = cycle + 1)
                    @(posedge clk);
                rst <= 1'b1;
                repeat (2) @(posedge clk);
                rst         <= 1'b0;
                finished    = finished + 1;
                reset_since = 1'b1;
                resets      = resets + 1;
            end else begin
                for (cycle = 1; cycle < GAP; cycle = cycle + 1)
                    @(posedge clk);
            end
        end
        repeat (LATENCY + 2) @(posedge clk);

        if (finished != items) begin
            errors = errors + 1;
            $display("FAIL %0d results for %0d items", finished, items);
        end
        if (errors == 0)
            $display("PASS %0s stack %0d items %0d resets %0d", UNIT, STACK, items, resets);
        else
            $display("FAIL %0s stack %0d errors %0d", UNIT, STACK, errors);
        $finish;
    end
