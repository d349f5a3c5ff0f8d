// Gram update engine
module che_update_engine (
  input  logic        clk,
  input  logic        scan_mode,

  // Operand loads and entry commands from the pin registers
  input  logic        opd_valid,
  input  logic [7:0]  opd_new,
  input  logic [7:0]  opd_old,
  input  logic        opd_swap,
  input  logic        entry_valid,
  input  logic [2:0]  entry_i,
  input  logic [2:0]  entry_j,

  output logic [25:0] delta_re,
  output logic [25:0] delta_im
);

  // Shift the operand bytes into the load register
  logic [191:0] load_new;
  logic [191:0] load_old;
  logic         load_gated_clk;

  che_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (opd_valid),
    .test_enable (scan_mode),
    .gated_clk   (load_gated_clk)
  );

  always_ff @(posedge load_gated_clk) begin
    load_new <= {load_new[183:0], opd_new};
    load_old <= {load_old[183:0], opd_old};
  end

  // Make the loaded group active
  logic [191:0] active_new;
  logic [191:0] active_old;
  logic         active_gated_clk;

  che_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (opd_swap),
    .test_enable (scan_mode),
    .gated_clk   (active_gated_clk)
  );

  always_ff @(posedge active_gated_clk) begin
    active_new <= load_new;
    active_old <= load_old;
  end

  // Select the users' operands. The entry that comes with the swap reads
  // the load register directly, because the active copy is written at the
  // end of the same cycle.
  logic [15:0] pick_i;
  logic [15:0] pick_j;
  logic [47:0] operand_i_next;
  logic [47:0] operand_j_next;

  assign pick_i = 16'd1 << {opd_swap, entry_i};
  assign pick_j = 16'd1 << {opd_swap, entry_j};

  always_comb begin
    logic [47:0] source [16];

    for (int u = 0; u < 8; u++) begin
      source[u] = {active_new[191-24*u -: 24], active_old[191-24*u -: 24]};
      source[u+8] = {load_new[191-24*u -: 24], load_old[191-24*u -: 24]};
    end

    operand_i_next = '0;
    operand_j_next = '0;
    for (int k = 0; k < 16; k++) begin
      operand_i_next = operand_i_next | ({48{pick_i[k]}} & source[k]);
      operand_j_next = operand_j_next | ({48{pick_j[k]}} & source[k]);
    end
  end

  logic [47:0] operand_i;
  logic [47:0] operand_j;
  logic        operand_gated_clk;

  che_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_mode),
    .gated_clk   (operand_gated_clk)
  );

  always_ff @(posedge operand_gated_clk) begin
    operand_i <= operand_i_next;
    operand_j <= operand_j_next;
  end

  // Widen and negate the i operands, and recode the j operands.
  // Parts are ordered new real, new imaginary, old real, old imaginary.
  logic [12:0]     part_i  [4];
  logic [12:0]     minus_i [4];
  logic [5:0][3:0] digits_j_next [4];
  logic [5:0][3:0] digits_j      [4];

  for (genvar p = 0; p < 4; p++) begin : part
    logic [11:0] value_i;
    logic [11:0] value_j;

    assign value_i = operand_i[47-12*p -: 12];
    assign value_j = operand_j[47-12*p -: 12];

    che_booth_encoder #(
      .WIDTH (12)
    ) u_encoder (
      .value  (value_j),
      .digits (digits_j_next[p])
    );

    always_ff @(posedge clk) begin
      part_i[p] <= {value_i[11], value_i};
      minus_i[p] <= -{value_i[11], value_i};
      digits_j[p] <= digits_j_next[p];
    end
  end

  // Sum the products: a negative product swaps the i operand with its
  // negation
  localparam int NEW_REAL = 0;
  localparam int NEW_IMAG = 1;
  localparam int OLD_REAL = 2;
  localparam int OLD_IMAG = 3;

  logic [12:0]     real_multiplicand [4];
  logic [12:0]     real_negated      [4];
  logic [5:0][3:0] real_digits       [4];
  logic [12:0]     imag_multiplicand [4];
  logic [12:0]     imag_negated      [4];
  logic [5:0][3:0] imag_digits       [4];

  // delta_re = nr_i*nr_j + ni_i*ni_j - or_i*or_j - oi_i*oi_j
  assign real_multiplicand = '{part_i[NEW_REAL], part_i[NEW_IMAG], minus_i[OLD_REAL], minus_i[OLD_IMAG]};
  assign real_negated = '{minus_i[NEW_REAL], minus_i[NEW_IMAG], part_i[OLD_REAL], part_i[OLD_IMAG]};
  assign real_digits = '{digits_j[NEW_REAL], digits_j[NEW_IMAG], digits_j[OLD_REAL], digits_j[OLD_IMAG]};

  // delta_im = ni_i*nr_j - nr_i*ni_j - oi_i*or_j + or_i*oi_j
  assign imag_multiplicand = '{part_i[NEW_IMAG], minus_i[NEW_REAL], minus_i[OLD_IMAG], part_i[OLD_REAL]};
  assign imag_negated = '{minus_i[NEW_IMAG], part_i[NEW_REAL], part_i[OLD_IMAG], minus_i[OLD_REAL]};
  assign imag_digits = '{digits_j[NEW_REAL], digits_j[NEW_IMAG], digits_j[OLD_REAL], digits_j[OLD_IMAG]};

  che_multiplier #(
    .PRODUCTS   (4),
    .MULTIPLICAND_WIDTH    (13),
    .DIGITS     (6),
    .WIDTH      (26),
    .SPLIT_ROWS (8)
  ) u_real_multiplier (
    .clk          (clk),
    .multiplicand (real_multiplicand),
    .negated      (real_negated),
    .digits       (real_digits),
    .addend       ('0),
    .result       (delta_re)
  );

  che_multiplier #(
    .PRODUCTS   (4),
    .MULTIPLICAND_WIDTH    (13),
    .DIGITS     (6),
    .WIDTH      (26),
    .SPLIT_ROWS (8)
  ) u_imag_multiplier (
    .clk          (clk),
    .multiplicand (imag_multiplicand),
    .negated      (imag_negated),
    .digits       (imag_digits),
    .addend       ('0),
    .result       (delta_im)
  );

endmodule
