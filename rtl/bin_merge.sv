// ----------------------------------------------------------------------------
// bin_merge.sv
// In-order merge of CU and residual bins into beats
// ----------------------------------------------------------------------------

module bin_merge
  import binarizer_pkg::*;
(
  input  logic   clk,
  input  logic   rst,
  input  logic   scan_en,

  input  logic   cu_chunk_valid,
  output logic   cu_chunk_ready,
  output logic   cu_chunk_held,
  input  chunk_t cu_chunk,

  input  logic   residual_chunk_valid,
  output logic   residual_chunk_ready,
  input  chunk_t residual_chunk,

  output logic   beat_valid,
  input  logic   beat_ready,
  output beat_t  beat
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // A chunk is taken while the ring holds at most 79 bins. The reserve that
  // a 4x4 block's context-coded bins build up then lasts through the block's
  // bypass tail and the CU syntax before the next block. Slots 16 apart
  // share one rotator.
  localparam int SLOTS             = 96;
  localparam int POINTER_BITS      = $clog2(SLOTS);
  localparam int TABLE_SLOTS       = 1 << POINTER_BITS;
  localparam int WINDOW            = BEAT_CTX + BEAT_BYPASS;
  localparam int MOST_BEFORE_WRITE = SLOTS - CHUNK_BINS - 1;
  localparam int ROTATE_BITS       = $clog2(CHUNK_BINS);
  localparam int PREFIX_LEVELS     = $clog2(WINDOW);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                                    residual_mode;
  logic                                    token_pending;
  beat_kind_t                              token_kind;
  logic [1:0]                              token_init_type;
  logic [5:0]                              token_qp;
  logic                                    token_rice;

  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer;
  logic [POINTER_BITS-1:0]                 occupied;
  logic [POINTER_BITS-1:0]                 queued;
  logic                                    space_ok;

  chunk_t                                  in_chunk;
  logic                                    in_valid;
  logic                                    in_accept;
  logic                                    in_bins;
  logic                                    end_skip;
  logic                                    place_skip;
  logic                                    cu_turn;
  logic                                    residual_turn;
  logic                                    cu_taken;
  logic                                    residual_taken;

  bin_t [CHUNK_BINS-1:0]                   rotated [ROTATE_BITS+1];
  logic [SLOTS-1:0]                        write_mask [POINTER_BITS+1];
  logic [SLOTS-1:0]                        slot_write;
  logic [SLOTS-1:0]                        slot_term;
  logic [SLOTS-1:0][CTX_INDEX_WIDTH-1:0]   slot_index;

  logic [SLOTS-1:0]                        slot_coded;
  logic [SLOTS-1:0]                        slot_stop;
  logic [SLOTS-1:0]                        slot_value;
  logic [SLOTS-1:0]                        coded_rotate [POINTER_BITS+1];
  logic [SLOTS-1:0]                             stop_rotate [POINTER_BITS+1];
  logic [WINDOW-1:0]                       coded;
  logic [WINDOW-1:0]                       stop_after;
  logic [WINDOW:0]                         present;
  logic [WINDOW-1:0]                       prefix_one [PREFIX_LEVELS+1];
  logic [WINDOW-1:0]                       prefix_two [PREFIX_LEVELS+1];
  logic [WINDOW:0]                         one_before;
  logic [WINDOW:0]                         two_before;
  logic [WINDOW:0]                         cut;
  logic [WINDOW:0]                         first_cut;
  logic                                    emit_bins;
  logic                                    emit_token;
  logic [POINTER_BITS-1:0]                 next_read_pointer;

  logic [WINDOW-1:0]                       first_coded;
  logic [WINDOW-1:0]                       second_coded;
  logic [4:0]                              first_position;
  logic [4:0]                              second_position;
  logic [4:0]                              beat_bypass_count;
  logic                                    beat_one;
  logic                                    beat_two;

  logic                                    advance;
  logic                                    pick_valid;
  beat_kind_t                              pick_kind;
  logic [1:0]                              pick_init_type;
  logic [5:0]                              pick_qp;
  logic                                    pick_rice;
  logic [POINTER_BITS-1:0]                 pick_start;
  logic [BEAT_CTX-1:0]                     pick_slot_valid;
  logic [4:0]                              pick_position0;
  logic [4:0]                              pick_position1;
  logic [4:0]                              pick_bypass_count;

  logic [SLOTS-1:0]                        value_rotate [POINTER_BITS+1];
  logic [WINDOW-1:0]                       window_value;
  logic [TABLE_SLOTS-1:0]                  value_table;
  logic [TABLE_SLOTS-1:0]                  term_table;
  logic [TABLE_SLOTS-1:0][CTX_INDEX_WIDTH-1:0] index_table;
  logic [POINTER_BITS-1:0]                 address0;
  logic [POINTER_BITS-1:0]                 address1;
  beat_t                                   assembled;

  logic                                    out_valid;
  beat_t                                   out_beat;
  logic                                    skid_valid;
  beat_t                                   skid_beat;
  logic                                    take;
  logic                                    out_free;
  logic                                    skid_load;
  logic                                    skid_clk;

  // ==========================================================================
  // Ring arithmetic
  // ==========================================================================

  // Pointers run from 0 to SLOTS-1. A chunk is written only into a ring that
  // holds at most 79 bins, so equal pointers always mean an empty ring.
  function automatic logic [POINTER_BITS-1:0] ring_add(
    input logic [POINTER_BITS-1:0] pointer,
    input logic [POINTER_BITS-1:0] step
  );
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + {1'b0, step};
    return (sum >= (POINTER_BITS+1)'(SLOTS)) ? POINTER_BITS'(sum - (POINTER_BITS+1)'(SLOTS)) : POINTER_BITS'(sum);
  endfunction

  function automatic logic [POINTER_BITS-1:0] ring_distance(
    input logic [POINTER_BITS-1:0] head,
    input logic [POINTER_BITS-1:0] tail
  );
    return (head >= tail) ? head - tail : head + POINTER_BITS'(SLOTS) - tail;
  endfunction

  // ==========================================================================
  // Stream selection
  // ==========================================================================

  // A chunk is taken only while the queue has room for sixteen bins, counting
  // the slots of a picked beat that the output has not yet read.
  assign occupied = ring_distance(write_pointer, (pick_valid && skid_valid) ? pick_start : read_pointer);
  assign space_ok = occupied <= POINTER_BITS'(MOST_BEFORE_WRITE);

  // The end-of-block and placeholder chunks carry no bins. Each is taken in
  // the same cycle as the other stream's next chunk, which then uses the
  // write port, so that a block boundary costs no cycle of its own. Both
  // skips start from registers, so the readies stay out of the producers'
  // chunk logic.
  assign end_skip      = residual_mode & residual_chunk_valid & (residual_chunk.kind == CHUNK_END_BLOCK);
  assign place_skip    = ~residual_mode & ~token_pending & cu_chunk_valid & (cu_chunk.kind == CHUNK_PLACEHOLDER);
  assign cu_turn       = ~token_pending & (~residual_mode | end_skip);
  assign residual_turn = residual_mode ? ~end_skip : place_skip;

  assign cu_chunk_ready       = cu_turn & space_ok;
  assign cu_chunk_held        = ~cu_turn;
  assign residual_chunk_ready = (residual_mode | place_skip) & space_ok;

  assign cu_taken       = cu_chunk_valid & cu_chunk_ready;
  assign residual_taken = residual_chunk_valid & residual_chunk_ready;

  assign in_chunk  = residual_turn ? residual_chunk : cu_chunk;
  assign in_valid  = residual_turn ? residual_chunk_valid : (cu_chunk_valid & ~token_pending);
  assign in_accept = in_valid & space_ok;
  assign in_bins   = in_accept && (in_chunk.kind == CHUNK_BINS_KIND);

  always_ff @(posedge clk) begin
    if (rst)
      residual_mode <= 1'b0;
    else if (cu_taken && cu_chunk.kind == CHUNK_PLACEHOLDER)
      residual_mode <= 1'b1;
    else if (residual_taken && residual_chunk.kind == CHUNK_END_BLOCK)
      residual_mode <= 1'b0;
  end

  // Chunk kinds and counts of each stream
  always_ff @(posedge clk) begin
    if (!rst && in_accept)
      assert (in_chunk.kind != CHUNK_BINS_KIND || (in_chunk.count >= 5'd1 && in_chunk.count <= 5'(CHUNK_BINS)));
    if (!rst && residual_taken)
      assert (residual_chunk.kind inside {CHUNK_BINS_KIND, CHUNK_END_BLOCK});
    if (!rst && residual_taken && place_skip)
      assert (residual_chunk.kind == CHUNK_BINS_KIND);
    if (!rst && cu_taken)
      assert (cu_chunk.kind != CHUNK_END_BLOCK);
  end

  // ==========================================================================
  // Tokens
  // ==========================================================================

  // An initialization, save or restore token waits here until every bin
  // before it has left the queue, and the CU stream stops meanwhile.
  always_ff @(posedge clk) begin
    if (rst)
      token_pending <= 1'b0;
    else if (cu_taken && cu_chunk.kind inside {CHUNK_INIT, CHUNK_SAVE, CHUNK_RESTORE})
      token_pending <= 1'b1;
    else if (advance && emit_token)
      token_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cu_taken && cu_chunk.kind inside {CHUNK_INIT, CHUNK_SAVE, CHUNK_RESTORE}) begin
      case (cu_chunk.kind)
        CHUNK_SAVE:    token_kind <= BEAT_SAVE;
        CHUNK_RESTORE: token_kind <= BEAT_RESTORE;
        default:       token_kind <= BEAT_INIT;
      endcase
      token_init_type <= cu_chunk.init_type;
      token_qp        <= cu_chunk.qp;
      token_rice      <= cu_chunk.rice_adaptation;
    end
  end

  // ==========================================================================
  // Queue write
  // ==========================================================================

  // Bin k of the chunk goes to slot write_pointer + k. Slots 16 apart take
  // the same rotated bin, and the write mask picks the one in range.
  always_comb begin
    rotated[0] = in_chunk.bin;
    for (int stage = 0; stage < ROTATE_BITS; stage++) begin
      for (int position = 0; position < CHUNK_BINS; position++) begin
        if (write_pointer[stage])
          rotated[stage+1][position] = rotated[stage][(position + CHUNK_BINS - (1 << stage)) % CHUNK_BINS];
        else
          rotated[stage+1][position] = rotated[stage][position];
      end
    end
  end

  always_comb begin
    write_mask[0] = '0;
    for (int position = 0; position < CHUNK_BINS; position++)
      write_mask[0][position] = in_bins && (5'(position) < in_chunk.count);
    for (int stage = 0; stage < POINTER_BITS; stage++) begin
      if (write_pointer[stage])
        write_mask[stage+1] = (write_mask[stage] << (1 << stage)) | (write_mask[stage] >> (SLOTS - (1 << stage)));
      else
        write_mask[stage+1] = write_mask[stage];
    end
    slot_write = write_mask[POINTER_BITS];
  end

  // A clock gate a slot takes the place of the hold multiplexers, since a
  // chunk writes at most 16 of the 96 slots.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    bin_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= rotated[ROTATE_BITS][slot % CHUNK_BINS];
    end

    assign slot_coded[slot] = stored.context_coded;
    assign slot_term[slot]  = stored.terminate;
    assign slot_index[slot] = stored.context_index;
    assign slot_stop[slot]  = stored.terminate & stored.value;
    assign slot_value[slot] = stored.value;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_pointer <= '0;
    else if (in_bins)
      write_pointer <= ring_add(write_pointer, POINTER_BITS'(in_chunk.count));
  end

  // ==========================================================================
  // Beat former
  // ==========================================================================

  // Window position i holds slot read_pointer + i. Only the classes of the
  // bins enter the loop through read_pointer: context-coded (terminate bins
  // included) and terminate with value 1.
  always_comb begin
    coded_rotate[0] = slot_coded;
    stop_rotate[0]  = slot_stop;
    for (int stage = 0; stage < POINTER_BITS; stage++) begin
      if (read_pointer[stage]) begin
        coded_rotate[stage+1] = (coded_rotate[stage] >> (1 << stage)) | (coded_rotate[stage] << (SLOTS - (1 << stage)));
        stop_rotate[stage+1]  = (stop_rotate[stage] >> (1 << stage)) | (stop_rotate[stage] << (SLOTS - (1 << stage)));
      end else begin
        coded_rotate[stage+1] = coded_rotate[stage];
        stop_rotate[stage+1]  = stop_rotate[stage];
      end
    end
    coded      = coded_rotate[POINTER_BITS][WINDOW-1:0];
    stop_after = stop_rotate[POINTER_BITS][WINDOW-1:0];
  end

  assign queued = ring_distance(write_pointer, read_pointer);

  always_comb begin
    for (int position = 0; position <= WINDOW; position++)
      present[position] = queued > POINTER_BITS'(position);
  end

  // one_before[i] and two_before[i] tell whether at least one or two of the
  // window bins 0 to i-1 are context-coded, as a parallel prefix.
  always_comb begin
    prefix_one[0] = coded;
    prefix_two[0] = '0;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      for (int position = 0; position < WINDOW; position++) begin
        if (position >= (1 << level)) begin
          prefix_one[level+1][position] = prefix_one[level][position] | prefix_one[level][position-(1<<level)];
          prefix_two[level+1][position] = prefix_two[level][position] | prefix_two[level][position-(1<<level)]
                                        | (prefix_one[level][position] & prefix_one[level][position-(1<<level)]);
        end else begin
          prefix_one[level+1][position] = prefix_one[level][position];
          prefix_two[level+1][position] = prefix_two[level][position];
        end
      end
    end
    one_before = {prefix_one[PREFIX_LEVELS], 1'b0};
    two_before = {prefix_two[PREFIX_LEVELS], 1'b0};
  end

  // cut[i]: the beat can end after window bin i-1. Bin i is present and does
  // not fit, or bin i-1 is a terminate bin of value 1, or the queue ends at
  // bin i-1 with a token behind it. A bypass bin can only overflow the
  // sixteen at positions 16 and 17, and 18 bins always fill a beat.
  always_comb begin
    cut = '0;
    for (int position = 1; position < WINDOW; position++) begin
      logic overflow;
      if (coded[position])
        overflow = two_before[position];
      else if (position == BEAT_BYPASS)
        overflow = ~one_before[position];
      else if (position == BEAT_BYPASS + 1)
        overflow = ~two_before[position];
      else
        overflow = 1'b0;
      cut[position] = present[position-1]
                    & (stop_after[position-1] | (present[position] ? overflow : token_pending));
    end
    cut[WINDOW] = present[WINDOW-1];
  end

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int position = 0; position <= WINDOW; position++) begin
      first_cut[position] = cut[position] & ~earlier;
      earlier             = earlier | cut[position];
    end
  end

  assign emit_bins  = |cut;
  assign emit_token = token_pending & ~present[0];

  always_comb begin
    next_read_pointer = '0;
    for (int position = 1; position <= WINDOW; position++)
      next_read_pointer |= {POINTER_BITS{first_cut[position]}} & ring_add(read_pointer, POINTER_BITS'(position));
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_pointer <= '0;
    else if (advance && emit_bins)
      read_pointer <= next_read_pointer;
  end

  // ==========================================================================
  // Beat contents
  // ==========================================================================

  // Slot k of the beat is the k-th context-coded bin of the window, used when
  // it lies before the cut. Its position is the number of bypass bins before
  // it, which is its window index less k.
  assign first_coded  = coded & ~one_before[WINDOW-1:0];
  assign second_coded = coded & one_before[WINDOW-1:0] & ~two_before[WINDOW-1:0];

  always_comb begin
    first_position    = '0;
    second_position   = '0;
    beat_bypass_count = '0;
    beat_one          = 1'b0;
    beat_two          = 1'b0;
    for (int position = 0; position < WINDOW; position++) begin
      first_position  |= {5{first_coded[position]}} & 5'(position);
      second_position |= {5{second_coded[position]}} & 5'(position - 1);
    end
    for (int position = 1; position <= WINDOW; position++) begin
      beat_bypass_count |= {5{first_cut[position]}} & (5'(position) - 5'(one_before[position]) - 5'(two_before[position]));
      beat_one          |= first_cut[position] & one_before[position];
      beat_two          |= first_cut[position] & two_before[position];
    end
  end

  // ==========================================================================
  // Picked beat
  // ==========================================================================

  // The former runs whenever the output stage has room for the picked beat,
  // which is known from a register, so that beat_ready stays out of the loop.
  assign advance = ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else if (advance)
      pick_valid <= emit_bins | emit_token;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pick_kind         <= emit_token ? token_kind : BEAT_BINS;
      pick_init_type    <= (emit_token && token_kind == BEAT_INIT) ? token_init_type : 2'd0;
      pick_qp           <= (emit_token && token_kind == BEAT_INIT) ? token_qp : 6'd0;
      pick_rice         <= emit_token && token_kind == BEAT_INIT && token_rice;
      pick_start        <= read_pointer;
      pick_slot_valid   <= emit_token ? 2'b00 : {beat_two, beat_one};
      pick_position0    <= first_position;
      pick_position1    <= second_position;
      pick_bypass_count <= beat_bypass_count;
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  always_comb begin
    value_rotate[0] = slot_value;
    for (int stage = 0; stage < POINTER_BITS; stage++) begin
      if (pick_start[stage])
        value_rotate[stage+1] = (value_rotate[stage] >> (1 << stage)) | (value_rotate[stage] << (SLOTS - (1 << stage)));
      else
        value_rotate[stage+1] = value_rotate[stage];
    end
    window_value = value_rotate[POINTER_BITS][WINDOW-1:0];
  end

  assign address0 = ring_add(pick_start, POINTER_BITS'(pick_position0));
  assign address1 = ring_add(pick_start, POINTER_BITS'(pick_position1) + 1'b1);

  // The slot tables are padded to a power of two, so that every address
  // reads a defined value.
  always_comb begin
    value_table            = '0;
    term_table             = '0;
    index_table            = '0;
    value_table[SLOTS-1:0] = slot_value;
    term_table[SLOTS-1:0]  = slot_term;
    index_table[SLOTS-1:0] = slot_index;
  end

  // Bypass bin m sits at window index m, m + 1 or m + 2, after the
  // context-coded bins that come before it.
  always_comb begin
    assembled                 = '0;
    assembled.kind            = pick_kind;
    assembled.init_type       = pick_init_type;
    assembled.qp              = pick_qp;
    assembled.rice_adaptation = pick_rice;
    assembled.bypass_count    = pick_bypass_count;
    for (int bypass = 0; bypass < BEAT_BYPASS; bypass++) begin
      int skip;
      skip = 0;
      if (pick_slot_valid[0] && 5'(bypass) >= pick_position0)
        skip++;
      if (pick_slot_valid[1] && 5'(bypass) >= pick_position1)
        skip++;
      assembled.bypass[bypass] = (5'(bypass) < pick_bypass_count) && window_value[bypass+skip];
    end
    if (pick_slot_valid[0]) begin
      assembled.ctx_valid[0] = 1'b1;
      assembled.ctx_value[0] = value_table[address0];
      assembled.ctx_term[0]  = term_table[address0];
      assembled.ctx_index[0] = index_table[address0];
      assembled.ctx_pos[0]   = pick_position0;
    end
    if (pick_slot_valid[1]) begin
      assembled.ctx_valid[1] = 1'b1;
      assembled.ctx_value[1] = value_table[address1];
      assembled.ctx_term[1]  = term_table[address1];
      assembled.ctx_index[1] = index_table[address1];
      assembled.ctx_pos[1]   = pick_position1;
    end
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  assign take      = pick_valid & ~skid_valid;
  assign out_free  = ~out_valid | beat_ready;
  assign skid_load = take & ~out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      out_beat <= skid_valid ? skid_beat : assembled;
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= assembled;
  end

  assign beat_valid = out_valid;
  assign beat       = out_beat;

endmodule
