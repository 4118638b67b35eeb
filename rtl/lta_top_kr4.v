// Four-lane link-training analyzer top level
module lta_top_kr4 (
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire          clk_reg,
    input  wire          rst_reg_n,
    input  wire [7:0]    lane_valid,
    input  wire [511:0]  lane_data,
    output wire          evt_valid,
    output wire [127:0]  evt_data,
    input  wire          evt_ready,
    input  wire          reg_req,
    input  wire          reg_we,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,
    input  wire          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // The top's own chains are stitched in the layout.
    input  wire [11:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [11:0]   scan_out
);

    // Synchronize the resets
    wire core_reset_n;
    wire reg_reset_n;

    lta_reset_sync u_core_reset (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .reset_out_n (core_reset_n)
    );

    lta_reset_sync u_reg_reset (
        .clk         (clk_reg),
        .reset_in_n  (rst_reg_n),
        .reset_out_n (reg_reset_n)
    );

    // Drive each partition's reset from its own register
    reg [1:0] quad_reset_n;

    always @(posedge clk_core) begin
        quad_reset_n <= {2{core_reset_n}};
    end

    // Count core cycles
    wire [47:0] timestamp;

    lta_timestamp u_timestamp (
        .clk     (clk_core),
        .reset_n (core_reset_n),
        .count   (timestamp)
    );

    // Stage lane words and timestamps to the partitions
    wire [7:0]   stage_valid;
    wire [511:0] stage_data;
    wire [47:0]  stage_timestamp;

    lta_lane_stage #(
        .LANES (8)
    ) u_lane_stage (
        .clk             (clk_core),
        .reset_n         (core_reset_n),
        .lane_valid      (lane_valid),
        .lane_data       (lane_data),
        .timestamp       (timestamp[23:0]),
        .stage_valid     (stage_valid),
        .stage_data      (stage_data),
        .stage_timestamp (stage_timestamp)
    );

    // Partitions
    wire [7:0]   quad_event_valid;
    wire [255:0] quad_event_data;
    wire [1:0]   rs_req;
    wire         rs_we;
    wire [11:0]  rs_addr;
    wire [31:0]  rs_wdata;
    wire [1:0]   rs_ack;
    wire [63:0]  rs_rdata;

    lta_quad u_quad0 (
        .clk_core   (clk_core),
        .rst_core_n (quad_reset_n[0]),
        .lane_valid (stage_valid[3:0]),
        .lane_data  (stage_data[255:0]),
        .ts_value   (stage_timestamp[23:0]),
        .evt_valid  (quad_event_valid[3:0]),
        .evt_data   (quad_event_data[127:0]),
        .rs_req     (rs_req[0]),
        .rs_we      (rs_we),
        .rs_addr    (rs_addr),
        .rs_wdata   (rs_wdata),
        .rs_ack     (rs_ack[0]),
        .rs_rdata   (rs_rdata[31:0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    lta_quad u_quad1 (
        .clk_core   (clk_core),
        .rst_core_n (quad_reset_n[1]),
        .lane_valid (stage_valid[7:4]),
        .lane_data  (stage_data[511:256]),
        .ts_value   (stage_timestamp[47:24]),
        .evt_valid  (quad_event_valid[7:4]),
        .evt_data   (quad_event_data[255:128]),
        .rs_req     (rs_req[1]),
        .rs_we      (rs_we),
        .rs_addr    (rs_addr),
        .rs_wdata   (rs_wdata),
        .rs_ack     (rs_ack[1]),
        .rs_rdata   (rs_rdata[63:32]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    // Merge events into records
    wire [7:0]  event_enable;
    wire [7:0]  overflow_clear;
    wire [7:0]  overflow;
    wire [31:0] drop_count;
    wire        fifo_space;
    wire        record_take;
    wire        record_valid;
    wire [82:0] record;

    lta_event_merge #(
        .LANES (8)
    ) u_merge (
        .clk              (clk_core),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .quad_event_valid (quad_event_valid),
        .quad_event_data  (quad_event_data),
        .event_enable     (event_enable),
        .overflow_clear   (overflow_clear),
        .space            (fifo_space),
        .take             (record_take),
        .record_valid     (record_valid),
        .record           (record),
        .overflow         (overflow),
        .drop_count       (drop_count)
    );

    // Hold records for the capture DMA
    wire [9:0]  fifo_level;
    wire [82:0] out_record;

    lta_capture_fifo u_fifo (
        .clk          (clk_core),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .take         (record_take),
        .write_valid  (record_valid),
        .write_record (record),
        .space        (fifo_space),
        .level        (fifo_level),
        .out_valid    (evt_valid),
        .out_record   (out_record),
        .out_ready    (evt_ready)
    );

    // Spread the record over the stream's 128 bits
    assign evt_data = {16'd0, out_record[82:35], 27'd0, out_record[34:30], 2'd0, out_record[29:0]};

    // Register port
    wire        request_pending;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_write_data;
    wire        served;
    wire [31:0] served_read_data;

    lta_reg_crossing u_crossing (
        .clk_reg            (clk_reg),
        .reg_reset_n        (reg_reset_n),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .clk_core           (clk_core),
        .core_reset_n       (core_reset_n),
        .core_reset_pin_n   (rst_core_n),
        .scan_en            (scan_en),
        .request_pending    (request_pending),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .served             (served),
        .served_read_data   (served_read_data)
    );

    lta_reg_decode #(
        .QUADS            (2),
        .PARTITIONS_FIELD (3'd2)
    ) u_decode (
        .clk                (clk_core),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .request_pending    (request_pending),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .served             (served),
        .served_read_data   (served_read_data),
        .timestamp          (timestamp),
        .overflow           (overflow),
        .drop_count         (drop_count),
        .fifo_level         (fifo_level),
        .event_enable       (event_enable),
        .overflow_clear     (overflow_clear),
        .rs_req             (rs_req),
        .rs_we              (rs_we),
        .rs_addr            (rs_addr),
        .rs_wdata           (rs_wdata),
        .rs_ack             (rs_ack),
        .rs_rdata           (rs_rdata)
    );

    // The top's own chains are stitched in the layout
    assign scan_out[11:8] = 4'd0;

endmodule
