// Lane word and timestamp staging
module lta_lane_stage (
    input  wire          clk,
    input  wire          reset_n,
`ifdef LTA_WORD_GATE
    input  wire          scan_en,
`endif
    input  wire [15:0]   lane_valid,
    input  wire [1023:0] lane_data,
    // Records keep only the low 24 timestamp bits, so only those are staged.
    input  wire [23:0]   timestamp,
    output wire [15:0]   stage_valid,
    output wire [1023:0] stage_data,
    output wire [95:0]   stage_timestamp
);

    reg [15:0]   valid_1;
`ifndef LTA_WORD_GATE
    reg [1023:0] data_1;
`endif
    reg [23:0]   timestamp_1;
    reg [15:0]   valid_2;
`ifdef LTA_WORD_GATE
    wire [1023:0] data_2;
`else
    reg [1023:0] data_2;
`endif
    reg [95:0]   timestamp_2;

    // Drop lane words during reset
    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1 <= 16'd0;
            valid_2 <= 16'd0;
        end else begin
            valid_1 <= lane_valid;
            valid_2 <= valid_1;
        end
    end

`ifdef LTA_WORD_GATE
    // Stage each lane's word only in its valid cycles. The partitions read a word only with
    // its valid bit, so a held word in an invalid cycle is never used.
    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            wire first_clk;
            wire second_clk;

            lta_clock_gate u_first_gate (
                .clk         (clk),
                .enable      (lane_valid[lane] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (first_clk)
            );

            lta_clock_gate u_second_gate (
                .clk         (clk),
                .enable      (valid_1[lane] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (second_clk)
            );

            reg [63:0] word_1;
            reg [63:0] word_2;

            always @(posedge first_clk) begin
                word_1 <= lane_data[64*lane +: 64];
            end

            always @(posedge second_clk) begin
                word_2 <= word_1;
            end

            assign data_2[64*lane +: 64] = word_2;
        end
    endgenerate

    // Timestamp stages
    always @(posedge clk) begin
        timestamp_1 <= timestamp;
    end
`else
    // First stage at the lane inputs
    always @(posedge clk) begin
        data_1 <= lane_data;
        timestamp_1 <= timestamp;
    end
`endif

    // Second stage, with its own timestamp copy for each partition
    always @(posedge clk) begin
`ifndef LTA_WORD_GATE
        data_2 <= data_1;
`endif
        timestamp_2[23:0] <= timestamp_1;
        timestamp_2[47:24] <= timestamp_1;
        timestamp_2[71:48] <= timestamp_1;
        timestamp_2[95:72] <= timestamp_1;
    end

    assign stage_valid = valid_2;
    assign stage_data = data_2;
    assign stage_timestamp = timestamp_2;

endmodule
