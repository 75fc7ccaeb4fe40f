// ----------------------------------------------------------------------------
// record_store.sv
// Record port, two record banks and reader
// ----------------------------------------------------------------------------

module record_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        rec_last,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record,
  output logic        record_last
);

  localparam int FIFO_DEPTH = 3;

  // ==========================================================================
  // Record port
  // ==========================================================================

  logic        rec_ready_q;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        port_bank;

  logic        next_bank;
  logic [1:0]  held;
  logic        transfer;
  logic        transfer_last;
  logic        release_bank;
  logic        releasing;
  logic [1:0]  held_next;
  logic        next_bank_next;

  assign rec_ready     = rec_ready_q;
  assign transfer      = rec_valid & rec_ready_q;
  assign transfer_last = transfer & rec_last;

  // A bank is held from the transfer of its last record until the sequencer
  // has taken that record back out.
  assign releasing = record_valid & record_ready & record_last;

  always_comb begin
    held_next = held;
    if (releasing)
      held_next[release_bank] = 1'b0;
    if (transfer_last)
      held_next[next_bank] = 1'b1;
  end

  assign next_bank_next = next_bank ^ transfer_last;

  // rec_ready follows the next bank flags, so that it is low in the cycle
  // after a CTU's last record while the other bank is still held, and rises
  // in the cycle after the sequencer takes the held bank's last record.

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      next_bank  <= 1'b0;
      held       <= 2'b00;
    end else begin
      port_valid <= transfer;
      next_bank  <= next_bank_next;
      held       <= held_next;
    end
  end

  // rst_early leads rst by one edge
  always_ff @(posedge clk) begin
    if (rst | rst_early)
      rec_ready_q <= 1'b0;
    else
      rec_ready_q <= ~held_next[next_bank_next];
  end

  always_ff @(posedge clk) begin
    port_data <= rec_data;
    port_last <= rec_last;
    port_bank <= next_bank;
  end

  // ==========================================================================
  // Bank writer
  // ==========================================================================

  // Records past the 512th of a CTU are counted but not written, so that the
  // bank still closes on the record marked last.
  logic [9:0]      write_count;
  logic            write_enable;
  logic [1:0]      readable;
  logic [1:0][8:0] last_index;

  assign write_enable = port_valid & ~write_count[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else if (port_valid) begin
      if (port_last)
        write_count <= '0;
      else if (!write_count[9])
        write_count <= write_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && port_last)
      last_index[port_bank] <= write_count[9] ? 9'd511 : write_count[8:0];
  end

  // ==========================================================================
  // Bank reader
  // ==========================================================================

  logic       issue_bank;
  logic [8:0] issue_index;
  logic       issue;
  logic       issue_last;
  logic       read_valid;
  logic       read_bank;
  logic       read_ram;
  logic       read_last;

  logic [1:0] fifo_count;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic       fifo_pop;

  // Issue only while the FIFO has room for this read and the one in flight,
  // counting no pop, so that the macro enables never wait on the sequencer.
  assign issue      = readable[issue_bank] & ({1'b0, fifo_count} + {2'b00, read_valid} <= 3'd2);
  assign issue_last = issue_index == last_index[issue_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      readable     <= 2'b00;
      issue_bank   <= 1'b0;
      issue_index  <= '0;
      read_valid   <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      if (port_valid && port_last)
        readable[port_bank] <= 1'b1;
      if (issue && issue_last)
        readable[issue_bank] <= 1'b0;

      if (issue) begin
        issue_index <= issue_last ? 9'd0 : issue_index + 9'd1;
        issue_bank  <= issue_bank ^ issue_last;
      end

      read_valid <= issue;

      if (releasing)
        release_bank <= ~release_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= issue_bank;
      read_ram  <= issue_index[8];
      read_last <= issue_last;
    end
  end

  // ==========================================================================
  // Record macros
  // ==========================================================================

  // Each macro is either written or read in a cycle, never both, because the
  // reader only reads a bank after its last record has been written.
  logic [1:0][1:0]       ram_write;
  logic [1:0][1:0]       ram_read;
  logic [1:0][1:0][7:0]  ram_address;
  logic [1:0][1:0][63:0] ram_read_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int ram = 0; ram < 2; ram++) begin
        ram_write[bank][ram]   = write_enable & (port_bank == bank[0]) & (write_count[8] == ram[0]);
        ram_read[bank][ram]    = issue & (issue_bank == bank[0]) & (issue_index[8] == ram[0]);
        ram_address[bank][ram] = ram_write[bank][ram] ? write_count[7:0] : issue_index[7:0];
      end
    end
  end

  sram_256x64 u_bank0_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_write[0][0] | ram_read[0][0]),
    .write_enable (ram_write[0][0]),
    .address      (ram_address[0][0]),
    .write_data   (port_data),
    .read_data    (ram_read_data[0][0])
  );

  sram_256x64 u_bank0_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_write[0][1] | ram_read[0][1]),
    .write_enable (ram_write[0][1]),
    .address      (ram_address[0][1]),
    .write_data   (port_data),
    .read_data    (ram_read_data[0][1])
  );

  sram_256x64 u_bank1_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_write[1][0] | ram_read[1][0]),
    .write_enable (ram_write[1][0]),
    .address      (ram_address[1][0]),
    .write_data   (port_data),
    .read_data    (ram_read_data[1][0])
  );

  sram_256x64 u_bank1_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_write[1][1] | ram_read[1][1]),
    .write_enable (ram_write[1][1]),
    .address      (ram_address[1][1]),
    .write_data   (port_data),
    .read_data    (ram_read_data[1][1])
  );

  // ==========================================================================
  // Prefetch FIFO
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0]       fifo_last;

  assign fifo_pop = record_valid & record_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      fifo_count <= fifo_count + {1'b0, read_valid} - {1'b0, fifo_pop};
      if (read_valid)
        fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    assign load = read_valid & (fifo_write == 2'(entry));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= ram_read_data[read_bank][read_ram];
      last <= read_last;
    end

    assign fifo_data[entry] = data;
    assign fifo_last[entry] = last;
  end

  always_comb begin
    case (fifo_read)
      2'd1:    record = fifo_data[1];
      2'd2:    record = fifo_data[2];
      default: record = fifo_data[0];
    endcase
    case (fifo_read)
      2'd1:    record_last = fifo_last[1];
      2'd2:    record_last = fifo_last[2];
      default: record_last = fifo_last[0];
    endcase
  end

  assign record_valid = fifo_count != 2'd0;

  // invariants
  fifo_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0) fifo_count <= 2'(FIFO_DEPTH));
  macro_one_side: assert property (@(posedge clk) disable iff (rst !== 1'b0) (ram_write & ram_read) == '0);

endmodule
