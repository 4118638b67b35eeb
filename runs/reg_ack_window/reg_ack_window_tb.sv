`timescale 1ns/1ps
// Measurement bench of the run record c1_c3_crossing_repair.rst, section "Register-port
// figures after a core reset". Not a regression test: it prints how many clk_reg cycles
// reg_ack takes, by the clk_reg edge at which a request is raised after rst_core_n rises,
// over rises spread across the clk_reg cycle and core phases, at the rated clocks with
// the lanes idle. Rises inside a synchronizer's setup window are not modelled.
module reg_ack_window_tb;
  reg clk_core = 0, clk_reg = 0, rst_core_n = 0, rst_reg_n = 0;
  reg reg_req = 0, reg_we = 0;
  reg [15:0] reg_addr = 0;
  reg [31:0] reg_wdata = 0;
  wire reg_ack, evt_valid;
  wire [31:0] reg_rdata;
  wire [127:0] evt_data;
  wire [19:0] scan_out;

  always #0.4445 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  lta_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .lane_valid(16'd0), .lane_data(1024'd0), .evt_valid(evt_valid), .evt_data(evt_data),
    .evt_ready(1'b1), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .scan_en(1'b0),
    .scan_in(20'd0), .scan_out(scan_out));

  // Write EVENT_ENABLE, read TIMEOUT and HIST_LO of partition 0, read FIFO_LEVEL
  localparam int KINDS = 4;
  bit [15:0] kind_address [KINDS] = '{16'h0006, 16'h1001, 16'h1800, 16'h0005};
  bit kind_write [KINDS] = '{1'b1, 1'b0, 1'b0, 1'b0};
  string kind_name [KINDS] = '{"write EVENT_ENABLE", "read TIMEOUT", "read HIST_LO", "read FIFO_LEVEL"};

  // One transfer, raised now with reg_ack low; returns the times of the raise and of
  // reg_ack's rise
  task automatic transfer(input int kind, output realtime raised, output realtime acked);
    reg_we = kind_write[kind];
    reg_addr = kind_address[kind];
    reg_wdata = 32'h5;
    reg_req = 1'b1;
    raised = $realtime;
    @(posedge reg_ack);
    acked = $realtime;
    @(posedge clk_reg) #0.05 reg_req = 1'b0;
    wait (!reg_ack);
    repeat (3) @(posedge clk_reg);
  endtask

  int count [string][int];
  real worst_after_rise [int];

  initial begin
    realtime raised, acked, rise_time;
    int cycles;
    #50 rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_reg);

    // No core reset: core phases move against clk_reg from transfer to transfer
    for (int trial = 0; trial < 400; trial++) begin
      int kind = trial % KINDS;
      #(0.0371 * (trial % 27));
      @(posedge clk_reg) #0.05;
      transfer(kind, raised, acked);
      cycles = $rtoi((acked - raised + 1.0) / 10.0);
      count[$sformatf("no core reset, %s", kind_name[kind])][cycles]++;
    end

    // Edge 0: raised just after the last clk_reg edge before rst_core_n rises (pin low);
    // edge k: raised just after the k-th clk_reg edge after the rise
    for (int edge_index = 0; edge_index <= 4; edge_index++) begin
      for (int trial = 0; trial < 200; trial++) begin
        int kind = trial % KINDS;
        real delay = 0.1 + 9.8 * trial / 200.0 + 0.013 * (trial % 7);
        @(posedge clk_reg) #1 rst_core_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        if (edge_index == 0) begin
          // Raised just after this edge while the pin is low, which rises later in the cycle
          fork
            begin
              #0.05;
              transfer(kind, raised, acked);
            end
            begin
              #(delay);
              rst_core_n = 1'b1;
              rise_time = $realtime;
            end
          join
        end else begin
          #(delay);
          rst_core_n = 1'b1;
          rise_time = $realtime;
          repeat (edge_index) @(posedge clk_reg);
          #0.05;
          transfer(kind, raised, acked);
        end
        cycles = $rtoi((acked - raised + 1.0) / 10.0);
        count[$sformatf("raised at edge %0d after the rise, %s", edge_index, kind_name[kind])][cycles]++;
        if (!worst_after_rise.exists(edge_index) || (acked - rise_time) / 10.0 > worst_after_rise[edge_index])
          worst_after_rise[edge_index] = (acked - rise_time) / 10.0;
        repeat (10) @(posedge clk_reg);
      end
    end

    foreach (count[name, cycles_key])
      $display("%s: reg_ack %0d clk_reg cycles after reg_req rose, %0d transfers", name, cycles_key, count[name][cycles_key]);
    foreach (worst_after_rise[edge_index])
      $display("raised at edge %0d after the rise: reg_ack at most %.2f clk_reg cycles after rst_core_n rose",
               edge_index, worst_after_rise[edge_index]);
    $finish;
  end
endmodule
