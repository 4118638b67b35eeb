// Two-flop bit synchronizer
module lta_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire d,
    output wire q
);

    reg meta;
    reg sync;

    // Sample the other domain
    always @(posedge clk) begin
        meta <= d;
    end

    // Clear the second stage only, to keep logic off the first stage's input
    always @(posedge clk) begin
        if (!reset_n)
            sync <= 1'b0;
        else
            sync <= meta;
    end

    assign q = sync;

endmodule
