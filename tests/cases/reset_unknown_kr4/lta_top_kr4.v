// Derivative top with an event flag that no reset clears
module lta_top_kr4 (
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire          clk_reg,
    input  wire          rst_reg_n,
    input  wire [7:0]    lane_valid,
    input  wire [511:0]  lane_data,
    output wire          evt_valid,
    output wire [127:0]  evt_data,
    input  wire          evt_ready,
    input  wire          reg_req,
    input  wire          reg_we,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,
    input  wire          scan_en,
    input  wire [11:0]   scan_in,
    output wire [11:0]   scan_out
);

    reg pending;
    reg ack;

    // Raise the flag on a lane word and hold it, with no reset
    always @(posedge clk_core) begin
        pending <= pending | (|lane_valid);
    end

    // Answer requests after reset
    always @(posedge clk_reg) begin
        if (!rst_reg_n) begin
            ack <= 1'b0;
        end else begin
            ack <= reg_req;
        end
    end

    assign evt_valid = pending;
    assign evt_data = 128'd0;
    assign reg_ack = ack;
    assign reg_rdata = 32'd0;
    assign scan_out = scan_in;

endmodule
