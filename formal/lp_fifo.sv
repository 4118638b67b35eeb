// Comparison of the capture FIFO with and without the bank clock gates

`ifndef GATED_FIFO
`define GATED_FIFO lta_capture_fifo_gated
`endif

module lp_fifo_proof (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        take,
    input  wire        write_valid,
    input  wire [82:0] write_record,
    input  wire        out_ready
);

    // Banks on the core clock, as the 1.125 GHz grade has them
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

    // Banks behind their clock gates, the RTL read with LTA_SRAM_GATE defined under another name
    wire        gated_space;
    wire [9:0]  gated_level;
    wire        gated_valid;
    wire [82:0] gated_record;

    `GATED_FIFO u_gated (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (1'b0),
        .take         (take),
        .write_valid  (write_valid),
        .write_record (write_record),
        .space        (gated_space),
        .level        (gated_level),
        .out_valid    (gated_valid),
        .out_record   (gated_record),
        .out_ready    (out_ready)
    );

    // Count cycles from the start, up to a bound
    reg [5:0] cycle = 6'd0;

    always @(posedge clk) begin
        if (cycle != 6'd63)
            cycle <= cycle + 6'd1;
    end

    // Start both in reset, as the core synchronizer holds them
    always @(*) begin
        if (cycle == 6'd0)
            assume (!reset_n);
    end

    // Compare the ports at every edge after the first reset
    always @(posedge clk) begin
        if (cycle >= 6'd1) begin
            assert (gated_valid == base_valid);
            assert (!base_valid || gated_record == base_record);
            assert (gated_level == base_level);
            assert (gated_space == base_space);
        end
    end

    // Count the records that leave, up to two
    reg [1:0] taken = 2'd0;

    always @(posedge clk) begin
        if (!reset_n)
            taken <= 2'd0;
        else if (base_valid && out_ready && taken != 2'd2)
            taken <= taken + 2'd1;
    end

    // Reach a write and a read of each bank
    always @(posedge clk) begin
        if (cycle >= 6'd1) begin
            cover (reset_n && u_base.write_0);
            cover (reset_n && u_base.write_1);
            cover (reset_n && u_base.read_0);
            cover (reset_n && u_base.read_1);
        end
    end

    // Reach the first record leaving, from bank 0, and the second, from bank 1
    always @(posedge clk) begin
        if (cycle >= 6'd1) begin
            cover (reset_n && base_valid && out_ready && taken == 2'd0);
            cover (reset_n && base_valid && out_ready && taken == 2'd1);
        end
    end

endmodule
