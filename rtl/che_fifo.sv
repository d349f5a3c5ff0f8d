// FIFO with registered head
module che_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  logic head_free;
  logic store_empty;
  logic from_store;
  logic bypass;
  logic store_push;

  // Decide where the head comes from
  assign head_free = !head_valid || pop;
  assign store_empty = count == '0;
  assign from_store = head_free && !store_empty;
  assign bypass = head_free && store_empty && push;
  assign store_push = push && !bypass;

  // Load the head register
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !store_empty || push;
    end
  end

  // Clock the head only when it takes a new entry; an empty store means the entry bypasses it
  logic head_clock;

  che_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (from_store || bypass),
    .test_enable (scan_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= store_empty ? push_data : store[read_pointer];
  end

  // Write the store at every push; the pointer moves only when the entry stays
  for (genvar slot = 0; slot < STORE; slot++) begin : g_store
    logic slot_clock;

    che_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(slot)),
      .test_enable (scan_mode),
      .gated_clk   (slot_clock)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge slot_clock) begin
      entry <= push_data;
    end

    assign store[slot] = entry;
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(store_push) - COUNT_BITS'(from_store);
    end
  end

endmodule
