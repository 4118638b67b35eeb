// Lock rule thresholds
module lta_lock_rule (
    input  wire [1:0] marker_count,
    input  wire [1:0] miss_count,
    output wire       last_marker,
    output wire       last_miss
);

    localparam MARKERS_TO_LOCK = 2;
    localparam MISSES_TO_DROP = 3;

    localparam [1:0] LAST_MARKER = MARKERS_TO_LOCK - 1;
    localparam [1:0] LAST_MISS = MISSES_TO_DROP - 1;

    assign last_marker = marker_count == LAST_MARKER;
    assign last_miss = miss_count == LAST_MISS;

endmodule
