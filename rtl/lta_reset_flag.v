// Reset flag synchronizer
module lta_reset_flag (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg meta_n;
    reg sync_n;

    // Assert at once, release on the clock
    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            meta_n <= 1'b0;
            sync_n <= 1'b0;
        end else begin
            meta_n <= 1'b1;
            sync_n <= meta_n;
        end
    end

    assign reset_out_n = sync_n;

endmodule
