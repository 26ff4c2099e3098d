// -----------------------------------------------------------------------------
// imber_ecr_tb.sv : self-checking top-level testbench of imber_ecr
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module imber_ecr_tb;

  import imber_ecr_reference_pkg::*;

  // ===========================================================================
  // Register map and codes
  // ===========================================================================

  localparam logic [11:0] CONFIG_ADDRESS        = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS        = 12'h004;
  localparam logic [11:0] IRQ_STATUS_ADDRESS    = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS    = 12'h00C;
  localparam logic [11:0] JOB_ADDRESS           = 12'h010;
  localparam logic [11:0] SHAPE_ADDRESS         = 12'h014;
  localparam logic [11:0] LOST_ADDRESS          = 12'h018;
  localparam logic [11:0] SETUP_ADDRESS         = 12'h01C;
  localparam logic [11:0] COMMAND_ADDRESS       = 12'h020;
  localparam logic [11:0] SETS_DONE_ADDRESS     = 12'h030;
  localparam logic [11:0] SETS_FAILED_ADDRESS   = 12'h034;
  localparam logic [11:0] DROPPED_BEATS_ADDRESS = 12'h038;
  localparam logic [11:0] CRC_ERRORS_ADDRESS    = 12'h03C;
  localparam logic [11:0] JOB_STATE_ADDRESS     = 12'h100;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int INVALID  = 0;
  localparam int VALID    = 1;
  localparam int HALTED   = 2;
  localparam int IN_SETUP = 3;

  localparam int IRQ_SETUP_DONE   = 0;
  localparam int IRQ_SETUP_FAILED = 1;
  localparam int IRQ_CRC_ERROR    = 2;
  localparam int IRQ_ORDER_ERROR  = 3;
  localparam int IRQ_SET_DONE     = 4;

  localparam int RESTART    = 1;
  localparam int ABORT      = 2;
  localparam int INVALIDATE = 3;

  localparam int SEQUENTIAL  = 0;
  localparam int ROUND_ROBIN = 1;
  localparam int SHUFFLED    = 2;
  localparam int LOCKSTEP    = 3;

  localparam int ANY_EDGE   = 0;
  localparam int CTRL_EDGE  = 1;
  localparam int OTHER_EDGE = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int CORE_RESET_CYCLES     = 3;
  localparam int CTRL_RESET_CYCLES     = 3;
  localparam int SETUP_LIMIT           = 4000;
  localparam int READY_RECOVERY_CYCLES = 20;
  localparam int BANK_RESUME_EDGES     = 3;
  localparam int SKID_LIMIT            = 4;
  localparam int HELD_BEATS            = 6;
  localparam int PIPELINE_LIMIT        = 7;
  localparam int STRIPE_CYCLES_64      = 640;
  localparam int POOL_SIZE             = 64;
  localparam int AXI_TIMEOUT           = 6000;
  localparam int DRAIN_TIMEOUT         = 30000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         core_clk;
  logic         ctrl_clk;
  logic         core_rst_n;
  logic         ctrl_rst_n;

  logic         frag_valid;
  logic         frag_ready;
  logic [511:0] frag_data;
  logic [5:0]   frag_job;
  logic [3:0]   frag_index;
  logic [5:0]   frag_offset;
  logic [31:0]  frag_crc;

  logic         rebuilt_valid;
  logic         rebuilt_ready;
  logic [511:0] rebuilt_data;
  logic [5:0]   rebuilt_job;
  logic [3:0]   rebuilt_index;
  logic [5:0]   rebuilt_offset;
  logic [31:0]  rebuilt_crc;
  logic         rebuilt_error;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // Inputs as the design sees them
  logic          pin_core_rst_n;
  logic          pin_ctrl_rst_n;
  logic          pin_frag_valid;
  logic [511:0]  pin_frag_data;
  logic [5:0]    pin_frag_job;
  logic [3:0]    pin_frag_index;
  logic [5:0]    pin_frag_offset;
  logic [31:0]   pin_frag_crc;
  logic          pin_rebuilt_ready;
  logic          pin_s_axi_awvalid;
  logic [11:0]   pin_s_axi_awaddr;
  logic [2:0]    pin_s_axi_awprot;
  logic          pin_s_axi_wvalid;
  logic [31:0]   pin_s_axi_wdata;
  logic [3:0]    pin_s_axi_wstrb;
  logic          pin_s_axi_bready;
  logic          pin_s_axi_arvalid;
  logic [11:0]   pin_s_axi_araddr;
  logic [2:0]    pin_s_axi_arprot;
  logic          pin_s_axi_rready;
  logic          pin_scan_en;
  logic [19:0]   pin_scan_in;

  imber_ecr dut (
    .core_clk       (core_clk),
    .ctrl_clk       (ctrl_clk),
    .core_rst_n     (pin_core_rst_n),
    .ctrl_rst_n     (pin_ctrl_rst_n),
    .frag_valid     (pin_frag_valid),
    .frag_ready     (frag_ready),
    .frag_data      (pin_frag_data),
    .frag_job       (pin_frag_job),
    .frag_index     (pin_frag_index),
    .frag_offset    (pin_frag_offset),
    .frag_crc       (pin_frag_crc),
    .rebuilt_valid  (rebuilt_valid),
    .rebuilt_ready  (pin_rebuilt_ready),
    .rebuilt_data   (rebuilt_data),
    .rebuilt_job    (rebuilt_job),
    .rebuilt_index  (rebuilt_index),
    .rebuilt_offset (rebuilt_offset),
    .rebuilt_crc    (rebuilt_crc),
    .rebuilt_error  (rebuilt_error),
    .s_axi_awvalid  (pin_s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (pin_s_axi_awaddr),
    .s_axi_awprot   (pin_s_axi_awprot),
    .s_axi_wvalid   (pin_s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (pin_s_axi_wdata),
    .s_axi_wstrb    (pin_s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (pin_s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (pin_s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (pin_s_axi_araddr),
    .s_axi_arprot   (pin_s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (pin_s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (pin_scan_en),
    .scan_in        (pin_scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct packed {
    logic [511:0] data;
    logic [31:0]  crc;
    logic [5:0]   job;
    logic [3:0]   index;
    logic [5:0]   offset;
    logic [3:0]   gap;
    logic [1:0]   phase;
    logic         race;
    logic [31:0]  not_before;
  } beat_t;

  typedef struct packed {
    logic [5:0]  job;
    logic [3:0]  index;
    logic        error;
    logic        defined;
    logic [7:0]  pool;
  } chunk_t;

  // run options and reporting
  string        test_name    = "workload";
  int           seed         = 1;
  bit           verbose      = 1'b0;
  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;
  int           error_count  = 0;

  // clocks
  real          period_ns      = 0.943;
  int           period_ps      = 943;
  logic         sample_point   = 1'b0;
  longint       edge_count     = 0;
  longint       watchdog_edges = 100000;

  // reset tracking, in edges that sampled the reset
  int           core_low_run       = 0;
  int           core_high_run      = 0;
  int           ctrl_low_run       = 0;
  int           ctrl_high_run      = 0;
  bit           read_idle          = 1'b0;
  logic [33:0]  read_held          = '0;
  bit           core_reset_applied = 1'b0;
  bit           ctrl_reset_applied = 1'b0;
  int           core_resets_seen   = 0;
  int           ctrl_resets_seen   = 0;

  // job model
  int           job_state_model [64];
  int           job_k           [64];
  int           job_m           [64];
  logic [15:0]  job_lost        [64];
  rows_t        job_rows        [64];
  int           job_lost_count  [64];
  lost_list_t   job_lost_index  [64];
  used_list_t   job_used_index  [64];
  int           job_slot        [64][16];
  int           pending_k       [64];
  int           pending_m       [64];
  logic [15:0]  pending_lost    [64];
  int           setup_pending_job = -1;
  longint       setup_accept_edge = 0;
  int           setup_cycles_max  = 0;

  // open chunk set
  bit           set_open        = 1'b0;
  int           set_job         = 0;
  int           set_k           = 0;
  int           set_lost_count  = 0;
  lost_list_t   set_lost_index;
  rows_t        set_rows;
  int           set_next_offset [12];
  bit           set_slot_done   [12];
  logic [31:0]  set_slot_crc    [12];
  bit           set_crc_error   = 1'b0;
  int           set_done_count  = 0;
  logic [511:0] set_accumulator [4][64];
  longint       set_open_edges  [$];
  longint       history_edge    [2];
  int           history_line    [2];

  // counters and interrupt status
  logic [31:0]  sets_done_model     = '0;
  logic [31:0]  sets_failed_model   = '0;
  logic [31:0]  dropped_beats_model = '0;
  logic [31:0]  crc_errors_model    = '0;
  logic [4:0]   irq_model           = '0;
  logic [4:0]   irq_uncertain       = '0;
  longint       irq_event_edge [5];
  logic [4:0]   enable_model        = '0;

  // expected output
  chunk_t       expected_chunks [4][$];
  logic [511:0] chunk_lines     [POOL_SIZE][64];
  int           free_pool       [$];
  int           head_line       [4];
  logic [31:0]  emitted_crc     [4];
  longint       chunk_done_edges[4][$];
  chunk_t       finished_chunks [$];
  longint       output_beats_taken = 0;
  bit           hold_pending       = 1'b0;
  bit           flow_pending       = 1'b0;
  logic [560:0] held_beat          = '0;

  // fragment input
  beat_t        beat_queue      [$];
  beat_t        deferred_beats  [$];
  longint       deferred_edges  [$];
  bit           head_presented  = 1'b0;
  bit           gap_loaded      = 1'b0;
  int           gap_remaining   = 0;
  bit           mover_paused    = 1'b0;
  longint       accepted_beats  = 0;
  longint       last_accept_edge = 0;
  longint       stalled_cycles   = 0;

  // rebuilt output handshake
  int           ready_mode         = READY_LOW;
  int           ready_high_percent = 100;
  int           ready_burst_max    = 1;
  int           ready_burst_left   = 0;

  // AXI4-Lite master
  int           axi_response_delay = 0;

  // stimulus coverage
  int           race_refused       = 0;
  int           race_accepted      = 0;
  longint       same_line_next     = 0;
  longint       same_line_gap      = 0;
  int           crc_errors_on_ctrl_edge  = 0;
  int           crc_errors_on_other_edge = 0;

  // stripe under construction
  logic [511:0] stripe          [16][64];
  logic [31:0]  stripe_crc      [16];
  beat_t        staged          [$];
  int           pick_next       [12];

  // ===========================================================================
  // Bench procedures
  // ===========================================================================

  // Every procedure is a static method, so Verilator compiles it once instead of
  // inlining it at every call.
  class bench;

    // =========================================================================
    // Random numbers and reporting
    // =========================================================================

    static function automatic logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    static function automatic int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function automatic bit random_chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    static function automatic logic [511:0] random_line();
      logic [511:0] line;
      for (int w = 0; w < 16; w++)
        line[32*w +: 32] = random32();
      return line;
    endfunction

    static function automatic void fail(string message);
      $display("BENCH FAIL: cycle %0d: %s", edge_count, message);
      error_count++;
      if (error_count >= 12) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    endfunction

    static function automatic void note(string message);
      $display("cycle %0d: %s", edge_count, message);
    endfunction

    static function automatic string response_name(logic [1:0] response);
      if (response === OKAY)
        return "OKAY";
      if (response === SLVERR)
        return "SLVERR";
      return $sformatf("%b", response);
    endfunction

    // =========================================================================
    // Reference model of the engine
    // =========================================================================

    static function automatic bit descriptor_valid(int k, int m, logic [15:0] lost);
      if (k < 1 || k > 12 || m < 0 || m > 4 || k + m > 16)
        return 1'b0;
      if (lost == 16'd0 || $countones(lost) > m)
        return 1'b0;
      if ((32'(lost) >> (k + m)) != 0)
        return 1'b0;
      return 1'b1;
    endfunction

    static function automatic void install_job(int job, int state);
      rows_t      rows;
      int         lost_count;
      lost_list_t lost_index;
      used_list_t used_index;

      job_k[job]    = pending_k[job];
      job_m[job]    = pending_m[job];
      job_lost[job] = pending_lost[job];
      recovery_rows(job_k[job], job_lost[job], rows, lost_count, lost_index, used_index);
      job_rows[job]       = rows;
      job_lost_count[job] = lost_count;
      job_lost_index[job] = lost_index;
      job_used_index[job] = used_index;
      for (int index = 0; index < 16; index++)
        job_slot[job][index] = -1;
      for (int s = 0; s < job_k[job]; s++)
        job_slot[job][used_index[s]] = s;
      job_state_model[job] = state;
    endfunction

    static function automatic int allocate_chunk();
      if (free_pool.size() == 0) begin
        fail("bench: expected-chunk pool exhausted");
        return 0;
      end
      return free_pool.pop_front();
    endfunction

    static function automatic void push_set_chunks(bit defined, bit error);
      chunk_t chunk;

      for (int p = 0; p < set_lost_count; p++) begin
        chunk.job     = 6'(set_job);
        chunk.index   = set_lost_index[p];
        chunk.error   = error;
        chunk.defined = defined;
        chunk.pool    = '0;
        if (defined) begin
          chunk.pool = 8'(allocate_chunk());
          /* verilator unroll_disable */
          for (int line = 0; line < 64; line++)
            chunk_lines[int'(chunk.pool)][line] = set_accumulator[p][line];
        end
        expected_chunks[p].push_back(chunk);
      end
    endfunction

    static function automatic void raise_irq(int bit_index);
      irq_model[bit_index]      = 1'b1;
      irq_event_edge[bit_index] = edge_count + 1;
    endfunction

    // Events in the last few cycles before a reset may still be in the pipeline.
    static function automatic logic [4:0] recent_events();
      logic [4:0] recent;

      recent = '0;
      for (int b = IRQ_CRC_ERROR; b <= IRQ_SET_DONE; b++)
        if (irq_event_edge[b] != 0 && edge_count + 1 - irq_event_edge[b] <= 12)
          recent[b] = 1'b1;
      return recent;
    endfunction

    static function automatic void count_drop();
      dropped_beats_model = dropped_beats_model + 1;
    endfunction

    static function automatic void close_set_early();
      if (!set_open)
        return;
      push_set_chunks(1'b0, 1'b1);
      sets_failed_model = sets_failed_model + 1;
      raise_irq(IRQ_SET_DONE);
      raise_irq(IRQ_ORDER_ERROR);
      set_open = 1'b0;
      if (verbose)
        note($sformatf("model: set of job %0d closed early", set_job));
    endfunction

    static function automatic void open_set(int job);
      set_open       = 1'b1;
      set_job        = job;
      set_k          = job_k[job];
      set_lost_count = job_lost_count[job];
      set_lost_index = job_lost_index[job];
      set_rows       = job_rows[job];
      set_crc_error  = 1'b0;
      set_done_count = 0;
      for (int s = 0; s < 12; s++) begin
        set_next_offset[s] = 0;
        set_slot_done[s]   = 1'b0;
        set_slot_crc[s]    = 32'hFFFF_FFFF;
      end
      for (int p = 0; p < 4; p++) begin
        /* verilator unroll_disable */
        for (int line = 0; line < 64; line++)
          set_accumulator[p][line] = '0;
      end
      history_edge[0] = 0;
      history_edge[1] = 0;
      set_open_edges.push_back(edge_count + 1);
      if (verbose)
        note($sformatf("model: set of job %0d opened", job));
    endfunction

    static function automatic void add_to_set(int slot, beat_t beat);
      longint now;

      now = edge_count + 1;
      if (history_edge[0] == now - 1 && history_line[0] == int'(beat.offset))
        same_line_next++;
      if (history_edge[1] == now - 2 && history_line[1] == int'(beat.offset))
        same_line_gap++;
      history_edge[1] = history_edge[0];
      history_line[1] = history_line[0];
      history_edge[0] = now;
      history_line[0] = int'(beat.offset);

      for (int p = 0; p < set_lost_count; p++)
        set_accumulator[p][beat.offset] = set_accumulator[p][beat.offset] ^ gf_scale_line(beat.data, set_rows[p][slot]);
      set_slot_crc[slot] = crc32c_line(set_slot_crc[slot], beat.data);
      set_next_offset[slot]++;

      if (beat.offset == 6'd63) begin
        set_slot_done[slot] = 1'b1;
        set_done_count++;
        if (~set_slot_crc[slot] != beat.crc) begin
          crc_errors_model = crc_errors_model + 1;
          raise_irq(IRQ_CRC_ERROR);
          set_crc_error = 1'b1;
          if (ctrl_clk == 1'b0)
            crc_errors_on_ctrl_edge++;
          else
            crc_errors_on_other_edge++;
        end
        if (set_done_count == set_k) begin
          push_set_chunks(1'b1, set_crc_error);
          if (set_crc_error)
            sets_failed_model = sets_failed_model + 1;
          else
            sets_done_model = sets_done_model + 1;
          raise_irq(IRQ_SET_DONE);
          set_open = 1'b0;
          if (verbose)
            note($sformatf("model: set of job %0d closed, crc error %0d", set_job, set_crc_error));
        end
      end
    endfunction

    // Classification of an accepted beat, in the order of the interface table.
    static function automatic void model_beat(beat_t beat);
      int job;
      int slot;
      int other;

      job = int'(beat.job);
      if (job_state_model[job] != VALID) begin
        count_drop();
        return;
      end

      slot = job_slot[job][beat.index];
      if (slot < 0)
        return;

      if (!set_open) begin
        if (beat.offset != 6'd0) begin
          count_drop();
          job_state_model[job] = HALTED;
          raise_irq(IRQ_ORDER_ERROR);
          return;
        end
        open_set(job);
      end else if (set_job != job) begin
        count_drop();
        other = set_job;
        close_set_early();
        job_state_model[other] = HALTED;
        job_state_model[job]   = HALTED;
        return;
      end else if (set_slot_done[slot] || int'(beat.offset) != set_next_offset[slot]) begin
        count_drop();
        close_set_early();
        job_state_model[job] = HALTED;
        return;
      end

      add_to_set(slot, beat);
    endfunction

    static function automatic void clear_expected_outputs();
      for (int p = 0; p < 4; p++) begin
        while (expected_chunks[p].size() != 0) begin
          if (expected_chunks[p][0].defined)
            free_pool.push_back(int'(expected_chunks[p][0].pool));
          void'(expected_chunks[p].pop_front());
        end
        head_line[p] = 0;
      end
    endfunction

    static function automatic bit outputs_pending();
      for (int p = 0; p < 4; p++)
        if (expected_chunks[p].size() != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // A core reset discards the open set and the drains, halts valid jobs,
    // fails a setup and clears the counters.
    static function automatic void model_core_reset();
      set_open = 1'b0;
      deferred_beats.delete();
      deferred_edges.delete();
      for (int job = 0; job < 64; job++) begin
        if (job_state_model[job] == VALID)
          job_state_model[job] = HALTED;
        else if (job_state_model[job] == IN_SETUP)
          job_state_model[job] = INVALID;
      end
      if (setup_pending_job >= 0)
        irq_model[IRQ_SETUP_FAILED] = 1'b1;
      setup_pending_job   = -1;
      sets_done_model     = '0;
      sets_failed_model   = '0;
      dropped_beats_model = '0;
      crc_errors_model    = '0;
      irq_uncertain = irq_uncertain | recent_events();
      core_resets_seen++;
      if (verbose)
        note("model: core reset");
    endfunction

    // A ctrl reset closes the open set with an error, invalidates every job,
    // abandons a setup and clears the registers.
    static function automatic void model_ctrl_reset();
      logic [4:0] uncertain;

      uncertain = recent_events();
      if (set_open)
        uncertain = uncertain | 5'b11000;
      close_set_early();
      for (int job = 0; job < 64; job++)
        job_state_model[job] = INVALID;
      setup_pending_job = -1;
      irq_model      = '0;
      irq_uncertain  = uncertain;
      enable_model   = '0;
      ctrl_resets_seen++;
      if (verbose)
        note("model: ctrl reset");
    endfunction

    // =========================================================================
    // Port monitor, sampled just before each core edge
    // =========================================================================

    static function automatic void check_output_beat();
      int     partition;
      chunk_t chunk;
      int     line;
      int     first_byte;

      partition = -1;
      line      = int'(rebuilt_offset);
      for (int p = 0; p < 4; p++) begin
        if (expected_chunks[p].size() == 0)
          continue;
        chunk = expected_chunks[p][0];
        if (chunk.job != rebuilt_job || chunk.index != rebuilt_index || head_line[p] != line)
          continue;
        if (partition < 0 || (chunk.defined && chunk_lines[int'(chunk.pool)][line] == rebuilt_data))
          partition = p;
      end

      if (partition < 0) begin
        fail($sformatf("unexpected rebuilt beat: job %0d index %0d offset %0d error %0d",
                       rebuilt_job, rebuilt_index, rebuilt_offset, rebuilt_error));
        return;
      end

      chunk = expected_chunks[partition][0];
      if (rebuilt_error !== chunk.error)
        fail($sformatf("rebuilt_error %0d, expected %0d: job %0d index %0d offset %0d",
                       rebuilt_error, chunk.error, rebuilt_job, rebuilt_index, line));
      if (chunk.defined && rebuilt_data !== chunk_lines[int'(chunk.pool)][line]) begin
        first_byte = 0;
        while (first_byte < 63 && rebuilt_data[8*first_byte +: 8] === chunk_lines[int'(chunk.pool)][line][8*first_byte +: 8])
          first_byte++;
        fail($sformatf("rebuilt data mismatch: job %0d index %0d offset %0d byte %0d: expected %02x, got %02x",
                       rebuilt_job, rebuilt_index, line, first_byte,
                       chunk_lines[int'(chunk.pool)][line][8*first_byte +: 8], rebuilt_data[8*first_byte +: 8]));
      end

      if (line == 0)
        emitted_crc[partition] = 32'hFFFF_FFFF;
      emitted_crc[partition] = crc32c_line(emitted_crc[partition], rebuilt_data);
      output_beats_taken++;

      if (line == 63) begin
        if (rebuilt_crc !== ~emitted_crc[partition])
          fail($sformatf("rebuilt_crc %08x, expected %08x: job %0d index %0d",
                         rebuilt_crc, ~emitted_crc[partition], rebuilt_job, rebuilt_index));
        if (chunk.defined)
          free_pool.push_back(int'(chunk.pool));
        finished_chunks.push_back({rebuilt_job, rebuilt_index, rebuilt_error, 1'b0, 8'd0});
        void'(expected_chunks[partition].pop_front());
        head_line[partition] = 0;
        chunk_done_edges[partition].push_back(edge_count + 1);
      end else begin
        head_line[partition]++;
      end
    endfunction

    // A synchronous reset acts at the edge that samples it, and the outputs are
    // registered, so one cycle is allowed before they must be low. They stay low
    // through the first cycle after the reset ends.
    static function automatic void monitor_core();
      bit    quiet;
      bit    discard;
      beat_t beat;

      quiet = core_reset_applied && (core_low_run >= 2 || core_high_run == 1);
      if (quiet && frag_ready !== 1'b0)
        fail("frag_ready high during core reset or in the first cycle after it");
      if (quiet && rebuilt_valid !== 1'b0)
        fail("rebuilt_valid high during core reset or in the first cycle after it");

      if (!core_rst_n && core_low_run == 0)
        model_core_reset();
      if (core_low_run == 2)
        clear_expected_outputs();

      // output hold while rebuilt_ready is low
      if (hold_pending && core_rst_n && core_low_run == 0) begin
        if (rebuilt_valid !== 1'b1 ||
            {rebuilt_data, rebuilt_job, rebuilt_index, rebuilt_offset, rebuilt_crc, rebuilt_error} !== held_beat)
          fail("rebuilt output changed while rebuilt_ready was low");
      end
      hold_pending = core_reset_applied && core_rst_n && core_low_run == 0 &&
                     rebuilt_valid === 1'b1 && rebuilt_ready === 1'b0;

      // output busy while a chunk is under way, after each beat taken
      if (flow_pending && core_rst_n && core_low_run == 0 && rebuilt_valid !== 1'b1)
        fail("rebuilt_valid low in the cycle after a beat was taken, with a chunk under way");
      held_beat    = {rebuilt_data, rebuilt_job, rebuilt_index, rebuilt_offset, rebuilt_crc, rebuilt_error};

      // fragment handshake
      discard = !core_rst_n || core_low_run > 0;
      if (frag_valid && frag_ready === 1'b0)
        stalled_cycles++;
      if (frag_valid && frag_ready === 1'b1 && core_reset_applied) begin
        if (beat_queue.size() == 0) begin
          fail("bench: fragment beat accepted with an empty queue");
        end else begin
          beat = beat_queue.pop_front();
          head_presented   = 1'b0;
          gap_loaded       = 1'b0;
          accepted_beats++;
          last_accept_edge = edge_count + 1;
          if (verbose)
            note($sformatf("beat job %0d index %0d offset %0d, discarded %0d", beat.job, beat.index, beat.offset, discard));
          if (!discard) begin
            if (beat.race) begin
              deferred_beats.push_back(beat);
              deferred_edges.push_back(edge_count + 1);
            end else begin
              model_beat(beat);
            end
          end
        end
      end

      // rebuilt handshake
      if (rebuilt_valid === 1'b1 && rebuilt_ready && core_reset_applied && core_low_run < 2 && !quiet)
        check_output_beat();
      flow_pending = 1'b0;
      if (rebuilt_valid === 1'b1 && rebuilt_ready && core_reset_applied && core_rst_n && core_low_run == 0)
        foreach (head_line[p])
          if (head_line[p] != 0)
            flow_pending = 1'b1;

      if (!core_rst_n) begin
        core_low_run++;
        core_high_run      = 0;
        core_reset_applied = 1'b1;
      end else begin
        core_high_run++;
        core_low_run = 0;
      end
    endfunction

    static function automatic void monitor_ctrl();
      bit quiet;

      quiet = ctrl_reset_applied && (ctrl_low_run >= 2 || ctrl_high_run == 1);
      if (quiet && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                    s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0))
        fail($sformatf("AXI4-Lite outputs not low during ctrl reset or in the first cycle after it: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));

      // read data and response: zero from a ctrl reset on, and changed only
      // by a new response
      if (quiet && (s_axi_rdata !== 32'h0 || s_axi_rresp !== 2'b00))
        fail($sformatf("read data %08x response %0d during ctrl reset or in the first cycle after it", s_axi_rdata, s_axi_rresp));
      if (read_idle && ctrl_rst_n && s_axi_rvalid === 1'b0 && {s_axi_rdata, s_axi_rresp} !== read_held)
        fail($sformatf("read data or response changed with rvalid low: %09x to %09x", read_held, {s_axi_rdata, s_axi_rresp}));
      read_idle = ctrl_reset_applied && ctrl_rst_n && ctrl_low_run == 0 && s_axi_rvalid === 1'b0;
      read_held = {s_axi_rdata, s_axi_rresp};

      if (!ctrl_rst_n && ctrl_low_run == 0)
        model_ctrl_reset();

      if (!ctrl_rst_n) begin
        ctrl_low_run++;
        ctrl_high_run      = 0;
        ctrl_reset_applied = 1'b1;
      end else begin
        ctrl_high_run++;
        ctrl_low_run = 0;
      end
    endfunction

    // =========================================================================
    // Stream drivers, just after each falling edge
    // =========================================================================

    static function automatic void drive_fragment_port();
      longint upcoming;

      if (head_presented)
        return;

      upcoming    = edge_count + 1;
      frag_valid  = 1'b0;
      frag_data   = ~frag_data;
      frag_job    = 6'(random32());
      frag_index  = 4'(random32());
      frag_offset = 6'(random32());
      frag_crc    = random32();
      if (mover_paused || beat_queue.size() == 0)
        return;
      if (upcoming < longint'(beat_queue[0].not_before))
        return;

      if (!gap_loaded) begin
        gap_remaining = int'(beat_queue[0].gap);
        gap_loaded    = 1'b1;
      end
      if (gap_remaining > 0) begin
        gap_remaining--;
        return;
      end

      // CTRL_EDGE: the coming core edge also raises ctrl_clk. A beat for one
      // phase waits for frag_ready as well, so that the coming edge takes it.
      // With 32 lanes frag_ready is high on one phase only while beats stream.
      if (beat_queue[0].phase == 2'(CTRL_EDGE) && ctrl_clk != 1'b0)
        return;
      if (beat_queue[0].phase == 2'(OTHER_EDGE) && ctrl_clk != 1'b1)
        return;
      if (beat_queue[0].phase != 2'(ANY_EDGE) && frag_ready !== 1'b1)
        return;

      frag_valid     = 1'b1;
      frag_data      = beat_queue[0].data;
      frag_job       = beat_queue[0].job;
      frag_index     = beat_queue[0].index;
      frag_offset    = beat_queue[0].offset;
      frag_crc       = beat_queue[0].crc;
      head_presented = 1'b1;
    endfunction

    static function automatic void drive_rebuilt_ready();
      case (ready_mode)
        READY_HIGH: rebuilt_ready = 1'b1;
        READY_LOW:  rebuilt_ready = 1'b0;
        default: begin
          if (ready_burst_left <= 0) begin
            rebuilt_ready    = random_chance(ready_high_percent);
            ready_burst_left = random_range(1, ready_burst_max);
          end
          ready_burst_left--;
        end
      endcase
    endfunction

    // =========================================================================
    // AXI4-Lite master
    // =========================================================================

    // Drive just after a ctrl rising edge, sample just before the next one.
    static task automatic ctrl_drive_point();
      do
        @(negedge core_clk);
      while (ctrl_clk != 1'b1);
    endtask

    static task automatic ctrl_sample_point();
      do
        @(posedge sample_point);
      while (ctrl_clk != 1'b0);
    endtask

    static task automatic axi_write(input  logic [11:0] address,
                                    input  logic [31:0] data,
                                    input  logic [3:0]  strobes,
                                    output logic [1:0]  response,
                                    output bit          completed,
                                    output longint      accept_edge);
      bit address_taken;
      bit data_taken;
      int waited;

      response      = SLVERR;
      completed     = 1'b0;
      accept_edge   = 0;
      address_taken = 1'b0;
      data_taken    = 1'b0;
      waited        = 0;

      ctrl_drive_point();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = address;
      s_axi_awprot  = 3'(random32());
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = strobes;

      // address and data
      while (!(address_taken && data_taken)) begin
        ctrl_sample_point();
        if (!ctrl_rst_n) begin
          ctrl_drive_point();
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          return;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_taken = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_taken = 1'b1;
        if (address_taken && data_taken)
          accept_edge = edge_count + 1;
        ctrl_drive_point();
        if (address_taken)
          s_axi_awvalid = 1'b0;
        if (data_taken)
          s_axi_wvalid = 1'b0;
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to 0x%03x not accepted", address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          return;
        end
      end

      // response
      waited = 0;
      forever begin
        s_axi_bready = (axi_response_delay == 0) || random_chance(100 / (axi_response_delay + 1));
        ctrl_sample_point();
        if (!ctrl_rst_n) begin
          ctrl_drive_point();
          s_axi_bready = 1'b0;
          return;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          response = s_axi_bresp;
          break;
        end
        ctrl_drive_point();
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to 0x%03x got no response", address));
          s_axi_bready = 1'b0;
          return;
        end
      end
      ctrl_drive_point();
      s_axi_bready = 1'b0;
      completed    = 1'b1;
    endtask

    static task automatic axi_read(input  logic [11:0] address,
                                   output logic [31:0] data,
                                   output logic [1:0]  response,
                                   output bit          completed,
                                   output longint      accept_edge);
      int waited;

      data        = '0;
      response    = SLVERR;
      completed   = 1'b0;
      accept_edge = 0;
      waited      = 0;

      ctrl_drive_point();
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
      s_axi_arprot  = 3'(random32());

      forever begin
        ctrl_sample_point();
        if (!ctrl_rst_n) begin
          ctrl_drive_point();
          s_axi_arvalid = 1'b0;
          return;
        end
        if (s_axi_arready === 1'b1) begin
          accept_edge = edge_count + 1;
          break;
        end
        ctrl_drive_point();
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of 0x%03x not accepted", address));
          s_axi_arvalid = 1'b0;
          return;
        end
      end
      ctrl_drive_point();
      s_axi_arvalid = 1'b0;

      waited = 0;
      forever begin
        s_axi_rready = (axi_response_delay == 0) || random_chance(100 / (axi_response_delay + 1));
        ctrl_sample_point();
        if (!ctrl_rst_n) begin
          ctrl_drive_point();
          s_axi_rready = 1'b0;
          return;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          data     = s_axi_rdata;
          response = s_axi_rresp;
          break;
        end
        ctrl_drive_point();
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of 0x%03x got no data", address));
          s_axi_rready = 1'b0;
          return;
        end
      end
      ctrl_drive_point();
      s_axi_rready = 1'b0;
      completed    = 1'b1;
    endtask

    // =========================================================================
    // Register access
    // =========================================================================

    static task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
      bit     completed;
      longint accept_edge;

      axi_write(address, data, 4'hF, response, completed, accept_edge);
      if (!completed)
        fail($sformatf("write to 0x%03x did not complete", address));
    endtask

    static task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected, input string what);
      logic [1:0] response;

      write_register(address, data, response);
      if (response !== expected)
        fail($sformatf("%s: write of 0x%08x to 0x%03x returned %s, expected %s",
                       what, data, address, response_name(response), response_name(expected)));
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      bit     completed;
      longint accept_edge;

      axi_read(address, data, response, completed, accept_edge);
      if (!completed)
        fail($sformatf("read of 0x%03x did not complete", address));
    endtask

    static task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input string what);
      logic [31:0] data;
      logic [1:0]  response;

      read_register(address, data, response);
      if (response !== OKAY)
        fail($sformatf("%s: read of 0x%03x returned %s", what, address, response_name(response)));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read 0x%08x from 0x%03x, expected 0x%08x (mask 0x%08x)",
                       what, data, address, expected, mask));
    endtask

    static task automatic write_enable(logic [4:0] enable);
      write_expect(IRQ_ENABLE_ADDRESS, 32'(enable), OKAY, "IRQ_ENABLE");
      enable_model = enable;
    endtask

    static task automatic clear_irq_bits(logic [4:0] bits);
      write_expect(IRQ_STATUS_ADDRESS, 32'(bits), OKAY, "IRQ_STATUS clear");
      irq_model     = irq_model & ~bits;
      irq_uncertain = irq_uncertain & ~bits;
    endtask

    static task automatic read_lanes(output int lanes);
      logic [31:0] value;
      logic [1:0]  response;

      read_register(CONFIG_ADDRESS, value, response);
      lanes = int'(value[7:0]);
      if (response !== OKAY || value[31:8] !== 24'h00_04_C4 || (lanes != 32 && lanes != 64))
        fail($sformatf("CONFIG reads 0x%08x (%s)", value, response_name(response)));
    endtask

    static task automatic check_counters(string where);
      read_expect(SETS_DONE_ADDRESS,     sets_done_model,     '1, {where, ": SETS_DONE"});
      read_expect(SETS_FAILED_ADDRESS,   sets_failed_model,   '1, {where, ": SETS_FAILED"});
      read_expect(DROPPED_BEATS_ADDRESS, dropped_beats_model, '1, {where, ": DROPPED_BEATS"});
      read_expect(CRC_ERRORS_ADDRESS,    crc_errors_model,    '1, {where, ": CRC_ERRORS"});
    endtask

    // Compares IRQ_STATUS and the irq pin, then clears every status bit.
    static task automatic check_irq(string where);
      logic [31:0] value;
      logic [1:0]  response;
      logic [4:0]  wrong;

      read_register(IRQ_STATUS_ADDRESS, value, response);
      wrong = (value[4:0] ^ irq_model) & ~irq_uncertain;
      if (response !== OKAY || value[31:5] !== '0 || wrong != '0)
        fail($sformatf("%s: IRQ_STATUS reads 0x%02x (%s), expected 0x%02x with 0x%02x unpredicted",
                       where, value, response_name(response), irq_model, irq_uncertain));
      ctrl_sample_point();
      if (irq !== |(value[4:0] & enable_model))
        fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%02x and IRQ_ENABLE 0x%02x", where, irq, value[4:0], enable_model));
      clear_irq_bits(5'h1F);
      ctrl_sample_point();
      ctrl_sample_point();
      if (irq !== 1'b0)
        fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", where));
    endtask

    static task automatic check_job_state(int job, string where);
      read_expect(JOB_STATE_ADDRESS + 12'(4 * job), 32'(job_state_model[job]), '1,
                  $sformatf("%s: JOB_STATE[%0d]", where, job));
    endtask

    static task automatic check_every_job_state(string where);
      for (int job = 0; job < 64; job++)
        check_job_state(job, where);
    endtask

    static task automatic check_status(string where);
      logic [31:0] expected;

      expected = '0;
      if (setup_pending_job >= 0)
        expected[1] = 1'b1;
      if (set_open) begin
        expected[2]   = 1'b1;
        expected[8:3] = 6'(set_job);
      end
      read_expect(STATUS_ADDRESS, expected, '1, {where, ": STATUS"});
    endtask

    // =========================================================================
    // Job setup and commands
    // =========================================================================

    static task automatic write_descriptor(int job, int k, int m, logic [15:0] lost);
      write_expect(JOB_ADDRESS, 32'(job), OKAY, "JOB");
      write_expect(SHAPE_ADDRESS, 32'(k) | (32'(m) << 8), OKAY, "SHAPE");
      write_expect(LOST_ADDRESS, 32'(lost), OKAY, "LOST");
    endtask

    static task automatic start_setup(input int job, input int k, input int m, input logic [15:0] lost,
                               output logic [1:0] response);
      logic [1:0] expected;
      bit         completed;
      longint     accept_edge;

      write_descriptor(job, k, m, lost);
      clear_irq_bits(5'b00011);
      expected = (descriptor_valid(k, m, lost) && setup_pending_job < 0 && core_rst_n &&
                  !(set_open && set_job == job)) ? OKAY : SLVERR;
      axi_write(SETUP_ADDRESS, random32(), 4'(random32()), response, completed, accept_edge);
      if (!completed)
        fail($sformatf("SETUP of job %0d did not complete", job));
      if (response !== expected)
        fail($sformatf("SETUP of job %0d (k %0d, m %0d, lost 0x%04x) returned %s, expected %s",
                       job, k, m, lost, response_name(response), response_name(expected)));
      if (response === OKAY) begin
        job_state_model[job] = IN_SETUP;
        pending_k[job]       = k;
        pending_m[job]       = m;
        pending_lost[job]    = lost;
        setup_pending_job    = job;
        setup_accept_edge    = accept_edge;
      end
    endtask

    static task automatic finish_setup(int job);
      logic [31:0] state;
      logic [1:0]  response;
      longint      limit;
      int          cycles;

      limit = setup_accept_edge + 2 * (SETUP_LIMIT + 24);
      forever begin
        read_register(JOB_STATE_ADDRESS + 12'(4 * job), state, response);
        if (state[1:0] == 2'(VALID))
          break;
        if (state[1:0] != 2'(IN_SETUP)) begin
          fail($sformatf("job %0d in state %0d during its setup", job, state[1:0]));
          break;
        end
        if (edge_count > limit) begin
          fail($sformatf("setup of job %0d not done within %0d ctrl cycles", job, SETUP_LIMIT));
          break;
        end
      end
      cycles = int'((edge_count - setup_accept_edge) / 2);
      if (cycles > setup_cycles_max)
        setup_cycles_max = cycles;
      install_job(job, VALID);
      irq_model[IRQ_SETUP_DONE] = 1'b1;
      setup_pending_job = -1;
    endtask

    static task automatic setup_job(int job, int k, int m, logic [15:0] lost);
      logic [1:0] response;

      start_setup(job, k, m, lost, response);
      if (response === OKAY)
        finish_setup(job);
    endtask

    static function automatic logic [1:0] command_response(int operation, int job);
      if (!core_rst_n || core_low_run > 0)
        return SLVERR;
      if (operation == INVALIDATE && ((set_open && set_job == job) || job_state_model[job] == IN_SETUP))
        return SLVERR;
      return OKAY;
    endfunction

    static function automatic void apply_command(int operation, int job);
      int other;

      case (operation)
        RESTART: begin
          if (job_state_model[job] == HALTED)
            job_state_model[job] = VALID;
        end
        ABORT: begin
          if (set_open) begin
            other = set_job;
            close_set_early();
            job_state_model[other] = HALTED;
          end
        end
        INVALIDATE: job_state_model[job] = INVALID;
        default: ;
      endcase
    endfunction

    static task automatic send_command(input int operation, input int job, output logic [1:0] response);
      logic [1:0] expected;
      bit         completed;
      longint     accept_edge;

      write_expect(JOB_ADDRESS, 32'(job), OKAY, "JOB");

      // The effect is modelled before the write, because an abort's chunks can
      // leave before its response arrives. The mover is quiet around commands.
      expected = command_response(operation, job);
      if (expected === OKAY)
        apply_command(operation, job);
      axi_write(COMMAND_ADDRESS, 32'(operation), 4'(random32()), response, completed, accept_edge);
      if (!completed)
        fail($sformatf("COMMAND %0d for job %0d did not complete", operation, job));
      if (response !== expected)
        fail($sformatf("COMMAND %0d for job %0d returned %s, expected %s",
                       operation, job, response_name(response), response_name(expected)));
    endtask

    static task automatic restart_job(int job);
      logic [1:0] response;

      send_command(RESTART, job, response);
    endtask

    static task automatic restart_halted_jobs();
      for (int job = 0; job < 64; job++)
        if (job_state_model[job] == HALTED)
          restart_job(job);
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    static task automatic power_up(int core_cycles, int ctrl_cycles);
      core_rst_n = 1'b0;
      ctrl_rst_n = 1'b0;
      fork
        begin
          repeat (core_cycles) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (ctrl_cycles) @(posedge ctrl_clk);
          @(negedge core_clk);
          ctrl_rst_n = 1'b1;
        end
      join
      repeat (4) @(negedge core_clk);
    endtask

    // Returns the first edge that samples the reset low and the first that samples it high.
    static task automatic apply_core_reset(input int cycles, output longint first_edge, output longint release_edge);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      first_edge = edge_count + 1;
      repeat (cycles) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n   = 1'b1;
      release_edge = edge_count + 1;
    endtask

    static task automatic apply_ctrl_reset(input int cycles, output longint first_edge, output longint release_edge);
      do
        @(negedge core_clk);
      while (ctrl_clk != 1'b0);
      ctrl_rst_n = 1'b0;
      first_edge = edge_count + 1;
      repeat (cycles) @(posedge ctrl_clk);
      @(negedge core_clk);
      ctrl_rst_n   = 1'b1;
      release_edge = edge_count + 2;
    endtask

    static task automatic apply_both_resets(input int core_cycles, input int ctrl_cycles);
      do
        @(negedge core_clk);
      while (ctrl_clk != 1'b0);
      core_rst_n = 1'b0;
      ctrl_rst_n = 1'b0;
      fork
        begin
          repeat (core_cycles) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (ctrl_cycles) @(posedge ctrl_clk);
          @(negedge core_clk);
          ctrl_rst_n = 1'b1;
        end
      join
    endtask

    // =========================================================================
    // Stimulus
    // =========================================================================

    static function automatic void random_shape(output int k, output int m, output logic [15:0] lost);
      int count;

      k     = random_range(1, 12);
      m     = random_range(1, (16 - k < 4) ? 16 - k : 4);
      count = random_range(1, m);
      lost  = '0;
      while ($countones(lost) < count)
        lost[random_range(0, k + m - 1)] = 1'b1;
    endfunction

    // Data fragments are random and parity fragments follow the generator. The
    // line loops here and in the model stay rolled to keep the C++ small.
    static function automatic void make_stripe(int job);
      int           k;
      int           m;
      logic [7:0]   coefficient;
      logic [31:0]  crc;

      k = job_k[job];
      m = job_m[job];
      for (int f = 0; f < k; f++) begin
        /* verilator unroll_disable */
        for (int line = 0; line < 64; line++)
          stripe[f][line] = random_line();
      end
      for (int f = k; f < k + m; f++) begin
        /* verilator unroll_disable */
        for (int line = 0; line < 64; line++)
          stripe[f][line] = '0;
        for (int j = 0; j < k; j++) begin
          coefficient = generator_entry(k, f, j);
          /* verilator unroll_disable */
          for (int line = 0; line < 64; line++)
            stripe[f][line] = stripe[f][line] ^ gf_scale_line(stripe[j][line], coefficient);
        end
      end
      for (int f = 0; f < k + m; f++) begin
        crc = 32'hFFFF_FFFF;
        /* verilator unroll_disable */
        for (int line = 0; line < 64; line++)
          crc = crc32c_line(crc, stripe[f][line]);
        stripe_crc[f] = ~crc;
      end
    endfunction

    static function automatic beat_t stripe_beat(int job, int index, int offset);
      beat_t beat;

      beat            = '0;
      beat.data       = stripe[index][offset];
      beat.crc        = stripe_crc[index];
      beat.job        = 6'(job);
      beat.index      = 4'(index);
      beat.offset     = 6'(offset);
      return beat;
    endfunction

    static function automatic beat_t junk_beat(int job, int index, int offset);
      beat_t beat;

      beat        = '0;
      beat.data   = random_line();
      beat.crc    = random32();
      beat.job    = 6'(job);
      beat.index  = 4'(index);
      beat.offset = 6'(offset);
      return beat;
    endfunction

    static function automatic int pick_slot(int pattern, int k, int n);
      int start;
      int best;

      case (pattern)
        SEQUENTIAL: begin
          for (int s = 0; s < k; s++)
            if (pick_next[s] < 64)
              return s;
        end
        ROUND_ROBIN:
          return n % k;
        LOCKSTEP: begin
          if (random_chance(75)) begin
            start = random_range(0, k - 1);
            best  = -1;
            for (int i = 0; i < k; i++) begin
              if (pick_next[(start + i) % k] < 64 &&
                  (best < 0 || pick_next[(start + i) % k] < pick_next[best]))
                best = (start + i) % k;
            end
            return best;
          end
        end
        default: ;
      endcase

      start = random_range(0, k - 1);
      for (int i = 0; i < k; i++)
        if (pick_next[(start + i) % k] < 64)
          return (start + i) % k;
      return 0;
    endfunction

    // Stages one chunk set of a job from a new stripe, in the given fragment order.
    static function automatic void stage_set(int job, int pattern, int gap_percent);
      int    k;
      int    slot;
      beat_t beat;

      make_stripe(job);
      k = job_k[job];
      for (int s = 0; s < 12; s++)
        pick_next[s] = 0;
      for (int n = 0; n < k * 64; n++) begin
        slot = pick_slot(pattern, k, n);
        beat = stripe_beat(job, int'(job_used_index[job][slot]), pick_next[slot]);
        if (gap_percent > 0 && random_chance(gap_percent))
          beat.gap = 4'(random_range(1, 3));
        staged.push_back(beat);
        pick_next[slot]++;
      end
    endfunction

    // Inserts the 64 beats of one more fragment of the current stripe at random places.
    static function automatic void stage_extra_fragment(int job, int index, bit junk);
      int positions [64];
      int swap;

      for (int i = 0; i < 64; i++)
        positions[i] = random_range(0, staged.size());
      for (int i = 1; i < 64; i++) begin
        for (int j = i; j > 0 && positions[j - 1] > positions[j]; j--) begin
          swap             = positions[j];
          positions[j]     = positions[j - 1];
          positions[j - 1] = swap;
        end
      end
      for (int i = 63; i >= 0; i--)
        staged.insert(positions[i], junk ? junk_beat(job, index, i) : stripe_beat(job, index, i));
    endfunction

    static function automatic int find_staged(int index, int offset);
      for (int i = 0; i < staged.size(); i++)
        if (int'(staged[i].index) == index && int'(staged[i].offset) == offset)
          return i;
      return -1;
    endfunction

    static function automatic void release_staged();
      while (staged.size() != 0)
        beat_queue.push_back(staged.pop_front());
    endfunction

    // Keeps the beat that waits on the port and at most keep beats in all.
    static function automatic void trim_queue(int keep);
      if (head_presented && keep < 1)
        keep = 1;
      while (beat_queue.size() > keep)
        void'(beat_queue.pop_back());
    endfunction

    static function automatic int queued_beats_of(int job);
      int count;

      count = 0;
      foreach (beat_queue[i])
        if (int'(beat_queue[i].job) == job)
          count++;
      return count;
    endfunction

    // =========================================================================
    // Waiting
    // =========================================================================

    static task automatic wait_cycles(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    static task automatic wait_accepted(longint target, string where);
      longint limit;

      limit = edge_count + DRAIN_TIMEOUT;
      while (accepted_beats < target && edge_count < limit)
        @(negedge core_clk);
      if (accepted_beats < target)
        fail($sformatf("%s: fragment input stalled at %0d of %0d beats", where, accepted_beats, target));
    endtask

    static task automatic wait_sent(string where);
      longint limit;

      limit = edge_count + DRAIN_TIMEOUT;
      while ((beat_queue.size() != 0 || head_presented) && edge_count < limit)
        @(negedge core_clk);
      if (beat_queue.size() != 0 || head_presented) begin
        fail($sformatf("%s: fragment input stalled with %0d beats waiting (job %0d index %0d offset %0d)",
                       where, beat_queue.size(), beat_queue[0].job, beat_queue[0].index, beat_queue[0].offset));
        beat_queue.delete();
        head_presented = 1'b0;
      end
    endtask

    static task automatic wait_drained(string where);
      longint limit;

      limit = edge_count + DRAIN_TIMEOUT;
      while (outputs_pending() && edge_count < limit)
        @(negedge core_clk);
      if (outputs_pending()) begin
        for (int p = 0; p < 4; p++)
          if (expected_chunks[p].size() != 0)
            fail($sformatf("%s: rebuilt chunk of job %0d index %0d stopped at offset %0d (%0d chunks outstanding)",
                           where, expected_chunks[p][0].job, expected_chunks[p][0].index, head_line[p],
                           expected_chunks[p].size()));
        clear_expected_outputs();
      end
    endtask

    // Every queued beat sent, every expected chunk seen, and the counters settled.
    static task automatic wait_quiet(string where);
      wait_sent(where);
      wait_drained(where);
      wait_cycles(24);
    endtask

    static task automatic checkpoint(string where);
      check_counters(where);
      check_irq(where);
      check_status(where);
    endtask

    // =========================================================================
    // Bench self-test
    // =========================================================================

    static function automatic void reference_self_test();
      logic [31:0]  crc;
      string        text;
      int           k;
      int           m;
      logic [15:0]  lost;
      rows_t        rows;
      int           lost_count;
      lost_list_t   lost_index;
      used_list_t   used_index;
      logic [511:0] fragments [16];
      logic [511:0] rebuilt;

      text = "123456789";
      crc  = 32'hFFFF_FFFF;
      for (int i = 0; i < text.len(); i++)
        crc = crc32c_byte(crc, text[i]);
      if (~crc != 32'hE306_9283)
        fail($sformatf("bench: CRC32C of 123456789 is %08x", ~crc));

      for (int a = 1; a < 256; a++)
        if (gf_mul(8'(a), gf_inv(8'(a))) != 8'd1)
          fail($sformatf("bench: GF inverse of %02x", a));

      for (int trial = 0; trial < 24; trial++) begin
        random_shape(k, m, lost);
        if (trial == 0) begin
          k    = 10;
          m    = 4;
          lost = 16'h2812;
        end
        for (int f = 0; f < k; f++)
          fragments[f] = random_line();
        for (int f = k; f < k + m; f++) begin
          fragments[f] = '0;
          for (int j = 0; j < k; j++)
            fragments[f] = fragments[f] ^ gf_scale_line(fragments[j], generator_entry(k, f, j));
        end
        recovery_rows(k, lost, rows, lost_count, lost_index, used_index);
        for (int p = 0; p < lost_count; p++) begin
          rebuilt = '0;
          for (int s = 0; s < k; s++)
            rebuilt = rebuilt ^ gf_scale_line(fragments[used_index[s]], rows[p][s]);
          if (rebuilt != fragments[lost_index[p]])
            fail($sformatf("bench: recovery row %0d wrong for k %0d m %0d lost 0x%04x", p, k, m, lost));
        end
      end
    endfunction

    // =========================================================================
    // Test: workload
    // =========================================================================

    static task automatic test_workload();
      int          lanes;
      int          jobs   [3];
      logic [15:0] masks  [3];
      int          sets;
      int          stripe_cycles;
      int          limit;

      watchdog_edges = 30000;
      power_up(16, 12);
      read_lanes(lanes);
      $display("FIGURE lanes %0d", lanes);
      write_enable(5'h1F);

      jobs  = '{5, 6, 7};
      masks = '{16'h2812, 16'h100D, 16'h03C0};
      for (int j = 0; j < 3; j++)
        setup_job(jobs[j], 10, 4, masks[j]);

      // sustained 10+4 stripes, four lost, output never held
      ready_mode = READY_HIGH;
      sets       = 8;
      set_open_edges.delete();
      for (int n = 0; n < sets; n++) begin
        stage_set(jobs[n % 3], (n % 2 == 0) ? SHUFFLED : LOCKSTEP, 0);
        release_staged();
      end
      wait_quiet("workload");

      if (set_open_edges.size() == sets) begin
        stripe_cycles = int'(real'(set_open_edges[sets - 1] - set_open_edges[1]) / real'(sets - 2));
        $display("FIGURE stripe_cycles %0d", stripe_cycles);
        limit = STRIPE_CYCLES_64 * 64 / ((lanes > 0) ? lanes : 64);
        if (stripe_cycles > limit)
          fail($sformatf("a 10+4 stripe takes %0d cycles, above %0d", stripe_cycles, limit));

        // The first set after reset is held to the same rate as the others.
        for (int n = 1; n < sets; n++)
          if (set_open_edges[n] - set_open_edges[n - 1] > longint'(limit))
            fail($sformatf("set %0d opened %0d cycles after set %0d, above %0d",
                           n, set_open_edges[n] - set_open_edges[n - 1], n - 1, limit));
      end else begin
        fail($sformatf("workload opened %0d sets, expected %0d", set_open_edges.size(), sets));
      end

      checkpoint("workload");
    endtask

    // =========================================================================
    // Test: random traffic
    // =========================================================================

    static task automatic test_random();
      int          jobs [$];
      int          job;
      int          k;
      int          m;
      logic [15:0] lost;
      int          position;
      beat_t       beat;

      watchdog_edges = 60000;
      power_up(random_range(8, 40), random_range(8, 24));
      write_enable(5'(random32()));
      ready_mode         = READY_RANDOM;
      ready_high_percent = random_range(60, 95);
      ready_burst_max    = random_range(2, 24);

      while (jobs.size() < 5) begin
        job = random_range(0, 63);
        if (job_state_model[job] != INVALID)
          continue;
        random_shape(k, m, lost);
        setup_job(job, k, m, lost);
        jobs.push_back(job);
      end

      for (int n = 0; n < 12; n++) begin
        // set up a job again while the others stream
        if (n == 5 || n == 9) begin
          job = jobs[random_range(0, jobs.size() - 1)];
          while (queued_beats_of(job) != 0 || (set_open && set_job == job))
            @(negedge core_clk);
          random_shape(k, m, lost);
          setup_job(job, k, m, lost);
        end

        // Every job streams once before any other is set up again, so each
        // descriptor is checked after the setups that followed it.
        job = (n < jobs.size()) ? jobs[n] : jobs[random_range(0, jobs.size() - 1)];
        stage_set(job, random_range(0, 3), random_range(0, 25));

        // an occasional wrong stored CRC or damaged line
        if (random_chance(15)) begin
          position = find_staged(int'(job_used_index[job][random_range(0, job_k[job] - 1)]), 63);
          beat     = staged[position];
          beat.crc = beat.crc ^ (32'd1 << random_range(0, 31));
          staged[position] = beat;
        end
        if (random_chance(10)) begin
          position  = random_range(0, staged.size() - 1);
          beat      = staged[position];
          beat.data = beat.data ^ (512'd1 << random_range(0, 511));
          staged[position] = beat;
        end
        release_staged();
        while (beat_queue.size() > 900)
          @(negedge core_clk);
      end

      wait_quiet("random");
      checkpoint("random");
      foreach (jobs[i])
        check_job_state(jobs[i], "random");

      note($sformatf("same-line hits: %0d in consecutive cycles, %0d two cycles apart", same_line_next, same_line_gap));
      if (same_line_next == 0 || same_line_gap == 0)
        fail("random traffic produced no same-line hits");
    endtask

    // =========================================================================
    // Test: backpressure
    // =========================================================================

    static task automatic test_backpressure();
      longint accepted_before;
      longint held;
      longint resume_edge;
      longint reason_gone;
      int     done_before [4];
      int     lanes;

      watchdog_edges = 40000;
      power_up(12, 10);
      read_lanes(lanes);
      write_enable(5'h10);
      setup_job(1, 2, 4, 16'h002D);
      setup_job(2, 3, 2, 16'h0002);
      setup_job(3, 5, 3, 16'h0041);

      // output held: two sets fill both banks, the third waits
      ready_mode = READY_LOW;
      set_open_edges.delete();
      accepted_before = accepted_beats;
      for (int n = 0; n < 3; n++) begin
        stage_set(1, ROUND_ROBIN, 0);
        release_staged();
      end
      wait_accepted(accepted_before + 256, "backpressure fill");
      wait_cycles(400);
      held = accepted_beats;
      if (held - accepted_before > 256 + SKID_LIMIT)
        fail($sformatf("input took %0d beats with both banks full", held - accepted_before));
      // 128 beats at one beat every 64 / lanes cycles
      if (set_open_edges.size() >= 2 && set_open_edges[1] - set_open_edges[0] > 128 * 64 / lanes + 2)
        fail($sformatf("second set opened %0d cycles after the first, with a bank free", set_open_edges[1] - set_open_edges[0]));
      if (frag_ready !== 1'b0)
        fail("frag_ready high with both banks full");
      if (rebuilt_valid !== 1'b1)
        fail("rebuilt_valid low with two chunk sets waiting");

      // release: input resumes soon after the first drains end
      for (int p = 0; p < 4; p++)
        done_before[p] = chunk_done_edges[p].size();
      ready_mode = READY_HIGH;
      while (accepted_beats == held)
        @(negedge core_clk);
      resume_edge = last_accept_edge;
      wait_quiet("backpressure release");
      reason_gone = 0;
      for (int p = 0; p < 4; p++)
        if (chunk_done_edges[p].size() > done_before[p] && chunk_done_edges[p][done_before[p]] > reason_gone)
          reason_gone = chunk_done_edges[p][done_before[p]];
      if (resume_edge > reason_gone + READY_RECOVERY_CYCLES + 1)
        fail($sformatf("input resumed %0d cycles after the first drains ended", resume_edge - reason_gone));
      if (resume_edge != reason_gone + BANK_RESUME_EDGES)
        fail($sformatf("input resumed %0d edges after the last line 63 that held a bank, expected %0d",
                       resume_edge - reason_gone, BANK_RESUME_EDGES));
      checkpoint("backpressure fill");

      // long random low periods on the output, mixed lost counts
      ready_mode         = READY_RANDOM;
      ready_high_percent = 35;
      ready_burst_max    = 300;
      for (int n = 0; n < 7; n++) begin
        stage_set(1 + (n % 3), random_range(0, 3), (n == 3) ? 20 : 0);
        release_staged();
      end
      wait_sent("backpressure random");
      ready_mode = READY_HIGH;
      wait_quiet("backpressure random");
      checkpoint("backpressure random");

      // One partition draining alone. Five sets wait in turn for a bank of
      // partition 0, and each time the output runs at full rate until the
      // waiting set has found its bank, so that the resume edge holds for
      // both banks and for a bank freed while the other holds a set. The
      // output then stalls at random, so that no other drain fills a gap.
      ready_mode      = READY_LOW;
      accepted_before = accepted_beats;
      for (int n = 0; n < 5; n++) begin
        stage_set(2, SEQUENTIAL, 0);
        release_staged();
      end
      wait_accepted(accepted_before + 2 * 192, "backpressure one drain fill");
      for (int wait_number = 0; wait_number < 3; wait_number++) begin
        ready_mode = READY_LOW;
        wait_cycles(wait_number == 0 ? 40 : 200 * 64 / lanes + 60);
        if (frag_ready !== 1'b0)
          fail($sformatf("bench: set %0d of job 2 is not waiting for a bank", wait_number + 3));
        held           = accepted_beats;
        done_before[0] = chunk_done_edges[0].size();
        ready_mode     = READY_HIGH;
        while (accepted_beats == held)
          @(negedge core_clk);
        resume_edge = last_accept_edge;
        if (chunk_done_edges[0].size() == done_before[0])
          fail("input resumed before partition 0's line 63 was taken");
        else if (resume_edge != chunk_done_edges[0][done_before[0]] + BANK_RESUME_EDGES)
          fail($sformatf("input resumed %0d edges after partition 0's line 63, expected %0d",
                         resume_edge - chunk_done_edges[0][done_before[0]], BANK_RESUME_EDGES));
      end
      ready_mode         = READY_RANDOM;
      ready_high_percent = 50;
      ready_burst_max    = 6;
      wait_sent("backpressure one drain");
      ready_mode = READY_HIGH;
      wait_quiet("backpressure one drain");
      checkpoint("backpressure one drain");

      // a stall of six cycles at each point around the boundary between two
      // chunks of one partition, with the second set already complete
      for (int delay = 52; delay < 68; delay++) begin
        ready_mode = READY_LOW;
        for (int n = 0; n < 2; n++) begin
          stage_set(2, SEQUENTIAL, 0);
          release_staged();
        end
        wait_sent("backpressure boundary");
        wait_cycles(30);
        ready_mode = READY_HIGH;
        wait_cycles(delay);
        ready_mode = READY_LOW;
        wait_cycles(6);
        ready_mode = READY_HIGH;
        check_held_beats(0, $sformatf("backpressure boundary, stall after %0d cycles", delay));
        wait_quiet("backpressure boundary");
      end
      checkpoint("backpressure boundary");
    endtask

    // The drain of the partition holds four lines when its out_ready falls,
    // also across a bank swap, and the egress holds two more in its output and
    // skid registers. All six leave back to back once rebuilt_ready rises,
    // fewer only where the complete sets of the partition have fewer lines left.
    static task automatic check_held_beats(int partition, string where);
      int lines_left;
      int expected;

      lines_left = 0;
      foreach (expected_chunks[partition][n])
        lines_left += 64;
      lines_left -= head_line[partition];
      expected = (lines_left < HELD_BEATS) ? lines_left : HELD_BEATS;
      for (int beat = 0; beat < expected; beat++) begin
        @(posedge sample_point);
        if (rebuilt_valid !== 1'b1 || rebuilt_ready !== 1'b1) begin
          fail($sformatf("%s: rebuilt_valid low at beat %0d of %0d held after the stall",
                         where, beat, expected));
          break;
        end
      end
    endtask

    // =========================================================================
    // Test: core reset alone
    // =========================================================================

    // Applies a core reset while the mover keeps going. The queue is cut down to the
    // beat on the port, and one more beat is offered in the first cycle after the reset.
    static task automatic core_reset_in_traffic(int cycles, int access_job);
      longint first_edge;
      longint release_edge;
      beat_t  access;

      fork
        apply_core_reset(cycles, first_edge, release_edge);
        begin
          @(negedge core_clk);
          trim_queue(0);
        end
      join
      make_stripe(access_job);
      access            = stripe_beat(access_job, int'(job_used_index[access_job][0]), 0);
      access.not_before = 32'(release_edge + 1);
      beat_queue.push_back(access);
    endtask

    static task automatic test_reset_core();
      logic [1:0]  response;
      longint      first_edge;
      longint      release_edge;
      int          jobs [3];

      watchdog_edges = 40000;
      power_up(10, 9);
      write_enable(5'h1F);
      jobs = '{10, 11, 12};
      setup_job(10, 8, 4, 16'h0624);
      setup_job(11, 3, 1, 16'h0008);
      setup_job(12, 2, 4, 16'h0039);

      // minimum length, mid-traffic, beat offered in the first cycle after
      ready_mode         = READY_RANDOM;
      ready_high_percent = 80;
      ready_burst_max    = 8;
      stage_set(10, LOCKSTEP, 5);
      stage_set(11, SHUFFLED, 0);
      stage_set(10, ROUND_ROBIN, 0);
      release_staged();
      wait_accepted(accepted_beats + 600 + random_range(0, 300), "reset_core traffic");
      core_reset_in_traffic(CORE_RESET_CYCLES, 10);
      wait_quiet("reset_core minimum");
      checkpoint("reset_core minimum");
      for (int i = 0; i < 3; i++)
        check_job_state(jobs[i], "reset_core minimum");
      restart_halted_jobs();
      stage_set(10, SHUFFLED, 0);
      stage_set(11, LOCKSTEP, 0);
      release_staged();
      wait_quiet("reset_core restart");
      checkpoint("reset_core restart");

      // register access while the core side is in reset
      fork
        apply_core_reset(240, first_edge, release_edge);
        begin
          wait_cycles(6);
          read_expect(STATUS_ADDRESS, 32'h1, 32'h1, "STATUS during core reset");
          start_setup(13, 2, 1, 16'h1, response);
          send_command(RESTART, 10, response);
          read_expect(CONFIG_ADDRESS, 32'h0004_C400, 32'hFFFF_FF00, "CONFIG during core reset");
          read_expect(JOB_ADDRESS, 32'd10, '1, "JOB during core reset");
          check_job_state(10, "during core reset");
          if (core_rst_n !== 1'b0)
            fail("bench: core reset ended before the register accesses");
        end
      join
      wait_cycles(30);
      read_expect(STATUS_ADDRESS, 32'h0, 32'h1, "STATUS after core reset");
      check_job_state(13, "after core reset");
      restart_halted_jobs();

      // output stalled when the reset comes, then a full job after restart
      ready_mode = READY_LOW;
      for (int n = 0; n < 3; n++)
        stage_set(12, ROUND_ROBIN, 0);
      release_staged();
      wait_cycles(600);
      if (rebuilt_valid !== 1'b1 || frag_ready !== 1'b0)
        fail("output and input not stalled before the core reset");
      core_reset_in_traffic(CORE_RESET_CYCLES, 12);
      for (int n = 0; n < 60; n++) begin
        @(posedge sample_point);
        if (rebuilt_valid !== 1'b0)
          fail("rebuilt_valid high after a core reset with no set in flight");
      end
      ready_mode = READY_HIGH;
      wait_quiet("reset_core stalled");
      checkpoint("reset_core stalled");
      check_job_state(12, "reset_core stalled");
      restart_halted_jobs();
      stage_set(12, SHUFFLED, 0);
      release_staged();
      wait_quiet("reset_core stalled restart");
      checkpoint("reset_core stalled restart");

      // random points in random traffic
      for (int round = 0; round < 2; round++) begin
        ready_mode         = READY_RANDOM;
        ready_high_percent = random_range(30, 95);
        ready_burst_max    = random_range(1, 60);
        for (int n = 0; n < 3; n++)
          stage_set(jobs[random_range(0, 2)], random_range(0, 3), random_range(0, 20));
        release_staged();
        wait_cycles(random_range(20, 1200));
        core_reset_in_traffic(CORE_RESET_CYCLES + random_range(0, 4), jobs[random_range(0, 2)]);
        ready_mode = READY_HIGH;
        wait_quiet("reset_core random");
        checkpoint("reset_core random");
        restart_halted_jobs();
      end

      for (int i = 0; i < 3; i++) begin
        stage_set(jobs[i], random_range(0, 3), 0);
        release_staged();
      end
      wait_quiet("reset_core final");
      checkpoint("reset_core final");
    endtask

    // =========================================================================
    // Test: ctrl reset alone
    // =========================================================================

    // Stops the mover with no beat waiting, resets the ctrl side and offers one beat
    // late in the reset, then reads a register in the first ctrl cycle after it.
    static task automatic ctrl_reset_in_traffic(int late_job, bit require_open);
      longint first_edge;
      beat_t  late;

      mover_paused = 1'b1;
      do
        @(negedge core_clk);
      while (head_presented);
      trim_queue(0);
      wait_cycles(6);
      if (require_open && !set_open)
        fail("bench: no set open when the ctrl reset was placed");

      do
        @(negedge core_clk);
      while (ctrl_clk != 1'b0);
      ctrl_rst_n = 1'b0;
      first_edge = edge_count + 1;
      make_stripe(late_job);
      late            = stripe_beat(late_job, int'(job_used_index[late_job][0]), 0);
      late.not_before = 32'(first_edge + 2 * CTRL_RESET_CYCLES - 2);
      beat_queue.push_back(late);
      mover_paused = 1'b0;
      repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
      @(negedge core_clk);
      ctrl_rst_n = 1'b1;
      read_expect(IRQ_ENABLE_ADDRESS, 32'h0, '1, "IRQ_ENABLE in the first cycle after ctrl reset");
    endtask

    static task automatic check_ctrl_registers_cleared(string where);
      read_expect(JOB_ADDRESS,   32'h0, '1, {where, ": JOB"});
      read_expect(SHAPE_ADDRESS, 32'h0, '1, {where, ": SHAPE"});
      read_expect(LOST_ADDRESS,  32'h0, '1, {where, ": LOST"});
    endtask

    static task automatic test_reset_ctrl();
      logic [1:0]  response;
      logic [31:0] value;
      bit          completed;
      longint      accept_edge;
      longint      first_edge;
      longint      release_edge;
      longint      beats_before;
      int          delays [3];

      watchdog_edges = 40000;
      power_up(12, 10);
      write_enable(5'h1F);
      setup_job(20, 6, 3, 16'h0081);
      setup_job(21, 4, 2, 16'h0020);

      // minimum length, mid-set
      ready_mode         = READY_RANDOM;
      ready_high_percent = 75;
      ready_burst_max    = 10;
      stage_set(20, LOCKSTEP, 0);
      stage_set(21, SHUFFLED, 10);
      stage_set(20, ROUND_ROBIN, 0);
      release_staged();
      wait_accepted(accepted_beats + 640 + random_range(20, 300), "reset_ctrl traffic");
      ctrl_reset_in_traffic(21, 1'b1);
      check_ctrl_registers_cleared("reset_ctrl minimum");
      ready_mode = READY_HIGH;
      wait_quiet("reset_ctrl minimum");
      checkpoint("reset_ctrl minimum");
      check_job_state(20, "reset_ctrl minimum");
      check_job_state(21, "reset_ctrl minimum");

      write_enable(5'h1F);
      setup_job(20, 6, 3, 16'h0102);
      setup_job(21, 4, 2, 16'h0021);
      stage_set(21, LOCKSTEP, 0);
      stage_set(20, SHUFFLED, 0);
      release_staged();
      wait_quiet("reset_ctrl after");
      checkpoint("reset_ctrl after");

      // during a setup
      delays = '{2, 30, 150};
      for (int i = 0; i < 3; i++) begin
        start_setup(22, 12, 4, 16'hA021, response);
        repeat (delays[i]) @(posedge ctrl_clk);
        apply_ctrl_reset(CTRL_RESET_CYCLES, first_edge, release_edge);
        read_expect(STATUS_ADDRESS, 32'h0, 32'h7, "STATUS after ctrl reset during setup");
        check_job_state(22, "ctrl reset during setup");
        check_irq("ctrl reset during setup");
        check_ctrl_registers_cleared("ctrl reset during setup");
      end

      // after a read outside the map, whose error must not come back after the reset
      read_register(12'h040, value, response);
      if (response !== SLVERR)
        fail("bench: read outside the map answered OKAY");
      apply_ctrl_reset(CTRL_RESET_CYCLES, first_edge, release_edge);
      repeat (4) @(posedge ctrl_clk);

      // in each cycle of a register read and of a register write
      for (int delay = 0; delay < 5; delay++) begin
        for (int kind = 0; kind < 2; kind++) begin
          fork
            begin
              if (kind == 0)
                axi_read(IRQ_ENABLE_ADDRESS, value, response, completed, accept_edge);
              else
                axi_write(IRQ_ENABLE_ADDRESS, 32'h1F, 4'hF, response, completed, accept_edge);
            end
            begin
              repeat (delay) @(posedge ctrl_clk);
              apply_ctrl_reset(CTRL_RESET_CYCLES, first_edge, release_edge);
            end
          join
          read_expect(IRQ_ENABLE_ADDRESS, 32'h0, '1, "IRQ_ENABLE after a ctrl reset during an access");
          check_ctrl_registers_cleared("ctrl reset during an access");
        end
      end

      write_enable(5'h1F);
      setup_job(22, 12, 4, 16'h0C03);
      setup_job(21, 4, 2, 16'h0003);
      stage_set(22, LOCKSTEP, 0);
      release_staged();
      wait_quiet("reset_ctrl setup");
      checkpoint("reset_ctrl setup");

      // drains go on through the reset
      ready_mode         = READY_RANDOM;
      ready_high_percent = 30;
      ready_burst_max    = 4;
      stage_set(21, ROUND_ROBIN, 0);
      stage_set(21, SHUFFLED, 0);
      release_staged();
      wait_sent("reset_ctrl drains");
      wait_cycles(8);

      // With 32 lanes the first set may have drained before the last beat
      // was sent, so the reset waits for the second drain. The output then
      // takes a beat in every cycle of the reset.
      while (rebuilt_valid !== 1'b1)
        @(negedge core_clk);
      ready_mode   = READY_HIGH;
      beats_before = output_beats_taken;
      apply_ctrl_reset(CTRL_RESET_CYCLES, first_edge, release_edge);
      if (output_beats_taken == beats_before)
        fail("no rebuilt beat left during the ctrl reset");
      wait_quiet("reset_ctrl drains");
      checkpoint("reset_ctrl drains");

      // random point of random traffic
      write_enable(5'(random32()));
      setup_job(20, 6, 3, 16'h0011);
      setup_job(21, 4, 2, 16'h0024);
      ready_mode         = READY_RANDOM;
      ready_high_percent = random_range(40, 95);
      ready_burst_max    = random_range(1, 30);
      for (int n = 0; n < 3; n++)
        stage_set(20 + random_range(0, 1), random_range(0, 3), random_range(0, 20));
      release_staged();
      wait_cycles(random_range(50, 900));
      ctrl_reset_in_traffic(20, 1'b0);
      ready_mode = READY_HIGH;
      wait_quiet("reset_ctrl random");
      checkpoint("reset_ctrl random");
      check_ctrl_registers_cleared("reset_ctrl random");

      write_enable(5'h1F);
      setup_job(20, 6, 3, 16'h0180);
      stage_set(20, LOCKSTEP, 0);
      release_staged();
      wait_quiet("reset_ctrl final");
      checkpoint("reset_ctrl final");
    endtask

    // =========================================================================
    // Test: both resets
    // =========================================================================

    // Drives the write at the next drive point and places a reset so that it is
    // first sampled delay core edges after the planned write acceptance.
    static task automatic write_with_reset(input  logic [11:0] address,
                                    input  logic [31:0] data,
                                    input  int          which,
                                    input  int          delay,
                                    output logic [1:0]  response,
                                    output bit          completed,
                                    output longint      accept_edge,
                                    output longint      reset_edge);
      longint planned;

      ctrl_drive_point();
      planned    = edge_count + 4;
      reset_edge = planned + delay;
      fork
        axi_write(address, data, 4'hF, response, completed, accept_edge);
        begin
          while (edge_count + 1 < reset_edge)
            @(negedge core_clk);
          fork
            if (which != 1) begin
              core_rst_n = 1'b0;
              repeat (CORE_RESET_CYCLES) @(posedge core_clk);
              @(negedge core_clk);
              core_rst_n = 1'b1;
            end
            if (which != 0) begin
              ctrl_rst_n = 1'b0;
              repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
              @(negedge core_clk);
              ctrl_rst_n = 1'b1;
            end
          join
        end
      join
    endtask

    static task automatic wait_setup_idle();
      logic [31:0] status;
      logic [1:0]  response;
      longint      limit;

      limit = edge_count + 2 * (SETUP_LIMIT + 24);
      do
        read_register(STATUS_ADDRESS, status, response);
      while (status[1] && edge_count < limit);
      if (status[1])
        fail("setup still busy after a reset");
    endtask

    // One SETUP (kind 0) or COMMAND (kind 1) with a core (0), ctrl (1) or both (2) reset placed in it.
    static task automatic transfer_with_reset(int kind, int which, int delay, int setup_target, int command_target);
      logic [1:0]  response;
      logic [31:0] state;
      logic [31:0] status;
      logic [1:0]  read_response;
      bit          completed;
      longint      accept_edge;
      longint      reset_edge;
      int          expected;
      string       where;

      where = $sformatf("%s with %s reset at +%0d", (kind == 0) ? "SETUP" : "COMMAND",
                        (which == 0) ? "core" : (which == 1) ? "ctrl" : "both", delay);

      if (kind == 0) begin
        write_descriptor(setup_target, 12, 4, 16'h8421);
        clear_irq_bits(5'h1F);
        write_with_reset(SETUP_ADDRESS, 32'h0, which, delay, response, completed, accept_edge, reset_edge);
      end else begin
        write_expect(JOB_ADDRESS, 32'(command_target), OKAY, "JOB");
        clear_irq_bits(5'h1F);
        write_with_reset(COMMAND_ADDRESS, 32'(INVALIDATE), which, delay, response, completed, accept_edge, reset_edge);
      end
      if (which == 0 && !completed)
        fail($sformatf("%s: write did not complete", where));

      wait_cycles(8);
      wait_setup_idle();
      read_register(IRQ_STATUS_ADDRESS, status, read_response);

      // allowed outcomes
      if (kind == 0) begin
        read_register(JOB_STATE_ADDRESS + 12'(4 * setup_target), state, read_response);
        expected = INVALID;
        if (which == 0 && response === OKAY && state[1:0] == 2'(HALTED) && status[1:0] == 2'b01) begin
          pending_k[setup_target]    = 12;
          pending_m[setup_target]    = 4;
          pending_lost[setup_target] = 16'h8421;
          install_job(setup_target, HALTED);
          expected = HALTED;
        end
        if (state[1:0] != 2'(expected))
          fail($sformatf("%s: job %0d in state %0d, expected %0d", where, setup_target, state[1:0], expected));
        if (which == 0 && completed && response === OKAY && expected == INVALID && status[1:0] != 2'b10)
          fail($sformatf("%s: OKAY but IRQ_STATUS 0x%02x has no setup failed", where, status[4:0]));
        if (which == 0 && completed && response === SLVERR && status[1:0] != 2'b00)
          fail($sformatf("%s: SLVERR but IRQ_STATUS 0x%02x", where, status[4:0]));
        if (which != 0 && status[1:0] != 2'b00)
          fail($sformatf("%s: IRQ_STATUS 0x%02x after an abandoned setup", where, status[4:0]));
        if (expected == INVALID)
          job_state_model[setup_target] = INVALID;
      end else begin
        read_register(JOB_STATE_ADDRESS + 12'(4 * command_target), state, read_response);
        // An answer overtaken by a core reset is SLVERR, and the command may
        // have run before the reset (Imber-ECR interface, section 7.2).
        expected = (which == 0 && response === SLVERR && state[1:0] == 2'(INVALID)) ? INVALID
                 : (which == 0 && response === SLVERR) ? HALTED : INVALID;
        if (state[1:0] != 2'(expected))
          fail($sformatf("%s: INVALIDATE answered %s, job %0d in state %0d", where,
                         response_name(response), command_target, state[1:0]));
        job_state_model[command_target] = int'(state[1:0]);
      end
      if (completed && response !== OKAY && response !== SLVERR)
        fail($sformatf("%s: response %b", where, response));
      if (verbose)
        note($sformatf("%s: accepted at %0d, reset at %0d, %s", where, accept_edge, reset_edge,
                       completed ? response_name(response) : "abandoned"));

      clear_irq_bits(5'h1F);
      irq_model     = '0;
      irq_uncertain = '0;
      setup_pending_job = -1;
    endtask

    static task automatic prove_alive(int job, string where);
      if (job_state_model[job] == HALTED)
        restart_job(job);
      else if (job_state_model[job] != VALID)
        setup_job(job, 1, 1, 16'h0001);
      stage_set(job, SEQUENTIAL, 0);
      release_staged();
      wait_quiet(where);
      check_counters(where);
    endtask

    static task automatic test_reset_both();
      logic [1:0]  response;
      logic [31:0] value;
      longint      accept_edge;
      longint      response_edge;
      int          setup_length;
      int          command_length;
      int          setup_target;
      int          command_target;
      beat_t       access;

      watchdog_edges = 60000;

      // power-up from a random state at the minimum lengths, with an access right after each
      core_rst_n = 1'b0;
      ctrl_rst_n = 1'b0;
      access            = junk_beat(9, 0, 0);
      access.not_before = 32'(CORE_RESET_CYCLES + 2);
      beat_queue.push_back(access);
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
          @(negedge core_clk);
          ctrl_rst_n = 1'b1;
          read_expect(CONFIG_ADDRESS, 32'h0004_C400, 32'hFFFF_FF00, "CONFIG in the first cycle after reset");
        end
      join
      wait_quiet("reset_both power-up");
      checkpoint("reset_both power-up");
      check_ctrl_registers_cleared("reset_both power-up");
      read_expect(IRQ_ENABLE_ADDRESS, 32'h0, '1, "reset_both power-up: IRQ_ENABLE");
      for (int job = 0; job < 64; job++)
        check_job_state(job, "reset_both power-up");

      // random point of random traffic
      write_enable(5'h1F);
      setup_job(40, 5, 2, 16'h0012);
      setup_job(41, 9, 4, 16'h1C00);
      ready_mode         = READY_RANDOM;
      ready_high_percent = 70;
      ready_burst_max    = 12;
      stage_set(40, SHUFFLED, 10);
      stage_set(41, LOCKSTEP, 0);
      stage_set(40, ROUND_ROBIN, 0);
      release_staged();
      wait_cycles(random_range(40, 900));
      mover_paused = 1'b1;
      apply_both_resets(CORE_RESET_CYCLES, CTRL_RESET_CYCLES);
      trim_queue(0);
      mover_paused = 1'b0;
      for (int n = 0; n < 40; n++) begin
        @(posedge sample_point);
        if (rebuilt_valid !== 1'b0)
          fail("rebuilt_valid high after both resets");
      end
      ready_mode = READY_HIGH;
      wait_quiet("reset_both traffic");
      irq_uncertain = '0;
      irq_model     = '0;
      checkpoint("reset_both traffic");
      check_ctrl_registers_cleared("reset_both traffic");
      check_job_state(40, "reset_both traffic");
      check_job_state(41, "reset_both traffic");

      // transfer lengths without a reset
      setup_target   = 42;
      command_target = 43;
      write_descriptor(setup_target, 12, 4, 16'h8421);
      clear_irq_bits(5'h1F);
      begin
        bit completed;
        ctrl_drive_point();
        axi_write(SETUP_ADDRESS, 32'h0, 4'hF, response, completed, accept_edge);
        response_edge = edge_count;
        if (response !== OKAY)
          fail($sformatf("SETUP of job %0d returned %s", setup_target, response_name(response)));
        job_state_model[setup_target] = IN_SETUP;
        pending_k[setup_target]       = 12;
        pending_m[setup_target]       = 4;
        pending_lost[setup_target]    = 16'h8421;
        setup_pending_job             = setup_target;
        setup_accept_edge             = accept_edge;
      end
      setup_length = int'(response_edge - accept_edge);
      finish_setup(setup_target);
      setup_job(command_target, 1, 1, 16'h0001);
      write_expect(JOB_ADDRESS, 32'(setup_target), OKAY, "JOB");
      begin
        bit completed;
        axi_write(COMMAND_ADDRESS, 32'(INVALIDATE), 4'hF, response, completed, accept_edge);
        response_edge = edge_count;
        if (response !== OKAY)
          fail($sformatf("INVALIDATE of job %0d returned %s", setup_target, response_name(response)));
        job_state_model[setup_target] = INVALID;
      end
      command_length = int'(response_edge - accept_edge);
      note($sformatf("SETUP takes %0d core cycles from acceptance to response, COMMAND %0d, a 12-fragment setup %0d ctrl cycles",
                     setup_length, command_length, setup_cycles_max));
      clear_irq_bits(5'h1F);

      // resets in every cycle of a SETUP and of a COMMAND
      for (int which = 0; which < 3; which++) begin
        for (int delay = -1; delay <= setup_length + 2; delay++) begin
          transfer_with_reset(0, which, delay, setup_target, command_target);
          if (which != 0)
            write_enable(5'h1F);
        end
        prove_alive(command_target, "after SETUP resets");
        for (int delay = -1; delay <= command_length + 2; delay++) begin
          if (job_state_model[command_target] == HALTED)
            restart_job(command_target);
          else if (job_state_model[command_target] != VALID)
            setup_job(command_target, 1, 1, 16'h0001);
          transfer_with_reset(1, which, delay, setup_target, command_target);
          if (which != 0)
            write_enable(5'h1F);
        end
        prove_alive(command_target, "after COMMAND resets");
      end

      setup_job(setup_target, 12, 4, 16'h0C30);
      stage_set(setup_target, SHUFFLED, 0);
      release_staged();
      wait_quiet("reset_both final");
      checkpoint("reset_both final");
    endtask

    // =========================================================================
    // Test: setup races
    // =========================================================================

    // A core reset some ctrl cycles into a setup. Either the setup fails and the job
    // stays invalid, or it finished first and the job is halted with the new rows.
    static task automatic core_reset_during_setup(int job, int k, int m, logic [15:0] lost, int delay);
      logic [1:0]  response;
      logic [31:0] state;
      logic [31:0] status;
      longint      first_edge;
      longint      release_edge;
      string       where;

      where = $sformatf("core reset %0d ctrl cycles into a setup", delay);
      start_setup(job, k, m, lost, response);
      repeat (delay) @(posedge ctrl_clk);
      apply_core_reset(CORE_RESET_CYCLES, first_edge, release_edge);
      wait_cycles(8);
      wait_setup_idle();
      read_register(JOB_STATE_ADDRESS + 12'(4 * job), state, response);
      read_register(IRQ_STATUS_ADDRESS, status, response);
      if (state[1:0] == 2'(INVALID)) begin
        if (status[1:0] != 2'b10)
          fail($sformatf("%s: job invalid, IRQ_STATUS 0x%02x", where, status[4:0]));
        job_state_model[job] = INVALID;
      end else if (state[1:0] == 2'(HALTED)) begin
        if (status[1:0] != 2'b01)
          fail($sformatf("%s: job halted, IRQ_STATUS 0x%02x", where, status[4:0]));
        install_job(job, HALTED);
      end else begin
        fail($sformatf("%s: job %0d in state %0d", where, job, state[1:0]));
        job_state_model[job] = int'(state[1:0]);
      end
      note($sformatf("%s: job %0d %s", where, job, (state[1:0] == 2'(HALTED)) ? "was already valid" : "failed"));
      clear_irq_bits(5'h1F);
      irq_model     = '0;
      irq_uncertain = '0;

      // beats of an invalid job are dropped
      if (job_state_model[job] == INVALID) begin
        make_stripe(job);
        for (int offset = 0; offset < 16; offset++)
          beat_queue.push_back(junk_beat(job, 0, offset));
        wait_quiet(where);
        check_counters(where);
        setup_job(job, k, m, lost);
      end else begin
        restart_job(job);
      end
      restart_halted_jobs();
      stage_set(job, SHUFFLED, 0);
      release_staged();
      wait_quiet(where);
      checkpoint(where);
    endtask

    // A SETUP of a valid job while its first beat arrives delay core edges after
    // the planned acceptance of the write.
    static task automatic setup_race_once(int job, int delay);
      logic [15:0] new_lost;
      logic [1:0]  response;
      bit          completed;
      longint      accept_edge;
      longint      planned;
      longint      limit;
      beat_t       first;
      int          first_index;

      new_lost = (job_lost[job] == 16'h0001) ? 16'h0002 : 16'h0001;
      write_descriptor(job, 2, 2, new_lost);
      clear_irq_bits(5'b00011);

      make_stripe(job);
      first_index      = int'(job_used_index[job][0]);
      first            = stripe_beat(job, first_index, 0);
      first.race       = 1'b1;
      ctrl_drive_point();
      planned          = edge_count + 4;
      first.not_before = 32'(planned + delay);
      beat_queue.push_back(first);
      axi_write(SETUP_ADDRESS, random32(), 4'hF, response, completed, accept_edge);

      limit = edge_count + 400;
      while (deferred_beats.size() == 0 && edge_count < limit)
        @(negedge core_clk);
      if (!completed || deferred_beats.size() != 1) begin
        fail($sformatf("setup race %0d: write completed %0d, %0d race beats", delay, completed, deferred_beats.size()));
        deferred_beats.delete();
        deferred_edges.delete();
        return;
      end
      if (verbose)
        note($sformatf("setup race %0d: write accepted at %0d, beat at %0d, %s", delay, accept_edge,
                       deferred_edges[0], response_name(response)));
      if (deferred_edges[0] + PIPELINE_LIMIT <= accept_edge && response !== SLVERR)
        fail($sformatf("setup race: first beat at %0d, %0d cycles before the SETUP, yet %s",
                       deferred_edges[0], accept_edge - deferred_edges[0], response_name(response)));

      if (response === SLVERR) begin
        // the set opened first and rebuilds with the old rows
        race_refused++;
        model_beat(first);
        deferred_beats.delete();
        deferred_edges.delete();
        for (int n = 0; n < 64 * job_k[job]; n++) begin
          if (n / 64 == 0 && n % 64 == 0)
            continue;
          beat_queue.push_back(stripe_beat(job, int'(job_used_index[job][n / 64]), n % 64));
        end
        wait_quiet("setup race refused");
      end else if (response === OKAY) begin
        // the claim came first and the beat is dropped as one of a job in setup
        race_accepted++;
        job_state_model[job] = IN_SETUP;
        pending_k[job]       = 2;
        pending_m[job]       = 2;
        pending_lost[job]    = new_lost;
        setup_pending_job    = job;
        setup_accept_edge    = accept_edge;
        model_beat(first);
        deferred_beats.delete();
        deferred_edges.delete();
        finish_setup(job);
        stage_set(job, ROUND_ROBIN, 0);
        release_staged();
        wait_quiet("setup race accepted");
      end else begin
        fail($sformatf("setup race: response %b", response));
      end
    endtask

    static task automatic test_setup_race();
      int     setup_time;
      longint stalls;
      longint taken;
      int     lanes;

      watchdog_edges = 90000;
      power_up(12, 10);
      read_lanes(lanes);
      write_enable(5'h1F);

      // setups while another job keeps coefficient macro 0 busy at full rate
      setup_job(30, 4, 4, 16'h000F);
      ready_mode = READY_HIGH;
      for (int n = 0; n < 5; n++)
        stage_set(30, ROUND_ROBIN, 0);
      release_staged();
      wait_cycles(40);
      setup_job(31, 12, 4, 16'h9021);
      if (beat_queue.size() < 1500) begin
        for (int n = 0; n < 6; n++)
          stage_set(30, ROUND_ROBIN, 0);
        release_staged();
      end
      if (beat_queue.size() < 1500) begin
        for (int n = 0; n < 6; n++)
          stage_set(30, ROUND_ROBIN, 0);
        release_staged();
      end
      setup_job(32, 3, 1, 16'h0004);
      setup_job(33, 4, 2, 16'h0012);
      if (beat_queue.size() == 0)
        fail("bench: macro-0 stream ended before the setups");
      wait_quiet("setup_race macro 0");
      checkpoint("setup_race macro 0");
      stage_set(31, SHUFFLED, 0);
      stage_set(32, LOCKSTEP, 0);
      stage_set(33, ROUND_ROBIN, 0);
      release_staged();
      wait_quiet("setup_race new jobs");
      checkpoint("setup_race new jobs");

      // A job with four used fragments reads macro 0 alone, and one lost
      // fragment leaves every bank free. During a setup of twelve words the
      // input can then stall only for the four words of macro 0.
      setup_job(38, 4, 1, 16'h0001);
      for (int n = 0; n < 8; n++)
        stage_set(38, ROUND_ROBIN, 0);
      release_staged();
      wait_cycles(40);
      // With 32 lanes the ingress takes a beat every second cycle, so each
      // beat taken also accounts for one throttled cycle
      stalls = stalled_cycles;
      taken  = accepted_beats;
      setup_job(39, 12, 4, 16'h9021);
      stalls = stalled_cycles - stalls - (accepted_beats - taken) * (64 / lanes - 1);
      note($sformatf("a 12-word setup stalled the macro-0 stream for %0d cycles", stalls));
      if (beat_queue.size() == 0)
        fail("bench: macro-0 stream ended before the setup");
      if (stalls > 4)
        fail($sformatf("input stalled %0d cycles during a setup, with 4 words for the streamed macro", stalls));
      stage_set(39, SHUFFLED, 0);
      release_staged();
      wait_quiet("setup_race stalls");
      checkpoint("setup_race stalls");

      // macros 0, 1 and 2 busy in turn
      for (int n = 0; n < 3; n++)
        stage_set(31, SEQUENTIAL, 0);
      release_staged();
      wait_cycles(20);
      setup_job(34, 12, 3, 16'h4010);
      setup_job(35, 9, 4, 16'h0F00);
      wait_quiet("setup_race all macros");
      stage_set(34, SHUFFLED, 0);
      stage_set(35, LOCKSTEP, 0);
      release_staged();
      wait_quiet("setup_race all macros");
      checkpoint("setup_race all macros");

      // core reset during a setup, placed by the measured setup time
      setup_cycles_max = 0;
      setup_job(36, 6, 3, 16'h0110);
      setup_time = setup_cycles_max;
      note($sformatf("6-fragment setup takes %0d ctrl cycles", setup_time));
      core_reset_during_setup(36, 6, 3, 16'h0021, 1);
      core_reset_during_setup(36, 6, 3, 16'h0102, setup_time / 3);
      core_reset_during_setup(36, 6, 3, 16'h0084, setup_time * 4 / 5);
      core_reset_during_setup(36, 6, 3, 16'h0006, setup_time + 40);

      // SETUP racing the first beat of a set of the same job
      setup_job(37, 2, 2, 16'h0001);
      race_refused  = 0;
      race_accepted = 0;
      for (int delay = -PIPELINE_LIMIT - 1; delay <= 10; delay++)
        setup_race_once(37, delay);
      note($sformatf("setup race sweep: %0d refused, %0d accepted", race_refused, race_accepted));
      if (race_refused == 0 || race_accepted == 0)
        fail("setup race sweep did not cross the decision edge");
      checkpoint("setup_race sweep");
    endtask

    // =========================================================================
    // Bank waits
    // =========================================================================

    // Two sets of the job fill both banks of every partition that it uses,
    // with the output held, and the first offered beats of a third set then
    // wait for a bank. The first waiting beats are marked as race beats, so
    // that they are modelled only once the command or reset has acted.
    static task automatic hold_two_sets(int job, string where);
      ready_mode = READY_LOW;
      for (int n = 0; n < 2; n++)
        stage_set(job, SEQUENTIAL, 0);
      release_staged();
      wait_sent(where);
    endtask

    // An accepted first beat, two sets held in every used partition and no
    // set open is a beat waiting for a bank, whatever holds it inside
    static task automatic check_bank_wait(int job, int waiting, bit behind, string where);
      wait_cycles(60);
      if (deferred_beats.size() != waiting)
        fail($sformatf("%s: %0d beats taken behind two full banks, expected %0d", where, deferred_beats.size(), waiting));
      if (behind && frag_ready !== 1'b0)
        fail($sformatf("%s: frag_ready high with a first beat and one more waiting", where));
      for (int p = 0; p < job_lost_count[job]; p++)
        if (expected_chunks[p].size() != 2 || head_line[p] != 0)
          fail($sformatf("bench: %s: partition %0d does not hold two sets", where, p));
      check_status(where);
      check_counters(where);
    endtask

    static task automatic fill_banks(int job, int waiting, int queued, string where);
      beat_t beat;

      hold_two_sets(job, where);
      stage_set(job, SHUFFLED, 0);
      if (queued > staged.size())
        queued = staged.size();
      for (int n = 0; n < queued; n++) begin
        beat = staged.pop_front();
        beat.race = n < waiting;
        beat_queue.push_back(beat);
      end
      staged.delete();
      check_bank_wait(job, waiting, queued > waiting, where);
    endtask

    // The waiting beats meet the job as the command or reset left it
    static function automatic void model_waiting();
      while (deferred_beats.size() != 0) begin
        model_beat(deferred_beats.pop_front());
        void'(deferred_edges.pop_front());
      end
    endfunction

    static task automatic release_waiting(string where);
      model_waiting();
      ready_mode = READY_HIGH;
      wait_quiet(where);
      checkpoint(where);
    endtask

    static task automatic test_bank_waits(int job);
      logic [1:0] response;
      longint     first_edge;
      longint     release_edge;

      ready_mode = READY_HIGH;
      setup_job(job, 3, 2, 16'h0005);

      // claim: granted, and the waiting beat and the one behind it are
      // dropped as beats of a job in setup
      fill_banks(job, 2, 2, "claim in a bank wait");
      start_setup(job, 4, 2, 16'h0030, response);
      model_waiting();
      if (response === OKAY)
        finish_setup(job);
      release_waiting("claim in a bank wait");
      check_job_state(job, "claim in a bank wait");
      stage_set(job, LOCKSTEP, 0);
      release_staged();
      wait_quiet("set after a claim in a bank wait");
      checkpoint("set after a claim in a bank wait");

      // abort: nothing to close, and the whole set follows once a bank is free
      fill_banks(job, 2, 12 * 64, "abort in a bank wait");
      send_command(ABORT, job, response);
      release_waiting("abort in a bank wait");
      check_job_state(job, "abort in a bank wait");

      // invalidate: granted, the waiting beat is dropped
      fill_banks(job, 1, 1, "invalidate in a bank wait");
      send_command(INVALIDATE, job, response);
      release_waiting("invalidate in a bank wait");
      check_job_state(job, "invalidate in a bank wait");
      setup_job(job, 3, 2, 16'h0005);

      // ctrl reset: the waiting beat is dropped as one of an invalid job
      fill_banks(job, 2, 2, "ctrl reset in a bank wait");
      apply_ctrl_reset(CTRL_RESET_CYCLES, first_edge, release_edge);
      release_waiting("ctrl reset in a bank wait");
      check_job_state(job, "ctrl reset in a bank wait");
      write_enable(5'h1F);
      setup_job(job, 3, 2, 16'h0005);
      stage_set(job, ROUND_ROBIN, 0);
      release_staged();
      wait_quiet("set after a ctrl reset in a bank wait");
      checkpoint("set after a ctrl reset in a bank wait");
    endtask

    // =========================================================================
    // New setup of a job during a bank wait
    // =========================================================================

    // Every beat of the current stripe under the job's descriptor, one used
    // fragment after another, less the first skipped lines of one fragment
    static function automatic void stage_stripe(int job, int skip_index, int skipped);
      int index;

      for (int s = 0; s < job_k[job]; s++) begin
        index = int'(job_used_index[job][s]);
        for (int offset = 0; offset < 64; offset++)
          if (index != skip_index || offset >= skipped)
            staged.push_back(stripe_beat(job, index, offset));
      end
    endfunction

    // The chunks of the job that left after mark carry exactly the indices of
    // the lost mask, each once for every set, all with the given error flag
    static function automatic void check_rebuilt_indices(int job, int mark, int sets, logic [15:0] lost,
                                                         bit error, string where);
      int seen [16];

      for (int index = 0; index < 16; index++)
        seen[index] = 0;
      for (int n = mark; n < finished_chunks.size(); n++) begin
        if (int'(finished_chunks[n].job) != job)
          continue;
        seen[finished_chunks[n].index]++;
        if (finished_chunks[n].error !== error)
          fail($sformatf("%s: chunk of job %0d index %0d left with rebuilt_error %0d, expected %0d",
                         where, job, finished_chunks[n].index, finished_chunks[n].error, error));
      end
      for (int index = 0; index < 16; index++)
        if (seen[index] != (lost[index] ? sets : 0))
          fail($sformatf("%s: %0d chunks of job %0d with rebuilt_index %0d, expected %0d",
                         where, seen[index], job, index, lost[index] ? sets : 0));
    endfunction

    // Two beats offered behind full banks, modelled once the host has acted
    static task automatic offer_two_waiting(int job, beat_t first, beat_t behind, string where);
      first.race  = 1'b1;
      behind.race = 1'b1;
      beat_queue.push_back(first);
      beat_queue.push_back(behind);
      check_bank_wait(job, 2, 1'b1, where);
    endtask

    // First beat of the job in the pending opener, and one behind it, while
    // the host sets the job up again with another lost mask. Both beats are
    // dropped as beats of a job in setup, whatever the job's state when a
    // bank frees. The mover then either starts the set again or carries on
    // with the old one, which breaks the order.
    static task automatic resetup_in_opener(int job, int k, int m, logic [15:0] old_lost,
                                            logic [15:0] new_lost, int index, bit carry_on);
      logic [1:0] response;
      int         mark;
      string      where;

      where = $sformatf("new setup of job %0d with its first beat waiting", job);
      if (carry_on)
        where = {where, ", old set carried on"};
      setup_job(job, k, m, old_lost);
      hold_two_sets(job, where);
      make_stripe(job);
      offer_two_waiting(job, stripe_beat(job, index, 0), stripe_beat(job, index, 1), where);

      start_setup(job, k, m, new_lost, response);
      model_waiting();
      if (response === OKAY)
        finish_setup(job);
      check_status(where);
      check_counters(where);

      if (carry_on) begin
        for (int offset = 2; offset < 8; offset++)
          beat_queue.push_back(stripe_beat(job, index, offset));
        wait_sent(where);
      end
      ready_mode = READY_HIGH;
      wait_quiet(where);
      checkpoint(where);
      check_job_state(job, where);

      if (carry_on)
        restart_job(job);
      mark = finished_chunks.size();
      stage_stripe(job, -1, 0);
      release_staged();
      wait_quiet({where, ", next set"});
      checkpoint({where, ", next set"});
      check_rebuilt_indices(job, mark, 1, new_lost, 1'b0, {where, ", next set"});
    endtask

    // First beat of the job held in E0 behind the first beat of another job,
    // which waits for a bank in the pending opener. The host sets the job up
    // again and then invalidates the other job, so that the beat reaches the
    // opener only now. It is classified against the job as it then stands:
    // with the new descriptor once validated, or dropped while in setup.
    static task automatic resetup_behind_opener(int job, int k, int m, logic [15:0] old_lost,
                                                logic [15:0] new_lost, int index, int other, bit validated);
      logic [1:0]  response;
      logic [31:0] state;
      beat_t       first;
      int          mark;
      string       where;

      where = $sformatf("new setup of job %0d while its first beat waits behind job %0d", job, other);
      if (!validated)
        where = {where, ", still in setup"};
      setup_job(job, k, m, old_lost);
      setup_job(other, 3, 2, 16'h0005);
      hold_two_sets(other, where);
      make_stripe(other);
      first = stripe_beat(other, int'(job_used_index[other][0]), 0);
      make_stripe(job);
      offer_two_waiting(other, first, stripe_beat(job, index, 0), where);

      // Without the validate, the invalidate follows the claim within a few
      // ctrl cycles, against a solver run of a few hundred, and the job must
      // still read as in setup after it.
      start_setup(job, k, m, new_lost, response);
      if (validated && response === OKAY)
        finish_setup(job);
      send_command(INVALIDATE, other, response);
      if (!validated) begin
        read_register(JOB_STATE_ADDRESS + 12'(4 * job), state, response);
        if (state[1:0] != 2'(IN_SETUP))
          fail($sformatf("bench: %s: job %0d in state %0d after the invalidate", where, job, state[1:0]));
      end
      model_waiting();

      mark = finished_chunks.size();
      if (validated)
        stage_stripe(job, index, 1);
      release_staged();
      ready_mode = READY_HIGH;
      if (!validated)
        finish_setup(job);
      wait_quiet(where);
      checkpoint(where);
      check_job_state(job, where);
      check_job_state(other, where);
      check_rebuilt_indices(job, mark, validated ? 1 : 0, new_lost, 1'b0, where);
    endtask

    static task automatic test_resetup_waits();
      // waiting beat in the pending opener, a new lost mask
      resetup_in_opener(5, 10, 4, 16'h0024, 16'h0044, 4, 1'b0);
      resetup_in_opener(5, 10, 4, 16'h0024, 16'h0044, 4, 1'b1);

      // waiting beat in E0 behind another job's opener, with the used
      // fragments changed or only the lost index
      resetup_behind_opener(5, 10, 4, 16'h0024, 16'h0044, 4, 21, 1'b1);
      resetup_behind_opener(5, 10, 4, 16'h1000, 16'h2000, 4, 21, 1'b1);
      resetup_behind_opener(5, 10, 4, 16'h0024, 16'h0044, 4, 21, 1'b0);
    endtask

    // =========================================================================
    // Test: order errors
    // =========================================================================

    static task automatic test_order_errors();
      logic [1:0] response;
      int         position;
      int         length;
      beat_t      beat;
      beat_t      early [$];

      watchdog_edges = 60000;
      power_up(12, 10);
      write_enable(5'h1F);
      setup_job(2, 5, 3, 16'h0042);
      setup_job(8, 3, 2, 16'h0011);
      setup_job(27, 4, 4, 16'h00AC);
      ready_mode         = READY_RANDOM;
      ready_high_percent = 85;
      ready_burst_max    = 6;

      stage_set(2, LOCKSTEP, 0);
      release_staged();
      wait_quiet("order baseline");
      checkpoint("order baseline");

      // duplicated beat
      stage_set(8, LOCKSTEP, 0);
      position = random_range(40, 150);
      staged.insert(position + 1, staged[position]);
      release_staged();
      wait_quiet("duplicated beat");
      checkpoint("duplicated beat");
      check_every_job_state("duplicated beat");
      restart_job(8);
      check_every_job_state("restart after duplicated beat");

      // missing beat in mid-set
      stage_set(2, SHUFFLED, 0);
      staged.delete(find_staged(int'(job_used_index[2][2]), 20));
      release_staged();
      wait_quiet("missing beat");
      checkpoint("missing beat");
      check_every_job_state("missing beat");
      restart_job(2);
      check_every_job_state("restart after missing beat");

      // missing last beat, then abort
      stage_set(27, ROUND_ROBIN, 0);
      staged.delete(find_staged(int'(job_used_index[27][1]), 63));
      release_staged();
      wait_quiet("missing last beat");
      check_status("missing last beat");
      start_setup(27, 4, 4, 16'h0003, response);
      send_command(INVALIDATE, 27, response);
      send_command(ABORT, 27, response);
      wait_quiet("abort");
      checkpoint("abort");
      check_every_job_state("abort");
      send_command(ABORT, 27, response);
      make_stripe(27);
      for (int offset = 0; offset < 12; offset++)
        beat_queue.push_back(stripe_beat(27, int'(job_used_index[27][0]), offset));
      wait_quiet("halted job");
      checkpoint("halted job");
      restart_job(27);
      check_every_job_state("restart after abort");

      // next set's first beat early
      stage_set(2, LOCKSTEP, 0);
      length = staged.size();
      stage_set(2, SEQUENTIAL, 0);
      beat = staged[length];
      staged.delete(length);
      staged.insert(length - 3, beat);
      release_staged();
      wait_quiet("early first beat");
      checkpoint("early first beat");
      check_every_job_state("early first beat");
      restart_job(2);

      // beat of another valid job mid-set
      stage_set(8, SEQUENTIAL, 0);
      early = staged;
      staged.delete();
      stage_set(2, SHUFFLED, 0);
      staged.insert(150, early[0]);
      staged.insert(50, junk_beat(45, 0, 0));
      release_staged();
      wait_quiet("other job mid-set");
      checkpoint("other job mid-set");
      check_every_job_state("other job mid-set");
      restart_job(2);
      check_every_job_state("restart of one of two halted jobs");
      restart_job(8);

      // set that starts at a non-zero offset
      stage_set(8, SEQUENTIAL, 0);
      while (staged.size() > 12)
        void'(staged.pop_back());
      for (int n = 0; n < 3; n++)
        void'(staged.pop_front());
      release_staged();
      wait_quiet("non-zero first offset");
      checkpoint("non-zero first offset");
      check_every_job_state("non-zero first offset");
      restart_job(8);

      // short set right after a good set's last beat, another set at once
      ready_mode = READY_HIGH;
      stage_set(2, LOCKSTEP, 0);
      make_stripe(27);
      staged.push_back(stripe_beat(27, int'(job_used_index[27][0]), 0));
      staged.push_back(stripe_beat(27, int'(job_used_index[27][0]), 0));
      stage_set(8, ROUND_ROBIN, 0);
      release_staged();
      wait_quiet("short set");
      checkpoint("short set");
      check_every_job_state("short set");
      restart_job(27);

      stage_set(2, SHUFFLED, 0);
      stage_set(8, LOCKSTEP, 0);
      stage_set(27, ROUND_ROBIN, 0);
      release_staged();
      wait_quiet("order final");
      checkpoint("order final");
      check_every_job_state("order final");

      // commands and a ctrl reset while a first beat waits for a bank
      test_bank_waits(14);

      // a new setup of the waiting beat's job
      test_resetup_waits();
    endtask

    // =========================================================================
    // Test: unused fragments
    // =========================================================================

    static task automatic test_unused_fragments();
      int position;

      watchdog_edges = 40000;
      power_up(12, 10);
      write_enable(5'h1F);
      setup_job(50, 10, 4, 16'h0808);
      setup_job(51, 6, 3, 16'h0004);
      setup_job(52, 4, 1, 16'h0001);
      setup_job(54, 1, 1, 16'h0001);
      ready_mode         = READY_RANDOM;
      ready_high_percent = 90;
      ready_burst_max    = 4;

      // halt job 54 with a first beat at offset 5
      make_stripe(54);
      beat_queue.push_back(stripe_beat(54, 1, 5));
      wait_quiet("unused halt");
      checkpoint("unused halt");

      // every survivor and the lost fragments of a 10+4 stripe with two lost
      stage_set(50, LOCKSTEP, 0);
      stage_extra_fragment(50, 12, 0);
      stage_extra_fragment(50, 13, 0);
      stage_extra_fragment(50, 3, 1);
      stage_extra_fragment(50, 11, 1);
      release_staged();
      wait_quiet("all survivors");
      checkpoint("all survivors");

      // foreign beats during another job's open set
      stage_set(51, SHUFFLED, 0);
      stage_extra_fragment(51, 7, 0);
      stage_extra_fragment(51, 8, 0);
      for (int n = 0; n < 6; n++) begin
        position = random_range(20, staged.size() - 20);
        case (n)
          0: staged.insert(position, junk_beat(50, 12, 0));
          1: staged.insert(position, junk_beat(50, 3, 7));
          2: staged.insert(position, junk_beat(52, 0, 0));
          3: staged.insert(position, junk_beat(53, 1, 0));
          4: staged.insert(position, junk_beat(54, 1, 0));
          default: staged.insert(position, junk_beat(53, 2, 9));
        endcase
      end
      release_staged();
      wait_quiet("foreign beats");
      checkpoint("foreign beats");

      // unused beats with no set open, then a set of each job
      make_stripe(50);
      for (int offset = 0; offset < 8; offset++)
        beat_queue.push_back(stripe_beat(50, 13, offset));
      stage_set(52, ROUND_ROBIN, 0);
      stage_set(50, SHUFFLED, 0);
      stage_extra_fragment(50, 12, 0);
      release_staged();
      wait_quiet("unused final");
      checkpoint("unused final");
      check_job_state(53, "unused final");
      check_job_state(54, "unused final");
    endtask

    // =========================================================================
    // Test: counters and interrupts
    // =========================================================================

    // One set of a job with a wrong stored CRC on the offset-63 beat of the given slots.
    static task automatic stage_crc_error_set(int job, int pattern, int slots [$], int phase);
      int    position;
      beat_t beat;

      stage_set(job, pattern, 0);
      foreach (slots[i]) begin
        position   = find_staged(int'(job_used_index[job][slots[i]]), 63);
        beat       = staged[position];
        beat.crc   = ~beat.crc;
        beat.phase = 2'(phase);
        staged[position] = beat;
      end
      release_staged();
    endtask

    // Holds core_rst_n low for the given number of core edges, the first of
    // which is a ctrl_clk edge (CTRL_EDGE) or lies between two (OTHER_EDGE).
    static task automatic apply_core_reset_phased(input int cycles, input int phase, output longint first_edge);
      do
        @(negedge core_clk);
      while (ctrl_clk != ((phase == CTRL_EDGE) ? 1'b0 : 1'b1));
      core_rst_n = 1'b0;
      first_edge = edge_count + 1;
      repeat (cycles) @(posedge core_clk);
      @(negedge core_clk);
      if (core_low_run != cycles)
        fail($sformatf("bench: core reset sampled low at %0d edges, expected %0d", core_low_run, cycles));
      core_rst_n = 1'b1;
    endtask

    // Job 61 leaves non-zero counters and an order error behind, IRQ_STATUS
    // is cleared, and a core reset of minimum length then clears the counters.
    // That clearing is no event, so IRQ_STATUS must stay 0 and irq low, while
    // the next chunk set must still raise chunk set done.
    static task automatic counter_clear_at_core_reset(int phase);
      logic [31:0] value;
      logic [1:0]  response;
      longint      first_edge;
      longint      irq_high_edge;
      bit          watching;
      int          slots [$];
      string       where;
      string       edge_name;

      where = (phase == CTRL_EDGE) ? "core reset from a ctrl edge" : "core reset from between ctrl edges";
      write_enable(5'h1F);

      // counters and order error
      if (job_state_model[61] == HALTED)
        restart_job(61);
      stage_set(61, SEQUENTIAL, 0);
      release_staged();
      slots = '{1};
      stage_crc_error_set(61, ROUND_ROBIN, slots, ANY_EDGE);
      wait_quiet(where);
      make_stripe(61);
      beat_queue.push_back(stripe_beat(61, 0, 5));
      wait_quiet(where);
      if (sets_done_model == 0 || sets_failed_model == 0 || crc_errors_model == 0 || dropped_beats_model == 0 ||
          irq_model[IRQ_ORDER_ERROR] !== 1'b1 || job_state_model[61] != HALTED)
        fail($sformatf("bench: %s: counters or order error not set up", where));
      checkpoint({where, ", before"});
      read_expect(IRQ_STATUS_ADDRESS, 32'h0, '1, {where, ", before: IRQ_STATUS"});
      if (irq !== 1'b0)
        fail($sformatf("%s, before: irq %b with IRQ_STATUS cleared", where, irq));

      // reset, then IRQ_STATUS and the counters 20 cycles on
      watching      = 1'b1;
      irq_high_edge = 0;
      fork
        begin
          apply_core_reset_phased(CORE_RESET_CYCLES, phase, first_edge);
          wait_cycles(20);
          read_register(IRQ_STATUS_ADDRESS, value, response);
          if (response !== OKAY || value !== 32'h0) begin
            fail($sformatf("%s: IRQ_STATUS reads 0x%02x (%s) after the reset, expected 0x00",
                           where, value, response_name(response)));
            clear_irq_bits(5'h1F);
          end
          read_expect(SETS_DONE_ADDRESS,     32'h0, '1, {where, ": SETS_DONE"});
          read_expect(SETS_FAILED_ADDRESS,   32'h0, '1, {where, ": SETS_FAILED"});
          read_expect(DROPPED_BEATS_ADDRESS, 32'h0, '1, {where, ": DROPPED_BEATS"});
          read_expect(CRC_ERRORS_ADDRESS,    32'h0, '1, {where, ": CRC_ERRORS"});
          check_status(where);
          check_job_state(61, where);
          watching = 1'b0;
        end
        while (watching) begin
          @(posedge sample_point);
          if (irq !== 1'b0 && irq_high_edge == 0)
            irq_high_edge = edge_count + 1;
        end
      join
      edge_name = (first_edge % 2 == 1) ? "rising" : "falling";
      note($sformatf("%s: core_rst_n sampled low from edge %0d, ctrl_clk %s there", where, first_edge, edge_name));
      if ((first_edge % 2 == 1) != (phase == CTRL_EDGE))
        fail($sformatf("bench: %s placed at edge %0d", where, first_edge));
      if (irq_high_edge != 0)
        fail($sformatf("%s: irq high at core edge %0d after the first low-sampled edge %0d",
                       where, irq_high_edge, first_edge));
      if (irq_model != '0 || irq_uncertain != '0)
        fail($sformatf("bench: %s: IRQ_STATUS modelled 0x%02x, 0x%02x unpredicted", where, irq_model, irq_uncertain));

      // a real event still reaches IRQ_STATUS
      restart_job(61);
      stage_set(61, SHUFFLED, 0);
      release_staged();
      wait_quiet({where, ", next set"});
      read_expect(IRQ_STATUS_ADDRESS, 32'h10, '1, {where, ", next set: IRQ_STATUS"});
      ctrl_sample_point();
      if (irq !== 1'b1)
        fail($sformatf("%s, next set: irq low with chunk set done", where));
      checkpoint({where, ", next set"});
    endtask

    static task automatic test_counters();
      beat_t beat;
      int    position;
      int    slots [$];

      watchdog_edges = 40000;
      power_up(12, 10);
      setup_job(60, 4, 2, 16'h0022);
      setup_job(61, 2, 1, 16'h0004);
      ready_mode = READY_HIGH;
      write_enable(5'h00);
      checkpoint("counters start");

      // 64 dropped beats in consecutive cycles, one of every invalid job
      for (int job = 0; job < 64; job++)
        beat_queue.push_back(junk_beat((job == 60 || job == 61) ? job + 2 : job, 0, 0));
      wait_quiet("64 invalid beats");
      checkpoint("64 invalid beats");

      // 64 more, halted job
      make_stripe(61);
      beat_queue.push_back(stripe_beat(61, 0, 1));
      for (int offset = 0; offset < 64; offset++)
        beat_queue.push_back(stripe_beat(61, 0, offset));
      wait_quiet("64 halted beats");
      checkpoint("64 halted beats");
      restart_job(61);

      // CRC mismatch on a core edge that is also a ctrl edge, then on one that is not
      write_enable(5'b00100);
      slots = '{1};
      stage_crc_error_set(60, SEQUENTIAL, slots, CTRL_EDGE);
      wait_quiet("CRC error on ctrl edge");
      checkpoint("CRC error on ctrl edge");
      slots = '{2};
      stage_crc_error_set(60, SEQUENTIAL, slots, OTHER_EDGE);
      wait_quiet("CRC error between ctrl edges");
      checkpoint("CRC error between ctrl edges");
      if (crc_errors_on_ctrl_edge != 1 || crc_errors_on_other_edge != 1)
        fail($sformatf("bench: CRC errors placed on %0d ctrl and %0d other edges",
                       crc_errors_on_ctrl_edge, crc_errors_on_other_edge));

      // two in consecutive cycles, and the set's last beat
      write_enable(5'b10000);
      slots = '{2, 3};
      stage_crc_error_set(60, ROUND_ROBIN, slots, ANY_EDGE);
      wait_quiet("two CRC errors");
      checkpoint("two CRC errors");
      stage_set(60, SHUFFLED, 0);
      beat     = staged[staged.size() - 1];
      beat.crc = beat.crc ^ 32'h8000_0000;
      staged[staged.size() - 1] = beat;
      release_staged();
      wait_quiet("CRC error on last beat");
      checkpoint("CRC error on last beat");

      // damaged line with the original CRC, then a clean set
      write_enable(5'h1F);
      stage_set(60, LOCKSTEP, 0);
      position  = random_range(0, staged.size() - 1);
      beat      = staged[position];
      beat.data = beat.data ^ (512'hFF << (8 * random_range(0, 63)));
      staged[position] = beat;
      release_staged();
      wait_quiet("damaged line");
      checkpoint("damaged line");
      stage_set(61, LOCKSTEP, 0);
      stage_set(60, ROUND_ROBIN, 0);
      release_staged();
      wait_quiet("clean sets");
      checkpoint("clean sets");

      // order error and setup events on the irq pin
      write_enable(5'b01001);
      make_stripe(61);
      beat_queue.push_back(stripe_beat(61, 0, 7));
      wait_quiet("order irq");
      checkpoint("order irq");
      restart_job(61);
      setup_job(63, 3, 3, 16'h0031);
      checkpoint("setup irq");

      // counters cleared by a minimum core reset at both phases
      counter_clear_at_core_reset(CTRL_EDGE);
      counter_clear_at_core_reset(OTHER_EDGE);
    endtask

    // =========================================================================
    // Test: register corner cases
    // =========================================================================

    // A read and a write of one register offered in the same ctrl cycle.
    static task automatic read_write_together(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                       logic [31:0] mask);
      logic [31:0] data;
      logic [1:0]  read_response;
      logic [1:0]  write_response;
      bit          read_done;
      bit          write_done;
      longint      read_edge;
      longint      write_edge;

      ctrl_drive_point();
      fork
        axi_write(address, new_value, 4'hF, write_response, write_done, write_edge);
        axi_read(address, data, read_response, read_done, read_edge);
      join
      if (!read_done || !write_done || read_response !== OKAY || write_response !== OKAY)
        fail($sformatf("read and write of 0x%03x together did not complete", address));
      else if (read_edge <= write_edge && (data & mask) !== (old_value & mask))
        fail($sformatf("read of 0x%03x accepted with or before a write returned 0x%08x, expected the old 0x%08x",
                       address, data, old_value & mask));
      else if (read_edge > write_edge && (data & mask) !== (new_value & mask))
        fail($sformatf("read of 0x%03x after a write returned 0x%08x, expected 0x%08x", address, data, new_value & mask));
      if (read_edge != write_edge)
        note($sformatf("read and write of 0x%03x offered together were accepted at %0d and %0d", address, read_edge, write_edge));
    endtask

    // Two reads back to back. The second address is offered as soon as the first
    // is taken, while rready holds the first response for a few cycles.
    static task automatic read_behind_read(logic [11:0] addresses [2], logic [31:0] values [2],
                                           logic [1:0] responses [2], int hold);
      int offered;
      int taken;
      int held;
      int waited;

      offered = 0;
      taken   = 0;
      held    = 0;
      waited  = 0;
      ctrl_drive_point();
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = addresses[0];
      s_axi_arprot  = 3'(random32());
      s_axi_rready  = 1'b0;

      while (taken < 2) begin
        ctrl_sample_point();
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          offered++;
        if (s_axi_rvalid === 1'b1 && !s_axi_rready)
          held++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          if (s_axi_rresp !== responses[taken] || (responses[taken] === OKAY && s_axi_rdata !== values[taken]))
            fail($sformatf("read %0d of 0x%03x behind another returned 0x%08x (%s), expected 0x%08x (%s)",
                           taken, addresses[taken], s_axi_rdata, response_name(s_axi_rresp),
                           values[taken], response_name(responses[taken])));
          taken++;
        end

        ctrl_drive_point();
        s_axi_arvalid = offered < 2;
        if (offered < 2)
          s_axi_araddr = addresses[offered];
        s_axi_rready = taken > 0 || held >= hold;
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("reads of 0x%03x and 0x%03x back to back did not complete", addresses[0], addresses[1]));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
    endtask

    // A read response held by rready low while the same register is written. The
    // response keeps the value that the register had when the read was accepted.
    static task automatic read_held_across_write(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                                 logic [31:0] mask);
      logic [1:0] response;
      bit         completed;
      longint     accept_edge;
      int         waited;

      waited = 0;
      ctrl_drive_point();
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
      s_axi_arprot  = 3'(random32());
      s_axi_rready  = 1'b0;
      do begin
        ctrl_sample_point();
        waited++;
      end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
      ctrl_drive_point();
      s_axi_arvalid = 1'b0;

      axi_write(address, new_value, 4'hF, response, completed, accept_edge);
      if (!completed || response !== OKAY)
        fail($sformatf("write of 0x%03x behind a held read did not complete", address));

      s_axi_rready = 1'b1;
      do begin
        ctrl_sample_point();
        waited++;
      end while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
      if (s_axi_rvalid !== 1'b1)
        fail($sformatf("held read of 0x%03x got no data", address));
      else if (s_axi_rresp !== OKAY || (s_axi_rdata & mask) !== (old_value & mask))
        fail($sformatf("held read of 0x%03x returned 0x%08x (%s) after a write, expected the old 0x%08x",
                       address, s_axi_rdata, response_name(s_axi_rresp), old_value & mask));
      ctrl_drive_point();
      s_axi_rready = 1'b0;
    endtask

    static task automatic test_axi();
      logic [1:0]  response;
      logic [31:0] value;
      int          lanes;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [7];

      watchdog_edges = 40000;
      power_up(12, 10);
      read_lanes(lanes);

      // reset values
      read_expect(STATUS_ADDRESS,     32'h0, '1, "STATUS reset value");
      read_expect(IRQ_STATUS_ADDRESS, 32'h0, '1, "IRQ_STATUS reset value");
      read_expect(IRQ_ENABLE_ADDRESS, 32'h0, '1, "IRQ_ENABLE reset value");
      check_ctrl_registers_cleared("reset values");
      check_counters("reset values");

      // read-only and unmapped addresses
      read_only = '{CONFIG_ADDRESS, STATUS_ADDRESS, SETS_DONE_ADDRESS, SETS_FAILED_ADDRESS,
                    DROPPED_BEATS_ADDRESS, CRC_ERRORS_ADDRESS, JOB_STATE_ADDRESS + 12'h0FC};
      for (int i = 0; i < 7; i++)
        write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
      read_expect(CONFIG_ADDRESS, 32'h0004_C400 | 32'(lanes), '1, "CONFIG after write");
      check_counters("read-only writes");
      unmapped = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h200, 12'h800, 12'hFFC};
      for (int i = 0; i < 8; i++) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR, "write outside the map");
        read_register(unmapped[i], value, response);
        if (response !== SLVERR)
          fail($sformatf("read of unmapped 0x%03x returned %s", unmapped[i], response_name(response)));
      end
      check_ctrl_registers_cleared("unmapped writes");

      // fields and byte strobes of the read-write registers
      axi_response_delay = 3;
      write_expect(JOB_ADDRESS,        32'hFFFF_FFFF, OKAY, "JOB");
      read_expect(JOB_ADDRESS,         32'h0000_003F, '1, "JOB fields");
      write_expect(SHAPE_ADDRESS,      32'hFFFF_FFFF, OKAY, "SHAPE");
      read_expect(SHAPE_ADDRESS,       32'h0000_070F, '1, "SHAPE fields");
      write_expect(LOST_ADDRESS,       32'hFFFF_FFFF, OKAY, "LOST");
      read_expect(LOST_ADDRESS,        32'h0000_FFFF, '1, "LOST fields");
      write_expect(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, OKAY, "IRQ_ENABLE");
      read_expect(IRQ_ENABLE_ADDRESS,  32'h0000_001F, '1, "IRQ_ENABLE fields");
      enable_model = 5'h1F;
      write_expect(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS");
      read_expect(IRQ_STATUS_ADDRESS,  32'h0, '1, "IRQ_STATUS after writing ones");
      begin
        bit     completed;
        longint accept_edge;
        axi_write(SHAPE_ADDRESS, 32'h0000_0203, 4'b0010, response, completed, accept_edge);
        read_expect(SHAPE_ADDRESS, 32'h0000_020F, '1, "SHAPE after a strobe on byte 1");
        axi_write(LOST_ADDRESS, 32'h0000_1234, 4'b0001, response, completed, accept_edge);
        read_expect(LOST_ADDRESS, 32'h0000_FF34, '1, "LOST after a strobe on byte 0");
        axi_write(JOB_ADDRESS, 32'h0000_0005, 4'b0000, response, completed, accept_edge);
        read_expect(JOB_ADDRESS, 32'h0000_003F, '1, "JOB after a write with no strobes");
      end
      axi_response_delay = 0;

      // read and write of one register in the same cycle
      write_expect(JOB_ADDRESS, 32'd7, OKAY, "JOB");
      read_write_together(JOB_ADDRESS, 32'd7, 32'd21, 32'h3F);
      read_write_together(JOB_ADDRESS, 32'd21, 32'd60, 32'h3F);
      read_write_together(LOST_ADDRESS, 32'h0000_FF34, 32'h0000_0102, 32'hFFFF);
      read_write_together(IRQ_ENABLE_ADDRESS, 32'h1F, 32'h05, 32'h1F);
      write_enable(5'h1F);

      // reads back to back, refused ones among them
      read_behind_read('{CONFIG_ADDRESS, 12'h040}, '{32'h0004_C400 | 32'(lanes), 32'h0}, '{OKAY, SLVERR}, 3);
      read_behind_read('{12'h024, JOB_ADDRESS}, '{32'h0, 32'd60}, '{SLVERR, OKAY}, 4);
      read_behind_read('{COMMAND_ADDRESS, LOST_ADDRESS}, '{32'h0, 32'h0000_0102}, '{OKAY, OKAY}, 3);
      read_behind_read('{SETUP_ADDRESS, IRQ_ENABLE_ADDRESS}, '{32'h0, 32'h1F}, '{OKAY, OKAY}, 0);
      read_behind_read('{JOB_ADDRESS, COMMAND_ADDRESS}, '{32'd60, 32'h0}, '{OKAY, OKAY}, 2);
      read_held_across_write(JOB_ADDRESS, 32'd60, 32'd17, 32'h3F);
      read_held_across_write(LOST_ADDRESS, 32'h0000_0102, 32'h0000_A5C3, 32'hFFFF);
      read_held_across_write(IRQ_ENABLE_ADDRESS, 32'h1F, 32'h0A, 32'h1F);
      write_enable(5'h1F);

      // refused setups
      start_setup(8, 0, 2, 16'h0001, response);
      start_setup(8, 13, 2, 16'h0001, response);
      start_setup(8, 4, 5, 16'h0001, response);
      start_setup(8, 4, 2, 16'h0000, response);
      start_setup(8, 4, 1, 16'h0003, response);
      start_setup(8, 4, 2, 16'h0040, response);
      start_setup(8, 1, 0, 16'h0001, response);
      check_job_state(8, "refused setups");
      check_irq("refused setups");

      // one setup at a time, commands meanwhile
      setup_job(9, 1, 1, 16'h0002);
      start_setup(29, 12, 4, 16'h8001, response);
      read_expect(STATUS_ADDRESS, 32'h2, 32'h7, "STATUS during setup");
      start_setup(10, 2, 1, 16'h0001, response);
      check_job_state(29, "during setup");
      send_command(INVALIDATE, 29, response);
      send_command(RESTART, 9, response);
      send_command(0, 9, response);
      finish_setup(29);
      read_expect(STATUS_ADDRESS, 32'h0, 32'h7, "STATUS after setup");
      check_irq("setup");

      // the refused setup's descriptor must not reach the job being set up
      ready_mode = READY_HIGH;
      stage_set(29, ROUND_ROBIN, 0);
      release_staged();
      wait_quiet("setup behind a refused one");

      // commands in each job state
      send_command(RESTART, 10, response);
      send_command(ABORT, 10, response);
      send_command(INVALIDATE, 10, response);
      send_command(INVALIDATE, 9, response);
      send_command(RESTART, 9, response);
      check_job_state(9, "commands");
      check_job_state(10, "commands");
      setup_job(8, 12, 4, 16'h1100);

      // every job state register
      for (int job = 0; job < 64; job++)
        check_job_state(job, "JOB_STATE map");

      // a job works after all that
      ready_mode = READY_HIGH;
      stage_set(8, SHUFFLED, 0);
      release_staged();
      wait_quiet("axi final");
      checkpoint("axi final");
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    static task automatic initialize_bench();
      core_rst_n    = 1'b0;
      ctrl_rst_n    = 1'b0;
      frag_valid    = 1'b0;
      frag_data     = '0;
      frag_job      = '0;
      frag_index    = '0;
      frag_offset   = '0;
      frag_crc      = '0;
      rebuilt_ready = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_awaddr  = '0;
      s_axi_awprot  = '0;
      s_axi_wvalid  = 1'b0;
      s_axi_wdata   = '0;
      s_axi_wstrb   = '0;
      s_axi_bready  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_araddr  = '0;
      s_axi_arprot  = '0;
      s_axi_rready  = 1'b0;
      scan_en       = 1'b0;
      scan_in       = '0;

      for (int job = 0; job < 64; job++) begin
        job_state_model[job] = INVALID;
        job_k[job]           = 1;
        job_m[job]           = 1;
        job_lost[job]        = 16'h0001;
        job_rows[job]        = '0;
        job_lost_count[job]  = 0;
        job_lost_index[job]  = '0;
        job_used_index[job]  = '0;
        pending_k[job]       = 1;
        pending_m[job]       = 1;
        pending_lost[job]    = 16'h0001;
        for (int index = 0; index < 16; index++)
          job_slot[job][index] = -1;
      end
      set_lost_index = '0;
      set_rows       = '0;
      for (int s = 0; s < 12; s++) begin
        set_next_offset[s] = 0;
        set_slot_done[s]   = 1'b0;
        set_slot_crc[s]    = '0;
        pick_next[s]       = 0;
      end
      for (int p = 0; p < 4; p++) begin
        head_line[p]   = 0;
        emitted_crc[p] = '0;
        /* verilator unroll_disable */
        for (int line = 0; line < 64; line++)
          set_accumulator[p][line] = '0;
      end
      history_edge[0] = 0;
      history_edge[1] = 0;
      history_line[0] = 0;
      history_line[1] = 0;
      for (int b = 0; b < 5; b++)
        irq_event_edge[b] = 0;
      for (int f = 0; f < 16; f++)
        stripe_crc[f] = '0;
      for (int i = 0; i < POOL_SIZE; i++)
        free_pool.push_back(i);
    endtask

  endclass

  // ===========================================================================
  // Processes
  // ===========================================================================

  // clocks
  // ctrl_clk toggles on every core rising edge, so its rising edges fall on
  // every second core edge. sample_point rises 20 ps before each core edge.
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2 - 20) / 1000.0);
      sample_point = 1'b1;
      #0.020;
      sample_point = 1'b0;
      core_clk     = 1'b1;
      ctrl_clk     = ~ctrl_clk;
      edge_count++;
      if (edge_count > watchdog_edges) begin
        $display("BENCH FAIL: watchdog expired after %0d core cycles in test %s", edge_count, test_name);
        $finish;
      end
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // input pins, after every bench write of the cycle
  // The bench class writes the driven variables from static methods, and the
  // simulator does not re-evaluate the design's combinational logic on such
  // writes. A module process copies them to the pins instead, 15 ps after each
  // falling edge, when every bench write of the cycle has been made.
  task automatic copy_pins();
    pin_core_rst_n = core_rst_n;
    pin_ctrl_rst_n = ctrl_rst_n;
    pin_frag_valid = frag_valid;
    pin_frag_data = frag_data;
    pin_frag_job = frag_job;
    pin_frag_index = frag_index;
    pin_frag_offset = frag_offset;
    pin_frag_crc = frag_crc;
    pin_rebuilt_ready = rebuilt_ready;
    pin_s_axi_awvalid = s_axi_awvalid;
    pin_s_axi_awaddr = s_axi_awaddr;
    pin_s_axi_awprot = s_axi_awprot;
    pin_s_axi_wvalid = s_axi_wvalid;
    pin_s_axi_wdata = s_axi_wdata;
    pin_s_axi_wstrb = s_axi_wstrb;
    pin_s_axi_bready = s_axi_bready;
    pin_s_axi_arvalid = s_axi_arvalid;
    pin_s_axi_araddr = s_axi_araddr;
    pin_s_axi_arprot = s_axi_arprot;
    pin_s_axi_rready = s_axi_rready;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
  endtask

  initial begin
    #0.001;
    copy_pins();
    forever begin
      @(negedge core_clk);
      #0.015;
      copy_pins();
    end
  end

  // port monitor, just before each core edge
  always @(posedge sample_point) begin
    bench::monitor_core();
    if (ctrl_clk == 1'b0)
      bench::monitor_ctrl();
  end

  // stream drivers, just after each falling edge
  always begin
    @(negedge core_clk);
    #0.010;
    bench::drive_fragment_port();
    bench::drive_rebuilt_ready();
  end

  // run
  initial begin
    bench::initialize_bench();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose      = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == '0)
      random_state = 64'h1;

    reference_init();
    bench::reference_self_test();

    case (test_name)
      "workload":         bench::test_workload();
      "random":           bench::test_random();
      "backpressure":     bench::test_backpressure();
      "reset_core":       bench::test_reset_core();
      "reset_ctrl":       bench::test_reset_ctrl();
      "reset_both":       bench::test_reset_both();
      "setup_race":       bench::test_setup_race();
      "order_errors":     bench::test_order_errors();
      "unused_fragments": bench::test_unused_fragments();
      "counters":         bench::test_counters();
      "axi":              bench::test_axi();
      default:            bench::fail($sformatf("unknown test %s", test_name));
    endcase

    if (beat_queue.size() != 0 || bench::outputs_pending())
      bench::fail("beats or rebuilt chunks left over at the end of the test");
    bench::note($sformatf("%0d beats accepted, %0d rebuilt beats checked, %0d core resets, %0d ctrl resets, longest setup %0d ctrl cycles",
                   accepted_beats, output_beats_taken, core_resets_seen, ctrl_resets_seen, setup_cycles_max));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
