// Reset synchronizer
module lta_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg meta_n;
    reg sync_n;
    reg hold_n;
    reg out_n;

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

    // Retime the assertion too, so that every synchronous reset sees both edges on the clock
    always @(posedge clk) begin
        hold_n <= sync_n;
        out_n <= hold_n;
    end

    assign reset_out_n = out_n;

endmodule
