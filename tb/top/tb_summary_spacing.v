`timescale 1ps/1ps
module tb_summary_spacing (
    output wire ok
);

    localparam real    CORE_MHZ = 120.0;
    localparam real    SPACING_MIN_PS = 2.0 * 1.0e6 / CORE_MHZ;  // two core cycles
    localparam integer REPORT_LIMIT = 20;

    // WRITES PER HALF
    reg        written [0:1];
    reg [63:0] write_ps [0:1];
    reg [15:0] write_number [0:1];
    reg        payload_first [0:1];      // a payload word went into the half before its summary
    integer    payload_words [0:1];      // payload words since the last summary of the half

    // CAPTURES
    integer    checked;
    integer    unwritten;
    integer    short;
    integer    unordered;
    integer    own_event;
    reg [63:0] spacing_min_ps;
    reg [63:0] capture_ps;
    reg        capture_half;
    reg        captured;

    initial begin
        written[0] = 1'b0;
        written[1] = 1'b0;
        payload_first[0] = 1'b0;
        payload_first[1] = 1'b0;
        payload_words[0] = 0;
        payload_words[1] = 0;
        checked = 0;
        unwritten = 0;
        short = 0;
        unordered = 0;
        own_event = 0;
        spacing_min_ps = 64'hFFFF_FFFF_FFFF_FFFF;
        captured = 1'b0;
    end

    assign ok = checked > 0 && short == 0 && unordered == 0;

    // CORE SIDE
    reg        half;
    reg        payload_half;
    reg [63:0] spacing_ps;

    always @(posedge tb_top.dut.output_path.core_clk) begin
        if (tb_top.dut.output_path.ob_meta_we === 1'b1) begin
            // summaries are kept by event number parity, track words by the core's own half
            half = tb_top.dut.output_path.ob_meta_data[112] === 1'b1;
            payload_half = tb_top.dut.output_path.ob_meta_half === 1'b1;
            written[half] = 1'b1;
            write_ps[half] = $time;
            write_number[half] = tb_top.dut.output_path.ob_meta_data[127:112];
            payload_first[half] = payload_words[payload_half] > 0;
            payload_words[payload_half] = 0;

            // A capture of this half at the same instant may have run first
            // and measured the write before, so it is counted here.
            if (captured && capture_ps == $time && capture_half == half) begin
                short = short + 1;
                spacing_min_ps = 0;
                if (short <= REPORT_LIMIT)
                    $display("SPACING capture at %0t ps: half %0d written at the same instant", $time, half);
            end
        end
        if (tb_top.dut.output_path.ob_pay_we === 1'b1) begin
            half = tb_top.dut.output_path.ob_pay_addr[5] === 1'b1;
            payload_words[half] = payload_words[half] + 1;
        end
    end

    // OUTPUT SIDE
    reg        read_half;
    reg [23:0] number;

    always @(posedge tb_top.dut.output_path.clk)
        if (tb_top.dut.output_path.capture === 1'b1 && tb_top.dut.output_path.rst === 1'b0) begin
            number = tb_top.dut.output_path.next_number;
            read_half = number[0] === 1'b1;
            captured = 1'b1;
            capture_ps = $time;
            capture_half = read_half;
            if (!written[read_half]) begin
                unwritten = unwritten + 1;
            end else begin
                checked = checked + 1;
                spacing_ps = $time - write_ps[read_half];
                if (spacing_ps < spacing_min_ps)
                    spacing_min_ps = spacing_ps;
                if (write_number[read_half] == number[15:0])
                    own_event = own_event + 1;
                if (spacing_ps < SPACING_MIN_PS) begin
                    if (short < REPORT_LIMIT)
                        $display("SPACING event %0d at %0t ps: half %0d read %0.3f ns after its summary write",
                                 number, $time, read_half, spacing_ps / 1000.0);
                    short = short + 1;
                end
                if (!payload_first[read_half]) begin
                    if (unordered < REPORT_LIMIT)
                        $display("SPACING event %0d at %0t ps: half %0d has no payload write before its summary",
                                 number, $time, read_half);
                    unordered = unordered + 1;
                end
            end
        end

    // SUMMARY LINE
    task report;
        begin
            if (checked > 0)
                $display("SPACING %0d captures checked, minimum %0.3f ns, %0d under %0.3f ns, %0d without payload first, %0d with no write in their half, %0d of their own event",
                         checked, spacing_min_ps / 1000.0, short, SPACING_MIN_PS / 1000.0, unordered, unwritten,
                         own_event);
            else
                $display("SPACING 0 captures checked, minimum none ns, %0d under %0.3f ns, %0d without payload first, %0d with no write in their half, 0 of their own event",
                         short, SPACING_MIN_PS / 1000.0, unordered, unwritten);
        end
    endtask

endmodule
