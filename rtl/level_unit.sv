// ----------------------------------------------------------------------------
// level_unit.sv
// Level flags, signs and Rice remainders of a group
// ----------------------------------------------------------------------------

module level_unit
  import binarizer_pkg::*;
  import binarizer_contexts_pkg::*;
#(
  parameter int REMAINDER_LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       item_valid,
  output logic       item_ready,
  input  sig_item_t  item,

  output logic       residual_chunk_valid,
  input  logic       residual_chunk_ready,
  output chunk_t     residual_chunk
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES           = REMAINDER_LANES;
  localparam int WINDOWS         = (16 + LANES - 1) / LANES;
  localparam int HEADER_BINS     = 25;
  localparam int STRING_BINS     = LANES * 32;
  localparam int STRING_LENGTH_W = $clog2(STRING_BINS + 1);
  localparam int BUFFER_BINS     = STRING_BINS + CHUNK_BINS - 1;
  localparam int BUFFER_COUNT_W  = $clog2(BUFFER_BINS + 1);
  localparam int CHUNK_W         = $bits(chunk_t);

  function automatic int larger(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  // ==========================================================================
  // Stage contents
  // ==========================================================================

  // Every stage holds one slot: a forwarded chunk, the header string of a
  // group (greater-than flags and signs) or one window of remainders. A
  // forwarded chunk shares the stage register with the group fields.
  typedef enum logic [1:0] {
    SLOT_CHUNK  = 2'd0,
    SLOT_HEADER = 2'd1,
    SLOT_WINDOW = 2'd2
  } slot_kind_t;

  typedef struct packed {
    logic [3:0] greater1_count;
    logic       greater2_present;
    logic [1:0] ctx_set;
    logic       chroma;
  } context_info_t;

  typedef struct packed {
    logic [HEADER_BINS-1:0] values;
    logic [4:0]             length;
    context_info_t          info;
  } header_t;

  typedef struct packed {
    logic [15:0][15:0] level;
    logic              first_group;
    logic              last_group;
    logic              luma;
    logic              dc_group;
    logic              sign_hiding;
  } group_t;

  typedef struct packed {
    logic [15:0][14:0] complement;
    logic [15:0][1:0]  base_offset;
    logic [15:0][4:0]  exceeds;
    logic [15:0]       need;
    header_t           header;
    logic              last_group;
  } levels_t;

  typedef struct packed {
    logic [LANES-1:0][14:0] remainder;
    logic [LANES-1:0][2:0]  rice;
    logic [LANES-1:0]       need;
  } lanes_t;

  typedef struct packed {
    logic [LANES-1:0][31:0] values;
    logic [LANES-1:0][5:0]  length;
    context_info_t          info;
  } codes_t;

  typedef struct packed {
    logic [STRING_BINS-1:0]     values;
    logic [STRING_LENGTH_W-1:0] length;
    context_info_t              info;
  } string_t;

  localparam int A_W = larger($bits(group_t), CHUNK_W);
  localparam int B_W = larger($bits(levels_t), CHUNK_W);
  localparam int R_W = larger(larger($bits(lanes_t), $bits(header_t)), CHUNK_W);
  localparam int C_W = larger($bits(codes_t), CHUNK_W);

  // ==========================================================================
  // Handshake signals
  // ==========================================================================

  logic a_valid;
  logic a_ready;
  logic a_load;
  logic b_valid;
  logic b_ready;
  logic b_take;
  logic b_issue;
  logic b_issue_last;
  logic r_valid;
  logic r_ready;
  logic c_valid;
  logic c_ready;
  logic c_load;
  logic c_move;
  logic c_accept;
  logic out_free;
  logic out_load;
  logic emit_bins;
  logic emit_end;
  logic buffer_load;

  // ==========================================================================
  // Stage A: item register
  // ==========================================================================

  logic           a_is_group;
  logic [A_W-1:0] a_data;
  logic           a_clk;
  group_t         item_group;
  group_t         a_group;
  chunk_t         a_chunk;

  // verilator lint_off UNUSEDSIGNAL
  // transform_skip, explicit_rdpcm, rice_adaptation and intra serve the final
  // revision's range-extension coding.
  sig_item_t      item_fields;
  // verilator lint_on UNUSEDSIGNAL

  assign item_fields = item;

  always_comb begin
    item_group.level       = item_fields.level;
    item_group.first_group = item_fields.first_group;
    item_group.last_group  = item_fields.last_group;
    item_group.luma        = item_fields.luma;
    item_group.dc_group    = item_fields.dc_group;
    item_group.sign_hiding = item_fields.sign_hiding_enabled;
  end

  assign a_ready    = ~a_valid | b_take;
  assign item_ready = a_ready;
  assign a_load     = item_valid & a_ready;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else if (a_ready)
      a_valid <= item_valid;
  end

  clock_gate u_a_gate (
    .clk       (clk),
    .enable    (a_load),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_is_group <= item_fields.is_group;
    if (item_fields.is_group)
      a_data <= A_W'(item_group);
    else
      a_data <= A_W'(item_fields.chunk);
  end

  assign a_group = group_t'(a_data[$bits(group_t)-1:0]);
  assign a_chunk = chunk_t'(a_data[CHUNK_W-1:0]);

  // ==========================================================================
  // Stage B: greater-than flags, signs and remainders of the group
  // ==========================================================================

  logic [15:0]        sign;
  logic [15:0][14:0]  complement;
  logic [15:0]        nonzero;
  logic [15:0]        above_one;
  logic [15:0]        above_two;
  logic [15:0][3:0]   rank;
  logic [4:0]         nonzero_count;
  logic [15:0]        first_eight;
  logic [15:0]        greater1_set;
  logic [15:0]        greater2_position;
  logic [15:0]        first_sig;
  logic [3:0]         last_sig_index;
  logic [3:0]         first_sig_index;
  logic               sign_hidden;
  logic [7:0]         greater1_bins;
  logic [15:0]        sign_bins;
  logic               greater2_bin;
  logic [3:0]         ctx_count;
  logic               previous_greater1;
  levels_t            load_levels;
  logic [WINDOWS-1:0] load_windows;

  // nonzero levels and their rank in reverse scan order
  //
  // The magnitude of a negative level is its ones' complement plus one, so
  // the complement is kept and the one is taken into every comparison and
  // into the base level, to avoid a negation of each level.

  always_comb begin
    logic [4:0] sum [5][16];

    for (int n = 0; n < 16; n++) begin
      sign[n]       = a_group.level[n][15];
      complement[n] = sign[n] ? ~a_group.level[n][14:0] : a_group.level[n][14:0];
      nonzero[n]    = a_group.level[n] != 16'd0;
      above_one[n]  = complement[n] >= (sign[n] ? 15'd1 : 15'd2);
      above_two[n]  = complement[n] >= (sign[n] ? 15'd2 : 15'd3);
    end

    // Parallel prefix count from position 15 down, so that the rank of every
    // level is known after four adder levels.
    for (int i = 0; i < 16; i++)
      sum[0][i] = 5'(nonzero[15-i]);
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= (1 << level))
          sum[level+1][i] = sum[level][i] + sum[level][i-(1<<level)];
        else
          sum[level+1][i] = sum[level][i];
      end
    end

    rank[15] = 4'd0;
    for (int n = 0; n < 15; n++)
      rank[n] = 4'(sum[4][14-n]);
    nonzero_count = sum[4][15];
  end

  // greater-than-1 and greater-than-2 flags
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      first_eight[n]  = nonzero[n] & ~rank[n][3];
      greater1_set[n] = first_eight[n] & above_one[n];
    end
    for (int n = 0; n < 16; n++)
      greater2_position[n] = greater1_set[n] & ((greater1_set >> (n + 1)) == 16'd0);

    greater1_bins = '0;
    for (int n = 0; n < 16; n++) begin
      for (int j = 0; j < 8; j++) begin
        if (rank[n] == 4'(j))
          greater1_bins[j] = greater1_bins[j] | greater1_set[n];
      end
    end
    greater2_bin = (greater2_position & above_two) != 16'd0;
  end

  // sign data hiding
  always_comb begin
    last_sig_index  = 4'd0;
    first_sig_index = 4'd0;
    for (int n = 0; n < 16; n++) begin
      if (nonzero[n])
        last_sig_index = 4'(n);
    end
    for (int n = 15; n >= 0; n--) begin
      if (nonzero[n])
        first_sig_index = 4'(n);
    end
    for (int n = 0; n < 16; n++)
      first_sig[n] = nonzero[n] & ((nonzero & ~(16'hffff << n)) == 16'd0);

    sign_hidden = a_group.sign_hiding && (last_sig_index - first_sig_index > 4'd3);

    sign_bins = '0;
    for (int n = 0; n < 16; n++) begin
      for (int j = 0; j < 16; j++) begin
        if (rank[n] == 4'(j))
          sign_bins[j] = sign_bins[j] | (nonzero[n] & sign[n] & ~(sign_hidden & first_sig[n]));
      end
    end
  end

  // remainders, header string and context set
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [1:0] base;

      if (!first_eight[n]) begin
        base                = 2'd1;
        load_levels.need[n] = nonzero[n];
      end else if (greater2_position[n]) begin
        base                = 2'd3;
        load_levels.need[n] = above_two[n];
      end else begin
        base                = 2'd2;
        load_levels.need[n] = above_one[n];
      end
      load_levels.complement[n]  = complement[n];
      load_levels.base_offset[n] = base - 2'(sign[n]);

      // the level against 3 << cRiceParam for every cRiceParam, ahead of the
      // chain
      for (int k = 0; k < 5; k++)
        load_levels.exceeds[n][k] = complement[n] >= 15'((3 << k) + 1) - 15'(sign[n]);
    end

    load_levels.header.info.greater1_count   = (nonzero_count > 5'd8) ? 4'd8 : nonzero_count[3:0];
    load_levels.header.info.greater2_present = greater1_set != 16'd0;
    load_levels.header.info.chroma           = ~a_group.luma;
    load_levels.header.info.ctx_set          = {~a_group.dc_group & a_group.luma,
                                                previous_greater1 & ~a_group.first_group};

    ctx_count = load_levels.header.info.greater1_count + 4'(load_levels.header.info.greater2_present);
    load_levels.header.values = HEADER_BINS'(greater1_bins)
                              | (HEADER_BINS'(greater2_bin) << load_levels.header.info.greater1_count)
                              | (HEADER_BINS'(sign_bins) << ctx_count);
    load_levels.header.length = 5'(ctx_count) + nonzero_count - 5'(sign_hidden);
    load_levels.last_group    = a_group.last_group;

    for (int w = 0; w < WINDOWS; w++) begin
      load_windows[w] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (15 - LANES * w - j >= 0)
          load_windows[w] = load_windows[w] | load_levels.need[15-LANES*w-j];
      end
    end
  end

  // lastGreater1Ctx of the previous group of the block is 0 exactly when one
  // of its greater-than-1 flags was 1; groups without levels leave it. The
  // first group of a block holds its last position, so it always sets it.
  always_ff @(posedge clk) begin
    if (b_take && a_is_group && nonzero_count != 5'd0)
      previous_greater1 <= load_levels.header.info.greater2_present;
  end

  // ==========================================================================
  // Stage B register: the group waits here while its windows issue
  // ==========================================================================

  logic               b_is_group;
  logic               b_header_pending;
  logic [WINDOWS-1:0] b_windows;
  logic [WINDOWS-1:0] b_window_current;
  logic [B_W-1:0]     b_data;
  logic               b_clk;
  levels_t            b_levels;
  chunk_t             b_chunk;
  logic [WINDOWS-1:0] window_rest;

  function automatic logic [WINDOWS-1:0] first_window(input logic [WINDOWS-1:0] pending);
    return pending & ~(pending - WINDOWS'(1));
  endfunction

  assign b_take = a_valid & b_ready;

  assign window_rest  = b_windows & ~b_window_current;
  assign b_issue      = b_valid & r_ready;
  assign b_issue_last = ~b_is_group | (b_header_pending ? (b_windows == '0) : (window_rest == '0));
  assign b_ready      = ~b_valid | (b_issue & b_issue_last);

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else if (b_ready)
      b_valid <= a_valid;
  end

  // The window to issue next is kept one-hot in a register, so that the
  // lanes' selection starts from a flop.
  always_ff @(posedge clk) begin
    if (b_take) begin
      b_header_pending <= a_is_group;
      b_windows        <= a_is_group ? load_windows : '0;
      b_window_current <= first_window(load_windows);
    end else if (b_issue && !b_header_pending) begin
      b_windows        <= window_rest;
      b_window_current <= first_window(window_rest);
    end else if (b_issue) begin
      b_header_pending <= 1'b0;
    end
  end

  clock_gate u_b_gate (
    .clk       (clk),
    .enable    (b_take),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_is_group <= a_is_group;
    if (a_is_group)
      b_data <= B_W'(load_levels);
    else
      b_data <= B_W'(a_chunk);
  end

  assign b_levels = levels_t'(b_data[$bits(levels_t)-1:0]);
  assign b_chunk  = chunk_t'(b_data[CHUNK_W-1:0]);

  // ==========================================================================
  // Rice chain: one window of lanes a cycle
  // ==========================================================================

  // Each lane takes the Rice parameter that the lane before it leaves:
  // cRiceParam rises by one, up to 4, after a level above 3 << cRiceParam.
  //
  // Whether a lane raises the parameter depends on the parameter it gets,
  // so the decision of every lane is worked out for each parameter the
  // window can start with, one cycle ahead, when the window is selected.
  // The loop from the parameter back to itself is then one multiplexer a
  // lane, with its select known early.
  logic [4:0]            rice_state;
  logic [3:0][LANES-1:0] chain_step;
  logic [LANES-1:0]      chain_need;
  logic [WINDOWS-1:0]    window_upcoming;
  logic [LANES-1:0][4:0] upcoming_exceeds;
  logic [LANES-1:0]      upcoming_need;
  logic [3:0][LANES-1:0] upcoming_step;
  lanes_t                window_lanes;
  logic [4:0]            window_rice;

  assign window_upcoming = b_header_pending ? b_window_current : first_window(window_rest);

  always_comb begin
    upcoming_exceeds = '0;
    upcoming_need    = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (15 - LANES * w - j >= 0 && window_upcoming[w]) begin
          upcoming_exceeds[j] = upcoming_exceeds[j] | b_levels.exceeds[15-LANES*w-j];
          upcoming_need[j]    = upcoming_need[j] | b_levels.need[15-LANES*w-j];
        end
      end
    end

    for (int start = 0; start < 4; start++) begin
      logic [4:0] rice;

      rice = 5'd1 << start;
      for (int j = 0; j < LANES; j++) begin
        upcoming_step[start][j] = upcoming_need[j] && ((rice & upcoming_exceeds[j] & 5'b01111) != 5'd0);
        if (upcoming_step[start][j])
          rice = rice << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_issue && b_is_group) begin
      chain_step <= upcoming_step;
      chain_need <= upcoming_need;
    end
  end

  always_comb begin
    logic [4:0] rice;

    window_lanes = '0;
    for (int j = 0; j < LANES; j++) begin
      logic [14:0] complement_lane;
      logic [1:0]  base_offset_lane;

      complement_lane  = '0;
      base_offset_lane = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        if (15 - LANES * w - j >= 0 && b_window_current[w]) begin
          complement_lane  = complement_lane | b_levels.complement[15-LANES*w-j];
          base_offset_lane = base_offset_lane | b_levels.base_offset[15-LANES*w-j];
        end
      end
      window_lanes.remainder[j] = complement_lane - 15'(base_offset_lane);
      window_lanes.need[j]      = chain_need[j];
    end

    rice = rice_state;
    for (int j = 0; j < LANES; j++) begin
      logic step;

      step = 1'b0;
      for (int start = 0; start < 4; start++)
        step = step | (rice_state[start] & chain_step[start][j]);

      window_lanes.rice[j] = {rice[4], rice[3] | rice[2], rice[3] | rice[1]};
      if (step)
        rice = rice << 1;
    end
    window_rice = rice;
  end

  // cRiceParam starts at 0 in every group.
  always_ff @(posedge clk) begin
    if (b_issue && b_is_group) begin
      if (b_header_pending)
        rice_state <= 5'b00001;
      else
        rice_state <= window_rice;
    end
  end

  // ==========================================================================
  // Stage R: lanes with their Rice parameters
  // ==========================================================================

  slot_kind_t     r_kind;
  logic           r_last;
  logic           r_end;
  logic [R_W-1:0] r_data;
  logic           r_clk;
  slot_kind_t     issue_kind;

  always_comb begin
    if (!b_is_group)
      issue_kind = SLOT_CHUNK;
    else if (b_header_pending)
      issue_kind = SLOT_HEADER;
    else
      issue_kind = SLOT_WINDOW;
  end

  assign r_ready = ~r_valid | c_ready;

  always_ff @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else if (r_ready)
      r_valid <= b_valid;
  end

  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (b_issue),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_kind <= issue_kind;
    r_last <= b_issue_last;
    r_end  <= b_is_group & b_issue_last & b_levels.last_group;
    case (issue_kind)
      SLOT_CHUNK:  r_data <= R_W'(b_chunk);
      SLOT_HEADER: r_data <= R_W'(b_levels.header);
      default:     r_data <= R_W'(window_lanes);
    endcase
  end

  // ==========================================================================
  // Stage C: codewords
  // ==========================================================================

  lanes_t         r_lanes;
  header_t        r_header;
  chunk_t         r_chunk;
  codes_t         lane_codes;
  codes_t         load_codes;
  slot_kind_t     c_kind;
  logic           c_last;
  logic           c_end;
  logic [C_W-1:0] c_data;
  logic           c_clk;

  assign r_lanes  = lanes_t'(r_data[$bits(lanes_t)-1:0]);
  assign r_header = header_t'(r_data[$bits(header_t)-1:0]);
  assign r_chunk  = chunk_t'(r_data[CHUNK_W-1:0]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    level_rice_code u_code (
      .remainder (r_lanes.remainder[lane]),
      .rice      (r_lanes.rice[lane]),
      .present   (r_lanes.need[lane]),
      .values    (lane_codes.values[lane]),
      .length    (lane_codes.length[lane])
    );
  end

  assign lane_codes.info = '0;

  // A header travels as the first lane's codeword with the other lanes empty.
  always_comb begin
    if (r_kind == SLOT_HEADER) begin
      load_codes           = '0;
      load_codes.values[0] = 32'(r_header.values);
      load_codes.length[0] = 6'(r_header.length);
      load_codes.info      = r_header.info;
    end else begin
      load_codes = lane_codes;
    end
  end

  assign c_ready = ~c_valid | c_move;
  assign c_load  = r_valid & c_ready;

  always_ff @(posedge clk) begin
    if (rst)
      c_valid <= 1'b0;
    else if (c_ready)
      c_valid <= r_valid;
  end

  clock_gate u_c_gate (
    .clk       (clk),
    .enable    (c_load),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_kind <= r_kind;
    c_last <= r_last;
    c_end  <= r_end;
    if (r_kind == SLOT_CHUNK)
      c_data <= C_W'(r_chunk);
    else
      c_data <= C_W'(load_codes);
  end

  // ==========================================================================
  // Joined string
  // ==========================================================================

  codes_t  c_codes;
  string_t c_string;
  chunk_t  c_chunk;

  assign c_codes = codes_t'(c_data[$bits(codes_t)-1:0]);
  assign c_chunk = chunk_t'(c_data[CHUNK_W-1:0]);

  level_string_join #(
    .LANES (LANES)
  ) u_join (
    .code_bins     (c_codes.values),
    .code_length   (c_codes.length),
    .string_bins   (c_string.values),
    .string_length (c_string.length)
  );

  assign c_string.info = c_codes.info;

  // ==========================================================================
  // Bin buffer
  // ==========================================================================

  logic [BUFFER_BINS-1:0]    buffer_values;
  logic [BUFFER_COUNT_W-1:0] buffer_count;
  logic                      buffer_first;
  context_info_t             buffer_info;
  logic                      buffer_clk;
  logic                      end_pending;
  logic                      end_next;
  logic                      accept_free;
  logic                      accept_held;
  logic                      header_taken;
  logic                      emit_free;
  logic [BUFFER_BINS-1:0]    joined_values;
  logic [BUFFER_COUNT_W-1:0] joined_sum;
  logic [BUFFER_COUNT_W-1:0] joined_count;
  logic [BUFFER_COUNT_W-1:0] emit_length;

  assign out_free = ~residual_chunk_valid | residual_chunk_ready;
  assign end_next = (buffer_count == '0) & end_pending;

  // The output's ready only enables registers and picks between two counts.
  // Everything else is worked out as if the output were free, so that the
  // ready does not reach the shift and the chunk logic.
  //
  // A header only enters an empty buffer, so the context-coded bins of a
  // group are always the first bins of its first chunk. A window enters
  // while the buffer holds less than one chunk, so that it always fits.
  always_comb begin
    case (c_kind)
      SLOT_HEADER: begin
        accept_free = c_valid & (buffer_count == '0);
        accept_held = c_valid & (buffer_count == '0) & ~end_pending;
      end
      SLOT_WINDOW: begin
        accept_free = c_valid & (buffer_count < BUFFER_COUNT_W'(CHUNK_BINS));
        accept_held = accept_free;
      end
      default: begin
        accept_free = 1'b0;
        accept_held = 1'b0;
      end
    endcase
  end

  assign c_accept     = out_free ? accept_free : accept_held;
  assign c_move       = c_accept | (out_free & c_valid & (c_kind == SLOT_CHUNK) & (buffer_count == '0) & ~end_pending);
  assign header_taken = accept_free & (c_kind == SLOT_HEADER);

  // The string joins the buffered bins first, and the chunk is then cut
  // from the joined bins, so that windows fill the chunk that the buffer
  // has started.
  always_comb begin
    logic [BUFFER_BINS-1:0] shifted;

    shifted = BUFFER_BINS'(c_string.values) << buffer_count[3:0];
    for (int i = 0; i < BUFFER_BINS; i++) begin
      if (BUFFER_COUNT_W'(i) < buffer_count)
        joined_values[i] = buffer_values[i];
      else
        joined_values[i] = accept_free & shifted[i];
    end
  end

  assign joined_sum   = buffer_count + BUFFER_COUNT_W'(c_string.length);
  assign joined_count = accept_free ? joined_sum : buffer_count;
  assign emit_free    = ~end_next & (joined_count != '0);
  assign emit_length  = (joined_count > BUFFER_COUNT_W'(CHUNK_BINS)) ? BUFFER_COUNT_W'(CHUNK_BINS) : joined_count;
  assign emit_bins    = out_free & emit_free;
  assign emit_end     = out_free & end_next;
  assign buffer_load  = emit_bins | c_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      end_pending  <= 1'b0;
    end else begin
      if (out_free)
        buffer_count <= joined_count - (emit_free ? emit_length : '0);
      else if (accept_held)
        buffer_count <= joined_sum;
      if (c_accept && c_last && c_end)
        end_pending <= 1'b1;
      else if (emit_end)
        end_pending <= 1'b0;
    end
  end

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (emit_bins)
      buffer_values <= joined_values >> CHUNK_BINS;
    else
      buffer_values <= joined_values;
    if (c_accept && c_kind == SLOT_HEADER && !emit_bins) begin
      buffer_first <= 1'b1;
      buffer_info  <= c_string.info;
    end else if (emit_bins) begin
      buffer_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Output chunk
  // ==========================================================================

  logic          source_first;
  context_info_t source_info;
  chunk_t        emitted;
  chunk_t        out_next;
  logic          out_clk;

  assign source_first = header_taken | buffer_first;
  assign source_info  = header_taken ? c_string.info : buffer_info;

  always_comb begin
    logic [4:0] emit_count;
    logic [3:0] info_ctx_count;
    logic [7:0] greater1_base;
    logic [7:0] greater2_index;
    logic [1:0] greater1_ctx;

    emit_count     = 5'(emit_length);
    info_ctx_count = source_info.greater1_count + 4'(source_info.greater2_present);
    greater1_base  = 8'(CTX_COEFF_ABS_LEVEL_GREATER1_FLAG) + (source_info.chroma ? 8'd16 : 8'd0)
                   + {4'd0, source_info.ctx_set, 2'd0};
    greater2_index = 8'(CTX_COEFF_ABS_LEVEL_GREATER2_FLAG) + (source_info.chroma ? 8'd4 : 8'd0)
                   + {6'd0, source_info.ctx_set};

    emitted       = '0;
    emitted.kind  = CHUNK_BINS_KIND;
    emitted.count = emit_count;
    for (int i = 0; i < CHUNK_BINS; i++) begin
      // greater1Ctx is 0 after a flag of 1, else one more than the number
      // of flags before it, at most 3
      if ((joined_values[CHUNK_BINS-1:0] & ~({CHUNK_BINS{1'b1}} << i)) != '0)
        greater1_ctx = 2'd0;
      else if (i < 2)
        greater1_ctx = 2'(i + 1);
      else
        greater1_ctx = 2'd3;

      emitted.bin[i].value = joined_values[i];
      if (source_first && 4'(i) < info_ctx_count) begin
        emitted.bin[i].context_coded = 1'b1;
        if (4'(i) < source_info.greater1_count)
          emitted.bin[i].context_index = greater1_base + 8'(greater1_ctx);
        else
          emitted.bin[i].context_index = greater2_index;
      end
    end
  end

  always_comb begin
    if (emit_free) begin
      out_next = emitted;
    end else if (end_next) begin
      out_next      = '0;
      out_next.kind = CHUNK_END_BLOCK;
    end else begin
      out_next = c_chunk;
    end
  end

  assign out_load = emit_bins | emit_end | (c_move & (c_kind == SLOT_CHUNK));

  always_ff @(posedge clk) begin
    if (rst)
      residual_chunk_valid <= 1'b0;
    else if (out_free)
      residual_chunk_valid <= out_load;
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // Held inverted, because the kit's flip-flops have only an inverted output
  chunk_t residual_chunk_n;

  always_ff @(posedge out_clk) begin
    residual_chunk_n <= ~out_next;
  end

  assign residual_chunk = ~residual_chunk_n;

  // ==========================================================================
  // Checks
  // ==========================================================================

  buffer_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    buffer_count <= BUFFER_COUNT_W'(BUFFER_BINS));

  header_into_empty_buffer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(c_accept && c_kind == SLOT_HEADER) || buffer_count == '0);

  window_fits: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !c_accept || 32'(buffer_count) + 32'(c_string.length) <= BUFFER_BINS);

endmodule
