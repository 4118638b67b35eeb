// Register decode
module lta_reg_decode #(
    parameter       QUADS = 4,
    // FIFO_LEVEL bits 18:16, which the eight-lane block leaves at zero
    parameter [2:0] PARTITIONS_FIELD = 3'd0
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                scan_en,
    input  wire                request_pending,
    input  wire                request_write,
    input  wire [15:0]         request_address,
    input  wire [31:0]         request_write_data,
    output wire                served,
    output wire [31:0]         served_read_data,
    input  wire [47:0]         timestamp,
    input  wire [4*QUADS-1:0]  overflow,
    input  wire [31:0]         drop_count,
    input  wire [9:0]          fifo_level,
    output wire [4*QUADS-1:0]  event_enable,
    output wire [4*QUADS-1:0]  overflow_clear,
    output wire [QUADS-1:0]    rs_req,
    output wire                rs_we,
    output wire [11:0]         rs_addr,
    output wire [31:0]         rs_wdata,
    input  wire [QUADS-1:0]    rs_ack,
    input  wire [32*QUADS-1:0] rs_rdata
);

    localparam [31:0] BLOCK_ID = 32'h4C54_4131;
    localparam        LANES = 4 * QUADS;

    integer quad;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ACCESS = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] DONE = 2'd3;

    reg [1:0] state;
    reg [1:0] next_state;

    // Start two cycles after reset, once the partitions have left theirs
    reg [1:0] ready;

    always @(posedge clk) begin
        if (!reset_n)
            ready <= 2'd0;
        else
            ready <= {ready[0], 1'b1};
    end

    wire start = (state == IDLE) & ready[1] & request_pending;

    // Capture the request
    reg        write_q;
    reg [15:0] address_q;
    reg [31:0] write_data_q;
    wire       request_clk;

    lta_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (start | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        write_q <= request_write;
        address_q <= request_address;
        write_data_q <= request_write_data;
    end

    // Decode the target
    wire [3:0] target = address_q[15:12];
    wire       low_page = (address_q[11:3] == 9'd0);
    wire       top_page = (target == 4'd0) & low_page;
    reg  [QUADS-1:0] quad_select;
    wire       select_id = top_page & (address_q[2:0] == 3'd0);
    wire       select_time_low = top_page & (address_q[2:0] == 3'd1);
    wire       select_time_high = top_page & (address_q[2:0] == 3'd2);
    wire       select_overflow = top_page & (address_q[2:0] == 3'd3);
    wire       select_drop_count = top_page & (address_q[2:0] == 3'd4);
    wire       select_fifo_level = top_page & (address_q[2:0] == 3'd5);
    wire       select_event_enable = top_page & (address_q[2:0] == 3'd6);

    always @* begin
        for (quad = 0; quad < QUADS; quad = quad + 1)
            quad_select[quad] = (target == quad[3:0] + 4'd1);
    end

    // Step through the transfer
    reg [QUADS-1:0] rs_ack_q;

    always @* begin
        case (state)
            IDLE: next_state = start ? ACCESS : IDLE;
            ACCESS: next_state = (quad_select != {QUADS{1'b0}}) ? WAIT : DONE;
            WAIT: next_state = (rs_ack_q != {QUADS{1'b0}}) ? DONE : WAIT;
            DONE: next_state = IDLE;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n)
            state <= IDLE;
        else
            state <= next_state;
    end

    wire access = (state == ACCESS);
    wire top_write = access & write_q;
    wire top_read = access & ~write_q;

    // Top registers
    reg [15:0]      time_high_q;
    reg [LANES-1:0] event_enable_q;
    reg [LANES-1:0] overflow_clear_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            time_high_q <= 16'd0;
            event_enable_q <= {LANES{1'b1}};
            overflow_clear_q <= {LANES{1'b0}};
        end else begin
            if (top_read & select_time_low)
                time_high_q <= timestamp[47:32];
            if (top_write & select_event_enable)
                event_enable_q <= write_data_q[LANES-1:0];
            overflow_clear_q <= write_data_q[LANES-1:0] & {LANES{top_write & select_overflow}};
        end
    end

    wire [31:0] top_read_data = (BLOCK_ID & {32{select_id}})
                              | (timestamp[31:0] & {32{select_time_low}})
                              | ({16'd0, time_high_q} & {32{select_time_high}})
                              | ({{(32-LANES){1'b0}}, overflow} & {32{select_overflow}})
                              | (drop_count & {32{select_drop_count}})
                              | ({13'd0, PARTITIONS_FIELD, 6'd0, fifo_level} & {32{select_fifo_level}})
                              | ({{(32-LANES){1'b0}}, event_enable_q} & {32{select_event_enable}});

    // Forward to a partition's register slice
    reg [QUADS-1:0]    rs_req_q;
    reg [32*QUADS-1:0] rs_rdata_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            rs_req_q <= {QUADS{1'b0}};
            rs_ack_q <= {QUADS{1'b0}};
        end else begin
            rs_req_q <= quad_select & {QUADS{access}};
            rs_ack_q <= rs_ack;
        end
    end

    always @(posedge clk) begin
        rs_rdata_q <= rs_rdata;
    end

    reg [31:0] quad_read_data;

    always @* begin
        quad_read_data = 32'd0;
        for (quad = 0; quad < QUADS; quad = quad + 1)
            quad_read_data = quad_read_data | (rs_rdata_q[32*quad +: 32] & {32{rs_ack_q[quad]}});
    end

    // Return read data, and zero for a write
    reg [31:0] read_data_q;

    always @(posedge clk) begin
        if (state == WAIT)
            read_data_q <= quad_read_data & {32{~write_q}};
        else
            read_data_q <= top_read_data & {32{~write_q}};
    end

    assign served = (state == DONE);
    assign served_read_data = read_data_q;
    assign event_enable = event_enable_q;
    assign overflow_clear = overflow_clear_q;
    assign rs_req = rs_req_q;
    assign rs_we = write_q;
    assign rs_addr = address_q[11:0];
    assign rs_wdata = write_data_q;

endmodule
