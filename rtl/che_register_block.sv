// Configuration and status registers
module che_register_block (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_rst_n,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         cfg_valid,
  output logic         cfg_chain_head,
  output logic [191:0] cfg_threshold,
  output logic         cfg_clear_due,
  output logic         resync_request,

  input  logic         err_pilot_first,
  input  logic         err_chain_index,
  input  logic         err_chain_credit,
  input  logic         resync_pending,
  input  logic         gram_valid,
  input  logic         slot_done
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] COMMAND_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] SLOT_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h0CE0_0100;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  // No register takes write data above bit 23
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] access_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] access_rdata;

  che_register_crossing u_crossing (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .config_rst_n   (config_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // Decode the held address one cycle ahead of the access
  logic       select_control;
  logic       select_command;
  logic       select_status;
  logic [7:0] select_threshold;

  always_ff @(posedge clk) begin
    select_control <= access_address == CONTROL_ADDRESS;
    select_command <= access_address == COMMAND_ADDRESS;
    select_status <= access_address == STATUS_ADDRESS;
    for (int user = 0; user < 8; user++) begin
      select_threshold[user] <= access_address == THRESHOLD_ADDRESS + 16'(4 * user);
    end
  end

  // Qualify the decoded writes with the access
  logic       write_access;
  logic       write_control;
  logic       write_command;
  logic       write_status;
  logic [7:0] write_threshold;

  assign write_access = access_valid && access_write;
  assign write_control = write_access && select_control;
  assign write_command = write_access && select_command;
  assign write_status = write_access && select_status;
  assign write_threshold = {8{write_access}} & select_threshold;

  // Clear the configuration one cycle after the synchronized reset reaches the
  // core, so that cfg_clear_due warns the sequencer a cycle ahead of each clear
  logic config_clear_n;

  always_ff @(posedge clk) begin
    config_clear_n <= config_rst_n;
  end

  assign cfg_clear_due = !config_rst_n || !config_clear_n;

  // Configuration, cleared only by the configuration reset
  always_ff @(posedge clk) begin
    if (!config_clear_n) begin
      cfg_valid <= 1'b0;
      cfg_chain_head <= 1'b0;
      cfg_threshold <= '0;
      resync_request <= 1'b0;
    end else begin
      resync_request <= write_command && access_wdata[0];
      if (write_control) begin
        cfg_valid <= access_wdata[0];
        cfg_chain_head <= access_wdata[1];
      end
      for (int user = 0; user < 8; user++) begin
        if (write_threshold[user]) begin
          cfg_threshold[24 * user +: 24] <= access_wdata[23:0];
        end
      end
    end
  end

  // Sticky flags and slot count, cleared by the core reset
  logic        pilot_first_error;
  logic        chain_index_error;
  logic        chain_credit_error;
  logic [31:0] slot_count;

  // Let a new error win over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_first_error <= 1'b0;
      chain_index_error <= 1'b0;
      chain_credit_error <= 1'b0;
      slot_count <= '0;
    end else begin
      pilot_first_error <= err_pilot_first || (pilot_first_error && !(write_status && access_wdata[0]));
      chain_index_error <= err_chain_index || (chain_index_error && !(write_status && access_wdata[1]));
      chain_credit_error <= err_chain_credit || (chain_credit_error && !(write_status && access_wdata[2]));
      if (slot_done) begin
        slot_count <= slot_count + 1'b1;
      end
    end
  end

  // Select read data into a flip-flop, one cycle ahead of the access
  always_ff @(posedge clk) begin
    access_rdata <= '0;
    case (access_address)
      ID_ADDRESS:         access_rdata <= ID_VALUE;
      CONTROL_ADDRESS:    access_rdata <= {30'd0, cfg_chain_head, cfg_valid};
      STATUS_ADDRESS:     access_rdata <= {22'd0, gram_valid, resync_pending, 5'd0,
                                           chain_credit_error, chain_index_error, pilot_first_error};
      SLOT_COUNT_ADDRESS: access_rdata <= slot_count;
      default: begin
        for (int user = 0; user < 8; user++) begin
          if (access_address == THRESHOLD_ADDRESS + 16'(4 * user)) begin
            access_rdata <= {8'd0, cfg_threshold[24 * user +: 24]};
          end
        end
      end
    endcase
  end

endmodule
