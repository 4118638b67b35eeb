// PRBS13 pattern checker
module lta_prbs_checker (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        pattern_valid,
    input  wire        pattern_counted,
    input  wire [63:0] pattern,
    input  wire        step_clear,
    output reg  [15:0] step_errors
);

    // Count the set bits of an octet
    function [3:0] octet_count;
        input [7:0] bits;
        integer position;
        begin
            octet_count = 4'd0;
            for (position = 0; position < 8; position = position + 1)
                octet_count = octet_count + {3'd0, bits[position]};
        end
    endfunction

    // Check each bit against the bits 1, 2, 12 and 13 before it
    reg  [12:0] history;
    wire [76:0] stream = {pattern, history};
    wire [63:0] failures;
    wire [31:0] octet_sums;

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_bit
            assign failures[index] = stream[index+13] ^ stream[index+12] ^ stream[index+11] ^ stream[index+1] ^ stream[index];
        end
        for (index = 0; index < 8; index = index + 1) begin : g_octet
            assign octet_sums[4*index+3:4*index] = octet_count(failures[8*index+7:8*index]);
        end
    endgenerate

    // Keep the last bits of every checked word
    always @(posedge clk) begin
        if (!reset_n)
            history <= 13'd0;
        else if (pattern_valid)
            history <= pattern[63:51];
    end

    // Octet counts
    reg  [31:0] octet_counts;
    reg         octets_valid;
    wire        octet_clk;

    lta_clock_gate u_octet_gate (
        .clk         (clk),
        .enable      (pattern_counted | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (octet_clk)
    );

    always @(posedge octet_clk) begin
        octet_counts <= octet_sums;
    end

    always @(posedge clk) begin
        if (!reset_n)
            octets_valid <= 1'b0;
        else
            octets_valid <= pattern_counted;
    end

    // Word total
    reg  [6:0] word_errors;
    reg        word_errors_valid;
    reg  [6:0] octet_total;
    integer    octet;

    always @(*) begin
        octet_total = 7'd0;
        for (octet = 0; octet < 8; octet = octet + 1)
            octet_total = octet_total + {3'd0, octet_counts[4*octet+:4]};
    end

    always @(posedge clk) begin
        word_errors <= octet_total;
    end

    always @(posedge clk) begin
        if (!reset_n)
            word_errors_valid <= 1'b0;
        else
            word_errors_valid <= octets_valid;
    end

    // Saturating step count
    wire [16:0] step_sum = {1'b0, step_errors} + {10'd0, word_errors};

    always @(posedge clk) begin
        if (!reset_n)
            step_errors <= 16'd0;
        else if (step_clear)
            step_errors <= 16'd0;
        else if (word_errors_valid)
            step_errors <= step_sum[16] ? 16'hFFFF : step_sum[15:0];
    end

endmodule
