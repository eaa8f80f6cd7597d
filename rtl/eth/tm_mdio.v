// Clause 22 MDIO master with MDC at the system clock divided by 64.
module tm_mdio (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [27:0] command,     // operation 27:26, PHY 25:21, register 20:16, data 15:0
    output wire        busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    wire mdio_sync;

    tm_sys_sync input_sync (
        .clk (clk),
        .in  (mdio_in),
        .out (mdio_sync)
    );

    reg        active;
    reg [5:0]  divider;
    reg [6:0]  bit_index;
    reg [63:0] frame;
    reg        reading;

    assign busy = active;

    wire load = !active && start && (command[27:26] == 2'b01 || command[27:26] == 2'b10);

    always @(posedge clk) begin
        if (rst) begin
            active    <= 1'b0;
            divider   <= 6'd0;
            mdc       <= 1'b0;
            mdio_oe   <= 1'b0;
            mdio_out  <= 1'b1;
            read_data <= 16'd0;
        end else if (!active) begin
            mdc <= 1'b0;
            if (load) begin
                active  <= 1'b1;
                divider <= 6'd0;
            end
        end else begin
            divider <= divider + 6'd1;

            // drive on the falling edge of MDC, sample on the rising edge
            if (divider == 6'd0) begin
                mdc      <= 1'b0;
                mdio_out <= frame[63];
                mdio_oe  <= !(reading && bit_index >= 7'd46) && !bit_index[6];
                if (bit_index[6])
                    active <= 1'b0;
            end
            if (divider == 6'd32) begin
                mdc <= 1'b1;
                if (reading && bit_index >= 7'd48)
                    read_data <= {read_data[14:0], mdio_sync};
            end
        end
    end

    // FRAME
    // The shift register has no reset, so that the system reset stays out of
    // its 72 enables. Its contents matter only while active is set.
    wire shift = active && divider == 6'd63;

    always @(posedge clk) begin
        if (load) begin
            bit_index <= 7'd0;
            reading   <= command[27];
            // preamble, start, operation, addresses, turnaround and data
            frame     <= {32'hFFFFFFFF, 2'b01, command[27:16],
                          command[27] ? 2'b11 : 2'b10, command[15:0]};
        end else if (shift) begin
            frame     <= {frame[62:0], 1'b1};
            bit_index <= bit_index + 7'd1;
        end
    end

endmodule
