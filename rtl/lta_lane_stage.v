// Lane word and timestamp staging
module lta_lane_stage #(
    parameter LANES = 16
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire [LANES-1:0]    lane_valid,
    input  wire [64*LANES-1:0] lane_data,
    // Records keep only the low 24 timestamp bits, so only those are staged.
    input  wire [23:0]         timestamp,
    output wire [LANES-1:0]    stage_valid,
    output wire [64*LANES-1:0] stage_data,
    output wire [6*LANES-1:0]  stage_timestamp
);

    integer quad;

    reg [LANES-1:0]    valid_1;
    reg [64*LANES-1:0] data_1;
    reg [23:0]         timestamp_1;
    reg [LANES-1:0]    valid_2;
    reg [64*LANES-1:0] data_2;
    reg [6*LANES-1:0]  timestamp_2;

    // Drop lane words during reset
    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1 <= {LANES{1'b0}};
            valid_2 <= {LANES{1'b0}};
        end else begin
            valid_1 <= lane_valid;
            valid_2 <= valid_1;
        end
    end

    // First stage at the lane inputs
    always @(posedge clk) begin
        data_1 <= lane_data;
        timestamp_1 <= timestamp;
    end

    // Second stage, with its own timestamp copy for each partition
    always @(posedge clk) begin
        data_2 <= data_1;
        for (quad = 0; quad < LANES / 4; quad = quad + 1)
            timestamp_2[24*quad +: 24] <= timestamp_1;
    end

    assign stage_valid = valid_2;
    assign stage_data = data_2;
    assign stage_timestamp = timestamp_2;

endmodule
