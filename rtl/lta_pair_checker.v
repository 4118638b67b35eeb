// Coefficient handshake checker
module lta_pair_checker (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [23:0] timeout_cycles,
    input  wire [9:0]  requests,
    input  wire [3:0]  coefficient_status,
    output wire [1:0]  early_release,
    output wire [1:0]  no_hold,
    output wire [1:0]  timeout
);

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_direction
            reg  [4:0]  previous_request;
            reg         previous_acknowledge;
            reg         acknowledged;
            reg         running;
            reg  [23:0] remaining;

            // Request of this lane against the opposite lane's status
            wire [4:0] request = requests[5*side+4:5*side];
            wire       active = request[1:0] != 2'd0;
            wire       previous_active = previous_request[1:0] != 2'd0;
            wire       acknowledge = coefficient_status[2*(1-side)+1:2*(1-side)] != 2'd0;
            wire       acknowledge_rise = acknowledge & ~previous_acknowledge;
            wire       request_changed = request != previous_request;
            wire       new_request = active & request_changed;
            wire       held_request = active & ~request_changed;
            wire       expired = running & held_request & ~acknowledge_rise & (remaining == 24'd1);

            // Verdicts
            assign early_release[side] = previous_active & ~active & ~acknowledged;
            assign no_hold[side] = acknowledged & previous_active & new_request;
            assign timeout[side] = expired;

            // Handshake state
            always @(posedge clk) begin
                if (!reset_n) begin
                    previous_request <= 5'd0;
                    previous_acknowledge <= 1'b0;
                    acknowledged <= 1'b0;
                    running <= 1'b0;
                end else begin
                    previous_request <= request;
                    previous_acknowledge <= acknowledge;
                    if (new_request) begin
                        acknowledged <= acknowledge_rise;
                        running <= ~acknowledge_rise & (timeout_cycles != 24'd0);
                    end else if (held_request & acknowledge_rise) begin
                        acknowledged <= 1'b1;
                        running <= 1'b0;
                    end else if (~active | expired) begin
                        running <= 1'b0;
                    end
                end
            end

            // Timeout counter, clocked while a request waits
            wire timer_clk;

            lta_clock_gate u_timer_gate (
                .clk         (clk),
                .enable      (new_request | running | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (timer_clk)
            );

            always @(posedge timer_clk) begin
                if (new_request)
                    remaining <= timeout_cycles;
                else
                    remaining <= remaining - 24'd1;
            end
        end
    endgenerate

endmodule
