// -----------------------------------------------------------------------------
// coefficient_store.sv : recovery coefficients for 64 jobs in three SRAMs
// -----------------------------------------------------------------------------

module coefficient_store
  import imber_ecr_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            ctrl_reset_flag,

  // Beat read, addressed between E0 and E1
  input  logic [2:0]                      read_request,
  input  logic                            read_valid,
  input  logic [1:0]                      read_macro,
  input  logic [7:0]                      read_address,
  input  logic                            read_hold,
  input  logic [7:0]                      hold_address,
  input  logic                            zero_coef,
  output logic [PARTITIONS-1:0][7:0]      read_coef,

  // Solver word write
  input  logic                            write_valid,
  input  logic [1:0]                      write_macro,
  input  logic [7:0]                      write_address,
  input  logic [31:0]                     write_data,
  output logic                            write_done,
  output logic                            bubble_request,
  output logic                            bubble_next
);

  localparam int MACROS = 3;

  logic        staged;
  logic [1:0]  staged_macro;
  logic [7:0]  staged_address;
  logic [31:0] staged_data;
  logic [4:0]  wait_cycles;

  logic [MACROS-1:0] macro_write;
  logic [MACROS-1:0] macro_claimed;
  logic [31:0]       macro_data [MACROS];
  logic [1:0]        selected_macro;
  logic [31:0]       selected_word;
  logic [7:0]        macro_address [MACROS];

  // Port use per macro. The head beat claims every macro that its slot can
  // fall in, a set known from its fragment index alone, so the enables, the
  // address selects and the write decision come from flops and do not wait
  // for the slot decode. A claimed macro is read whether or not the beat is
  // used, and only the word of the macro that the beat addresses is taken.
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    assign macro_claimed[macro] = read_request[macro] && !bubble_request;
    assign macro_write[macro]   = staged && (staged_macro == 2'(macro)) && !macro_claimed[macro];

    // AND-OR with selects from flops, so that the late beat address passes
    // one gate. The held address is that of a parked first beat.
    assign macro_address[macro] = ({8{macro_claimed[macro] && !read_hold}} & read_address)
                                | ({8{macro_claimed[macro] && read_hold}} & hold_address)
                                | ({8{!macro_claimed[macro]}} & staged_address);
  end

  coefficient_ram u_ram0 (
    .clk          (core_clk),
    .enable       (macro_claimed[0] || macro_write[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (staged_data),
    .read_data    (macro_data[0])
  );

  coefficient_ram u_ram1 (
    .clk          (core_clk),
    .enable       (macro_claimed[1] || macro_write[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (staged_data),
    .read_data    (macro_data[1])
  );

  coefficient_ram u_ram2 (
    .clk          (core_clk),
    .enable       (macro_claimed[2] || macro_write[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (staged_data),
    .read_data    (macro_data[2])
  );

  // Write staging
  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      staged_macro   <= write_macro;
      staged_address <= write_address;
      staged_data    <= write_data;
    end
  end

  // A ctrl reset abandons the setup, so its last word is dropped as well
  always_ff @(posedge core_clk) begin
    if (core_reset || ctrl_reset_flag) begin
      staged      <= 1'b0;
      wait_cycles <= '0;
      write_done  <= 1'b0;
    end else begin
      write_done <= |macro_write;
      if (write_valid) begin
        staged      <= 1'b1;
        wait_cycles <= '0;
      end else if (|macro_write) begin
        staged      <= 1'b0;
        wait_cycles <= '0;
      end else if (staged && !wait_cycles[4]) begin
        wait_cycles <= wait_cycles + 5'd1;
      end
    end
  end

  // After 16 blocked cycles the ingress leaves one cycle without a read. The
  // ingress also takes the request of the next cycle for its head gate.
  assign bubble_request = staged && wait_cycles[4];
  assign bubble_next    = !(core_reset || ctrl_reset_flag) && !write_valid && !(|macro_write)
                       && staged && (wait_cycles[4] || (wait_cycles == 5'd15));

  // Read word select
  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      selected_macro <= read_macro;
    end
  end

  always_comb begin
    case (selected_macro)
      2'd0:    selected_word = macro_data[0];
      2'd1:    selected_word = macro_data[1];
      default: selected_word = macro_data[2];
    endcase
  end

  // Close beats of an early close carry a zero coefficient
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_coef
    assign read_coef[partition] = zero_coef ? 8'h00 : selected_word[8*partition +: 8];
  end

endmodule
