// ============================================================================
// bpe_top_tb.sv
// Self-checking testbench of bpe_top
// ============================================================================

`timescale 1ns / 1ps

module bpe_top_tb;

  // ==========================================================================
  // Program format
  // ==========================================================================

  // program word: opcode[607:600] flags[599:592] a[591:560] b[559:528] c[527:512] data[511:0]
  localparam int PROGRAM_DEPTH  = 16384;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int PROGRAM_WIDTH  = 608;
  localparam int EXPECTED_WIDTH = 580;

  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_BEAT        = 8'h01;
  localparam logic [7:0] OP_REPEAT      = 8'h02;
  localparam logic [7:0] OP_WRITE       = 8'h03;
  localparam logic [7:0] OP_READ        = 8'h04;
  localparam logic [7:0] OP_REG_SYNC    = 8'h05;
  localparam logic [7:0] OP_RELEASE     = 8'h06;
  localparam logic [7:0] OP_IDLE        = 8'h07;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h08;
  localparam logic [7:0] OP_WAIT_ACCEPT = 8'h09;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h0A;
  localparam logic [7:0] OP_SINK        = 8'h0B;
  localparam logic [7:0] OP_SOURCE      = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET  = 8'h0D;
  localparam logic [7:0] OP_REG_RESET   = 8'h0E;
  localparam logic [7:0] OP_WAIT_RESET  = 8'h0F;
  localparam logic [7:0] OP_MEASURE     = 8'h10;
  localparam logic [7:0] OP_WAIT_BLOCK  = 8'h11;
  localparam logic [7:0] OP_SEGMENT     = 8'h12;

  // flow patterns
  localparam int PATTERN_ALWAYS   = 0;
  localparam int PATTERN_RANDOM   = 1;
  localparam int PATTERN_PERIODIC = 2;
  localparam int PATTERN_BURSTS   = 3;
  localparam int PATTERN_NEVER    = 4;
  localparam int SOURCE           = 0;
  localparam int SINK             = 1;

  // limits
  localparam int          ERROR_LIMIT     = 20;
  localparam longint      WATCHDOG_CYCLES = 10000;
  localparam longint      CYCLE_LIMIT     = 100000;
  localparam logic [31:0] ID_BASE         = 32'h4250_4500;
  localparam real         REG_PERIOD_NS   = 10.0;
  localparam real         SCAN_PERIOD_NS  = 10.0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         reg_clk;
  logic         scan_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [511:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tdest;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         reg_req;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  bpe_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 1.176;

  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the register and scan clocks start off the core clock's edges and drift against it
  initial begin
    reg_clk = 1'b0;
    #(3.3);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #(1.7);
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Program memories and run state
  // ==========================================================================

  logic [PROGRAM_WIDTH-1:0]  program_memory  [PROGRAM_DEPTH];
  logic [EXPECTED_WIDTH-1:0] expected_memory [EXPECTED_DEPTH];

  string  test_name         = "workload";
  int     seed              = 1;
  int     pc                = 0;
  int     lanes             = 0;
  int     error_count       = 0;
  longint cycle             = 0;
  longint progress_cycle    = 0;
  bit     checks_on         = 1'b0;
  bit     finished          = 1'b0;
  int     accepted_count    = 0;
  int     checked_outputs   = 0;
  int     checked_reads     = 0;
  int     core_resets       = 0;
  int     reg_resets        = 0;

  // ==========================================================================
  // Error reporting and the end of a run
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d input beats accepted, %0d output beats and %0d register reads checked",
             test_name, accepted_count, checked_outputs, checked_reads);
    $display("%s: %0d core resets, %0d register resets, %0d cycles", test_name, core_resets,
             reg_resets, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors, program word %0d, cycle %0d", test_name, error_count,
               pc, cycle);
      $fatal(1, "bpe_top_tb: %0d errors", error_count);
    end
  endtask

  task automatic report_error(input string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d, program word %0d: %s", $realtime, cycle, pc, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // ==========================================================================
  // Flow patterns of the input valid and the output ready
  // ==========================================================================

  int pattern_kind  [2] = '{PATTERN_ALWAYS, PATTERN_ALWAYS};
  int pattern_a     [2] = '{0, 0};
  int pattern_b     [2] = '{0, 0};
  int pattern_count [2] = '{0, 0};
  bit pattern_level [2] = '{1'b1, 1'b1};

  function automatic bit pattern_step(input int which);
    int length;
    case (pattern_kind[which])
      PATTERN_ALWAYS:
        return 1'b1;
      PATTERN_RANDOM:
        return $urandom_range(99) < pattern_a[which];
      PATTERN_PERIODIC, PATTERN_BURSTS: begin
        if (pattern_count[which] <= 0) begin
          pattern_level[which] = !pattern_level[which];
          length = pattern_level[which] ? pattern_b[which] : pattern_a[which];
          if (pattern_kind[which] == PATTERN_BURSTS)
            length = $urandom_range(length, 1);
          pattern_count[which] = (length < 1) ? 1 : length;
        end
        pattern_count[which]--;
        return pattern_level[which];
      end
      PATTERN_NEVER:
        return 1'b0;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic set_pattern(input int which, input int kind, input int a, input int b);
    pattern_kind[which]  = kind;
    pattern_a[which]     = a;
    pattern_b[which]     = b;
    pattern_count[which] = 0;
    pattern_level[which] = 1'b1;
  endtask

  // ==========================================================================
  // Input stream source
  // ==========================================================================

  int      stream_queue [$];
  int      push_count             = 0;
  int      presented_sequence     = 0;
  int      last_accepted_sequence = 0;
  bit      beat_presented         = 1'b0;
  bit      stream_flush           = 1'b0;
  int      blocked_cycles         = 0;
  bit      measure_armed          = 1'b0;
  longint  measure_start_cycle    = 0;
  longint  measure_beats          = 0;
  realtime measure_start_time     = 0.0;

  // each program word of a beat enters the queue with the next sequence number
  task automatic push_beat(input int index);
    stream_queue.push_back(index);
    push_count++;
  endtask

  // drive on the falling edge, hold each beat until it is accepted
  always @(negedge clk) begin
    if (stream_flush) begin
      stream_queue.delete();
      presented_sequence = push_count;
      beat_presented     = 1'b0;
      s_axis_tvalid      = 1'b0;
      stream_flush       = 1'b0;
    end else if (!beat_presented) begin
      if (stream_queue.size() > 0 && pattern_step(SOURCE)) begin
        logic [PROGRAM_WIDTH-1:0] word;
        word               = program_memory[stream_queue.pop_front()];
        s_axis_tdata       = word[511:0];
        s_axis_tdest       = word[593:592];
        s_axis_tlast       = word[594];
        s_axis_tvalid      = 1'b1;
        beat_presented     = 1'b1;
        presented_sequence = presented_sequence + 1;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = {16{$urandom()}};
        s_axis_tdest  = 2'($urandom());
        s_axis_tlast  = 1'($urandom());
      end
    end
    m_axis_tready = pattern_step(SINK);
  end

  // ==========================================================================
  // Acceptance, output checks and port rules on the rising edge
  // ==========================================================================

  int           expected_index       = 0;
  int           segment_end          = 0;
  longint       last_output_cycle    = 0;
  realtime      last_output_time     = 0.0;
  bit           output_held          = 1'b0;
  logic [511:0] held_tdata           = '0;
  logic [63:0]  held_tkeep           = '0;
  logic         held_tlast           = 1'b0;
  int           cycles_since_release = 0;

  task automatic check_output_beat();
    logic [EXPECTED_WIDTH-1:0] entry;
    string                     message;
    if (expected_index >= segment_end) begin
      report_error($sformatf("output beat %0d not expected (segment ends at %0d): tdata %h tkeep %h tlast %b",
                             expected_index, segment_end, m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      return;
    end
    entry = expected_memory[expected_index];
    if (m_axis_tdata !== entry[511:0] || m_axis_tkeep !== entry[575:512] ||
        m_axis_tlast !== entry[576]) begin
      message = $sformatf("output beat %0d differs: tkeep %h (expected %h) tlast %b (expected %b)",
                          expected_index, m_axis_tkeep, entry[575:512], m_axis_tlast, entry[576]);
      for (int tile = 0; tile < 8; tile++)
        if (m_axis_tdata[64*tile +: 64] !== entry[64*tile +: 64])
          message = {message, $sformatf("; tile %0d got %h expected %h", tile,
                                        m_axis_tdata[64*tile +: 64], entry[64*tile +: 64])};
      report_error(message);
    end
    expected_index++;
    checked_outputs++;
    last_output_cycle = cycle;
    last_output_time  = $realtime;
    progress_cycle    = cycle;
  endtask

  always @(posedge clk) begin
    cycle++;

    // a port must not take a transfer while the core is in reset
    if (checks_on && !rst_n) begin
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready is not low while rst_n is low");
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid is not low while rst_n is low");
    end

    // the logic leaves reset at the second edge after rst_n rises, the ports rise at the third
    if (checks_on && rst_n && cycles_since_release < 3) begin
      if (s_axis_tready !== 1'b0)
        report_error($sformatf("s_axis_tready high at edge %0d after the end of reset",
                               cycles_since_release + 1));
      if (m_axis_tvalid !== 1'b0)
        report_error($sformatf("m_axis_tvalid high at edge %0d after the end of reset",
                               cycles_since_release + 1));
    end
    cycles_since_release = rst_n ? cycles_since_release + 1 : 0;

    if (checks_on && rst_n) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        report_error($sformatf("unknown stream handshake: s_axis_tready %b m_axis_tvalid %b",
                               s_axis_tready, m_axis_tvalid));

      // input beats
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        last_accepted_sequence = presented_sequence;
        accepted_count++;
        beat_presented         = 1'b0;
        progress_cycle         = cycle;
        if (measure_armed && s_axis_tdest == 2'd0) begin
          if (measure_beats == 0) begin
            measure_start_cycle = cycle;
            measure_start_time  = $realtime;
          end
          measure_beats++;
        end
      end
      blocked_cycles = (s_axis_tvalid && s_axis_tready === 1'b0) ? blocked_cycles + 1 : 0;

      // a beat offered on the output stays until it is taken
      if (output_held) begin
        if (m_axis_tvalid !== 1'b1)
          report_error("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== held_tdata || m_axis_tkeep !== held_tkeep ||
                 m_axis_tlast !== held_tlast)
          report_error("output beat changed before it was taken");
      end
      output_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_tdata  = m_axis_tdata;
      held_tkeep  = m_axis_tkeep;
      held_tlast  = m_axis_tlast;

      // output beats against the model, in order
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        check_output_beat();
    end else begin
      output_held    = 1'b0;
      blocked_cycles = 0;
    end
  end

  // ==========================================================================
  // Register port, four-phase on reg_clk
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [5:0]  address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] alternative;
    logic [31:0] mask;
    bit          hold;
    bit          choose;
    bit          follow;
    int          word;
  } access_t;

  access_t register_queue [$];
  bit      register_active       = 1'b0;
  bit      register_acknowledged = 1'b0;
  bit      register_release      = 1'b0;
  bit      register_abort        = 1'b0;
  bit      register_dropped      = 1'b0;
  int      acknowledge_count     = 0;
  logic    previous_ack          = 1'b0;
  logic    previous_req          = 1'b0;
  int      reg_cycles_in_reset   = 0;
  bit      read_data_cleared     = 1'b0;
  bit      outcome               = 1'b0;

  // Where the order of two requests is free, a read names both outcomes.
  // The first such read picks one and the reads that follow it must agree.
  task automatic check_read(input access_t access);
    logic [31:0] expected;
    checked_reads++;
    expected = access.expected;
    if (access.choose) begin
      outcome = (reg_rdata & access.mask) === (access.alternative & access.mask);
      if (outcome)
        expected = access.alternative;
    end else if (access.follow && outcome) begin
      expected = access.alternative;
    end
    if ((reg_rdata & access.mask) !== (expected & access.mask))
      report_error($sformatf("read of register %02h (program word %0d): got %h expected %h mask %h",
                             access.address, access.word, reg_rdata, expected, access.mask));
    if (access.address == 6'h00 && reg_rdata !== access.expected)
      $display("The vectors were written for LANES %0d: run model/gen_top_cases.py again.",
               access.expected - ID_BASE);
  endtask

  initial begin : register_port
    access_t access;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 6'd0;
    reg_wdata = 32'd0;
    forever begin
      @(negedge reg_clk);
      if (register_queue.size() == 0 || register_abort || !reg_rst_n)
        continue;

      // request, held stable until the acknowledge
      access                = register_queue.pop_front();
      register_active       = 1'b1;
      register_acknowledged = 1'b0;
      register_dropped      = 1'b0;
      reg_write             = access.write;
      reg_addr              = access.address;
      reg_wdata             = access.write ? access.data : $urandom();
      reg_req               = 1'b1;
      do @(negedge reg_clk); while (reg_ack !== 1'b1 && !register_abort);

      // read data while the acknowledge is high, and still at the release
      if (!register_abort) begin
        register_acknowledged = 1'b1;
        progress_cycle        = cycle;
        if (!access.write) begin
          check_read(access);
          if (access.address == 6'h00 && reg_rdata[31:8] == ID_BASE[31:8])
            lanes = int'(reg_rdata[7:0]);
        end
        while (access.hold && !register_release && !register_abort)
          @(negedge reg_clk);

        // a request kept through a register reset is acknowledged again before it falls
        while (reg_ack !== 1'b1 && !register_abort)
          @(negedge reg_clk);
        if (!access.write && !register_abort)
          check_read(access);
      end

      // drop the request, then the acknowledge falls
      reg_req          = 1'b0;
      register_dropped = 1'b1;
      while (reg_ack !== 1'b0 && !register_abort)
        @(negedge reg_clk);
      register_active  = 1'b0;
      register_release = 1'b0;
      progress_cycle   = cycle;
    end
  end

  // one acknowledge per request, none without a request, none in reset
  always @(posedge reg_clk) begin
    if (checks_on && reg_rst_n && $isunknown(reg_ack))
      report_error("reg_ack unknown");
    if (!reg_rst_n) begin
      reg_cycles_in_reset++;
      acknowledge_count = 0;
      if (checks_on && reg_cycles_in_reset > 1 && reg_ack !== 1'b0)
        report_error("reg_ack high while reg_rst_n is low");
      if (reg_cycles_in_reset > 1)
        read_data_cleared = 1'b1;
    end else begin
      reg_cycles_in_reset = 0;
    end

    // reg_rdata stays 0 from a register reset until the next access completes
    if (reg_ack === 1'b1)
      read_data_cleared = 1'b0;
    if (checks_on && read_data_cleared && reg_rdata !== 32'd0)
      report_error($sformatf("reg_rdata %h after a register reset, before an access", reg_rdata));

    // the request is sampled one edge back, because the bench drops it on seeing the acknowledge
    if (checks_on && reg_rst_n && reg_ack === 1'b1 && previous_ack !== 1'b1) begin
      acknowledge_count++;
      if (!previous_req)
        report_error("reg_ack rose without a request");
      else if (acknowledge_count > 1)
        report_error("second acknowledge for one request");
    end
    if (!reg_req && reg_ack !== 1'b1)
      acknowledge_count = 0;
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

  task automatic register_access(input logic [PROGRAM_WIDTH-1:0] word, input bit write);
    access_t access;
    bit      no_wait;
    access.write       = write;
    access.address     = word[565:560];
    access.data        = word[559:528];
    access.expected    = word[559:528];
    access.alternative = word[63:32];
    access.mask        = word[31:0];
    access.hold        = word[593];
    access.choose      = word[594];
    access.follow      = word[595];
    access.word        = pc;
    no_wait            = word[592];
    register_queue.push_back(access);
    if (access.hold)
      while (!register_active || !register_acknowledged) @(negedge clk);
    else if (!no_wait)
      while (register_queue.size() != 0 || register_active) @(negedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit core_reset_request  = 1'b0;
  bit core_reset_asserted = 1'b0;
  int core_assert_phase   = 0;
  int core_low_cycles     = 0;
  int core_release_phase  = 0;
  bit core_loss_allowed   = 1'b0;
  int next_segment_start  = 0;
  int next_segment_end    = 0;
  bit reg_reset_request   = 1'b0;
  bit reg_reset_asserted  = 1'b0;
  int reg_assert_phase    = 0;
  int reg_low_cycles      = 0;
  int reg_release_phase   = 0;
  bit reg_keep_request    = 1'b0;

  initial begin : core_reset_control
    forever begin
      while (!core_reset_request) @(negedge clk);
      @(posedge clk);
      #(core_assert_phase * period_ns / 256.0);
      rst_n = 1'b0;

      // the output of the segment ends here; beats still in flight are lost
      if (!core_loss_allowed && expected_index != segment_end)
        report_error($sformatf("reset at idle with %0d output beats missing",
                               segment_end - expected_index));
      expected_index      = next_segment_start;
      segment_end         = next_segment_end;
      stream_flush        = 1'b1;
      core_reset_asserted = 1'b1;
      core_resets++;

      #(core_low_cycles * period_ns + core_release_phase * period_ns / 256.0);
      rst_n               = 1'b1;
      core_reset_request  = 1'b0;
      core_reset_asserted = 1'b0;
    end
  end

  initial begin : reg_reset_control
    forever begin
      while (!reg_reset_request) @(negedge clk);
      @(posedge reg_clk);
      #(reg_assert_phase * REG_PERIOD_NS / 256.0);
      reg_rst_n          = 1'b0;
      register_abort     = !reg_keep_request;
      reg_reset_asserted = 1'b1;
      reg_resets++;

      // an abandoned access ends before the release, a kept request stands through it
      #(reg_low_cycles * REG_PERIOD_NS + reg_release_phase * REG_PERIOD_NS / 256.0);
      while (register_abort && register_active) @(negedge clk);
      reg_rst_n          = 1'b1;
      register_abort     = 1'b0;
      reg_reset_request  = 1'b0;
      reg_reset_asserted = 1'b0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (!finished && checks_on && cycle - progress_cycle > WATCHDOG_CYCLES) begin
      report_error($sformatf("watchdog: no progress for %0d cycles at program word %0d (opcode %h)",
                             WATCHDOG_CYCLES, pc, program_memory[pc][607:600]));
      finish_run();
    end
    if (!finished && cycle > CYCLE_LIMIT) begin
      report_error($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // ==========================================================================
  // Program interpreter
  // ==========================================================================

  task automatic wait_clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic print_measurement(input int last_index);
    longint cycles;
    real    rate;
    real    required;
    while (expected_index < last_index) @(negedge clk);
    @(negedge clk);
    measure_armed = 1'b0;
    cycles   = last_output_cycle - measure_start_cycle + 1;
    rate     = 32.0 * lanes * measure_beats / cycles;
    required = 32.0 * lanes * 92.0 / 96.0;
    $display("workload: %0d data beats in %0d cycles, LANES %0d", measure_beats, cycles, lanes);
    $display("FIGURE macs_per_cycle %0.2f", rate);
    $display("FIGURE workload_from_ns %0.3f", measure_start_time);
    $display("FIGURE workload_to_ns %0.3f", last_output_time);
    if (measure_beats == 0 || rate < required)
      report_error($sformatf("%0.2f multiply-accumulates per cycle, below %0.2f", rate, required));
  endtask

  task automatic execute(input logic [PROGRAM_WIDTH-1:0] word);
    logic [7:0]  opcode;
    logic [7:0]  flags;
    logic [31:0] a;
    logic [31:0] b;
    logic [15:0] c;
    opcode = word[607:600];
    flags  = word[599:592];
    a      = word[591:560];
    b      = word[559:528];
    c      = word[527:512];
    case (opcode)
      OP_SEGMENT: begin
        expected_index = int'(word[31:0]);
        segment_end    = int'(word[63:32]);
      end

      OP_BEAT:
        push_beat(pc);

      OP_REPEAT:
        for (int index = int'(a); index < int'(a + b); index++)
          push_beat(index);

      OP_WRITE:
        register_access(word, 1'b1);

      OP_READ:
        register_access(word, 1'b0);

      OP_REG_SYNC:
        while (register_queue.size() != 0 || register_active) @(negedge clk);

      OP_RELEASE: begin
        register_release = 1'b1;
        if (flags[0])
          while (!register_dropped && register_active) @(negedge clk);
        else
          while (register_queue.size() != 0 || register_active) @(negedge clk);
      end

      OP_IDLE: begin
        while (stream_queue.size() != 0 || beat_presented) @(negedge clk);
        while (expected_index < int'(a)) @(negedge clk);
        if (expected_index != int'(a))
          report_error($sformatf("idle with %0d output beats where %0d are expected",
                                 expected_index, a));
        wait_clk_cycles(int'(c));
      end

      OP_WAIT_CYCLES:
        wait_clk_cycles(int'(a));

      OP_WAIT_ACCEPT:
        while (last_accepted_sequence < int'(a))
          @(negedge clk);

      OP_WAIT_OUTPUT:
        while (expected_index < int'(a)) @(negedge clk);

      OP_SINK:
        set_pattern(SINK, int'(flags), int'(a), int'(b));

      OP_SOURCE:
        set_pattern(SOURCE, int'(flags), int'(a), int'(b));

      OP_CORE_RESET: begin
        core_assert_phase  = int'(a);
        core_low_cycles    = int'(b);
        core_release_phase = int'(c);
        core_loss_allowed  = flags[0];
        next_segment_start = int'(word[31:0]);
        next_segment_end   = int'(word[63:32]);
        core_reset_request = 1'b1;
        while (!core_reset_asserted) @(negedge clk);
        while (stream_flush) @(negedge clk);
      end

      OP_REG_RESET: begin
        reg_assert_phase  = int'(a);
        reg_low_cycles    = int'(b);
        reg_release_phase = int'(c);
        reg_keep_request  = flags[0];
        reg_reset_request = 1'b1;
        while (!reg_reset_asserted) @(negedge clk);
      end

      OP_WAIT_RESET: begin
        while (core_reset_request || reg_reset_request) @(negedge clk);
        @(negedge clk);
      end

      OP_MEASURE:
        if (flags[0] == 1'b0) begin
          measure_armed = 1'b1;
          measure_beats = 0;
        end else begin
          print_measurement(int'(a));
        end

      OP_WAIT_BLOCK:
        while (blocked_cycles < int'(a)) @(negedge clk);

      OP_END: begin
        while (expected_index < int'(a)) @(negedge clk);
        while (register_queue.size() != 0 || register_active) @(negedge clk);
        wait_clk_cycles(64);
        if (expected_index != int'(a) || segment_end != int'(a))
          report_error($sformatf("%0d output beats at the end where %0d are expected",
                                 expected_index, a));
        finish_run();
      end

      default: begin
        report_error($sformatf("unknown opcode %h", opcode));
        finish_run();
      end
    endcase
  endtask

  initial begin : interpreter
    string program_path;
    string expected_path;

    // inputs at rest, both resets asserted by a falling edge before the first clock edge
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tdest  = 2'd0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    set_pattern(SOURCE, PATTERN_ALWAYS, 0, 0);
    set_pattern(SINK, PATTERN_ALWAYS, 0, 0);
    #(0.1);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    // run selection
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    program_path  = {"tests/cases/top/", test_name, ".program.hex"};
    expected_path = {"tests/cases/top/", test_name, ".expected.hex"};
    $display("test %s, seed %0d", test_name, seed);
    $readmemh(program_path, program_memory);
    $readmemh(expected_path, expected_memory);
    if (program_memory[0][607:600] !== OP_SEGMENT) begin
      $display("BENCH FAIL %s: no program in %s", test_name, program_path);
      $fatal(1, "bpe_top_tb: no program");
    end

    // both resets, released apart
    repeat (3) @(posedge clk);
    checks_on = 1'b1;
    repeat (16) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.6);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    progress_cycle = cycle;

    // one program word after the other, until the end word finishes the run
    for (pc = 0; pc < PROGRAM_DEPTH && !finished; pc++) begin
      execute(program_memory[pc]);
      progress_cycle = cycle;
    end
    if (!finished) begin
      report_error("program ran past its end");
      finish_run();
    end
  end

endmodule
