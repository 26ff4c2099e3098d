// -----------------------------------------------------------------------------
// rebuild_partition.sv : multiply, accumulate and drain one lost fragment
// -----------------------------------------------------------------------------

module rebuild_partition
  import imber_ecr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Beat input
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [5:0]           in_line,
  input  logic [7:0]           in_coef,
  input  logic                 in_last,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic                 in_error,
  output logic                 in_ready,

  // Drain output
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [5:0]           out_line,
  output logic [31:0]          out_crc,
  output logic [TAG_BITS-1:0]  out_tag,

  // Test
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // With 32 lanes a beat takes two cycles and the upper four slices form a
  // second group that runs one cycle behind the lower four.
  localparam int GROUPS       = BEAT_BITS / 8 / LANES;
  localparam int GROUP_SLICES = SLICES / GROUPS;

  typedef struct packed {
    logic       beat;
    logic       merging;
    logic       merge;
    logic       written;
    logic [1:0] take;
    logic [1:0] read;
    logic [5:0] read_line;
    logic [1:0] write;
    logic [5:0] write_line;
    logic       write_last;
  } slice_control_t;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic core_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input register (E2)
  // ---------------------------------------------------------------------------

  logic                 fill_bank;
  logic                 beat_clk;
  logic                 e2_valid;
  logic                 e2_last;
  logic                 e2_bank;
  logic [5:0]           e2_line;
  logic [7:0][7:0]      coef_multiples;
  logic [7:0][7:0]      e2_multiples;
  logic [BEAT_BITS-1:0] e2_data;

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (in_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The coefficient multiples are formed ahead of E2, which leaves the E2 to
  // E3 path with only the broadcast to the lanes and the lane XOR trees.
  coefficient_multiples u_multiples (
    .coefficient (in_coef),
    .multiples   (coef_multiples)
  );

  always_ff @(posedge beat_clk) begin
    e2_data <= in_data;
    e2_multiples <= coef_multiples;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      e2_valid <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      e2_valid <= in_valid;
      if (in_valid && in_last) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    e2_last <= in_last;
    e2_line <= in_line;
    e2_bank <= fill_bank;
  end

  // ---------------------------------------------------------------------------
  // Beat control through E3 and E4
  // ---------------------------------------------------------------------------

  logic       e3_valid;
  logic       e3_last;
  logic       e3_bank;
  logic [5:0] e3_line;
  logic       e4_valid;
  logic       e4_last;
  logic       e4_bank;
  logic [5:0] e4_line;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    e3_last <= e2_last;
    e3_bank <= e2_bank;
    e3_line <= e2_line;
    e4_last <= e3_last;
    e4_bank <= e3_bank;
    e4_line <= e3_line;
  end

  // ---------------------------------------------------------------------------
  // Touched map
  // ---------------------------------------------------------------------------

  logic [63:0]      touched [2];
  logic             drain_end;
  logic             drain_end_bank;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      touched[0] <= '0;
      touched[1] <= '0;
    end else begin
      if (drain_end) begin
        touched[drain_end_bank] <= '0;
      end
      if (e2_valid) begin
        touched[e2_bank][e2_line] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding selects
  // ---------------------------------------------------------------------------

  // The beat one cycle ahead ends in M. The beat two cycles ahead ends in W
  // and is written at the edge of this beat's read, so the read data is not
  // valid then. Every beat reads its bank, which keeps the read enable two
  // gates from E2, and the macro data is taken only when neither beat hit.
  logic           merge_hit;
  logic           written_hit;
  logic           line_touched;
  logic           take_needed;
  slice_control_t lead_control;

  assign merge_hit = e3_valid && e3_line == e2_line && e3_bank == e2_bank;
  assign written_hit = e4_valid && e4_line == e2_line && e4_bank == e2_bank;
  assign line_touched = touched[e2_bank][e2_line];
  assign take_needed = e2_valid && !merge_hit && !written_hit && line_touched;

  assign lead_control.beat = e2_valid;
  assign lead_control.merging = e3_valid;
  assign lead_control.merge = e2_valid && merge_hit;
  assign lead_control.written = e2_valid && !merge_hit && written_hit;
  assign lead_control.take[0] = take_needed && !e2_bank;
  assign lead_control.take[1] = take_needed && e2_bank;
  assign lead_control.read[0] = e2_valid && !e2_bank;
  assign lead_control.read[1] = e2_valid && e2_bank;
  assign lead_control.read_line = e2_line;
  assign lead_control.write[0] = e4_valid && !e4_bank;
  assign lead_control.write[1] = e4_valid && e4_bank;
  assign lead_control.write_line = e4_line;
  assign lead_control.write_last = e4_valid && e4_last;

  // ---------------------------------------------------------------------------
  // Slice groups
  // ---------------------------------------------------------------------------

  localparam int CONTROL_BITS = $bits(slice_control_t);

  logic [GROUPS*CONTROL_BITS-1:0] group_controls;
  slice_control_t                 last_control;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    if (group == 0) begin : gen_lead
      assign group_controls[0 +: CONTROL_BITS] = lead_control;
    end else begin : gen_delay
      slice_control_t delayed_control;

      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          delayed_control <= '0;
        end else begin
          delayed_control <= group_controls[(group-1)*CONTROL_BITS +: CONTROL_BITS];
        end
      end

      assign group_controls[group*CONTROL_BITS +: CONTROL_BITS] = delayed_control;
    end
  end

  assign last_control = group_controls[(GROUPS-1)*CONTROL_BITS +: CONTROL_BITS];

  // ---------------------------------------------------------------------------
  // Drain read requests and touched lookup
  // ---------------------------------------------------------------------------

  logic [1:0]           drain_read_enable;
  logic [1:0]           drain_read_owner;
  logic                 drain_read_bank;
  logic [5:0]           drain_read_line;
  logic                 drain_read_touched;
  logic [1:0]           drain_select;
  logic [BEAT_BITS-1:0] drain_data;

  assign drain_read_touched = touched[drain_read_bank][drain_read_line];

  // ---------------------------------------------------------------------------
  // Multiply lanes
  // ---------------------------------------------------------------------------

  logic [LANES*8-1:0] products;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [7:0] lane_data;

    // A 32-lane partition takes the low half of the beat in the cycle after
    // E2 and the high half in the next.
    if (GROUPS == 1) begin : gen_full
      assign lane_data = e2_data[8*lane +: 8];
    end else begin : gen_half
      assign lane_data = e2_valid ? e2_data[8*lane +: 8] : e2_data[8*(lane+LANES) +: 8];
    end

    multiply_lane u_lane (
      .multiples (e2_multiples),
      .data      (lane_data),
      .product   (products[8*lane +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Accumulator slices
  // ---------------------------------------------------------------------------

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    localparam int GROUP = slice / GROUP_SLICES;
    localparam int FIRST = 64 * (slice % GROUP_SLICES);

    slice_control_t  control;
    logic [1:0]      read_enable;
    logic [1:0][5:0] read_address;

    assign control = group_controls[GROUP*CONTROL_BITS +: CONTROL_BITS];

    // The filling bank and the drain share each bank's read port
    assign read_enable = control.read | drain_read_enable;
    assign read_address[0] = drain_read_owner[0] ? drain_read_line : control.read_line;
    assign read_address[1] = drain_read_owner[1] ? drain_read_line : control.read_line;

    accumulator_slice u_slice (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .active              (control.beat || control.merging || |control.write),
      .scaled              (products[FIRST +: 64]),
      .select_merge_next   (control.merge),
      .select_written_next (control.written),
      .select_bank_next    (control.take),
      .read_enable         (read_enable),
      .read_address        (read_address),
      .write_enable        (control.write),
      .write_address       (control.write_line),
      .drain_select        (drain_select),
      .drain_data          (drain_data[64*slice +: 64])
    );

    // E2 to macro write at E5, E6 for the second group with 32 lanes. A
    // reset within those edges drops the beat.
    e2_to_write_latency : assert property (@(posedge core_clk) disable iff (core_reset)
      $past(in_valid, 3 + GROUP)
      && !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3) && !$past(core_reset, 3 + GROUP)
      |-> (control.write == (2'b01 << $past(fill_bank, 3 + GROUP)))
       && (control.write_line == $past(in_line, 3 + GROUP)));
  end

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  // A bank is full once the last slice group has written the in_last beat.
  // in_error is taken 3 edges after the in_last beat, at its E4 to E5 edge.
  drain_control u_drain (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .tag_load       (in_valid && in_last),
    .tag_bank       (fill_bank),
    .tag_value      (in_tag),
    .error_load     (e4_valid && e4_last),
    .error_bank     (e4_bank),
    .error_value    (in_error),
    .set_written    (last_control.write_last),
    .written_bank   (last_control.write[1]),
    .read_enable    (drain_read_enable),
    .read_owner     (drain_read_owner),
    .read_bank      (drain_read_bank),
    .read_line      (drain_read_line),
    .read_touched   (drain_read_touched),
    .drain_select   (drain_select),
    .drain_data     (drain_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_line       (out_line),
    .out_crc        (out_crc),
    .out_tag        (out_tag),
    .drain_end      (drain_end),
    .drain_end_bank (drain_end_bank)
  );

  // ---------------------------------------------------------------------------
  // Bank occupancy and in_ready
  // ---------------------------------------------------------------------------

  logic [1:0] bank_busy;
  logic [1:0] bank_busy_next;

  always_comb begin
    bank_busy_next = bank_busy;
    if (drain_end) begin
      bank_busy_next[drain_end_bank] = 1'b0;
    end
    if (in_valid) begin
      bank_busy_next[fill_bank] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bank_busy <= '0;
    end else begin
      bank_busy <= bank_busy_next;
    end
  end

  // in_ready comes straight from a flop, held low in reset and in the first
  // cycle after it.
  always_ff @(posedge core_clk) begin
    in_ready <= !core_reset && !(&bank_busy_next);
  end

  // ---------------------------------------------------------------------------
  // Bank assertion
  // ---------------------------------------------------------------------------

  // Sets held, counted at the ports from the first beat of a set to the edge
  // after its line 63 is taken, when the drain releases the bank. in_ready
  // must be high exactly while fewer than two are held.
  logic [1:0] sets_held;
  logic       set_filling;
  logic       last_line_taken;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sets_held       <= '0;
      set_filling     <= 1'b0;
      last_line_taken <= 1'b0;
    end else begin
      sets_held       <= sets_held + 2'(in_valid && !set_filling) - 2'(last_line_taken);
      set_filling     <= in_valid ? !in_last : set_filling;
      last_line_taken <= out_valid && out_ready && (out_line == 6'd63);
    end
  end

  in_ready_banks : assert property (@(posedge core_clk) disable iff (core_reset)
    $past(core_rst_n && !core_reset, 1) && $past(core_rst_n && !core_reset, 2)
    |-> (in_ready == (sets_held < 2'd2)));

endmodule
