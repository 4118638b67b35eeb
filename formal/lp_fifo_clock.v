// Clock of the capture FIFO comparison: clk toggles at every solver step, so a rising
// edge comes every two steps and a depth of N steps spans N/2 cycles
module lp_fifo_clock (
    input wire        reset_n,
    input wire        take,
    input wire        write_valid,
    input wire [82:0] write_record,
    input wire        out_ready
);
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    lp_fifo_proof u_proof (
        .clk          (clk),
        .reset_n      (reset_n),
        .take         (take),
        .write_valid  (write_valid),
        .write_record (write_record),
        .out_ready    (out_ready)
    );
endmodule
