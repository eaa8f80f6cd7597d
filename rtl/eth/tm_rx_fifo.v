// Receive frame FIFO from the RGMII receive clock to the system clock.
module tm_rx_fifo #(
    parameter integer ADDRESS_BITS = 11
) (
    input  wire       write_clk,
    input  wire       write_domain_reset,
    input  wire       in_valid,
    input  wire       in_first,
    input  wire       in_last,
    input  wire       in_good,      // with in_last
    input  wire [7:0] in_data,
    output reg        frame_stored,
    output reg        frame_dropped,

    input  wire       read_clk,
    input  wire       read_domain_reset,
    output wire       flush,        // read side held in reset
    output wire       head_valid,
    output wire       head_last,
    output wire [7:0] head_data,
    input  wire       take
);

    localparam integer DEPTH = 1 << ADDRESS_BITS;
    localparam integer PB    = ADDRESS_BITS + 1;
    localparam integer ROOM  = DEPTH - 3;

    function [PB-1:0] to_gray;
        input [PB-1:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [PB-1:0] from_gray;
        input [PB-1:0] gray;
        integer i;
        begin
            from_gray[PB-1] = gray[PB-1];
            for (i = PB - 2; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction

    // RESETS
    // A reset of either domain clears both sides, so that the two pointers
    // always restart together and old frames are never read again.
    wire write_reset;
    // The engine also sees the read reset as a level, to drop the frame it is parsing.
    /* verilator lint_off SYNCASYNCNET */
    wire read_reset;
    /* verilator lint_on SYNCASYNCNET */

    // The read domain reset is a net of the whole system domain. It enters
    // the write side from a register of its own, which the placer puts
    // beside the write side synchronizer, so that the crossing starts at a
    // register of one load and stays inside its reset bound. The register
    // is set at once by the read domain reset and is released one read
    // clock later. keep on the process holds it apart from the system unit's
    // own reset copy, which has the same inputs, and keep on the register
    // holds its name for the crossing check.
    (* keep *) reg read_reset_copy;

    initial read_reset_copy = 1'b1;

    (* keep *) always @(posedge read_clk or posedge read_domain_reset) begin
        if (read_domain_reset)
            read_reset_copy <= 1'b1;
        else
            read_reset_copy <= 1'b0;
    end

    tm_sys_reset_sync write_reset_sync (
        .clk         (write_clk),
        .async_reset (write_domain_reset | read_reset_copy),
        .reset       (write_reset)
    );

    tm_sys_reset_sync read_reset_sync (
        .clk         (read_clk),
        .async_reset (read_domain_reset | write_domain_reset),
        .reset       (read_reset)
    );

    assign flush = read_reset;

    reg [8:0]    memory [0:DEPTH-1];
    reg          read_ready;
    reg [PB-1:0] read_gray;

    // WRITE SIDE
    // Pointers reset asynchronously so that a side whose clock has stopped
    // still clears them.
    reg [PB-1:0] write_pointer;
    reg [PB-1:0] commit_pointer;
    reg [PB-1:0] publish_pointer;
    reg [PB-1:0] publish_gray;
    reg          in_frame;
    reg          overflow;
    reg          read_ready_write;
    reg [PB-1:0] read_gray_write;
    (* tm_cdc = "gray:8.0", keep *) reg [PB-1:0] read_gray_meta;
    (* tm_cdc = "sync:8.0", keep *) reg          read_ready_meta;

    reg  [PB-1:0] read_pointer_write;
    wire          frame_start = in_valid & in_first;
    wire          accept      = frame_start ? read_ready_write : in_frame;
    wire [PB-1:0] base        = frame_start ? commit_pointer : write_pointer;
    wire [PB-1:0] used        = write_pointer - read_pointer_write;
    reg           fits;
    wire          store       = in_valid & accept & fits & (frame_start | ~overflow);

    always @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_pointer    <= {PB{1'b0}};
            commit_pointer   <= {PB{1'b0}};
            publish_pointer  <= {PB{1'b0}};
            publish_gray     <= {PB{1'b0}};
            in_frame         <= 1'b0;
            overflow         <= 1'b0;
            fits             <= 1'b0;
            read_gray_meta   <= {PB{1'b0}};
            read_gray_write  <= {PB{1'b0}};
            read_pointer_write <= {PB{1'b0}};
            read_ready_meta  <= 1'b0;
            read_ready_write <= 1'b0;
            frame_stored     <= 1'b0;
            frame_dropped    <= 1'b0;
        end else begin
            read_gray_meta   <= read_gray;
            read_gray_write  <= read_gray_meta;
            read_ready_meta  <= read_ready;
            read_ready_write <= read_ready_meta;
            frame_stored     <= 1'b0;
            frame_dropped    <= 1'b0;

            // Room is judged two cycles late with three entries of margin,
            // which keeps the Gray decode and the subtraction off the write path.
            read_pointer_write <= from_gray(read_gray_write);
            fits <= used < ROOM[PB-1:0];

            // publish one step per cycle so that the Gray code changes one bit at a time
            if (publish_pointer != commit_pointer)
                publish_pointer <= publish_pointer + 1'b1;
            publish_gray <= to_gray(publish_pointer);

            if (in_valid) begin
                if (frame_start) begin
                    in_frame <= read_ready_write;
                    overflow <= 1'b0;
                end
                if (store)
                    write_pointer <= base + 1'b1;
                else
                    write_pointer <= base;
                if (accept & ~store)
                    overflow <= 1'b1;

                if (in_last) begin
                    in_frame <= 1'b0;
                    if (store & in_good) begin
                        commit_pointer <= base + 1'b1;
                        frame_stored   <= 1'b1;
                    end else begin
                        write_pointer <= commit_pointer;
                        frame_dropped <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge write_clk) begin
        if (store)
            memory[base[ADDRESS_BITS-1:0]] <= {in_last, in_data};
    end

    // READ SIDE
    reg [PB-1:0] read_pointer;
    reg [PB-1:0] write_gray_read;
    (* tm_cdc = "gray:8.0", keep *) reg [PB-1:0] write_gray_meta;
    reg          ram_valid;
    (* tm_cdc = "schedule:10.0", keep *) reg [8:0] ram_data;
    reg          head_full;
    reg [8:0]    head_word;

    reg  [PB-1:0] write_pointer_read;
    wire          can_read = read_pointer != write_pointer_read;
    wire          move     = ram_valid & (~head_full | take);
    wire          issue    = can_read & (~ram_valid | move);

    always @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_ready      <= 1'b0;
            read_pointer    <= {PB{1'b0}};
            read_gray       <= {PB{1'b0}};
            write_gray_meta <= {PB{1'b0}};
            write_gray_read <= {PB{1'b0}};
            write_pointer_read <= {PB{1'b0}};
            ram_valid       <= 1'b0;
            head_full       <= 1'b0;
            head_word       <= 9'd0;
        end else begin
            read_ready      <= 1'b1;
            write_gray_meta <= publish_gray;
            write_gray_read <= write_gray_meta;
            write_pointer_read <= from_gray(write_gray_read);
            read_gray       <= to_gray(read_pointer);

            if (issue)
                read_pointer <= read_pointer + 1'b1;
            ram_valid <= issue | (ram_valid & ~move);

            if (move) begin
                head_full <= 1'b1;
                head_word <= ram_data;
            end else if (take) begin
                head_full <= 1'b0;
            end
        end
    end

    always @(posedge read_clk) begin
        if (issue)
            ram_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
    end

    assign head_valid = head_full;
    assign head_last  = head_word[8];
    assign head_data  = head_word[7:0];

endmodule
