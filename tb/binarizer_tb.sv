// ----------------------------------------------------------------------------
// binarizer_tb.sv
// Self-checking top-level testbench of the binarizer
// ----------------------------------------------------------------------------

`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module binarizer_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int COEF_LINES_MAX  = 65536;
  localparam int REC_LINES_MAX   = 16384;
  localparam int BEAT_LINES_MAX  = 131072;
  localparam int SLOT_CODES      = 512;
  localparam int WINDOW_CYCLES   = 1024;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int DRAIN_CYCLES    = 256;
  localparam int RUN_CYCLES_MAX  = 1000000;
  localparam int POWER_UP_EDGES  = 8;
  localparam int INFO_LINES      = 11;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================

  logic         clk              = 1'b0;
  logic         rst_n            = 1'b0;
  logic         scan_en          = 1'b0;
  logic [15:0]  scan_in          = '0;
  logic [15:0]  scan_out;
  logic         coef_valid       = 1'b0;
  logic         coef_ready;
  logic [8:0]   coef_addr        = '0;
  logic [255:0] coef_data        = '0;
  logic         coef_last        = 1'b0;
  logic         rec_valid        = 1'b0;
  logic         rec_ready;
  logic [63:0]  rec_data         = '0;
  logic         rec_last         = 1'b0;
  logic         bin_valid;
  logic         bin_ready        = 1'b1;
  logic [1:0]   bin_ctx_valid;
  logic [1:0]   bin_ctx_value;
  logic [1:0]   bin_ctx_term;
  logic [13:0]  bin_ctx_state;
  logic [9:0]   bin_ctx_pos;
  logic [4:0]   bin_bypass_count;
  logic [15:0]  bin_bypass;

  binarizer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .coef_last        (coef_last),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_ctx_valid    (bin_ctx_valid),
    .bin_ctx_value    (bin_ctx_value),
    .bin_ctx_term     (bin_ctx_term),
    .bin_ctx_state    (bin_ctx_state),
    .bin_ctx_pos      (bin_ctx_pos),
    .bin_bypass_count (bin_bypass_count),
    .bin_bypass       (bin_bypass)
  );

  // beats.hex bits 50:0
  logic [50:0] bin_beat;

  assign bin_beat = {bin_ctx_valid, bin_ctx_value, bin_ctx_term, bin_ctx_state,
                     bin_ctx_pos, bin_bypass_count, bin_bypass};

  // ==========================================================================
  // Options
  // ==========================================================================

  string       test_name        = "";
  int unsigned seed             = 1;
  bit          stall_mode       = 1'b0;
  bit          coder_stall_mode = 1'b0;
  bit          shuffle_mode     = 1'b0;
  real         period_ns        = 1.111;
  int          low_ps           = 556;
  int          high_ps          = 555;
  bit          period_known     = 1'b0;
  bit          failed           = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", message);
      $fatal(1, "testbench check failed");
    end
  endtask

  // xorshift, so that every simulator draws the same stalls for a seed
  int unsigned random_state = 32'h9e37_79b9;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // The unused top bits of every line are preset to ones, so that a line
  // which the file did not fill is told apart from a loaded one.
  logic [267:0] coef_lines [COEF_LINES_MAX];
  logic [67:0]  rec_lines  [REC_LINES_MAX];
  logic [51:0]  beat_lines [BEAT_LINES_MAX];
  logic [35:0]  info_lines [INFO_LINES];
  int           coef_order [COEF_LINES_MAX];

  typedef struct {
    string name;
    int    coef_first;
    int    coef_count;
    int    rec_first;
    int    rec_count;
    int    beat_first;
    int    beat_count;
    int    ctx_bins;
    int    least_beats;
    int    ctus;
    int    hold_cycles;
    int    first_beats;
    int    first_least;
    int    first_holds;
    int    later_holds;
  } case_t;

  case_t cases [2];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    $fclose(handle);
  endtask

  // ==========================================================================
  // Beat format
  // ==========================================================================

  function automatic int ctx_bins_of(input logic [50:0] beat);
    int ctx_count;
    ctx_count = 0;
    for (int k = 0; k < 2; k++) begin
      if (beat[49 + k] && !beat[45 + k]) ctx_count++;
    end
    return ctx_count;
  endfunction

  function automatic string describe(input logic [50:0] beat);
    return $sformatf("%013h (slot 0: valid %b value %b term %b state %02h pos %0d; slot 1: valid %b value %b term %b state %02h pos %0d; bypass_count %0d bypass %04h)",
                     beat,
                     beat[49], beat[47], beat[45], beat[37:31], beat[25:21],
                     beat[50], beat[48], beat[46], beat[44:38], beat[30:26],
                     beat[20:16], beat[15:0]);
  endfunction

  function automatic string beat_fault(input logic [50:0] beat);
    logic [1:0]  valid;
    logic [4:0]  count;
    logic [15:0] bypass;
    logic [4:0]  position [2];
    valid       = beat[50:49];
    count       = beat[20:16];
    bypass      = beat[15:0];
    position[0] = beat[25:21];
    position[1] = beat[30:26];
    if (count > 16) return "more than sixteen bypass bins";
    if (count < 16 && (bypass >> count) != 0) return "bypass bits set at or above the count";
    if (valid == 0 && count == 0) return "no bin";
    for (int k = 0; k < 2; k++) begin
      if (!valid[k] && (beat[47 + k] || beat[45 + k] || beat[31 + 7 * k +: 7] != 0 || position[k] != 0))
        return $sformatf("unused slot %0d is not zero", k);
      if (valid[k] && position[k] > count)
        return $sformatf("slot %0d position beyond the bypass count", k);
      if (beat[45 + k] && beat[31 + 7 * k +: 7] != 0)
        return $sformatf("terminate bin in slot %0d has a state", k);
    end
    if (valid == 2'b11 && position[0] > position[1]) return "slot 1 placed ahead of slot 0";
    return "";
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case(input int which, input string name);
    case_t       loaded;
    string       folder;
    int          lasts;
    int          coef_first;
    int          rec_first;
    int          beat_first;
    logic [31:0] info [INFO_LINES];
    string       fault;

    folder     = {`CASE_DIR, name, "/"};
    coef_first = which == 0 ? 0 : cases[0].coef_first + cases[0].coef_count;
    rec_first  = which == 0 ? 0 : cases[0].rec_first + cases[0].rec_count;
    beat_first = which == 0 ? 0 : cases[0].beat_first + cases[0].beat_count;

    // info.hex
    require_file({folder, "info.hex"});
    for (int i = 0; i < INFO_LINES; i++) info_lines[i] = '1;
    $readmemh({folder, "info.hex"}, info_lines);
    for (int i = 0; i < INFO_LINES; i++) begin
      if (info_lines[i][35:32] != 0) fail($sformatf("%sinfo.hex holds fewer than %0d lines", folder, INFO_LINES));
      info[i] = info_lines[i][31:0];
    end
    loaded.name        = name;
    loaded.coef_first  = coef_first;
    loaded.coef_count  = int'(info[0]);
    loaded.rec_first   = rec_first;
    loaded.rec_count   = int'(info[1]);
    loaded.beat_first  = beat_first;
    loaded.beat_count  = int'(info[2]);
    loaded.ctx_bins    = int'(info[3]);
    loaded.least_beats = int'(info[4]);
    loaded.ctus        = int'(info[5]);
    loaded.hold_cycles = int'(info[6]);
    loaded.first_beats = int'(info[7]);
    loaded.first_least = int'(info[8]);
    loaded.first_holds = int'(info[9]);
    loaded.later_holds = int'(info[10]);
    if (loaded.ctus < 1 || loaded.coef_count < 1 || loaded.rec_count < 1 || loaded.beat_count < 0)
      fail({folder, "info.hex gives no CTU, no group write or no record"});

    // A case of one phase gives its own counts as those of its first phase.
    if (loaded.first_beats < 1 || loaded.first_beats > loaded.beat_count ||
        loaded.first_least > loaded.least_beats || loaded.first_holds > loaded.hold_cycles)
      fail({folder, "info.hex gives a first phase that does not fit the case"});
    if (loaded.first_beats == loaded.beat_count &&
        (loaded.first_least != loaded.least_beats || loaded.first_holds != loaded.hold_cycles || loaded.later_holds != 0))
      fail({folder, "info.hex gives one phase whose counts differ from the case"});
    if (coef_first + loaded.coef_count >= COEF_LINES_MAX ||
        rec_first + loaded.rec_count >= REC_LINES_MAX ||
        beat_first + loaded.beat_count >= BEAT_LINES_MAX)
      fail({name, " is larger than the testbench holds"});

    // coef.hex
    require_file({folder, "coef.hex"});
    for (int i = coef_first; i <= coef_first + loaded.coef_count; i++) coef_lines[i] = '1;
    $readmemh({folder, "coef.hex"}, coef_lines, coef_first);
    lasts = 0;
    for (int i = coef_first; i < coef_first + loaded.coef_count; i++) begin
      if (coef_lines[i][267:266] != 0) fail($sformatf("%scoef.hex ends at line %0d of %0d", folder, i - coef_first, loaded.coef_count));
      if (coef_lines[i][265]) lasts++;
    end
    if (coef_lines[coef_first + loaded.coef_count][267:266] == 0) fail({folder, "coef.hex holds more lines than info.hex gives"});
    if (!coef_lines[coef_first + loaded.coef_count - 1][265]) fail({folder, "coef.hex does not end on coef_last"});
    if (lasts != loaded.ctus) fail($sformatf("%scoef.hex closes %0d CTUs, info.hex gives %0d", folder, lasts, loaded.ctus));

    // rec.hex
    require_file({folder, "rec.hex"});
    for (int i = rec_first; i <= rec_first + loaded.rec_count; i++) rec_lines[i] = '1;
    $readmemh({folder, "rec.hex"}, rec_lines, rec_first);
    lasts = 0;
    for (int i = rec_first; i < rec_first + loaded.rec_count; i++) begin
      if (rec_lines[i][67:65] != 0) fail($sformatf("%srec.hex ends at line %0d of %0d", folder, i - rec_first, loaded.rec_count));
      if (rec_lines[i][64]) lasts++;
    end
    if (rec_lines[rec_first + loaded.rec_count][67:65] == 0) fail({folder, "rec.hex holds more lines than info.hex gives"});
    if (!rec_lines[rec_first + loaded.rec_count - 1][64]) fail({folder, "rec.hex does not end on rec_last"});
    if (lasts != loaded.ctus) fail($sformatf("%srec.hex closes %0d CTUs, info.hex gives %0d", folder, lasts, loaded.ctus));

    // beats.hex
    require_file({folder, "beats.hex"});
    for (int i = beat_first; i <= beat_first + loaded.beat_count; i++) beat_lines[i] = '1;
    $readmemh({folder, "beats.hex"}, beat_lines, beat_first);
    lasts = 0;
    for (int i = beat_first; i < beat_first + loaded.beat_count; i++) begin
      if (beat_lines[i][51]) fail($sformatf("%sbeats.hex ends at line %0d of %0d", folder, i - beat_first, loaded.beat_count));
      fault = beat_fault(beat_lines[i][50:0]);
      if (fault != "") fail($sformatf("%sbeats.hex line %0d: %s", folder, i - beat_first + 1, fault));
      lasts += ctx_bins_of(beat_lines[i][50:0]);
    end
    if (!beat_lines[beat_first + loaded.beat_count][51]) fail({folder, "beats.hex holds more lines than info.hex gives"});
    if (lasts != loaded.ctx_bins) fail($sformatf("%sbeats.hex holds %0d context-coded bins, info.hex gives %0d", folder, lasts, loaded.ctx_bins));

    // write order
    for (int i = coef_first; i < coef_first + loaded.coef_count; i++) coef_order[i] = i;
    if (shuffle_mode) shuffle_groups(coef_first, loaded.coef_count);

    cases[which] = loaded;
  endtask

  // Any write order is legal, but the write with coef_last stays last. A CTU
  // that writes one slot twice keeps its order, because the later write holds.
  task automatic shuffle_groups(input int first, input int count);
    int                  start;
    int                  pick;
    int                  swap;
    bit                  twice;
    bit [SLOT_CODES-1:0] written;
    start = first;
    for (int i = first; i < first + count; i++) begin
      if (coef_lines[i][265]) begin
        written = '0;
        twice   = 1'b0;
        for (int j = start; j <= i; j++) begin
          if (written[coef_lines[j][264:256]]) twice = 1'b1;
          written[coef_lines[j][264:256]] = 1'b1;
        end
        if (!twice) begin
          for (int j = i - 1; j > start; j--) begin
            pick             = start + random_below(j - start + 1);
            swap             = coef_order[j];
            coef_order[j]    = coef_order[pick];
            coef_order[pick] = swap;
          end
        end
        start = i + 1;
      end
    end
  endtask

  // ==========================================================================
  // Stream state
  // ==========================================================================

  // Set by the main sequence between edges, advanced by the monitor on edges.
  bit coef_enable   = 1'b0;
  bit rec_enable    = 1'b0;
  bit force_access  = 1'b0;
  int coef_next     = 0;
  int coef_end      = 0;
  int coef_shown    = -1;
  int rec_next      = 0;
  int rec_end       = 0;
  int rec_shown     = -1;
  int beat_case     = 0;
  int beat_next     = 0;
  int beat_end      = 0;

  // ==========================================================================
  // Drivers (falling edge)
  // ==========================================================================

  int  coder_phase_left = 0;
  bit  coder_phase_high = 1'b1;
  bit  coder_hold       = 1'b0;

  function automatic bit offer();
    return force_access || !stall_mode || random_below(8) < 5;
  endfunction

  always @(negedge clk) begin
    // coefficient groups
    if (!(coef_enable && coef_valid && coef_shown == coef_next)) begin
      if (coef_enable && coef_next < coef_end && offer()) begin
        coef_valid = 1'b1;
        coef_shown = coef_next;
        {coef_last, coef_addr, coef_data} = coef_lines[coef_order[coef_next]][265:0];
      end else begin
        coef_valid = 1'b0;
        coef_shown = -1;
        {coef_last, coef_addr, coef_data} = 'x;
      end
    end

    // records
    if (!(rec_enable && rec_valid && rec_shown == rec_next)) begin
      if (rec_enable && rec_next < rec_end && offer()) begin
        rec_valid = 1'b1;
        rec_shown = rec_next;
        {rec_last, rec_data} = rec_lines[rec_next][64:0];
      end else begin
        rec_valid = 1'b0;
        rec_shown = -1;
        {rec_last, rec_data} = 'x;
      end
    end

    // coder
    if (coder_hold) begin
      bin_ready = 1'b0;
    end else if (beat_next >= beat_end || !(stall_mode || coder_stall_mode)) begin
      bin_ready = 1'b1;
    end else if (coder_stall_mode) begin
      // Long stalls fill every FIFO and hold the quantizer ports back.
      if (coder_phase_left == 0) begin
        coder_phase_high = !coder_phase_high;
        coder_phase_left = coder_phase_high ? 1 + random_below(200) : 50 + random_below(250);
      end
      coder_phase_left--;
      bin_ready = coder_phase_high;
    end else begin
      bin_ready = random_below(8) < 5;
    end
  end

  // ==========================================================================
  // Monitor (rising edge)
  // ==========================================================================

  int  edge_index       = 0;
  bit  in_reset         = 1'b1;
  bit  released_once    = 1'b0;
  int  reset_start      = 1;
  int  reset_release    = 0;
  bit  handshake_on     = 1'b0;
  int  idle_cycles      = 0;
  int  run_cycles       = 0;
  int  coef_taken_edge  = 0;
  int  rec_taken_edge   = 0;
  int  last_beat_cycle  = 0;
  int  phase_first [2]  = '{0, 0};
  int  phase_last  [2]  = '{0, 0};
  int  phase_beats [2]  = '{0, 0};
  real phase_first_ns [2];
  real phase_last_ns  [2];
  int  ctx_bins_seen    = 0;
  int  window_bins [WINDOW_CYCLES];
  int  window_index     = 0;
  int  window_sum       = 0;
  int  window_best      = 0;

  initial begin
    for (int i = 0; i < WINDOW_CYCLES; i++) window_bins[i] = 0;
  end

  function automatic string progress();
    return $sformatf("coefficient lines %0d of %0d, records %0d of %0d, beats %0d of %0d of %s",
                     coef_next - cases[beat_case].coef_first, coef_end - cases[beat_case].coef_first,
                     rec_next - cases[beat_case].rec_first, rec_end - cases[beat_case].rec_first,
                     beat_next - cases[beat_case].beat_first, cases[beat_case].beat_count,
                     cases[beat_case].name);
  endfunction

  task automatic take_beat();
    logic [50:0] expected;
    string       fault;
    int          number;
    int          phase;
    number = beat_next - cases[beat_case].beat_first;
    fault  = beat_fault(bin_beat);
    if (beat_next >= beat_end)
      fail($sformatf("extra beat after the %0d beats of %s: seen %s", number, cases[beat_case].name, describe(bin_beat)));
    expected = beat_lines[beat_next][50:0];
    if (bin_beat !== expected)
      fail($sformatf("beat %0d of %s: expected %s, seen %s", number, cases[beat_case].name,
                     describe(expected), describe(bin_beat)));
    if (fault != "")
      fail($sformatf("beat %0d of %s is malformed: %s", number, cases[beat_case].name, fault));
    beat_next++;

    // phase span, in cycles and in simulation time
    phase = number < cases[beat_case].first_beats ? 0 : 1;
    if (phase_first[phase] == 0) begin
      phase_first[phase]    = run_cycles + 1;
      phase_first_ns[phase] = $realtime / 1ns;
    end
    phase_last[phase]    = run_cycles + 1;
    phase_last_ns[phase] = $realtime / 1ns;
    phase_beats[phase]++;
  endtask

  always @(posedge clk) begin
    bit window_low;
    bit first_live;
    bit live;
    bit moved;
    int ctx_count;

    edge_index++;
    moved     = 1'b0;
    ctx_count = 0;

    // reset pin as sampled on this edge
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset    = 1'b1;
        reset_start = edge_index;
      end
    end else if (in_reset) begin
      in_reset      = 1'b0;
      released_once = 1'b1;
      reset_release = edge_index;
    end

    // The outputs fall after the third edge that samples rst_n low, where the
    // internal reset takes effect, so that no transfer is taken while the
    // logic behind a port is in reset. The ready outputs rise after the
    // fourth edge that samples it high.
    window_low = edge_index >= reset_start + 3 && (in_reset || edge_index <= reset_release + 3);
    first_live = !in_reset && released_once && edge_index == reset_release + 4;
    live       = released_once && (in_reset ? edge_index <= reset_start + 2 : edge_index >= reset_release + 4);

    if (window_low) begin
      if (coef_ready !== 1'b0 || rec_ready !== 1'b0 || bin_valid !== 1'b0)
        fail($sformatf("coef_ready %b, rec_ready %b, bin_valid %b during reset, edge %0d after rst_n was sampled %s",
                       coef_ready, rec_ready, bin_valid,
                       in_reset ? edge_index - reset_start + 1 : edge_index - reset_release + 1,
                       in_reset ? "low" : "high"));
    end

    if (first_live) begin
      if (coef_ready !== 1'b1 || rec_ready !== 1'b1)
        fail($sformatf("coef_ready %b, rec_ready %b at the fifth edge after rst_n was sampled high",
                       coef_ready, rec_ready));
      if (!(coef_valid && rec_valid))
        fail("no access offered in the first cycle after reset");
    end

    if (live) begin
      if (coef_valid && coef_ready === 1'b1) begin
        if (first_live) coef_taken_edge = edge_index;
        coef_next++;
        moved = 1'b1;
      end
      if (rec_valid && rec_ready === 1'b1) begin
        if (first_live) rec_taken_edge = edge_index;
        rec_next++;
        moved = 1'b1;
      end
      if (bin_valid === 1'b1 && bin_ready) begin
        take_beat();
        ctx_count       = ctx_bins_of(bin_beat);
        ctx_bins_seen  += ctx_count;
        last_beat_cycle = run_cycles + 1;
        moved           = 1'b1;
      end
    end

    // best window of context-coded bins at the coder
    if (released_once) begin
      run_cycles++;
      window_sum                = window_sum + ctx_count - window_bins[window_index];
      window_bins[window_index] = ctx_count;
      window_index              = (window_index + 1) % WINDOW_CYCLES;
      if (window_sum > window_best) window_best = window_sum;
    end

    // watchdog
    if (moved || in_reset || !live || beat_next >= beat_end && coef_next >= coef_end && rec_next >= rec_end)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles; %s", WATCHDOG_CYCLES, progress()));
    if (run_cycles >= RUN_CYCLES_MAX)
      fail($sformatf("run longer than %0d cycles; %s", RUN_CYCLES_MAX, progress()));

    handshake_on <= live && !in_reset;
  end

  // ==========================================================================
  // Coder port rules
  // ==========================================================================

  beat_held: assert property (@(posedge clk) disable iff (!handshake_on)
                              bin_valid && !bin_ready |=> bin_valid)
    else fail($sformatf("bin_valid fell before the coder took beat %0d", beat_next - cases[beat_case].beat_first));

  beat_stable: assert property (@(posedge clk) disable iff (!handshake_on)
                                bin_valid && !bin_ready |=> $stable(bin_beat))
    else fail($sformatf("beat %0d changed while the coder held it", beat_next - cases[beat_case].beat_first));

  controls_known: assert property (@(posedge clk) disable iff (!handshake_on)
                                   !$isunknown({coef_ready, rec_ready, bin_valid}))
    else fail("coef_ready, rec_ready or bin_valid unknown after reset");

  beat_known: assert property (@(posedge clk) disable iff (!handshake_on)
                               bin_valid |-> !$isunknown(bin_beat))
    else fail("beat unknown while bin_valid is high");

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : clock_source
    wait (period_known);
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // Every step of the main sequence runs a quarter period after a rising
  // edge, away from both edges.
  task automatic next_slot();
    @(posedge clk);
    #((high_ps / 2) * 1ps);
  endtask

  task automatic start_case(input int which);
    coef_next  = cases[which].coef_first;
    coef_end   = cases[which].coef_first + cases[which].coef_count;
    rec_next   = cases[which].rec_first;
    rec_end    = cases[which].rec_first + cases[which].rec_count;
    beat_case  = which;
    beat_next  = cases[which].beat_first;
    beat_end   = cases[which].beat_first + cases[which].beat_count;
    coef_enable = 1'b1;
    rec_enable  = 1'b1;
  endtask

  // rst_n falls between edges and stays low for low_edges rising edges. The
  // case after it starts in the first cycle after the internal reset ends.
  task automatic reset_then_start(input int low_edges, input int which);
    rst_n       = 1'b0;
    coef_enable = 1'b0;
    rec_enable  = 1'b0;
    repeat (low_edges) next_slot();
    rst_n = 1'b1;
    repeat (3) next_slot();
    start_case(which);
    force_access = 1'b1;
    repeat (2) next_slot();
    force_access = 1'b0;
    if (coef_taken_edge != reset_release + 4 || rec_taken_edge != reset_release + 4)
      fail("the first access after reset was not taken at the fifth edge after rst_n was sampled high");
  endtask

  function automatic bit case_done();
    return coef_next >= coef_end && rec_next >= rec_end && beat_next >= beat_end;
  endfunction

  task automatic finish_case();
    while (!case_done()) next_slot();
    repeat (DRAIN_CYCLES) next_slot();
    if (bin_valid === 1'b1) fail($sformatf("extra beat pending after %s", cases[beat_case].name));
  endtask

  // Plays case 0 from its start until the trigger, then resets in mid-traffic
  // and plays case 1 whole. Beats before the reset must be a prefix of case 0.
  task automatic reset_in_traffic(input string point, input int low_edges);
    int target;
    case (point)
      "coefficient": target = cases[0].coef_count / 3 + random_below(16);
      "record":      target = cases[0].rec_count / 2 + random_below(4);
      default:       target = cases[0].beat_count / 2 + random_below(16);
    endcase
    forever begin
      next_slot();
      if (point == "coefficient" && coef_next - cases[0].coef_first >= target) break;
      if (point == "record" && rec_next - cases[0].rec_first >= target) break;
      if (point == "beat" && beat_next - cases[0].beat_first >= target) break;
      if (case_done()) fail($sformatf("%s ended before the reset during %s traffic", cases[0].name, point));
    end
    $display("reset during %s traffic: %s", point, progress());
    reset_then_start(low_edges, 1);
    finish_case();
  endtask

  // Plays case 0 until one CTU's groups are all written while its records
  // are held half way, then resets and plays case 1 whole. Both streams
  // restart at the first word of one CTU, as the reset rule asks.
  task automatic reset_between_streams(input int low_edges);
    int ctu;
    int closed;
    int coef_stop;
    int rec_start;
    int rec_stop;

    // line after the CTU's coef_last; its first record and its rec_last
    ctu       = 1 + random_below(cases[0].ctus - 1);
    closed    = 0;
    coef_stop = cases[0].coef_first;
    while (closed <= ctu) begin
      if (coef_lines[coef_stop][265]) closed++;
      coef_stop++;
    end
    closed    = 0;
    rec_start = cases[0].rec_first;
    while (closed < ctu) begin
      if (rec_lines[rec_start][64]) closed++;
      rec_start++;
    end
    rec_stop = rec_start;
    while (!rec_lines[rec_stop][64]) rec_stop++;

    coef_end = coef_stop;
    rec_end  = rec_start + (rec_stop - rec_start + 1) / 2;
    while (coef_next < coef_end || rec_next < rec_end) next_slot();
    $display("reset with the groups of CTU %0d written and %0d of its %0d records: %s",
             ctu, rec_next - rec_start, rec_stop - rec_start + 1, progress());
    reset_then_start(low_edges, 1);
    finish_case();
  endtask

  // The workload's coder starts once the quantizer has written two CTUs, so
  // that the measured run begins with the block's buffers full.
  task automatic fill_then_code();
    int closed;
    int coef_stop;
    closed    = 0;
    coef_stop = cases[0].coef_first;
    while (closed < 2 && coef_stop < coef_end) begin
      if (coef_lines[coef_stop][265]) closed++;
      coef_stop++;
    end
    while (coef_next < coef_stop) next_slot();
    coder_hold = 1'b0;
  endtask

  // A beat every cycle from the first to the last, but for the context
  // file's holds between them. The second phase also gives the times of its
  // first and last beats, between which the final revision's power is taken.
  task automatic sustained_check(input string label, input int phase, input int least, input int holds);
    int span;
    int allowed;
    span    = phase_last[phase] - phase_first[phase] + 1;
    allowed = least + holds;
    if (phase == 1)
      $display("%s: first beat at cycle %0d (%0.3f ns), last at cycle %0d (%0.3f ns), %0d cycles; least beats %0d, holds of at most %0d cycles, %0d cycles allowed",
               label, phase_first[phase], phase_first_ns[phase], phase_last[phase], phase_last_ns[phase], span, least, holds, allowed);
    else
      $display("%s: first beat at cycle %0d, last at cycle %0d, %0d cycles; least beats %0d, holds of at most %0d cycles, %0d cycles allowed",
               label, phase_first[phase], phase_last[phase], span, least, holds, allowed);
    if (span > allowed)
      fail($sformatf("%s took %0d cycles from its first beat to its last, %0d more than the least beats and holds allow",
                     label, span, span - allowed));
    if (phase == 1) begin
      $display("FIGURE phase2_from_ns %0.3f", phase_first_ns[phase]);
      $display("FIGURE phase2_to_ns %0.3f", phase_last_ns[phase]);
    end
  endtask

  initial begin : main
    string modes;
    string first_name;
    bit    two_phases;
    int    later_least;

    // options
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    stall_mode       = $test$plusargs("stall");
    coder_stall_mode = $test$plusargs("coder_stall");
    shuffle_mode     = $test$plusargs("shuffle");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.01 || period_ns > 1000.0) fail($sformatf("period_ns %f out of range", period_ns));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
    high_ps      = int'(period_ns * 500.0);
    low_ps       = int'(period_ns * 1000.0) - high_ps;
    period_known = 1'b1;
    modes = "";
    if (stall_mode) modes = {modes, ", stalls"};
    if (coder_stall_mode) modes = {modes, ", coder stalls"};
    if (shuffle_mode) modes = {modes, ", shuffled group order"};
    $display("test %s, seed %0d, period %0.3f ns%s", test_name, seed, period_ns, modes);

    // cases
    if (test_name == "reset") begin
      load_case(0, "reset_a");
      load_case(1, "reset_b");
    end else begin
      load_case(0, test_name);
    end

    // power-up reset, then the run
    if (test_name == "reset") begin
      reset_then_start(POWER_UP_EDGES, 0);
      reset_in_traffic("coefficient", 4);
      reset_then_start(5, 0);
      reset_in_traffic("record", 6);
      reset_then_start(4, 0);
      reset_in_traffic("beat", 7);
      reset_then_start(6, 0);
      reset_between_streams(5);
    end else begin
      coder_hold = test_name == "workload";
      reset_then_start(POWER_UP_EDGES, 0);
      if (coder_hold) fill_then_code();
      finish_case();
    end

    // results
    if (test_name == "workload") begin
      two_phases = cases[0].first_beats < cases[0].beat_count;
      first_name = two_phases ? "workload phase 1" : "workload";
      later_least = cases[0].least_beats - cases[0].first_least;
      if (phase_beats[0] != cases[0].first_least)
        fail($sformatf("%s took %0d beats, the least for its bins is %0d", first_name, phase_beats[0], cases[0].first_least));
      if (phase_beats[1] != later_least)
        fail($sformatf("workload phase 2 took %0d beats, the least for its bins is %0d", phase_beats[1], later_least));
      $display("workload: %0d beats, least %0d, best %0d context-coded bins in %0d cycles",
               beat_next - cases[0].beat_first, cases[0].least_beats, window_best, WINDOW_CYCLES);
      $display("FIGURE ctx_mbins_per_s %0.1f", window_best * 1000.0 / (WINDOW_CYCLES * period_ns));
      sustained_check(first_name, 0, cases[0].first_least, cases[0].first_holds);
      if (two_phases) sustained_check("workload phase 2", 1, later_least, cases[0].later_holds);
    end
    $display("%s: %0d context-coded bins, last beat at cycle %0d", test_name, ctx_bins_seen, last_beat_cycle);
    $display("FIGURE cycles %0d", last_beat_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
