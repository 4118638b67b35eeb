// Lane pipeline
module lta_lane #(
    parameter OFFSETS_PER_CYCLE = 32
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        lane_valid,
    input  wire [63:0] lane_data,
    input  wire [23:0] stage1_time,
    input  wire [7:0]  opposite_control,
    input  wire        early_release,
    input  wire        no_hold,
    input  wire        timeout,
    input  wire        read_request,
    input  wire [7:0]  read_entry,
    output wire [7:0]  accepted_control,
    output wire [7:0]  accepted_status,
    output reg         event_valid,
    output reg  [29:0] event_data,
    output reg         stage5_locked,
    output reg  [4:0]  stage5_offset,
    output reg  [31:0] word_count,
    output wire [15:0] step_errors,
    output wire [7:0]  write_pointer,
    output wire [8:0]  record_count,
    output wire        read_done,
    output wire [63:0] held_record
);

    // Stage 1: input register
    reg        stage1_valid;
    reg [63:0] stage1_word;

    always @(posedge clk) begin
        if (!reset_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= lane_valid;
    end

    always @(posedge clk) begin
        stage1_word <= lane_data;
    end

    // Valid word count
    wire count_clk;

    lta_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (stage1_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!reset_n)
            word_count <= 32'd0;
        else
            word_count <= word_count + 32'd1;
    end

    // Stage 2: marker search
    wire [1:0]                   search_group;
    wire                         stage2_valid;
    wire [63:0]                  stage2_word;
    wire [OFFSETS_PER_CYCLE-1:0] stage2_matches;

    lta_marker_search #(
        .OFFSETS_PER_CYCLE (OFFSETS_PER_CYCLE)
    ) u_search (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .word_valid   (stage1_valid),
        .word         (stage1_word),
        .group        (search_group),
        .held_valid   (stage2_valid),
        .held_word    (stage2_word),
        .match_vector (stage2_matches)
    );

    // Stage 3: lock update
    wire       stage3_valid;
    wire       stage3_locked;
    wire [4:0] stage3_offset;
    wire [3:0] stage3_position;
    wire       stage3_used;
    wire       stage3_changed;

    lta_lock #(
        .OFFSETS_PER_CYCLE (OFFSETS_PER_CYCLE)
    ) u_lock (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .match_valid    (stage2_valid),
        .match_vector   (stage2_matches),
        .search_group   (search_group),
        .out_valid      (stage3_valid),
        .locked         (stage3_locked),
        .lock_offset    (stage3_offset),
        .frame_position (stage3_position),
        .frame_used     (stage3_used),
        .lock_changed   (stage3_changed)
    );

    // Stage 4: aligner
    wire [63:0] stage4_word;
    reg         stage4_valid;
    reg         stage4_locked;
    reg  [4:0]  stage4_offset;
    reg  [3:0]  stage4_position;
    reg         stage4_used;
    reg         stage4_changed;

    lta_aligner u_aligner (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .word_valid   (stage2_valid),
        .word         (stage2_word),
        .window_valid (stage3_valid),
        .lock_offset  (stage3_offset),
        .aligned_word (stage4_word)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            stage4_valid <= 1'b0;
            stage4_locked <= 1'b0;
            stage4_offset <= 5'd0;
            stage4_position <= 4'd0;
            stage4_used <= 1'b0;
            stage4_changed <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
            stage4_locked <= stage3_locked;
            stage4_offset <= stage3_offset;
            stage4_position <= stage3_position;
            stage4_used <= stage3_used;
            stage4_changed <= stage3_changed;
        end
    end

    // Stage 5: field decoder
    wire        field_changed;
    wire        control_error;
    wire        status_error;
    wire        coefficient_update;
    wire [63:0] pattern;
    wire        pattern_valid;
    wire        pattern_counted;
    reg         stage5_changed;

    lta_field_decoder u_decoder (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .word_valid         (stage4_valid),
        .aligned_word       (stage4_word),
        .frame_position     (stage4_position),
        .frame_used         (stage4_used),
        .control            (accepted_control),
        .status             (accepted_status),
        .field_changed      (field_changed),
        .control_error      (control_error),
        .status_error       (status_error),
        .coefficient_update (coefficient_update),
        .pattern            (pattern),
        .pattern_valid      (pattern_valid),
        .pattern_counted    (pattern_counted)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            stage5_locked <= 1'b0;
            stage5_offset <= 5'd0;
            stage5_changed <= 1'b0;
        end else begin
            stage5_locked <= stage4_locked;
            stage5_offset <= stage4_offset;
            stage5_changed <= stage4_changed;
        end
    end

    // Pattern errors of the open tap step
    wire step_clear;

    lta_prbs_checker u_prbs (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .pattern_valid   (pattern_valid),
        .pattern_counted (pattern_counted),
        .pattern         (pattern),
        .step_clear      (step_clear),
        .step_errors     (step_errors)
    );

    // Tap-step records
    wire lock_lost = stage5_changed & ~stage5_locked;
    wire record_start = coefficient_update | lock_lost;

    // The word in stage 5 stood in stage 1 four cycles ago, so its time is the
    // stage 1 timestamp less four.
    wire [23:0] record_time = stage1_time - 24'd4;

    lta_history u_history (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .record_start     (record_start),
        .record_lock_lost (lock_lost),
        .record_status    (accepted_status),
        .record_control   (opposite_control),
        .record_time      (record_time),
        .step_errors      (step_errors),
        .read_request     (read_request),
        .read_entry       (read_entry),
        .step_clear       (step_clear),
        .write_pointer    (write_pointer),
        .record_count     (record_count),
        .read_done        (read_done),
        .held_record      (held_record)
    );

    // Stage 6: event register
    wire [29:0] next_event = {
        record_start,
        timeout,
        no_hold,
        early_release,
        status_error,
        control_error,
        field_changed,
        stage5_changed,
        stage5_locked,
        stage5_offset,
        accepted_status,
        accepted_control
    };

    always @(posedge clk) begin
        if (!reset_n) begin
            event_valid <= 1'b0;
            event_data <= 30'd0;
        end else begin
            event_valid <= |next_event[29:22];
            event_data <= next_event;
        end
    end

endmodule
