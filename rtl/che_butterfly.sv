// Radix-2 butterfly
module che_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  // Issue stage
  input  logic        issue_valid,
  input  logic        issue_power,
  input  logic        issue_average,
  input  logic        issue_inverse,
  input  logic [5:0]  issue_address_a,
  input  logic [5:0]  issue_address_b,
  input  logic [4:0]  issue_twiddle,

  // Operands from the pilot buffer, one cycle after issue
  input  logic [25:0] read_a,
  input  logic [25:0] read_b,

  // Sum output, two cycles after issue
  output logic        x_valid,
  output logic        x_power,
  output logic        x_average,
  output logic [5:0]  x_address,
  output logic [25:0] x_value,

  // Rotated difference output, five cycles after issue
  output logic        y_valid,
  output logic        y_power,
  output logic        y_average,
  output logic [5:0]  y_address,
  output logic [25:0] y_value
);

  // Carry the issue through the read stage
  logic       read_valid;
  logic       read_power;
  logic       read_average;
  logic       read_inverse;
  logic [5:0] read_address_a;
  logic [5:0] read_address_b;
  logic [4:0] read_twiddle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_power <= issue_power;
    read_average <= issue_average;
    read_inverse <= issue_inverse;
    read_address_a <= issue_address_a;
    read_address_b <= issue_address_b;
    read_twiddle <= issue_twiddle;
  end

  // Split the operands
  logic signed [12:0] a_real;
  logic signed [12:0] a_imag;
  logic signed [12:0] b_real;
  logic signed [12:0] b_imag;

  assign {a_real, a_imag} = read_a;
  assign {b_real, b_imag} = read_b;

  // Halve the sum with round half up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] sum_real;
  logic signed [13:0] sum_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_real = 14'(a_real) + 14'(b_real) + 14'sd1;
  assign sum_imag = 14'(a_imag) + 14'(b_imag) + 14'sd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_power <= read_power;
    x_average <= read_average;
    x_address <= read_address_a;
    x_value <= {sum_real[13:1], sum_imag[13:1]};
  end

  // Form the difference and its negation for the Booth rows
  logic [13:0] difference_real;
  logic [13:0] difference_imag;
  logic [13:0] negated_real;
  logic [13:0] negated_imag;

  always_ff @(posedge clk) begin
    difference_real <= 14'(a_real) - 14'(b_real);
    difference_imag <= 14'(a_imag) - 14'(b_imag);
    negated_real <= 14'(b_real) - 14'(a_real);
    negated_imag <= 14'(b_imag) - 14'(a_imag);
  end

  // Look up and recode the twiddle
  logic [11:0]     twiddle_real;
  logic [11:0]     twiddle_imag;
  logic [5:0][3:0] real_digits_next;
  logic [5:0][3:0] imag_digits_next;
  logic [5:0][3:0] real_digits;
  logic [5:0][3:0] imag_digits;

  che_twiddle_rom u_twiddle_rom (
    .index     (read_twiddle),
    .inverse   (read_inverse),
    .real_part (twiddle_real),
    .imag_part (twiddle_imag)
  );

  che_booth_encoder #(
    .WIDTH (12)
  ) u_real_encoder (
    .value  (twiddle_real),
    .digits (real_digits_next)
  );

  che_booth_encoder #(
    .WIDTH (12)
  ) u_imag_encoder (
    .value  (twiddle_imag),
    .digits (imag_digits_next)
  );

  always_ff @(posedge clk) begin
    real_digits <= real_digits_next;
    imag_digits <= imag_digits_next;
  end

  // Rotate: real = dr*TR - di*TI, imaginary = dr*TI + di*TR
  logic [13:0]     real_multiplicand [2];
  logic [13:0]     real_negated      [2];
  logic [5:0][3:0] real_product_digits [2];
  logic [13:0]     imag_multiplicand [2];
  logic [13:0]     imag_negated      [2];
  logic [5:0][3:0] imag_product_digits [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]     rotated_real;
  logic [25:0]     rotated_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign real_multiplicand = '{difference_real, negated_imag};
  assign real_negated = '{negated_real, difference_imag};
  assign real_product_digits = '{real_digits, imag_digits};
  assign imag_multiplicand = '{difference_real, difference_imag};
  assign imag_negated = '{negated_real, negated_imag};
  assign imag_product_digits = '{imag_digits, real_digits};

  che_multiplier #(
    .PRODUCTS   (2),
    .MULTIPLICAND_WIDTH    (14),
    .DIGITS     (6),
    .WIDTH      (26),
    .SPLIT_ROWS (4),
    .CONSTANT   (26'd2048)
  ) u_real_multiplier (
    .clk          (clk),
    .multiplicand (real_multiplicand),
    .negated      (real_negated),
    .digits       (real_product_digits),
    .addend       ('0),
    .result       (rotated_real)
  );

  che_multiplier #(
    .PRODUCTS   (2),
    .MULTIPLICAND_WIDTH    (14),
    .DIGITS     (6),
    .WIDTH      (26),
    .SPLIT_ROWS (4),
    .CONSTANT   (26'd2048)
  ) u_imag_multiplier (
    .clk          (clk),
    .multiplicand (imag_multiplicand),
    .negated      (imag_negated),
    .digits       (imag_product_digits),
    .addend       ('0),
    .result       (rotated_imag)
  );

  // Track the difference through the multiplier
  // The flags ride behind x_valid, x_power and x_average, which hold the same first
  // stage: a copy of their own was merged into those registers by synthesis, and the
  // RTL check could not pair the merged registers.
  logic [2:0]      tail_valid;
  logic [2:0]      tail_power;
  logic [2:0]      tail_average;
  logic [3:0][5:0] tail_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[1:0], x_valid};
    end
  end

  always_ff @(posedge clk) begin
    tail_power <= {tail_power[1:0], x_power};
    tail_average <= {tail_average[1:0], x_average};
    tail_address <= {tail_address[2:0], read_address_b};
  end

  // Keep 13 bits of the rounded products, which bound every pass
  assign y_valid = tail_valid[2];
  assign y_power = tail_power[2];
  assign y_average = tail_average[2];
  assign y_address = tail_address[3];
  assign y_value = {rotated_real[24:12], rotated_imag[24:12]};

endmodule
