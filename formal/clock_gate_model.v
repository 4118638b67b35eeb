// Behaviour of the library's latch-based clock gate, for the proofs only: the enable
// (or the test enable) is taken while the clock is low and held while it is high
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
    reg enabled;

    always @(*)
        if (!CLK)
            enabled = ENA | SE;

    assign GCLK = CLK & enabled;
endmodule
