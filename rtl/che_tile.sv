// Channel-estimation tile
module che_tile #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pilot_valid,
  input  logic        pilot_frame,
  input  logic [5:0]  pilot_index,
  input  logic [23:0] pilot_data,

  input  logic        ctl_start,
  input  logic        ctl_frame,
  input  logic [23:0] ctl_threshold,
  input  logic        ctl_est_shift,
  input  logic        ctl_opd_swap,
  input  logic        ctl_entry_valid,
  input  logic [2:0]  ctl_entry_i,
  input  logic [2:0]  ctl_entry_j,

  input  logic        opd_valid,
  input  logic [7:0]  opd_new,
  input  logic [7:0]  opd_old,

  output logic [7:0]  est_byte,
  output logic [25:0] delta_re,
  output logic [25:0] delta_im,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_in,
  output logic        scan_out
);

  // Register the inputs at the pins
  logic        reset_n;
  logic        pilot_valid_q;
  logic        pilot_frame_q;
  logic [5:0]  pilot_index_q;
  logic [23:0] pilot_data_q;
  logic        start_q;
  logic        frame_q;
  logic [23:0] threshold_q;
  logic        est_shift_q;
  logic        opd_swap_q;
  logic        entry_valid_q;
  logic [2:0]  entry_i_q;
  logic [2:0]  entry_j_q;
  logic        opd_valid_q;
  logic [7:0]  opd_new_q;
  logic [7:0]  opd_old_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pilot_valid_q <= 1'b0;
      start_q <= 1'b0;
      est_shift_q <= 1'b0;
      opd_swap_q <= 1'b0;
      entry_valid_q <= 1'b0;
      opd_valid_q <= 1'b0;
    end else begin
      pilot_valid_q <= pilot_valid;
      start_q <= ctl_start;
      est_shift_q <= ctl_est_shift;
      opd_swap_q <= ctl_opd_swap;
      entry_valid_q <= ctl_entry_valid;
      opd_valid_q <= opd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pilot_frame_q <= pilot_frame;
    pilot_index_q <= pilot_index;
    pilot_data_q <= pilot_data;
    frame_q <= ctl_frame;
    threshold_q <= ctl_threshold;
    entry_i_q <= ctl_entry_i;
    entry_j_q <= ctl_entry_j;
    opd_new_q <= opd_new;
    opd_old_q <= opd_old;
  end

  // Scan is stitched by the flow
  logic unused_scan;

  assign unused_scan = scan_en ^ scan_in;
  assign scan_out = 1'b0;

  // Sequence the transforms
  logic        engine_frame;
  logic [23:0] engine_threshold;
  logic        clear_groups;
  logic        issue_valid;
  logic        issue_power;
  logic        issue_average;
  logic        issue_inverse;
  logic [5:0]  issue_address_a [BUTTERFLIES];
  logic [5:0]  issue_address_b [BUTTERFLIES];
  logic [4:0]  issue_twiddle   [BUTTERFLIES];
  logic [127:0] issue_select_a [BUTTERFLIES];
  logic [127:0] issue_select_b [BUTTERFLIES];
  logic        clear_flags;
  logic [5:0]  b_position;
  logic [5:0]  butterfly_position;
  logic        load_estimates;

  che_tile_control #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .start              (start_q),
    .frame              (frame_q),
    .threshold          (threshold_q),
    .engine_frame       (engine_frame),
    .engine_threshold   (engine_threshold),
    .clear_groups       (clear_groups),
    .issue_valid        (issue_valid),
    .issue_power        (issue_power),
    .issue_average      (issue_average),
    .issue_inverse      (issue_inverse),
    .issue_address_a    (issue_address_a),
    .issue_address_b    (issue_address_b),
    .issue_twiddle      (issue_twiddle),
    .issue_select_a     (issue_select_a),
    .issue_select_b     (issue_select_b),
    .clear_flags        (clear_flags),
    .b_position         (b_position),
    .butterfly_position (butterfly_position),
    .load_estimates     (load_estimates)
  );

  // Store the frames
  logic [25:0] read_a [BUTTERFLIES];
  logic [25:0] read_b [BUTTERFLIES];
  logic [63:0] zero_flags;
  logic        x_valid   [BUTTERFLIES];
  logic        x_power   [BUTTERFLIES];
  logic        x_average [BUTTERFLIES];
  logic [5:0]  x_address [BUTTERFLIES];
  logic [25:0] x_value   [BUTTERFLIES];
  logic        y_valid   [BUTTERFLIES];
  logic        y_power   [BUTTERFLIES];
  logic        y_average [BUTTERFLIES];
  logic [5:0]  y_address [BUTTERFLIES];
  logic [25:0] y_value   [BUTTERFLIES];

  che_pilot_buffer #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_pilot_buffer (
    .clk                (clk),
    .scan_mode          (scan_mode),
    .pilot_valid        (pilot_valid_q),
    .pilot_frame        (pilot_frame_q),
    .pilot_index        (pilot_index_q),
    .pilot_data         (pilot_data_q),
    .engine_frame       (engine_frame),
    .select_a           (issue_select_a),
    .select_b           (issue_select_b),
    .zero_flags         (zero_flags),
    .read_a             (read_a),
    .read_b             (read_b),
    .b_position         (b_position),
    .butterfly_position (butterfly_position),
    .x_valid            (x_valid),
    .x_address          (x_address),
    .x_value            (x_value),
    .y_valid            (y_valid),
    .y_address          (y_address),
    .y_value            (y_value)
  );

  // Run the butterflies
  logic x_power_valid   [BUTTERFLIES];
  logic y_power_valid   [BUTTERFLIES];
  logic x_average_valid [BUTTERFLIES];
  logic y_average_valid [BUTTERFLIES];

  for (genvar b = 0; b < BUTTERFLIES; b++) begin : butterfly
    che_butterfly u_butterfly (
      .clk             (clk),
      .rst_n           (reset_n),
      .issue_valid     (issue_valid),
      .issue_power     (issue_power),
      .issue_average   (issue_average),
      .issue_inverse   (issue_inverse),
      .issue_address_a (issue_address_a[b]),
      .issue_address_b (issue_address_b[b]),
      .issue_twiddle   (issue_twiddle[b]),
      .read_a          (read_a[b]),
      .read_b          (read_b[b]),
      .x_valid         (x_valid[b]),
      .x_power         (x_power[b]),
      .x_average       (x_average[b]),
      .x_address       (x_address[b]),
      .x_value         (x_value[b]),
      .y_valid         (y_valid[b]),
      .y_power         (y_power[b]),
      .y_average       (y_average[b]),
      .y_address       (y_address[b]),
      .y_value         (y_value[b])
    );

    assign x_power_valid[b] = x_valid[b] && x_power[b];
    assign y_power_valid[b] = y_valid[b] && y_power[b];
    assign x_average_valid[b] = x_valid[b] && x_average[b];
    assign y_average_valid[b] = y_valid[b] && y_average[b];
  end

  // Flag the taps below the threshold
  che_threshold #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_threshold (
    .clk        (clk),
    .rst_n      (reset_n),
    .threshold  (engine_threshold),
    .clear      (clear_flags),
    .x_valid    (x_power_valid),
    .x_address  (x_address),
    .x_value    (x_value),
    .y_valid    (y_power_valid),
    .y_address  (y_address),
    .y_value    (y_value),
    .zero_flags (zero_flags)
  );

  // Average the groups and send the estimates
  che_group_averager #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_group_averager (
    .clk       (clk),
    .scan_mode (scan_mode),
    .clear     (clear_groups),
    .x_valid   (x_average_valid),
    .x_address (x_address),
    .x_value   (x_value),
    .y_valid   (y_average_valid),
    .y_address (y_address),
    .y_value   (y_value),
    .load      (load_estimates),
    .shift     (est_shift_q),
    .est_byte  (est_byte)
  );

  // Compute the Gram deltas
  che_update_engine u_update_engine (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .opd_valid   (opd_valid_q),
    .opd_new     (opd_new_q),
    .opd_old     (opd_old_q),
    .opd_swap    (opd_swap_q),
    .entry_valid (entry_valid_q),
    .entry_i     (entry_i_q),
    .entry_j     (entry_j_q),
    .delta_re    (delta_re),
    .delta_im    (delta_im)
  );

endmodule
