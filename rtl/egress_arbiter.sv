// -----------------------------------------------------------------------------
// egress_arbiter.sv : round-robin merge of the partition drains
// -----------------------------------------------------------------------------

module egress_arbiter
  import imber_ecr_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 core_reset_early,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  // Partition drains
  input  logic [PARTITIONS-1:0]                out_valid,
  output logic [PARTITIONS-1:0]                out_ready,
  input  logic [PARTITIONS-1:0][BEAT_BITS-1:0] out_data,
  input  logic [PARTITIONS-1:0][5:0]           out_line,
  input  logic [PARTITIONS-1:0][31:0]          out_crc,
  input  logic [PARTITIONS-1:0][TAG_BITS-1:0]  out_tag,
  output logic [PARTITIONS-1:0]                drain_end,

  // Rebuilt output
  output logic                                 rebuilt_valid,
  input  logic                                 rebuilt_ready,
  output logic [BEAT_BITS-1:0]                 rebuilt_data,
  output logic [5:0]                           rebuilt_job,
  output logic [3:0]                           rebuilt_index,
  output logic [5:0]                           rebuilt_offset,
  output logic [31:0]                          rebuilt_crc,
  output logic                                 rebuilt_error
);

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [5:0]           line;
    logic [31:0]          crc;
    logic [TAG_BITS-1:0]  tag;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Output slices
  // ---------------------------------------------------------------------------

  // The output and skid registers are cut into 16 slices of 32 data bits
  // and one slice of line, CRC and tag. Each slice keeps its own copies of
  // the grant and the two valid flags, so that a select net stays within its
  // own part of the east strip instead of reaching all 561 bits.
  localparam int BEAT_WIDTH    = $bits(beat_t);
  localparam int NARROW_BITS   = BEAT_WIDTH - BEAT_BITS;
  localparam int SLICE_BITS    = 32;
  localparam int OUTPUT_SLICES = BEAT_BITS / SLICE_BITS + 1;

  beat_t                 drain [PARTITIONS];
  logic                  incoming_valid;
  logic                  output_valid;
  logic                  skid_valid;
  logic                  output_valid_next;
  logic                  skid_valid_next;
  logic [PARTITIONS-1:0] ready_next;
  logic [PARTITIONS-1:0] ready_unqualified;
  logic                  output_valid_unqualified;
  logic                  skid_valid_unqualified;
  beat_t                 output_beat;
  beat_t                 output_next;
  beat_t                 skid_beat;
  beat_t                 incoming;
  logic                  output_clk;
  logic                  skid_clk;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_drain
    assign drain[partition] = {out_data[partition], out_line[partition], out_crc[partition], out_tag[partition]};
  end

  // out_ready is registered and one-hot, so it also selects the incoming beat
  assign incoming_valid = |(out_valid & out_ready);

  for (genvar slice = 0; slice < OUTPUT_SLICES; slice++) begin : gen_slice
    localparam int LOW   = (slice == 0) ? 0 : NARROW_BITS + SLICE_BITS * (slice - 1);
    localparam int WIDTH = (slice == 0) ? NARROW_BITS : SLICE_BITS;

    logic [PARTITIONS-1:0] grant;
    logic                  skid_full;
    logic                  output_full;
    logic                  take;
    logic [WIDTH-1:0]      slice_incoming;
    logic [WIDTH-1:0]      slice_new;

    // Copies of out_ready, skid_valid and output_valid. They clear on the
    // registered reset, one edge after the flags, because the raw port cannot
    // reach every slice in its cycle. In that cycle the flags hold both clock
    // gates closed, so the copies select nothing, and from the second edge
    // of a reset on they equal the flags again.
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_reset_early || core_reset) begin
        grant       <= '0;
        skid_full   <= 1'b0;
        output_full <= 1'b0;
      end else begin
        grant       <= ready_unqualified;
        skid_full   <= skid_valid_unqualified;
        output_full <= output_valid_unqualified;
      end
    end

    // The take term is formed for both values of rebuilt_ready, so that the
    // port arrives at one mux ahead of the bit selects. The two terms are
    // kept to stop synthesis from moving the port deeper.
    (* keep *) logic take_ready;
    (* keep *) logic take_stall;

    assign take_ready = core_reset || skid_full || |(out_valid & grant);
    assign take_stall = core_reset || (!output_full && (skid_full || |(out_valid & grant)));
    assign take       = rebuilt_ready ? take_ready : take_stall;

    // The drains merge in two pairs, the north one of partitions 0 and 1 and
    // the south one of partitions 2 and 3, each kept as a net of its own.
    // Each pair's gates can then stand beside its two partitions' pins, and
    // one net a bit crosses the middle of the column instead of two. With
    // one four-way merge, 1,193 to 1,226 nets crossed the middle of the east
    // strip after placement and its global route did not converge (R37, R39).
    (* keep *) logic [WIDTH-1:0] pair_north;
    (* keep *) logic [WIDTH-1:0] pair_south;

    assign pair_north     = ({WIDTH{grant[0]}} & drain[0][LOW +: WIDTH])
                          | ({WIDTH{grant[1]}} & drain[1][LOW +: WIDTH]);
    assign pair_south     = ({WIDTH{grant[2]}} & drain[2][LOW +: WIDTH])
                          | ({WIDTH{grant[3]}} & drain[3][LOW +: WIDTH]);
    assign slice_incoming = pair_north | pair_south;

    assign slice_new = skid_full ? skid_beat[LOW +: WIDTH] : slice_incoming;

    assign output_next[LOW +: WIDTH] = take ? slice_new : output_beat[LOW +: WIDTH];
    assign incoming[LOW +: WIDTH]    = slice_incoming;
  end

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------

  // The valid flags and the grant are also formed for both values of
  // rebuilt_ready and picked by it last. The raw reset port, which clears
  // rebuilt_valid at the first edge of a reset, joins at the same gate.
  logic              running;
  (* keep *) logic   output_valid_ready;
  (* keep *) logic   output_valid_stall;
  (* keep *) logic   skid_valid_stall;
  (* keep *) logic   grant_allowed_ready;
  (* keep *) logic   grant_allowed_stall;
  logic              grant_allowed;

  assign running = core_rst_n && !core_reset;

  assign output_valid_ready  = skid_valid || incoming_valid;
  assign output_valid_stall  = output_valid || skid_valid || incoming_valid;
  assign skid_valid_stall    = output_valid && (skid_valid || incoming_valid);
  assign grant_allowed_ready = !(skid_valid && incoming_valid);
  assign grant_allowed_stall = (2'(output_valid) + 2'(skid_valid) + 2'(incoming_valid)) <= 2'd1;

  assign output_valid_unqualified = rebuilt_ready ? output_valid_ready : output_valid_stall;
  assign skid_valid_unqualified   = !rebuilt_ready && skid_valid_stall;
  assign grant_allowed            = rebuilt_ready ? grant_allowed_ready : grant_allowed_stall;
  assign output_valid_next        = running && output_valid_unqualified;
  assign skid_valid_next          = running && skid_valid_unqualified;

  (* keep *)
  always_ff @(posedge core_clk) begin
    output_valid <= output_valid_next;
    skid_valid   <= skid_valid_next;
  end

  // A beat can enter only from the skid register or a granted drain, so the
  // gate opens on those flops and the register holds through its own term
  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (skid_valid || (|out_ready) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat <= output_next;
  end

  // No drain is granted while the skid register holds a beat, so a grant
  // alone opens its gate
  clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      ((|out_ready) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= incoming;
  end

  assign rebuilt_valid  = output_valid;
  assign rebuilt_data   = output_beat.data;
  assign rebuilt_offset = output_beat.line;
  assign rebuilt_crc    = output_beat.crc;
  assign rebuilt_job    = output_beat.tag[5:0];
  assign rebuilt_index  = output_beat.tag[9:6];
  assign rebuilt_error  = output_beat.tag[10];

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  logic [1:0]            last_grant;
  logic [1:0]            next_grant;
  logic [PARTITIONS-1:0] next_ready;

  always_comb begin
    logic [1:0] candidate;
    next_ready = '0;
    next_grant = last_grant;
    for (int step = 1; step <= PARTITIONS; step++) begin
      candidate = last_grant + 2'(step);
      if (out_valid[candidate] && (next_ready == '0)) begin
        next_ready[candidate] = 1'b1;
        next_grant            = candidate;
      end
    end
  end

  // A grant is given only when the skid register is sure to be free
  assign ready_unqualified = grant_allowed ? next_ready : '0;
  assign ready_next        = running ? ready_unqualified : '0;

  (* keep *)
  always_ff @(posedge core_clk) begin
    out_ready <= ready_next;
  end

  always_ff @(posedge core_clk) begin
    if (!running) begin
      last_grant <= '0;
    end else if (grant_allowed) begin
      last_grant <= next_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain end to the ingress credits
  // ---------------------------------------------------------------------------

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_drain_end
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        drain_end[partition] <= 1'b0;
      end else begin
        drain_end[partition] <= out_valid[partition] && out_ready[partition] && (out_line[partition] == 6'd63);
      end
    end
  end

endmodule
