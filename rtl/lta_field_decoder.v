// Training field decoder
module lta_field_decoder (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        word_valid,
    input  wire [63:0] aligned_word,
    input  wire [3:0]  frame_position,
    input  wire        frame_used,
    output reg  [7:0]  control,
    output reg  [7:0]  status,
    output reg         field_changed,
    output reg         control_error,
    output reg         status_error,
    output reg         coefficient_update,
    output reg  [63:0] pattern,
    output reg         pattern_valid,
    output reg         pattern_counted
);

    // Word kinds of a used frame
    wire field_word = word_valid & frame_used & (frame_position == 4'd1);
    wire pattern_word = word_valid & frame_used & (frame_position[3:1] != 3'd0);

    // Parity and complement checks
    wire [15:0] control_field = aligned_word[15:0];
    wire [15:0] status_field = aligned_word[47:32];
    wire        control_ok = ~^control_field & (aligned_word[31:16] == ~control_field);
    wire        status_ok = ~^status_field & (aligned_word[63:48] == ~status_field);
    wire        control_accept = field_word & control_ok;
    wire        status_accept = field_word & status_ok;
    wire        control_new = control_accept & (control_field[7:0] != control);
    wire        status_new = status_accept & (status_field[7:0] != status);
    wire        update_reported = status_accept & (status[1:0] == 2'd0) & (status_field[1:0] != 2'd0);

    // Remove 1/(1+D) precoding
    reg  [1:0]  previous_symbol;
    wire [65:0] symbols = {aligned_word, previous_symbol};
    wire [63:0] decoded;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_symbol
            wire [1:0] sent = symbols[2*index+3:2*index+2];
            wire [1:0] prior = symbols[2*index+1:2*index];
            assign decoded[2*index+1:2*index] = status[7] ? sent + prior : sent;
        end
    endgenerate

    // Accepted fields and pattern state
    reg  known;
    wire state_clk;

    lta_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (word_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (!reset_n) begin
            control <= 8'd0;
            status <= 8'd0;
            previous_symbol <= 2'd0;
            known <= 1'b0;
        end else begin
            if (control_accept)
                control <= control_field[7:0];
            if (status_accept)
                status <= status_field[7:0];
            if (pattern_word)
                previous_symbol <= aligned_word[63:62];
            known <= pattern_word | (known & frame_used);
        end
    end

    // Pattern word
    wire pattern_clk;

    lta_clock_gate u_pattern_gate (
        .clk         (clk),
        .enable      (pattern_word | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (pattern_clk)
    );

    always @(posedge pattern_clk) begin
        pattern <= decoded;
    end

    // Per-word flags
    always @(posedge clk) begin
        if (!reset_n) begin
            field_changed <= 1'b0;
            control_error <= 1'b0;
            status_error <= 1'b0;
            coefficient_update <= 1'b0;
            pattern_valid <= 1'b0;
            pattern_counted <= 1'b0;
        end else begin
            field_changed <= control_new | status_new;
            control_error <= field_word & ~control_ok;
            status_error <= field_word & ~status_ok;
            coefficient_update <= update_reported;
            pattern_valid <= pattern_word;
            pattern_counted <= pattern_word & known;
        end
    end

endmodule
