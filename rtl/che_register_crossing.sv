// Register port crossing
module che_register_crossing (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Port registers on cfg_clk
  logic        request_pin;
  logic        write_pin;
  logic [15:0] address_pin;
  logic [31:0] wdata_pin;
  logic        request;
  logic        acknowledge_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // Keep the access fields still while the request is up, so the core can take them
  always_ff @(posedge cfg_clk) begin
    if (!request) begin
      write_pin <= reg_write;
      address_pin <= reg_addr;
      wdata_pin <= reg_wdata;
    end
  end

  // Run the four-phase handshake on the port side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!request && !reg_ack) begin
      // The acknowledge synchronizer keeps no reset and can still show the last transfer, so wait for it to fall
      request <= request_pin && !acknowledge_sync;
    end else if (request) begin
      if (acknowledge_sync) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (!request_pin) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold read data while reg_ack is high
  logic [31:0] core_rdata;

  always_ff @(posedge cfg_clk) begin
    if (request && acknowledge_sync) begin
      reg_rdata <= core_rdata;
    end
  end

  // Cross the request and the acknowledge
  logic request_sync;
  logic core_ack;
  logic core_busy;

  che_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  che_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (core_ack),
    .sync_out (acknowledge_sync)
  );

  // Take the access fields once the request is seen
  always_ff @(posedge clk) begin
    if (request_sync && !core_busy && !core_ack) begin
      access_write <= write_pin;
      access_address <= address_pin;
      access_wdata <= wdata_pin;
    end
  end

  // Perform the access one cycle after the fields are taken, outside core reset
  // The extra cycle lets the register block decode the address into flip-flops,
  // so its decode and read mux need not sit next to every register they reach.
  logic core_settled;

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      core_settled <= 1'b0;
    end else begin
      core_settled <= core_busy && !access_valid;
    end
  end

  assign access_valid = core_busy && core_settled && rst_n;

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else if (access_valid) begin
      core_busy <= 1'b0;
      core_ack <= 1'b1;
    end else if (request_sync && !core_busy && !core_ack) begin
      core_busy <= 1'b1;
    end else if (core_ack && !request_sync) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
