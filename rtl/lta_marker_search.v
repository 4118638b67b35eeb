// Frame marker search
module lta_marker_search #(
    parameter OFFSETS_PER_CYCLE = 32
) (
    input  wire                         clk,
    input  wire                         reset_n,
    input  wire                         scan_en,
    input  wire                         word_valid,
    input  wire [63:0]                  word,
    // verilator lint_off UNUSEDSIGNAL
    // The group is read only when the offsets are searched in more than one group.
    input  wire [1:0]                   group,
    // verilator lint_on UNUSEDSIGNAL
    output reg                          held_valid,
    output reg  [63:0]                  held_word,
    output reg  [OFFSETS_PER_CYCLE-1:0] match_vector
);

    localparam RUN_SPAN = OFFSETS_PER_CYCLE + 15;

    // Classify window symbols
    wire [125:0] window = {word[61:0], held_word};
    wire [46:0]  symbol_three;
    wire [62:16] symbol_zero;

    genvar index;
    generate
        for (index = 0; index < 47; index = index + 1) begin : g_three
            assign symbol_three[index] = window[2*index+1] & window[2*index];
        end
        for (index = 16; index < 63; index = index + 1) begin : g_zero
            assign symbol_zero[index] = ~(window[2*index+1] | window[2*index]);
        end
    endgenerate

    // Select the group's symbols
    wire [RUN_SPAN-1:0] three_span;
    wire [RUN_SPAN-1:0] zero_span;

    generate
        if (OFFSETS_PER_CYCLE == 32) begin : g_one_group
            assign three_span = symbol_three[46:0];
            assign zero_span = symbol_zero[62:16];
        end else if (OFFSETS_PER_CYCLE == 16) begin : g_two_groups
            assign three_span = group[0] ? symbol_three[46:16] : symbol_three[30:0];
            assign zero_span = group[0] ? symbol_zero[62:32] : symbol_zero[46:16];
        end else begin : g_four_groups
            reg [RUN_SPAN-1:0] three_select;
            reg [RUN_SPAN-1:0] zero_select;
            always @(*) begin
                case (group)
                    2'd0: three_select = symbol_three[22:0];
                    2'd1: three_select = symbol_three[30:8];
                    2'd2: three_select = symbol_three[38:16];
                    default: three_select = symbol_three[46:24];
                endcase
            end
            always @(*) begin
                case (group)
                    2'd0: zero_select = symbol_zero[38:16];
                    2'd1: zero_select = symbol_zero[46:24];
                    2'd2: zero_select = symbol_zero[54:32];
                    default: zero_select = symbol_zero[62:40];
                endcase
            end
            assign three_span = three_select;
            assign zero_span = zero_select;
        end
    endgenerate

    // Find runs of sixteen symbols by doubling
    wire [RUN_SPAN-2:0]          three_run2;
    wire [RUN_SPAN-4:0]          three_run4;
    wire [RUN_SPAN-8:0]          three_run8;
    wire [OFFSETS_PER_CYCLE-1:0] three_run16;
    wire [RUN_SPAN-2:0]          zero_run2;
    wire [RUN_SPAN-4:0]          zero_run4;
    wire [RUN_SPAN-8:0]          zero_run8;
    wire [OFFSETS_PER_CYCLE-1:0] zero_run16;

    generate
        for (index = 0; index < RUN_SPAN - 1; index = index + 1) begin : g_run2
            assign three_run2[index] = three_span[index] & three_span[index+1];
            assign zero_run2[index] = zero_span[index] & zero_span[index+1];
        end
        for (index = 0; index < RUN_SPAN - 3; index = index + 1) begin : g_run4
            assign three_run4[index] = three_run2[index] & three_run2[index+2];
            assign zero_run4[index] = zero_run2[index] & zero_run2[index+2];
        end
        for (index = 0; index < RUN_SPAN - 7; index = index + 1) begin : g_run8
            assign three_run8[index] = three_run4[index] & three_run4[index+4];
            assign zero_run8[index] = zero_run4[index] & zero_run4[index+4];
        end
        for (index = 0; index < OFFSETS_PER_CYCLE; index = index + 1) begin : g_run16
            assign three_run16[index] = three_run8[index] & three_run8[index+8];
            assign zero_run16[index] = zero_run8[index] & zero_run8[index+8];
        end
    endgenerate

    // Hold the last valid word
    wire held_clk;

    lta_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (word_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        if (!reset_n)
            held_word <= 64'd0;
        else
            held_word <= word;
    end

    // Register the match vector
    always @(posedge clk) begin
        if (!reset_n)
            held_valid <= 1'b0;
        else
            held_valid <= word_valid;
    end

    always @(posedge clk) begin
        match_vector <= three_run16 & zero_run16;
    end

endmodule
