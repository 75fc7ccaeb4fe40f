// ----------------------------------------------------------------------------
// tile_store.sv
// Coefficient port and two-bank group store
// ----------------------------------------------------------------------------

module tile_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  // quantizer coefficients
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [8:0]   coef_addr,
  input  logic [255:0] coef_data,
  input  logic         coef_last,

  // read side, scan reader
  output logic         store_full,
  output logic [383:0] store_nonzero,
  input  logic         store_read,
  input  logic [8:0]   store_read_slot,
  output logic [255:0] store_read_data,
  input  logic         store_release
);

  localparam int SLOTS    = 384;
  localparam int MACROS   = 6;
  localparam int CHANNELS = 3;

  // ==========================================================================
  // Coefficient port
  // ==========================================================================

  logic         ready;
  logic         accept;
  logic         port_valid;
  logic [8:0]   port_addr;
  logic [255:0] port_data;
  logic         port_last;
  logic         port_bank;
  logic         write_bank;

  assign coef_ready = ready;
  assign accept     = coef_valid & ready;

  // The group in the port register always moves on at the next edge, so
  // the register loads every cycle.
  always_ff @(posedge clk) begin
    port_addr <= coef_addr;
    port_data <= coef_data;
    port_last <= coef_last;
    port_bank <= write_bank;
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================

  logic       read_bank;
  logic [1:0] full;
  logic [1:0] full_next;
  logic       write_bank_next;
  logic       port_close;
  logic       port_in_range;
  logic [2:0] port_macro;

  // coef_valid and coef_last also turn the write bank and ready, two gates
  // from the pins, so that ready is already low in the cycle after the last
  // group of a CTU when the other bank is still being read. Ready is high
  // only while the bank that the next group goes to is open, so a group in
  // the port register never waits.
  assign write_bank_next = write_bank ^ (accept & coef_last);
  assign port_close      = port_valid & port_last;
  assign port_macro      = port_addr[8:6];
  assign port_in_range   = port_addr < 9'(SLOTS);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      full_next[bank] = full[bank];
      if (store_release && read_bank == 1'(bank))
        full_next[bank] = 1'b0;
      if (port_close && port_bank == bank[0])
        full_next[bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full       <= 2'b00;
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
    end else begin
      full       <= full_next;
      write_bank <= write_bank_next;
      read_bank  <= read_bank ^ store_release;
    end
  end

  // rst_early leads rst by one edge
  always_ff @(posedge clk) begin
    if (rst | rst_early)
      ready <= 1'b0;
    else
      ready <= ~full_next[write_bank_next];
  end

  assign store_full = full[read_bank];

  // ==========================================================================
  // Nonzero flags
  // ==========================================================================

  // The flags are held inverted (a set bit marks an all-zero group). With
  // the kit's flip-flops, whose only output is inverted, that maps to fewer
  // cells around the read select.
  //
  // The 64 flags of each macro have a clock gate, open in reset, on a
  // release of their bank and on a write to their macro. Clocked every cycle,
  // the flags drew 0.83 mW, the most of any register group.
  localparam int MACRO_SLOTS = SLOTS / MACROS;

  logic [SLOTS-1:0] zero [2];
  logic             port_nonzero;

  assign port_nonzero = |port_data;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_zero_bank
    for (genvar macro = 0; macro < MACROS; macro++) begin : gen_zero_macro
      logic                   flag_load;
      logic                   flag_clk;

      assign flag_load = rst
                       | (store_release & read_bank == 1'(bank))
                       | (port_valid & port_bank == 1'(bank) & port_macro == 3'(macro));

      clock_gate u_flag_gate (
        .clk       (clk),
        .enable    (flag_load),
        .scan_en   (scan_en),
        .gated_clk (flag_clk)
      );

      logic [MACRO_SLOTS-1:0] flags;

      always_ff @(posedge flag_clk) begin
        if (rst)
          flags <= '1;
        else begin
          if (store_release && read_bank == 1'(bank))
            flags <= '1;
          if (port_valid && port_bank == 1'(bank) && port_macro == 3'(macro))
            flags[port_addr[5:0]] <= ~port_nonzero;
        end
      end

      assign zero[bank][macro*MACRO_SLOTS +: MACRO_SLOTS] = flags;
    end
  end

  assign store_nonzero = ~zero[read_bank];

  // ==========================================================================
  // Write staging, one register a channel
  // ==========================================================================

  // Channel c faces macros 2c and 2c+1 of both banks. Each channel has its
  // own copy of the coefficient bus, so that the placer can put it beside the
  // macros it feeds. Slots 384 to 511 match no macro and are dropped.
  logic [MACROS-1:0]   write_hit [2];
  logic [5:0]          stage_addr [CHANNELS];
  logic [255:0]        stage_data [CHANNELS];
  logic [CHANNELS-1:0] stage_load;
  logic [CHANNELS-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_hit[0] <= '0;
      write_hit[1] <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        write_hit[0][macro] <= port_valid & ~port_bank & port_macro == 3'(macro);
        write_hit[1][macro] <= port_valid & port_bank & port_macro == 3'(macro);
      end
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_stage
    assign stage_load[channel] = port_valid & port_macro[2:1] == 2'(channel);

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load[channel]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[channel])
    );

    logic [5:0]   addr;
    logic [255:0] data_n;

    // The kit's flip-flops have only an inverted output, so a register that
    // passes a word on unchanged needs an inverter a bit. The staged word is
    // held inverted, which takes those inverters out of both the port-to-stage
    // and the stage-to-macro connections.
    always_ff @(posedge stage_clk[channel]) begin
      addr   <= port_addr[5:0];
      data_n <= ~port_data;
    end

    assign stage_addr[channel] = addr;
    assign stage_data[channel] = ~data_n;
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic [MACROS-1:0] read_hit [2];
  logic [MACROS-1:0] macro_enable [2];
  logic [5:0]        macro_addr [2][MACROS];
  logic [255:0]      macro_data [2][MACROS];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        read_hit[bank][macro]     = store_read & read_bank == bank[0] & store_read_slot[8:6] == 3'(macro);
        macro_enable[bank][macro] = write_hit[bank][macro] | read_hit[bank][macro];
        macro_addr[bank][macro]   = write_hit[bank][macro] ? stage_addr[macro / 2] : store_read_slot[5:0];
      end
    end
  end

  // ==========================================================================
  // Macros, bank 0 in the upper row
  // ==========================================================================

  sram_64x256 u_bank0_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0][0]),
    .write_enable (write_hit[0][0]),
    .address      (macro_addr[0][0]),
    .write_data   (stage_data[0]),
    .read_data    (macro_data[0][0])
  );

  sram_64x256 u_bank0_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0][1]),
    .write_enable (write_hit[0][1]),
    .address      (macro_addr[0][1]),
    .write_data   (stage_data[0]),
    .read_data    (macro_data[0][1])
  );

  sram_64x256 u_bank0_ram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0][2]),
    .write_enable (write_hit[0][2]),
    .address      (macro_addr[0][2]),
    .write_data   (stage_data[1]),
    .read_data    (macro_data[0][2])
  );

  sram_64x256 u_bank0_ram3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0][3]),
    .write_enable (write_hit[0][3]),
    .address      (macro_addr[0][3]),
    .write_data   (stage_data[1]),
    .read_data    (macro_data[0][3])
  );

  sram_64x256 u_bank0_ram4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0][4]),
    .write_enable (write_hit[0][4]),
    .address      (macro_addr[0][4]),
    .write_data   (stage_data[2]),
    .read_data    (macro_data[0][4])
  );

  sram_64x256 u_bank0_ram5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0][5]),
    .write_enable (write_hit[0][5]),
    .address      (macro_addr[0][5]),
    .write_data   (stage_data[2]),
    .read_data    (macro_data[0][5])
  );

  sram_64x256 u_bank1_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1][0]),
    .write_enable (write_hit[1][0]),
    .address      (macro_addr[1][0]),
    .write_data   (stage_data[0]),
    .read_data    (macro_data[1][0])
  );

  sram_64x256 u_bank1_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1][1]),
    .write_enable (write_hit[1][1]),
    .address      (macro_addr[1][1]),
    .write_data   (stage_data[0]),
    .read_data    (macro_data[1][1])
  );

  sram_64x256 u_bank1_ram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1][2]),
    .write_enable (write_hit[1][2]),
    .address      (macro_addr[1][2]),
    .write_data   (stage_data[1]),
    .read_data    (macro_data[1][2])
  );

  sram_64x256 u_bank1_ram3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1][3]),
    .write_enable (write_hit[1][3]),
    .address      (macro_addr[1][3]),
    .write_data   (stage_data[1]),
    .read_data    (macro_data[1][3])
  );

  sram_64x256 u_bank1_ram4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1][4]),
    .write_enable (write_hit[1][4]),
    .address      (macro_addr[1][4]),
    .write_data   (stage_data[2]),
    .read_data    (macro_data[1][4])
  );

  sram_64x256 u_bank1_ram5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1][5]),
    .write_enable (write_hit[1][5]),
    .address      (macro_addr[1][5]),
    .write_data   (stage_data[2]),
    .read_data    (macro_data[1][5])
  );

  // ==========================================================================
  // Read registers, one a channel
  // ==========================================================================

  // Read data is registered in its channel before the channel select, so
  // that the long run to the permutation starts from a register.
  logic [MACROS-1:0]   read_select [2];
  logic [CHANNELS-1:0] read_load;
  logic [CHANNELS-1:0] read_clk;
  logic [CHANNELS-1:0] output_select;
  logic [255:0]        read_word [CHANNELS];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select[0] <= '0;
      read_select[1] <= '0;
      output_select  <= '0;
    end else begin
      read_select[0] <= read_hit[0];
      read_select[1] <= read_hit[1];
      output_select  <= read_load;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_read
    assign read_load[channel] = read_select[0][2 * channel] | read_select[0][2 * channel + 1]
                              | read_select[1][2 * channel] | read_select[1][2 * channel + 1];

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_load[channel]),
      .scan_en   (scan_en),
      .gated_clk (read_clk[channel])
    );

    logic [255:0] word;

    always_ff @(posedge read_clk[channel]) begin
      word <= ({256{read_select[0][2 * channel]}}     & macro_data[0][2 * channel])
            | ({256{read_select[0][2 * channel + 1]}} & macro_data[0][2 * channel + 1])
            | ({256{read_select[1][2 * channel]}}     & macro_data[1][2 * channel])
            | ({256{read_select[1][2 * channel + 1]}} & macro_data[1][2 * channel + 1]);
    end

    assign read_word[channel] = word;
  end

  // Zero when no group was read, so that unread groups come out as zeros
  always_comb begin
    store_read_data = '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      store_read_data = store_read_data | ({256{output_select[channel]}} & read_word[channel]);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Writes never meet reads, because a bank is written only while open and
  // read only while closed.
  property no_write_meets_read;
    @(posedge clk) disable iff (rst !== 1'b0)
      ((write_hit[0] & read_hit[0]) == '0) && ((write_hit[1] & read_hit[1]) == '0);
  endproperty

  property release_only_when_full;
    @(posedge clk) disable iff (rst !== 1'b0) store_release |-> store_full;
  endproperty

  property read_only_when_full;
    @(posedge clk) disable iff (rst !== 1'b0) store_read |-> store_full;
  endproperty

  property port_bank_open;
    @(posedge clk) disable iff (rst !== 1'b0) port_valid |-> !full[port_bank];
  endproperty

  assert property (no_write_meets_read);
  assert property (release_only_when_full);
  assert property (read_only_when_full);
  assert property (port_bank_open);

endmodule
