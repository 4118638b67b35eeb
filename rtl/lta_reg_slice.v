// Partition register slice
module lta_reg_slice (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         port_reset_n,
    input  wire         scan_en,
    input  wire         rs_req,
    input  wire         rs_we,
    input  wire [11:0]  rs_addr,
    input  wire [23:0]  rs_wdata,
    output reg          rs_ack,
    output reg  [31:0]  rs_rdata,
    input  wire [27:0]  lane_flags,
    input  wire [87:0]  lane_states,
    input  wire [127:0] word_counts,
    input  wire [63:0]  step_errors,
    input  wire [31:0]  write_pointers,
    input  wire [35:0]  record_counts,
    input  wire [3:0]   read_done,
    input  wire [255:0] held_records,
    output reg  [23:0]  timeout_cycles,
    output wire [3:0]   read_request,
    output wire [7:0]   read_entry
);

    // Request capture
    reg        request;
    reg        write;
    reg [11:0] address;
    reg [23:0] write_data;

    // This flop takes the reset straight from the port, one cycle ahead of the
    // rest of the partition, so a request in the first cycle after reset is kept.
    always @(posedge clk) begin
        if (!port_reset_n)
            request <= 1'b0;
        else
            request <= rs_req;
    end

    // Keep the request fields on the free-running clock like every pin register
    always @(posedge clk) begin
        if (rs_req) begin
            write <= rs_we;
            address <= rs_addr;
            write_data <= rs_wdata;
        end
    end

    // Address decode
    wire [3:0] lane_field = address[7:4];
    wire [1:0] lane_index = lane_field[1:0] - 2'd1;
    wire       status_address = address == 12'h000;
    wire       timeout_address = address == 12'h001;
    wire       lane_address = (address[11:8] == 4'd0) & (lane_field != 4'd0) & (lane_field <= 4'd4) & (address[3:2] == 2'd0);
    wire       history_address = address[11];
    wire [1:0] history_lane = address[10:9];
    wire       history_high = address[0];
    wire       history_low_read = request & ~write & history_address & ~history_high;
    wire       status_write = request & write & status_address;
    wire       timeout_write = request & write & timeout_address;

    assign read_entry = address[8:1];
    assign read_request = history_low_read ? 4'b0001 << history_lane : 4'b0000;

    // Sticky status
    reg  [19:0] sticky;
    wire [3:0]  parity_set;
    wire [3:0]  early_set;
    wire [3:0]  no_hold_set;
    wire [3:0]  timeout_set;
    wire [3:0]  lock_lost_set;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_flags
            wire [6:0] flags = lane_flags[7*lane+6:7*lane];
            assign timeout_set[lane] = flags[6];
            assign no_hold_set[lane] = flags[5];
            assign early_set[lane] = flags[4];
            assign parity_set[lane] = flags[3] | flags[2];
            assign lock_lost_set[lane] = flags[1] & ~flags[0];
        end
    endgenerate

    wire [19:0] status_set = {lock_lost_set, timeout_set, no_hold_set, early_set, parity_set};
    wire [19:0] status_clear = status_write ? {write_data[23:20], write_data[15:0]} : 20'd0;
    wire [31:0] status_word = {8'd0, sticky[19:16], 4'd0, sticky[15:0]};

    always @(posedge clk) begin
        if (!reset_n)
            sticky <= 20'd0;
        else
            sticky <= (sticky & ~status_clear) | status_set;
    end

    // Timeout setting
    wire timeout_clk;

    lta_clock_gate u_timeout_gate (
        .clk         (clk),
        .enable      (timeout_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (timeout_clk)
    );

    always @(posedge timeout_clk) begin
        if (!reset_n)
            timeout_cycles <= 24'd0;
        else
            timeout_cycles <= write_data[23:0];
    end

    // Lane register read
    wire [21:0] lane_state = lane_states[22*lane_index+:22];
    reg  [31:0] lane_value;

    always @(*) begin
        case (address[1:0])
            2'd0: lane_value = {8'd0, lane_state[21:6], 2'd0, lane_state[5:0]};
            2'd1: lane_value = word_counts[32*lane_index+:32];
            2'd2: lane_value = {16'd0, step_errors[16*lane_index+:16]};
            default: lane_value = {15'd0, record_counts[9*lane_index+:9], write_pointers[8*lane_index+:8]};
        endcase
    end

    // Read data select
    reg [31:0] read_value;

    always @(*) begin
        if (status_address)
            read_value = status_word;
        else if (timeout_address)
            read_value = {8'd0, timeout_cycles};
        else if (lane_address)
            read_value = lane_value;
        else if (history_address & history_high)
            read_value = held_records[64*history_lane+32+:32];
        else
            read_value = 32'd0;
    end

    // History low-word reads wait for the holding register
    reg  history_waiting;
    wire history_ready = history_waiting & read_done[history_lane];
    wire respond = (request & ~history_low_read) | history_ready;

    always @(posedge clk) begin
        if (!reset_n)
            history_waiting <= 1'b0;
        else
            history_waiting <= history_low_read | (history_waiting & ~history_ready);
    end

    // Acknowledge and read data at the pins
    always @(posedge clk) begin
        if (!reset_n) begin
            rs_ack <= 1'b0;
            rs_rdata <= 32'd0;
        end else begin
            rs_ack <= respond;
            if (history_ready)
                rs_rdata <= held_records[64*history_lane+:32];
            else if (request & ~write)
                rs_rdata <= read_value;
            else
                rs_rdata <= 32'd0;
        end
    end

endmodule
