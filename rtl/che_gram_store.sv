// Partial Gram memories
module che_gram_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        swap,
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data
);

  logic       current_copy;
  logic [3:0] ram_enable;
  logic [3:0] ram_write;
  logic [3:0] ram_read;
  logic [3:0] capture;
  logic [1:0] read_select;
  logic [1:0] output_select;

  logic [7:0]  ram_address [4];
  logic [63:0] ram_data [4];
  logic [63:0] captured [4];

  // Swap the current and updated copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_copy <= 1'b0;
    end else if (swap) begin
      current_copy <= !current_copy;
    end
  end

  // Steer reads to the current copy and writes to the updated copy
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    localparam logic COPY = ram[1];
    localparam logic BANK = ram[0];

    assign ram_read[ram] = read_enable && (current_copy == COPY) && (read_bank == BANK);
    assign ram_write[ram] = write_enable && (current_copy != COPY) && (write_bank == BANK);
    assign ram_enable[ram] = ram_read[ram] || ram_write[ram];
    assign ram_address[ram] = ram_write[ram] ? write_address : read_address;

    che_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (ram_enable[ram]),
      .write      (ram_write[ram]),
      .address    (ram_address[ram]),
      .write_data (write_data),
      .read_data  (ram_data[ram])
    );

    // Capture each macro output in the cycle after its read
    logic capture_clock;

    che_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture[ram]),
      .test_enable (scan_mode),
      .gated_clk   (capture_clock)
    );

    logic [63:0] word;

    always_ff @(posedge capture_clock) begin
      word <= ram_data[ram];
    end

    assign captured[ram] = word;
  end

  // Remember which macro was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= {current_copy, read_bank};
    end
  end

  // Pick the captured word two cycles after the read
  always_ff @(posedge clk) begin
    output_select <= read_select;
  end

  assign read_data = captured[output_select];

endmodule
