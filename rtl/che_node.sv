// Channel-estimation node
module che_node #(
  parameter int BUTTERFLIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Pilots
  input  logic         pilot_valid,
  input  logic         pilot_first,
  input  logic [383:0] pilot_data,
  output logic         pilot_ready,

  // Chain
  input  logic         chain_in_valid,
  input  logic [63:0]  chain_in_delta,
  input  logic [8:0]   chain_in_index,
  output logic         chain_in_credit,
  output logic         chain_out_valid,
  output logic [63:0]  chain_out_delta,
  output logic [8:0]   chain_out_index,
  input  logic         chain_out_credit,

  // Registers
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chain 16 runs on cfg_clk through top flops that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  import che_pkg::L_EST, che_pkg::L_DELTA, che_pkg::TILES, che_pkg::t_xform;

  // Lane and tree depths. Every tile sees every command LANE_STAGES cycles
  // after the hub stage, so the sequencer times the tiles from the hub.
  localparam int LANE_STAGES   = 3;
  localparam int RETURN_STAGES = 2;
  localparam int TREE_STAGES   = 6;
  localparam int T_XFORM       = t_xform(BUTTERFLIES);

  localparam int EST_WRITE_DELAY = LANE_STAGES + L_EST + RETURN_STAGES;
  localparam int LOCAL_LATENCY   = LANE_STAGES + L_DELTA + TREE_STAGES;
  localparam int READ_LATENCY    = 4;

  // Resets
  logic core_rst_n;
  logic config_rst_n;
  logic front_rst_n;

  // Configuration and status
  logic         cfg_valid;
  logic         cfg_chain_head;
  logic [191:0] cfg_threshold;
  logic         cfg_clear_due;
  logic         resync_request;
  logic         err_pilot_first;
  logic         err_chain_index;
  logic         err_chain_credit;
  logic         resync_pending;
  logic         gram_valid;
  logic         slot_done;

  // Hub stage of the tile commands
  logic         hub_rst_n;
  logic         hub_pilot_valid;
  logic         hub_pilot_load;
  logic         hub_pilot_frame;
  logic [5:0]   hub_pilot_index;
  logic [383:0] hub_pilot_data;
  logic         hub_start;
  logic         hub_frame;
  logic [23:0]  hub_threshold;
  logic         hub_est_shift;
  logic         hub_opd_swap;
  logic         hub_entry_valid;
  logic [2:0]   hub_entry_i;
  logic [2:0]   hub_entry_j;
  logic         hub_opd_valid;
  logic [127:0] hub_opd_new;
  logic [127:0] hub_opd_old;

  // Estimate store
  logic         store_write_valid;
  logic         store_write_select;
  logic [7:0]   store_write_address;
  logic [127:0] store_write_data;
  logic         store_read_valid;
  logic         store_read_select;
  logic         store_read_old_zero;
  logic [7:0]   store_read_address;

  // Tile results after their lanes
  logic [15:0][25:0] lane_delta_re;
  logic [15:0][25:0] lane_delta_im;

  // Local-sum stream
  logic         local_valid;
  logic [8:0]   local_index;
  logic [29:0]  local_re;
  logic [29:0]  local_im;
  logic         local_head;
  logic         local_credit;
  logic         next_head;

  // Synchronize the resets
  che_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_rst_n)
  );

  che_reset_sync u_config_reset_sync (
    .clk         (clk),
    .reset_n_in  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (config_rst_n)
  );

  che_reset_sync u_front_reset_sync (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (front_rst_n)
  );

  che_register_block u_register_block (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (front_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .config_rst_n     (config_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_chain_head   (cfg_chain_head),
    .cfg_threshold    (cfg_threshold),
    .cfg_clear_due    (cfg_clear_due),
    .resync_request   (resync_request),
    .err_pilot_first  (err_pilot_first),
    .err_chain_index  (err_chain_index),
    .err_chain_credit (err_chain_credit),
    .resync_pending   (resync_pending),
    .gram_valid       (gram_valid),
    .slot_done        (slot_done)
  );

  che_slot_sequencer #(
    .T_XFORM         (T_XFORM),
    .EST_WRITE_DELAY (EST_WRITE_DELAY),
    .READ_LATENCY    (READ_LATENCY),
    .LOCAL_LATENCY   (LOCAL_LATENCY)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .pilot_valid         (pilot_valid),
    .pilot_first         (pilot_first),
    .pilot_data          (pilot_data),
    .pilot_ready         (pilot_ready),
    .cfg_valid           (cfg_valid),
    .cfg_chain_head      (cfg_chain_head),
    .cfg_threshold       (cfg_threshold),
    .cfg_clear_due       (cfg_clear_due),
    .err_pilot_first     (err_pilot_first),
    .tile_rst_n          (hub_rst_n),
    .tile_pilot_valid    (hub_pilot_valid),
    .tile_pilot_load     (hub_pilot_load),
    .tile_pilot_frame    (hub_pilot_frame),
    .tile_pilot_index    (hub_pilot_index),
    .tile_pilot_data     (hub_pilot_data),
    .tile_start          (hub_start),
    .tile_frame          (hub_frame),
    .tile_threshold      (hub_threshold),
    .tile_est_shift      (hub_est_shift),
    .tile_opd_swap       (hub_opd_swap),
    .tile_entry_valid    (hub_entry_valid),
    .tile_entry_i        (hub_entry_i),
    .tile_entry_j        (hub_entry_j),
    .tile_opd_valid      (hub_opd_valid),
    .store_write_valid   (store_write_valid),
    .store_write_select  (store_write_select),
    .store_write_address (store_write_address),
    .store_read_valid    (store_read_valid),
    .store_read_select   (store_read_select),
    .store_read_old_zero (store_read_old_zero),
    .store_read_address  (store_read_address),
    .local_valid         (local_valid),
    .local_index         (local_index),
    .local_head          (local_head),
    .local_credit        (local_credit),
    .next_head           (next_head)
  );

  che_estimate_store u_estimate_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .write_valid   (store_write_valid),
    .write_select  (store_write_select),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_valid    (store_read_valid),
    .read_select   (store_read_select),
    .read_old_zero (store_read_old_zero),
    .read_address  (store_read_address),
    .opd_new       (hub_opd_new),
    .opd_old       (hub_opd_old)
  );

  // Shared command launch stages, one for the 14 west lanes and one for L7 and L8
  localparam int LAUNCH_GROUPS = 2;

  logic        launch_rst_n       [LAUNCH_GROUPS];
  logic        launch_pilot_valid [LAUNCH_GROUPS];
  logic        launch_pilot_frame [LAUNCH_GROUPS];
  logic [5:0]  launch_pilot_index [LAUNCH_GROUPS];
  logic        launch_start       [LAUNCH_GROUPS];
  logic        launch_frame       [LAUNCH_GROUPS];
  logic [23:0] launch_threshold   [LAUNCH_GROUPS];
  logic        launch_est_shift   [LAUNCH_GROUPS];
  logic        launch_opd_swap    [LAUNCH_GROUPS];
  logic        launch_entry_valid [LAUNCH_GROUPS];
  logic [2:0]  launch_entry_i     [LAUNCH_GROUPS];
  logic [2:0]  launch_entry_j     [LAUNCH_GROUPS];
  logic        launch_opd_valid   [LAUNCH_GROUPS];

  for (genvar g = 0; g < LAUNCH_GROUPS; g++) begin : g_launch
    che_command_launch u_launch (
      .clk                (clk),
      .scan_mode          (scan_mode),
      .hub_rst_n          (hub_rst_n),
      .hub_pilot_valid    (hub_pilot_valid),
      .hub_pilot_frame    (hub_pilot_frame),
      .hub_pilot_index    (hub_pilot_index),
      .hub_start          (hub_start),
      .hub_frame          (hub_frame),
      .hub_threshold      (hub_threshold),
      .hub_est_shift      (hub_est_shift),
      .hub_opd_swap       (hub_opd_swap),
      .hub_entry_valid    (hub_entry_valid),
      .hub_entry_i        (hub_entry_i),
      .hub_entry_j        (hub_entry_j),
      .hub_opd_valid      (hub_opd_valid),
      .launch_rst_n       (launch_rst_n[g]),
      .launch_pilot_valid (launch_pilot_valid[g]),
      .launch_pilot_frame (launch_pilot_frame[g]),
      .launch_pilot_index (launch_pilot_index[g]),
      .launch_start       (launch_start[g]),
      .launch_frame       (launch_frame[g]),
      .launch_threshold   (launch_threshold[g]),
      .launch_est_shift   (launch_est_shift[g]),
      .launch_opd_swap    (launch_opd_swap[g]),
      .launch_entry_valid (launch_entry_valid[g]),
      .launch_entry_i     (launch_entry_i[g]),
      .launch_entry_j     (launch_entry_j[g]),
      .launch_opd_valid   (launch_opd_valid[g])
    );
  end

  // Tile t serves antenna t. Placement: tiles 0 to 6 are U0 to U6 above the
  // row channel, tiles 7 to 13 are L0 to L6 below it, and tiles 14 and 15
  // are L7 and L8 east of the hub.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        rst_n_pin;
    logic        pilot_valid_pin;
    logic        pilot_frame_pin;
    logic [5:0]  pilot_index_pin;
    logic [23:0] pilot_data_pin;
    logic        start_pin;
    logic        frame_pin;
    logic [23:0] threshold_pin;
    logic        est_shift_pin;
    logic        opd_swap_pin;
    logic        entry_valid_pin;
    logic [2:0]  entry_i_pin;
    logic [2:0]  entry_j_pin;
    logic        opd_valid_pin;
    logic [7:0]  opd_new_pin;
    logic [7:0]  opd_old_pin;
    logic [7:0]  est_byte_pin;
    logic [25:0] delta_re_pin;
    logic [25:0] delta_im_pin;

    che_tile_lane u_lane (
      .clk              (clk),
      .scan_mode        (scan_mode),
      .launch_rst_n       (launch_rst_n[t / 14]),
      .launch_pilot_valid (launch_pilot_valid[t / 14]),
      .launch_pilot_frame (launch_pilot_frame[t / 14]),
      .launch_pilot_index (launch_pilot_index[t / 14]),
      .launch_start       (launch_start[t / 14]),
      .launch_frame       (launch_frame[t / 14]),
      .launch_threshold   (launch_threshold[t / 14]),
      .launch_est_shift   (launch_est_shift[t / 14]),
      .launch_opd_swap    (launch_opd_swap[t / 14]),
      .launch_entry_valid (launch_entry_valid[t / 14]),
      .launch_entry_i     (launch_entry_i[t / 14]),
      .launch_entry_j     (launch_entry_j[t / 14]),
      .launch_opd_valid   (launch_opd_valid[t / 14]),
      .hub_pilot_load     (hub_pilot_load),
      .hub_pilot_data     (hub_pilot_data[24*t +: 24]),
      .hub_opd_valid      (hub_opd_valid),
      .hub_opd_new        (hub_opd_new[8*t +: 8]),
      .hub_opd_old        (hub_opd_old[8*t +: 8]),
      .tile_rst_n       (rst_n_pin),
      .tile_pilot_valid (pilot_valid_pin),
      .tile_pilot_frame (pilot_frame_pin),
      .tile_pilot_index (pilot_index_pin),
      .tile_pilot_data  (pilot_data_pin),
      .tile_start       (start_pin),
      .tile_frame       (frame_pin),
      .tile_threshold   (threshold_pin),
      .tile_est_shift   (est_shift_pin),
      .tile_opd_swap    (opd_swap_pin),
      .tile_entry_valid (entry_valid_pin),
      .tile_entry_i     (entry_i_pin),
      .tile_entry_j     (entry_j_pin),
      .tile_opd_valid   (opd_valid_pin),
      .tile_opd_new     (opd_new_pin),
      .tile_opd_old     (opd_old_pin),
      .tile_est_byte    (est_byte_pin),
      .tile_delta_re    (delta_re_pin),
      .tile_delta_im    (delta_im_pin),
      .hub_est_byte     (store_write_data[8*t +: 8]),
      .hub_delta_re     (lane_delta_re[t]),
      .hub_delta_im     (lane_delta_im[t])
    );

    che_tile #(
      .BUTTERFLIES (BUTTERFLIES)
    ) u_tile (
      .clk             (clk),
      .rst_n           (rst_n_pin),
      .pilot_valid     (pilot_valid_pin),
      .pilot_frame     (pilot_frame_pin),
      .pilot_index     (pilot_index_pin),
      .pilot_data      (pilot_data_pin),
      .ctl_start       (start_pin),
      .ctl_frame       (frame_pin),
      .ctl_threshold   (threshold_pin),
      .ctl_est_shift   (est_shift_pin),
      .ctl_opd_swap    (opd_swap_pin),
      .ctl_entry_valid (entry_valid_pin),
      .ctl_entry_i     (entry_i_pin),
      .ctl_entry_j     (entry_j_pin),
      .opd_valid       (opd_valid_pin),
      .opd_new         (opd_new_pin),
      .opd_old         (opd_old_pin),
      .est_byte        (est_byte_pin),
      .delta_re        (delta_re_pin),
      .delta_im        (delta_im_pin),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .scan_in         (scan_in[t]),
      .scan_out        (scan_out[t])
    );
  end

  // The flow stitches the top's own chain on cfg_clk
  assign scan_out[16] = 1'b0;

  che_delta_tree u_delta_tree (
    .clk      (clk),
    .tile_re  (lane_delta_re),
    .tile_im  (lane_delta_im),
    .local_re (local_re),
    .local_im (local_im)
  );

  che_chain_merge u_chain_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .chain_in_valid   (chain_in_valid),
    .chain_in_delta   (chain_in_delta),
    .chain_in_index   (chain_in_index),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_delta  (chain_out_delta),
    .chain_out_index  (chain_out_index),
    .chain_out_credit (chain_out_credit),
    .local_valid      (local_valid),
    .local_index      (local_index),
    .local_re         (local_re),
    .local_im         (local_im),
    .local_head       (local_head),
    .local_credit     (local_credit),
    .next_head        (next_head),
    .cfg_chain_head   (cfg_chain_head),
    .resync_request   (resync_request),
    .err_chain_index  (err_chain_index),
    .err_chain_credit (err_chain_credit),
    .resync_pending   (resync_pending),
    .gram_valid       (gram_valid),
    .slot_done        (slot_done)
  );

endmodule
