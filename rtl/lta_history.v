// Tap-step history
module lta_history (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        record_start,
    input  wire        record_lock_lost,
    input  wire [7:0]  record_status,
    input  wire [7:0]  record_control,
    input  wire [23:0] record_time,
    input  wire [15:0] step_errors,
    input  wire        read_request,
    input  wire [7:0]  read_entry,
    output wire        step_clear,
    output reg  [7:0]  write_pointer,
    output reg  [8:0]  record_count,
    output reg         read_done,
    output reg  [63:0] held_record
);

    reg         record_pending;
    reg         read_waiting;
    reg         read_data_valid;
    reg         sram_enable;
    reg         sram_write;
    reg  [7:0]  sram_address;
    reg  [40:0] record_fields;
    reg  [15:0] record_errors;
    wire [63:0] sram_read_data;

    // The error count of the step lags its last word, so the record is written
    // one cycle after the step ends. A read in that cycle waits one more.
    wire read_issue = (read_request | read_waiting) & ~record_pending;

    assign step_clear = record_pending;

    // Capture the record at the step end
    wire fields_clk;

    lta_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (record_start | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    always @(posedge fields_clk) begin
        record_fields <= {record_time, record_lock_lost, record_control, record_status};
    end

    // Address and error count for the access
    wire access_clk;

    lta_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (record_pending | read_issue | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        sram_address <= record_pending ? write_pointer : read_entry;
        record_errors <= step_errors;
    end

    // Access control, ring pointer and record count
    always @(posedge clk) begin
        if (!reset_n) begin
            record_pending <= 1'b0;
            read_waiting <= 1'b0;
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            read_data_valid <= 1'b0;
            read_done <= 1'b0;
        end else begin
            record_pending <= record_start;
            read_waiting <= (read_request | read_waiting) & record_pending;
            sram_enable <= record_pending | read_issue;
            sram_write <= record_pending;
            read_data_valid <= sram_enable & ~sram_write;
            read_done <= read_data_valid;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 8'd0;
            record_count <= 9'd0;
        end else if (record_pending) begin
            write_pointer <= write_pointer + 8'd1;
            if (!record_count[8])
                record_count <= record_count + 9'd1;
        end
    end

    // History SRAM
`ifdef LTA_SRAM_GATE
    // Clock the SRAM only in the cycles that access it. The access enable is a register, so
    // the gate passes the edge that samples it; between accesses the SRAM keeps its read
    // data, which the holding register has taken one cycle after the read.
    wire sram_clk;

    lta_clock_gate u_sram_gate (
        .clk         (clk),
        .enable      (sram_enable),
        .test_enable (scan_en),
        .gated_clk   (sram_clk)
    );

    lta_sram_256x64 u_sram (
        .clk          (sram_clk),
`else
    lta_sram_256x64 u_sram (
        .clk          (clk),
`endif
        .chip_enable  (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   ({record_fields[40:17], 7'd0, record_fields[16:0], record_errors}),
        .read_data    (sram_read_data)
    );

    // Holding register
    wire hold_clk;

    lta_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (read_data_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        held_record <= sram_read_data;
    end

endmodule
