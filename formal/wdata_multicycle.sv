// Proof of the two-cycle setup exception in constraints/lta_top_eco3.func.sdc
//
// The register decode of the top drives write-data bits 27:24 into every partition, where
// the lock-acquired revision's register slice samples them at every edge into
// lock_acquired_data and uses that sample only through lock_acquired_clear, which is zero
// unless a STATUS write is in progress. The exception lets the bits arrive up to two
// periods after the edge that launched them.
//
// This harness joins the decode of the base RTL to the revised slice, one partition at a
// time (QUAD), as the top joins them, with every other input free. The bits 27:24 that
// reach the slice are late: in the cycle after the decode's write data changed they may
// hold any value (unsettled, a free input), and only from the next cycle do they hold the
// decode's value. LATE_CYCLES = 1 is the exception's budget of two periods; the proof
// asserts that the clear that reaches the lock-acquired bits is then at every edge the one
// that one-cycle timing would give. LATE_CYCLES = 2 (a budget of three periods) must fail,
// which shows that the assertion sees lateness.
module wdata_multicycle_proof #(
    parameter int QUAD = 0,
    parameter int LATE_CYCLES = 1
) (
    input  wire          clk,
    // Register decode
    input  wire          decode_reset_n,
    input  wire          request_pending,
    input  wire          request_write,
    input  wire [15:0]   request_address,
    input  wire [31:0]   request_write_data,
    input  wire [47:0]   timestamp,
    input  wire [15:0]   overflow,
    input  wire [31:0]   drop_count,
    input  wire [9:0]    fifo_level,
    input  wire [3:0]    other_ack,
    input  wire [127:0]  other_rdata,
    // Register slice of partition QUAD
    input  wire          slice_reset_n,
    input  wire          slice_port_reset_n,
    input  wire [27:0]   lane_flags,
    input  wire [87:0]   lane_states,
    input  wire [127:0]  word_counts,
    input  wire [63:0]   step_errors,
    input  wire [31:0]   write_pointers,
    input  wire [35:0]   record_counts,
    input  wire [3:0]    read_done,
    input  wire [255:0]  held_records,
    // What a late bit holds before it settles
    input  wire [3:0]    unsettled
);

    wire [3:0]   rs_req;
    wire         rs_we;
    wire [11:0]  rs_addr;
    wire [31:0]  rs_wdata;
    wire         slice_ack;
    wire [31:0]  slice_rdata;

    // The other partitions answer freely
    wire [3:0]   rs_ack;
    wire [127:0] rs_rdata;

    assign rs_ack = (other_ack & ~(4'd1 << QUAD)) | ({3'd0, slice_ack} << QUAD);
    assign rs_rdata = (other_rdata & ~({96'd0, 32'hFFFF_FFFF} << (32 * QUAD)))
                    | ({96'd0, slice_rdata} << (32 * QUAD));

    lta_reg_decode u_decode (
        .clk                (clk),
        .reset_n            (decode_reset_n),
        .scan_en            (1'b0),
        .request_pending    (request_pending),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .served             (),
        .served_read_data   (),
        .timestamp          (timestamp),
        .overflow           (overflow),
        .drop_count         (drop_count),
        .fifo_level         (fifo_level),
        .event_enable       (),
        .overflow_clear     (),
        .rs_req             (rs_req),
        .rs_we              (rs_we),
        .rs_addr            (rs_addr),
        .rs_wdata           (rs_wdata),
        .rs_ack             (rs_ack),
        .rs_rdata           (rs_rdata)
    );

    // Count cycles from the start, up to a bound
    reg [3:0] cycle = 4'd0;

    always @(posedge clk) begin
        if (cycle != 4'd15)
            cycle <= cycle + 4'd1;
    end

    // Both levels start in reset, as the top's reset synchronizers hold them
    always @(*) begin
        if (cycle == 4'd0)
            assume (!decode_reset_n && !slice_reset_n && !slice_port_reset_n);
    end

    // The decode's write data of the last LATE_CYCLES cycles
    reg [31:0] previous [LATE_CYCLES];

    always @(posedge clk) begin
        previous[0] <= rs_wdata;
        for (int k = 1; k < LATE_CYCLES; k++)
            previous[k] <= previous[k - 1];
    end

    logic settled;

    always @(*) begin
        settled = (cycle >= LATE_CYCLES);
        for (int k = 0; k < LATE_CYCLES; k++)
            settled = settled & (previous[k] == rs_wdata);
    end

    wire [3:0]  late_bits = settled ? rs_wdata[27:24] : unsettled;
    wire [27:0] slice_wdata = {late_bits, rs_wdata[23:0]};

    lta_reg_slice u_slice (
        .clk            (clk),
        .reset_n        (slice_reset_n),
        .port_reset_n   (slice_port_reset_n),
        .scan_en        (1'b0),
        .rs_req         (rs_req[QUAD]),
        .rs_we          (rs_we),
        .rs_addr        (rs_addr),
        .rs_wdata       (slice_wdata),
        .rs_ack         (slice_ack),
        .rs_rdata       (slice_rdata),
        .lane_flags     (lane_flags),
        .lane_states    (lane_states),
        .word_counts    (word_counts),
        .step_errors    (step_errors),
        .write_pointers (write_pointers),
        .record_counts  (record_counts),
        .read_done      (read_done),
        .held_records   (held_records),
        .timeout_cycles (),
        .read_request   (),
        .read_entry     ()
    );

    // What a register sampling the bits with one-cycle timing would hold
    reg [3:0] ideal_sample;

    always @(posedge clk)
        ideal_sample <= rs_wdata[27:24];

    // At every edge from the second cycle on, the lock-acquired bits take the clear that
    // one-cycle timing would give them
    always @(posedge clk) begin
        if (cycle >= 4'd1)
            assert (u_slice.lock_acquired_clear == (u_slice.status_write ? ideal_sample : 4'd0));
    end

    // The cover task reaches a STATUS write that clears lock-acquired bits, so the
    // assertion is not vacuous
    always @(posedge clk) begin
        if (cycle >= 4'd1)
            cover (u_slice.status_write && u_slice.lock_acquired_clear != 4'd0);
    end

endmodule
