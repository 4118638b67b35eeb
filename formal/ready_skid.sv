// Comparison of the capture FIFO's two output stages

`ifndef SKID_MODULE
`define SKID_MODULE lta_capture_fifo_skid
`endif

module ready_skid_proof (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        take,
    input  wire        write_valid,
    input  wire [82:0] write_record,
    input  wire        out_ready
);

    // Output register, as the 1.125 GHz grade has it
    wire        base_space;
    wire [9:0]  base_level;
    wire        base_valid;
    wire [82:0] base_record;

    lta_capture_fifo u_base (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (1'b0),
        .take         (take),
        .write_valid  (write_valid),
        .write_record (write_record),
        .space        (base_space),
        .level        (base_level),
        .out_valid    (base_valid),
        .out_record   (base_record),
        .out_ready    (out_ready)
    );

    // Two output entries, the RTL read with LTA_READY_SKID defined under another name
    wire        skid_space;
    wire [9:0]  skid_level;
    wire        skid_valid;
    wire [82:0] skid_record;

    `SKID_MODULE u_skid (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (1'b0),
        .take         (take),
        .write_valid  (write_valid),
        .write_record (write_record),
        .space        (skid_space),
        .level        (skid_level),
        .out_valid    (skid_valid),
        .out_record   (skid_record),
        .out_ready    (out_ready)
    );

    // Count cycles from the start, up to a bound
    reg [3:0] cycle = 4'd0;

    always @(posedge clk) begin
        if (cycle != 4'd15)
            cycle <= cycle + 4'd1;
    end

    // Start both in reset, as the core synchronizer holds them
    always @(*) begin
        if (cycle == 4'd0)
            assume (!reset_n);
    end

    // Compare the ports at every edge after the first reset
    always @(posedge clk) begin
        if (cycle >= 4'd1) begin
            assert (skid_valid == base_valid);
            assert (!base_valid || skid_record == base_record);
            assert (skid_level == base_level);
            assert (skid_space == base_space);
        end
    end

    // Reach a stall with both output entries held
    always @(posedge clk) begin
        if (cycle >= 4'd1)
            cover (reset_n && !out_ready && u_skid.entry_count == 2'd2);
    end

    // Reach a take from both entries while a slot waits, which holds the move back
    always @(posedge clk) begin
        if (cycle >= 4'd1)
            cover (reset_n && out_ready && u_skid.entry_count == 2'd2 && u_skid.slot_full != 4'd0);
    end

    // Reach a bank read that the two variants make in different cycles
    always @(posedge clk) begin
        if (cycle >= 4'd1)
            cover (reset_n && (u_skid.read_count_0 != u_base.read_count_0 || u_skid.read_count_1 != u_base.read_count_1));
    end

endmodule
