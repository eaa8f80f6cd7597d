// Frame parser and request engine: ARP, IPv4 and UDP checks, register operations and the reply.
module tm_sys_engine #(
    parameter [15:0] PORT        = 16'd50000,
    parameter [8:0]  REPLY_LIMIT = 9'd368      // words, 1472 bytes of UDP payload
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        flush,
    input  wire        head_valid,
    input  wire        head_last,
    input  wire [7:0]  head_data,
    output wire        take,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,

    output reg         access_start,
    output reg         access_write,
    output reg  [31:0] access_address,
    output reg  [31:0] access_wdata,
    output reg  [31:0] issue_address,  // access_address of the next issue
    output reg         issue_bridged,  // issue_address is in a bridged domain
    input  wire        access_done,
    input  wire [2:0]  access_status,
    input  wire [31:0] access_rdata,

    output reg         tx_start,
    output reg         tx_arp,
    output reg  [47:0] peer_mac,
    output reg  [31:0] peer_ip,
    output reg  [15:0] peer_port,
    output reg  [8:0]  reply_words,
    input  wire        tx_busy,
    input  wire [8:0]  reply_read_address,
    output reg  [31:0] reply_read_data,

    output reg         request_answered,
    output reg         request_rejected
);

    localparam [15:0] MAGIC   = 16'h544D;
    localparam [7:0]  VERSION = 8'h01;

    localparam [7:0] OP_READ  = 8'h01;
    localparam [7:0] OP_WRITE = 8'h02;
    localparam [7:0] OP_BLOCK = 8'h03;

    localparam [2:0] OK         = 3'd0;
    localparam [2:0] BAD_OPCODE = 3'd5;
    localparam [2:0] TOO_LONG   = 3'd6;
    localparam [2:0] TRUNCATED  = 3'd7;

    // Bit 5 of the state marks the states that take bytes from the FIFO.
    localparam [5:0] S_IDLE           = 6'd0;
    localparam [5:0] S_CHECK          = 6'd1;
    localparam [5:0] S_DECIDE         = 6'd2;
    localparam [5:0] S_REQUEST_CHECK  = 6'd3;
    localparam [5:0] S_OP_START       = 6'd4;
    localparam [5:0] S_OP_SETTLE      = 6'd5;
    localparam [5:0] S_OP_KIND        = 6'd6;
    localparam [5:0] S_OP_DECODE      = 6'd7;
    localparam [5:0] S_OP_FIT         = 6'd8;
    localparam [5:0] S_OP_CHECK       = 6'd9;
    localparam [5:0] S_ACCESS         = 6'd10;
    localparam [5:0] S_OP_DONE        = 6'd12;
    localparam [5:0] S_OP_ADDRESS     = 6'd13;
    localparam [5:0] S_FINISH         = 6'd14;
    localparam [5:0] S_SEQUENCE       = 6'd15;
    localparam [5:0] S_SEND           = 6'd16;
    localparam [5:0] S_REQUEST_START  = 6'd17;
    localparam [5:0] S_HEADER         = 6'd32;
    localparam [5:0] S_REQUEST_HEADER = 6'd33;
    localparam [5:0] S_OP_HEADER      = 6'd34;
    localparam [5:0] S_OP_DATA        = 6'd35;
    localparam [5:0] S_DRAIN          = 6'd36;

    reg  [5:0]   state;
    reg  [335:0] header;
    reg  [5:0]   position;
    reg  [19:0]  sum;
    reg  [15:0]  remaining;
    reg  [2:0]   chunk;
    reg  [63:0]  request_header;
    reg  [63:0]  operation;
    reg  [31:0]  operation_data;
    reg  [15:0]  index;           // words read without error
    reg  [15:0]  to_issue;
    reg          issue_more;        // to_issue is not zero
    reg  [3:0]   outstanding;
    reg          bridge_outstanding;
    reg          accessing;         // state is S_ACCESS
    reg          failed;
    reg  [2:0]   operation_status;
    reg  [2:0]   first_status;
    reg          stop;
    reg          reply_pending;
    reg          arp_pending;
    reg          aborting;
    reg          mac_match;
    reg          arp_match;
    reg          ip_match;
    reg          udp_match;
    reg          sum_match;
    reg          length_match;
    reg          operation_fits;
    reg  [16:0]  operation_words;
    reg          remaining_empty;
    reg          request_known;
    reg          remaining_short;
    reg          remaining_data_short;
    reg          operation_known;
    reg          operation_read;
    reg          operation_empty;

    // REPLY BUFFER
    reg  [31:0]  reply_memory [0:511];
    reg          reply_we;
    reg  [8:0]   reply_address;
    reg  [31:0]  reply_data;

    always @(posedge clk) begin
        if (reply_we)
            reply_memory[reply_address] <= reply_data;
        reply_read_data <= reply_memory[reply_read_address];
    end

    // FIELDS
    wire [47:0] destination_mac = header[335:288];
    wire [47:0] source_mac      = header[287:240];
    wire [15:0] ethertype       = header[239:224];
    wire [7:0]  ip_version      = header[223:216];
    wire [15:0] ip_length       = header[207:192];
    wire [13:0] ip_fragment     = header[173:160];   // more-fragments flag and offset
    wire [7:0]  ip_protocol     = header[151:144];
    wire [31:0] source_ip       = header[127:96];
    wire [31:0] destination_ip  = header[95:64];
    wire [15:0] source_port     = header[63:48];
    wire [15:0] destination_port = header[47:32];
    wire [15:0] udp_length      = header[31:16];
    wire [63:0] arp_format      = header[223:160];
    wire [47:0] arp_sender_mac  = header[159:112];
    wire [31:0] arp_sender_ip   = header[111:80];
    wire [31:0] arp_target_ip   = header[31:0];

    wire [19:0] folded   = {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
    wire [15:0] ip_sum   = folded[15:0] + {12'd0, folded[19:16]};
    reg  [15:0] ip_sum_held;      // settled long before byte 41
    reg  [8:0]  reply_space;      // REPLY_LIMIT - reply_words
    wire        udp_ok   = ip_match && udp_match && sum_match && length_match;

    wire [7:0]  opcode        = operation[63:56];
    wire [15:0] count         = operation[47:32];
    wire [31:0] address       = operation[31:0];
    wire        is_read       = opcode == OP_READ || opcode == OP_BLOCK;
    wire [16:0] words_needed  = (opcode == OP_READ) ? 17'd3 : (opcode == OP_BLOCK) ? 17'd2 + {1'b0, count} : 17'd2;
    wire [15:0] access_count  = (opcode == OP_BLOCK) ? count : 16'd1;
    wire [31:0] next_address  = issue_address + 32'd1;

    function bridged;
        input [11:0] top_bits;     // address bits 31:20
        bridged = top_bits[11:4] == 8'd0 && (top_bits[3:0] == 4'h1 || top_bits[3:0] == 4'h2
                                             || top_bits[3:0] == 4'h3);
    endfunction

    // The next address leaves the region of issue_address only where the
    // offset wraps, so its check follows from issue_bridged without the adder.
    wire next_bridged = &issue_address[19:0] ? issue_address[31:24] == 8'd0 && issue_address[23:20] <= 4'h2
                                             : issue_bridged;

    // Accesses to the system and spy registers are issued back to back and
    // return in order after a fixed latency. A bridged access goes out alone,
    // after every earlier one is done, so none is issued past a failure.
    wire issue = accessing && issue_more && !failed && !aborting && !flush
                 && !bridge_outstanding && (!issue_bridged || outstanding == 4'd0);

    // The flag follows state == S_ACCESS on its own, so that the issue
    // decision, which enables about a hundred registers, does not decode
    // the state. S_OP_CHECK is the only way in and the access end the only
    // way out, besides a reset.
    always @(posedge clk)
        if (rst)
            accessing <= 1'b0;
        else if (state == S_OP_CHECK)
            accessing <= operation_fits && operation_known && !operation_empty && !flush;
        else if (accessing)
            accessing <= issue || outstanding != 4'd0;

    wire taking = state[5];

    assign take = taking && head_valid && !flush;

    wire early_end = take && head_last && state != S_DRAIN;

    always @(posedge clk) begin
        access_start     <= 1'b0;
        tx_start         <= 1'b0;
        reply_we         <= 1'b0;
        request_answered <= 1'b0;
        request_rejected <= 1'b0;

        // byte intake
        if (take) begin
            if (state == S_HEADER)
                header <= {header[327:0], head_data};
            else
                remaining <= remaining - 16'd1;
            if (state == S_REQUEST_HEADER)
                request_header <= {request_header[55:0], head_data};
            if (state == S_OP_HEADER)
                operation <= {operation[55:0], head_data};
            if (state == S_OP_DATA)
                operation_data <= {operation_data[23:0], head_data};
            chunk <= chunk + 3'd1;
        end

        // these lag remaining by a cycle, so they are read only in states
        // entered at least two cycles after the last byte was taken
        ip_sum_held          <= ip_sum;
        remaining_empty      <= remaining == 16'd0;
        remaining_short      <= remaining < 16'd8;
        remaining_data_short <= remaining < 16'd4;

        // The access registers are read only with access_start, so they load
        // in every cycle and only the issue itself waits for the decision.
        access_write   <= opcode == OP_WRITE;
        access_address <= issue_address;
        access_wdata   <= operation_data;

        // An issue happens only in S_ACCESS, so it needs no state decode here.
        if (issue) begin
            access_start  <= 1'b1;
            issue_address <= next_address;
            issue_bridged <= next_bridged;
            to_issue      <= to_issue - 16'd1;
            issue_more    <= to_issue != 16'd1;
            if (issue_bridged)
                bridge_outstanding <= 1'b1;
        end

        // access results, in S_ACCESS only
        if (accessing) begin
            outstanding <= outstanding + {3'd0, issue} - {3'd0, access_done};

            // results after the first failure belong to accesses that are dropped
            if (access_done) begin
                bridge_outstanding <= 1'b0;
                if (!failed && access_status != OK) begin
                    operation_status <= access_status;
                    failed           <= 1'b1;
                end else if (!failed && operation_read) begin
                    reply_we      <= 1'b1;
                    reply_address <= reply_words + 9'd2 + index[8:0];
                    reply_data    <= access_rdata;
                    index         <= index + 16'd1;
                end
            end
        end

        case (state)
            // frame start
            S_IDLE: begin
                aborting <= 1'b0;
                // tx_start is still high in the cycle before the transmitter turns busy
                if (head_valid && !tx_busy && !tx_start) begin
                    position      <= 6'd0;
                    sum           <= 20'd0;
                    reply_pending <= 1'b0;
                    arp_pending   <= 1'b0;
                    state         <= S_HEADER;
                end
            end

            S_HEADER:
                if (take) begin
                    if (position >= 6'd14 && position <= 6'd33)
                        sum <= sum + (position[0] ? {12'd0, head_data} : {4'd0, head_data, 8'd0});
                    position <= position + 6'd1;
                    if (position == 6'd41)
                        state <= S_CHECK;
                end

            // header checks are registered first and combined in the next cycle
            S_CHECK: begin
                mac_match    <= destination_mac == local_mac || destination_mac == 48'hFFFFFFFFFFFF;
                arp_match    <= ethertype == 16'h0806 && arp_format == 64'h0001080006040001
                                && arp_target_ip == local_ip;
                ip_match     <= ethertype == 16'h0800 && ip_version == 8'h45
                                && ip_fragment[13:0] == 14'd0 && ip_protocol == 8'h11
                                && destination_ip == local_ip;
                udp_match    <= destination_port == PORT && udp_length >= 16'd16;
                sum_match    <= ip_sum_held == 16'hFFFF;
                length_match <= ip_length == udp_length + 16'd20;
                state        <= S_DECIDE;
            end

            S_DECIDE: begin
                chunk <= 3'd0;
                if (mac_match && arp_match) begin
                    arp_pending <= 1'b1;
                    peer_mac    <= arp_sender_mac;
                    peer_ip     <= arp_sender_ip;
                    state       <= S_DRAIN;
                end else if (mac_match && udp_ok) begin
                    peer_mac  <= source_mac;
                    peer_ip   <= source_ip;
                    peer_port <= source_port;
                    remaining <= udp_length - 16'd8;
                    state     <= S_REQUEST_HEADER;
                end else begin
                    state <= S_DRAIN;
                end
            end

            // request header
            S_REQUEST_HEADER:
                if (take && chunk == 3'd7)
                    state <= S_REQUEST_CHECK;

            S_REQUEST_CHECK: begin
                request_known <= request_header[63:40] == {MAGIC, VERSION};
                reply_words   <= 9'd2;
                reply_space   <= REPLY_LIMIT - 9'd2;
                first_status  <= OK;
                stop          <= 1'b0;
                state         <= S_REQUEST_START;
            end

            S_REQUEST_START:
                if (request_known) begin
                    state <= S_OP_START;
                end else begin
                    request_rejected <= 1'b1;
                    state            <= S_DRAIN;
                end

            // operation header
            S_OP_START: begin
                chunk <= 3'd0;
                if (aborting || stop || remaining_empty) begin
                    state <= S_FINISH;
                end else if (remaining_short) begin
                    if (first_status == OK)
                        first_status <= TRUNCATED;
                    state <= S_FINISH;
                end else begin
                    state <= S_OP_HEADER;
                end
            end

            S_OP_HEADER:
                if (take && chunk == 3'd7)
                    state <= S_OP_SETTLE;

            S_OP_SETTLE: begin
                chunk <= 3'd0;
                state <= S_OP_KIND;
            end

            S_OP_KIND:
                if (opcode != OP_WRITE) begin
                    state <= S_OP_DECODE;
                end else if (remaining_data_short) begin
                    if (first_status == OK)
                        first_status <= TRUNCATED;
                    state <= S_FINISH;
                end else begin
                    state <= S_OP_DATA;
                end

            S_OP_DATA:
                if (take && chunk == 3'd3)
                    state <= S_OP_DECODE;

            // operation check
            S_OP_DECODE: begin
                operation_words <= words_needed;
                operation_known <= opcode == OP_READ || opcode == OP_WRITE || opcode == OP_BLOCK;
                operation_read  <= is_read;
                operation_empty <= opcode == OP_BLOCK && count == 16'd0;
                state           <= S_OP_FIT;
            end

            S_OP_FIT: begin
                operation_fits <= operation_words <= {8'd0, reply_space};
                state          <= S_OP_CHECK;
            end

            S_OP_CHECK: begin
                index              <= 16'd0;
                to_issue           <= access_count;
                issue_more         <= 1'b1;
                issue_address      <= address;
                issue_bridged      <= bridged(address[31:20]);
                outstanding        <= 4'd0;
                bridge_outstanding <= 1'b0;
                failed             <= 1'b0;
                operation_status   <= OK;
                if (!operation_fits) begin
                    if (first_status == OK)
                        first_status <= TOO_LONG;
                    state <= S_FINISH;
                end else if (!operation_known) begin
                    operation_status <= BAD_OPCODE;
                    stop             <= 1'b1;
                    state            <= S_OP_DONE;
                end else if (operation_empty) begin
                    state <= S_OP_DONE;
                end else begin
                    state <= S_ACCESS;
                end
            end

            // register accesses
            S_ACCESS:
                if (!issue && outstanding == 4'd0)
                    state <= S_OP_DONE;

            // operation result
            S_OP_DONE: begin
                reply_we      <= 1'b1;
                reply_address <= reply_words;
                reply_data    <= {opcode, 5'd0, operation_status, index};
                if (first_status == OK)
                    first_status <= operation_status;
                state <= S_OP_ADDRESS;
            end

            S_OP_ADDRESS: begin
                reply_we      <= 1'b1;
                reply_address <= reply_words + 9'd1;
                reply_data    <= address;
                reply_words   <= reply_words + 9'd2 + index[8:0];
                reply_space   <= reply_space - 9'd2 - index[8:0];
                state         <= S_OP_START;
            end

            // reply header
            S_FINISH: begin
                reply_we      <= 1'b1;
                reply_address <= 9'd0;
                reply_data    <= {MAGIC, VERSION, 5'd0, first_status};
                state         <= S_SEQUENCE;
            end

            S_SEQUENCE: begin
                reply_we      <= 1'b1;
                reply_address <= 9'd1;
                reply_data    <= request_header[31:0];
                reply_pending <= 1'b1;
                state         <= aborting ? S_IDLE : S_DRAIN;
            end

            // rest of the frame
            S_DRAIN:
                if (take && head_last)
                    state <= (reply_pending || arp_pending) ? S_SEND : S_IDLE;

            S_SEND: begin
                tx_start         <= 1'b1;
                tx_arp           <= arp_pending;
                request_answered <= reply_pending;
                state            <= S_IDLE;
            end

            default:
                state <= S_IDLE;
        endcase

        // Aborts override only the state. The other registers may take a
        // step in that cycle, which is harmless because a new frame sets them
        // again before they are used.
        if (flush)
            aborting <= 1'b1;
        if (flush && state != S_ACCESS && state != S_SEND)
            state <= S_IDLE;    // the receive FIFO was cleared under this frame
        else if (early_end)
            state <= S_IDLE;

        if (rst) begin
            state    <= S_IDLE;
            aborting <= 1'b0;
        end
    end

endmodule
