// Lane lock update
module lta_lock #(
    parameter OFFSETS_PER_CYCLE = 32
) (
    input  wire                         clk,
    input  wire                         reset_n,
    input  wire                         scan_en,
    input  wire                         match_valid,
    input  wire [OFFSETS_PER_CYCLE-1:0] match_vector,
    output wire [1:0]                   search_group,
    output reg                          out_valid,
    output reg                          locked,
    output reg  [4:0]                   lock_offset,
    output reg  [3:0]                   frame_position,
    output reg                          frame_used,
    output reg                          lock_changed
);

    localparam INDEX_BITS = (OFFSETS_PER_CYCLE == 32) ? 5 : (OFFSETS_PER_CYCLE == 16) ? 4 : 3;

    reg       confirming;
    reg [1:0] marker_count;
    reg [1:0] miss_count;

    // Lowest matching offset
    reg [INDEX_BITS-1:0] lowest_match;
    integer bit_index;

    always @(*) begin
        lowest_match = {INDEX_BITS{1'b0}};
        for (bit_index = OFFSETS_PER_CYCLE - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            if (match_vector[bit_index])
                lowest_match = bit_index[INDEX_BITS-1:0];
        end
    end

    wire any_match = |match_vector;
    wire offset_hit = match_vector[lock_offset[INDEX_BITS-1:0]];
    wire searching = ~locked & ~confirming;
    wire marker_slot = frame_position == 4'd15;

    // Keep the threshold compares in a module of their own, so that a change of
    // the lock rule touches only its few cells
    wire last_marker;
    wire last_miss;

    (* keep_hierarchy *)
    lta_lock_rule u_rule (
        .marker_count (marker_count),
        .miss_count   (miss_count),
        .last_marker  (last_marker),
        .last_miss    (last_miss)
    );

    // Gate the state clock on valid words
    wire state_clk;

    lta_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (match_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    // Group stepping
    wire [4:0] candidate_offset;

    generate
        if (OFFSETS_PER_CYCLE == 32) begin : g_one_group
            assign candidate_offset = lowest_match;
            assign search_group = 2'd0;
        end else begin : g_groups
            localparam GROUP_BITS = 5 - INDEX_BITS;

            reg [3:0]            search_count;
            reg [GROUP_BITS-1:0] group;

            // The group moves after sixteen valid words without a match. The next
            // word is compared in this same cycle, so it gets the moved group at once.
            wire search_miss = match_valid & searching & ~any_match;
            wire group_step = search_miss & (search_count == 4'd15);
            wire [GROUP_BITS-1:0] next_group = group_step ? group + 1'b1 : group;

            assign candidate_offset = {group, lowest_match};

            if (GROUP_BITS == 1) begin : g_two_groups
                assign search_group = {1'b0, next_group};
            end else begin : g_four_groups
                assign search_group = next_group;
            end

            always @(posedge state_clk) begin
                if (!reset_n)
                    search_count <= 4'd0;
                else if (search_miss)
                    search_count <= search_count + 4'd1;
                else
                    search_count <= 4'd0;
            end

            always @(posedge state_clk) begin
                if (!reset_n)
                    group <= {GROUP_BITS{1'b0}};
                else
                    group <= next_group;
            end
        end
    endgenerate

    // Next lock state
    reg       next_locked;
    reg       next_confirming;
    reg [4:0] next_offset;
    reg [1:0] next_marker_count;
    reg [1:0] next_miss_count;
    reg [3:0] next_position;
    reg       next_used;
    reg       next_changed;

    always @(*) begin
        next_locked = locked;
        next_confirming = confirming;
        next_offset = lock_offset;
        next_marker_count = marker_count;
        next_miss_count = miss_count;
        next_position = frame_position + 4'd1;
        next_used = frame_used;
        next_changed = 1'b0;
        if (searching) begin
            if (any_match) begin
                next_confirming = 1'b1;
                next_offset = candidate_offset;
                next_marker_count = 2'd1;
                next_position = 4'd0;
            end
        end else if (marker_slot) begin
            if (confirming) begin
                if (!offset_hit) begin
                    next_confirming = 1'b0;
                end else if (last_marker) begin
                    next_locked = 1'b1;
                    next_confirming = 1'b0;
                    next_miss_count = 2'd0;
                    next_used = 1'b1;
                    next_changed = 1'b1;
                end else begin
                    next_marker_count = marker_count + 2'd1;
                end
            end else begin
                if (offset_hit) begin
                    next_miss_count = 2'd0;
                    next_used = 1'b1;
                end else if (last_miss) begin
                    next_locked = 1'b0;
                    next_used = 1'b0;
                    next_changed = 1'b1;
                end else begin
                    next_miss_count = miss_count + 2'd1;
                    next_used = 1'b0;
                end
            end
        end
    end

    // Lock state
    always @(posedge state_clk) begin
        if (!reset_n) begin
            locked <= 1'b0;
            confirming <= 1'b0;
            lock_offset <= 5'd0;
            marker_count <= 2'd0;
            miss_count <= 2'd0;
            frame_position <= 4'd0;
            frame_used <= 1'b0;
        end else begin
            locked <= next_locked;
            confirming <= next_confirming;
            lock_offset <= next_offset;
            marker_count <= next_marker_count;
            miss_count <= next_miss_count;
            frame_position <= next_position;
            frame_used <= next_used;
        end
    end

    // Per-word flags
    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            lock_changed <= 1'b0;
        end else begin
            out_valid <= match_valid;
            lock_changed <= match_valid & next_changed;
        end
    end

endmodule
