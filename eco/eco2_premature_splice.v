// Premature request flags for the B stepping
module lta_premature_splice (
    input  wire        clk_core,
    input  wire        reset,
    input  wire [19:0] requests_n,
    input  wire [19:0] previous_requests_n,
    input  wire [3:0]  acknowledged_n,
    input  wire        request_n,
    input  wire        write_n,
    input  wire [11:0] address_n,
    input  wire [3:0]  clear_data_n,
    input  wire        history_waiting_n,
    input  wire        history_done_n,
    input  wire [3:0]  base_read_data,
    output wire [3:0]  read_data
);

    // Read every register as its complement (names ending in _n, and reset for reset_n),
    // because the scan flops of the layout have only an inverting output
    wire [3:0] premature;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [4:0] current = ~requests_n[5*lane+4:5*lane];
            wire [4:0] previous = ~previous_requests_n[5*lane+4:5*lane];
            wire       changed = current != previous;

            assign premature[lane] = acknowledged_n[lane] & (previous[1:0] != 2'd0) & (current[1:0] != 2'd0) & changed;
        end
    endgenerate

    // Sticky flags, cleared by a write of one to STATUS
    reg  [3:0] premature_sticky;
    wire       status_address = address_n == 12'hFFF;
    wire       status_write = ~request_n & ~write_n & status_address;
    wire [3:0] premature_clear = status_write ? ~clear_data_n : 4'd0;

    always @(posedge clk_core) begin
        if (reset)
            premature_sticky <= 4'd0;
        else
            premature_sticky <= (premature_sticky & ~premature_clear) | premature;
    end

    // The base reads STATUS bits 19:16 as zero, so the flags are ORed into the read data.
    // A history word that is ready at the same time wins, as in the read select.
    wire status_read = ~reset & ~request_n & write_n & status_address & (history_waiting_n | history_done_n);

    assign read_data = base_read_data | (premature_sticky & {4{status_read}});

endmodule
