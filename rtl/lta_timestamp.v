// Core timestamp counter
module lta_timestamp #(
    parameter [47:0] START = 48'd0
) (
    input  wire        clk,
    input  wire        reset_n,
    output wire [47:0] count
);

    reg [47:0] value;
    reg        low_wraps;

    // Carry into the upper half from a register, set in the cycle before the lower half wraps
    always @(posedge clk) begin
        if (!reset_n) begin
            value <= START;
            low_wraps <= (START[23:0] == 24'hFF_FFFF);
        end else begin
            value[23:0] <= value[23:0] + 24'd1;
            value[47:24] <= value[47:24] + {23'd0, low_wraps};
            low_wraps <= (value[23:0] == 24'hFF_FFFE);
        end
    end

    assign count = value;

endmodule
