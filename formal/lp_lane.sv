// Comparison of the lane with and without the history SRAM's clock gate

`ifndef GATED_LANE
`define GATED_LANE lta_lane_gated
`endif

module lp_lane_proof (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        lane_valid,
    input  wire [63:0] lane_data,
    input  wire [23:0] stage1_time,
    input  wire [7:0]  opposite_control,
    input  wire        early_release,
    input  wire        no_hold,
    input  wire        timeout,
    input  wire        read_request,
    input  wire [7:0]  read_entry,
    input  wire [7:0]  entry
);

    // Lane of the 1.125 GHz grade
    wire [7:0]  base_control;
    wire [7:0]  base_status;
    wire        base_event_valid;
    wire [29:0] base_event_data;
    wire        base_locked;
    wire [4:0]  base_offset;
    wire [31:0] base_word_count;
    wire [15:0] base_step_errors;
    wire [7:0]  base_write_pointer;
    wire [8:0]  base_record_count;
    wire        base_read_done;
    wire [63:0] base_held_record;

    lta_lane u_base (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .lane_valid       (lane_valid),
        .lane_data        (lane_data),
        .stage1_time      (stage1_time),
        .opposite_control (opposite_control),
        .early_release    (early_release),
        .no_hold          (no_hold),
        .timeout          (timeout),
        .read_request     (read_request),
        .read_entry       (read_entry),
        .accepted_control (base_control),
        .accepted_status  (base_status),
        .event_valid      (base_event_valid),
        .event_data       (base_event_data),
        .stage5_locked    (base_locked),
        .stage5_offset    (base_offset),
        .word_count       (base_word_count),
        .step_errors      (base_step_errors),
        .write_pointer    (base_write_pointer),
        .record_count     (base_record_count),
        .read_done        (base_read_done),
        .held_record      (base_held_record)
    );

    // Lane with the SRAM clock gate, the RTL read with LTA_SRAM_GATE defined under other names
    wire [7:0]  gated_control;
    wire [7:0]  gated_status;
    wire        gated_event_valid;
    wire [29:0] gated_event_data;
    wire        gated_locked;
    wire [4:0]  gated_offset;
    wire [31:0] gated_word_count;
    wire [15:0] gated_step_errors;
    wire [7:0]  gated_write_pointer;
    wire [8:0]  gated_record_count;
    wire        gated_read_done;
    wire [63:0] gated_held_record;

    `GATED_LANE u_gated (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .lane_valid       (lane_valid),
        .lane_data        (lane_data),
        .stage1_time      (stage1_time),
        .opposite_control (opposite_control),
        .early_release    (early_release),
        .no_hold          (no_hold),
        .timeout          (timeout),
        .read_request     (read_request),
        .read_entry       (read_entry),
        .accepted_control (gated_control),
        .accepted_status  (gated_status),
        .event_valid      (gated_event_valid),
        .event_data       (gated_event_data),
        .stage5_locked    (gated_locked),
        .stage5_offset    (gated_offset),
        .word_count       (gated_word_count),
        .step_errors      (gated_step_errors),
        .write_pointer    (gated_write_pointer),
        .record_count     (gated_record_count),
        .read_done        (gated_read_done),
        .held_record      (gated_held_record)
    );

    // Count cycles from the start, up to a bound
    reg [7:0] cycle = 8'd0;

    always @(posedge clk) begin
        if (cycle != 8'd255)
            cycle <= cycle + 8'd1;
    end

    // Start both in reset, as the core synchronizer holds them
    always @(*) begin
        if (cycle == 8'd0)
            assume (!reset_n);
    end

    // Follow one entry of the two SRAMs, any entry (entry is a free constant). The SRAMs
    // power up with contents of their own, and the base one drives X after every edge
    // without an access, so held records are compared once they come from the entry
    // after it was written.
    wire sram_enable = u_base.u_history.sram_enable;
    wire sram_write = u_base.u_history.sram_write;
    wire sram_hit = u_base.u_history.sram_address == entry;
    reg  entry_written = 1'b0;
    reg  read_entry_written = 1'b0;
    reg  held_entry_written = 1'b0;

    always @(posedge clk) begin
        if (sram_enable && sram_write && sram_hit)
            entry_written <= 1'b1;
    end

    always @(posedge clk) begin
        if (sram_enable && !sram_write)
            read_entry_written <= entry_written && sram_hit;
    end

    always @(posedge clk) begin
        if (!reset_n)
            held_entry_written <= 1'b0;
        else if (u_base.u_history.read_data_valid)
            held_entry_written <= read_entry_written;
    end

    // Compare the entry in both SRAMs and the data read from it, which the held record's
    // compare rests on
    always @(posedge clk) begin
        if (entry_written)
            assert (u_gated.u_history.u_sram.u_macro.mem[entry] == u_base.u_history.u_sram.u_macro.mem[entry]);
        if (u_base.u_history.read_data_valid && read_entry_written)
            assert (u_gated.u_history.sram_read_data == u_base.u_history.sram_read_data);
    end

    // Compare the ports at every edge after the first reset
    always @(posedge clk) begin
        if (cycle >= 8'd1) begin
            assert (gated_control == base_control);
            assert (gated_status == base_status);
            assert (gated_event_valid == base_event_valid);
            assert (gated_event_data == base_event_data);
            assert (gated_locked == base_locked);
            assert (gated_offset == base_offset);
            assert (gated_word_count == base_word_count);
            assert (gated_step_errors == base_step_errors);
            assert (gated_write_pointer == base_write_pointer);
            assert (gated_record_count == base_record_count);
            assert (gated_read_done == base_read_done);
            assert (!held_entry_written || gated_held_record == base_held_record);
        end
    end

    // Note lock and its loss at the event port, until a reset
    wire lock_changed = base_event_valid && base_event_data[22];
    wire lock_gained = lock_changed && base_event_data[21];
    wire lock_lost = lock_changed && !base_event_data[21];
    reg  locked_once = 1'b0;
    reg  lost_once = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            locked_once <= 1'b0;
            lost_once <= 1'b0;
        end else begin
            if (lock_gained)
                locked_once <= 1'b1;
            if (lock_lost && locked_once)
                lost_once <= 1'b1;
        end
    end

    // Reach lock
    always @(posedge clk) begin
        if (cycle >= 8'd1)
            cover (reset_n && base_locked);
    end

    // Reach the loss of that lock
    always @(posedge clk) begin
        if (cycle >= 8'd1)
            cover (reset_n && locked_once && lock_lost);
    end

    // Reach a lock that the search finds again after the loss
    always @(posedge clk) begin
        if (cycle >= 8'd1)
            cover (reset_n && lost_once && lock_gained);
    end

    // Reach a record write
    always @(posedge clk) begin
        if (cycle >= 8'd1)
            cover (reset_n && sram_enable && sram_write);
    end

    // Note reads of the entry while it is below the record count, so that it holds a record
    // written since the reset
    reg read_recorded = 1'b0;
    reg held_recorded = 1'b0;

    always @(posedge clk) begin
        if (sram_enable && !sram_write)
            read_recorded <= sram_hit && {1'b0, entry} < base_record_count;
    end

    always @(posedge clk) begin
        if (!reset_n)
            held_recorded <= 1'b0;
        else if (u_base.u_history.read_data_valid)
            held_recorded <= read_recorded;
    end

    // Reach a read that returns such a record, compared
    always @(posedge clk) begin
        if (cycle >= 8'd1)
            cover (reset_n && base_read_done && held_entry_written && held_recorded);
    end

endmodule
