// Slot sequencer
module che_slot_sequencer #(
  parameter int T_XFORM = 464,
  parameter int EST_WRITE_DELAY = 7,
  parameter int READ_LATENCY = 4,
  parameter int LOCAL_LATENCY = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // Pilot port
  input  logic         pilot_valid,
  input  logic         pilot_first,
  input  logic [383:0] pilot_data,
  output logic         pilot_ready,

  // Configuration and status
  input  logic         cfg_valid,
  input  logic         cfg_chain_head,
  input  logic [191:0] cfg_threshold,
  input  logic         cfg_clear_due,
  output logic         err_pilot_first,

  // Tile commands, hub stage
  output logic         tile_rst_n,
  output logic         tile_pilot_valid,
  output logic         tile_pilot_load,
  output logic         tile_pilot_frame,
  output logic [5:0]   tile_pilot_index,
  output logic [383:0] tile_pilot_data,
  output logic         tile_start,
  output logic         tile_frame,
  output logic [23:0]  tile_threshold,
  output logic         tile_est_shift,
  output logic         tile_opd_swap,
  output logic         tile_entry_valid,
  output logic [2:0]   tile_entry_i,
  output logic [2:0]   tile_entry_j,
  output logic         tile_opd_valid,

  // Estimate store
  output logic         store_write_valid,
  output logic         store_write_select,
  output logic [7:0]   store_write_address,
  output logic         store_read_valid,
  output logic         store_read_select,
  output logic         store_read_old_zero,
  output logic [7:0]   store_read_address,

  // Local-sum stream
  output logic         local_valid,
  output logic [8:0]   local_index,
  output logic         local_head,
  input  logic         local_credit,

  // Chain-head setting of the slot whose Gram phase comes next
  output logic         next_head
);

  import che_pkg::LOCAL_FIFO_DEPTH;

  localparam int TIMER_BITS = $clog2(T_XFORM + 1);

  localparam logic [1:0] OPD_EMPTY   = 2'd0;
  localparam logic [1:0] OPD_LOADING = 2'd1;
  localparam logic [1:0] OPD_FULL    = 2'd2;

  // Pilot input stage
  logic         ready_q;
  logic         ready_d;
  logic         ready_head;
  logic         pilot_valid_q;
  logic         pilot_first_q;
  logic         in_head;
  logic [383:0] input_data;
  logic         input_clk;
  logic [383:0] delay_data;
  logic         in_valid;
  logic         in_first;

  // Slot fill state
  logic         waiting;
  logic         settings_exist;
  logic [8:0]   count;
  logic [191:0] fill_threshold;
  logic         fill_head;

  // Beat classification
  logic         start_ok;
  logic         slot_start;
  logic         misplaced;
  logic         missing;
  logic         normal;
  logic         accept;
  logic [8:0]   beat_count;
  logic         beat_frame;
  logic         abandon;
  logic         take_settings;

  // Outcome of a beat taken at the pins now
  logic         waiting_next;
  logic [8:0]   count_next;
  logic [1:0]   frame_full_next;
  logic [1:0]   frame_free_next;
  logic         xform_busy_next;
  logic         xform_frame_next;
  logic         first_waits;
  logic         plain_waits;
  logic         beat_waits;

  // Hub stage of the pilot write
  logic         h_pending;
  logic [2:0]   h_user;
  logic         h_load;
  logic         issue_new;
  logic         issue_held;
  logic         issue;
  logic         issue_frame;
  logic [5:0]   issue_index;
  logic [2:0]   issue_user;
  logic         frame_done;
  logic         h_pending_next;

  // Frames and transform engine
  logic [1:0]            frame_full;
  logic [2:0]            frame_user [2];
  logic [23:0]           frame_threshold [2];
  logic [1:0]            frame_head;
  logic [1:0]            frame_writable;
  logic                  start_pointer;
  logic [TIMER_BITS-1:0] xform_remaining;
  logic                  xform_frame;
  logic [2:0]            xform_user;
  logic                  xform_head;
  logic                  start;
  logic                  move;

  // Estimate shift job
  logic         shift_valid;
  logic [2:0]   shift_user;
  logic         shift_head;
  logic         shift_started;
  logic [4:0]   shift_count;
  logic [1:0]   shift_byte;
  logic [7:0]   shift_address;
  logic         shift_go;
  logic         shift_final;
  logic         held;

  // Estimate write pipeline, hub stage to store request
  logic [EST_WRITE_DELAY:0] write_valid_pipe;
  logic [EST_WRITE_DELAY:0] write_last_pipe;
  logic [7:0]               write_address_pipe [EST_WRITE_DELAY+1];
  logic                     write_select;
  logic                     completing;
  logic                     completing_head;
  logic                     completed_any;
  logic                     slot_complete;

  // Gram phase queue and operand loads
  logic         queue_valid;
  logic         queue_head;
  logic         queue_select;
  logic         queue_old_zero;
  logic         load_active;
  logic         load_head;
  logic         load_select;
  logic         load_old_zero;
  logic         reading;
  logic [7:0]   load_address;
  logic [4:0]   load_byte;
  logic         read_go;
  logic         read_last;
  logic [1:0]   opd_state;
  logic         opd_head;
  logic         store_read_last;
  logic [READ_LATENCY-1:0] opd_valid_pipe;
  logic [READ_LATENCY-1:0] opd_last_pipe;

  // Entry issue
  logic [5:0]   entry_k;
  logic [2:0]   entry_i;
  logic [2:0]   entry_j;
  logic         entry_head;
  logic [5:0]   credits;
  logic         need_group;
  logic         entry_go;
  logic         head_hub;

  // Local-sum alignment
  logic [LOCAL_LATENCY:1] local_valid_pipe;
  logic [LOCAL_LATENCY:1] local_head_pipe;
  logic [8:0]             local_count;

  // Slots started and not yet in their Gram phase
  logic [1:0]   phase_due;
  logic         due_head;
  logic         phase_begin;

  // Capture the pilot pins
  che_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= pilot_data;
  end

  always_ff @(posedge clk) begin
    pilot_valid_q <= pilot_valid;
    pilot_first_q <= pilot_first;
  end

  // Find the beat in the input stage
  assign in_valid = pilot_valid_q && ready_d;
  assign in_first = pilot_first_q;

  // Classify the beat against the slot count. pilot_ready admits a beat only
  // while settings exist or CONFIG_VALID is 1, so every first beat starts a slot.
  // Before the first copy it also waits out a configuration clear that is due,
  // so that no clear lands between the admitting cycle and the copy.
  assign start_ok   = (cfg_valid && !cfg_clear_due) || settings_exist;
  assign slot_start = in_valid && in_first;
  assign misplaced  = in_first && !waiting && (count != 9'd0);
  assign missing    = !in_first && !waiting && (count == 9'd0);
  assign normal     = !in_first && !waiting && (count != 9'd0);
  assign accept     = in_first || normal;
  assign beat_count = in_first ? 9'd0 : count;
  assign beat_frame = beat_count[6];
  assign abandon    = in_valid && misplaced;

  // Check the frames against the transform engine
  for (genvar f = 0; f < 2; f++) begin : g_frame
    assign frame_writable[f] = !frame_full[f] && !((xform_remaining != '0) && (xform_frame == 1'(f)));
  end

  // Issue the beat now or hold it in the hub stage
  assign h_load      = in_valid && accept;
  assign issue_new   = h_load && frame_writable[beat_frame];
  assign issue_held  = h_pending && frame_writable[tile_pilot_frame];
  assign issue       = issue_new || issue_held;
  assign issue_frame = h_pending ? tile_pilot_frame : beat_frame;
  assign issue_index = h_pending ? tile_pilot_index : beat_count[5:0];
  assign issue_user  = h_pending ? h_user : beat_count[8:6];
  assign frame_done  = issue && (issue_index == 6'd63);

  assign h_pending_next = (h_pending && !issue_held) || (h_load && !frame_writable[beat_frame]);

  // Copy the input stage one cycle later, one gate for each tile's share. The
  // lanes' hub gates then load a beat from here in the cycle after h_load,
  // with the decision taken from a register.
  for (genvar t = 0; t < 16; t++) begin : g_delay_lane
    logic delay_clk;

    che_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (ready_d),
      .test_enable (scan_mode),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_data[24*t +: 24] <= input_data[24*t +: 24];
    end
  end

  assign tile_pilot_data = delay_data;

  always_ff @(posedge clk) begin
    if (h_load) begin
      tile_pilot_frame <= beat_frame;
      tile_pilot_index <= beat_count[5:0];
      h_user           <= beat_count[8:6];
    end
  end

  // Step the slot count
  assign count_next   = h_load ? beat_count + 9'd1 : count;
  assign waiting_next = slot_start ? 1'b0 : (waiting || (in_valid && missing));

  // Find whether a beat taken at the pins now would wait in the hub stage next
  // cycle, so that pilot_ready falls right behind it. The pins only choose
  // between outcomes worked out from registers, to keep their path short.
  assign first_waits = !frame_free_next[0];
  assign plain_waits = !waiting_next && (count_next != 9'd0) && !frame_free_next[count_next[6]];
  assign beat_waits  = pilot_first ? first_waits : plain_waits;

  // Count the slot beats and take the settings at each first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q         <= 1'b0;
      ready_d         <= 1'b0;
      waiting         <= 1'b1;
      settings_exist  <= 1'b0;
      count           <= '0;
      h_pending       <= 1'b0;
      tile_pilot_load <= 1'b0;
      tile_pilot_valid <= 1'b0;
      err_pilot_first <= 1'b0;
    end else begin
      ready_q          <= start_ok && !h_pending_next && !(pilot_valid && ready_q && beat_waits);
      ready_d          <= ready_q;
      waiting          <= waiting_next;
      count            <= count_next;
      h_pending        <= h_pending_next;
      tile_pilot_load  <= h_load;
      tile_pilot_valid <= issue;
      err_pilot_first  <= in_valid && (misplaced || missing);
      if (slot_start) begin
        settings_exist <= 1'b1;
      end
    end
  end

  // Copy the settings at a first beat while CONFIG_VALID is 1, and always at
  // the first one after a core reset, which pilot_ready admitted on the
  // CONFIG_VALID of two cycles earlier. That slot takes CHAIN_HEAD from the
  // same cycle, because a write that has cleared CONFIG_VALID since may have
  // changed CHAIN_HEAD too. No threshold write can land in those two cycles,
  // and no configuration clear either, since start_ok waits while one is due.
  assign take_settings = slot_start && (cfg_valid || !settings_exist);

  always_ff @(posedge clk) begin
    ready_head <= cfg_chain_head;
    in_head    <= ready_head;
    if (take_settings) begin
      fill_threshold <= cfg_threshold;
      fill_head      <= settings_exist ? cfg_chain_head : in_head;
    end
  end

  // Start a transform when the next frame is full and the engine is free.
  // A held first estimate blocks the start, because the end of the next
  // transform would overwrite it in the tile output register.
  assign start = frame_full[start_pointer] && (xform_remaining == '0) &&
                 !(shift_valid && !shift_started && (shift_user == 3'd0) && held);
  assign move  = (xform_remaining == TIMER_BITS'(1));

  // Fill, start and drop frames. An abandoned slot loses its unstarted frame.
  always_comb begin
    frame_full_next = frame_full;
    if (frame_done) begin
      frame_full_next[issue_frame] = 1'b1;
    end
    if (start) begin
      frame_full_next[start_pointer] = 1'b0;
    end
    if (abandon && (count[8:6] != 3'd0)) begin
      frame_full_next[!count[6]] = 1'b0;
    end
  end

  // Find the frames free for a write next cycle
  assign xform_busy_next  = start || (xform_remaining > TIMER_BITS'(1));
  assign xform_frame_next = start ? start_pointer : xform_frame;

  for (genvar f = 0; f < 2; f++) begin : g_frame_next
    assign frame_free_next[f] = !frame_full_next[f] && !(xform_busy_next && (xform_frame_next == 1'(f)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_full      <= '0;
      start_pointer   <= 1'b0;
      xform_remaining <= '0;
      tile_start      <= 1'b0;
    end else begin
      tile_start <= start;
      frame_full <= frame_full_next;

      if (start) begin
        xform_remaining <= TIMER_BITS'(T_XFORM - 1);
        start_pointer   <= !start_pointer;
      end else if (xform_remaining != '0) begin
        xform_remaining <= xform_remaining - TIMER_BITS'(1);
      end

      // Restart an abandoned slot's users at frame 0
      if (abandon && (count[8:6] != 3'd0)) begin
        start_pointer <= 1'b0;
      end
    end
  end

  // Keep each frame's own settings, so that a new slot's first beat
  // cannot change a user of the previous slot
  always_ff @(posedge clk) begin
    if (frame_done) begin
      frame_user[issue_frame]      <= issue_user;
      frame_threshold[issue_frame] <= fill_threshold[24*issue_user +: 24];
      frame_head[issue_frame]      <= fill_head;
    end
    if (start) begin
      xform_frame    <= start_pointer;
      xform_user     <= frame_user[start_pointer];
      xform_head     <= frame_head[start_pointer];
      tile_frame     <= start_pointer;
      tile_threshold <= frame_threshold[start_pointer];
    end
  end

  // Shift the estimates out once loaded, holding a slot's first user
  // until the previous Gram phase has read its last operand group
  assign held        = queue_valid || load_active || completing;
  assign shift_go    = shift_valid && !(!shift_started && (shift_user == 3'd0) && held);
  assign shift_final = shift_go && (shift_count == 5'd23);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid     <= 1'b0;
      tile_est_shift  <= 1'b0;
      completing      <= 1'b0;
    end else begin
      tile_est_shift <= shift_go;
      if (move) begin
        shift_valid <= 1'b1;
      end else if (shift_final) begin
        shift_valid <= 1'b0;
      end
      if (shift_final && (shift_user == 3'd7)) begin
        completing <= 1'b1;
      end else if (slot_complete) begin
        completing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      shift_user    <= xform_user;
      shift_head    <= xform_head;
      shift_started <= 1'b0;
      shift_count   <= '0;
      shift_byte    <= '0;
      shift_address <= 8'(3 * xform_user);
    end else if (shift_go) begin
      shift_started <= 1'b1;
      shift_count   <= shift_count + 5'd1;
      shift_byte    <= (shift_byte == 2'd2) ? 2'd0 : shift_byte + 2'd1;
      shift_address <= shift_address + ((shift_byte == 2'd2) ? 8'd22 : 8'd1);
    end
    if (shift_final) begin
      completing_head <= shift_head;
    end
  end

  // Follow each estimate byte to its SRAM write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_pipe <= '0;
    end else begin
      write_valid_pipe <= {write_valid_pipe[EST_WRITE_DELAY-1:0], shift_go};
    end
  end

  always_ff @(posedge clk) begin
    write_last_pipe       <= {write_last_pipe[EST_WRITE_DELAY-1:0], shift_final && (shift_user == 3'd7)};
    write_address_pipe[0] <= shift_address;
    for (int s = 1; s <= EST_WRITE_DELAY; s++) begin
      write_address_pipe[s] <= write_address_pipe[s-1];
    end
  end

  assign store_write_valid   = write_valid_pipe[EST_WRITE_DELAY];
  assign store_write_address = write_address_pipe[EST_WRITE_DELAY];
  assign store_write_select  = write_select;
  assign slot_complete       = write_valid_pipe[EST_WRITE_DELAY] && write_last_pipe[EST_WRITE_DELAY];

  // Queue the Gram phase after the last write of user 7, then swap the roles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select  <= 1'b0;
      completed_any <= 1'b0;
      queue_valid   <= 1'b0;
    end else begin
      if (slot_complete) begin
        write_select  <= !write_select;
        completed_any <= 1'b1;
        queue_valid   <= 1'b1;
      end else if (!load_active && queue_valid) begin
        queue_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_complete) begin
      queue_head     <= completing_head;
      queue_select   <= write_select;
      queue_old_zero <= !completed_any;
    end
  end

  // Load each operand group while the previous group's entries run
  assign read_go   = load_active && (reading || (opd_state == OPD_EMPTY));
  assign read_last = read_go && (load_byte == 5'd23);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active    <= 1'b0;
      reading        <= 1'b0;
      load_address   <= '0;
      load_byte      <= '0;
      opd_state      <= OPD_EMPTY;
      store_read_valid <= 1'b0;
      opd_valid_pipe <= '0;
    end else begin
      store_read_valid <= read_go;
      opd_valid_pipe   <= {opd_valid_pipe[READ_LATENCY-2:0], store_read_valid};

      if (!load_active && queue_valid) begin
        load_active  <= 1'b1;
        load_address <= '0;
      end else if (read_go) begin
        load_address <= load_address + 8'd1;
        if (load_address == 8'd191) begin
          load_active <= 1'b0;
        end
      end

      if (read_go) begin
        reading   <= !read_last;
        load_byte <= read_last ? 5'd0 : load_byte + 5'd1;
      end

      if (read_go && !reading) begin
        opd_state <= OPD_LOADING;
      end else if (tile_opd_valid && opd_last_pipe[READ_LATENCY-1]) begin
        opd_state <= OPD_FULL;
      end else if (entry_go && need_group) begin
        opd_state <= OPD_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!load_active && queue_valid) begin
      load_head     <= queue_head;
      load_select   <= queue_select;
      load_old_zero <= queue_old_zero;
    end
    if (read_go && !reading) begin
      opd_head <= load_head;
    end
    store_read_address  <= load_address;
    store_read_select   <= load_select;
    store_read_old_zero <= load_old_zero;
    store_read_last     <= read_last;
    opd_last_pipe       <= {opd_last_pipe[READ_LATENCY-2:0], store_read_last};
  end

  assign tile_opd_valid = opd_valid_pipe[READ_LATENCY-1];

  // Issue the entries of the active group while local-sum credits last
  assign need_group = (entry_k == 6'd0);
  assign entry_go   = (credits != 6'd0) && (!need_group || (opd_state == OPD_FULL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_k          <= '0;
      entry_i          <= '0;
      entry_j          <= '0;
      credits          <= 6'(LOCAL_FIFO_DEPTH);
      tile_entry_valid <= 1'b0;
      tile_opd_swap    <= 1'b0;
    end else begin
      tile_entry_valid <= entry_go;
      tile_opd_swap    <= entry_go && need_group;
      credits          <= credits - 6'(entry_go) + 6'(local_credit);
      if (entry_go) begin
        entry_k <= (entry_k == 6'd35) ? 6'd0 : entry_k + 6'd1;
        if (entry_j == 3'd7) begin
          entry_i <= entry_i + 3'd1;
          entry_j <= entry_i + 3'd1;
        end else begin
          entry_j <= entry_j + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_go) begin
      tile_entry_i <= entry_i;
      tile_entry_j <= entry_j;
      head_hub     <= need_group ? opd_head : entry_head;
      if (need_group) begin
        entry_head <= opd_head;
      end
    end
  end

  // Align the local-sum controls with the tree root
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid_pipe <= '0;
      local_count      <= '0;
    end else begin
      local_valid_pipe <= {local_valid_pipe[LOCAL_LATENCY-1:1], tile_entry_valid};
      if (local_valid) begin
        local_count <= (local_count == 9'd287) ? 9'd0 : local_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    local_head_pipe <= {local_head_pipe[LOCAL_LATENCY-1:1], head_hub};
  end

  assign local_valid = local_valid_pipe[LOCAL_LATENCY];
  assign local_head  = local_head_pipe[LOCAL_LATENCY];
  assign local_index = local_count;

  // Track the slots whose Gram phase has not reached the merge. A slot counts
  // from its first beat to its first local sum, and an abandoned slot gives its
  // place to the new one. Two at most are due, because the estimate hold stops
  // the later slot's transforms until the earlier slot's phase runs.
  assign phase_begin = local_valid && (local_count == 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_due <= '0;
      next_head <= 1'b0;
    end else begin
      phase_due <= phase_due + 2'(slot_start && !misplaced) - 2'(phase_begin);
      next_head <= settings_exist && ((phase_due == 2'd2) ? due_head : fill_head);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start && !misplaced) begin
      due_head <= fill_head;
    end
  end

  // Drive the tile reset through the lanes with the commands
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  assign pilot_ready = ready_q;

endmodule
