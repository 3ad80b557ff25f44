// ============================================================================
// bpe_tile_tb.sv
// Self-checking testbench of the gradient tile
// ============================================================================

module bpe_tile_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import bpe_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // The latency is the specification's figure, not the package's, so that a
  // change of the package cannot move what the bench accepts.
  localparam int    SPEC_LATENCY  = 12;
  localparam int    BEATS_MAX     = 4096;
  localparam int    RESULTS_MAX   = 4096;
  localparam int    RESET_CYCLES  = 8;
  localparam int    SHIFT_CYCLES  = 100;
  localparam int    DRAIN_CYCLES  = 40;
  localparam int    IDLE_LIMIT    = 2000;
  localparam int    ERRORS_SHOWN  = 20;
  localparam int    ERRORS_MAX    = 100;
  localparam int    MASK_BITS     = 512;
  localparam int    WT_BITS       = 64 * LANES;
  localparam string CASES         = "tests/cases/tile/";

  // one west beat with its schedule of stalls and resets
  typedef struct packed {
    logic [7:0]   reset_len;
    logic [7:0]   reset_delay;
    logic [7:0]   stall_len;
    logic [7:0]   stall_offset;
    logic [7:0]   gap;
    logic [3:0]   spare;
    logic         last;
    logic         pass;
    logic [1:0]   mode;
    logic [15:0]  row;
    logic [31:0]  scale;
    logic [63:0]  grad;
    logic [63:0]  opnd;
    logic [255:0] wt;
  } beat_t;

  // one result beat, with the west beat that produces it
  typedef struct packed {
    logic [15:0] row;
    logic [4:0]  spare;
    logic        last;
    logic [1:0]  mode;
    logic [7:0]  pad;
    logic [31:0] beat;
    logic [63:0] data;
  } result_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic [5:0]         scan_in;
  logic [5:0]         scan_out;

  logic               grad_valid;
  logic               grad_ready;
  logic [63:0]        grad_data;
  logic               grad_last;
  logic               grad_pass;
  logic [1:0]         grad_mode;

  logic               opnd_valid;
  logic               opnd_ready;
  logic [63:0]        opnd_data;
  logic [31:0]        opnd_scale;

  logic               wt_valid;
  logic               wt_ready;
  logic [WT_BITS-1:0] wt_data;

  logic               res_valid;
  logic               res_ready;
  logic [63:0]        res_data;
  logic [3:0]         res_keep;
  logic               res_last;

  bpe_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .grad_valid (grad_valid),
    .grad_ready (grad_ready),
    .grad_data  (grad_data),
    .grad_last  (grad_last),
    .grad_pass  (grad_pass),
    .grad_mode  (grad_mode),
    .opnd_valid (opnd_valid),
    .opnd_ready (opnd_ready),
    .opnd_data  (opnd_data),
    .opnd_scale (opnd_scale),
    .wt_valid   (wt_valid),
    .wt_ready   (wt_ready),
    .wt_data    (wt_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_keep   (res_keep),
    .res_last   (res_last)
  );

  // ==========================================================================
  // Run settings and vectors
  // ==========================================================================

  string        test;
  string        case_name;
  bit           zero_gaps;
  bit           file_stalls;
  bit           random_stalls;
  bit           workload;
  bit           shift_before_reset;
  int           seed;
  real          period_ns;

  logic [479:0] beat_memory   [0:BEATS_MAX];
  logic [127:0] result_memory [0:RESULTS_MAX];
  int           beat_count;
  int           result_count;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int                   cycle;
  int                   next_beat;
  bit                   presenting;
  int                   idle_enabled;
  int                   reset_wait;
  int                   reset_pending_len;
  int                   reset_left;
  int                   resets_in_traffic;
  int                   shift_left;
  logic                 edge_in_shift;
  logic [MASK_BITS-1:0] stall_mask;
  logic [63:0]          junk_state;

  bit                   judging;
  longint               enabled_edges;
  longint               accept_edge [0:BEATS_MAX];
  int                   last_accepted;
  int                   result_pointer;
  bit                   presented;
  int                   crossed;
  int                   dropped;
  int                   errors;
  int                   last_progress;

  logic                 previous_rst_n;
  logic                 previous_res_ready;
  logic                 previous_enabled;
  logic                 previous_res_valid;
  logic [63:0]          previous_res_data;
  logic [3:0]           previous_res_keep;
  logic                 previous_res_last;

  int                   latency_min [0:3];
  int                   latency_max [0:3];
  int                   latency_seen [0:3];
  int                   first_accept_cycle;
  int                   last_cross_cycle;
  realtime              first_accept_time;
  realtime              last_cross_time;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic beat_t beat_at(int index);
    return beat_t'(beat_memory[index]);
  endfunction

  function automatic result_t result_at(int index);
    return result_t'(result_memory[index]);
  endfunction

  function automatic logic [63:0] next_junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 7);
    junk_state = junk_state ^ (junk_state << 17);
    return junk_state;
  endfunction

  function automatic logic [MASK_BITS-1:0] window(int offset, int length);
    logic [MASK_BITS-1:0] ones;
    ones = '0;
    for (int i = 0; i < length; i++) begin
      ones[i] = 1'b1;
    end
    return ones << offset;
  endfunction

  function automatic string mode_name(logic [1:0] mode);
    case (mode)
      2'd0:    return "matrix";
      2'd1:    return "softmax";
      2'd2:    return "layer norm";
      default: return "mode 3";
    endcase
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors >= ERRORS_MAX) begin
      finish_fail("too many errors");
    end
  endtask

  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s: %s (%0d errors, %0d of %0d results, %0d of %0d beats)",
             test, reason, errors, crossed + dropped, result_count, next_beat - 1, beat_count);
    $fatal(1, "tile bench failed");
  endtask

  // ==========================================================================
  // Setup
  // ==========================================================================

  task automatic configure();
    if (!$value$plusargs("test=%s", test)) begin
      test = "matrix";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    zero_gaps     = 1'b0;
    file_stalls   = 1'b1;
    random_stalls = 1'b0;
    workload      = 1'b0;
    shift_before_reset = 1'b0;
    case (test)
      "matrix", "softmax", "layer_norm", "mixed", "specials", "stalls", "latency", "reset": begin
        case_name = test;
      end
      "stall_random": begin
        case_name     = "mixed";
        random_stalls = 1'b1;
      end
      "shift": begin
        case_name          = "reset";
        shift_before_reset = 1'b1;
      end
      "workload": begin
        case_name   = "matrix";
        zero_gaps   = 1'b1;
        file_stalls = 1'b0;
        workload    = 1'b1;
      end
      default: begin
        case_name = "";
      end
    endcase
  endtask

  task automatic load_cases();
    for (int i = 0; i <= BEATS_MAX; i++) begin
      beat_memory[i] = '0;
    end
    for (int i = 0; i <= RESULTS_MAX; i++) begin
      result_memory[i] = '0;
    end
    $readmemh({CASES, case_name, "_beats.hex"}, beat_memory);
    $readmemh({CASES, case_name, "_results.hex"}, result_memory);

    // the first word of each file holds its record count
    beat_count   = int'(beat_memory[0][31:0]);
    result_count = int'(result_memory[0][31:0]);
  endtask

  // ==========================================================================
  // Stimulus of one cycle, driven a quarter period after the rising edge
  // ==========================================================================

  task automatic drive_cycle();
    beat_t beat;
    int    burst;

    cycle = cycle + 1;
    stall_mask = stall_mask >> 1;
    edge_in_shift = scan_en;

    // reset schedule
    if (reset_wait > 0) begin
      reset_wait = reset_wait - 1;
      if (reset_wait == 0) begin
        reset_left = reset_pending_len;
        if (shift_before_reset) begin
          shift_left = SHIFT_CYCLES;
        end
      end
    end

    // Scan shift ahead of the reset: every gated clock runs, and every input
    // is at random as the tester may drive it, with rst_n at 1.
    if (shift_left > 0) begin
      shift_left = shift_left - 1;
      scan_en    = 1'b1;
      rst_n      = 1'b1;
      scan_in    = 6'(next_junk());
      {grad_valid, opnd_valid, wt_valid, res_ready} = 4'(next_junk());
      grad_data  = next_junk();
      {grad_last, grad_pass, grad_mode} = 4'(next_junk());
      opnd_data  = next_junk();
      opnd_scale = 32'(next_junk());
      for (int lane = 0; lane < LANES; lane++) begin
        wt_data[64*lane +: 64] = next_junk();
      end
      return;
    end
    scan_en = 1'b0;
    scan_in = '0;
    if (reset_left > 0) begin
      rst_n      = 1'b0;
      reset_left = reset_left - 1;
    end else begin
      rst_n = 1'b1;
    end

    // next west beat, held until it crosses
    if (!presenting && judging && next_beat <= beat_count && reset_wait == 0) begin
      beat = beat_at(next_beat);
      if (zero_gaps || idle_enabled >= int'(beat.gap)) begin
        presenting = 1'b1;
      end
    end

    if (presenting) begin
      beat       = beat_at(next_beat);
      grad_valid = 1'b1;
      wt_valid   = 1'b1;
      opnd_valid = (beat.mode != MODE_MATRIX);
      grad_data  = beat.grad;
      grad_last  = beat.last;
      grad_pass  = beat.pass;
      grad_mode  = beat.mode;
      opnd_data  = beat.opnd;
      opnd_scale = beat.scale;
      wt_data    = beat.wt[WT_BITS-1:0];
    end else begin
      grad_valid = 1'b0;
      wt_valid   = 1'b0;
      opnd_valid = 1'b0;
      grad_data  = next_junk();
      {grad_last, grad_pass, grad_mode} = 4'(next_junk());
      opnd_data  = next_junk();
      opnd_scale = 32'(next_junk());
      for (int lane = 0; lane < LANES; lane++) begin
        wt_data[64*lane +: 64] = next_junk();
      end
    end

    // back-pressure on the east link
    if (random_stalls && stall_mask[0] == 1'b0 && next_junk() % 8 == 0) begin
      case (next_junk() % 8)
        0, 1, 2: burst = 1;
        3:       burst = 2;
        4:       burst = 3;
        5:       burst = 6;
        6:       burst = 15;
        default: burst = 33;
      endcase
      stall_mask = stall_mask | window(0, burst);
    end
    res_ready = !stall_mask[0];
  endtask

  // ==========================================================================
  // Checks of one cycle, sampled three quarters of a period after the edge
  // ==========================================================================

  task automatic accept_beat();
    beat_t beat;

    beat = beat_at(next_beat);
    accept_edge[next_beat] = enabled_edges + 1;
    last_accepted          = next_beat;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
      first_accept_time  = $realtime;
    end

    if (file_stalls && beat.stall_len != 0) begin
      stall_mask = stall_mask | window(int'(beat.stall_offset), int'(beat.stall_len));
    end
    if (!workload && beat.reset_len != 0) begin
      reset_wait        = int'(beat.reset_delay);
      reset_pending_len = int'(beat.reset_len);
      resets_in_traffic = resets_in_traffic + 1;
    end

    presenting    = 1'b0;
    next_beat     = next_beat + 1;
    idle_enabled  = 0;
    last_progress = cycle;
  endtask

  task automatic check_result();
    result_t     expected;
    logic [63:0] data;
    logic [3:0]  keep;
    int          latency;

    expected = result_at(result_pointer);

    // expected beat, with matrix lanes beyond LANES reading zero
    data = expected.data;
    keep = 4'b1111;
    if (expected.mode == MODE_MATRIX) begin
      keep = 4'((1 << LANES) - 1);
      for (int lane = LANES; lane < 4; lane++) begin
        data[16*lane +: 16] = 16'h0000;
      end
    end

    // latency, at the first cycle that presents the result
    if (!presented) begin
      presented = 1'b1;
      latency   = int'(enabled_edges - accept_edge[expected.beat]);
      if (latency < latency_min[expected.mode]) begin
        latency_min[expected.mode] = latency;
      end
      if (latency > latency_max[expected.mode]) begin
        latency_max[expected.mode] = latency;
      end
      latency_seen[expected.mode] = latency_seen[expected.mode] + 1;
      if (latency != SPEC_LATENCY) begin
        report_error($sformatf("latency %0d, not %0d, for result %0d (%s row %0d, beat %0d)",
                               latency, SPEC_LATENCY, result_pointer, mode_name(expected.mode),
                               expected.row, expected.beat));
      end
    end

    // contents, at the edge that transfers it
    if (grad_ready === 1'b1) begin
      if (res_data !== data || res_keep !== keep || res_last !== expected.last) begin
        report_error($sformatf("result %0d (%s row %0d, beat %0d): expected data %016h keep %b last %b, got data %016h keep %b last %b",
                               result_pointer, mode_name(expected.mode), expected.row, expected.beat,
                               data, keep, expected.last, res_data, res_keep, res_last));
      end
      crossed          = crossed + 1;
      result_pointer   = result_pointer + 1;
      presented        = 1'b0;
      last_progress    = cycle;
      last_cross_cycle = cycle;
      last_cross_time  = $realtime;
    end
  endtask

  task automatic sample_cycle();
    logic expected_enable;

    // Nothing crosses at an edge in shift, and a reset after the shift loses
    // every result not yet transferred
    if (judging && (edge_in_shift || scan_en)) begin
      if (rst_n == 1'b0) begin
        while (result_pointer <= result_count && int'(result_at(result_pointer).beat) <= last_accepted) begin
          dropped        = dropped + 1;
          result_pointer = result_pointer + 1;
        end
        presented = 1'b0;
      end
      last_progress = cycle;
    end else if (judging) begin

      // link handshake and ready latency of one cycle
      if ($isunknown({grad_ready, opnd_ready, wt_ready, res_valid})) begin
        report_error($sformatf("unknown handshake output: grad_ready %b opnd_ready %b wt_ready %b res_valid %b",
                               grad_ready, opnd_ready, wt_ready, res_valid));
      end
      expected_enable = rst_n & previous_rst_n & previous_res_ready;
      if (grad_ready !== expected_enable || opnd_ready !== expected_enable || wt_ready !== expected_enable) begin
        report_error($sformatf("ready %b/%b/%b (grad/opnd/wt), expected %b from res_ready one cycle earlier",
                               grad_ready, opnd_ready, wt_ready, expected_enable));
      end

      // east register after a reset edge, and while held
      if (previous_rst_n !== 1'b1 && res_valid !== 1'b0) begin
        report_error("res_valid is not 0 after an edge in reset");
      end
      if (previous_rst_n === 1'b1 && previous_enabled !== 1'b1) begin
        if (res_valid !== previous_res_valid) begin
          report_error("res_valid changed at an edge with the tile held");
        end else if (previous_res_valid === 1'b1
                     && {res_data, res_keep, res_last} !== {previous_res_data, previous_res_keep, previous_res_last}) begin
          report_error("result changed at an edge with the tile held");
        end
      end

      // west beat
      if (presenting && grad_ready === 1'b1) begin
        accept_beat();
      end else if (grad_ready === 1'b1) begin
        idle_enabled = idle_enabled + 1;
      end

      // east beat; a reset loses every result not yet transferred
      if (rst_n == 1'b0) begin
        while (result_pointer <= result_count && int'(result_at(result_pointer).beat) <= last_accepted) begin
          dropped        = dropped + 1;
          result_pointer = result_pointer + 1;
        end
        presented     = 1'b0;
        last_progress = cycle;
      end else if (res_valid === 1'b1) begin
        if (result_pointer > result_count || int'(result_at(result_pointer).beat) > last_accepted) begin
          report_error($sformatf("result beat that no accepted west beat produces: data %016h keep %b last %b",
                                 res_data, res_keep, res_last));
        end else begin
          check_result();
        end
      end

      if (grad_ready === 1'b1) begin
        enabled_edges = enabled_edges + 1;
      end
    end

    // judging starts after the first edge in reset
    if (rst_n == 1'b0) begin
      judging = 1'b1;
    end
    previous_rst_n     = rst_n;
    previous_res_ready = res_ready;
    previous_enabled   = grad_ready;
    previous_res_valid = res_valid;
    previous_res_data  = res_data;
    previous_res_keep  = res_keep;
    previous_res_last  = res_last;
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic finish_run();
    int    latency;
    bit    measured;
    real   macs_per_cycle;

    // one latency in every mode
    measured = 1'b0;
    latency  = 0;
    for (int mode = 0; mode < 3; mode++) begin
      if (latency_seen[mode] > 0) begin
        $display("tile latency %s: %0d to %0d edges over %0d results",
                 mode_name(2'(mode)), latency_min[mode], latency_max[mode], latency_seen[mode]);
        if (!measured) begin
          latency = latency_min[mode];
        end
        if (latency_min[mode] != latency || latency_max[mode] != latency) begin
          report_error("latency differs between results or modes");
          latency = (latency_max[mode] > latency) ? latency_max[mode] : latency;
        end
        measured = 1'b1;
      end else if (test == "latency") begin
        report_error($sformatf("no %s result measured", mode_name(2'(mode))));
      end
    end
    if (measured) begin
      $display("FIGURE tile_latency %0d", latency);
    end else begin
      report_error("no result measured");
    end

    // sustained throughput of the workload
    if (workload && last_cross_cycle > first_accept_cycle) begin
      macs_per_cycle = real'(beat_count * 4 * LANES) / real'(last_cross_cycle - first_accept_cycle + 1);
      $display("FIGURE tile_macs_per_cycle %0.2f", macs_per_cycle);
      $display("FIGURE workload_start_ns %0d", longint'(first_accept_time));
      $display("FIGURE workload_end_ns %0d", longint'(last_cross_time));
    end

    $display("tile %s: %0d beats, %0d results checked, %0d lost to %0d resets, %0d cycles",
             test, beat_count, crossed, dropped, resets_in_traffic, cycle);
    if (crossed + dropped != result_count) begin
      report_error($sformatf("%0d of %0d results accounted for", crossed + dropped, result_count));
    end
    if (dropped != 0 && resets_in_traffic == 0) begin
      report_error("results lost without a reset");
    end
    if (errors != 0) begin
      finish_fail("mismatches");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    configure();
    if (case_name == "") begin
      $display("BENCH FAIL unknown test '%s'", test);
      $fatal(1, "unknown test");
    end
    load_cases();
    if (beat_count < 1 || beat_count > BEATS_MAX || result_count < 1 || result_count > RESULTS_MAX) begin
      $display("BENCH FAIL %s: vectors of %s unreadable (%0d beats, %0d results)", test, case_name, beat_count, result_count);
      $fatal(1, "no vectors");
    end
    $display("tile %s: %0d beats and %0d results from %s, LANES %0d, period %0.3f ns",
             test, beat_count, result_count, case_name, LANES, period_ns);

    // initial state
    junk_state         = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    cycle              = 0;
    next_beat          = 1;
    presenting         = 1'b0;
    idle_enabled       = 0;
    reset_wait         = 0;
    reset_pending_len  = 0;
    reset_left         = RESET_CYCLES;
    resets_in_traffic  = 0;
    shift_left         = 0;
    edge_in_shift      = 1'b0;
    stall_mask         = '0;
    judging            = 1'b0;
    enabled_edges      = 0;
    last_accepted      = 0;
    result_pointer     = 1;
    presented          = 1'b0;
    crossed            = 0;
    dropped            = 0;
    errors             = 0;
    last_progress      = 0;
    first_accept_cycle = -1;
    last_cross_cycle   = -1;
    first_accept_time  = 0;
    last_cross_time    = 0;
    previous_rst_n     = 1'b0;
    previous_res_ready = 1'b0;
    previous_enabled   = 1'b0;
    previous_res_valid = 1'b0;
    previous_res_data  = '0;
    previous_res_keep  = '0;
    previous_res_last  = 1'b0;
    for (int mode = 0; mode < 4; mode++) begin
      latency_min[mode]  = 1 << 30;
      latency_max[mode]  = -1;
      latency_seen[mode] = 0;
    end

    clk     = 1'b0;
    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_cycle();
    cycle = 0;

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // one cycle per rising edge until every beat and result is accounted for
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      drive_cycle();
      #(period_ns / 2.0);
      sample_cycle();

      if (next_beat > beat_count && result_pointer > result_count
          && reset_wait == 0 && reset_left == 0) begin
        repeat (DRAIN_CYCLES) begin
          @(posedge clk);
          #(period_ns / 4.0);
          drive_cycle();
          #(period_ns / 2.0);
          sample_cycle();
        end
        finish_run();
      end

      if (cycle - last_progress > IDLE_LIMIT) begin
        finish_fail($sformatf("watchdog: no beat or result for %0d cycles", IDLE_LIMIT));
      end
    end
  end

endmodule
