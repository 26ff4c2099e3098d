// -----------------------------------------------------------------------------
// drain_control.sv : bank drain, CRC32C and output handshake
// -----------------------------------------------------------------------------

module drain_control
  import imber_ecr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Set bookkeeping
  input  logic                 tag_load,
  input  logic                 tag_bank,
  input  logic [TAG_BITS-1:0]  tag_value,
  input  logic                 error_load,
  input  logic                 error_bank,
  input  logic                 error_value,
  input  logic                 set_written,
  input  logic                 written_bank,

  // Bank reads
  output logic [1:0]           read_enable,
  output logic [1:0]           read_owner,
  output logic                 read_bank,
  output logic [5:0]           read_line,
  input  logic                 read_touched,
  output logic [1:0]           drain_select,
  input  logic [BEAT_BITS-1:0] drain_data,

  // Drain output
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [5:0]           out_line,
  output logic [31:0]          out_crc,
  output logic [TAG_BITS-1:0]  out_tag,
  output logic                 drain_end,
  output logic                 drain_end_bank
);

  // ---------------------------------------------------------------------------
  // CRC32C over one line
  // ---------------------------------------------------------------------------

  // Each bit of the next CRC is the parity of a fixed set of seed and data
  // bits. The sets are worked out here, so synthesis builds one balanced XOR
  // tree for each bit instead of a chain of 512 serial steps. Bits 31:0 of a
  // row select seed bits and bit 32+j selects data bit j.
  localparam int CRC_TERMS = BEAT_BITS + 32;

  function automatic logic [32*CRC_TERMS-1:0] crc_matrix();
    logic [32*CRC_TERMS-1:0] row;
    logic [CRC_TERMS-1:0]    feedback;

    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      row[CRC_TERMS*state_bit +: CRC_TERMS] = CRC_TERMS'(1) << state_bit;
    end
    for (int data_bit = 0; data_bit < BEAT_BITS; data_bit++) begin
      feedback = row[0 +: CRC_TERMS];
      feedback[32+data_bit] = !feedback[32+data_bit];
      for (int state_bit = 0; state_bit < 31; state_bit++) begin
        row[CRC_TERMS*state_bit +: CRC_TERMS] = row[CRC_TERMS*(state_bit+1) +: CRC_TERMS] ^ (CRC_POLY_REFLECTED[state_bit] ? feedback : '0);
      end
      row[CRC_TERMS*31 +: CRC_TERMS] = CRC_POLY_REFLECTED[31] ? feedback : '0;
    end
    return row;
  endfunction

  localparam logic [32*CRC_TERMS-1:0] CRC_MATRIX = crc_matrix();

  // ---------------------------------------------------------------------------
  // Set tags and full banks
  // ---------------------------------------------------------------------------

  logic [TAG_BITS-1:0]      set_tag [2];
  logic [1:0]               set_full;
  logic                     reading;
  logic                     drain_start;

  always_ff @(posedge clk) begin
    if (tag_load) begin
      set_tag[tag_bank] <= tag_value;
    end
    if (error_load && error_value) begin
      set_tag[error_bank][TAG_BITS-1] <= 1'b1;
    end
  end

  assign drain_start = !reading && set_full[read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      set_full <= '0;
    end else begin
      if (set_written) begin
        set_full[written_bank] <= 1'b1;
      end
      if (drain_start) begin
        set_full[read_bank] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake between the drain stages
  // ---------------------------------------------------------------------------

  // The read data waiting at the macro outputs counts as the first stage. The
  // macro holds it while no read is issued, so the drain can stall there.
  // out_ready reaches only the output and skid registers. Every stage before
  // them moves on the skid register being empty, so the macro read enables,
  // the line counter and the drain end depend on flops alone.
  logic fetched_valid;
  logic staged_valid;
  logic skid_valid;
  logic out_free;
  logic advance;
  logic staged_free;
  logic fetched_free;
  logic read_issue;
  logic staged_load;
  logic out_load;
  logic skid_load;

  assign advance = staged_valid && !skid_valid;
  assign staged_free = !staged_valid || !skid_valid;
  assign fetched_free = !fetched_valid || staged_free;
  assign read_issue = reading && fetched_free;
  assign staged_load = fetched_valid && staged_free;

  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid || staged_valid);
  assign skid_load = advance && !out_free;

  // ---------------------------------------------------------------------------
  // Line reads
  // ---------------------------------------------------------------------------

  logic [5:0] fetched_line;
  logic       fetched_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      read_line <= '0;
    end else begin
      if (drain_start) begin
        reading <= 1'b1;
      end
      if (read_issue) begin
        read_line <= read_line + 6'd1;
      end
      if (read_issue && read_line == 6'd63) begin
        reading <= 1'b0;
        read_bank <= !read_bank;
      end
    end
  end

  assign read_enable[0] = read_issue && !read_bank;
  assign read_enable[1] = read_issue && read_bank;
  assign read_owner[0] = reading && !read_bank;
  assign read_owner[1] = reading && read_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_valid <= 1'b0;
    end else if (read_issue) begin
      fetched_valid <= 1'b1;
    end else if (staged_load) begin
      fetched_valid <= 1'b0;
    end
  end

  // Untouched lines drain as zero
  always_ff @(posedge clk) begin
    if (read_issue) begin
      fetched_line <= read_line;
      fetched_bank <= read_bank;
      drain_select[0] <= read_touched && !read_bank;
      drain_select[1] <= read_touched && read_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging register
  // ---------------------------------------------------------------------------

  logic                 staged_clk;
  logic [BEAT_BITS-1:0] staged_data;
  logic [5:0]           staged_line;
  logic                 staged_first;
  logic                 staged_bank;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_load || reset),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= drain_data;
    staged_line <= fetched_line;
    staged_first <= fetched_line == 6'd0;
    staged_bank <= fetched_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (staged_load) begin
      staged_valid <= 1'b1;
    end else if (advance) begin
      staged_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // CRC of the advancing beat
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [5:0]           line;
    logic [31:0]          crc;
    logic [TAG_BITS-1:0]  tag;
    logic                 bank;
  } beat_t;

  logic [31:0] crc_seed;
  logic [31:0] crc_data;
  logic [31:0] crc_carry;
  beat_t       incoming;
  beat_t       skid_beat;

  // The previous beat of the chunk is always the last one loaded into the
  // output register when a beat advances, so its out_crc seeds this one. The
  // final XOR is undone first. The seed term joins at the last XOR so that
  // the 512-bit data tree does not wait for the seed select.
  assign crc_seed = staged_first ? CRC_INIT : ~out_crc;

  always_comb begin
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      crc_data[state_bit] = ^(staged_data & CRC_MATRIX[CRC_TERMS*state_bit+32 +: BEAT_BITS]);
      crc_carry[state_bit] = ^(crc_seed & CRC_MATRIX[CRC_TERMS*state_bit +: 32]);
    end
  end

  assign incoming.data = staged_data;
  assign incoming.line = staged_line;
  assign incoming.crc = ~(crc_data ^ crc_carry);
  assign incoming.tag = set_tag[staged_bank];
  assign incoming.bank = staged_bank;

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------

  logic out_clk;
  logic skid_clk;
  logic out_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid || staged_valid || !out_free;
      skid_valid <= (skid_valid || staged_valid) && !out_free;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= incoming;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      {out_data, out_line, out_crc, out_tag, out_bank} <= skid_beat;
    end else begin
      {out_data, out_line, out_crc, out_tag, out_bank} <= incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain end
  // ---------------------------------------------------------------------------

  // Registered, so the touched-map clear and in_ready see no path from
  // out_ready. Both act one cycle after line 63 is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_end <= 1'b0;
    end else begin
      drain_end <= out_valid && out_ready && out_line == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    drain_end_bank <= out_bank;
  end

  // ---------------------------------------------------------------------------
  // Stage assertion
  // ---------------------------------------------------------------------------

  // A fetched line enters an empty staging register at the next edge, also
  // while the skid register is full, so that the drain holds four lines when
  // out_ready falls and resumes without a gap
  drain_stage_fill : assert property (@(posedge clk) disable iff (reset)
    fetched_valid && !staged_valid |=> staged_valid);

endmodule
