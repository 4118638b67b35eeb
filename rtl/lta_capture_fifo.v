// Capture FIFO
module lta_capture_fifo (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        take,
    input  wire        write_valid,
    input  wire [82:0] write_record,
    output wire        space,
    output wire [9:0]  level,
    output wire        out_valid,
    output wire [82:0] out_record,
    input  wire        out_ready
);

    // Records are counted from the merge's grant, so those still in the merge pipeline hold their place
    localparam [9:0] CAPACITY = 10'd514;

    // Count records between the grant and the stream
    reg  [9:0] level_q;
    reg        pop_q;
    wire       pop;

    // Free a place the cycle after a record leaves, to keep the ready input off the counter
    always @(posedge clk) begin
        if (!reset_n) begin
            level_q <= 10'd0;
            pop_q <= 1'b0;
        end else begin
            level_q <= level_q + {9'd0, take} - {9'd0, pop_q};
            pop_q <= pop;
        end
    end

    assign space = (level_q != CAPACITY);
    assign level = level_q;

    // Even entries go to bank 0, odd entries to bank 1
    reg       write_bank;
    reg [8:0] write_count_0;
    reg [8:0] write_count_1;
    reg [8:0] read_count_0;
    reg [8:0] read_count_1;
    reg [2:0] move_index;

    wire write_0 = write_valid & ~write_bank;
    wire write_1 = write_valid & write_bank;

    // Read each bank in order, into the buffer slot of the entry's two low bits.
    // An entry is read once the entry four places before it has left its slot, and never in a cycle that writes its bank.
    // Reads then run a cycle ahead of need, which makes up a read lost to a write.
    wire [2:0] ahead_0 = {read_count_0[1:0], 1'b0} - move_index;
    wire [2:0] ahead_1 = {read_count_1[1:0], 1'b1} - move_index;
    wire       read_0 = (read_count_0 != write_count_0) & (ahead_0 < 3'd4) & ~write_0;
    wire       read_1 = (read_count_1 != write_count_1) & (ahead_1 < 3'd4) & ~write_1;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_bank <= 1'b0;
            write_count_0 <= 9'd0;
            write_count_1 <= 9'd0;
            read_count_0 <= 9'd0;
            read_count_1 <= 9'd0;
        end else begin
            write_bank <= write_bank ^ write_valid;
            write_count_0 <= write_count_0 + {8'd0, write_0};
            write_count_1 <= write_count_1 + {8'd0, write_1};
            read_count_0 <= read_count_0 + {8'd0, read_0};
            read_count_1 <= read_count_1 + {8'd0, read_1};
        end
    end

    // Drive the banks
    // verilator lint_off UNUSEDSIGNAL
    // Records fill the low 83 bits of each word.
    wire [127:0] read_data_0;
    wire [127:0] read_data_1;
    // verilator lint_on UNUSEDSIGNAL

`ifdef LTA_SRAM_GATE
    // Clock each bank only in the cycles that write or read it
    wire bank_clk_0;
    wire bank_clk_1;

    lta_clock_gate u_bank_gate_0 (
        .clk         (clk),
        .enable      (write_0 | read_0),
        .test_enable (scan_en),
        .gated_clk   (bank_clk_0)
    );

    lta_clock_gate u_bank_gate_1 (
        .clk         (clk),
        .enable      (write_1 | read_1),
        .test_enable (scan_en),
        .gated_clk   (bank_clk_1)
    );
`endif

    lta_sram_256x128 u_bank0 (
`ifdef LTA_SRAM_GATE
        .clk        (bank_clk_0),
`else
        .clk        (clk),
`endif
        .enable     (write_0 | read_0),
        .write      (write_0),
        .address    (write_0 ? write_count_0[7:0] : read_count_0[7:0]),
        .write_data ({45'd0, write_record}),
        .read_data  (read_data_0)
    );

    lta_sram_256x128 u_bank1 (
`ifdef LTA_SRAM_GATE
        .clk        (bank_clk_1),
`else
        .clk        (clk),
`endif
        .enable     (write_1 | read_1),
        .write      (write_1),
        .address    (write_1 ? write_count_1[7:0] : read_count_1[7:0]),
        .write_data ({45'd0, write_record}),
        .read_data  (read_data_1)
    );

    // Note the slot of each read for the next cycle
    reg [1:0] read_done;
    reg [1:0] read_slot;

    always @(posedge clk) begin
        if (!reset_n)
            read_done <= 2'd0;
        else
            read_done <= {read_1, read_0};
    end

    always @(posedge clk) begin
        read_slot <= {read_count_1[0], read_count_0[0]};
    end

    // Buffer up to four records, two from each bank
    wire [3:0]  load;
    wire [3:0]  leave;
    reg  [3:0]  slot_full;
    reg  [82:0] slot_0;
    reg  [82:0] slot_1;
    reg  [82:0] slot_2;
    reg  [82:0] slot_3;
    wire [3:0]  slot_clk;

    assign load[0] = read_done[0] & ~read_slot[0];
    assign load[1] = read_done[1] & ~read_slot[1];
    assign load[2] = read_done[0] & read_slot[0];
    assign load[3] = read_done[1] & read_slot[1];

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_gate
            lta_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[slot] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk[slot])
            );
        end
    endgenerate

    always @(posedge slot_clk[0]) begin
        slot_0 <= read_data_0[82:0];
    end

    always @(posedge slot_clk[1]) begin
        slot_1 <= read_data_1[82:0];
    end

    always @(posedge slot_clk[2]) begin
        slot_2 <= read_data_0[82:0];
    end

    always @(posedge slot_clk[3]) begin
        slot_3 <= read_data_1[82:0];
    end

    // Select the oldest buffered record
    reg [82:0] next_record;

    always @* begin
        case (move_index[1:0])
            2'd0: next_record = slot_0;
            2'd1: next_record = slot_1;
            2'd2: next_record = slot_2;
            2'd3: next_record = slot_3;
        endcase
    end

`ifdef LTA_READY_SKID
    // Hold up to two output entries, written at the write pointer and read at the read pointer
    reg        write_pointer;
    reg        read_pointer;
    reg  [1:0] entry_count;
    reg [82:0] entry_0;
    reg [82:0] entry_1;
    wire [1:0] entry_clk;

    // Move the oldest entry while an output entry is free. Leave the ready input out of the move, so that it
    // reaches only the count, the read pointer and the pop register.
    wire       move = slot_full[move_index[1:0]] & (entry_count != 2'd2);
    wire       taken = out_valid & out_ready;

    assign pop = taken;
    assign leave = {4{move}} & (4'd1 << move_index[1:0]);

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_full <= 4'd0;
            move_index <= 3'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            entry_count <= 2'd0;
        end else begin
            slot_full <= (slot_full | load) & ~leave;
            move_index <= move_index + {2'd0, move};
            write_pointer <= write_pointer ^ move;
            read_pointer <= read_pointer ^ taken;
            entry_count <= entry_count + {1'b0, move} - {1'b0, taken};
        end
    end

    // Load each entry through its own clock gate, enabled from registers only
    lta_clock_gate u_entry_gate_0 (
        .clk         (clk),
        .enable      ((move & ~write_pointer) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[0])
    );

    lta_clock_gate u_entry_gate_1 (
        .clk         (clk),
        .enable      ((move & write_pointer) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[1])
    );

    always @(posedge entry_clk[0]) begin
        entry_0 <= next_record;
    end

    always @(posedge entry_clk[1]) begin
        entry_1 <= next_record;
    end

    assign out_valid = (entry_count != 2'd0);
    assign out_record = read_pointer ? entry_1 : entry_0;
`else
    reg        head_valid;
    reg [82:0] head_record;
    wire       head_clk;
    wire       move = slot_full[move_index[1:0]] & (~head_valid | out_ready);

    assign pop = head_valid & out_ready;
    assign leave = {4{move}} & (4'd1 << move_index[1:0]);

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_full <= 4'd0;
            move_index <= 3'd0;
            head_valid <= 1'b0;
        end else begin
            slot_full <= (slot_full | load) & ~leave;
            move_index <= move_index + {2'd0, move};
            head_valid <= move | (head_valid & ~out_ready);
        end
    end

    // Load the output register through a clock gate, so that the ready input drives one enable and no data multiplexers
    lta_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (move | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_record <= next_record;
    end

    assign out_valid = head_valid;
    assign out_record = head_record;
`endif

endmodule
