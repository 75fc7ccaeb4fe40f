// ----------------------------------------------------------------------------
// cu_sequencer.sv
// CTU, CU and transform tree syntax walk
// ----------------------------------------------------------------------------

module cu_sequencer
  import binarizer_pkg::*;
  import binarizer_contexts_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              record_valid,
  output logic              record_ready,
  input  logic [63:0]       record,
  input  logic              record_last,

  output logic              request_valid,
  input  logic              request_ready,
  output residual_request_t request,

  output logic              cu_chunk_valid,
  input  logic              cu_chunk_ready,
  input  logic              cu_chunk_held,
  output chunk_t            cu_chunk
);

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef enum logic [4:0] {
    S_FETCH,
    S_SLICE,
    S_CTU,
    S_CTU_LINE,
    S_SAO_MERGE,
    S_SAO_TYPE,
    S_SAO_OFFSET,
    S_SAO_BAND,
    S_SAO_CLASS,
    S_CU_SPLIT,
    S_CU_MODE,
    S_INTRA_FLAGS,
    S_INTRA_MODE,
    S_INTRA_CHROMA,
    S_PU_MERGE,
    S_REF_IDX,
    S_MVD_FLAGS,
    S_MVD_X,
    S_MVD_Y,
    S_MVP,
    S_PU_END,
    S_TU_NODE,
    S_TU_QP,
    S_TU_LUMA,
    S_TU_CB,
    S_TU_CR,
    S_END_SAVE,
    S_END_FLAGS,
    S_END_REQUEST
  } state_t;

  // Highest context index of the CU-level syntax. The CU chunks store only the
  // bits that this index needs, and the upper bits of the flat index are zero.
  function automatic int last_cu_context();
    int last;
    last = CTX_SAO_MERGE_FLAG;
    if (CTX_SAO_TYPE_IDX > last)                 last = CTX_SAO_TYPE_IDX;
    if (CTX_SPLIT_CU_FLAG + 2 > last)            last = CTX_SPLIT_CU_FLAG + 2;
    if (CTX_CU_SKIP_FLAG + 2 > last)             last = CTX_CU_SKIP_FLAG + 2;
    if (CTX_PRED_MODE_FLAG > last)               last = CTX_PRED_MODE_FLAG;
    if (CTX_PART_MODE + 3 > last)                last = CTX_PART_MODE + 3;
    if (CTX_PREV_INTRA_LUMA_PRED_FLAG > last)    last = CTX_PREV_INTRA_LUMA_PRED_FLAG;
    if (CTX_INTRA_CHROMA_PRED_MODE > last)       last = CTX_INTRA_CHROMA_PRED_MODE;
    if (CTX_RQT_ROOT_CBF > last)                 last = CTX_RQT_ROOT_CBF;
    if (CTX_MERGE_FLAG > last)                   last = CTX_MERGE_FLAG;
    if (CTX_MERGE_IDX > last)                    last = CTX_MERGE_IDX;
    if (CTX_INTER_PRED_IDC + 4 > last)           last = CTX_INTER_PRED_IDC + 4;
    if (CTX_REF_IDX + 1 > last)                  last = CTX_REF_IDX + 1;
    if (CTX_MVP_FLAG > last)                     last = CTX_MVP_FLAG;
    if (CTX_ABS_MVD_GREATER0_FLAG > last)        last = CTX_ABS_MVD_GREATER0_FLAG;
    if (CTX_ABS_MVD_GREATER1_FLAG > last)        last = CTX_ABS_MVD_GREATER1_FLAG;
    if (CTX_SPLIT_TRANSFORM_FLAG + 2 > last)     last = CTX_SPLIT_TRANSFORM_FLAG + 2;
    if (CTX_CBF_LUMA + 1 > last)                 last = CTX_CBF_LUMA + 1;
    if (CTX_CBF_CHROMA + 3 > last)               last = CTX_CBF_CHROMA + 3;
    if (CTX_CU_QP_DELTA_ABS + 1 > last)          last = CTX_CU_QP_DELTA_ABS + 1;
    return last;
  endfunction

  function automatic int index_width(input int last);
    int width;
    width = 1;
    while ((1 << width) <= last)
      width++;
    return width;
  endfunction

  localparam int CU_CTX_WIDTH   = index_width(last_cu_context());
  localparam int ELEMENT_CTX    = 5;
  localparam int ELEMENT_BYPASS = 32;
  localparam int HEAD_CTX       = 8;

  typedef logic [CU_CTX_WIDTH-1:0] cu_ctx_t;

  // One step of the walk: context-coded bins first, then bypass bins, bin 0
  // of each group first. An element of more than 16 bins leaves as two chunks.
  typedef struct packed {
    chunk_kind_t                    kind;
    logic [1:0]                     init_type;
    logic [5:0]                     qp;
    logic [2:0]                     ctx_count;
    logic                           terminate;
    logic [ELEMENT_CTX-1:0]         ctx_value;
    cu_ctx_t [ELEMENT_CTX-1:0]      ctx_index;
    logic [5:0]                     bypass_count;
    logic [ELEMENT_BYPASS-1:0]      bypass;
  } element_t;

  // A chunk as stored: only bins 0 to 4 can be context-coded and only bins
  // 0 and 1 can be terminate bins.
  typedef struct packed {
    chunk_kind_t                    kind;
    logic [4:0]                     count;
    logic [1:0]                     init_type;
    logic [5:0]                     qp;
    logic [ELEMENT_CTX-1:0]         context_coded;
    logic [1:0]                     terminate;
    cu_ctx_t [ELEMENT_CTX-1:0]      context_index;
    logic [CHUNK_BINS-1:0]          value;
  } stored_chunk_t;

  // The head of the chunk FIFO, into which elements fold while it waits:
  // bins 0 to 7 can be context-coded.
  typedef struct packed {
    chunk_kind_t                    kind;
    logic [4:0]                     count;
    logic [1:0]                     init_type;
    logic [5:0]                     qp;
    logic [HEAD_CTX-1:0]            context_coded;
    logic [1:0]                     terminate;
    cu_ctx_t [HEAD_CTX-1:0]         context_index;
    logic [CHUNK_BINS-1:0]          value;
  } head_chunk_t;

  // A residual request as stored, without the final revision's fields
  typedef struct packed {
    logic       end_of_ctu;
    logic [1:0] component;
    logic [1:0] log2_size_minus2;
    logic [3:0] group_x;
    logic [3:0] group_y;
    logic [4:0] last_x;
    logic [4:0] last_y;
    logic [1:0] scan_idx;
    logic       transform_skip_enabled;
    logic       transform_skip;
    logic       sign_hiding_enabled;
    logic       intra;
  } stored_request_t;

  localparam logic [1:0] SLICE_B = 2'd0;
  localparam logic [1:0] SLICE_I = 2'd2;

  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;

  localparam logic [2:0] PART_2Nx2N = 3'd0;
  localparam logic [2:0] PART_2NxN  = 3'd1;
  localparam logic [2:0] PART_Nx2N  = 3'd2;
  localparam logic [2:0] PART_NxN   = 3'd3;

  // ==========================================================================
  // Binarization helpers
  // ==========================================================================

  function automatic cu_ctx_t ctx(input int base, input int increment);
    return CU_CTX_WIDTH'(base + increment);
  endfunction

  function automatic element_t push_context(
    input element_t element,
    input cu_ctx_t  index,
    input logic     value
  );
    element_t result;
    result = element;
    result.ctx_index[element.ctx_count] = index;
    result.ctx_value[element.ctx_count] = value;
    result.ctx_count = element.ctx_count + 3'd1;
    return result;
  endfunction

  // initType from slice_type and cabac_init_flag
  function automatic logic [1:0] init_type_of(input logic [1:0] type_of_slice, input logic init_flag);
    logic swapped;
    swapped = (type_of_slice == SLICE_B) ^ init_flag;
    return (type_of_slice == SLICE_I) ? 2'd0 : {swapped, ~swapped};
  endfunction

  function automatic head_chunk_t widen(input stored_chunk_t chunk);
    head_chunk_t wide;
    wide           = '0;
    wide.kind      = chunk.kind;
    wide.count     = chunk.count;
    wide.init_type = chunk.init_type;
    wide.qp        = chunk.qp;
    wide.terminate = chunk.terminate;
    wide.value     = chunk.value;
    for (int i = 0; i < ELEMENT_CTX; i++) begin
      wide.context_coded[i] = chunk.context_coded[i];
      wide.context_index[i] = chunk.context_index[i];
    end
    return wide;
  endfunction

  function automatic logic [ELEMENT_BYPASS-1:0] ones(input logic [5:0] count);
    logic [ELEMENT_BYPASS-1:0] bits;
    for (int j = 0; j < ELEMENT_BYPASS; j++)
      bits[j] = 6'(j) < count;
    return bits;
  endfunction

  // index of the highest set bit
  function automatic logic [3:0] floor_log2(input logic [15:0] value);
    logic [3:0] position;
    position = '0;
    for (int j = 1; j < 16; j++)
      if (value[j])
        position = 4'(j);
    return position;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  state_t      state;
  logic [63:0] rec;
  logic        rec_last;

  // slice configuration
  logic [1:0]  slice_type;
  logic [5:0]  slice_qp;
  logic        cabac_init;
  logic        sign_hiding;
  logic        transform_skip_enabled;
  logic        qp_delta_enabled;
  logic [1:0]  qp_delta_depth;
  logic        sao_luma;
  logic        sao_chroma;
  logic        entropy_sync;
  logic        amp_enabled;
  logic [2:0]  merge_max;
  logic [3:0]  ref_l0_max;
  logic [3:0]  ref_l1_max;
  logic        mvd_l1_zero;
  logic [2:0]  trafo_depth_inter;
  logic [2:0]  trafo_depth_intra;
  logic        ten_bit;
  logic [12:0] slice_address;

  // CTU
  logic [6:0]  ctu_column;
  logic [6:0]  ctu_row;
  logic [2:0]  width_minus1;
  logic [2:0]  height_minus1;
  logic [7:0]  tile_id;
  logic        wpp_save;
  logic        end_of_slice;
  logic        end_of_subset;
  logic        snapshot_valid;
  logic        new_slice;
  logic        left_ctu_available;
  logic        up_ctu_available;
  logic [1:0]  sao_chroma_type;
  logic [1:0]  sao_offset_index;

  // CU depths and skip flags along the row above and the column to the left,
  // at 8x8 granularity. In z-scan order the latest CU written at a column or
  // row is the neighbour of the next CU there.
  logic [7:0][1:0] above_depth;
  logic [7:0]      above_skip;
  logic [7:0][1:0] left_depth;
  logic [7:0]      left_skip;

  // CU and PU
  logic [1:0]  cu_size;          // log2CbSize minus 3
  logic        cu_intra;
  logic [2:0]  cu_part;
  logic        cu_root_cbf;
  logic [1:0]  intra_index;
  logic        pu_index;
  logic        pu_list;
  logic [1:0]  pu_direction;
  logic        pu_merge;
  logic        pu_mvp_l1;
  logic [15:0] mvd_magnitude;    // component being coded, x then y
  logic [3:0]  mvd_log2;
  logic        mvd_sign;
  logic [15:0] mvd_y_magnitude;
  logic [3:0]  mvd_y_log2;
  logic        mvd_y_sign;

  // transform tree
  logic [7:0]  tu_z;             // z-scan index of the next TU in 4x4 units
  logic [2:0]  node_size;        // log2 size of the next node of the TU
  logic [6:3]  cbf_cb_node;      // chroma flags of the open nodes by log2 size
  logic [6:3]  cbf_cr_node;
  logic        tu_cbf_luma;
  logic        qp_delta_coded;

  // ==========================================================================
  // Record fields
  // ==========================================================================

  // CU record
  logic [2:0] rec_cu_x;
  logic [2:0] rec_cu_y;
  logic [1:0] rec_cu_size;
  logic       rec_cu_skip;
  logic       rec_cu_intra;
  logic [2:0] rec_cu_part;
  logic [1:0] rec_cu_depth;
  logic [2:0] rec_merge_idx;

  assign rec_cu_x      = rec[59:57];
  assign rec_cu_y      = rec[56:54];
  assign rec_cu_size   = rec[53:52];
  assign rec_cu_skip   = rec[51];
  assign rec_cu_intra  = rec[50];
  assign rec_cu_part   = rec[49:47];
  assign rec_cu_depth  = 2'd3 - rec_cu_size;
  assign rec_merge_idx = (state == S_CU_MODE) ? rec[18:16] : rec[58:56];

  logic [4:0] intra_mode;
  logic       intra_mpm;

  assign intra_mode = rec[41 - 5 * {3'd0, intra_index} -: 5];
  assign intra_mpm  = rec[45 - {4'd0, intra_index}];

  // SAO record
  logic [1:0] rec_sao_component;
  logic [1:0] sao_type;
  logic [4:0] sao_offset;
  logic [4:0] sao_offset_max;

  assign rec_sao_component = rec[59:58];
  assign sao_type          = (rec_sao_component == 2'd2) ? sao_chroma_type : rec[57:56];
  assign sao_offset        = rec[55 - 5 * {3'd0, sao_offset_index} -: 5];
  assign sao_offset_max    = ten_bit ? 5'd31 : 5'd7;

  // PU and MVD records
  logic [1:0]  rec_direction;
  logic        pu_eight_by_four;
  logic [3:0]  ref_max;
  logic [3:0]  ref_idx;
  logic [4:0]  ref_length;
  logic [15:0] rec_mvd_x;
  logic [15:0] rec_mvd_y;

  assign rec_direction    = (slice_type == SLICE_B) ? rec[55:54] : PRED_L0;
  assign pu_eight_by_four = (cu_size == 2'd0) & ((cu_part == PART_2NxN) | (cu_part == PART_Nx2N));
  assign ref_max          = pu_list ? ref_l1_max : ref_l0_max;
  assign ref_idx          = pu_list ? rec[49:46] : rec[53:50];
  assign ref_length       = {1'b0, ref_idx} + {4'd0, ref_idx < ref_max};
  assign rec_mvd_x        = rec[43:28];
  assign rec_mvd_y        = rec[27:12];

  // TU record
  logic [2:0] rec_tu_size;       // log2TrafoSize
  logic       tu_cr;

  assign rec_tu_size = {1'b0, rec[59:58]} + 3'd2;
  assign tu_cr       = state == S_TU_CR;

  // ==========================================================================
  // Neighbour contexts of split_cu_flag and cu_skip_flag
  // ==========================================================================

  logic       left_available;
  logic       up_available;
  logic [1:0] left_depth_here;
  logic [1:0] above_depth_here;
  logic [1:0] skip_increment;

  assign left_available   = (rec_cu_x != 3'd0) | left_ctu_available;
  assign up_available     = (rec_cu_y != 3'd0) | up_ctu_available;
  assign left_depth_here  = left_depth[rec_cu_y];
  assign above_depth_here = above_depth[rec_cu_x];
  assign skip_increment   = {1'b0, left_available & left_skip[rec_cu_y]}
                          + {1'b0, up_available & above_skip[rec_cu_x]};

  // split_cu_flag of the node of each depth that begins at the CU: coded when
  // the node lies inside the picture and is larger than 8x8
  logic [2:0]      split_coded;
  logic [2:0][1:0] split_increment;

  for (genvar depth = 0; depth < 3; depth++) begin : g_split
    localparam logic [2:0] MASK = 3'(7 >> depth);
    localparam logic [3:0] SPAN = 4'(8 >> depth);

    logic begins;
    logic in_picture;

    assign begins     = ((rec_cu_x & MASK) == 3'd0) & ((rec_cu_y & MASK) == 3'd0);
    assign in_picture = ({1'b0, rec_cu_x} + SPAN <= {1'b0, width_minus1} + 4'd1)
                      & ({1'b0, rec_cu_y} + SPAN <= {1'b0, height_minus1} + 4'd1);

    if (depth == 0) begin : g_root
      assign split_coded[depth] = begins & in_picture;
    end else begin : g_inner
      assign split_coded[depth] = begins & in_picture & (2'(depth) <= rec_cu_depth);
    end

    assign split_increment[depth] = {1'b0, left_available & (left_depth_here > 2'(depth))}
                                  + {1'b0, up_available & (above_depth_here > 2'(depth))};
  end

  // IsCuQpDeltaCoded restarts at every quantization group, whose first CU is
  // the one at the group's origin.
  logic [2:0] group_mask;
  logic       quantization_group_start;

  assign group_mask               = 3'b111 >> qp_delta_depth;
  assign quantization_group_start = ((rec_cu_x & group_mask) == 3'd0) & ((rec_cu_y & group_mask) == 3'd0);

  // ==========================================================================
  // Transform tree node
  // ==========================================================================

  logic [2:0] cu_log2;
  logic [2:0] node_depth;
  logic       node_leaf;
  logic       node_split_coded;
  logic       node_chroma;
  logic       node_cb_coded;
  logic       node_cr_coded;
  logic       node_cb;
  logic       node_cr;
  logic       node_luma_coded;
  logic       intra_split;
  logic [2:0] max_trafo_depth;

  assign cu_log2         = {1'b0, cu_size} + 3'd3;
  assign node_depth      = cu_log2 - node_size;
  assign node_leaf       = node_size == rec_tu_size;
  assign intra_split     = cu_intra & (cu_part == PART_NxN);
  assign max_trafo_depth = cu_intra ? trafo_depth_intra + {2'b00, intra_split} : trafo_depth_inter;

  assign node_split_coded = (node_size <= 3'd5) & (node_size > 3'd2) & (node_depth < max_trafo_depth)
                          & ~(intra_split & (node_depth == 3'd0));
  assign node_chroma      = node_size > 3'd2;

  logic parent_cb;
  logic parent_cr;

  always_comb begin
    case (node_size)
      3'd3:    {parent_cb, parent_cr} = {cbf_cb_node[4], cbf_cr_node[4]};
      3'd4:    {parent_cb, parent_cr} = {cbf_cb_node[5], cbf_cr_node[5]};
      3'd5:    {parent_cb, parent_cr} = {cbf_cb_node[6], cbf_cr_node[6]};
      default: {parent_cb, parent_cr} = 2'b00;
    endcase
  end

  assign node_cb_coded    = node_chroma & ((node_depth == 3'd0) | parent_cb);
  assign node_cr_coded    = node_chroma & ((node_depth == 3'd0) | parent_cr);
  assign node_cb          = node_cb_coded & rec[6'd50 + 6'(node_size)];
  assign node_cr          = node_cr_coded & rec[6'd46 + 6'(node_size)];
  assign node_luma_coded  = cu_intra | (node_depth != 3'd0) | node_cb | node_cr;

  // chroma of a 4x4 luma block is coded with the fourth, from the parent's flags
  logic       tu_chroma_here;
  logic       tu_cbf_cb;
  logic       tu_cbf_cr;
  logic [2:0] tu_chroma_size;
  logic [3:0] tu_x;
  logic [3:0] tu_y;

  assign tu_chroma_here = (rec_tu_size > 3'd2) | (tu_z[1:0] == 2'd3);
  assign tu_chroma_size = (rec_tu_size > 3'd2) ? rec_tu_size - 3'd1 : 3'd2;

  always_comb begin
    case (rec_tu_size)
      3'd4:    {tu_cbf_cb, tu_cbf_cr} = {cbf_cb_node[4], cbf_cr_node[4]};
      3'd5:    {tu_cbf_cb, tu_cbf_cr} = {cbf_cb_node[5], cbf_cr_node[5]};
      default: {tu_cbf_cb, tu_cbf_cr} = {cbf_cb_node[3], cbf_cr_node[3]};
    endcase
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_tu_position
    assign tu_x[bit_index] = tu_z[2 * bit_index];
    assign tu_y[bit_index] = tu_z[2 * bit_index + 1];
  end

  // Next TU of the CU in z-scan order: its first node is the largest one, up
  // to the CU, that the new position is aligned to.
  logic [7:0] tu_next_z;
  logic [2:0] tu_next_aligned;

  assign tu_next_z = tu_z + (8'd1 << (2 * (rec_tu_size - 3'd2)));

  always_comb begin
    if (tu_next_z[1:0] != 2'd0)
      tu_next_aligned = 3'd2;
    else if (tu_next_z[3:2] != 2'd0)
      tu_next_aligned = 3'd3;
    else if (tu_next_z[5:4] != 2'd0)
      tu_next_aligned = 3'd4;
    else if (tu_next_z[7:6] != 2'd0)
      tu_next_aligned = 3'd5;
    else
      tu_next_aligned = 3'd6;
  end

  // ==========================================================================
  // Bypass codes
  // ==========================================================================

  // abs_mvd_minus2 in EG1 is the magnitude after n - 1 ones and a zero, n
  // being the magnitude's highest bit. mvd_sign_flag follows.
  logic [15:0] rec_mvd_x_magnitude;
  logic [15:0] rec_mvd_y_magnitude;
  logic [15:0] mvd_reversed;
  logic [ELEMENT_BYPASS-1:0] mvd_suffix;
  logic [5:0]  mvd_length;
  logic [ELEMENT_BYPASS-1:0] mvd_code;

  assign rec_mvd_x_magnitude = rec_mvd_x[15] ? 16'(-rec_mvd_x) : rec_mvd_x;
  assign rec_mvd_y_magnitude = rec_mvd_y[15] ? 16'(-rec_mvd_y) : rec_mvd_y;

  // the n bits below the highest, most significant first, land on bins n
  // to 2n - 1
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_mvd_reverse
    assign mvd_reversed[bit_index] = mvd_magnitude[15 - bit_index];
  end

  assign mvd_suffix = ({mvd_reversed, 16'd0} >> (6'd32 - {1'b0, mvd_log2, 1'b0})) & ~ones({2'd0, mvd_log2});

  always_comb begin
    if (mvd_magnitude > 16'd1) begin
      mvd_code   = ones({2'd0, mvd_log2} - 6'd1) | mvd_suffix | (ELEMENT_BYPASS'(mvd_sign) << {mvd_log2, 1'b0});
      mvd_length = {1'b0, mvd_log2, 1'b0} + 6'd1;
    end else begin
      mvd_code   = ELEMENT_BYPASS'(mvd_sign);
      mvd_length = 6'd1;
    end
  end

  // EG0 suffix of cu_qp_delta_abs from 5 on, then cu_qp_delta_sign_flag
  logic [6:0] qp_delta;
  logic [6:0] qp_magnitude;
  logic [5:0] qp_suffix_value;
  logic [3:0] qp_suffix_log2;
  logic [5:0] qp_reversed;
  logic [11:0] qp_suffix;
  logic [5:0] qp_length;
  logic [ELEMENT_BYPASS-1:0] qp_code;

  assign qp_delta        = rec[15:9];
  assign qp_magnitude    = qp_delta[6] ? 7'(-qp_delta) : qp_delta;
  assign qp_suffix_value = 6'(qp_magnitude - 7'd4);
  assign qp_suffix_log2  = floor_log2({10'd0, qp_suffix_value});

  // n ones, a zero, then the n bits below the highest on bins n + 1 to 2n
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_qp_reverse
    assign qp_reversed[bit_index] = qp_suffix_value[5 - bit_index];
  end

  assign qp_suffix = ({qp_reversed, 6'd0} >> (4'd11 - {qp_suffix_log2[2:0], 1'b0}))
                   & ~12'(ones({2'd0, qp_suffix_log2} + 6'd1));

  always_comb begin
    qp_code   = '0;
    qp_length = '0;
    if (qp_magnitude >= 7'd5) begin
      qp_code   = ones({2'd0, qp_suffix_log2}) | ELEMENT_BYPASS'(qp_suffix);
      qp_length = {1'b0, qp_suffix_log2, 1'b0} + 6'd1;
    end
    if (qp_magnitude != 7'd0) begin
      qp_code[qp_length[4:0]] = qp_delta[6];
      qp_length               = qp_length + 6'd1;
    end
  end

  // signs of the nonzero band offsets, then sao_band_position
  logic [8:0] sao_band_code;
  logic [3:0] sao_band_length;

  always_comb begin
    sao_band_code   = '0;
    sao_band_length = '0;
    for (int i = 0; i < 4; i++) begin
      if (rec[55 - 5 * i -: 5] != 5'd0) begin
        sao_band_code[sao_band_length] = rec[35 - i];
        sao_band_length                = sao_band_length + 4'd1;
      end
    end
    for (int j = 0; j < 5; j++)
      sao_band_code[sao_band_length + 4'(j)] = rec[31 - j];
    sao_band_length = sao_band_length + 4'd5;
  end

  // merge_idx after its context-coded first bin
  logic [5:0] merge_rest_length;

  assign merge_rest_length = 6'(rec_merge_idx) - 6'd1 + {5'd0, rec_merge_idx < merge_max};

  // ==========================================================================
  // Walk control
  // ==========================================================================

  logic   element_valid;
  logic   element_piece;
  logic   element_split;
  logic   chunk_space;
  logic   element_free;
  logic   emit;
  logic   need_request;
  logic   proceed;
  logic   release_record;
  logic   take_record;
  state_t walk_state;
  state_t dispatch_state;
  state_t next_state;

  assign element_free = ~element_valid | (chunk_space & (element_piece | ~element_split));
  assign proceed      = (~emit | element_free) & (~need_request | ~request_valid);
  assign take_record  = record_valid & record_ready;
  assign record_ready = (state == S_FETCH) | (proceed & release_record & ~rec_last);

  always_comb begin
    case (record[63:60])
      RECORD_SLICE: dispatch_state = S_SLICE;
      RECORD_CTU:   dispatch_state = S_CTU;
      RECORD_SAO:   dispatch_state = S_SAO_TYPE;
      RECORD_CU:    dispatch_state = S_CU_SPLIT;
      RECORD_PU:    dispatch_state = S_PU_MERGE;
      RECORD_MVD:   dispatch_state = S_MVD_FLAGS;
      RECORD_TU:    dispatch_state = S_TU_NODE;
      default:      dispatch_state = S_FETCH;
    endcase
  end

  always_comb begin
    emit           = 1'b0;
    need_request   = 1'b0;
    release_record = 1'b0;
    walk_state     = state;

    case (state)
      S_SLICE: begin
        emit           = 1'b1;
        release_record = 1'b1;
      end

      S_CTU: begin
        emit       = rec[31] | (rec[30] & entropy_sync);
        walk_state = S_CTU_LINE;
      end

      S_CTU_LINE: begin
        walk_state = S_SAO_MERGE;
      end

      S_SAO_MERGE: begin
        emit           = (sao_luma | sao_chroma) & (left_ctu_available | up_ctu_available);
        release_record = 1'b1;
      end

      S_SAO_TYPE: begin
        emit = rec_sao_component != 2'd2;
        if (sao_type == 2'd0)
          release_record = 1'b1;
        else
          walk_state = S_SAO_OFFSET;
      end

      S_SAO_OFFSET: begin
        emit = 1'b1;
        if (sao_offset_index == 2'd3) begin
          if (sao_type == 2'd1)
            walk_state = S_SAO_BAND;
          else if (rec_sao_component != 2'd2)
            walk_state = S_SAO_CLASS;
          else
            release_record = 1'b1;
        end
      end

      S_SAO_BAND, S_SAO_CLASS: begin
        emit           = 1'b1;
        release_record = 1'b1;
      end

      S_CU_SPLIT: begin
        emit       = split_coded != 3'd0;
        walk_state = S_CU_MODE;
      end

      S_CU_MODE: begin
        emit = (slice_type != SLICE_I) | ~rec_cu_intra | (rec_cu_size == 2'd0);
        if (!rec_cu_skip && rec_cu_intra)
          walk_state = S_INTRA_FLAGS;
        else
          release_record = 1'b1;
      end

      S_INTRA_FLAGS: begin
        emit       = 1'b1;
        walk_state = S_INTRA_MODE;
      end

      S_INTRA_MODE: begin
        emit = 1'b1;
        if (cu_part != PART_NxN || intra_index == 2'd3)
          walk_state = S_INTRA_CHROMA;
      end

      S_INTRA_CHROMA: begin
        emit           = 1'b1;
        release_record = 1'b1;
      end

      S_PU_MERGE: begin
        emit       = 1'b1;
        walk_state = rec[59] ? S_PU_END : S_REF_IDX;
      end

      S_REF_IDX: begin
        emit = ref_max != 4'd0;
        if (!pu_list || pu_direction == PRED_L1)
          walk_state = S_MVD_FLAGS;
        else if (mvd_l1_zero)
          walk_state = S_MVP;
        else
          release_record = 1'b1;
      end

      S_MVD_FLAGS: begin
        emit       = 1'b1;
        walk_state = S_MVD_X;
      end

      S_MVD_X, S_MVD_Y: begin
        emit       = mvd_magnitude != 16'd0;
        walk_state = (state == S_MVD_X) ? S_MVD_Y : S_MVP;
      end

      S_MVP: begin
        emit       = 1'b1;
        walk_state = (!pu_list && pu_direction == PRED_BI) ? S_REF_IDX : S_PU_END;
      end

      S_PU_END: begin
        emit           = (cu_part == PART_2Nx2N) ? ~pu_merge : pu_index;
        release_record = 1'b1;
      end

      S_TU_NODE: begin
        emit = node_split_coded | node_cb_coded | node_cr_coded | (node_leaf & node_luma_coded);
        if (node_leaf)
          walk_state = S_TU_QP;
      end

      S_TU_QP: begin
        emit       = qp_delta_enabled & ~qp_delta_coded & (tu_cbf_luma | tu_cbf_cb | tu_cbf_cr);
        walk_state = S_TU_LUMA;
      end

      S_TU_LUMA: begin
        emit         = tu_cbf_luma;
        need_request = tu_cbf_luma;
        walk_state   = S_TU_CB;
      end

      S_TU_CB, S_TU_CR: begin
        emit           = tu_chroma_here & (tu_cr ? tu_cbf_cr : tu_cbf_cb);
        need_request   = emit;
        walk_state     = S_TU_CR;
        release_record = tu_cr;
      end

      // The save comes ahead of end_of_slice_segment_flag, as in the storage
      // process of the standard. Terminate bins touch no state.
      S_END_SAVE: begin
        emit       = entropy_sync & wpp_save & ~end_of_slice;
        walk_state = S_END_FLAGS;
      end

      S_END_FLAGS: begin
        emit       = 1'b1;
        walk_state = S_END_REQUEST;
      end

      S_END_REQUEST: begin
        need_request = 1'b1;
        walk_state   = S_FETCH;
      end

      default: begin
        walk_state = S_FETCH;
      end
    endcase

    if (release_record)
      walk_state = rec_last ? S_END_SAVE : S_FETCH;
  end

  assign next_state = take_record ? dispatch_state : walk_state;

  // ==========================================================================
  // Elements and requests
  // ==========================================================================

  element_t        element;
  stored_request_t request_next;

  always_comb begin
    element      = '0;
    element.kind = CHUNK_BINS_KIND;
    request_next = '0;

    case (state)
      // ----------------------------------------------------------------------
      // Slice and CTU
      // ----------------------------------------------------------------------

      S_SLICE: begin
        element.kind      = CHUNK_INIT;
        element.qp        = rec[57:52];
        element.init_type = init_type_of(rec[59:58], rec[51]);
      end

      S_CTU: begin
        element.kind      = (!rec[31] && snapshot_valid) ? CHUNK_RESTORE : CHUNK_INIT;
        element.qp        = slice_qp;
        element.init_type = init_type_of(slice_type, cabac_init);
      end

      // ----------------------------------------------------------------------
      // SAO
      // ----------------------------------------------------------------------

      S_SAO_MERGE: begin
        if (left_ctu_available)
          element = push_context(element, ctx(CTX_SAO_MERGE_FLAG, 0), rec[26]);
        if (up_ctu_available && !(left_ctu_available && rec[26]))
          element = push_context(element, ctx(CTX_SAO_MERGE_FLAG, 0), rec[25]);
      end

      S_SAO_TYPE: begin
        element              = push_context(element, ctx(CTX_SAO_TYPE_IDX, 0), sao_type != 2'd0);
        element.bypass[0]    = sao_type == 2'd2;
        element.bypass_count = {5'd0, sao_type != 2'd0};
      end

      S_SAO_OFFSET: begin
        element.bypass       = ones({1'b0, sao_offset});
        element.bypass_count = {1'b0, sao_offset} + {5'd0, sao_offset < sao_offset_max};
      end

      S_SAO_BAND: begin
        element.bypass[8:0]  = sao_band_code;
        element.bypass_count = {2'd0, sao_band_length};
      end

      S_SAO_CLASS: begin
        element.bypass[1:0]  = {rec[25], rec[26]};
        element.bypass_count = 6'd2;
      end

      // ----------------------------------------------------------------------
      // Coding quadtree and coding unit
      // ----------------------------------------------------------------------

      // split_cu_flag, shallow to deep
      S_CU_SPLIT: begin
        for (int depth = 0; depth < 3; depth++)
          if (split_coded[depth])
            element = push_context(element, ctx(CTX_SPLIT_CU_FLAG, int'(split_increment[depth])),
                                   2'(depth) < rec_cu_depth);
      end

      S_CU_MODE: begin
        if (slice_type != SLICE_I)
          element = push_context(element, ctx(CTX_CU_SKIP_FLAG, int'(skip_increment)), rec_cu_skip);
        if (rec_cu_skip) begin
          if (merge_max != 3'd0) begin
            element = push_context(element, ctx(CTX_MERGE_IDX, 0), rec_merge_idx != 3'd0);
            if (rec_merge_idx != 3'd0) begin
              element.bypass       = ones(6'(rec_merge_idx) - 6'd1);
              element.bypass_count = merge_rest_length;
            end
          end
        end else begin
          if (slice_type != SLICE_I)
            element = push_context(element, ctx(CTX_PRED_MODE_FLAG, 0), rec_cu_intra);
          if (rec_cu_intra) begin
            if (rec_cu_size == 2'd0)
              element = push_context(element, ctx(CTX_PART_MODE, 0), rec_cu_part == PART_2Nx2N);
          end else if (rec_cu_part == PART_2Nx2N) begin
            element = push_context(element, ctx(CTX_PART_MODE, 0), 1'b1);
          end else begin
            element = push_context(element, ctx(CTX_PART_MODE, 0), 1'b0);
            element = push_context(element, ctx(CTX_PART_MODE, 1),
                                   (rec_cu_part == PART_2NxN) | (rec_cu_part[2:1] == 2'b10));
            if (amp_enabled && rec_cu_size != 2'd0) begin
              element = push_context(element, ctx(CTX_PART_MODE, 3), ~rec_cu_part[2]);
              element.bypass[0]    = rec_cu_part[2] & rec_cu_part[0];
              element.bypass_count = {5'd0, rec_cu_part[2]};
            end
          end
        end
      end

      S_INTRA_FLAGS: begin
        element = push_context(element, ctx(CTX_PREV_INTRA_LUMA_PRED_FLAG, 0), rec[45]);
        if (cu_part == PART_NxN)
          for (int i = 1; i < 4; i++)
            element = push_context(element, ctx(CTX_PREV_INTRA_LUMA_PRED_FLAG, 0), rec[45 - i]);
      end

      // mpm_idx as TR with cMax 2, or rem_intra_luma_pred_mode in five bits
      S_INTRA_MODE: begin
        if (intra_mpm) begin
          element.bypass[1:0]  = {intra_mode[1:0] == 2'd2, intra_mode[1:0] != 2'd0};
          element.bypass_count = (intra_mode[1:0] == 2'd0) ? 6'd1 : 6'd2;
        end else begin
          element.bypass[4:0]  = {intra_mode[0], intra_mode[1], intra_mode[2], intra_mode[3], intra_mode[4]};
          element.bypass_count = 6'd5;
        end
      end

      S_INTRA_CHROMA: begin
        element              = push_context(element, ctx(CTX_INTRA_CHROMA_PRED_MODE, 0), rec[21:19] != 3'd4);
        if (rec[21:19] != 3'd4) begin
          element.bypass[1:0]  = {rec[19], rec[20]};
          element.bypass_count = 6'd2;
        end
      end

      // ----------------------------------------------------------------------
      // Prediction unit
      // ----------------------------------------------------------------------

      S_PU_MERGE: begin
        element = push_context(element, ctx(CTX_MERGE_FLAG, 0), rec[59]);
        if (rec[59]) begin
          if (merge_max != 3'd0) begin
            element = push_context(element, ctx(CTX_MERGE_IDX, 0), rec_merge_idx != 3'd0);
            if (rec_merge_idx != 3'd0) begin
              element.bypass       = ones(6'(rec_merge_idx) - 6'd1);
              element.bypass_count = merge_rest_length;
            end
          end
        end else if (slice_type == SLICE_B) begin
          if (!pu_eight_by_four)
            element = push_context(element, ctx(CTX_INTER_PRED_IDC, 3 - int'(cu_size)), rec_direction == PRED_BI);
          if (rec_direction != PRED_BI)
            element = push_context(element, ctx(CTX_INTER_PRED_IDC, 4), rec_direction == PRED_L1);
        end
      end

      // TR with cMax num_ref_idx_active_minus1, two context-coded bins
      S_REF_IDX: begin
        element = push_context(element, ctx(CTX_REF_IDX, 0), ref_idx != 4'd0);
        if (ref_length >= 5'd2)
          element = push_context(element, ctx(CTX_REF_IDX, 1), ref_idx > 4'd1);
        if (ref_length > 5'd2) begin
          element.bypass       = ones(6'(ref_idx) - 6'd2);
          element.bypass_count = 6'(ref_length) - 6'd2;
        end
      end

      S_MVD_FLAGS: begin
        element = push_context(element, ctx(CTX_ABS_MVD_GREATER0_FLAG, 0), rec_mvd_x != 16'd0);
        element = push_context(element, ctx(CTX_ABS_MVD_GREATER0_FLAG, 0), rec_mvd_y != 16'd0);
        if (rec_mvd_x != 16'd0)
          element = push_context(element, ctx(CTX_ABS_MVD_GREATER1_FLAG, 0),
                                 (rec_mvd_x != 16'd1) & (rec_mvd_x != 16'hffff));
        if (rec_mvd_y != 16'd0)
          element = push_context(element, ctx(CTX_ABS_MVD_GREATER1_FLAG, 0),
                                 (rec_mvd_y != 16'd1) & (rec_mvd_y != 16'hffff));
      end

      S_MVD_X, S_MVD_Y: begin
        element.bypass       = mvd_code;
        element.bypass_count = mvd_length;
      end

      S_MVP: begin
        element = push_context(element, ctx(CTX_MVP_FLAG, 0), pu_list ? pu_mvp_l1 : rec[45]);
      end

      S_PU_END: begin
        element = push_context(element, ctx(CTX_RQT_ROOT_CBF, 0), cu_root_cbf);
      end

      // ----------------------------------------------------------------------
      // Transform tree and unit
      // ----------------------------------------------------------------------

      // split_transform_flag, cbf_cb and cbf_cr of one node that begins at
      // this TU, and cbf_luma at the leaf
      S_TU_NODE: begin
        if (node_split_coded)
          element = push_context(element, ctx(CTX_SPLIT_TRANSFORM_FLAG, 5 - int'(node_size)), ~node_leaf);
        if (node_cb_coded)
          element = push_context(element, ctx(CTX_CBF_CHROMA, int'(node_depth)), node_cb);
        if (node_cr_coded)
          element = push_context(element, ctx(CTX_CBF_CHROMA, int'(node_depth)), node_cr);
        if (node_leaf && node_luma_coded)
          element = push_context(element, ctx(CTX_CBF_LUMA, int'(node_depth == 3'd0)), rec[57]);
      end

      S_TU_QP: begin
        for (int j = 0; j < 5; j++)
          if (7'(j) <= qp_magnitude)
            element = push_context(element, ctx(CTX_CU_QP_DELTA_ABS, int'(j != 0)), qp_magnitude > 7'(j));
        element.bypass       = qp_code;
        element.bypass_count = qp_length;
      end

      S_TU_LUMA: begin
        element.kind                        = CHUNK_PLACEHOLDER;
        request_next.log2_size_minus2       = 2'(rec_tu_size - 3'd2);
        request_next.group_x                = tu_x;
        request_next.group_y                = tu_y;
        request_next.last_x                 = rec[48:44];
        request_next.last_y                 = rec[43:39];
        request_next.scan_idx               = rec[19:18];
        request_next.transform_skip_enabled = transform_skip_enabled & (rec_tu_size == 3'd2);
        request_next.transform_skip         = transform_skip_enabled & (rec_tu_size == 3'd2) & rec[22];
        request_next.sign_hiding_enabled    = sign_hiding;
        request_next.intra                  = cu_intra;
      end

      S_TU_CB, S_TU_CR: begin
        element.kind                        = CHUNK_PLACEHOLDER;
        request_next.component              = tu_cr ? 2'd2 : 2'd1;
        request_next.log2_size_minus2       = 2'(tu_chroma_size - 3'd2);
        request_next.group_x                = {1'b0, tu_x[3:1]};
        request_next.group_y                = {1'b0, tu_y[3:1]};
        request_next.last_x                 = {1'b0, tu_cr ? rec[30:27] : rec[38:35]};
        request_next.last_y                 = {1'b0, tu_cr ? rec[26:23] : rec[34:31]};
        request_next.scan_idx               = rec[17:16];
        request_next.transform_skip_enabled = transform_skip_enabled & (tu_chroma_size == 3'd2);
        request_next.transform_skip         = transform_skip_enabled & (tu_chroma_size == 3'd2)
                                            & (tu_cr ? rec[20] : rec[21]);
        request_next.sign_hiding_enabled    = sign_hiding;
        request_next.intra                  = cu_intra;
      end

      // ----------------------------------------------------------------------
      // End of CTU
      // ----------------------------------------------------------------------

      S_END_SAVE: begin
        element.kind = CHUNK_SAVE;
      end

      S_END_FLAGS: begin
        element.terminate = 1'b1;
        element           = push_context(element, '0, end_of_slice);
        if (end_of_subset)
          element = push_context(element, '0, 1'b1);
      end

      S_END_REQUEST: begin
        request_next.end_of_ctu = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Record register
  // ==========================================================================

  logic record_clk;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (take_record),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec      <= record;
    rec_last <= record_last;
  end

  // ==========================================================================
  // Line store
  // ==========================================================================

  logic        line_read;
  logic        line_write;
  logic [63:0] line_write_data;
  logic [6:0]  line_address;
  logic        line_up_available;

  // Bits 63:52 of a line word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] line_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign line_read  = (state == S_CTU) & proceed;
  assign line_write = (state == S_END_FLAGS) & proceed;

  assign line_address    = line_write ? ctu_column : rec[59:53];
  assign line_write_data = {12'd0, tile_id, slice_address, ctu_row, above_skip, above_depth};

  sram_128x64 u_line_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (line_read | line_write),
    .write_enable (line_write),
    .address      (line_address),
    .write_data   (line_write_data),
    .read_data    (line_read_data)
  );

  assign line_up_available = (ctu_row != 7'd0)
                           & (line_read_data[30:24] == ctu_row - 7'd1)
                           & (line_read_data[43:31] == slice_address)
                           & (line_read_data[51:44] == tile_id);

  // ==========================================================================
  // Walk state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_FETCH;
      snapshot_valid <= 1'b0;
    end else begin
      if (proceed || take_record)
        state <= next_state;

      if (proceed && state == S_SLICE)
        snapshot_valid <= 1'b0;
      if (proceed && state == S_CTU && rec[31])
        snapshot_valid <= 1'b0;
      if (proceed && emit && state == S_END_SAVE)
        snapshot_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (proceed) begin
      case (state)
        S_SLICE: begin
          slice_type             <= rec[59:58];
          slice_qp               <= rec[57:52];
          cabac_init             <= rec[51];
          sign_hiding            <= rec[50];
          transform_skip_enabled <= rec[49];
          qp_delta_enabled       <= rec[48];
          qp_delta_depth         <= rec[47:46];
          sao_luma               <= rec[45];
          sao_chroma             <= rec[44];
          entropy_sync           <= rec[43];
          amp_enabled            <= rec[42];
          merge_max              <= rec[41:39];
          ref_l0_max             <= rec[38:35];
          ref_l1_max             <= rec[34:31];
          mvd_l1_zero            <= rec[30];
          trafo_depth_inter      <= rec[29:27];
          trafo_depth_intra      <= rec[26:24];
          ten_bit                <= rec[23];
          slice_address          <= rec[22:10];
          new_slice              <= 1'b1;
        end

        // The left CTU is available when it is the one coded just before, in
        // the same row, slice and tile. The CTU fields still hold that CTU.
        S_CTU: begin
          ctu_column         <= rec[59:53];
          ctu_row            <= rec[52:46];
          width_minus1       <= rec[45:43];
          height_minus1      <= rec[42:40];
          tile_id            <= rec[39:32];
          wpp_save           <= rec[29];
          end_of_slice       <= rec[28];
          end_of_subset      <= rec[27];
          left_ctu_available <= ~new_slice & (rec[59:53] == ctu_column + 7'd1) & (rec[52:46] == ctu_row)
                              & (rec[39:32] == tile_id);
          new_slice          <= 1'b0;
        end

        S_CTU_LINE: begin
          up_ctu_available <= line_up_available;
          above_depth      <= line_read_data[15:0];
          above_skip       <= line_read_data[23:16];
        end

        S_SAO_TYPE: begin
          if (rec_sao_component == 2'd1)
            sao_chroma_type <= rec[57:56];
          sao_offset_index <= 2'd0;
        end

        S_SAO_OFFSET: begin
          sao_offset_index <= sao_offset_index + 2'd1;
        end

        S_CU_SPLIT: begin
          if (quantization_group_start)
            qp_delta_coded <= 1'b0;
          cu_size     <= rec_cu_size;
          cu_intra    <= rec_cu_intra & ~rec_cu_skip;
          cu_part     <= rec_cu_part;
          cu_root_cbf <= rec[46];
          tu_z        <= {rec_cu_y[2], rec_cu_x[2], rec_cu_y[1], rec_cu_x[1], rec_cu_y[0], rec_cu_x[0], 2'b00};
          node_size   <= {1'b0, rec_cu_size} + 3'd3;
          pu_index    <= 1'b0;
          intra_index <= 2'd0;
        end

        S_CU_MODE: begin
          for (int j = 0; j < 8; j++) begin
            if (3'(j) >= rec_cu_x && 4'(j) < {1'b0, rec_cu_x} + (4'd1 << rec_cu_size)) begin
              above_depth[j] <= rec_cu_depth;
              above_skip[j]  <= rec_cu_skip;
            end
            if (3'(j) >= rec_cu_y && 4'(j) < {1'b0, rec_cu_y} + (4'd1 << rec_cu_size)) begin
              left_depth[j] <= rec_cu_depth;
              left_skip[j]  <= rec_cu_skip;
            end
          end
        end

        S_INTRA_MODE: begin
          intra_index <= intra_index + 2'd1;
        end

        S_PU_MERGE: begin
          pu_direction <= rec_direction;
          pu_list      <= rec_direction == PRED_L1;
          pu_merge     <= rec[59];
          pu_mvp_l1    <= rec[44];
        end

        // The magnitudes and their highest bits are registered ahead of the
        // bypass codes to keep the negation off the element path.
        S_MVD_FLAGS: begin
          mvd_magnitude   <= rec_mvd_x_magnitude;
          mvd_log2        <= floor_log2(rec_mvd_x_magnitude);
          mvd_sign        <= rec_mvd_x[15];
          mvd_y_magnitude <= rec_mvd_y_magnitude;
          mvd_y_log2      <= floor_log2(rec_mvd_y_magnitude);
          mvd_y_sign      <= rec_mvd_y[15];
        end

        S_MVD_X: begin
          mvd_magnitude <= mvd_y_magnitude;
          mvd_log2      <= mvd_y_log2;
          mvd_sign      <= mvd_y_sign;
        end

        S_MVP: begin
          pu_list <= 1'b1;
        end

        S_PU_END: begin
          pu_index <= ~pu_index;
        end

        S_TU_NODE: begin
          if (node_chroma) begin
            cbf_cb_node[node_size] <= node_cb;
            cbf_cr_node[node_size] <= node_cr;
          end
          if (node_leaf)
            tu_cbf_luma <= ~node_luma_coded | rec[57];
          else
            node_size <= node_size - 3'd1;
        end

        S_TU_QP: begin
          if (emit)
            qp_delta_coded <= 1'b1;
        end

        S_TU_CR: begin
          tu_z      <= tu_next_z;
          node_size <= (tu_next_aligned < cu_log2) ? tu_next_aligned : cu_log2;
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Element register and chunk former
  // ==========================================================================

  element_t      element_q;
  logic          element_clk;
  logic          element_load;
  logic          chunk_push;
  logic [5:0]    element_total;
  stored_chunk_t chunk_next;

  assign element_load = proceed & emit;
  assign chunk_push   = element_valid & chunk_space;

  clock_gate u_element_gate (
    .clk       (clk),
    .enable    (element_load),
    .scan_en   (scan_en),
    .gated_clk (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element_q <= element;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      element_valid <= 1'b0;
      element_piece <= 1'b0;
    end else if (element_load) begin
      element_valid <= 1'b1;
      element_piece <= 1'b0;
    end else if (chunk_push) begin
      element_valid <= element_split & ~element_piece;
      element_piece <= element_split & ~element_piece;
    end
  end

  assign element_total = {3'd0, element_q.ctx_count} + element_q.bypass_count;
  assign element_split = element_total > 6'd16;

  logic [ELEMENT_BYPASS-1:0] element_shifted;

  assign element_shifted = element_q.bypass << element_q.ctx_count;

  always_comb begin
    chunk_next           = '0;
    chunk_next.kind      = element_q.kind;
    chunk_next.init_type = element_q.init_type;
    chunk_next.qp        = element_q.qp;
    if (element_q.kind == CHUNK_BINS_KIND) begin
      if (element_piece) begin
        chunk_next.count = 5'(element_total - 6'd16);
        chunk_next.value = element_shifted[ELEMENT_BYPASS-1:CHUNK_BINS];
      end else begin
        chunk_next.count     = element_split ? 5'd16 : 5'(element_total);
        chunk_next.value     = element_shifted[CHUNK_BINS-1:0];
        chunk_next.terminate = {2{element_q.terminate}} & {element_q.ctx_count >= 3'd2, element_q.ctx_count >= 3'd1};
        for (int i = 0; i < ELEMENT_CTX; i++) begin
          if (3'(i) < element_q.ctx_count) begin
            chunk_next.context_coded[i] = 1'b1;
            chunk_next.context_index[i] = element_q.terminate ? '0 : element_q.ctx_index[i];
            chunk_next.value[i]         = element_q.ctx_value[i];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Chunk output FIFO
  // ==========================================================================

  // The head is always in chunk_head, so that the merge sees register
  // outputs. Behind it wait up to MIDDLE_CHUNKS chunks and the tail. While
  // the merge codes a residual block, the walk runs on through the next
  // CU's syntax and reaches its first residual request early enough to
  // cover the latency of the residual path.
  localparam int MIDDLE_CHUNKS = 4;
  localparam int MIDDLE_BITS   = $clog2(MIDDLE_CHUNKS);

  head_chunk_t            chunk_head;
  head_chunk_t            chunk_tail;
  head_chunk_t [MIDDLE_CHUNKS-1:0] chunk_middle;
  head_chunk_t            chunk_wide;
  logic                   head_valid;
  logic                   tail_valid;
  logic [MIDDLE_BITS:0]   middle_count;
  logic [MIDDLE_BITS-1:0] middle_read;
  logic [MIDDLE_BITS-1:0] middle_write;
  logic                   chunk_pop;
  logic                   chunk_enter;
  logic                   head_free;
  logic                   head_fold;
  logic                   tail_fold;
  logic                   middle_to_head;
  logic                   tail_to_head;
  logic                   enter_to_head;
  logic                   enter_to_tail;
  logic                   tail_to_middle;
  logic                   head_load;
  logic                   tail_load;
  logic                   head_clk;
  logic                   tail_clk;

  // ==========================================================================
  // Folding
  // ==========================================================================

  // An element of bins is appended to a waiting chunk where it fits, so that
  // the merge takes a CU's syntax in few chunks. Elements fold into a lone
  // head only while the merge holds it, and into the tail only while the
  // tail cannot move into the head. Both conditions come from registers,
  // which keeps the merge's ready out of the chunk selects. Terminate bins
  // stay in bins 0 and 1, so a terminate element never folds.
  function automatic logic fold_fits(input head_chunk_t target, input element_t element, input logic [5:0] element_bins);
    logic [5:0] total;
    logic [5:0] ctx_end;
    total   = {1'b0, target.count} + element_bins;
    ctx_end = {1'b0, target.count} + {3'd0, element.ctx_count};
    return (target.kind == CHUNK_BINS_KIND)
         & (element.kind == CHUNK_BINS_KIND)
         & ~element.terminate
         & (element_bins <= 6'd16)
         & (total <= 6'd16)
         & ((element.ctx_count == 3'd0) | (ctx_end <= 6'(HEAD_CTX)));
  endfunction

  // Context bits above a chunk's count are zero, so they merge by OR.
  function automatic head_chunk_t fold_chunk(input head_chunk_t target, input stored_chunk_t addition);
    head_chunk_t            result;
    logic [CHUNK_BINS-1:0]  value;
    logic [HEAD_CTX-1:0]    coded;
    cu_ctx_t [HEAD_CTX-1:0] index [4];

    value = addition.value << target.count;
    coded = HEAD_CTX'(addition.context_coded) << target.count;

    index[0] = '0;
    for (int i = 0; i < ELEMENT_CTX; i++)
      index[0][i] = addition.context_index[i];
    for (int stage = 0; stage < 3; stage++) begin
      for (int i = 0; i < HEAD_CTX; i++) begin
        if (!target.count[stage])
          index[stage+1][i] = index[stage][i];
        else if (i >= (1 << stage))
          index[stage+1][i] = index[stage][i - (1 << stage)];
        else
          index[stage+1][i] = '0;
      end
    end

    result               = target;
    result.count         = target.count + addition.count;
    result.context_coded = target.context_coded | coded;
    for (int i = 0; i < HEAD_CTX; i++)
      result.context_index[i] = target.context_index[i] | index[3][i];
    for (int i = 0; i < CHUNK_BINS; i++)
      if (5'(i) >= target.count)
        result.value[i] = value[i];
    return result;
  endfunction

  assign head_fold = chunk_push & head_valid & ~tail_valid & cu_chunk_held & fold_fits(chunk_head, element_q, element_total);
  assign tail_fold = chunk_push & tail_valid & ((middle_count != '0) | cu_chunk_held) & fold_fits(chunk_tail, element_q, element_total);

  // ==========================================================================
  // Entry moves
  // ==========================================================================

  assign chunk_space = ~tail_valid | (middle_count != (MIDDLE_BITS+1)'(MIDDLE_CHUNKS));
  assign chunk_pop   = head_valid & cu_chunk_ready;
  assign chunk_enter = chunk_push & ~head_fold & ~tail_fold;
  assign chunk_wide  = widen(chunk_next);

  assign head_free      = ~head_valid | chunk_pop;
  assign middle_to_head = head_free & (middle_count != '0);
  assign tail_to_head   = head_free & (middle_count == '0) & tail_valid;
  assign enter_to_head  = chunk_enter & head_free & (middle_count == '0) & ~tail_valid;
  assign enter_to_tail  = chunk_enter & ~enter_to_head;
  assign tail_to_middle = enter_to_tail & tail_valid & ~tail_to_head;

  assign head_load = head_fold | middle_to_head | tail_to_head | enter_to_head;
  assign tail_load = tail_fold | enter_to_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      tail_valid   <= 1'b0;
      middle_count <= '0;
      middle_read  <= '0;
      middle_write <= '0;
    end else begin
      if (head_load)
        head_valid <= 1'b1;
      else if (chunk_pop)
        head_valid <= 1'b0;
      if (tail_load)
        tail_valid <= 1'b1;
      else if (tail_to_head)
        tail_valid <= 1'b0;
      middle_count <= middle_count + {{MIDDLE_BITS{1'b0}}, tail_to_middle} - {{MIDDLE_BITS{1'b0}}, middle_to_head};
      if (middle_to_head)
        middle_read <= middle_read + 1'b1;
      if (tail_to_middle)
        middle_write <= middle_write + 1'b1;
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_fold)
      chunk_head <= fold_chunk(chunk_head, chunk_next);
    else if (middle_to_head)
      chunk_head <= chunk_middle[middle_read];
    else if (tail_to_head)
      chunk_head <= chunk_tail;
    else
      chunk_head <= chunk_wide;
  end

  always_ff @(posedge tail_clk) begin
    if (tail_fold)
      chunk_tail <= fold_chunk(chunk_tail, chunk_next);
    else
      chunk_tail <= chunk_wide;
  end

  for (genvar entry = 0; entry < MIDDLE_CHUNKS; entry++) begin : g_middle
    logic middle_clk;

    clock_gate u_middle_gate (
      .clk       (clk),
      .enable    (tail_to_middle && middle_write == MIDDLE_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (middle_clk)
    );

    always_ff @(posedge middle_clk) begin
      chunk_middle[entry] <= chunk_tail;
    end
  end

  // ==========================================================================
  // Chunk port
  // ==========================================================================

  always_comb begin
    cu_chunk           = '0;
    cu_chunk.kind      = chunk_head.kind;
    cu_chunk.count     = chunk_head.count;
    cu_chunk.init_type = chunk_head.init_type;
    cu_chunk.qp        = chunk_head.qp;
    for (int i = 0; i < CHUNK_BINS; i++)
      cu_chunk.bin[i].value = chunk_head.value[i];
    for (int i = 0; i < HEAD_CTX; i++) begin
      cu_chunk.bin[i].context_coded = chunk_head.context_coded[i];
      cu_chunk.bin[i].context_index = CTX_INDEX_WIDTH'(chunk_head.context_index[i]);
    end
    for (int i = 0; i < 2; i++)
      cu_chunk.bin[i].terminate = chunk_head.terminate[i];
  end

  assign cu_chunk_valid = head_valid;

  // invariants
  element_fits: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !element_load || (({3'd0, element.ctx_count} + element.bypass_count <= 6'd32) && (element.ctx_count <= 3'd5)));
  fold_unread: assert property (@(posedge clk) disable iff (rst !== 1'b0) cu_chunk_held |-> !cu_chunk_ready);
  chunk_fifo_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    middle_count <= (MIDDLE_BITS+1)'(MIDDLE_CHUNKS));
  chunk_fifo_ordered: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!tail_valid || head_valid) && (middle_count == '0 || tail_valid));

  // ==========================================================================
  // Residual request register
  // ==========================================================================

  stored_request_t request_q;

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else if (proceed && need_request)
      request_valid <= 1'b1;
    else if (request_ready)
      request_valid <= 1'b0;
  end

  // The data register may load while the walk still waits for the element
  // register, because request_valid only rises once the walk proceeds.
  always_ff @(posedge clk) begin
    if (need_request && !request_valid)
      request_q <= request_next;
  end

  always_comb begin
    request                        = '0;
    request.end_of_ctu             = request_q.end_of_ctu;
    request.component              = request_q.component;
    request.log2_size_minus2       = request_q.log2_size_minus2;
    request.group_x                = request_q.group_x;
    request.group_y                = request_q.group_y;
    request.last_x                 = request_q.last_x;
    request.last_y                 = request_q.last_y;
    request.scan_idx               = request_q.scan_idx;
    request.transform_skip_enabled = request_q.transform_skip_enabled;
    request.transform_skip         = request_q.transform_skip;
    request.sign_hiding_enabled    = request_q.sign_hiding_enabled;
    request.intra                  = request_q.intra;
  end

endmodule
