// Symbol aligner
module lta_aligner (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        word_valid,
    input  wire [63:0] word,
    input  wire        window_valid,
    input  wire [4:0]  lock_offset,
    output reg  [63:0] aligned_word
);

    // Two-word window behind the lock update
    reg  [127:0] window;
    wire         window_clk;

    lta_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (word_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window <= {word, window[127:64]};
    end

    // Shift by 16, 8, 4, 2 and 1 symbols
    wire [93:0] shift16 = lock_offset[4] ? window[125:32] : window[93:0];
    wire [77:0] shift8 = lock_offset[3] ? shift16[93:16] : shift16[77:0];
    wire [69:0] shift4 = lock_offset[2] ? shift8[77:8] : shift8[69:0];
    wire [65:0] shift2 = lock_offset[1] ? shift4[69:4] : shift4[65:0];
    wire [63:0] shift1 = lock_offset[0] ? shift2[65:2] : shift2[63:0];

    // Aligned word
    wire aligned_clk;

    lta_clock_gate u_aligned_gate (
        .clk         (clk),
        .enable      (window_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (aligned_clk)
    );

    always @(posedge aligned_clk) begin
        aligned_word <= shift1;
    end

endmodule
