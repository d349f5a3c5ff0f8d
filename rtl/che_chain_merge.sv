// Chain merge and Gram apply
module che_chain_merge
  import che_pkg::CHAIN_CREDITS, che_pkg::CREDIT_WAIT, che_pkg::LOCAL_FIFO_DEPTH, che_pkg::ENTRIES, che_pkg::MARKER_INDEX;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_delta,
  input  logic [8:0]  chain_in_index,
  output logic        chain_in_credit,

  output logic        chain_out_valid,
  output logic [63:0] chain_out_delta,
  output logic [8:0]  chain_out_index,
  input  logic        chain_out_credit,

  input  logic        local_valid,
  input  logic [8:0]  local_index,
  input  logic [29:0] local_re,
  input  logic [29:0] local_im,
  input  logic        local_head,
  output logic        local_credit,
  input  logic        next_head,

  input  logic        cfg_chain_head,
  input  logic        resync_request,

  output logic        err_chain_index,
  output logic        err_chain_credit,
  output logic        resync_pending,
  output logic        gram_valid,
  output logic        slot_done
);

  localparam int READ_AHEAD = 4;
  localparam int LAST_ENTRY = ENTRIES - 1;
  localparam int BANK_ENTRIES = ENTRIES / 2;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_MARKER,
    SEND_GRAM
  } send_state_t;

  function automatic logic [31:0] saturate(input logic [32:0] sum);
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return sum[31:0];
  endfunction

  // Chain input register
  logic        in_valid;
  logic [63:0] in_delta;
  logic [8:0]  in_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_delta <= chain_in_delta;
    in_index <= chain_in_index;
  end

  // Chain relay register
  // It sits midway along the row channel, so that the buffer's slot-gate
  // enables and head select do not hang on the whole hop from the west edge.
  logic        relay_valid;
  logic [63:0] relay_delta;
  logic [8:0]  relay_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
    end else begin
      relay_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    relay_delta <= in_delta;
    relay_index <= in_index;
  end

  // Chain-in buffer
  logic        buffer_valid;
  logic [72:0] buffer_data;
  logic        buffer_pop;
  logic [8:0]  buffer_index;
  logic [63:0] buffer_delta;
  logic        buffer_marker;

  che_fifo #(
    .WIDTH (73),
    .DEPTH (CHAIN_CREDITS)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .clear      (1'b0),
    .push       (relay_valid),
    .push_data  ({relay_index, relay_delta}),
    .pop        (buffer_pop),
    .head_valid (buffer_valid),
    .head_data  (buffer_data)
  );

  assign buffer_index = buffer_data[72:64];
  assign buffer_delta = buffer_data[63:0];
  assign buffer_marker = buffer_index == MARKER_INDEX;

  // Local-sum FIFO
  logic        entry_valid;
  logic [69:0] entry_data;
  logic        entry_pop;
  logic        entry_head;
  logic [8:0]  entry_index;
  logic [29:0] entry_re;
  logic [29:0] entry_im;

  che_fifo #(
    .WIDTH (70),
    .DEPTH (LOCAL_FIFO_DEPTH)
  ) u_local_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .clear      (1'b0),
    .push       (local_valid),
    .push_data  ({local_head, local_index, local_re, local_im}),
    .pop        (entry_pop),
    .head_valid (entry_valid),
    .head_data  (entry_data)
  );

  assign entry_head = entry_data[69];
  assign entry_index = entry_data[68:60];
  assign entry_re = entry_data[59:30];
  assign entry_im = entry_data[29:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_credit <= 1'b0;
    end else begin
      local_credit <= entry_pop;
    end
  end

  // Downstream credit count
  logic       credit_in;
  logic [4:0] credit_count;
  logic       credit_ready;
  logic       send;

  assign credit_ready = credit_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= '0;
      err_chain_credit <= 1'b0;
    end else begin
      credit_in <= chain_out_credit;
      err_chain_credit <= credit_in && !send && credit_count == 5'(CHAIN_CREDITS);
      if (credit_in && !send && credit_count != 5'(CHAIN_CREDITS)) begin
        credit_count <= credit_count + 1'b1;
      end else if (!credit_in && send) begin
        credit_count <= credit_count - 1'b1;
      end
    end
  end

  // Upstream credit return
  logic [6:0] wait_count;
  logic [4:0] credits_owed;
  logic       credits_release;
  logic       credit_due;

  assign credits_release = wait_count == 7'(CREDIT_WAIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      credits_owed <= '0;
      credit_due <= 1'b0;
      chain_in_credit <= 1'b0;
    end else begin
      if (wait_count != 7'(CREDIT_WAIT)) begin
        wait_count <= wait_count + 1'b1;
      end
      credits_owed <= credits_owed
                      - 5'(credits_owed != '0)
                      + 5'(buffer_pop)
                      + (credits_release ? 5'(CHAIN_CREDITS) : 5'd0);
      // Decide the pulse in the hub and send it from the west edge a cycle later
      credit_due <= credits_owed != '0;
      chain_in_credit <= credit_due;
    end
  end

  // Gram read-ahead of the current copy
  logic        reader_done;
  logic        reader_bank;
  logic [7:0]  reader_address;
  logic [2:0]  read_tokens;
  logic        read_issue;
  logic        read_restart;
  logic        read_flush;
  logic [1:0]  read_pending;
  logic [1:0]  read_zero;
  logic [63:0] read_data;
  logic        gram_head_valid;
  logic [63:0] gram_head;
  logic        gram_pop;
  logic        write_valid;
  logic        write_last;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        swap;

  // Hold the read-ahead through a core reset, where the tokens stand full
  assign read_issue = rst_n && !reader_done && read_tokens != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || read_restart) begin
      reader_done <= 1'b0;
      reader_bank <= 1'b0;
      reader_address <= '0;
    end else if (read_issue) begin
      if (reader_address == 8'(BANK_ENTRIES - 1)) begin
        reader_address <= '0;
        reader_bank <= 1'b1;
        reader_done <= reader_bank;
      end else begin
        reader_address <= reader_address + 1'b1;
      end
    end
  end

  // Count read-ahead slots; a token returns when its entry is used
  always_ff @(posedge clk) begin
    if (!rst_n || read_flush) begin
      read_tokens <= 3'(READ_AHEAD);
      read_pending <= '0;
    end else begin
      read_tokens <= read_tokens - 3'(read_issue) + 3'(gram_pop);
      read_pending <= {read_pending[0], read_issue};
    end
  end

  // Read zero until a Gram phase has completed
  always_ff @(posedge clk) begin
    read_zero <= {read_zero[0], !gram_valid};
  end

  che_gram_store u_gram_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .swap          (swap),
    .read_enable   (read_issue),
    .read_bank     (reader_bank),
    .read_address  (reader_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  che_fifo #(
    .WIDTH (64),
    .DEPTH (READ_AHEAD)
  ) u_gram_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .clear      (read_flush),
    .push       (read_pending[1]),
    .push_data  (read_zero[1] ? 64'd0 : read_data),
    .pop        (gram_pop),
    .head_valid (gram_head_valid),
    .head_data  (gram_head)
  );

  // Merge and resync control
  send_state_t send_state;
  logic [8:0]  send_index;
  logic        send_idle;
  logic        send_marker;
  logic        send_gram;
  logic        send_end;
  logic        phase_active;
  logic        drop_active;
  logic [8:0]  drop_index;
  logic        idle_head;
  logic        head_mode;
  logic        apply_idle;
  logic        merge;
  logic        drop;
  logic        resync_head_start;
  logic        resync_node_start;
  logic        resync_start;
  logic        index_error;

  logic        merge_valid;
  logic        merge_apply;
  logic [8:0]  merge_index;
  logic [31:0] merge_re;
  logic [31:0] merge_im;
  logic [63:0] merge_gram;

  assign send_idle = send_state == SEND_IDLE;
  assign head_mode = entry_valid ? entry_head : idle_head;
  assign apply_idle = !merge_apply && !write_valid;

  // Start a resync at a head's phase start or at an upstream marker
  assign resync_head_start = send_idle && !drop_active && resync_pending && entry_valid
                             && !phase_active && apply_idle;
  assign resync_node_start = send_idle && !drop_active && !head_mode && buffer_valid
                             && buffer_marker && !phase_active && apply_idle;
  assign resync_start = resync_head_start || resync_node_start;

  // Merge one entry when every operand and a credit are in hand
  assign merge = send_idle && entry_valid && gram_head_valid && credit_ready
                 && !(resync_pending && !phase_active)
                 && (head_mode || (buffer_valid && !drop_active && !(buffer_marker && !phase_active)));

  assign send_marker = send_state == SEND_MARKER && credit_ready;
  assign send_gram = send_state == SEND_GRAM && credit_ready && gram_head_valid;
  assign send_end = send_gram && send_index == 9'(LAST_ENTRY);
  assign send = merge || send_marker || send_gram;

  // Drop entries at a head and the upstream Gram after a marker
  assign drop = buffer_valid && (head_mode || drop_active);

  assign buffer_pop = (merge && !head_mode) || drop || resync_node_start;
  assign entry_pop = merge;
  assign gram_pop = merge || send_gram;
  assign read_flush = resync_start;
  assign read_restart = resync_start || send_end || swap;

  assign index_error = (merge && !head_mode && buffer_index != entry_index)
                       || (drop && drop_active && buffer_index != drop_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      send_index <= '0;
      phase_active <= 1'b0;
      drop_active <= 1'b0;
      drop_index <= '0;
      idle_head <= 1'b0;
      resync_pending <= 1'b0;
      err_chain_index <= 1'b0;
    end else begin
      err_chain_index <= index_error;

      // Keep the head setting for an empty local-sum FIFO: the running
      // phase's own, else that of the slot whose phase comes next
      if (merge) begin
        idle_head <= (entry_index != 9'(LAST_ENTRY)) ? entry_head : next_head;
      end else if (!phase_active) begin
        idle_head <= next_head;
      end

      // Step the resync send
      case (send_state)
        SEND_IDLE: begin
          if (resync_start) begin
            send_state <= SEND_MARKER;
            send_index <= '0;
          end
        end
        SEND_MARKER: begin
          if (credit_ready) begin
            send_state <= SEND_GRAM;
          end
        end
        default: begin
          if (send_gram) begin
            send_index <= send_index + 1'b1;
            if (send_end) begin
              send_state <= SEND_IDLE;
            end
          end
        end
      endcase

      // Count the dropped upstream Gram entries
      if (resync_node_start) begin
        drop_active <= 1'b1;
        drop_index <= '0;
      end else if (drop && drop_active) begin
        drop_index <= drop_index + 1'b1;
        if (drop_index == 9'(LAST_ENTRY)) begin
          drop_active <= 1'b0;
        end
      end

      if (merge) begin
        phase_active <= entry_index != 9'(LAST_ENTRY);
      end

      // Hold a head's resync request until its Gram is sent
      if (resync_request && cfg_chain_head) begin
        resync_pending <= 1'b1;
      end else if (send_end) begin
        resync_pending <= 1'b0;
      end
    end
  end

  // Merge register
  logic [31:0] local_re_wide;
  logic [31:0] local_im_wide;
  logic [31:0] sum_re;
  logic [31:0] sum_im;

  assign local_re_wide = 32'(signed'(entry_re));
  assign local_im_wide = 32'(signed'(entry_im));

  // Add straight from the head registers and select afterwards, because the add is the longest path
  assign sum_re = saturate({buffer_delta[63], buffer_delta[63:32]} + {local_re_wide[31], local_re_wide});
  assign sum_im = saturate({buffer_delta[31], buffer_delta[31:0]} + {local_im_wide[31], local_im_wide});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_apply <= 1'b0;
    end else begin
      merge_valid <= send;
      merge_apply <= merge;
    end
  end

  always_ff @(posedge clk) begin
    merge_gram <= gram_head;
    case (send_state)
      SEND_MARKER: begin
        merge_index <= MARKER_INDEX;
        merge_re <= '0;
        merge_im <= '0;
      end
      SEND_GRAM: begin
        merge_index <= send_index;
        merge_re <= gram_head[63:32];
        merge_im <= gram_head[31:0];
      end
      default: begin
        merge_index <= entry_index;
        merge_re <= head_mode ? local_re_wide : sum_re;
        merge_im <= head_mode ? local_im_wide : sum_im;
      end
    endcase
  end

  // Gram write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_apply;
    end
  end

  always_ff @(posedge clk) begin
    write_data[63:32] <= saturate({merge_gram[63], merge_gram[63:32]} + {merge_re[31], merge_re});
    write_data[31:0] <= saturate({merge_gram[31], merge_gram[31:0]} + {merge_im[31], merge_im});
    write_last <= merge_index == 9'(LAST_ENTRY);
    if (merge_index >= 9'(BANK_ENTRIES)) begin
      write_bank <= 1'b1;
      write_address <= 8'(merge_index - 9'(BANK_ENTRIES));
    end else begin
      write_bank <= 1'b0;
      write_address <= merge_index[7:0];
    end
  end

  // Swap copies after the last write of a phase
  assign swap = write_valid && write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_valid <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      slot_done <= swap;
      if (swap) begin
        gram_valid <= 1'b1;
      end
    end
  end

  // Chain output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= merge_valid;
    end
  end

  logic out_clock;

  che_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_mode),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    chain_out_index <= merge_index;
    chain_out_delta <= {merge_re, merge_im};
  end

endmodule
