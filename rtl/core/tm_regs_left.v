// Register slave of the left lane domain, reading the status of lanes 0 to 14.
module tm_regs_left (
    input  wire          clk,
    input  wire          rst,

    input  wire          bus_valid,
    input  wire          bus_write,
    input  wire [19:0]   bus_address,
    input  wire [31:0]   bus_wdata,
    output reg           bus_ready,
    output reg  [1:0]    bus_error,
    output reg  [31:0]   bus_rdata,

    input  wire [15*64-1:0] lane_status
);

    localparam [1:0] OK          = 2'd0;
    localparam [1:0] BAD_ADDRESS = 2'd1;
    localparam [1:0] ACCESS      = 2'd2;

    wire       status_word = bus_address[19:5] == 15'd0 && bus_address[4:0] < 5'd30;

    // A request is decoded as it arrives and answered one cycle later, from
    // registers, so that neither the bridge's capture register nor the lane
    // status select has the whole decode in one cycle.
    reg        request_valid;
    reg        request_write;
    reg        request_status;
    reg [4:0]  request_word;

    always @(posedge clk) begin
        request_valid  <= bus_valid && !rst;
        request_write  <= bus_write;
        request_status <= status_word;
        request_word   <= bus_address[4:0];
    end

    wire [3:0] lane = request_word[4:1];

    always @(posedge clk) begin
        bus_ready <= 1'b0;
        if (rst) begin
            bus_error <= OK;
            bus_rdata <= 32'd0;
        end else if (request_valid) begin
            bus_ready <= 1'b1;
            bus_rdata <= 32'd0;
            bus_error <= OK;
            if (!request_status)
                bus_error <= BAD_ADDRESS;
            else if (request_write)
                bus_error <= ACCESS;
            else
                bus_rdata <= lane_status[64 * lane + 32 * request_word[0] +: 32];
        end
    end

    wire unused_write = &{1'b0, bus_wdata};

endmodule
