// Register crossing repair for the routed tops
module lta_crossing_repair_splice (
    input  wire clk_reg,
    input  wire clk_core,
    input  wire core_reset_pin_n,
    input  wire reg_reset_n,
    input  wire request_next,
    input  wire ack_n,
    input  wire request_sync_n,
    input  wire served_flag_n,
    input  wire core_running_n,
    output wire request_held_next,
    output wire ack_blocked_n
);

    // Read every register as its complement (names ending in _n), because the scan flops
    // of the layout have only an inverting output. The register names are those of
    // lta_reg_crossing, under which the cells are spliced.
    wire core_up;

    lta_reset_flag u_core_reset_flag (
        .clk         (clk_reg),
        .reset_in_n  (core_reset_pin_n),
        .reset_out_n (core_up)
    );

    reg core_down_q;

    always @(posedge clk_reg) begin
        core_down_q <= ~core_up;
    end

    // Report the core side busy, and bring it to the register clock
    reg  busy_q;
    wire busy_sync;

    always @(posedge clk_core) begin
        busy_q <= ~request_sync_n | ~served_flag_n;
    end

    lta_sync u_busy_sync (
        .clk     (clk_reg),
        .reset_n (reg_reset_n),
        .d       (busy_q),
        .q       (busy_sync)
    );

    // Hold a request that the core reset meets before it is acknowledged
    reg  hold_q;
    wire hold_next = (core_down_q & ack_n) | (hold_q & (core_down_q | busy_sync | core_running_n));

    always @(posedge clk_reg) begin
        if (!reg_reset_n)
            hold_q <= 1'b0;
        else
            hold_q <= hold_next;
    end

    // Gate the request and the acknowledge
    assign request_held_next = request_next & ~hold_next;
    assign ack_blocked_n = ~(core_up & ~hold_q);

endmodule
