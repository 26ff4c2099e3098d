// -----------------------------------------------------------------------------
// control_registers.sv : AXI4-Lite registers, job setup and commands
// -----------------------------------------------------------------------------

module control_registers
  import imber_ecr_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Resets seen by the other clock
  output logic        ctrl_reset_flag,
  input  logic        core_reset_flag,

  // Command channel
  output logic        command_toggle,
  output logic [2:0]  command_op,
  output logic [5:0]  command_job,
  output logic [1:0]  command_macro,
  output logic [7:0]  command_address,
  output logic [31:0] command_data,
  input  logic        command_ack_toggle,
  input  logic        command_refused,

  // Core status and counters
  input  logic        set_open,
  input  logic [5:0]  open_job,
  input  logic [31:0] sets_done,
  input  logic [31:0] sets_failed,
  input  logic [31:0] dropped_beats,
  input  logic [31:0] crc_errors,
  input  logic [1:0]  order_errors,
  output logic [5:0]  job_state_select,
  input  logic [1:0]  job_state,

  // Job table write
  output logic        table_write,
  output logic [5:0]  table_job,
  output logic [3:0]  table_k,
  output logic [15:0] table_lost,

  // Recovery solver
  output logic        solver_start,
  output logic        solver_cancel,
  output logic [5:0]  solver_job,
  output logic [3:0]  solver_k,
  output logic [15:0] solver_lost,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [1:0]  word_macro,
  input  logic [7:0]  word_address,
  input  logic [31:0] word_data,
  input  logic        solver_done
);

  // ---------------------------------------------------------------------------
  // Register map and command codes
  // ---------------------------------------------------------------------------

  localparam logic [9:0] REGISTER_CONFIG        = 10'h000;
  localparam logic [9:0] REGISTER_STATUS        = 10'h001;
  localparam logic [9:0] REGISTER_IRQ_STATUS    = 10'h002;
  localparam logic [9:0] REGISTER_IRQ_ENABLE    = 10'h003;
  localparam logic [9:0] REGISTER_JOB           = 10'h004;
  localparam logic [9:0] REGISTER_SHAPE         = 10'h005;
  localparam logic [9:0] REGISTER_LOST          = 10'h006;
  localparam logic [9:0] REGISTER_SETUP         = 10'h007;
  localparam logic [9:0] REGISTER_COMMAND       = 10'h008;
  localparam logic [9:0] REGISTER_SETS_DONE     = 10'h00C;
  localparam logic [9:0] REGISTER_SETS_FAILED   = 10'h00D;
  localparam logic [9:0] REGISTER_DROPPED_BEATS = 10'h00E;
  localparam logic [9:0] REGISTER_CRC_ERRORS    = 10'h00F;
  localparam logic [3:0] REGISTER_JOB_STATE     = 4'h1;

  localparam logic [2:0] COMMAND_CLAIM      = 3'd1;
  localparam logic [2:0] COMMAND_WRITE      = 3'd2;
  localparam logic [2:0] COMMAND_VALIDATE   = 3'd3;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(MAX_PARITY), 4'(SLOTS), 4'(PARTITIONS), 8'(LANES)};

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic ctrl_reset;

  always_ff @(posedge ctrl_clk) begin
    ctrl_reset <= !ctrl_rst_n;
  end

  assign ctrl_reset_flag = ctrl_reset;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ACCEPT,
    READ_RESPONSE
  } read_state_t;

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_CLAIM,
    SETUP_SOLVE,
    SETUP_VALIDATE
  } setup_state_t;

  write_state_t write_state;
  logic [9:0]   write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_error;
  logic         write_handshake;
  logic         write_okay;
  logic         setup_accept;
  logic         command_accept;
  logic         execute_done;
  logic         execute_error;

  read_state_t  read_state;
  logic [9:0]   read_address;
  logic [31:0]  read_data;
  logic         read_error;
  logic         read_handshake;
  logic [31:0]  read_value;
  logic         read_mapped;

  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;
  logic [4:0]   irq_status_next;
  logic [4:0]   irq_enable_next;
  logic [4:0]   irq_events;
  logic [4:0]   irq_clear;
  logic         irq_pending;

  logic [5:0]   job_register;
  logic [3:0]   shape_k;
  logic [2:0]   shape_m;
  logic [15:0]  lost_register;
  logic         descriptor_valid;
  logic [4:0]   stripe_width;
  logic [4:0]   lost_count;
  logic         lost_in_range;

  setup_state_t setup_state;
  logic [5:0]   setup_job;
  logic         claim_ok;
  logic         claim_refused;
  logic         setup_done_event;
  logic         setup_failed_event;

  logic         user_active;
  logic [2:0]   user_op;
  logic         user_done;
  logic         user_failed;

  logic         command_in_flight;
  logic         command_pending;
  logic         command_complete;
  logic         channel_free;
  logic         issue_user;
  logic         issue_claim;
  logic         issue_write;
  logic         issue_validate;
  logic         issue;

  logic         core_reset_sample;
  logic         set_open_sample;
  logic [5:0]   open_job_sample;
  logic [31:0]  sets_done_sample;
  logic [31:0]  sets_failed_sample;
  logic [31:0]  dropped_beats_sample;
  logic [31:0]  crc_errors_sample;
  logic [1:0]   order_errors_sample;
  logic         counters_stable;

  // ---------------------------------------------------------------------------
  // AXI4-Lite write channel
  // ---------------------------------------------------------------------------

  // Ready is raised for one cycle after both valids are seen, so that address
  // and data are always taken together.
  assign s_axi_awready = write_state == WRITE_ACCEPT && !ctrl_reset;
  assign s_axi_wready  = write_state == WRITE_ACCEPT && !ctrl_reset;
  assign s_axi_bvalid  = write_state == WRITE_RESPONSE && !ctrl_reset;
  assign s_axi_bresp   = write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  assign write_handshake = write_state == WRITE_ACCEPT && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge ctrl_clk) begin
    if (write_state == WRITE_IDLE && s_axi_awvalid && s_axi_wvalid) begin
      write_address <= s_axi_awaddr[11:2];
      write_data    <= s_axi_wdata;
      write_strobe  <= s_axi_wstrb;
    end
  end

  // Write decode
  always_comb begin
    case (write_address)
      REGISTER_IRQ_STATUS,
      REGISTER_IRQ_ENABLE,
      REGISTER_JOB,
      REGISTER_SHAPE,
      REGISTER_LOST: begin
        write_okay = 1'b1;
      end
      REGISTER_COMMAND: begin
        write_okay = write_data[1:0] == 2'd0;
      end
      default: begin
        write_okay = 1'b0;
      end
    endcase
  end

  assign setup_accept = write_handshake
                     && write_address == REGISTER_SETUP
                     && descriptor_valid
                     && setup_state == SETUP_IDLE
                     && !core_reset_flag;

  assign command_accept = write_handshake
                       && write_address == REGISTER_COMMAND
                       && write_data[1:0] != 2'd0
                       && !core_reset_flag;

  assign execute_done  = claim_ok || claim_refused || user_done || user_failed;
  assign execute_error = claim_refused || user_failed || (user_done && command_refused);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      write_state <= WRITE_IDLE;
      write_error <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            write_state <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          if (!write_handshake) begin
            write_state <= WRITE_IDLE;
          end else if (setup_accept || command_accept) begin
            write_state <= WRITE_EXECUTE;
          end else begin
            write_state <= WRITE_RESPONSE;
            write_error <= !write_okay;
          end
        end
        WRITE_EXECUTE: begin
          if (execute_done) begin
            write_state <= WRITE_RESPONSE;
            write_error <= execute_error;
          end
        end
        default: begin
          if (s_axi_bready) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read-write registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      job_register  <= '0;
      shape_k       <= '0;
      shape_m       <= '0;
      lost_register <= '0;
    end else if (write_handshake) begin
      if (write_address == REGISTER_JOB && write_strobe[0]) begin
        job_register <= write_data[5:0];
      end
      if (write_address == REGISTER_SHAPE && write_strobe[0]) begin
        shape_k <= write_data[3:0];
      end
      if (write_address == REGISTER_SHAPE && write_strobe[1]) begin
        shape_m <= write_data[10:8];
      end
      if (write_address == REGISTER_LOST && write_strobe[0]) begin
        lost_register[7:0] <= write_data[7:0];
      end
      if (write_address == REGISTER_LOST && write_strobe[1]) begin
        lost_register[15:8] <= write_data[15:8];
      end
    end
  end

  // Descriptor check. The limit k + m <= 16 needs no term of its own, because
  // it follows from k <= 12 and m <= 4.
  assign stripe_width = 5'(shape_k) + 5'(shape_m);

  always_comb begin
    lost_count    = '0;
    lost_in_range = 1'b1;
    for (int i = 0; i < FRAGMENTS; i++) begin
      lost_count = lost_count + 5'(lost_register[i]);
      if (lost_register[i] && 5'(i) >= stripe_width) begin
        lost_in_range = 1'b0;
      end
    end
  end

  assign descriptor_valid = shape_k != 4'd0
                         && shape_k <= 4'(SLOTS)
                         && shape_m <= 3'(MAX_PARITY)
                         && lost_register != '0
                         && lost_count <= 5'(shape_m)
                         && lost_in_range;

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  // Counter changes are ignored while the flag or its last sample is high.
  // The reset clears the counters one core cycle after the flag rises, so a
  // ctrl edge in that cycle samples their old values, and the first edge
  // after the flag falls would compare those with the cleared counters.
  assign counters_stable = !core_reset_flag && !core_reset_sample;

  assign irq_events[0] = setup_done_event;
  assign irq_events[1] = setup_failed_event;
  assign irq_events[2] = counters_stable && crc_errors != crc_errors_sample;
  assign irq_events[3] = counters_stable && order_errors != order_errors_sample;
  assign irq_events[4] = counters_stable && (sets_done != sets_done_sample || sets_failed != sets_failed_sample);

  assign irq_clear = write_handshake && write_address == REGISTER_IRQ_STATUS && write_strobe[0] ? write_data[4:0] : '0;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;

  assign irq_enable_next = write_handshake && write_address == REGISTER_IRQ_ENABLE && write_strobe[0] ? write_data[4:0] : irq_enable;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      irq_pending <= 1'b0;
    end else begin
      irq_status  <= irq_status_next;
      irq_enable  <= irq_enable_next;
      irq_pending <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_pending && !ctrl_reset;

  // ---------------------------------------------------------------------------
  // Core samples
  // ---------------------------------------------------------------------------

  always_ff @(posedge ctrl_clk) begin
    core_reset_sample    <= core_reset_flag;
    set_open_sample      <= set_open;
    open_job_sample      <= set_open ? open_job : '0;
    sets_done_sample     <= sets_done;
    sets_failed_sample   <= sets_failed;
    dropped_beats_sample <= dropped_beats;
    crc_errors_sample    <= crc_errors;
    order_errors_sample  <= order_errors;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite read channel
  // ---------------------------------------------------------------------------

  assign s_axi_arready = read_state == READ_ACCEPT && !ctrl_reset;
  assign s_axi_rvalid  = read_state == READ_RESPONSE && !ctrl_reset;
  assign s_axi_rdata   = read_data;
  assign s_axi_rresp   = read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  assign read_handshake   = read_state == READ_ACCEPT && s_axi_arvalid;
  assign job_state_select = read_address[5:0];

  always_ff @(posedge ctrl_clk) begin
    if (read_state == READ_IDLE && s_axi_arvalid) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // Read decode
  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_address)
      REGISTER_CONFIG: begin
        read_value = CONFIG_VALUE;
      end
      REGISTER_STATUS: begin
        read_value[0]   = core_reset_sample;
        read_value[1]   = setup_state != SETUP_IDLE;
        read_value[2]   = set_open_sample;
        read_value[8:3] = open_job_sample;
      end
      REGISTER_IRQ_STATUS: begin
        read_value[4:0] = irq_status;
      end
      REGISTER_IRQ_ENABLE: begin
        read_value[4:0] = irq_enable;
      end
      REGISTER_JOB: begin
        read_value[5:0] = job_register;
      end
      REGISTER_SHAPE: begin
        read_value[3:0]  = shape_k;
        read_value[10:8] = shape_m;
      end
      REGISTER_LOST: begin
        read_value[15:0] = lost_register;
      end
      REGISTER_SETUP,
      REGISTER_COMMAND: begin
        read_value = '0;
      end
      REGISTER_SETS_DONE: begin
        read_value = sets_done_sample;
      end
      REGISTER_SETS_FAILED: begin
        read_value = sets_failed_sample;
      end
      REGISTER_DROPPED_BEATS: begin
        read_value = dropped_beats_sample;
      end
      REGISTER_CRC_ERRORS: begin
        read_value = crc_errors_sample;
      end
      default: begin
        read_value[1:0] = job_state;
        read_mapped     = read_address[9:6] == REGISTER_JOB_STATE;
      end
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (s_axi_arvalid) begin
            read_state <= READ_ACCEPT;
          end
        end
        READ_ACCEPT: begin
          if (read_handshake) begin
            read_state <= READ_RESPONSE;
          end else begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          if (s_axi_rready) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // Unmapped reads return zero data
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      read_data  <= '0;
      read_error <= 1'b0;
    end else if (read_handshake) begin
      read_data  <= read_mapped ? read_value : '0;
      read_error <= !read_mapped;
    end
  end

  // ---------------------------------------------------------------------------
  // Setup sequence
  // ---------------------------------------------------------------------------

  assign claim_ok         = setup_state == SETUP_CLAIM && command_complete && !command_refused;
  assign claim_refused    = setup_state == SETUP_CLAIM && (core_reset_flag || (command_complete && command_refused));
  assign setup_done_event = setup_state == SETUP_VALIDATE && command_complete && command_op == COMMAND_VALIDATE;

  assign setup_failed_event = (setup_state == SETUP_SOLVE || setup_state == SETUP_VALIDATE) && core_reset_flag;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      setup_state <= SETUP_IDLE;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (setup_accept) begin
            setup_state <= SETUP_CLAIM;
          end
        end
        SETUP_CLAIM: begin
          if (claim_ok) begin
            setup_state <= SETUP_SOLVE;
          end else if (claim_refused) begin
            setup_state <= SETUP_IDLE;
          end
        end
        SETUP_SOLVE: begin
          if (setup_failed_event) begin
            setup_state <= SETUP_IDLE;
          end else if (solver_done) begin
            setup_state <= SETUP_VALIDATE;
          end
        end
        default: begin
          if (setup_failed_event || setup_done_event) begin
            setup_state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (setup_accept) begin
      setup_job <= job_register;
    end
  end

  // The descriptor registers cannot change between the SETUP write and the
  // claim acknowledge, because the write response is still outstanding.
  assign table_write = claim_ok;
  assign table_job   = setup_job;
  assign table_k     = shape_k;
  assign table_lost  = lost_register;

  assign solver_start  = claim_ok;
  assign solver_cancel = ctrl_reset || (setup_state == SETUP_SOLVE && core_reset_flag);
  assign solver_job    = setup_job;
  assign solver_k      = shape_k;
  assign solver_lost   = lost_register;

  assign word_ready = command_complete && command_op == COMMAND_WRITE;

  // ---------------------------------------------------------------------------
  // Host commands
  // ---------------------------------------------------------------------------

  assign user_done   = command_complete && command_op[2];
  assign user_failed = user_active && core_reset_flag;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      user_active <= 1'b0;
    end else if (command_accept) begin
      user_active <= 1'b1;
    end else if (user_done || user_failed) begin
      user_active <= 1'b0;
    end
  end

  // COMMAND operations 1 to 3 map onto channel operations 4 to 6
  always_ff @(posedge ctrl_clk) begin
    if (command_accept) begin
      user_op <= 3'(write_data[1:0]) + 3'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Command channel
  // ---------------------------------------------------------------------------

  // A core reset seen at the same edge as the acknowledge wins, because the
  // core copies the toggle into its acknowledge while it is in reset.
  assign command_pending  = command_toggle != command_ack_toggle;
  assign command_complete = command_in_flight && !command_pending && !core_reset_flag;
  assign channel_free     = !command_in_flight && !command_pending && !core_reset_flag;

  // Host commands go first, after the word already in flight
  assign issue_user     = channel_free && user_active;
  assign issue_claim    = channel_free && !user_active && setup_state == SETUP_CLAIM;
  assign issue_write    = channel_free && !user_active && setup_state == SETUP_SOLVE && word_valid;
  assign issue_validate = channel_free && !user_active && setup_state == SETUP_VALIDATE;
  assign issue          = issue_user || issue_claim || issue_write || issue_validate;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      command_toggle    <= 1'b0;
      command_in_flight <= 1'b0;
    end else if (issue) begin
      command_toggle    <= !command_toggle;
      command_in_flight <= 1'b1;
    end else if (command_complete || core_reset_flag) begin
      command_in_flight <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (issue_user) begin
      command_op  <= user_op;
      command_job <= job_register;
    end else if (issue_claim) begin
      command_op  <= COMMAND_CLAIM;
      command_job <= setup_job;
    end else if (issue_write) begin
      command_op      <= COMMAND_WRITE;
      command_macro   <= word_macro;
      command_address <= word_address;
      command_data    <= word_data;
    end else if (issue_validate) begin
      command_op  <= COMMAND_VALIDATE;
      command_job <= setup_job;
    end
  end

endmodule
