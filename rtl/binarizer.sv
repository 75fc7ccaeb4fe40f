// ----------------------------------------------------------------------------
// binarizer.sv
// HEVC syntax binarizer and context modeler, top level
// ----------------------------------------------------------------------------

module binarizer
  import binarizer_pkg::*;
#(
  parameter int REMAINDER_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // The chains are stitched after placement, which connects scan_in and
  // drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [8:0]   coef_addr,
  input  logic [255:0] coef_data,
  input  logic         coef_last,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,

  output logic         bin_valid,
  input  logic         bin_ready,
  output logic [1:0]   bin_ctx_valid,
  output logic [1:0]   bin_ctx_value,
  output logic [1:0]   bin_ctx_term,
  output logic [13:0]  bin_ctx_state,
  output logic [9:0]   bin_ctx_pos,
  output logic [4:0]   bin_bypass_count,
  output logic [15:0]  bin_bypass
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  logic rst_n_sync;
  logic rst_early;
  logic rst_tile_store;
  logic rst_scan_reader;
  logic rst_significance_unit;
  logic rst_level_unit;
  logic rst_record_store;
  logic rst_cu_sequencer;
  logic rst_bin_merge;
  logic rst_context_file;
  logic rst_bin_output;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  // One register a unit, so that each unit's reset net starts at its own
  // flop and is buffered where the unit is placed.
  always_ff @(posedge clk) begin
    rst_tile_store        <= ~rst_n_sync;
    rst_scan_reader       <= ~rst_n_sync;
    rst_significance_unit <= ~rst_n_sync;
    rst_level_unit        <= ~rst_n_sync;
    rst_record_store      <= ~rst_n_sync;
    rst_cu_sequencer      <= ~rst_n_sync;
    rst_bin_merge         <= ~rst_n_sync;
    rst_context_file      <= ~rst_n_sync;
    rst_bin_output        <= ~rst_n_sync;
  end

  // The port handshake registers clear on the synchronizer's output, one
  // edge ahead of the unit registers, so that no port takes a transfer at
  // the edge where the logic behind it is reset. Their release still waits
  // for the unit registers.
  assign rst_early = ~rst_n_sync;

  assign scan_out = '0;

  // ==========================================================================
  // Residual path
  // ==========================================================================

  logic              store_full;
  logic [383:0]      store_nonzero;
  logic              store_read;
  logic [8:0]        store_read_slot;
  logic [255:0]      store_read_data;
  logic              store_release;

  logic              request_valid;
  logic              request_ready;
  residual_request_t request;

  logic              group_valid;
  logic              group_ready;
  residual_request_t group_request;
  logic [15:0][15:0] group_level;
  logic [2:0]        group_x;
  logic [2:0]        group_y;
  logic              group_first;
  logic [3:0]        group_last_position;
  logic              group_nonzero;
  logic              group_right;
  logic              group_below;

  logic              item_valid;
  logic              item_ready;
  sig_item_t         item;

  logic              residual_chunk_valid;
  logic              residual_chunk_ready;
  chunk_t            residual_chunk;

  tile_store u_tile_store (
    .clk             (clk),
    .rst             (rst_tile_store),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_last       (coef_last),
    .store_full      (store_full),
    .store_nonzero   (store_nonzero),
    .store_read      (store_read),
    .store_read_slot (store_read_slot),
    .store_read_data (store_read_data),
    .store_release   (store_release)
  );

  scan_reader u_scan_reader (
    .clk                 (clk),
    .rst                 (rst_scan_reader),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request             (request),
    .store_full          (store_full),
    .store_nonzero       (store_nonzero),
    .store_read          (store_read),
    .store_read_slot     (store_read_slot),
    .store_read_data     (store_read_data),
    .store_release       (store_release),
    .group_valid         (group_valid),
    .group_ready         (group_ready),
    .group_request       (group_request),
    .group_level         (group_level),
    .group_x             (group_x),
    .group_y             (group_y),
    .group_first         (group_first),
    .group_last_position (group_last_position),
    .group_nonzero       (group_nonzero),
    .group_right         (group_right),
    .group_below         (group_below)
  );

  significance_unit u_significance_unit (
    .clk                 (clk),
    .rst                 (rst_significance_unit),
    .scan_en             (scan_en),
    .group_valid         (group_valid),
    .group_ready         (group_ready),
    .group_request       (group_request),
    .group_level         (group_level),
    .group_x             (group_x),
    .group_y             (group_y),
    .group_first         (group_first),
    .group_last_position (group_last_position),
    .group_nonzero       (group_nonzero),
    .group_right         (group_right),
    .group_below         (group_below),
    .item_valid          (item_valid),
    .item_ready          (item_ready),
    .item                (item)
  );

  level_unit #(
    .REMAINDER_LANES (REMAINDER_LANES)
  ) u_level_unit (
    .clk                  (clk),
    .rst                  (rst_level_unit),
    .scan_en              (scan_en),
    .item_valid           (item_valid),
    .item_ready           (item_ready),
    .item                 (item),
    .residual_chunk_valid (residual_chunk_valid),
    .residual_chunk_ready (residual_chunk_ready),
    .residual_chunk       (residual_chunk)
  );

  // ==========================================================================
  // Record path
  // ==========================================================================

  logic        record_valid;
  logic        record_ready;
  logic [63:0] record;
  logic        record_last;

  logic        cu_chunk_valid;
  logic        cu_chunk_ready;
  logic        cu_chunk_held;
  chunk_t      cu_chunk;

  record_store u_record_store (
    .clk          (clk),
    .rst          (rst_record_store),
    .rst_early    (rst_early),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record       (record),
    .record_last  (record_last)
  );

  cu_sequencer u_cu_sequencer (
    .clk            (clk),
    .rst            (rst_cu_sequencer),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record         (record),
    .record_last    (record_last),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request        (request),
    .cu_chunk_valid (cu_chunk_valid),
    .cu_chunk_ready (cu_chunk_ready),
    .cu_chunk_held  (cu_chunk_held),
    .cu_chunk       (cu_chunk)
  );

  // ==========================================================================
  // Merge, context states and coder port
  // ==========================================================================

  logic        beat_valid;
  logic        beat_ready;
  beat_t       beat;

  logic        coder_valid;
  logic        coder_ready;
  coder_beat_t coder_beat;

  coder_beat_t bin_beat;

  bin_merge u_bin_merge (
    .clk                  (clk),
    .rst                  (rst_bin_merge),
    .scan_en              (scan_en),
    .cu_chunk_valid       (cu_chunk_valid),
    .cu_chunk_ready       (cu_chunk_ready),
    .cu_chunk_held        (cu_chunk_held),
    .cu_chunk             (cu_chunk),
    .residual_chunk_valid (residual_chunk_valid),
    .residual_chunk_ready (residual_chunk_ready),
    .residual_chunk       (residual_chunk),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat                 (beat)
  );

  context_file u_context_file (
    .clk         (clk),
    .rst         (rst_context_file),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat        (beat),
    .coder_valid (coder_valid),
    .coder_ready (coder_ready),
    .coder_beat  (coder_beat)
  );

  bin_output u_bin_output (
    .clk         (clk),
    .rst         (rst_bin_output),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .coder_valid (coder_valid),
    .coder_ready (coder_ready),
    .coder_beat  (coder_beat),
    .bin_valid   (bin_valid),
    .bin_ready   (bin_ready),
    .bin_beat    (bin_beat)
  );

  assign bin_ctx_valid    = bin_beat.ctx_valid;
  assign bin_ctx_value    = bin_beat.ctx_value;
  assign bin_ctx_term     = bin_beat.ctx_term;
  assign bin_ctx_state    = bin_beat.ctx_state;
  assign bin_ctx_pos      = bin_beat.ctx_pos;
  assign bin_bypass_count = bin_beat.bypass_count;
  assign bin_bypass       = bin_beat.bypass;

endmodule
