// Clock of the lane comparison: clk toggles at every solver step, so a rising edge comes
// every two steps and a depth of N steps spans N/2 cycles. The followed SRAM entry is a
// free constant.
module lp_lane_clock (
    input wire        reset_n,
    input wire        lane_valid,
    input wire [63:0] lane_data,
    input wire [23:0] stage1_time,
    input wire [7:0]  opposite_control,
    input wire        early_release,
    input wire        no_hold,
    input wire        timeout,
    input wire        read_request,
    input wire [7:0]  read_entry
);
    reg clk = 1'b0;
    (* anyconst *) reg [7:0] entry;

    always @($global_clock)
        clk <= !clk;

    lp_lane_proof u_proof (
        .clk              (clk),
        .reset_n          (reset_n),
        .lane_valid       (lane_valid),
        .lane_data        (lane_data),
        .stage1_time      (stage1_time),
        .opposite_control (opposite_control),
        .early_release    (early_release),
        .no_hold          (no_hold),
        .timeout          (timeout),
        .read_request     (read_request),
        .read_entry       (read_entry),
        .entry            (entry)
    );
endmodule
