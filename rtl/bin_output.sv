// ----------------------------------------------------------------------------
// bin_output.sv
// Two-entry skid register to the arithmetic coder
// ----------------------------------------------------------------------------

module bin_output
  import binarizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,

  input  logic        coder_valid,
  output logic        coder_ready,
  input  coder_beat_t coder_beat,

  output logic        bin_valid,
  input  logic        bin_ready,
  output coder_beat_t bin_beat
);

  logic        out_valid;
  coder_beat_t out_beat;
  logic        skid_valid;
  coder_beat_t skid_beat;
  logic        out_free;
  logic        take;
  logic        skid_load;
  logic        skid_clk;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The ready to the context file comes from the skid flag alone, so that
  // bin_ready reaches no logic beyond these two registers.
  assign coder_ready = ~skid_valid;
  assign take        = coder_valid & ~skid_valid;
  assign out_free    = ~out_valid | bin_ready;
  assign skid_load   = take & ~out_free;

  // rst_early leads rst by one edge
  always_ff @(posedge clk) begin
    if (rst | rst_early)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= skid_valid | take;
  end

  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (out_free)
      skid_valid <= 1'b0;
    else if (take)
      skid_valid <= 1'b1;
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (out_free)
      out_beat <= skid_valid ? skid_beat : coder_beat;
  end

  assign bin_valid = out_valid;
  assign bin_beat  = out_beat;

  // ==========================================================================
  // Skid register
  // ==========================================================================

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= coder_beat;
  end

endmodule
