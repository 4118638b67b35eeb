// Clock of the multicycle proof: clk toggles at every solver step, so a rising edge comes
// every two steps and an induction over N steps spans N/2 cycles. The harness's parameters
// are set where it is read.
module wdata_multicycle_clock (
    input wire         decode_reset_n,
    input wire         request_pending,
    input wire         request_write,
    input wire [15:0]  request_address,
    input wire [31:0]  request_write_data,
    input wire [47:0]  timestamp,
    input wire [15:0]  overflow,
    input wire [31:0]  drop_count,
    input wire [9:0]   fifo_level,
    input wire [3:0]   other_ack,
    input wire [127:0] other_rdata,
    input wire         slice_reset_n,
    input wire         slice_port_reset_n,
    input wire [27:0]  lane_flags,
    input wire [87:0]  lane_states,
    input wire [127:0] word_counts,
    input wire [63:0]  step_errors,
    input wire [31:0]  write_pointers,
    input wire [35:0]  record_counts,
    input wire [3:0]   read_done,
    input wire [255:0] held_records,
    input wire [3:0]   unsettled
);
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    wdata_multicycle_proof u_proof (
        .clk(clk), .decode_reset_n(decode_reset_n), .request_pending(request_pending),
        .request_write(request_write), .request_address(request_address),
        .request_write_data(request_write_data), .timestamp(timestamp), .overflow(overflow),
        .drop_count(drop_count), .fifo_level(fifo_level), .other_ack(other_ack),
        .other_rdata(other_rdata), .slice_reset_n(slice_reset_n),
        .slice_port_reset_n(slice_port_reset_n), .lane_flags(lane_flags),
        .lane_states(lane_states), .word_counts(word_counts), .step_errors(step_errors),
        .write_pointers(write_pointers), .record_counts(record_counts), .read_done(read_done),
        .held_records(held_records), .unsettled(unsettled)
    );
endmodule
