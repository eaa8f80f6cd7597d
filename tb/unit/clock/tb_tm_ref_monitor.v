`timescale 1ps/1ps

module tb_tm_ref_monitor;

    parameter integer REF_PERIOD_PS = 25000;
    parameter integer REF_HIGH_PS   = 12500;
    parameter integer JITTER_PS     = 300;

    // CLOCKS
    reg clk;
    reg ref_in;
    reg ref_on;
    reg rst;
    integer seed;

    initial begin
        clk = 1'b0;
        ref_in = 1'b0;
        ref_on = 1'b1;
        rst = 1'b1;
        seed = 5;
    end

    always #4000 clk = ~clk;

    // Each reference period starts at a random point of the system period.
    initial begin
        #1377;
        forever begin
            ref_in = ref_on;
            #(REF_HIGH_PS + $dist_uniform(seed, -JITTER_PS, JITTER_PS));
            ref_in = 1'b0;
            #(REF_PERIOD_PS - REF_HIGH_PS + $dist_uniform(seed, -JITTER_PS, JITTER_PS));
        end
    end

    // DESIGN
    wire ref_back;
    wire ref_good;
    wire ref_lost;

    tm_ref_monitor #(
        .WINDOW       (1024),
        .EDGES_LOW    (320),
        .EDGES_HIGH   (336),
        .GOOD_WINDOWS (4)
    ) dut (
        .ref_in   (ref_in),
        .clk      (clk),
        .rst      (rst),
        .restart  (1'b0),
        .ref_back (ref_back),
        .ref_good (ref_good),
        .ref_lost (ref_lost)
    );

    // CHECKS
    localparam integer WINDOW_PS = 1024 * 8000;

    integer  errors;
    realtime stop_time;
    realtime back_time;
    realtime good_time;

    // The first good window raises ref_back and the fourth ref_good.
    initial begin
        back_time = 0;
        good_time = 0;
        @(posedge ref_back) back_time = $realtime;
        @(posedge ref_good) good_time = $realtime;
    end

    initial begin
        errors = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // locked reference
        #(6 * WINDOW_PS);
        if (ref_lost || !ref_good) begin
            $display("FAIL reference at %0d ps period, %0d ps high, not good after six windows: lost %0d good %0d",
                     REF_PERIOD_PS, REF_HIGH_PS, ref_lost, ref_good);
            errors = errors + 1;
        end else if (!ref_back || good_time - back_time != 3 * WINDOW_PS) begin
            $display("FAIL ref_back %0d, raised %0.0f ns before ref_good, expected three windows",
                     ref_back, (good_time - back_time) / 1000.0);
            errors = errors + 1;
        end
        fork
            begin : watch
                @(posedge ref_lost);
                $display("FAIL reference lost at %0t while it ran", $time);
                errors = errors + 1;
            end
            #(20 * WINDOW_PS) disable watch;
        join

        // loss within two windows
        ref_on = 1'b0;
        stop_time = $realtime;
        fork
            begin : wait_loss
                @(posedge ref_lost);
                $display("reference loss seen %0.0f ns after the stop", ($realtime - stop_time) / 1000.0);
            end
            begin
                #(2 * WINDOW_PS);
                if (!ref_lost) begin
                    $display("FAIL reference loss not seen two windows after the stop");
                    errors = errors + 1;
                end
                disable wait_loss;
            end
        join
        if (ref_good || ref_back) begin
            $display("FAIL ref_good %0d or ref_back %0d still set after the loss", ref_good, ref_back);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS tm_ref_monitor");
        $finish;
    end

endmodule
