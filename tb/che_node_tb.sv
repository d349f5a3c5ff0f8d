// Node testbench
module che_node_tb;
  import che_tb_pkg::*;

  // Vector cases, stored one after another by slot
  localparam int CASES = 4;
  localparam int MAX_SLOTS = 11;
  localparam int WORKLOAD = 0;
  localparam int CORNERS = 1;
  localparam int SATURATE = 2;
  localparam int FLAT = 3;

  // Upstream block kinds
  localparam int BLOCK_SLOT = 0;
  localparam int BLOCK_MARKER = 1;
  localparam int BLOCK_JUNK = 2;

  // Owners of the settings lock
  localparam int LOCK_FREE = 0;
  localparam int LOCK_PILOT = 1;
  localparam int LOCK_REGISTER = 2;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         pilot_valid;
  logic         pilot_first;
  logic [383:0] pilot_data;
  logic         pilot_ready;
  logic         chain_in_valid;
  logic [63:0]  chain_in_delta;
  logic [8:0]   chain_in_index;
  logic         chain_in_credit;
  logic         chain_out_valid;
  logic [63:0]  chain_out_delta;
  logic [8:0]   chain_out_index;
  logic         chain_out_credit;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  che_node dut (.*);

  // Run state and error reporting
  string test_name;
  int seed;
  int errors;
  int unexpected_entries;
  longint cycle;
  longint cfg_cycle;

  task automatic finish_run();
    if (unexpected_entries > 0)
      $display("%0d unexpected chain_out entries", unexpected_entries);
    print_verdict(errors == 0, errors);
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    print_error(errors, cycle, message);
  endfunction

  `include "tb/che_node_clocks.svh"

  // Vectors
  logic [383:0] vec_pilots [MAX_SLOTS * BEATS];
  logic [23:0]  vec_thresholds [MAX_SLOTS * USERS];
  logic [23:0]  vec_estimates [MAX_SLOTS * TILES * USERS * GROUPS];
  logic [63:0]  vec_upstream [MAX_SLOTS * ENTRIES];
  logic [63:0]  vec_local [MAX_SLOTS * ENTRIES];
  logic [63:0]  vec_merged [MAX_SLOTS * ENTRIES];
  logic [63:0]  vec_gram [MAX_SLOTS * ENTRIES];
  logic [63:0]  vec_merged_head [MAX_SLOTS * ENTRIES];
  logic [63:0]  vec_gram_head [MAX_SLOTS * ENTRIES];
  // A frame that is the same on every subcarrier leaves tap 0 at that value and every other tap at
  // exactly 0, because each forward butterfly gets a = b. Any threshold up to the power of tap 0
  // then gives the files' estimates, and any threshold above it gives zero estimates.
  typedef logic [USERS-1:0][TILES-1:0] zeroed_t;
  int tap_power [MAX_SLOTS][TILES][USERS];
  bit free_threshold [MAX_SLOTS][USERS];
  int case_base [CASES];
  int case_slots [CASES];
  string case_names [CASES];

  // Read one vector file of a case into its slots
  task automatic load_file(input int case_id, input string name, input int per_slot);
    string path;
    int count;
    int first;
    int last;
    path = {"tests/cases/", case_names[case_id], "/", name, ".hex"};
    count = count_values(path);
    if (count != case_slots[case_id] * per_slot) begin
      fail($sformatf("%s holds %0d values, expected %0d", path, count, case_slots[case_id] * per_slot));
      finish_run();
    end
    first = case_base[case_id] * per_slot;
    last = first + count - 1;
    case (name)
      "pilots": $readmemh(path, vec_pilots, first, last);
      "thresholds": $readmemh(path, vec_thresholds, first, last);
      "estimates": $readmemh(path, vec_estimates, first, last);
      "upstream": $readmemh(path, vec_upstream, first, last);
      "local": $readmemh(path, vec_local, first, last);
      "merged": $readmemh(path, vec_merged, first, last);
      "gram": $readmemh(path, vec_gram, first, last);
      "merged_head": $readmemh(path, vec_merged_head, first, last);
      "gram_head": $readmemh(path, vec_gram_head, first, last);
      default: fail({"unknown vector file ", name});
    endcase
  endtask

  task automatic load_vectors();
    case_names[WORKLOAD] = "workload";
    case_names[CORNERS] = "corners";
    case_names[SATURATE] = "saturate";
    case_names[FLAT] = "flat";
    case_slots[WORKLOAD] = 4;
    case_slots[CORNERS] = 2;
    case_slots[SATURATE] = 3;
    case_slots[FLAT] = 2;
    case_base[0] = 0;
    for (int c = 1; c < CASES; c++)
      case_base[c] = case_base[c - 1] + case_slots[c - 1];
    for (int c = 0; c < CASES; c++) begin
      load_file(c, "pilots", BEATS);
      load_file(c, "thresholds", USERS);
      load_file(c, "estimates", TILES * USERS * GROUPS);
      load_file(c, "upstream", ENTRIES);
      load_file(c, "local", ENTRIES);
      load_file(c, "merged", ENTRIES);
      load_file(c, "gram", ENTRIES);
      load_file(c, "merged_head", ENTRIES);
      load_file(c, "gram_head", ENTRIES);
    end
    find_constant_frames();
  endtask

  function automatic void find_constant_frames();
    logic [23:0] word;
    bit constant;
    int real_part;
    int imag_part;
    int count;
    count = 0;
    for (int g = 0; g < MAX_SLOTS; g++)
      for (int u = 0; u < USERS; u++) begin
        free_threshold[g][u] = 1'b1;
        for (int a = 0; a < TILES; a++) begin
          word = vec_pilots[g * BEATS + u * 64][24 * a +: 24];
          constant = 1'b1;
          for (int n = 1; n < 64; n++)
            if (vec_pilots[g * BEATS + u * 64 + n][24 * a +: 24] != word)
              constant = 1'b0;
          real_part = int'(signed'(word[23:12]));
          imag_part = int'(signed'(word[11:0]));
          tap_power[g][a][u] = real_part * real_part + imag_part * imag_part;
          if (!constant || vec_thresholds[g * USERS + u] > tap_power[g][a][u])
            free_threshold[g][u] = 1'b0;
        end
        if (free_threshold[g][u])
          count++;
      end
    $display("vectors: %0d users of a slot have constant frames in every antenna", count);
  endfunction

  function automatic bit case_start(input int gslot);
    for (int c = 0; c < CASES; c++)
      if (case_base[c] == gslot)
        return 1'b1;
    return 1'b0;
  endfunction

  // Local sums of a slot for new estimates of one vector slot and old of another (-1: zero), with the
  // lane map of each (-1: tile t takes antenna t) and users whose threshold removed every tap
  GroupEstimates group_estimates;

  function automatic int antenna(input int lanes, input int user, input int tile);
    return (lanes < 0) ? tile : lane_table[lanes][user][tile];
  endfunction

  function automatic logic [23:0] estimate_word(input int gslot, input int lanes, input zeroed_t zeroed,
                                                input int tile, input int user, input int group);
    int a;
    if (gslot < 0)
      return '0;
    a = antenna(lanes, user, tile);
    if (zeroed[user][a])
      return '0;
    return vec_estimates[((gslot * TILES + a) * USERS + user) * GROUPS + group];
  endfunction

  function automatic void local_sums(input Phase phase, input int gslot, input int old_gslot,
                                     input int new_lanes = -1, input int old_lanes = -1,
                                     input zeroed_t new_zeroed = '0, input zeroed_t old_zeroed = '0);
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TILES; t++)
        for (int u = 0; u < USERS; u++) begin
          group_estimates.new_word[t][u] = estimate_word(gslot, new_lanes, new_zeroed, t, u, g);
          group_estimates.old_word[t][u] = estimate_word(old_gslot, old_lanes, old_zeroed, t, u, g);
        end
      group_estimates.sum_group(phase, g);
    end
  endfunction

  // Check the bench's arithmetic against the model's files for each case's own history
  task automatic check_vectors();
    Phase sums;
    longint lre, lim, up_re, up_im, mre, mim;
    longint gram_re [ENTRIES];
    longint gram_im [ENTRIES];
    longint head_re [ENTRIES];
    longint head_im [ENTRIES];
    int bad;
    int g;
    sums = new();
    bad = 0;
    for (int c = 0; c < CASES; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        gram_re[e] = 0;
        gram_im[e] = 0;
        head_re[e] = 0;
        head_im[e] = 0;
      end
      for (int s = 0; s < case_slots[c]; s++) begin
        g = case_base[c] + s;
        local_sums(sums, g, (s == 0) ? -1 : g - 1);
        for (int e = 0; e < ENTRIES; e++) begin
          lre = sums.local_re[e];
          lim = sums.local_im[e];
          up_re = part_re(vec_upstream[g * ENTRIES + e]);
          up_im = part_im(vec_upstream[g * ENTRIES + e]);
          mre = sat32(up_re + lre);
          mim = sat32(up_im + lim);
          gram_re[e] = sat32(gram_re[e] + mre);
          gram_im[e] = sat32(gram_im[e] + mim);
          head_re[e] = sat32(head_re[e] + lre);
          head_im[e] = sat32(head_im[e] + lim);
          if (vec_local[g * ENTRIES + e] != pack(lre, lim) ||
              vec_merged[g * ENTRIES + e] != pack(mre, mim) ||
              vec_merged_head[g * ENTRIES + e] != pack(lre, lim) ||
              vec_gram[g * ENTRIES + e] != pack(gram_re[e], gram_im[e]) ||
              vec_gram_head[g * ENTRIES + e] != pack(head_re[e], head_im[e])) begin
            bad++;
            if (bad <= 5)
              fail($sformatf("model files of %s slot %0d entry %0d disagree with the delta formula",
                             case_names[c], s, e));
          end
        end
      end
    end
    $display("vectors: %0d slots read, model files checked against the delta formula (%0d mismatches)",
             MAX_SLOTS, bad);
  endtask

  // Expected state of the node, with each phase's settings and measurements
  class NodePhase extends Phase;
    bit head;
    bit resync_before;
    bit measure_slot;
    bit measure_latency;
    bit canonical;
    longint first_beat;
  endclass

  class UpBlock;
    int kind;
    int count;
    logic [8:0] index [];
    logic [63:0] delta [];
    longint sent [];
    function new(input int block_kind, input int entries);
      kind = block_kind;
      count = entries;
      index = new[entries];
      delta = new[entries];
      sent = new[entries];
    endfunction
  endclass

  NodePhase phases [$];
  UpBlock up_blocks [$];
  int up_send_block;
  int up_send_entry;
  int up_consume;

  Gram gram;
  int phases_done;
  int phases_total;
  int last_complete_gslot;
  zeroed_t last_complete_zeroed;
  int last_complete_lanes;
  bit resync_waiting;
  bit expect_resync_pending;
  bit expect_pilot_error;
  bit expect_index_error;
  bit expect_credit_error;
  int slots_abandoned;
  int slots_dropped_beats;

  // SRAM accesses at the macro pins, as the SRAM models count them. The counts restart once a core
  // reset has acted, and the Gram reads restart again after the merge has fetched ahead.
  localparam int ESTIMATE_WORDS = 3 * GROUPS;
  localparam int READ_AHEAD = 4;
  localparam int RESET_ACTS = 4;
  localparam int GRAM_SETTLE = 20;
  longint estimate_reads;
  longint estimate_writes;
  longint gram_reads;
  longint gram_writes;
  longint estimate_reads_base;
  longint estimate_writes_base;
  longint gram_reads_base;
  longint gram_writes_base;
  bit sram_counting;
  bit gram_reads_counting;
  bit estimate_allowed;
  bit gram_reset_check;
  bit [1:0] sram_faults;
  int epoch_users;
  int epoch_phases;
  int epoch_resyncs;

  // Settings mirror and the core's copy
  bit mirror_valid;
  bit mirror_head;
  logic [23:0] mirror_threshold [USERS];
  bit copy_exists;
  bit copy_head;
  logic [23:0] copy_threshold [USERS];
  int settings_lock;
  bit valid_write_in_flight;

  // Settings the node keeps until a clear of CONFIG_VALID lands
  bit valid_clear_in_flight;
  bit kept_head;
  logic [23:0] kept_threshold [USERS];

  // Pilot sequencer model
  bit model_waiting;
  int model_count;
  int model_gslot;
  longint model_first_beat;
  bit model_head;
  logic [23:0] model_threshold [USERS];
  bit model_measure_slot;
  bit model_measure_latency;
  int model_lanes;
  int marked_accepted;

  // Pilot queue
  typedef struct {
    int gslot;
    int beat;
    bit first;
    bit junk;
    bit measure_slot;
    bit measure_latency;
    int lanes;
  } beat_t;
  beat_t pilot_queue [$];
  bit presenting;
  beat_t presented;
  int pilot_gap_percent;

  // Antenna lanes are moved across the tiles, so that each tile sees the data of other antennas.
  // A tile's estimates depend only on its own frames, so the bench sums the files' estimates of
  // the antenna that each tile took. A map that is the same for every user keeps the files' sums.
  localparam int LANE_MAPS = 32;
  int lane_table [LANE_MAPS][USERS][TILES];
  bit lane_uniform [LANE_MAPS];
  int lane_maps;
  int lane_next;
  int lane_rotation;
  int lane_stride;

  // Reset tracking on clk
  ResetWatch core_reset;
  longint cfg_reset_cycle;

  // Upstream sender and downstream receiver
  int up_credits;
  int dut_credits;
  bit credit_driven_last;
  int rx_initial;
  longint rx_initial_at;
  longint rx_owed [$];
  bit rx_withhold;
  int rx_delay_max;
  int rx_tail_hold;
  bit rx_excess_request;
  int credits_from_dut;

  // Output checking
  ExpectedBlock out_block;
  NodePhase block_phase;
  UpBlock block_up;
  longint phase_first_out;
  longint phase_first_outs [$];
  longint previous_last_out;
  int entries_checked;
  int resync_blocks_checked;

  // Figures
  longint figure_slot;
  longint figure_slot_beat0;
  longint figure_gram;
  longint figure_latency;
  longint latency_min;
  int latency_samples;

  // Core reset as seen at the ports: every slot, credit and flag restarts
  function automatic void model_core_reset();
    phases.delete();
    up_blocks.delete();
    up_send_block = 0;
    up_send_entry = 0;
    up_consume = 0;
    gram.clear();
    phases_done = 0;
    last_complete_gslot = -1;
    last_complete_zeroed = '0;
    resync_waiting = 1'b0;
    expect_resync_pending = 1'b0;
    expect_pilot_error = 1'b0;
    expect_index_error = 1'b0;
    expect_credit_error = 1'b0;
    copy_exists = 1'b0;
    model_waiting = 1'b1;
    model_count = 0;
    up_credits = 0;
    dut_credits = 0;
    rx_initial = 0;
    rx_owed.delete();
    rx_excess_request = 1'b0;
    out_block.active = 1'b0;
    previous_last_out = -1;
    if (settings_lock == LOCK_PILOT)
      settings_lock = LOCK_FREE;
    epoch_users = 0;
    epoch_phases = 0;
    epoch_resyncs = 0;
  endfunction

  // Build the expected stream of one completed slot
  function automatic void complete_slot();
    NodePhase phase;
    zeroed_t zeroed;
    phase = new();
    phase.gslot = model_gslot;
    phase.old_gslot = last_complete_gslot;
    phase.head = model_head;
    phase.first_beat = model_first_beat;
    phase.measure_slot = model_measure_slot;
    phase.measure_latency = model_measure_latency;
    phase.canonical = case_start(model_gslot) ? (last_complete_gslot == -1) : (last_complete_gslot == model_gslot - 1);

    // Other thresholds only where every antenna's frame is constant
    zeroed = '0;
    for (int u = 0; u < USERS; u++)
      if (model_threshold[u] != vec_thresholds[model_gslot * USERS + u]) begin
        if (!free_threshold[model_gslot][u])
          fail($sformatf("bench: slot from vector slot %0d ran with user %0d threshold %06h, vectors need %06h",
                         model_gslot, u, model_threshold[u], vec_thresholds[model_gslot * USERS + u]));
        for (int a = 0; a < TILES; a++)
          zeroed[u][a] = model_threshold[u] > tap_power[model_gslot][a][u];
      end
    if (zeroed != '0 || last_complete_zeroed != '0 || !lane_uniform[model_lanes] ||
        (last_complete_gslot >= 0 && !lane_uniform[last_complete_lanes]))
      phase.canonical = 1'b0;
    local_sums(phase, model_gslot, last_complete_gslot, model_lanes, last_complete_lanes, zeroed,
               last_complete_zeroed);
    if (resync_waiting && phase.head) begin
      phase.resync_before = 1'b1;
      resync_waiting = 1'b0;
    end
    last_complete_gslot = model_gslot;
    last_complete_zeroed = zeroed;
    last_complete_lanes = model_lanes;
    phases.push_back(phase);
    phases_total++;
    $display("slot %0d done at cycle %0d (vector slot %0d, %s, old estimates from %0d, %0d estimates of users zeroed)",
             phases_total, cycle, model_gslot, phase.head ? "head" : "non-head", phase.old_gslot, $countones(zeroed));
  endfunction

  // One accepted beat, by the sequencer rules of the interface specification
  function automatic void model_beat(input beat_t beat);
    if (beat.junk) begin
      fail("a beat offered during reset was accepted");
      return;
    end
    if (!copy_exists && !mirror_valid && !valid_write_in_flight && !valid_clear_in_flight)
      fail("a beat was accepted with no settings");
    if (beat.first) begin
      if (!model_waiting && model_count != 0) begin
        expect_pilot_error = 1'b1;
        slots_abandoned++;
        $display("slot abandoned at beat %0d (cycle %0d)", model_count, cycle);
      end
      if (beat.beat != 0)
        fail("bench: a marked beat is not beat 0 of its vector slot");
      if (mirror_valid) begin
        copy_exists = 1'b1;
        copy_head = mirror_head;
        for (int u = 0; u < USERS; u++)
          copy_threshold[u] = mirror_threshold[u];
      end else if (valid_clear_in_flight) begin
        copy_exists = 1'b1;
        copy_head = kept_head;
        for (int u = 0; u < USERS; u++)
          copy_threshold[u] = kept_threshold[u];
      end
      model_head = copy_head;
      for (int u = 0; u < USERS; u++)
        model_threshold[u] = copy_threshold[u];
      $display("beat 0 of vector slot %0d accepted at cycle %0d", beat.gslot, cycle);
      model_waiting = 1'b0;
      model_count = 1;
      marked_accepted++;
      estimate_allowed = 1'b1;
      model_gslot = beat.gslot;
      model_first_beat = cycle;
      model_measure_slot = beat.measure_slot;
      model_measure_latency = beat.measure_latency;
      model_lanes = beat.lanes;
    end else if (model_waiting) begin
      slots_dropped_beats++;
    end else if (model_count == 0) begin
      expect_pilot_error = 1'b1;
      model_waiting = 1'b1;
      slots_dropped_beats++;
    end else begin
      if (beat.gslot != model_gslot || beat.beat != model_count || beat.lanes != model_lanes)
        fail("bench: a slot mixes beats of two vector slots");
      model_count++;
      if (model_count % SUBCARRIERS == 0)
        epoch_users++;
      if (model_count == BEATS) begin
        model_count = 0;
        complete_slot();
      end
    end
  endfunction

  // Next expected block on chain_out
  function automatic bit start_block();
    NodePhase phase;
    UpBlock up;
    longint up_re, up_im;
    bit next_head;
    bit next_resync;
    bit next_marker;
    bit is_resync;
    // Drop blocks that are sent and used, and skip entries sent to a head
    while (up_consume < up_blocks.size()) begin
      up = up_blocks[up_consume];
      if (up.kind != BLOCK_JUNK)
        break;
      up_consume++;
    end
    while (up_consume > 0 && up_send_block > 0) begin
      void'(up_blocks.pop_front());
      up_consume--;
      up_send_block--;
    end
    block_up = null;
    block_phase = null;
    next_head = 1'b0;
    next_resync = 1'b0;
    next_marker = 1'b0;
    if (phases.size() > 0) begin
      phase = phases[0];
      next_head = phase.head;
      next_resync = phase.resync_before;
    end
    if (up_consume < up_blocks.size()) begin
      up = up_blocks[up_consume];
      next_marker = up.kind == BLOCK_MARKER;
    end

    // Resync at a non-head: the marker is next upstream
    if (next_marker && !next_head) begin
      block_up = up_blocks[up_consume];
      up_consume++;
      is_resync = 1'b1;
    end else if (next_head && next_resync) begin
      phase.resync_before = 1'b0;
      is_resync = 1'b1;
      expect_resync_pending = 1'b0;
    end else if (phases.size() > 0) begin
      phase = phases[0];
      is_resync = 1'b0;
      block_phase = phase;
      if (!phase.head) begin
        if (up_consume >= up_blocks.size() || up_blocks[up_consume].kind != BLOCK_SLOT) begin
          fail("bench: a non-head phase has no upstream block");
          return 1'b0;
        end
        block_up = up_blocks[up_consume];
        up_consume++;
      end
    end else
      return 1'b0;
    if (is_resync) begin
      out_block.start_resync(gram);
      return 1'b1;
    end
    out_block.start(1'b0);
    for (int e = 0; e < ENTRIES; e++) begin
      up_re = 0;
      up_im = 0;
      if (block_up != null) begin
        up_re = part_re(block_up.delta[e]);
        up_im = part_im(block_up.delta[e]);
      end
      out_block.merge_entry(e, up_re, up_im, block_phase.local_re[e], block_phase.local_im[e]);
    end
    // Where the history is the case's own, the model's files must agree
    if (block_phase.canonical) begin
      for (int e = 0; e < ENTRIES; e++)
        if (block_phase.head ? out_block.delta[e] != vec_merged_head[block_phase.gslot * ENTRIES + e]
                             : (block_up.delta[e] == vec_upstream[block_phase.gslot * ENTRIES + e] &&
                                block_up.index[e] == 9'(e) &&
                                out_block.delta[e] != vec_merged[block_phase.gslot * ENTRIES + e])) begin
          fail($sformatf("bench: expected entry %0d differs from the model's merged file", e));
          break;
        end
    end
    return 1'b1;
  endfunction

  function automatic void end_block();
    NodePhase phase;
    longint span;
    if (out_block.resync) begin
      resync_blocks_checked++;
      epoch_resyncs++;
      $display("resync block checked at cycle %0d (%0d mismatches)", cycle, out_block.mismatches);
      return;
    end
    phase = phases.pop_front();
    out_block.apply(gram);
    phases_done++;
    epoch_phases++;
    phase_first_outs.push_back(phase_first_out);
    if (phase.measure_slot) begin
      span = cycle - ((previous_last_out > phase.first_beat) ? previous_last_out : phase.first_beat);
      if (span > figure_slot)
        figure_slot = span;
      if (cycle - phase.first_beat > figure_slot_beat0)
        figure_slot_beat0 = cycle - phase.first_beat;
    end
    span = cycle - phase_first_out + 1;
    if (span > figure_gram)
      figure_gram = span;
    $display("phase of vector slot %0d checked at cycle %0d: beat 0 at %0d, entries %0d to %0d (%0d mismatches)",
             phase.gslot, cycle, phase.first_beat, phase_first_out, cycle, out_block.mismatches);
    previous_last_out = cycle;
  endfunction

  function automatic void check_output();
    longint latency;
    if (!out_block.active)
      if (!start_block()) begin
        // Count a stream of unexpected entries as its first few errors, so later errors still print
        unexpected_entries++;
        if (unexpected_entries <= 4)
          fail($sformatf("unexpected chain_out entry index %0d", chain_out_index));
        return;
      end
    if (!out_block.resync && out_block.position == 0)
      phase_first_out = cycle;
    if (out_block.differs(chain_out_index, chain_out_delta)) begin
      if (out_block.mismatches <= 4)
        fail($sformatf("%s entry %0d: got index %0d delta %016h, expected index %0d delta %016h",
                       out_block.resync ? "resync" : "merged", out_block.position, chain_out_index,
                       chain_out_delta, out_block.index[out_block.position], out_block.delta[out_block.position]));
      else
        errors++;
    end
    entries_checked++;
    if (!out_block.resync && block_up != null) begin
      latency = cycle - block_up.sent[out_block.position];
      if (latency < latency_min)
        latency_min = latency;
      if (block_phase.measure_latency) begin
        latency_samples++;
        if (latency > figure_latency)
          figure_latency = latency;
      end
    end
    if (out_block.advance())
      end_block();
  endfunction

  // Credit return to the dut as the downstream node
  function automatic bit receiver_credit();
    if (!rst_n)
      return 1'b0;
    if (rx_initial > 0 && cycle >= rx_initial_at) begin
      rx_initial--;
      return 1'b1;
    end
    if (rx_excess_request && dut_credits == CREDITS && !chain_out_valid && !credit_driven_last) begin
      rx_excess_request = 1'b0;
      expect_credit_error = 1'b1;
      $display("excess credit returned at cycle %0d", cycle);
      return 1'b1;
    end
    if (!rx_withhold && rx_owed.size() > 0 && rx_owed[0] <= cycle) begin
      void'(rx_owed.pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [383:0] move_lanes(input logic [383:0] value, input int map, input int user);
    logic [383:0] moved;
    for (int t = 0; t < TILES; t++)
      moved[24 * t +: 24] = value[24 * lane_table[map][user][t] +: 24];
    return moved;
  endfunction

  // Tile t takes antenna (t + rotation) % 16 in every user
  function automatic int rotation_map(input int rotation);
    if (lane_maps == LANE_MAPS) begin
      fail("bench: out of lane maps");
      return 0;
    end
    for (int u = 0; u < USERS; u++)
      for (int t = 0; t < TILES; t++)
        lane_table[lane_maps][u][t] = (t + rotation) % TILES;
    lane_uniform[lane_maps] = 1'b1;
    lane_maps++;
    return lane_maps - 1;
  endfunction

  // Random filler for ports whose logic is in reset
  function automatic logic [383:0] random_pilots();
    logic [383:0] value;
    for (int w = 0; w < 12; w++)
      value[32 * w +: 32] = $urandom();
    return value;
  endfunction

  // Sample the SRAM models' counts between clock edges
  always @(negedge clk) begin
    estimate_reads = fakeram_256x128_activity::reads;
    estimate_writes = fakeram_256x128_activity::writes;
    gram_reads = fakeram_256x64_activity::reads;
    gram_writes = fakeram_256x64_activity::writes;
  end

  function automatic void sram_fault(input int kind, input string message);
    if (!sram_faults[kind])
      fail(message);
    sram_faults[kind] = 1'b1;
  endfunction

  // No SRAM is enabled during a core reset, and no estimate SRAM until beat 0 of a slot
  function automatic void watch_srams();
    if (core_reset.falls == 0 || (core_reset.asserted && cycle < core_reset.fall_at + RESET_ACTS))
      return;
    if (core_reset.asserted && cycle == core_reset.fall_at + RESET_ACTS) begin
      estimate_reads_base = estimate_reads;
      estimate_writes_base = estimate_writes;
      gram_reads_base = gram_reads;
      gram_writes_base = gram_writes;
      sram_counting = 1'b1;
      gram_reads_counting = 1'b0;
      estimate_allowed = 1'b0;
      sram_faults = '0;
    end
    if (!sram_counting)
      return;
    if (!estimate_allowed && (estimate_reads != estimate_reads_base || estimate_writes != estimate_writes_base))
      sram_fault(0, core_reset.asserted ? "estimate SRAM enabled during a core reset" :
                                          "estimate SRAM enabled after a core reset and before beat 0 of a slot");
    if (core_reset.asserted && gram_writes != gram_writes_base)
      sram_fault(1, "Gram SRAM written during a core reset");
    if (gram_reset_check && !core_reset.asserted && cycle == core_reset.rise_at && gram_reads != gram_reads_base)
      fail($sformatf("Gram SRAMs read %0d times in the last %0d cycles of a core reset", gram_reads - gram_reads_base,
                     core_reset.rise_at - core_reset.fall_at - RESET_ACTS));

    // The merge has fetched its first entries ahead by now, and no phase or resync can start yet
    if (!core_reset.asserted && !gram_reads_counting && cycle == core_reset.rise_at + GRAM_SETTLE) begin
      gram_reads_base = gram_reads;
      gram_reads_counting = 1'b1;
    end
  endfunction

  // Every SRAM access since the last core reset against the users, phases and resyncs seen
  function automatic void check_sram_count(input string what, input longint counted, input longint least,
                                            input longint most);
    if (counted < least || counted > most)
      fail((least == most) ? $sformatf("%s: %0d since the core reset, expected %0d", what, counted, least) :
                             $sformatf("%s: %0d since the core reset, expected %0d to %0d", what, counted, least, most));
  endfunction

  task automatic check_sram_accesses(input string where);
    if (!sram_counting || !gram_reads_counting) begin
      fail({"bench: SRAM counts not running ", where});
      return;
    end
    $display("SRAM accesses %s: estimate %0d writes and %0d reads, Gram %0d writes and %0d reads (%0d users, %0d phases, %0d resyncs)",
             where, estimate_writes - estimate_writes_base, estimate_reads - estimate_reads_base,
             gram_writes - gram_writes_base, gram_reads - gram_reads_base, epoch_users, epoch_phases, epoch_resyncs);
    check_sram_count("estimate SRAM writes", estimate_writes - estimate_writes_base, ESTIMATE_WORDS * epoch_users,
                     ESTIMATE_WORDS * epoch_users);
    check_sram_count("estimate SRAM reads", estimate_reads - estimate_reads_base,
                     2 * USERS * ESTIMATE_WORDS * epoch_phases, 2 * USERS * ESTIMATE_WORDS * epoch_phases);
    check_sram_count("Gram SRAM writes", gram_writes - gram_writes_base, ENTRIES * epoch_phases,
                     ENTRIES * epoch_phases);
    // A resync reads again the entries fetched ahead, up to READ_AHEAD of them
    check_sram_count("Gram SRAM reads after the first fetch", gram_reads - gram_reads_base,
                     ENTRIES * (epoch_phases + epoch_resyncs), ENTRIES * (epoch_phases + epoch_resyncs) +
                     READ_AHEAD * epoch_resyncs);
  endtask

  // Clock-domain bench: drivers, model and checks, sampled at each rising edge
  always @(posedge clk) begin
    bit accepted;
    bit in_window;
    bit ignore;
    logic [8:0] entry_index;
    logic [63:0] entry_delta;
    int delay;
    cycle++;

    // Track the core reset at the pin
    if (core_reset.sample(rst_n, cycle)) begin
      if (core_reset.asserted)
        model_core_reset();
      else begin
        rx_initial = CREDITS;
        rx_initial_at = cycle + CREDIT_WAIT;
      end
    end
    in_window = core_reset.covers(cycle, 4, 2);
    watch_srams();
    ignore = core_reset.falls == 0 || core_reset.asserted || cycle <= core_reset.rise_at + 2;

    // Ports that must be idle in reset
    if (in_window) begin
      if (pilot_ready)
        fail("pilot_ready high during core reset");
      if (chain_in_credit)
        fail("chain_in_credit high during core reset");
      if (chain_out_valid)
        fail("chain_out_valid high during core reset");
    end
    if (!ignore && !copy_exists && !mirror_valid && !valid_write_in_flight && !valid_clear_in_flight &&
        pilot_ready && cycle > cfg_reset_cycle + 8)
      fail("pilot_ready high with no settings after a core reset");

    // Pilot handshake
    accepted = pilot_valid && pilot_ready;
    if (accepted && !ignore) begin
      if (!presenting)
        fail("bench: accepted beat was not offered");
      else begin
        model_beat(presented);
        if (!presented.junk) begin
          void'(pilot_queue.pop_front());
          if (presented.first && settings_lock == LOCK_PILOT)
            settings_lock = LOCK_FREE;
        end
      end
    end else if (accepted && presenting && !presented.junk) begin
      // Taken while the reset was entering: the front end moves on
      void'(pilot_queue.pop_front());
      if (presented.first && settings_lock == LOCK_PILOT)
        settings_lock = LOCK_FREE;
    end

    // Offer the next beat; once offered it stays until accepted
    presenting = 1'b0;
    if (!rst_n) begin
      presenting = 1'b1;
      presented.junk = 1'b1;
      presented.first = $urandom_range(1, 0) == 1;
      presented.gslot = -1;
      presented.beat = 0;
      pilot_valid <= $urandom_range(1, 0) == 1;
      pilot_first <= presented.first;
      pilot_data <= random_pilots();
    end else if (pilot_queue.size() > 0) begin
      if (!pilot_queue[0].first || settings_lock == LOCK_PILOT || (!copy_exists && !mirror_valid))
        presenting = 1'b1;
      else if (settings_lock == LOCK_FREE) begin
        // A first beat is not offered while a settings write is in flight
        settings_lock = LOCK_PILOT;
        presenting = 1'b1;
      end
      if (presenting && pilot_gap_percent > 0 && !(pilot_valid && !accepted && !presented.junk) &&
          $urandom_range(99, 0) < pilot_gap_percent) begin
        presenting = 1'b0;
        if (settings_lock == LOCK_PILOT)
          settings_lock = LOCK_FREE;
      end
      if (presenting) begin
        presented = pilot_queue[0];
        pilot_valid <= 1'b1;
        pilot_first <= presented.first;
        pilot_data <= move_lanes(vec_pilots[presented.gslot * BEATS + presented.beat], presented.lanes,
                                 presented.beat / 64);
      end else
        pilot_valid <= 1'b0;
    end else
      pilot_valid <= 1'b0;

    // Credits from the dut to the upstream sender
    if (chain_in_credit && !ignore) begin
      credits_from_dut++;
      if (cycle < core_reset.rise_at + CREDIT_WAIT)
        fail($sformatf("chain_in_credit %0d cycles after the reset ended, before CREDIT_WAIT",
                       cycle - core_reset.rise_at));
      up_credits++;
      if (up_credits > CREDITS)
        fail("chain_in_credit took the upstream credit count above 16");
    end

    // Upstream sender
    if (!rst_n) begin
      chain_in_valid <= $urandom_range(1, 0) == 1;
      chain_in_index <= 9'($urandom());
      chain_in_delta <= {$urandom(), $urandom()};
    end else if (up_credits > 0 && up_send_block < up_blocks.size()) begin
      entry_index = up_blocks[up_send_block].index[up_send_entry];
      entry_delta = up_blocks[up_send_block].delta[up_send_entry];
      up_blocks[up_send_block].sent[up_send_entry] = cycle + 1;
      chain_in_valid <= 1'b1;
      chain_in_index <= entry_index;
      chain_in_delta <= entry_delta;
      up_credits--;
      up_send_entry++;
      if (up_send_entry == up_blocks[up_send_block].count) begin
        up_send_entry = 0;
        up_send_block++;
      end
    end else begin
      chain_in_valid <= 1'b0;
      chain_in_index <= 9'($urandom());
      chain_in_delta <= {$urandom(), $urandom()};
    end

    // The dut's own credit count as a sender
    if (!ignore) begin
      if (credit_driven_last) begin
        if (dut_credits == CREDITS) begin
          if (!expect_credit_error)
            fail("bench: a credit beyond 16 was returned unplanned");
        end else
          dut_credits++;
      end
      if (chain_out_valid) begin
        if (dut_credits == 0)
          fail("chain_out_valid with no credit in hand");
        else
          dut_credits--;
        delay = (rx_delay_max > 0) ? $urandom_range(rx_delay_max, 0) : 0;
        // Hold the credits of a phase's last 16 entries, which leaves the node none after the phase
        if (rx_tail_hold > 0 && chain_out_index >= 9'(ENTRIES - CREDITS) && chain_out_index < 9'(ENTRIES) &&
            !(out_block.active && out_block.resync))
          delay = rx_tail_hold;
        rx_owed.push_back(cycle + 1 + delay);
        check_output();
      end
    end
    credit_driven_last = chain_out_credit;

    // Downstream receiver
    chain_out_credit <= receiver_credit();
    if (!rst_n)
      credit_driven_last = 1'b0;
  end

  // Register port checks on cfg_clk
  ResetWatch cfg_reset;
  bit ack_last;
  bit req_last;
  logic [31:0] rdata_held;
  int transfers;

  always @(posedge cfg_clk) begin
    bit in_window;
    cfg_cycle++;
    void'(cfg_reset.sample(cfg_rst_n, cfg_cycle));
    in_window = cfg_reset.covers(cfg_cycle, 3, 2);
    if (cfg_reset.falls > 0 && !cfg_reset.asserted && cfg_cycle > cfg_reset.rise_at + 2) begin
      if (reg_ack && !ack_last && !req_last)
        fail("reg_ack rose with no request");
      if (reg_ack && ack_last && reg_rdata !== rdata_held)
        fail("reg_rdata changed while reg_ack was high");
      if (!reg_ack && ack_last && req_last)
        fail("reg_ack fell while reg_req was high");
    end
    if (in_window && reg_ack)
      fail("reg_ack high during configuration reset");
    ack_last = reg_ack;
    req_last = reg_req;
    rdata_held = reg_rdata;
  end

  // Register transfer as the four-phase requester on cfg_clk
  bit reg_busy;

  // Wait until reg_ack reaches a level or the configuration reset falls
  task automatic wait_ack(input bit level, input string what);
    int waited;
    waited = 0;
    do begin
      next_cfg_cycle();
      waited++;
      if (waited > 2000) begin
        fail(what);
        finish_run();
      end
    end while (cfg_rst_n && reg_ack != level);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit immediate = 1'b0);
    bit settings_write;
    done = 1'b0;
    rdata = '0;
    settings_write = write && (addr == ADDR_CONTROL || (addr >= ADDR_THRESHOLD && addr < ADDR_THRESHOLD + 32));
    while (reg_busy)
      @(posedge cfg_clk);
    reg_busy = 1'b1;
    if (!immediate) begin
      next_cfg_cycle();
      while (!cfg_rst_n) begin
        next_cfg_cycle();
      end
    end

    // Wait until no first beat is offered, so the slot it belongs to is known
    if (settings_write) begin
      if (settings_lock != LOCK_FREE && (copy_exists || mirror_valid)) begin
        while (settings_lock != LOCK_FREE && (copy_exists || mirror_valid))
          @(posedge clk);
        if (copy_exists || mirror_valid)
          settings_lock = LOCK_REGISTER;
        next_cfg_cycle();
      end else if (copy_exists || mirror_valid)
        settings_lock = LOCK_REGISTER;
      if (addr == ADDR_CONTROL && wdata[0])
        valid_write_in_flight = 1'b1;
      note_write(addr, wdata);
    end

    // Inputs change 1 ns after the edge
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    transfers++;

    // Acknowledge
    wait_ack(1'b1, $sformatf("no reg_ack for address %04h", addr));
    if (!cfg_rst_n) begin
      reg_req = 1'b0;
      if (settings_lock == LOCK_REGISTER)
        settings_lock = LOCK_FREE;
      valid_write_in_flight = 1'b0;
      reg_busy = 1'b0;
      return;
    end
    rdata = reg_rdata;
    if (write && !settings_write)
      note_write(addr, wdata);
    if (settings_lock == LOCK_REGISTER)
      settings_lock = LOCK_FREE;
    valid_write_in_flight = 1'b0;
    reg_req = 1'b0;

    // Release
    wait_ack(1'b0, $sformatf("reg_ack stays high for address %04h", addr));
    done = cfg_rst_n;
    reg_busy = 1'b0;
  endtask

  // Registers as the node must hold them after an acknowledged write
  function automatic void note_write(input logic [15:0] addr, input logic [31:0] wdata);
    if (addr == ADDR_CONTROL) begin
      mirror_valid = wdata[0];
      mirror_head = wdata[1];
    end else if (addr >= ADDR_THRESHOLD && addr < ADDR_THRESHOLD + 32 && addr[1:0] == 2'b00)
      mirror_threshold[(addr - ADDR_THRESHOLD) / 4] = wdata[23:0];
    else if (addr == ADDR_COMMAND && wdata[0] && mirror_head && !core_reset.asserted) begin
      expect_resync_pending = 1'b1;
      resync_waiting = 1'b1;
      foreach (phases[p])
        if (phases[p].head && !(out_block.active && block_phase == phases[p])) begin
          phases[p].resync_before = 1'b1;
          resync_waiting = 1'b0;
          break;
        end
    end else if (addr == ADDR_STATUS) begin
      if (wdata[0])
        expect_pilot_error = 1'b0;
      if (wdata[1])
        expect_index_error = 1'b0;
      if (wdata[2])
        expect_credit_error = 1'b0;
    end
  endfunction

  task automatic reg_write_check(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, addr, wdata, rdata, done);
    if (!done)
      fail($sformatf("write to %04h did not complete", addr));
  endtask

  task automatic reg_read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what,
                                 input bit immediate = 1'b0);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b0, addr, '0, rdata, done, immediate);
    if (!done)
      fail($sformatf("read of %s did not complete", what));
    else if (rdata !== expected)
      fail($sformatf("read of %s (%04h) gave %08h, expected %08h", what, addr, rdata, expected));
  endtask

  function automatic logic [31:0] expected_status();
    logic [31:0] value;
    value = '0;
    value[0] = expect_pilot_error;
    value[1] = expect_index_error;
    value[2] = expect_credit_error;
    value[8] = expect_resync_pending;
    value[9] = gram.valid;
    return value;
  endfunction

  // Compare STATUS and SLOT_COUNT when the node is quiet
  task automatic check_status(input string where);
    reg_read_expect(ADDR_STATUS, expected_status(), {"STATUS ", where});
    reg_read_expect(ADDR_SLOT_COUNT, 32'(phases_done), {"SLOT_COUNT ", where});
  endtask

  // Settings for one slot, with CONFIG_VALID written last
  task automatic write_thresholds(input logic [23:0] values [USERS], input bit head);
    bit change;
    change = !mirror_valid || mirror_head != head;
    for (int u = 0; u < USERS; u++)
      if (mirror_threshold[u] != values[u])
        change = 1'b1;
    if (!change)
      return;
    for (int u = 0; u < USERS; u++)
      if (mirror_threshold[u] != values[u])
        reg_write_check(ADDR_THRESHOLD + 16'(4 * u), {8'h00, values[u]});
    reg_write_check(ADDR_CONTROL, {30'd0, head, 1'b1});
  endtask

  task automatic write_settings(input int gslot, input bit head);
    logic [23:0] values [USERS];
    for (int u = 0; u < USERS; u++)
      values[u] = vec_thresholds[gslot * USERS + u];
    write_thresholds(values, head);
  endtask

  // Thresholds at the tap powers of a slot of constant frames, with a lane map for the next slot
  // pushed that gives every tile of a user an antenna of the same power. Odd users get that power
  // (tap kept) and even users the power plus 1 (tap zeroed), so every tile compares at the edge.
  task automatic write_edge_settings(input int gslot, input bit head);
    logic [23:0] values [USERS];
    int same [TILES];
    int count;
    int best;
    int power;
    if (lane_maps == LANE_MAPS) begin
      fail("bench: out of lane maps");
      return;
    end
    for (int u = 0; u < USERS; u++) begin
      if (!free_threshold[gslot][u]) begin
        fail($sformatf("bench: user %0d of vector slot %0d has no constant frames", u, gslot));
        return;
      end

      // Pick the power that the most antennas share
      best = 0;
      power = 0;
      for (int a = 0; a < TILES; a++) begin
        count = 0;
        for (int b = 0; b < TILES; b++)
          if (tap_power[gslot][b][u] == tap_power[gslot][a][u])
            count++;
        if (tap_power[gslot][a][u] > 0 && count > best) begin
          best = count;
          power = tap_power[gslot][a][u];
        end
      end

      // Deal those antennas out to the tiles
      count = 0;
      for (int a = 0; a < TILES; a++)
        if (tap_power[gslot][a][u] == power) begin
          same[count] = a;
          count++;
        end
      for (int t = 0; t < TILES; t++)
        lane_table[lane_maps][u][t] = same[(t + lane_rotation) % count];
      values[u] = 24'(power + 1 - u % 2);
    end
    lane_uniform[lane_maps] = 1'b0;
    lane_next = lane_maps;
    lane_maps++;
    $display("thresholds at tap powers: %06h %06h %06h %06h %06h %06h %06h %06h", values[0], values[1], values[2],
             values[3], values[4], values[5], values[6], values[7]);
    write_thresholds(values, head);
  endtask

  // Queue the beats of one vector slot
  task automatic push_slot(input int gslot, input int from_beat = 0, input int to_beat = BEATS - 1,
                           input bit marked = 1'b1, input bit measure_slot = 1'b0, input bit measure_latency = 1'b0);
    beat_t beat;
    int map;
    map = (lane_next >= 0) ? lane_next : rotation_map(lane_rotation);
    lane_next = -1;
    for (int b = from_beat; b <= to_beat; b++) begin
      beat.gslot = gslot;
      beat.beat = b;
      beat.first = (b == 0) && marked;
      beat.junk = 1'b0;
      beat.measure_slot = measure_slot;
      beat.measure_latency = measure_latency;
      beat.lanes = map;
      pilot_queue.push_back(beat);
    end
    if (to_beat == BEATS - 1)
      lane_rotation = (lane_rotation + lane_stride) % TILES;
  endtask

  // Queue an upstream block
  task automatic push_upstream(input int gslot);
    UpBlock block;
    block = new(BLOCK_SLOT, ENTRIES);
    for (int e = 0; e < ENTRIES; e++) begin
      block.index[e] = 9'(e);
      block.delta[e] = vec_upstream[gslot * ENTRIES + e];
    end
    up_blocks.push_back(block);
  endtask

  task automatic push_marker();
    UpBlock block;
    block = new(BLOCK_MARKER, ENTRIES + 1);
    block.index[0] = MARKER;
    block.delta[0] = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      block.index[e + 1] = 9'(e);
      block.delta[e + 1] = {$urandom(), $urandom()};
    end
    up_blocks.push_back(block);
  endtask

  task automatic push_junk(input int count);
    UpBlock block;
    block = new(BLOCK_JUNK, count);
    for (int e = 0; e < count; e++) begin
      block.index[e] = 9'($urandom());
      block.delta[e] = {$urandom(), $urandom()};
    end
    up_blocks.push_back(block);
  endtask

  // Waits, each for at most 20000 cycles
  typedef enum {PHASES_DONE, BEATS_LEFT, RESYNCS_DONE, MERGED_ENTRIES, QUIET} until_t;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit upstream_unused();
    UpBlock up;
    for (int b = up_consume; b < up_blocks.size(); b++) begin
      up = up_blocks[b];
      if (up.kind != BLOCK_JUNK)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit reached(input until_t condition, input int count);
    case (condition)
      PHASES_DONE: return phases_done >= count;
      BEATS_LEFT: return pilot_queue.size() <= count;
      RESYNCS_DONE: return resync_blocks_checked >= count;
      MERGED_ENTRIES: return out_block.active && !out_block.resync && out_block.position >= count;
      // Everything sent and answered, every credit home
      default: return pilot_queue.size() == 0 && phases.size() == 0 && !out_block.active &&
                      up_send_block >= up_blocks.size() && !upstream_unused() && up_credits == CREDITS &&
                      dut_credits == CREDITS && rx_owed.size() == 0 && rx_initial <= 0;
    endcase
  endfunction

  task automatic wait_until(input until_t condition, input int count, input string what);
    longint start;
    start = cycle;
    while (!reached(condition, count)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("timeout waiting for %s: %0d phases done, %0d pending, %0d resync blocks, %0d beats queued, upstream %0d/%0d, credits up %0d dut %0d",
                       what, phases_done, phases.size(), resync_blocks_checked, pilot_queue.size(), up_send_block,
                       up_blocks.size(), up_credits, dut_credits));
        finish_run();
      end
    end
  endtask

  task automatic wait_quiet(input string what);
    wait_until(QUIET, 0, {"quiet after ", what});
    wait_cycles(40);
    check_sram_accesses({"after ", what});
  endtask

  // Resets
  task automatic core_reset_pulse(input int length);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int length);
    next_cfg_cycle();
    cfg_rst_n = 1'b0;
    cfg_reset_cycle = cycle;
    mirror_valid = 1'b0;
    mirror_head = 1'b0;
    for (int u = 0; u < USERS; u++)
      mirror_threshold[u] = '0;
    repeat (length) @(posedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b1;
  endtask

  // Both resets from any state, at their minimum lengths
  task automatic reset_both();
    fork
      core_reset_pulse(RESET_CYCLES);
      cfg_reset_pulse(CFG_RESET_CYCLES);
    join
    wait_cycles(4);
  endtask

  // Bench state before the first reset
  task automatic bench_init();
    gram = new();
    out_block = new();
    group_estimates = new();
    errors = 0;
    cycle = 0;
    cfg_cycle = 0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    pilot_valid = 1'b0;
    pilot_first = 1'b0;
    pilot_data = '0;
    chain_in_valid = 1'b0;
    chain_in_delta = '0;
    chain_in_index = '0;
    chain_out_credit = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_reset = new(0);
    cfg_reset_cycle = 0;
    cfg_reset = new(0);
    ack_last = 1'b0;
    req_last = 1'b0;
    rdata_held = '0;
    transfers = 0;
    reg_busy = 1'b0;
    settings_lock = LOCK_FREE;
    valid_write_in_flight = 1'b0;
    valid_clear_in_flight = 1'b0;
    kept_head = 1'b0;
    mirror_valid = 1'b0;
    mirror_head = 1'b0;
    copy_head = 1'b0;
    for (int u = 0; u < USERS; u++) begin
      mirror_threshold[u] = '0;
      copy_threshold[u] = '0;
      kept_threshold[u] = '0;
      model_threshold[u] = '0;
    end
    model_head = 1'b0;
    model_gslot = 0;
    model_first_beat = 0;
    model_measure_slot = 1'b0;
    model_measure_latency = 1'b0;
    presenting = 1'b0;
    presented.gslot = 0;
    presented.beat = 0;
    presented.first = 1'b0;
    presented.junk = 1'b0;
    presented.measure_slot = 1'b0;
    presented.measure_latency = 1'b0;
    presented.lanes = 0;
    lane_maps = 0;
    lane_next = -1;
    model_lanes = 0;
    marked_accepted = 0;
    last_complete_lanes = 0;
    pilot_gap_percent = 0;
    lane_rotation = 1;
    void'($value$plusargs("seed=%d", lane_rotation));
    lane_rotation = (3 * lane_rotation) % TILES;
    lane_stride = 5;
    credit_driven_last = 1'b0;
    rx_withhold = 1'b0;
    rx_delay_max = 0;
    rx_tail_hold = 0;
    rx_initial_at = 0;
    credits_from_dut = 0;
    phase_first_out = 0;
    entries_checked = 0;
    resync_blocks_checked = 0;
    unexpected_entries = 0;
    phases_total = 0;
    slots_abandoned = 0;
    slots_dropped_beats = 0;
    sram_counting = 1'b0;
    gram_reads_counting = 1'b0;
    estimate_allowed = 1'b0;
    sram_faults = '0;
    gram_reset_check = $test$plusargs("gram_reset_check");
    figure_slot = 0;
    figure_slot_beat0 = 0;
    figure_gram = 0;
    figure_latency = 0;
    latency_min = 1000000;
    latency_samples = 0;
    model_core_reset();
  endtask

  // Register map, unmapped addresses and masked bits
  task automatic test_register_map();
    $display("register map (cycle %0d)", cycle);
    reg_read_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read_expect(ADDR_COMMAND, 32'h0, "COMMAND");
    reg_read_expect(ADDR_CONTROL, {30'd0, mirror_head, mirror_valid}, "CONTROL");
    reg_write_check(ADDR_ID, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_check(ADDR_SLOT_COUNT, 32'hFFFF_FFFF);
    reg_write_check(16'h0014, 32'hFFFF_FFFF);
    reg_write_check(16'h0040, 32'hFFFF_FFFF);
    reg_write_check(16'hFFFC, 32'hFFFF_FFFF);
    reg_write_check(16'h0022, 32'hFFFF_FFFF);
    reg_read_expect(16'h0014, 32'h0, "unmapped 0014");
    reg_read_expect(16'h0040, 32'h0, "unmapped 0040");
    reg_read_expect(16'h8020, 32'h0, "unmapped 8020");
    reg_read_expect(16'hFFFC, 32'h0, "unmapped FFFC");
    reg_read_expect(16'h0001, 32'h0, "unaligned 0001");
    reg_read_expect(16'h0022, 32'h0, "unaligned 0022");
    for (int u = 0; u < USERS; u++)
      reg_read_expect(ADDR_THRESHOLD + 16'(4 * u), {8'h00, mirror_threshold[u]}, $sformatf("THRESHOLD[%0d]", u));
  endtask

  // Masked bits of the writable registers, restored afterwards
  task automatic test_register_bits();
    logic [23:0] saved;
    $display("register bits (cycle %0d)", cycle);
    saved = mirror_threshold[3];
    reg_write_check(ADDR_THRESHOLD + 16'd12, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_THRESHOLD + 16'd12, 32'h00FF_FFFF, "THRESHOLD[3] upper bits");
    reg_write_check(ADDR_THRESHOLD + 16'd12, 32'hA5A5_A5A5);
    reg_read_expect(ADDR_THRESHOLD + 16'd12, 32'h00A5_A5A5, "THRESHOLD[3] pattern");
    reg_write_check(ADDR_THRESHOLD + 16'd12, {8'h00, saved});
    reg_write_check(ADDR_CONTROL, 32'hFFFF_FFFC | {30'd0, mirror_head, mirror_valid});
    reg_read_expect(ADDR_CONTROL, {30'd0, mirror_head, mirror_valid}, "CONTROL upper bits");
  endtask

  // Workload: back-to-back slots at one beat a cycle, upstream at one entry a cycle
  task automatic test_workload();
    reset_both();
    write_settings(0, 1'b0);
    for (int s = 0; s < 3; s++) begin
      if (s > 0) begin
        wait_until(BEATS_LEFT, BEATS - 1, "the previous slot's beat 0");
        write_settings(s, 1'b0);
      end
      // The last slot measures the pass-through, so its upstream comes late
      push_slot(s, 0, BEATS - 1, 1'b1, s < 2, s == 2);
      if (s < 2)
        push_upstream(s);
    end
    hold_last_upstream(2);
    wait_until(PHASES_DONE, 3, "the workload's slots");
    push_marker();
    wait_until(RESYNCS_DONE, 1, "the resync after the workload");
    wait_quiet("the workload");
    check_status("after the workload");
    $display("FIGURE slot_cycles %0d", figure_slot);
    $display("FIGURE slot_beat0_cycles %0d", figure_slot_beat0);
    $display("FIGURE gram_cycles %0d", figure_gram);
    $display("FIGURE chain_latency_cycles %0d", figure_latency);
    $display("chain latency over %0d entries, least %0d over every entry", latency_samples, latency_min);
    if (latency_samples != ENTRIES)
      fail("chain latency was not measured");
  endtask

  // Send a slot's upstream 64 cycles after its local sums are due, from the period of the two before
  task automatic hold_last_upstream(input int gslot);
    longint period;
    longint release_at;
    wait_until(PHASES_DONE, gslot, "the slot before the held upstream");
    period = phase_first_outs[gslot - 1] - phase_first_outs[gslot - 2];
    release_at = phase_first_outs[gslot - 1] + period + 64;
    $display("upstream of the last slot held until cycle %0d (slot period %0d)", release_at, period);
    while (cycle < release_at)
      @(posedge clk);
    push_upstream(gslot);
  endtask

  // Resync at a non-head node, then at a head
  task automatic test_resync();
    int last;
    reset_both();
    $display("resync: non-head, marker right after reset (cycle %0d)", cycle);
    write_settings(0, 1'b0);
    push_marker();
    reg_write_check(ADDR_COMMAND, 32'h1);
    reg_read_expect(ADDR_STATUS, 32'h0, "STATUS after RESYNC at a non-head");
    wait_until(RESYNCS_DONE, 1, "the resync after reset");
    push_slot(0);
    wait_until(BEATS_LEFT, BEATS - 100, "slot 0");
    $display("resync: non-head, marker during the transforms (cycle %0d)", cycle);
    push_marker();
    push_upstream(0);
    wait_until(BEATS_LEFT, BEATS - 1, "slot 0");
    // The next slot has constant frames, with thresholds at their tap powers
    last = case_base[SATURATE] + 2;
    write_edge_settings(last, 1'b0);
    push_slot(last);
    wait_until(PHASES_DONE, 1, "slot 0");
    wait_until(BEATS_LEFT, 0, "the constant slot");
    wait_cycles(1200);
    $display("resync: non-head, marker while the phase waits for entry 0 (cycle %0d)", cycle);
    push_marker();
    push_upstream(last);
    wait_until(PHASES_DONE, 2, "the constant slot");
    wait_quiet("the non-head resyncs");
    check_status("after the non-head resyncs");
    if (resync_blocks_checked != 3)
      fail("non-head resync count");
  endtask

  // Misplaced, missing and late slot markers at a head, with the head's resync and entries it drops
  task automatic test_pilot_first();
    reset_both();
    pilot_gap_percent = 10;
    // The abandoned slot 0 runs on slot 1's settings, so no write waits between them
    write_settings(1, 1'b1);
    $display("pilot_first: resync command at a head right after reset (cycle %0d)", cycle);
    reg_write_check(ADDR_COMMAND, 32'h1);
    reg_read_expect(ADDR_STATUS, 32'h100, "STATUS with a resync pending");
    reg_write_check(ADDR_COMMAND, 32'h1);

    $display("pilot_first: marker at beat 70 (cycle %0d)", cycle);
    push_slot(0, 0, 69);
    wait_until(BEATS_LEFT, 40, "slot 0 head");
    push_slot(1);
    wait_until(BEATS_LEFT, BEATS - 1, "beat 0 of slot 1");
    push_junk(40);
    wait_until(PHASES_DONE, 1, "the slot after a misplaced marker");
    wait_quiet("a misplaced marker");
    check_status("after a misplaced marker");
    if (slots_abandoned != 1 || resync_blocks_checked != 1)
      fail("the misplaced marker or the head's resync was not seen by the bench");
    reg_write_check(ADDR_COMMAND, 32'h0);
    reg_write_check(ADDR_STATUS, 32'h7);
    check_status("after clearing");

    $display("pilot_first: missing marker (cycle %0d)", cycle);
    push_slot(0, 0, 0, 1'b0);
    wait_until(BEATS_LEFT, 0, "an unmarked beat");
    wait_cycles(20);
    check_status("after a missing marker");

    $display("pilot_first: core reset in mid-slot, the source goes on (cycle %0d)", cycle);
    // Slot 1 again, on the next lanes and with the settings that survive the reset
    push_slot(1);
    wait_until(BEATS_LEFT, BEATS - 100, "slot 1");
    core_reset_pulse(RESET_CYCLES);
    wait_until(BEATS_LEFT, 0, "the rest of slot 1");
    push_slot(1);
    wait_until(PHASES_DONE, 1, "slot 1 after the reset");
    wait_quiet("a reset in mid-slot");
    check_status("after a reset in mid-slot");
  endtask

  // Full-scale pilots and threshold extremes, then saturation at both signs
  task automatic run_case(input int case_id, input bit head, input int slots);
    int base;
    base = case_base[case_id];
    for (int s = 0; s < slots; s++) begin
      if (s > 0)
        wait_until(BEATS_LEFT, BEATS - 1, "the previous slot's beat 0");
      write_settings(base + s, head);
      push_slot(base + s);
      if (!head) begin
        push_upstream(base + s);
        push_marker();
      end
    end
  endtask

  task automatic test_corners();
    reset_both();
    // Each upstream marker then finds the node with no credit and waits for one
    rx_tail_hold = 150;
    $display("corners: credits of each phase's last %0d entries held for %0d cycles", CREDITS, rx_tail_hold);
    run_case(CORNERS, 1'b0, case_slots[CORNERS]);
    wait_until(BEATS_LEFT, BEATS - 1, "the last corners slot's beat 0");
    // The first two saturate slots reach sat32 at both signs in the merge and the Gram apply
    run_case(SATURATE, 1'b0, 2);
    wait_until(PHASES_DONE, case_slots[CORNERS] + 2, "the corners and saturate cases");
    wait_until(RESYNCS_DONE, case_slots[CORNERS] + 2, "the resyncs after each slot");
    wait_quiet("the corners and saturate cases");
    check_status("after the corners and saturate cases");
  endtask

  // Register map, settings that travel with their slot, CONFIG_VALID
  // Flat channels with thresholds at the tap power in every tile. Users alternate between keeping
  // tap 0 (power 20000) and losing it, and the second slot flips every user, so a threshold taken
  // from the wrong slot changes that user's estimates.
  task automatic test_registers();
    logic [23:0] first [USERS];
    logic [23:0] second [USERS];
    int flat_base;
    first = '{24'd20000, 24'd20001, 24'd19999, 24'hFFFFFF, 24'd16384, 24'd24576, 24'd4000, 24'd28000};
    second = '{24'd20001, 24'd20000, 24'd36383, 24'd12288, 24'd20100, 24'd19000, 24'hFFFFFF, 24'd8192};
    flat_base = case_base[FLAT];
    reset_both();
    reg_read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    write_thresholds(first, 1'b1);
    push_slot(flat_base);
    wait_until(BEATS_LEFT, BEATS - 1, "beat 0");
    test_register_map();
    test_register_bits();

    $display("registers: configuration reset alone at a head keeps the copied settings (cycle %0d)", cycle);
    wait_until(BEATS_LEFT, BEATS - 50, "the first flat slot");
    cfg_reset_pulse(CFG_RESET_CYCLES);
    reg_read_expect(ADDR_CONTROL, 32'h0, "CONTROL after cfg_rst_n");
    reg_read_expect(ADDR_THRESHOLD, 32'h0, "THRESHOLD[0] after cfg_rst_n");
    // Same pilots again with the kept settings: every delta is zero
    push_slot(flat_base);
    wait_until(BEATS_LEFT, BEATS - 1, "the repeated slot's beat 0");
    write_thresholds(second, 1'b1);
    push_slot(flat_base + 1);
    wait_until(PHASES_DONE, 3, "the slot after restoring the settings");
    wait_quiet("the configuration reset");
    check_status("after the configuration reset");
    reg_write_check(ADDR_STATUS, 32'h0000_0307);
    check_status("after writing STATUS");
  endtask

  // One register write or read with a reset starting at a chosen point in it
  task automatic transfer_with_core_reset(input int delay, input bit write, input int user, input logic [31:0] value);
    logic [31:0] rdata;
    bit done;
    fork
      reg_access(write, ADDR_THRESHOLD + 16'(4 * user), value, rdata, done);
      begin
        wait (reg_req === 1'b1);
        repeat (delay) @(posedge clk);
        core_reset_pulse(RESET_CYCLES);
      end
    join
    if (!done)
      fail($sformatf("%s with a core reset after %0d cycles did not complete", write ? "write" : "read", delay));
    else if (!write && rdata !== value)
      fail($sformatf("read of THRESHOLD[%0d] with a core reset after %0d cycles gave %08h, expected %08h",
                     user, delay, rdata, value));
  endtask

  task automatic transfer_with_cfg_reset(input int delay, input int user);
    logic [31:0] rdata;
    bit done;
    fork
      reg_access(1'b1, ADDR_THRESHOLD + 16'(4 * user), 32'h00AB_CDEF, rdata, done);
      begin
        wait (reg_req === 1'b1);
        repeat (delay) @(posedge cfg_clk);
        cfg_reset_pulse(CFG_RESET_CYCLES);
      end
    join
    // Access in the first cycle after the reset ends
    reg_read_expect(ADDR_THRESHOLD + 16'(4 * user), 32'h0, $sformatf("THRESHOLD after a cfg reset at %0d", delay), 1'b1);
  endtask

  // Resets alone, together, in traffic and in every cycle of a transfer
  task automatic test_resets();
    longint start;
    int length;
    int count;
    logic [31:0] value;

    // From the random start state, both resets at their minimum length
    $display("resets: both at minimum length from a random state (cycle %0d)", cycle);
    fork
      core_reset_pulse(RESET_CYCLES);
      cfg_reset_pulse(CFG_RESET_CYCLES);
    join
    reg_read_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after cfg_rst_n", 1'b1);
    reg_read_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    check_status("after the first reset");

    // Configuration reset alone during a slot: the slot runs on with its copied settings
    $display("resets: configuration reset alone during a slot (cycle %0d)", cycle);
    write_settings(0, 1'b0);
    push_slot(0);
    push_upstream(0);
    wait_until(BEATS_LEFT, BEATS - 200, "slot 0");
    cfg_reset_pulse(CFG_RESET_CYCLES);
    reg_read_expect(ADDR_CONTROL, 32'h0, "CONTROL in the first cycle after cfg_rst_n", 1'b1);
    write_settings(1, 1'b0);

    // Core reset alone while the slot streams out, then a common restart at beat 0
    $display("resets: core reset alone in the Gram phase (cycle %0d)", cycle);
    wait_until(MERGED_ENTRIES, 101, "slot 0's Gram phase");
    fork
      core_reset_pulse(RESET_CYCLES);
      begin
        // Beat 0 offered from the first cycle after the reset ends
        while (!core_reset.asserted)
          @(posedge clk);
        push_slot(1);
        push_upstream(1);
        @(posedge rst_n);
        // Register access in the first cfg_clk cycle after the reset ends
        reg_read_expect(ADDR_STATUS, 32'h0, "STATUS right after a core reset");
      end
    join

    // Both together while slot 1's transforms run
    $display("resets: both together during a slot (cycle %0d)", cycle);
    wait_until(BEATS_LEFT, BEATS - 300, "slot 1");
    pilot_queue.delete();
    fork
      core_reset_pulse(RESET_CYCLES + 7);
      cfg_reset_pulse(CFG_RESET_CYCLES + 1);
    join
    reg_read_expect(ADDR_CONTROL, 32'h0, "CONTROL in the first cycle after both resets", 1'b1);
    wait_quiet("both resets in traffic");
    check_status("after both resets in traffic");

    $display("resets: with CONFIG_VALID = 0 after both, every beat waits (cycle %0d)", cycle);
    push_slot(2, 0, 63);
    wait_cycles(300);
    if (pilot_queue.size() != 64)
      fail("a beat was accepted before CONFIG_VALID was set");
    // Slot 2 never completes, so its thresholds stay at their reset value
    reg_write_check(ADDR_CONTROL, 32'h1);
    wait_until(BEATS_LEFT, 0, "beats after CONFIG_VALID");

    // Length of an undisturbed transfer
    start = cycle;
    reg_read_expect(ADDR_ID, ID_VALUE, "ID");
    length = int'(cycle - start) + 12;
    // Every cycle while the request crosses and the core answers, then every third. Writes and
    // reads alternate, and each read checks the write before it.
    $display("resets: a register transfer takes up to %0d clk cycles; core reset through it", length);
    count = 0;
    for (int d = 0; d < length; d += (d < 24) ? 1 : 3) begin
      if (count % 2 == 0) begin
        value = {8'h00, 24'($urandom())};
        transfer_with_core_reset(d, 1'b1, (count / 2) % USERS, value);
      end else
        transfer_with_core_reset(d, 1'b0, (count / 2) % USERS, value);
      count++;
    end
    if (count % 2 == 1)
      reg_read_expect(ADDR_THRESHOLD + 16'(4 * ((count / 2) % USERS)), value, "THRESHOLD after the last core reset");
    $display("resets: configuration reset at each cfg_clk cycle of a transfer (cycle %0d)", cycle);
    for (int d = 0; d < 9; d++)
      transfer_with_cfg_reset(d, d % USERS);
    reg_write_check(ADDR_CONTROL, 32'h1);
    check_status("after the transfer resets");
    reg_read_expect(ADDR_ID, ID_VALUE, "ID at the end");

    // Scan mode bypasses both synchronizers, so each reset acts from its pin
    $display("resets: both in scan mode (cycle %0d)", cycle);
    reg_write_check(ADDR_THRESHOLD + 16'd20, 32'h00FF_FFFF);
    reg_write_check(ADDR_CONTROL, 32'h3);
    push_slot(2, 0, 0);
    wait_until(BEATS_LEFT, 0, "a misplaced marker");
    wait_cycles(8);
    check_status("before the resets in scan mode");
    @(posedge clk);
    #(clk_period_ns / 4.0);
    scan_mode = 1'b1;
    wait_cycles(4);
    fork
      core_reset_pulse(RESET_CYCLES);
      cfg_reset_pulse(CFG_RESET_CYCLES);
    join
    // Leave scan mode once both synchronizers hold the released reset
    repeat (3) @(posedge cfg_clk);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    scan_mode = 1'b0;
    reg_read_expect(ADDR_CONTROL, 32'h0, "CONTROL after the resets in scan mode");
    reg_read_expect(ADDR_THRESHOLD + 16'd20, 32'h0, "THRESHOLD[5] after the resets in scan mode");
    check_status("after the resets in scan mode");
  endtask

  // Back-to-back slots with credits withheld during the estimate hold, index errors, excess credit
  task automatic test_credits();
    UpBlock block;
    longint start;
    reset_both();
    rx_delay_max = 20;
    write_settings(0, 1'b0);
    push_slot(0);
    block = new(BLOCK_SLOT, ENTRIES);
    for (int e = 0; e < ENTRIES; e++) begin
      block.index[e] = 9'(e);
      block.delta[e] = vec_upstream[e];
    end
    // Wrong index, and a marker where a nonzero index is expected: both merge as the expected entry
    block.index[100] = 9'd101;
    block.index[200] = MARKER;
    block.delta[200] = '0;
    up_blocks.push_back(block);
    expect_index_error = 1'b1;
    wait_until(BEATS_LEFT, BEATS - 1, "beat 0");
    $display("credits: slot 1 runs as the chain head, set during slot 0 (cycle %0d)", cycle);
    write_settings(1, 1'b1);
    push_slot(1);

    // Stall slot 0's Gram phase in its second group, long enough for slot 1's first write to wait
    wait_until(MERGED_ENTRIES, 40, "slot 0's Gram phase");
    rx_withhold = 1'b1;
    $display("credits: chain_out credits withheld at cycle %0d", cycle);
    wait_cycles(700);
    rx_withhold = 1'b0;
    $display("credits: chain_out credits returned at cycle %0d", cycle);
    wait_until(PHASES_DONE, 2, "the back-to-back slots");
    wait_quiet("back-pressure and index errors");
    check_status("after back-pressure and index errors");

    $display("credits: excess credit, then W1C of each flag (cycle %0d)", cycle);
    rx_excess_request = 1'b1;
    wait_cycles(100);
    if (rx_excess_request)
      fail("bench: excess credit not sent");
    wait_cycles(20);
    check_status("after an excess credit");
    reg_write_check(ADDR_STATUS, 32'h0);
    check_status("after writing 0 to STATUS");
    reg_write_check(ADDR_STATUS, 32'h2);
    check_status("after clearing CHAIN_INDEX_ERROR");
    reg_write_check(ADDR_STATUS, 32'h4);
    check_status("after clearing CHAIN_CREDIT_ERROR");
  endtask

  // Bounded waits that fail and let the run go on
  localparam int PHASE_LIMIT = 6000;

  task automatic wait_phases(input int count, input string what);
    longint start;
    start = cycle;
    while (phases_done < count && cycle - start < PHASE_LIMIT)
      @(posedge clk);
    if (phases_done < count)
      fail($sformatf("no Gram phase for %s within %0d cycles", what, PHASE_LIMIT));
  endtask

  task automatic wait_marked_beat(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (marked_accepted < count && cycle - start < limit)
      @(posedge clk);
    if (marked_accepted < count)
      fail($sformatf("%s not accepted within %0d cycles", what, limit));
  endtask

  // Zeroing user 0 must change entry 0 of the slot, or a threshold taken from the wrong slot goes unseen
  function automatic void check_user_zero_matters(input int gslot);
    Phase kept;
    Phase cleared;
    zeroed_t user_zero;
    kept = new();
    cleared = new();
    user_zero = '0;
    user_zero[0] = '1;
    local_sums(kept, gslot, -1);
    local_sums(cleared, gslot, -1, -1, -1, user_zero);
    if (kept.local_re[0] == cleared.local_re[0])
      fail($sformatf("bench: zeroing user 0 leaves entry 0 of vector slot %0d unchanged", gslot));
  endfunction

  // Count the beats accepted from a marked beat until pilot_ready first falls
  task automatic count_ready_run(output int taken);
    int waited;
    taken = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("a marked beat was not accepted within 2000 cycles");
        return;
      end
    end while (!(pilot_valid && pilot_ready && pilot_first));
    taken = 1;
    forever begin
      @(posedge clk);
      if (!pilot_valid) begin
        fail("bench: the pilot source paused before pilot_ready fell");
        return;
      end
      if (!pilot_ready)
        return;
      taken++;
    end
  endtask

  // pilot_ready with an idle engine, and a threshold write just after a misplaced marked beat. Each
  // round flips THRESHOLD[0] between 0 and 0xFFFFFF, so a write that lands in the marked slot changes
  // the user 0 taps of that slot.
  task automatic test_ready_limit();
    int lowest [3];
    int flat_base;
    int taken;
    int marked;
    longint accepted_at;
    longint offset;
    logic [23:0] zeros [USERS];
    logic [23:0] value;
    logic [31:0] rdata;
    bit done;
    lowest = '{5, 11, 18};
    flat_base = case_base[FLAT];
    check_user_zero_matters(flat_base);
    check_user_zero_matters(flat_base + 1);
    reset_both();
    for (int u = 0; u < USERS; u++)
      zeros[u] = '0;
    write_thresholds(zeros, 1'b1);

    for (int round = 0; round < 3; round++) begin
      $display("ready_limit: round %0d, beats 0 to %0d and then a marked beat, engine idle (cycle %0d)", round,
               READY_BEATS - 1, cycle);
      marked = marked_accepted;
      push_slot(flat_base + round % 2, 0, READY_BEATS - 1);
      push_slot(flat_base + (round + 1) % 2);

      // Count the beats taken before pilot_ready falls
      count_ready_run(taken);
      $display("ready_limit: pilot_ready fell after %0d beats of the slot", taken);
      if (taken > READY_BEATS)
        fail($sformatf("pilot_ready fell after %0d beats of a slot with an idle engine, at most %0d allowed",
                       taken, READY_BEATS));
      else if (taken < READY_BEATS - 1)
        fail($sformatf("pilot_ready fell after %0d beats, before both frames were full", taken));

      // Request the write at the first cfg_clk edge at least the round's offset after the marked beat
      wait_marked_beat(marked + 2, 2000, "the misplaced marked beat");
      accepted_at = model_first_beat;
      do begin
        next_cfg_cycle();
        offset = cycle + 1 - accepted_at;
      end while (offset < lowest[round]);
      value = (mirror_threshold[0] == '0) ? 24'hFF_FFFF : 24'h00_0000;
      $display("ready_limit: marked beat accepted in cycle %0d, THRESHOLD[0] = %06h requested %0d cycles later",
               accepted_at, value, offset);
      reg_access(1'b1, ADDR_THRESHOLD, {8'h00, value}, rdata, done, 1'b1);
      if (!done)
        fail("write of THRESHOLD[0] did not complete");
      wait_phases(round + 1, "the slot of the misplaced marked beat");
    end
    wait_until(QUIET, 0, "the ready limit rounds");
    check_status("after the ready limit rounds");
  endtask

  // Clear CONFIG_VALID, the first step of a settings change, and offer beat 0 so many cycles after
  // reg_req rises. With no offer, return the cycle in which pilot_ready falls instead.
  task automatic clear_config_valid(input int offer_at, input int gslot, output int fell_after);
    logic [31:0] rdata;
    bit done;
    kept_head = mirror_head;
    for (int u = 0; u < USERS; u++)
      kept_threshold[u] = mirror_threshold[u];
    valid_clear_in_flight = 1'b1;
    fell_after = -1;
    fork
      begin
        reg_access(1'b1, ADDR_CONTROL, 32'h2, rdata, done);
        if (!done)
          fail("write of CONTROL = 2 did not complete");
      end
      begin
        wait (reg_req === 1'b1);
        wait (reg_ack === 1'b1);
        valid_clear_in_flight = 1'b0;
      end
      begin
        // Count from the first clk edge that finds reg_req high
        wait (reg_req === 1'b1);
        @(posedge clk);
        if (offer_at > 0) begin
          repeat (offer_at - 2) @(posedge clk);
          #(clk_period_ns / 4.0);
          push_slot(gslot);
        end else
          for (int n = 1; n <= 200 && fell_after < 0; n++) begin
            @(posedge clk);
            if (!pilot_ready)
              fell_after = n;
          end
      end
    join
  endtask

  // Beat 0 against the clear of CONFIG_VALID after a core reset, offered from three cycles before the
  // cycle in which pilot_ready falls to one after it. The settings change then gives user 0 the other
  // threshold, so the slot shows which settings its beat 0 copied.
  task automatic test_config_clear();
    int fell_after;
    int unused;
    int offer_at;
    int marked;
    int early;
    int late;
    int flat_base;
    bit taken_early;
    logic [23:0] value;
    flat_base = case_base[FLAT];
    check_user_zero_matters(flat_base);
    check_user_zero_matters(flat_base + 1);
    reset_both();

    // Find where pilot_ready falls with no beat offered
    $display("config_clear: CONTROL = 3, then CONTROL = 2 with no beat offered (cycle %0d)", cycle);
    reg_write_check(ADDR_CONTROL, 32'h3);
    wait_cycles(40);
    clear_config_valid(0, 0, fell_after);
    if (fell_after < 0) begin
      fail("pilot_ready stayed high after CONFIG_VALID was cleared with no settings copied");
      return;
    end
    $display("config_clear: pilot_ready fell %0d cycles after reg_req rose", fell_after);

    early = 0;
    late = 0;
    for (int step = 0; step < 5; step++) begin
      offer_at = fell_after - 3 + step;
      core_reset_pulse(RESET_CYCLES);
      reg_write_check(ADDR_CONTROL, 32'h3);
      wait_cycles(40);
      $display("config_clear: core reset, then CONTROL = 2 and beat 0 %0d cycles after reg_req (cycle %0d)",
               offer_at, cycle);
      marked = marked_accepted;
      clear_config_valid(offer_at, flat_base + step % 2, unused);
      taken_early = marked_accepted > marked;
      if (taken_early) begin
        early++;
        $display("config_clear: beat 0 accepted in cycle %0d, before reg_ack", model_first_beat);
      end else
        late++;

      // Finish the settings change with the other threshold for user 0
      value = (mirror_threshold[0] == '0) ? 24'hFF_FFFF : 24'h00_0000;
      reg_write_check(ADDR_THRESHOLD, {8'h00, value});
      reg_write_check(ADDR_CONTROL, 32'h3);
      wait_marked_beat(marked + 1, 200, "beat 0 after CONFIG_VALID was set again");
      if (!taken_early && marked_accepted > marked)
        $display("config_clear: beat 0 accepted in cycle %0d, after CONFIG_VALID was set again", model_first_beat);
      wait_phases(1, $sformatf("the slot whose beat 0 was offered %0d cycles after reg_req", offer_at));
    end
    $display("config_clear: beat 0 taken before the clear in %0d slots, after CONFIG_VALID returned in %0d",
             early, late);
    if (early == 0 || late == 0)
      fail("bench: the offsets did not reach both sides of the clear");
    wait_until(QUIET, 0, "the last settings change");
    check_status("after the settings changes");
  endtask

  // Beat 0 of the first slot after a core reset, offered from cycle A + k, where cycle A is the first clk
  // cycle that samples cfg_rst_n low. CONTROL = 3 and THRESHOLD[0] = 0xFFFFFF are written before the
  // reset and again after it, so the slot must zero user 0 and run as a head whichever side it lands on.
  task automatic test_config_reset_first();
    localparam int OFFSETS = 9;
    localparam real EDGE_MARGIN_NS = 0.05;
    int flat_base;
    int marked;
    int early;
    int late;
    int errors_before;
    longint fall_cycle;
    longint offered_at;
    bit taken_early;
    bit full_slot;
    string outcome;
    real period;
    real clk_edge;
    real fall_ns;
    real fall_phase;
    real offer_ns;
    flat_base = case_base[FLAT];
    check_user_zero_matters(flat_base);
    check_user_zero_matters(flat_base + 1);
    reset_both();

    // Measure the simulated clk period
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge clk);
    period = $realtime - clk_edge;

    early = 0;
    late = 0;
    for (int k = 0; k < OFFSETS; k++) begin
      core_reset_pulse(RESET_CYCLES);
      reg_write_check(ADDR_THRESHOLD, 32'h00FF_FFFF);
      reg_write_check(ADDR_CONTROL, 32'h3);
      marked = marked_accepted;
      errors_before = errors;

      // Pick a cfg_clk edge for the reset that no clk edge meets
      do begin
        next_cfg_cycle();
        fall_ns = $realtime + CFG_PERIOD_NS;
        @(posedge clk);
        clk_edge = $realtime;
        fall_phase = fall_ns - clk_edge - period * $floor((fall_ns - clk_edge) / period);
      end while (fall_phase < EDGE_MARGIN_NS || fall_phase > period - EDGE_MARGIN_NS);

      // Queue beat 0 a quarter period after edge A + k - 2, so that the source drives it at edge A + k - 1
      offer_ns = fall_ns - fall_phase + period * real'(k - 1) + period / 4.0;
      $display("config_reset_first: k = %0d, cfg_rst_n falls at %0.3f ns, beat 0 queued at %0.3f ns (cycle %0d)",
               k, fall_ns, offer_ns, cycle);

      // Drop the configuration with beat 0 on its way
      kept_head = mirror_head;
      for (int u = 0; u < USERS; u++)
        kept_threshold[u] = mirror_threshold[u];
      valid_clear_in_flight = 1'b1;
      fall_cycle = -1;
      offered_at = -1;
      fork
        cfg_reset_pulse(CFG_RESET_CYCLES);
        begin
          #(offer_ns - $realtime);
          push_slot(flat_base + k % 2);
          wait (pilot_valid === 1'b1 && pilot_first === 1'b1);
          offered_at = cycle + 1;
        end
        begin
          // Keep the held settings for as long as the bench lets pilot_ready stay high
          wait (cfg_rst_n === 1'b0);
          @(posedge clk);
          #(period / 4.0);
          fall_cycle = cfg_reset_cycle + 1;
          while (cycle < cfg_reset_cycle + 8) begin
            @(posedge clk);
            #(period / 4.0);
          end
          valid_clear_in_flight = 1'b0;
        end
      join
      if (offered_at - fall_cycle != k)
        fail($sformatf("bench: beat 0 reached the pins in cycle A + %0d, planned A + %0d", offered_at - fall_cycle,
                       k));

      // Classify the round
      taken_early = marked_accepted > marked;
      if (taken_early) begin
        early++;
        $display("config_reset_first: k = %0d, beat 0 accepted in cycle A + %0d, before the settings returned", k,
                 model_first_beat - fall_cycle);
      end else begin
        late++;
        $display("config_reset_first: k = %0d, beat 0 waits for CONFIG_VALID", k);
      end

      // Write the settings again. A slot that waited repeats the first one that did, so only that one
      // runs on past beat 0.
      full_slot = taken_early || late == 1;
      if (!full_slot)
        while (pilot_queue.size() > 1)
          void'(pilot_queue.pop_back());
      reg_write_check(ADDR_THRESHOLD, 32'h00FF_FFFF);
      reg_write_check(ADDR_CONTROL, 32'h3);
      wait_marked_beat(marked + 1, 200, "beat 0 after CONFIG_VALID was set again");
      if (!taken_early && marked_accepted > marked)
        $display("config_reset_first: k = %0d, beat 0 accepted in cycle A + %0d, after CONFIG_VALID was set again",
                 k, model_first_beat - fall_cycle);
      if (full_slot)
        wait_phases(1, $sformatf("the slot whose beat 0 came %0d cycles after cfg_rst_n fell", k));
      if (taken_early)
        outcome = "copied the settings held before the reset";
      else if (full_slot)
        outcome = "copied the settings written again";
      else
        outcome = "stopped after beat 0";
      $display("config_reset_first: k = %0d done, %s, %0d errors (cycle %0d)", k, outcome, errors - errors_before,
               cycle);
    end
    $display("config_reset_first: beat 0 taken before the settings returned in %0d rounds, after them in %0d",
             early, late);
    if (early == 0 || late == 0)
      fail("bench: the offsets did not reach both sides of the configuration reset");
    wait_until(QUIET, 0, "the last configuration reset");
    check_status("after the configuration resets");
  endtask

  // One entry for a head to drop: a marker with zero delta, or a Gram index with a random delta
  task automatic push_dropped(input logic [8:0] index);
    UpBlock block;
    block = new(BLOCK_JUNK, 1);
    block.index[0] = index;
    block.delta[0] = (index == MARKER) ? 64'd0 : {$urandom(), $urandom()};
    up_blocks.push_back(block);
  endtask

  task automatic check_credits_home(input string what);
    $display("idle_head: %s, the upstream side holds %0d of %0d credits (cycle %0d)", what, up_credits, CREDITS,
             cycle);
    if (up_send_block < up_blocks.size() || up_credits != CREDITS)
      fail($sformatf("%s: the upstream side holds %0d of %0d credits", what, up_credits, CREDITS));
  endtask

  // A chain head with no Gram phase running drops what reaches chain_in and returns its credits
  task automatic test_idle_head();
    int flat_base;
    int sent;
    int markers;
    int idle_sent;
    longint start;
    longint phase_end;
    flat_base = case_base[FLAT];
    reset_both();
    write_settings(flat_base, 1'b1);
    push_slot(flat_base);
    wait_until(PHASES_DONE, 1, "the first head slot");

    // Send one marker 200 cycles after the phase
    wait_cycles(200);
    $display("idle_head: marker 200 cycles after the Gram phase (cycle %0d)", cycle);
    push_dropped(MARKER);
    wait_cycles(400);
    check_credits_home("400 cycles after the marker");

    // Send the rest of an upstream resync
    $display("idle_head: entries 0 to 287 after the marker (cycle %0d)", cycle);
    for (int e = 0; e < ENTRIES; e++)
      push_dropped(9'(e));
    wait_cycles(ENTRIES + 100);
    check_credits_home("100 cycles after the last of 288 entries could be sent");

    // Send plain entries to the idle head
    $display("idle_head: 30 entries with indices 0 to 29 (cycle %0d)", cycle);
    for (int e = 0; e < 30; e++)
      push_dropped(9'(e));
    wait_cycles(400);
    check_credits_home("400 cycles after 30 entries");

    // Send markers and entries 5 to 30 cycles apart through the next head slot and 100 cycles beyond
    write_settings(flat_base + 1, 1'b1);
    push_slot(flat_base + 1);
    $display("idle_head: markers and entries 5 to 30 cycles apart through the next head slot (cycle %0d)", cycle);
    sent = 0;
    markers = 0;
    idle_sent = 0;
    start = cycle;
    phase_end = -1;
    while (phase_end < 0 || cycle < phase_end + 100) begin
      wait_cycles($urandom_range(30, 5));
      if ($urandom_range(2, 0) == 0) begin
        push_dropped(MARKER);
        markers++;
      end else
        push_dropped(9'($urandom_range(ENTRIES - 1, 0)));
      sent++;
      if (!out_block.active)
        idle_sent++;
      if (phase_end < 0 && phases_done >= 2)
        phase_end = previous_last_out;
      if (cycle - start > PHASE_LIMIT) begin
        fail("no Gram phase for the second head slot");
        break;
      end
    end
    $display("idle_head: %0d entries sent, %0d of them markers, %0d while no merged entry was due", sent, markers,
             idle_sent);
    wait_quiet("the entries sent to a head");
    check_status("after the entries sent to a head");
  endtask

  // Watchdog
  initial begin
    #(watchdog_ns(40));
    fail($sformatf("watchdog at %0.0f us", $realtime / 1000.0));
    finish_run();
  end

  // Main sequence
  initial begin
    bench_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_vectors();
    check_vectors();
    $display("test %s, seed %0d, cfg_clk phase %0.3f ns, lanes rotated by %0d and then %0d more each slot",
             test_name, seed, cfg_phase_ns, lane_rotation, lane_stride);
    wait_cycles(3);
    case (test_name)
      "workload": test_workload();
      "resync": test_resync();
      "pilot_first": test_pilot_first();
      "corners": test_corners();
      "registers": test_registers();
      "resets": test_resets();
      "credits": test_credits();
      "ready_limit": test_ready_limit();
      "config_clear": test_config_clear();
      "config_reset_first": test_config_reset_first();
      "idle_head": test_idle_head();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%0d entries and %0d resync blocks checked, %0d register transfers, %0d credits from the node",
             entries_checked, resync_blocks_checked, transfers, credits_from_dut);
    finish_run();
  end

endmodule
