// Lane word and timestamp staging
module lta_lane_stage (
    input  wire          clk,
    input  wire          reset_n,
    input  wire [15:0]   lane_valid,
    input  wire [1023:0] lane_data,
    // Records keep only the low 24 timestamp bits, so only those are staged.
    input  wire [23:0]   timestamp,
    output wire [15:0]   stage_valid,
    output wire [1023:0] stage_data,
    output wire [95:0]   stage_timestamp
);

    reg [15:0]   valid_1;
    reg [1023:0] data_1;
    reg [23:0]   timestamp_1;
    reg [15:0]   valid_2;
    reg [1023:0] data_2;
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

    // First stage at the lane inputs
    always @(posedge clk) begin
        data_1 <= lane_data;
        timestamp_1 <= timestamp;
    end

    // Second stage, with its own timestamp copy for each partition
    always @(posedge clk) begin
        data_2 <= data_1;
        timestamp_2[23:0] <= timestamp_1;
        timestamp_2[47:24] <= timestamp_1;
        timestamp_2[71:48] <= timestamp_1;
        timestamp_2[95:72] <= timestamp_1;
    end

    assign stage_valid = valid_2;
    assign stage_data = data_2;
    assign stage_timestamp = timestamp_2;

endmodule
