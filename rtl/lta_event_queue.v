// Event queue of one lane
module lta_event_queue (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         push,
    input  wire [29:0]  push_fields,
    input  wire [47:0]  push_time,
    input  wire         pop,
    output wire         nonempty,
    output wire         dropped,
    output wire [3:0]   head,
    output wire [315:0] entries
);

    reg [2:0] count;
    reg [1:0] write_index;
    reg [1:0] read_index;
    reg       overflow_pending;

    wire       full = count[2];
    wire       accept = push & ~full;
    wire [2:0] count_kept = count + {2'd0, accept};
    wire [2:0] count_taken = count_kept - 3'd1;

    // Track occupancy
    always @(posedge clk) begin
        if (!reset_n) begin
            count <= 3'd0;
            write_index <= 2'd0;
            read_index <= 2'd0;
        end else begin
            count <= pop ? count_taken : count_kept;
            write_index <= write_index + {1'b0, accept};
            read_index <= read_index + {1'b0, pop};
        end
    end

    // Hold a drop until the next event that enters
    always @(posedge clk) begin
        if (!reset_n)
            overflow_pending <= 1'b0;
        else if (push)
            overflow_pending <= full;
    end

    // Store entries behind their own clock gates
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            localparam [1:0] INDEX = slot;
            wire       entry_clk;
            wire       load = accept & (write_index == INDEX);
            reg [78:0] entry;

            lta_clock_gate u_gate (
                .clk         (clk),
                .enable      (load | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {overflow_pending, push_time, push_fields};
            end

            assign entries[79*slot +: 79] = entry;
            assign head[slot] = (read_index == INDEX);
        end
    endgenerate

    assign nonempty = (count != 3'd0);
    assign dropped = push & full;

endmodule
