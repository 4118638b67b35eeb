// Event merge with another lane encoder
module lta_event_merge #(
    parameter LANES = 16
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                scan_en,
    input  wire [LANES-1:0]    quad_event_valid,
    input  wire [32*LANES-1:0] quad_event_data,
    input  wire [LANES-1:0]    event_enable,
    input  wire [LANES-1:0]    overflow_clear,
    input  wire                space,
    output wire                take,
    output wire                record_valid,
    output wire [82:0]         record,
    output wire [LANES-1:0]    overflow,
    output wire [31:0]         drop_count
);

    // An event reaches the input register nine cycles after its lane word was at the top's ports:
    // two lane stages, six partition stages and the input register itself.
    localparam [47:0] EVENT_DELAY = 48'd9;

    integer lane;
    integer entry;

    // Register the partition event ports. Bits 31:30 of each event are zero and are not kept.
    reg [LANES-1:0]    event_valid_q;
    reg [30*LANES-1:0] event_fields_q;

    always @(posedge clk) begin
        if (!reset_n)
            event_valid_q <= {LANES{1'b0}};
        else
            event_valid_q <= quad_event_valid;
    end

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1)
            event_fields_q[30*lane +: 30] <= quad_event_data[32*lane +: 30];
    end

    // Count the lane word times of the events in the input register.
    // The counter runs a cycle ahead of its registered copy, which alone drives the queue entries.
    wire [47:0] event_time_ahead;
    reg  [47:0] event_time;

    lta_timestamp #(
        .START (48'd1 - EVENT_DELAY)
    ) u_event_time (
        .clk     (clk),
        .reset_n (reset_n),
        .count   (event_time_ahead)
    );

    always @(posedge clk) begin
        event_time <= event_time_ahead;
    end

    // Queue the enabled events of each lane
    wire [LANES-1:0]     push = event_valid_q & event_enable;
    wire [LANES-1:0]     grant;
    wire [LANES-1:0]     nonempty;
    wire [LANES-1:0]     dropped;
    wire [4*LANES-1:0]   head;
    wire [316*LANES-1:0] entries;

    genvar queue;
    generate
        for (queue = 0; queue < LANES; queue = queue + 1) begin : g_queue
            lta_event_queue u_queue (
                .clk         (clk),
                .reset_n     (reset_n),
                .scan_en     (scan_en),
                .push        (push[queue]),
                .push_fields (event_fields_q[30*queue +: 30]),
                .push_time   (event_time),
                .pop         (grant[queue]),
                .nonempty    (nonempty[queue]),
                .dropped     (dropped[queue]),
                .head        (head[4*queue +: 4]),
                .entries     (entries[316*queue +: 316])
            );
        end
    endgenerate

    // Pick the next lane after the last one served
    reg  [LANES-1:1] priority_mask;
    wire [LANES-1:0] masked = nonempty & {priority_mask, 1'b0};
    wire             use_masked = (masked != {LANES{1'b0}});
    wire [LANES-1:0] masked_negated = ~masked + {{(LANES-1){1'b0}}, 1'b1};
    wire [LANES-1:0] any_negated = ~nonempty + {{(LANES-1){1'b0}}, 1'b1};
    wire [LANES-1:0] pick = use_masked ? (masked & masked_negated) : (nonempty & any_negated);

    // Lanes at and above the pick, from the same negation, so the mask does not wait for the grant
    wire [LANES-2:0] from_pick = use_masked ? (masked[LANES-2:0] | masked_negated[LANES-2:0]) : (nonempty[LANES-2:0] | any_negated[LANES-2:0]);

    assign take = space & (nonempty != {LANES{1'b0}});
    assign grant = pick & {LANES{space}};

    always @(posedge clk) begin
        if (!reset_n)
            priority_mask <= {(LANES-1){1'b0}};
        else if (take)
            priority_mask <= from_pick;
    end

    // Encode the granted lane
    reg [3:0] lane_number;

    always @* begin
        lane_number = 4'd0;
        for (lane = 1; lane < LANES; lane = lane + 1)
            lane_number = lane_number | ({4{grant[lane]}} & lane[3:0]);
    end

    // Register the granted entry and lane
    reg               take_q;
    reg [4*LANES-1:0] select_q;
    reg [3:0]         lane_q;

    always @(posedge clk) begin
        if (!reset_n)
            take_q <= 1'b0;
        else
            take_q <= take;
    end

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1)
            select_q[4*lane +: 4] <= head[4*lane +: 4] & {4{grant[lane]}};
        lane_q <= lane_number;
    end

    // Read the granted entry and build the record
    reg [78:0] picked;

    always @* begin
        picked = 79'd0;
        for (entry = 0; entry < 4 * LANES; entry = entry + 1)
            picked = picked | (entries[79*entry +: 79] & {79{select_q[entry]}});
    end

    reg        record_valid_q;
    reg [82:0] record_q;

    always @(posedge clk) begin
        if (!reset_n)
            record_valid_q <= 1'b0;
        else
            record_valid_q <= take_q;
    end

    always @(posedge clk) begin
        record_q <= {picked[77:30], picked[78], lane_q, picked[29:0]};
    end

    // Flag dropped events until software clears them
    reg [LANES-1:0] overflow_q;

    always @(posedge clk) begin
        if (!reset_n)
            overflow_q <= {LANES{1'b0}};
        else
            overflow_q <= dropped | (overflow_q & ~overflow_clear);
    end

    // Count drops
    localparam OCTETS = LANES / 8;

    reg  [LANES-1:0]    dropped_q;
    reg  [4:0]          dropped_total_q;
    wire [LANES-1:0]    pair_sum;
    wire [3*LANES/4-1:0] quad_sum;
    wire [4*OCTETS-1:0] octet_sum;
    wire [4:0]          dropped_total = (OCTETS == 1) ? {1'b0, octet_sum[3:0]}
                                                      : {1'b0, octet_sum[3:0]} + {1'b0, octet_sum[4*OCTETS-1 -: 4]};

    genvar part;
    generate
        for (part = 0; part < LANES / 2; part = part + 1) begin : g_pair
            assign pair_sum[2*part +: 2] = {1'b0, dropped_q[2*part]} + {1'b0, dropped_q[2*part+1]};
        end
        for (part = 0; part < LANES / 4; part = part + 1) begin : g_quad
            assign quad_sum[3*part +: 3] = {1'b0, pair_sum[4*part +: 2]} + {1'b0, pair_sum[4*part+2 +: 2]};
        end
        for (part = 0; part < OCTETS; part = part + 1) begin : g_octet
            assign octet_sum[4*part +: 4] = {1'b0, quad_sum[6*part +: 3]} + {1'b0, quad_sum[6*part+3 +: 3]};
        end
    endgenerate

    // Add the low part's carry into the high part a cycle later, and show the low part of that same cycle
    reg  [4:0]  drop_low_q;
    reg  [4:0]  drop_low_shown_q;
    reg         drop_carry_q;
    reg  [26:0] drop_high_q;
    reg         drop_saturated_q;
    wire [5:0]  drop_low_sum = {1'b0, drop_low_q} + {1'b0, dropped_total_q};

    always @(posedge clk) begin
        if (!reset_n) begin
            dropped_q <= {LANES{1'b0}};
            dropped_total_q <= 5'd0;
            drop_low_q <= 5'd0;
            drop_low_shown_q <= 5'd0;
            drop_carry_q <= 1'b0;
            drop_high_q <= 27'd0;
            drop_saturated_q <= 1'b0;
        end else begin
            dropped_q <= dropped;
            dropped_total_q <= dropped_total;
            drop_low_q <= drop_low_sum[4:0];
            drop_low_shown_q <= drop_low_q;
            drop_carry_q <= drop_low_sum[5];
            drop_high_q <= drop_high_q + {26'd0, drop_carry_q};
            drop_saturated_q <= drop_saturated_q | (drop_carry_q & (drop_high_q == 27'h7FF_FFFF));
        end
    end

    // Hold all ones once the count has passed them
    wire [31:0] drop_count_shown = {drop_high_q, drop_low_shown_q} | {32{drop_saturated_q}};

    assign record_valid = record_valid_q;
    assign record = record_q;
    assign overflow = overflow_q;
    assign drop_count = drop_count_shown;

endmodule
