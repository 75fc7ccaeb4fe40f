// ----------------------------------------------------------------------------
// scan_reader.sv
// Group walk and scan permutation of residual blocks
// ----------------------------------------------------------------------------

module scan_reader
  import binarizer_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // residual requests, CU sequencer
  input  logic              request_valid,
  output logic              request_ready,
  input  residual_request_t request,

  // tile store
  input  logic              store_full,
  input  logic [383:0]      store_nonzero,
  output logic              store_read,
  output logic [8:0]        store_read_slot,
  input  logic [255:0]      store_read_data,
  output logic              store_release,

  // groups, significance unit
  output logic              group_valid,
  input  logic              group_ready,
  output residual_request_t group_request,
  output logic [15:0][15:0] group_level,
  output logic [2:0]        group_x,
  output logic [2:0]        group_y,
  output logic              group_first,
  output logic [3:0]        group_last_position,
  output logic              group_nonzero,
  output logic              group_right,
  output logic              group_below
);

  // Groups between the walk and the significance unit. Four cover the read
  // request register, the macro read, the channel register and the head
  // register, so that a group a cycle passes when the significance unit
  // keeps up.
  localparam int CREDITS = 4;

  // ==========================================================================
  // Types and tables
  // ==========================================================================

  // Request fields that the significance unit uses
  typedef struct packed {
    logic [1:0] component;
    logic [1:0] log2_size_minus2;
    logic [4:0] last_x;
    logic [4:0] last_y;
    logic [1:0] scan_idx;
    logic       transform_skip_enabled;
    logic       transform_skip;
    logic       sign_hiding_enabled;
    logic       intra;
    logic       rice_adaptation;
    logic       skip_context;
    logic       skip_rotation;
    logic       explicit_rdpcm_enabled;
    logic       explicit_rdpcm;
    logic       explicit_rdpcm_dir;
  } block_t;

  typedef struct packed {
    block_t     block;
    logic [2:0] x;
    logic [2:0] y;
    logic       first;
    logic [3:0] last_position;
    logic       nonzero;
    logic       right;
    logic       below;
  } descriptor_t;

  // Raster index (4y + x) of scan position n in the up-right diagonal scan of
  // a 4x4 group, ITU-T H.265 section 6.5.3
  localparam logic [15:0][3:0] DIAGONAL_RASTER = {
    4'd15, 4'd11, 4'd14, 4'd7, 4'd10, 4'd13, 4'd3, 4'd6,
    4'd9,  4'd12, 4'd2,  4'd5, 4'd8,  4'd1,  4'd4, 4'd0
  };

  // Scan position n of each raster index in the same scan
  localparam logic [15:0][3:0] DIAGONAL_POSITION = {
    4'd15, 4'd13, 4'd10, 4'd6, 4'd14, 4'd11, 4'd7, 4'd3,
    4'd12, 4'd8,  4'd4,  4'd1, 4'd9,  4'd5,  4'd2, 4'd0
  };

  // group_x, group_y and end_of_ctu stay with the walk
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic block_t block_of(residual_request_t source);
    block_t result;
    result.component              = source.component;
    result.log2_size_minus2       = source.log2_size_minus2;
    result.last_x                 = source.last_x;
    result.last_y                 = source.last_y;
    result.scan_idx               = source.scan_idx;
    result.transform_skip_enabled = source.transform_skip_enabled;
    result.transform_skip         = source.transform_skip;
    result.sign_hiding_enabled    = source.sign_hiding_enabled;
    result.intra                  = source.intra;
    result.rice_adaptation        = source.rice_adaptation;
    result.skip_context           = source.skip_context;
    result.skip_rotation          = source.skip_rotation;
    result.explicit_rdpcm_enabled = source.explicit_rdpcm_enabled;
    result.explicit_rdpcm         = source.explicit_rdpcm;
    result.explicit_rdpcm_dir     = source.explicit_rdpcm_dir;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan position of the last significant coefficient inside its group
  function automatic logic [3:0] last_position_of(logic [1:0] x, logic [1:0] y, logic [1:0] scan_idx);
    case (scan_idx)
      2'd1:    return {y, x};
      2'd2:    return {x, y};
      default: return DIAGONAL_POSITION[{y, x}];
    endcase
  endfunction

  // ==========================================================================
  // Block walk
  // ==========================================================================

  residual_request_t block;
  logic              block_valid;
  logic [2:0]        walk_x;
  logic [2:0]        walk_y;
  logic              walk_first;
  logic [3:0]        walk_last_position;
  logic [2:0]        walk_limit;
  logic [2:0]        previous_x;
  logic [2:0]        previous_y;
  logic [3:0]        diagonal;
  logic [3:0]        diagonal_x;
  logic              walk_at_dc;

  logic              s0_release;
  logic [2:0]        credit_count;
  logic              pop;
  logic              walk_open;
  logic              go_group;
  logic              go_release;
  logic              block_done;
  logic              take_request;

  assign walk_limit = 3'((1 << block.log2_size_minus2) - 1);
  assign walk_at_dc = walk_x == 3'd0 && walk_y == 3'd0;

  // Previous subblock in scan order, ITU-T H.265 sections 6.5.3 to 6.5.5
  assign diagonal   = 4'(walk_x) + 4'(walk_y) - 4'd1;
  assign diagonal_x = diagonal > 4'(walk_limit) ? 4'(walk_limit) : diagonal;

  always_comb begin
    case (block.scan_idx)
      2'd1: begin
        previous_x = walk_x == 3'd0 ? walk_limit : walk_x - 3'd1;
        previous_y = walk_x == 3'd0 ? walk_y - 3'd1 : walk_y;
      end
      2'd2: begin
        previous_x = walk_y == 3'd0 ? walk_x - 3'd1 : walk_x;
        previous_y = walk_y == 3'd0 ? walk_limit : walk_y - 3'd1;
      end
      default: begin
        if (walk_x != 3'd0 && walk_y != walk_limit) begin
          previous_x = walk_x - 3'd1;
          previous_y = walk_y + 3'd1;
        end else begin
          previous_x = diagonal_x[2:0];
          previous_y = 3'(diagonal - diagonal_x);
        end
      end
    endcase
  end

  // A bank is read only once it is closed. The cycle after a release is
  // skipped, because the store's flags and full bit change at that edge.
  assign pop        = group_valid & group_ready;
  assign walk_open  = block_valid & store_full & ~s0_release;
  assign go_group   = walk_open & ~block.end_of_ctu & (credit_count < 3'(CREDITS) | pop);
  assign go_release = walk_open & block.end_of_ctu;
  assign block_done = go_release | (go_group & walk_at_dc);

  // Ready leaves out the credit returned in this cycle, so that it does not
  // depend on the significance unit. A block can then end one cycle late.
  assign request_ready = ~block_valid
                       | (walk_open & (block.end_of_ctu | (walk_at_dc & credit_count < 3'(CREDITS))));
  assign take_request  = request_valid & request_ready;

  always_ff @(posedge clk) begin
    if (rst)
      block_valid <= 1'b0;
    else if (take_request)
      block_valid <= 1'b1;
    else if (block_done)
      block_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      block              <= request;
      walk_x             <= request.last_x[4:2];
      walk_y             <= request.last_y[4:2];
      walk_first         <= 1'b1;
      walk_last_position <= last_position_of(request.last_x[1:0], request.last_y[1:0], request.scan_idx);
    end else if (go_group) begin
      walk_x             <= previous_x;
      walk_y             <= previous_y;
      walk_first         <= 1'b0;
    end
  end

  // ==========================================================================
  // Flag lookup and read request
  // ==========================================================================

  // Slot of a subblock in its component's plane
  function automatic logic [8:0] slot_of(logic [1:0] component, logic [3:0] origin_x,
                                         logic [3:0] origin_y, logic [2:0] x, logic [2:0] y);
    logic [3:0] plane_x;
    logic [3:0] plane_y;
    plane_x = origin_x + 4'(x);
    plane_y = origin_y + 4'(y);
    if (component == 2'd0)
      return {1'b0, plane_y, plane_x};
    else
      return {2'b10, component == 2'd2, plane_y[2:0], plane_x[2:0]};
  endfunction

  // The slot is registered with the walk, so that the flag lookup starts
  // from a register.
  logic [8:0]  walk_slot;
  logic        walk_nonzero;

  always_ff @(posedge clk) begin
    if (take_request)
      walk_slot <= slot_of(request.component, request.group_x, request.group_y,
                           request.last_x[4:2], request.last_y[4:2]);
    else if (go_group)
      walk_slot <= slot_of(block.component, block.group_x, block.group_y, previous_x, previous_y);
  end

  assign walk_nonzero = walk_slot < 9'd384 && store_nonzero[walk_slot];

  logic        s0_valid;
  logic        s0_read;
  logic [8:0]  s0_slot;
  descriptor_t s0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid   <= 1'b0;
      s0_read    <= 1'b0;
      s0_release <= 1'b0;
    end else begin
      s0_valid   <= go_group;
      s0_read    <= go_group & walk_nonzero;
      s0_release <= go_release;
    end
  end

  always_ff @(posedge clk) begin
    s0_slot          <= walk_slot;
    s0.block         <= block_of(block);
    s0.x             <= walk_x;
    s0.y             <= walk_y;
    s0.first         <= walk_first;
    s0.last_position <= walk_last_position;
    s0.nonzero       <= walk_nonzero;
    s0.right         <= 1'b0;
    s0.below         <= 1'b0;
  end

  assign store_read      = s0_read;
  assign store_read_slot = s0_slot;
  assign store_release   = s0_release;

  // ==========================================================================
  // Coded-subblock map of the block
  // ==========================================================================

  // One bit a subblock, {y, x}, holding the nonzero flags of the groups
  // walked so far, written as each group leaves S0. Right and below
  // neighbours always come earlier in the walk, and bits outside the walked
  // part, including those outside the block, read as zero. The first group
  // of a block sees the previous block's map, so its neighbours are forced
  // to zero, which they are, lying after the last subblock.
  logic [63:0] subblock_map;
  logic        s0_right;
  logic        s0_below;

  always_ff @(posedge clk) begin
    if (rst)
      subblock_map <= '0;
    else if (s0_valid) begin
      if (s0.first)
        subblock_map <= 64'(s0.nonzero) << {s0.y, s0.x};
      else
        subblock_map[{s0.y, s0.x}] <= s0.nonzero;
    end
  end

  assign s0_right = ~s0.first && s0.x != 3'd7 && subblock_map[{s0.y, s0.x + 3'd1}];
  assign s0_below = ~s0.first && s0.y != 3'd7 && subblock_map[{s0.y + 3'd1, s0.x}];

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic        s1_valid;
  logic        s2_valid;
  descriptor_t s1;
  descriptor_t s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1       <= s0;
    s1.right <= s0_right;
    s1.below <= s0_below;
    s2       <= s1;
  end

  // ==========================================================================
  // Scan permutation
  // ==========================================================================

  logic [15:0][15:0] raster_level;
  logic [15:0][15:0] scan_level;

  assign raster_level = store_read_data;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      case (s2.block.scan_idx)
        2'd1:    scan_level[n] = raster_level[n];
        2'd2:    scan_level[n] = raster_level[{n[1:0], n[3:2]}];
        default: scan_level[n] = raster_level[DIAGONAL_RASTER[n]];
      endcase
    end
  end

  // ==========================================================================
  // Group queue
  // ==========================================================================

  // The head register feeds the significance unit, so that its context
  // logic starts from flip-flops. Groups that arrive while the head is
  // taken wait in a ring of three behind it.
  localparam int WAITING = CREDITS - 1;

  function automatic logic [1:0] ring_next(logic [1:0] pointer);
    return pointer == 2'(WAITING - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  logic               head_valid;
  logic               head_free;
  logic               head_from_ring;
  logic               head_load;
  logic               head_clk;
  logic               ring_push;
  logic [1:0]         ring_write;
  logic [1:0]         ring_read;
  logic [1:0]         ring_count;
  descriptor_t        ring_descriptor [WAITING];
  logic [15:0][15:0]  ring_level [WAITING];
  logic [WAITING-1:0] ring_clk;

  assign head_free      = ~head_valid | pop;
  assign head_from_ring = head_free & ring_count != 2'd0;
  assign head_load      = head_free & (ring_count != 2'd0 | s2_valid);
  assign ring_push      = s2_valid & ~(head_free & ring_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      ring_write   <= 2'd0;
      ring_read    <= 2'd0;
      ring_count   <= 2'd0;
      credit_count <= 3'd0;
    end else begin
      if (head_free)
        head_valid <= ring_count != 2'd0 | s2_valid;
      if (ring_push)
        ring_write <= ring_next(ring_write);
      if (head_from_ring)
        ring_read <= ring_next(ring_read);
      ring_count   <= ring_count + 2'(ring_push) - 2'(head_from_ring);
      credit_count <= credit_count + 3'(go_group) - 3'(pop);
    end
  end

  for (genvar entry = 0; entry < WAITING; entry++) begin : gen_ring
    clock_gate u_ring_gate (
      .clk       (clk),
      .enable    (ring_push && ring_write == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (ring_clk[entry])
    );

    descriptor_t       descriptor;
    logic [15:0][15:0] level_n;

    // Levels are held inverted in the ring and the head, because the kit's
    // flip-flops have only an inverted output. A word that passes through
    // unchanged then needs no inverter a bit.
    always_ff @(posedge ring_clk[entry]) begin
      descriptor <= s2;
      level_n    <= ~scan_level;
    end

    assign ring_descriptor[entry] = descriptor;
    assign ring_level[entry]      = ~level_n;
  end

  // ==========================================================================
  // Group output
  // ==========================================================================

  descriptor_t       head;
  logic [15:0][15:0] head_level_n;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // ring head select
  descriptor_t       ring_head;
  logic [15:0][15:0] ring_head_level;

  always_comb begin
    ring_head       = ring_descriptor[0];
    ring_head_level = ring_level[0];
    for (int entry = 1; entry < WAITING; entry++) begin
      if (ring_read == 2'(entry)) begin
        ring_head       = ring_descriptor[entry];
        ring_head_level = ring_level[entry];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head         <= head_from_ring ? ring_head : s2;
    head_level_n <= ~(head_from_ring ? ring_head_level : scan_level);
  end

  assign group_valid = head_valid;
  assign group_level = ~head_level_n;

  always_comb begin
    group_request                        = '0;
    group_request.component              = head.block.component;
    group_request.log2_size_minus2       = head.block.log2_size_minus2;
    group_request.last_x                 = head.block.last_x;
    group_request.last_y                 = head.block.last_y;
    group_request.scan_idx               = head.block.scan_idx;
    group_request.transform_skip_enabled = head.block.transform_skip_enabled;
    group_request.transform_skip         = head.block.transform_skip;
    group_request.sign_hiding_enabled    = head.block.sign_hiding_enabled;
    group_request.intra                  = head.block.intra;
    group_request.rice_adaptation        = head.block.rice_adaptation;
    group_request.skip_context           = head.block.skip_context;
    group_request.skip_rotation          = head.block.skip_rotation;
    group_request.explicit_rdpcm_enabled = head.block.explicit_rdpcm_enabled;
    group_request.explicit_rdpcm         = head.block.explicit_rdpcm;
    group_request.explicit_rdpcm_dir     = head.block.explicit_rdpcm_dir;
  end

  assign group_x             = head.x;
  assign group_y             = head.y;
  assign group_first         = head.first;
  assign group_last_position = head.last_position;
  assign group_nonzero       = head.nonzero;
  assign group_right         = head.right;
  assign group_below         = head.below;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  property credits_bound_queue;
    @(posedge clk) disable iff (rst !== 1'b0)
      credit_count <= 3'(CREDITS) && 3'(ring_count) + 3'(head_valid) <= credit_count;
  endproperty

  assert property (credits_bound_queue);

endmodule
