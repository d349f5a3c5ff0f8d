// Testbench package
package che_tb_pkg;

  // Slot and chain sizes
  localparam int BEATS = 512;
  localparam int SUBCARRIERS = 64;
  localparam int TILES = 16;
  localparam int USERS = 8;
  localparam int GROUPS = 8;
  localparam int PAIRS = 36;
  localparam int ENTRIES = 288;
  localparam int CREDITS = 16;
  localparam int CREDIT_WAIT = 64;
  localparam logic [8:0] MARKER = 9'd511;

  // Beats of a slot that an idle engine takes before pilot_ready falls: two frames and one waiting beat
  localparam int READY_BEATS = 2 * SUBCARRIERS + 1;

  // Clock periods and minimum reset lengths
  localparam real CLK_PERIOD_NS = 0.8138;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_SLOT_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h0CE0_0100;

  // Run settings
  function automatic real clock_period_ns();
    real period;
    period = CLK_PERIOD_NS;
    if ($value$plusargs("period_ns=%f", period))
      $display("clk period %0.4f ns", period);
    return period;
  endfunction

  // Seed the random generator of the calling process from the run's plusarg
  function automatic int random_seed();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    return seed;
  endfunction

  // Time limit of a run, from its plusarg or else the bench's default
  function automatic real watchdog_ns(input int default_us);
    int limit_us;
    limit_us = default_us;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    return real'(limit_us) * 1000.0;
  endfunction

  // Count the values of a vector file, or return -1 when it is missing
  function automatic int count_values(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() >= 2 && line.substr(0, 1) != "//")
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // Error lines and verdict
  function automatic void print_error(input int count, input longint cycle, input string message);
    if (count <= 30)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (count == 30)
      $display("further errors not printed");
  endfunction

  function automatic void print_verdict(input bit pass, input int errors);
    if (pass)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  endfunction

  // Users i and j of upper-triangle entry k of a group, row by row
  function automatic int pair_row(input int pair);
    int k;
    k = 0;
    for (int i = 0; i < USERS; i++)
      for (int j = i; j < USERS; j++) begin
        if (k == pair)
          return i;
        k++;
      end
    return -1;
  endfunction

  function automatic int pair_column(input int pair);
    int k;
    k = 0;
    for (int i = 0; i < USERS; i++)
      for (int j = i; j < USERS; j++) begin
        if (k == pair)
          return j;
        k++;
      end
    return -1;
  endfunction

  // Estimate words, 12-bit signed I over Q
  function automatic longint estimate_re(input logic [23:0] word);
    return longint'(signed'(word[23:12]));
  endfunction

  function automatic longint estimate_im(input logic [23:0] word);
    return longint'(signed'(word[11:0]));
  endfunction

  // Byte 0, 1 or 2 of an estimate on an 8-bit lane, most significant first
  function automatic logic [7:0] estimate_byte(input logic [23:0] word, input int index);
    case (index)
      0: return word[23:16];
      1: return word[15:8];
      default: return word[7:0];
    endcase
  endfunction

  // Delta, merge and Gram arithmetic
  function automatic longint sat32(input longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  function automatic longint part_re(input logic [63:0] delta);
    return longint'(signed'(delta[63:32]));
  endfunction

  function automatic longint part_im(input logic [63:0] delta);
    return longint'(signed'(delta[31:0]));
  endfunction

  function automatic logic [63:0] pack(input longint re, input longint im);
    logic [63:0] word;
    word[63:32] = re[31:0];
    word[31:0] = im[31:0];
    return word;
  endfunction

  // One completed slot: its vector slots and local sums
  class Phase;
    int gslot;
    int old_gslot;
    longint local_re [ENTRIES];
    longint local_im [ENTRIES];
  endclass

  // Estimates of one group in every tile, new and old, summed into the local sums of its entries
  class GroupEstimates;
    logic [23:0] new_word [TILES][USERS];
    logic [23:0] old_word [TILES][USERS];

    // Sum each pair's new minus old rank-one products over the tiles
    function void sum_group(input Phase phase, input int group);
      int i;
      int j;
      int e;
      longint sum_re, sum_im;
      longint nri, nii, nrj, nij, ori, oii, orj, oij;
      for (int pair = 0; pair < PAIRS; pair++) begin
        i = pair_row(pair);
        j = pair_column(pair);
        sum_re = 0;
        sum_im = 0;
        for (int t = 0; t < TILES; t++) begin
          nri = estimate_re(new_word[t][i]);
          nii = estimate_im(new_word[t][i]);
          nrj = estimate_re(new_word[t][j]);
          nij = estimate_im(new_word[t][j]);
          ori = estimate_re(old_word[t][i]);
          oii = estimate_im(old_word[t][i]);
          orj = estimate_re(old_word[t][j]);
          oij = estimate_im(old_word[t][j]);
          sum_re += (nri * nrj + nii * nij) - (ori * orj + oii * oij);
          sum_im += (nii * nrj - nri * nij) - (oii * orj - ori * oij);
        end
        e = group * PAIRS + pair;
        phase.local_re[e] = sum_re;
        phase.local_im[e] = sum_im;
      end
    endfunction
  endclass

  // Reset pin as seen at the edges of its own clock
  class ResetWatch;
    bit asserted;
    longint fall_at;
    longint rise_at;
    int falls;

    function new(input longint start_at);
      asserted = 1'b0;
      fall_at = start_at;
      rise_at = start_at;
      falls = 0;
    endfunction

    // Sample the pin, and return 1 in the cycle in which the reset falls or rises
    function bit sample(input logic pin, input longint now);
      if (!pin && !asserted) begin
        asserted = 1'b1;
        fall_at = now;
        falls++;
        return 1'b1;
      end
      if (pin && asserted) begin
        asserted = 1'b0;
        rise_at = now;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // From some cycles after the reset falls until some cycles after it rises
    function bit covers(input longint now, input int after_fall, input int after_rise);
      return falls > 0 && now >= fall_at + after_fall && (asserted || now <= rise_at + after_rise);
    endfunction
  endclass

  // Partial Gram as the node must hold it
  class Gram;
    longint re [ENTRIES];
    longint im [ENTRIES];
    bit valid;

    function new();
      clear();
    endfunction

    function void clear();
      for (int e = 0; e < ENTRIES; e++) begin
        re[e] = 0;
        im[e] = 0;
      end
      valid = 1'b0;
    endfunction
  endclass

  // Expected block of one chain output: a slot's merged deltas, or a resync
  class ExpectedBlock;
    bit active;
    bit resync;
    int count;
    int position;
    int mismatches;
    logic [8:0] index [ENTRIES + 1];
    logic [63:0] delta [ENTRIES + 1];
    longint next_re [ENTRIES];
    longint next_im [ENTRIES];

    function new();
      active = 1'b0;
      resync = 1'b0;
      count = 0;
      position = 0;
      mismatches = 0;
    endfunction

    function void start(input bit is_resync);
      active = 1'b1;
      resync = is_resync;
      count = is_resync ? ENTRIES + 1 : ENTRIES;
      position = 0;
      mismatches = 0;
    endfunction

    // Marker first, then the partial Gram in entry order
    function void start_resync(input Gram gram);
      start(1'b1);
      index[0] = MARKER;
      delta[0] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        index[e + 1] = 9'(e);
        delta[e + 1] = pack(gram.re[e], gram.im[e]);
      end
    endfunction

    // Upstream delta plus local sum, each part saturated
    function void merge_entry(input int entry, input longint upstream_re, input longint upstream_im,
                              input longint local_re, input longint local_im);
      next_re[entry] = sat32(upstream_re + local_re);
      next_im[entry] = sat32(upstream_im + local_im);
      index[entry] = 9'(entry);
      delta[entry] = pack(next_re[entry], next_im[entry]);
    endfunction

    // Compare one entry at the output with the next expected one
    function bit differs(input logic [8:0] got_index, input logic [63:0] got_delta);
      if (got_index === index[position] && got_delta === delta[position])
        return 1'b0;
      mismatches++;
      return 1'b1;
    endfunction

    // Move to the next entry, and return 1 after the last
    function bit advance();
      position++;
      if (position < count)
        return 1'b0;
      active = 1'b0;
      return 1'b1;
    endfunction

    // Add the merged deltas of a finished block to a Gram
    function void apply(input Gram gram);
      for (int e = 0; e < ENTRIES; e++) begin
        gram.re[e] = sat32(gram.re[e] + next_re[e]);
        gram.im[e] = sat32(gram.im[e] + next_im[e]);
      end
      gram.valid = 1'b1;
    endfunction
  endclass

endpackage
