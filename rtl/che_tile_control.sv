// Transform sequencing
module che_tile_control #(
  parameter int BUTTERFLIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // Start command from the pin registers
  input  logic         start,
  input  logic         frame,
  input  logic [23:0]  threshold,

  // Settings of the running transform
  output logic         engine_frame,
  output logic [23:0]  engine_threshold,
  output logic         clear_groups,

  // Issue stage, one set per butterfly
  output logic         issue_valid,
  output logic         issue_power,
  output logic         issue_average,
  output logic         issue_inverse,
  output logic [5:0]   issue_address_a [BUTTERFLIES],
  output logic [5:0]   issue_address_b [BUTTERFLIES],
  output logic [4:0]   issue_twiddle   [BUTTERFLIES],
  output logic [127:0] issue_select_a  [BUTTERFLIES],
  output logic [127:0] issue_select_b  [BUTTERFLIES],

  // Threshold flag clear, at the start and after the first inverse pass
  output logic         clear_flags,

  // Pass settings, valid from a pass's first issue until its next pass
  output logic [5:0]   b_position,
  output logic [5:0]   butterfly_position,

  // Estimate register load, in the last cycle of the transform
  output logic         load_estimates
);

  localparam int ISSUE_CYCLES = 32 / BUTTERFLIES;
  localparam int PASS_CYCLES = ISSUE_CYCLES + che_pkg::PASS_DRAIN;
  localparam int STEP_BITS = BUTTERFLIES == 1 ? 6 : 5;
  localparam int PASSES = 12;

  // The load lands in cycle T_XFORM-1 after the command at the pins. The
  // counter starts two cycles after the pins and the load is registered once.
  localparam int LOAD_STEP = che_pkg::t_xform(BUTTERFLIES) - 4 - PASSES * PASS_CYCLES;

  // Hold the settings
  always_ff @(posedge clk) begin
    if (start) begin
      engine_frame <= frame;
      engine_threshold <= threshold;
    end
  end

  assign clear_groups = start;

  // Count passes and steps
  logic                 running;
  logic [3:0]           pass;
  logic                 inverse;
  logic [2:0]           stage;
  logic [STEP_BITS-1:0] step;
  logic                 pass_end;
  logic                 finish;

  assign pass_end = step == STEP_BITS'(PASS_CYCLES - 1);
  assign finish = pass == 4'(PASSES) && step == STEP_BITS'(LOAD_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= '0;
      inverse <= 1'b0;
      stage <= '0;
      step <= '0;
      load_estimates <= 1'b0;
    end else begin
      load_estimates <= running && finish;
      if (start) begin
        running <= 1'b1;
        pass <= '0;
        inverse <= 1'b0;
        stage <= '0;
        step <= '0;
      end else if (running) begin
        if (finish) begin
          running <= 1'b0;
        end
        if (pass_end) begin
          pass <= pass + 4'd1;
          inverse <= inverse || stage == 3'd5;
          stage <= stage == 3'd5 ? 3'd0 : stage + 3'd1;
          step <= '0;
        end else begin
          step <= step + STEP_BITS'(1);
        end
      end
    end
  end

  // Plan each issue from the counters, then register the decoded issue a
  // cycle later, so address mapping and the 128-way decode get a cycle each
  logic issuing;
  logic plan_valid;
  logic plan_power;
  logic plan_average;
  logic plan_inverse;
  logic plan_clear;
  logic [5:0] plan_b_position;
  logic [5:0] plan_butterfly_position;

  assign issuing = running && pass < 4'(PASSES) && step < STEP_BITS'(ISSUE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_clear <= 1'b0;
      issue_valid <= 1'b0;
      clear_flags <= 1'b0;
    end else begin
      plan_valid <= issuing;
      plan_clear <= running && pass == 4'd6 && pass_end;
      issue_valid <= plan_valid;
      clear_flags <= start || plan_clear;
    end
  end

  always_ff @(posedge clk) begin
    plan_power <= pass == 4'd5;
    plan_average <= pass == 4'd11;
    plan_inverse <= inverse;
    issue_power <= plan_power;
    issue_average <= plan_average;
    issue_inverse <= plan_inverse;
  end

  // Mark the address bits that split a and b places and the butterflies.
  // Butterflies take consecutive butterfly numbers, so the lowest number
  // bit picks the butterfly. The inverse passes see both bit-reversed.
  always_ff @(posedge clk) begin
    if (inverse) begin
      plan_b_position <= 6'b000001 << stage;
      plan_butterfly_position <= stage == 3'd5 ? 6'b010000 : 6'b100000;
    end else begin
      plan_b_position <= 6'b100000 >> stage;
      plan_butterfly_position <= stage == 3'd5 ? 6'b000010 : 6'b000001;
    end
    b_position <= plan_b_position;
    butterfly_position <= plan_butterfly_position;
  end

  // Generate each butterfly's addresses
  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    for (int i = 0; i < 6; i++) begin
      bit_reverse[i] = value[5-i];
    end
  endfunction

  for (genvar b = 0; b < BUTTERFLIES; b++) begin : butterfly
    logic [4:0] number;
    logic [5:0] logical_a;
    logic [5:0] logical_b;
    logic [5:0] plan_address_a;
    logic [5:0] plan_address_b;
    logic [4:0] plan_twiddle;

    assign number = 5'(step * BUTTERFLIES + b);

    // Insert the a/b bit at position 5 - stage
    always_comb begin
      case (stage)
        3'd0:    logical_a = {1'b0, number};
        3'd1:    logical_a = {number[4], 1'b0, number[3:0]};
        3'd2:    logical_a = {number[4:3], 1'b0, number[2:0]};
        3'd3:    logical_a = {number[4:2], 1'b0, number[1:0]};
        3'd4:    logical_a = {number[4:1], 1'b0, number[0]};
        default: logical_a = {number, 1'b0};
      endcase
    end

    assign logical_b = logical_a | (6'b100000 >> stage);

    always_ff @(posedge clk) begin
      plan_address_a <= inverse ? bit_reverse(logical_a) : logical_a;
      plan_address_b <= inverse ? bit_reverse(logical_b) : logical_b;
      plan_twiddle <= 5'(number << stage);
    end

    // Decode the read selects over both frames
    always_ff @(posedge clk) begin
      issue_address_a[b] <= plan_address_a;
      issue_address_b[b] <= plan_address_b;
      issue_twiddle[b] <= plan_twiddle;
      issue_select_a[b] <= 128'd1 << {engine_frame, plan_address_a};
      issue_select_b[b] <= 128'd1 << {engine_frame, plan_address_b};
    end
  end

endmodule
