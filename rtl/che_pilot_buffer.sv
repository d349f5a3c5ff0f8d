// Pilot frames and operand reads
module che_pilot_buffer #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        clk,
  input  logic        scan_mode,

  // Pilot writes from the pin registers
  input  logic        pilot_valid,
  input  logic        pilot_frame,
  input  logic [5:0]  pilot_index,
  input  logic [23:0] pilot_data,

  // Transform reads
  input  logic         engine_frame,
  input  logic [127:0] select_a [BUTTERFLIES],
  input  logic [127:0] select_b [BUTTERFLIES],
  input  logic [63:0]  zero_flags,
  output logic [25:0]  read_a   [BUTTERFLIES],
  output logic [25:0]  read_b   [BUTTERFLIES],

  // Transform writes
  input  logic [5:0]  b_position,
  input  logic [5:0]  butterfly_position,
  input  logic        x_valid   [BUTTERFLIES],
  input  logic [5:0]  x_address [BUTTERFLIES],
  input  logic [25:0] x_value   [BUTTERFLIES],
  input  logic        y_valid   [BUTTERFLIES],
  input  logic [5:0]  y_address [BUTTERFLIES],
  input  logic [25:0] y_value   [BUTTERFLIES]
);

  logic [25:0] entry [2][64];

  // Sign-extend the pilot to 13-bit parts
  logic [25:0] pilot_value;

  assign pilot_value = {pilot_data[23], pilot_data[23:12], pilot_data[11], pilot_data[11:0]};

  // Decode the transform writes
  logic [63:0] engine_write;

  always_comb begin
    engine_write = '0;
    for (int b = 0; b < BUTTERFLIES; b++) begin
      engine_write = engine_write
                   | ({63'd0, x_valid[b]} << x_address[b])
                   | ({63'd0, y_valid[b]} << y_address[b]);
    end
  end

  // Route the pilot to the frame it writes and the butterfly outputs to
  // the other one, so each entry only picks between the a-place and
  // b-place values of its frame. The engine never writes the frame that
  // takes pilots in the same cycle.
  logic [25:0] a_place_value [2][BUTTERFLIES];
  logic [25:0] b_place_value [2][BUTTERFLIES];

  for (genvar f = 0; f < 2; f++) begin : route
    for (genvar b = 0; b < BUTTERFLIES; b++) begin : butterfly
      assign a_place_value[f][b] = pilot_valid && pilot_frame == 1'(f) ? pilot_value : x_value[b];
      assign b_place_value[f][b] = pilot_valid && pilot_frame == 1'(f) ? pilot_value : y_value[b];
    end
  end

  if (BUTTERFLIES == 1) begin : single
    logic unused_position;

    assign unused_position = ^butterfly_position;
  end

  // Write each entry through its own clock gate. The address bits that
  // mark the b places and the butterfly change only between passes.
  for (genvar f = 0; f < 2; f++) begin : frame
    for (genvar n = 0; n < 64; n++) begin : slot
      logic        pilot_write;
      logic        write_enable;
      logic        b_place;
      logic [25:0] write_value;
      logic        gated_clk;
      logic [25:0] stored;

      assign pilot_write = pilot_valid && pilot_frame == 1'(f) && pilot_index == 6'(n);
      assign write_enable = pilot_write || (engine_write[n] && engine_frame == 1'(f));
      assign b_place = |(b_position & 6'(n));

      if (BUTTERFLIES == 2) begin : pick_two
        logic second;

        assign second = |(butterfly_position & 6'(n));

        always_comb begin
          case ({second, b_place})
            2'b00:   write_value = a_place_value[f][0];
            2'b01:   write_value = b_place_value[f][0];
            2'b10:   write_value = a_place_value[f][BUTTERFLIES-1];
            default: write_value = b_place_value[f][BUTTERFLIES-1];
          endcase
        end
      end else begin : pick_one
        assign write_value = b_place ? b_place_value[f][0] : a_place_value[f][0];
      end

      che_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= write_value;
      end

      assign entry[f][n] = stored;
    end
  end

  // Mask the zero taps, which are flagged only until the first inverse
  // pass has read them
  logic [63:0] keep;

  assign keep = ~zero_flags;

  // Read each operand with a one-hot AND-OR over both frames
  for (genvar b = 0; b < BUTTERFLIES; b++) begin : port
    logic [25:0] value_a;
    logic [25:0] value_b;

    always_comb begin
      logic [127:0] lines_a;
      logic [127:0] lines_b;
      logic [127:0] bits_a;
      logic [127:0] bits_b;

      for (int e = 0; e < 128; e++) begin
        lines_a[e] = select_a[b][e] && keep[e % 64];
        lines_b[e] = select_b[b][e] && keep[e % 64];
      end

      for (int i = 0; i < 26; i++) begin
        for (int e = 0; e < 128; e++) begin
          bits_a[e] = lines_a[e] && entry[e / 64][e % 64][i];
          bits_b[e] = lines_b[e] && entry[e / 64][e % 64][i];
        end
        value_a[i] = |bits_a;
        value_b[i] = |bits_b;
      end
    end

    always_ff @(posedge clk) begin
      read_a[b] <= value_a;
      read_b[b] <= value_b;
    end
  end

endmodule
