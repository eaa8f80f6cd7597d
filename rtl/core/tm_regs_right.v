// Register slave of the right lane domain, with the input end and lanes 15 to 29.
module tm_regs_right #(
    parameter [15:0] DEFAULT_ALIGN_TIMEOUT = 16'd2500,
    parameter [7:0]  DEFAULT_SKEW_WINDOW   = 8'd16,
    parameter [7:0]  DEFAULT_SIDE_OFFSET   = 8'd0
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          bus_valid,
    input  wire          bus_write,
    input  wire [19:0]   bus_address,
    input  wire [31:0]   bus_wdata,
    output reg           bus_ready,
    output reg  [1:0]    bus_error,
    output reg  [31:0]   bus_rdata,

    input  wire [15*64-1:0] lane_status,
    input  wire          e_valid,
    input  wire [7:0]    e_pos,
    input  wire [15:0]   step_count,
    input  wire [15:0]   return_count,
    input  wire [15:0]   late_count,      // output frames sent without their summary

    output reg  [15:0]   align_timeout,
    output reg  [7:0]    skew_window,
    output reg  [7:0]    side_offset,     // read by the left lanes without a synchronizer
    output reg  [29:0]   end_enable
);

    localparam [1:0] OK          = 2'd0;
    localparam [1:0] BAD_ADDRESS = 2'd1;
    localparam [1:0] ACCESS      = 2'd2;

    // Configuration keeps its value through a lane reset.
    initial begin
        align_timeout = DEFAULT_ALIGN_TIMEOUT;
        skew_window   = DEFAULT_SKEW_WINDOW;
        side_offset   = DEFAULT_SIDE_OFFSET;
        end_enable    = 30'h3FFFFFFF;
    end

    wire       upper_zero  = bus_address[19:6] == 14'd0;
    wire       status_word = upper_zero && !bus_address[5] && bus_address[4:0] < 5'd30;
    wire       end_word    = upper_zero && bus_address[5:0] >= 6'h20 && bus_address[5:0] <= 6'h27;
    wire       writable    = end_word && bus_address[2:0] >= 3'd3 && bus_address[2:0] != 3'd7;

    // A request is decoded as it arrives and answered one cycle later, from
    // registers, so that neither the bridge's capture register nor the lane
    // status select has the whole decode in one cycle.
    reg        request_valid;
    reg        request_write;
    reg        request_status;
    reg        request_end;
    reg        request_writable;
    reg [4:0]  request_word;
    reg [29:0] request_wdata;

    always @(posedge clk) begin
        request_valid    <= bus_valid && !rst;
        request_write    <= bus_write;
        request_status   <= status_word;
        request_end      <= end_word;
        request_writable <= writable;
        request_word     <= bus_address[4:0];
        request_wdata    <= bus_wdata[29:0];
    end

    wire [3:0] lane = request_word[4:1];

    reg [31:0] end_read;
    wire       unused_bits = &{1'b0, bus_wdata[31:30]};

    always @(*) begin
        case (request_word[2:0])
            3'd0:    end_read = {e_valid, 23'd0, e_pos};
            3'd1:    end_read = {16'd0, step_count};
            3'd2:    end_read = {16'd0, return_count};
            3'd3:    end_read = {16'd0, align_timeout};
            3'd4:    end_read = {24'd0, skew_window};
            3'd5:    end_read = {24'd0, side_offset};
            3'd6:    end_read = {2'd0, end_enable};
            default: end_read = {16'd0, late_count};
        endcase
    end

    always @(posedge clk) begin
        bus_ready <= 1'b0;
        if (rst) begin
            bus_error <= OK;
            bus_rdata <= 32'd0;
        end else if (request_valid) begin
            bus_ready <= 1'b1;
            bus_rdata <= 32'd0;
            bus_error <= OK;
            if (!request_status && !request_end) begin
                bus_error <= BAD_ADDRESS;
            end else if (request_write && !request_writable) begin
                bus_error <= ACCESS;
            end else if (request_write) begin
                case (request_word[2:0])
                    3'd3:    align_timeout <= request_wdata[15:0];
                    3'd4:    skew_window   <= request_wdata[7:0];
                    // The left lane receivers take this quasi-static, so it must
                    // be written only while the left lane domain is in reset.
                    3'd5:    side_offset   <= request_wdata[7:0];
                    default: end_enable    <= request_wdata[29:0];
                endcase
            end else if (request_status) begin
                bus_rdata <= lane_status[64 * lane + 32 * request_word[0] +: 32];
            end else begin
                bus_rdata <= end_read;
            end
        end
    end

endmodule
