// Reference-loss monitor that counts reference edges in the system clock domain.
module tm_ref_monitor #(
    parameter integer WINDOW       = 1024,  // system cycles per count
    parameter integer EDGES_LOW    = 320,   // 327.68 reference edges are expected
    parameter integer EDGES_HIGH   = 336,
    parameter integer GOOD_WINDOWS = 16     // windows in frequency before ref_good
) (
    input  wire ref_in,      // reference pin, sampled as data
    input  wire clk,
    input  wire rst,
    input  wire restart,     // count GOOD_WINDOWS again from now
    output reg  ref_back,    // a good window since the restart, and no bad one
    output reg  ref_good,
    output reg  ref_lost
);

    // EDGE COUNTER
    localparam integer WINDOW_LAST = WINDOW - 1;
    localparam integer GOOD_LAST = GOOD_WINDOWS - 1;

    // The reference pin is sampled as data. It reaches a register clock only
    // over fabric routing, which failed hold in the routed device. Both of its
    // 12.5 ns half periods are longer than the 8 ns sample period, and each
    // rising edge is counted once.
    wire ref_sync;
    reg  ref_last;
    wire ref_rise = ref_sync && !ref_last;
    reg  [15:0] window_count;
    reg  [15:0] edge_count;
    reg  [7:0]  good_count;

    tm_sync sync_reference (
        .clk (clk),
        .in  (ref_in),
        .out (ref_sync)
    );

    always @(posedge clk)
        if (rst) begin
            ref_last <= 1'b0;
            window_count <= 16'd0;
            edge_count <= 16'd0;
            good_count <= 8'd0;
            ref_back <= 1'b0;
            ref_good <= 1'b0;
            ref_lost <= 1'b1;
        end else begin
            ref_last <= ref_sync;
            if (restart) begin
                good_count <= 8'd0;
                ref_back <= 1'b0;
                ref_good <= 1'b0;
            end
            if (window_count == WINDOW_LAST[15:0]) begin
                window_count <= 16'd0;
                edge_count <= {15'd0, ref_rise};
                if (edge_count >= EDGES_LOW[15:0] && edge_count <= EDGES_HIGH[15:0]) begin
                    ref_lost <= 1'b0;
                    if (!restart) begin
                        ref_back <= 1'b1;
                        if (good_count == GOOD_LAST[7:0])
                            ref_good <= 1'b1;
                        else
                            good_count <= good_count + 8'd1;
                    end
                end else begin
                    ref_lost <= 1'b1;
                    ref_back <= 1'b0;
                    ref_good <= 1'b0;
                    good_count <= 8'd0;
                end
            end else begin
                window_count <= window_count + 16'd1;
                edge_count <= edge_count + {15'd0, ref_rise};
            end
        end

endmodule
