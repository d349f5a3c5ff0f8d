// Group averages and estimate output
module che_group_averager #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        clk,
  input  logic        scan_mode,

  // Last inverse pass outputs
  input  logic        clear,
  input  logic        x_valid   [BUTTERFLIES],
  input  logic [5:0]  x_address [BUTTERFLIES],
  input  logic [25:0] x_value   [BUTTERFLIES],
  input  logic        y_valid   [BUTTERFLIES],
  input  logic [5:0]  y_address [BUTTERFLIES],
  input  logic [25:0] y_value   [BUTTERFLIES],

  // Estimate register
  input  logic        load,
  input  logic        shift,
  output logic [7:0]  est_byte
);

  localparam int STREAMS = 2 * BUTTERFLIES;

  // Register the pass outputs here, away from their load on the frames.
  // In the last inverse pass the a places are subcarriers 0 to 31 and the
  // b places 32 to 63, and with two butterflies address bit 4 picks the
  // butterfly. So stream 2*b + 1 feeds the groups of butterfly b's b places.
  logic        stream_valid   [STREAMS];
  logic [5:0]  stream_address [STREAMS];
  logic [25:0] stream_value   [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic        valid;
    logic [5:0]  address;
    logic [25:0] value;
    logic        gated_clk;
    logic [5:0]  held_address;
    logic [25:0] held_value;

    assign valid = s % 2 == 0 ? x_valid[s/2] : y_valid[s/2];
    assign address = s % 2 == 0 ? x_address[s/2] : y_address[s/2];
    assign value = s % 2 == 0 ? x_value[s/2] : y_value[s/2];

    always_ff @(posedge clk) begin
      stream_valid[s] <= valid;
    end

    che_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_address <= address;
      held_value <= value;
    end

    assign stream_address[s] = held_address;
    assign stream_value[s] = held_value;
  end

  logic [15:0] sum_real [8];
  logic [15:0] sum_imag [8];

  for (genvar g = 0; g < 8; g++) begin : group
    localparam int SOURCE = 2 * (BUTTERFLIES == 2 ? (g / 2) % 2 : 0) + g / 4;

    logic        hit;
    logic [15:0] next_real;
    logic [15:0] next_imag;
    logic        gated_clk;
    logic [15:0] group_real;
    logic [15:0] group_imag;

    assign hit = stream_valid[SOURCE] && stream_address[SOURCE][5:3] == 3'(g);

    // Start each sum at 4, so it carries its own rounding
    always_comb begin
      if (clear) begin
        next_real = 16'd4;
        next_imag = 16'd4;
      end else begin
        next_real = group_real + 16'({{3{stream_value[SOURCE][25]}}, stream_value[SOURCE][25:13]});
        next_imag = group_imag + 16'({{3{stream_value[SOURCE][12]}}, stream_value[SOURCE][12:0]});
      end
    end

    che_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hit || clear),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      group_real <= next_real;
      group_imag <= next_imag;
    end

    assign sum_real[g] = group_real;
    assign sum_imag[g] = group_imag;
  end

  // Load the rounded means or shift out a byte
  logic [191:0] estimates;
  logic [191:0] averages;
  logic         estimate_gated_clk;

  for (genvar g = 0; g < 8; g++) begin : average
    assign averages[191-24*g -: 24] = {sum_real[g][14:3], sum_imag[g][14:3]};
  end

  che_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (load || shift),
    .test_enable (scan_mode),
    .gated_clk   (estimate_gated_clk)
  );

  always_ff @(posedge estimate_gated_clk) begin
    estimates <= load ? averages : {estimates[183:0], 8'd0};
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      est_byte <= estimates[191:184];
    end
  end

endmodule
