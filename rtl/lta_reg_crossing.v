// Register port crossing
module lta_reg_crossing (
    input  wire        clk_reg,
    input  wire        reg_reset_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        clk_core,
    input  wire        core_reset_n,
    input  wire        core_reset_pin_n,
    input  wire        scan_en,
    output wire        request_pending,
    output wire        request_write,
    output wire [15:0] request_address,
    output wire [31:0] request_write_data,
    input  wire        served,
    input  wire [31:0] served_read_data
);

    // Follow the core reset pin on the register clock
    wire core_up;
    reg  core_down_q;

    lta_reset_flag u_core_reset_flag (
        .clk         (clk_reg),
        .reset_in_n  (core_reset_pin_n),
        .reset_out_n (core_up)
    );

    always @(posedge clk_reg) begin
        core_down_q <= ~core_up;
    end

    // Withdraw a request that is not acknowledged when the core reset begins, or that
    // arrives during it. The core may already have served it before its internal reset
    // cleared the result, so it is raised again only once the internal reset has ended
    // and the core side reports that the request has fallen and the flag is clear. It is
    // then served against the reset values.
    wire busy_sync;
    wire core_running;
    wire ack_sync;
    reg  ack_q;
    reg  hold_q;
    wire hold_next = (core_down_q & ~ack_q) | (hold_q & (core_down_q | busy_sync | ~core_running));

    always @(posedge clk_reg) begin
        if (!reg_reset_n)
            hold_q <= 1'b0;
        else
            hold_q <= hold_next;
    end

    // Register the port
    reg        request_q;
    reg        write_q;
    reg [15:0] address_q;
    reg [31:0] write_data_q;

    always @(posedge clk_reg) begin
        if (!reg_reset_n)
            request_q <= 1'b0;
        else
            request_q <= reg_req & ~hold_next;
    end

    // Fields are held by the requester while the request is high, so they cross unsynchronized
    always @(posedge clk_reg) begin
        write_q <= reg_we;
        address_q <= reg_addr;
        write_data_q <= reg_wdata;
    end

    // Pass the register-port reset into the core domain
    wire crossing_reset_n;

    lta_sync u_reset_to_core (
        .clk     (clk_core),
        .reset_n (1'b1),
        .d       (reg_reset_n),
        .q       (crossing_reset_n)
    );

    // Synchronize the request
    wire request_sync;

    lta_sync u_request_sync (
        .clk     (clk_core),
        .reset_n (crossing_reset_n),
        .d       (request_q),
        .q       (request_sync)
    );

    // Set the acknowledge flag when a request is served, and clear it when the request falls.
    // The core reset clears neither the flag nor the read data, so an acknowledged request
    // stays acknowledged until the requester drops it.
    reg        served_flag;
    reg [31:0] read_data_q;
    wire       complete = served & request_sync;
    wire       read_data_clk;

    always @(posedge clk_core) begin
        if (!crossing_reset_n)
            served_flag <= 1'b0;
        else if (complete)
            served_flag <= 1'b1;
        else if (!request_sync)
            served_flag <= 1'b0;
    end

    lta_clock_gate u_read_data_gate (
        .clk         (clk_core),
        .enable      (complete | ~crossing_reset_n),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (!crossing_reset_n)
            read_data_q <= 32'd0;
        else
            read_data_q <= served_read_data;
    end

    // Report the core side busy while it sees a request or holds the flag. A withdrawn
    // request clears both within five core cycles, so the busy flag that the register
    // side reads one clk_reg cycle after the withdrawal is current.
    reg busy_q;

    always @(posedge clk_core) begin
        busy_q <= request_sync | served_flag;
    end

    assign request_pending = request_sync & ~served_flag;
    assign request_write = write_q;
    assign request_address = address_q;
    assign request_write_data = write_data_q;

    // Bring the flag, the busy state and the core reset back to the register clock
    lta_sync u_ack_sync (
        .clk     (clk_reg),
        .reset_n (reg_reset_n),
        .d       (served_flag),
        .q       (ack_sync)
    );

    lta_sync u_busy_sync (
        .clk     (clk_reg),
        .reset_n (reg_reset_n),
        .d       (busy_q),
        .q       (busy_sync)
    );

    lta_sync u_core_running_sync (
        .clk     (clk_reg),
        .reset_n (reg_reset_n),
        .d       (core_reset_n),
        .q       (core_running)
    );

    // Raise the acknowledge only while the core is out of reset and no request is held back,
    // and hold it until the flag falls
    reg [31:0] rdata_q;
    wire       ack_next = ack_sync & (ack_q | core_up & ~hold_q);

    always @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            ack_q <= ack_next;
            rdata_q <= read_data_q & {32{ack_next}};
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

endmodule
