// Link-training analyzer partition
module lta_quad #(
    parameter OFFSETS_PER_CYCLE = 32
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   lane_valid,
    input  wire [255:0] lane_data,
    // Records keep only the low 24 timestamp bits, so only those are sent.
    input  wire [23:0]  ts_value,
    output wire [3:0]   evt_valid,
    output wire [127:0] evt_data,
    input  wire         rs_req,
    input  wire         rs_we,
    input  wire [11:0]  rs_addr,
    // verilator lint_off UNUSEDSIGNAL
    // Bits 31:24 of every partition register are read-only.
    input  wire [31:0]  rs_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output wire         rs_ack,
    output wire [31:0]  rs_rdata,
    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // Scan chains are stitched in the layout.
    input  wire [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   scan_out
);

    // Register the reset once to cut its fanout. The partition therefore leaves
    // reset one cycle after rst_core_n rises.
    reg reset_n;

    always @(posedge clk_core) begin
        reset_n <= rst_core_n;
    end

    // Stage 1 timestamp
    reg [23:0] stage1_time;

    always @(posedge clk_core) begin
        stage1_time <= ts_value;
    end

    // Lanes
    wire [31:0]  accepted_control;
    wire [31:0]  accepted_status;
    wire [119:0] event_fields;
    wire [3:0]   lanes_locked;
    wire [19:0]  lane_offsets;
    wire [127:0] word_counts;
    wire [63:0]  step_errors;
    wire [31:0]  write_pointers;
    wire [35:0]  record_counts;
    wire [3:0]   read_done;
    wire [255:0] held_records;
    wire [3:0]   read_request;
    wire [7:0]   read_entry;
    wire [3:0]   early_release;
    wire [3:0]   no_hold;
    wire [3:0]   timeout;
    wire [23:0]  timeout_cycles;
    wire [27:0]  lane_flags;
    wire [87:0]  lane_states;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            lta_lane #(
                .OFFSETS_PER_CYCLE (OFFSETS_PER_CYCLE)
            ) u_lane (
                .clk              (clk_core),
                .reset_n          (reset_n),
                .scan_en          (scan_en),
                .lane_valid       (lane_valid[lane]),
                .lane_data        (lane_data[64*lane+63:64*lane]),
                .stage1_time      (stage1_time),
                .opposite_control (accepted_control[8*(lane^1)+7:8*(lane^1)]),
                .early_release    (early_release[lane]),
                .no_hold          (no_hold[lane]),
                .timeout          (timeout[lane]),
                .read_request     (read_request[lane]),
                .read_entry       (read_entry),
                .accepted_control (accepted_control[8*lane+7:8*lane]),
                .accepted_status  (accepted_status[8*lane+7:8*lane]),
                .event_valid      (evt_valid[lane]),
                .event_data       (event_fields[30*lane+29:30*lane]),
                .stage5_locked    (lanes_locked[lane]),
                .stage5_offset    (lane_offsets[5*lane+4:5*lane]),
                .word_count       (word_counts[32*lane+31:32*lane]),
                .step_errors      (step_errors[16*lane+15:16*lane]),
                .write_pointer    (write_pointers[8*lane+7:8*lane]),
                .record_count     (record_counts[9*lane+8:9*lane]),
                .read_done        (read_done[lane]),
                .held_record      (held_records[64*lane+63:64*lane])
            );

            // Event record bits 31:0
            assign evt_data[32*lane+31:32*lane] = {2'b00, event_fields[30*lane+29:30*lane]};

            // Status flags and lane state for the register slice
            assign lane_flags[7*lane+6:7*lane] = {event_fields[30*lane+28:30*lane+24], event_fields[30*lane+22:30*lane+21]};
            assign lane_states[22*lane+21:22*lane] = {accepted_status[8*lane+7:8*lane], accepted_control[8*lane+7:8*lane], lanes_locked[lane], lane_offsets[5*lane+4:5*lane]};
        end

        // Pair checkers
        for (lane = 0; lane < 4; lane = lane + 2) begin : g_pair
            lta_pair_checker u_pair (
                .clk                (clk_core),
                .reset_n            (reset_n),
                .scan_en            (scan_en),
                .timeout_cycles     (timeout_cycles),
                .requests           ({accepted_control[8*lane+12:8*lane+8], accepted_control[8*lane+4:8*lane]}),
                .coefficient_status ({accepted_status[8*lane+9:8*lane+8], accepted_status[8*lane+1:8*lane]}),
                .early_release      (early_release[lane+1:lane]),
                .no_hold            (no_hold[lane+1:lane]),
                .timeout            (timeout[lane+1:lane])
            );
        end
    endgenerate

    // Register slice
    lta_reg_slice u_reg_slice (
        .clk            (clk_core),
        .reset_n        (reset_n),
        .port_reset_n   (rst_core_n),
        .scan_en        (scan_en),
        .rs_req         (rs_req),
        .rs_we          (rs_we),
        .rs_addr        (rs_addr),
        .rs_wdata       (rs_wdata[23:0]),
        .rs_ack         (rs_ack),
        .rs_rdata       (rs_rdata),
        .lane_flags     (lane_flags),
        .lane_states    (lane_states),
        .word_counts    (word_counts),
        .step_errors    (step_errors),
        .write_pointers (write_pointers),
        .record_counts  (record_counts),
        .read_done      (read_done),
        .held_records   (held_records),
        .timeout_cycles (timeout_cycles),
        .read_request   (read_request),
        .read_entry     (read_entry)
    );

    assign scan_out = 4'b0000;

endmodule
