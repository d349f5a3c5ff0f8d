// Reset synchronizer
module che_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Sample the raw reset; no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // Bypass in scan mode so the reset stays controllable from the pin
  assign reset_n_out = scan_mode ? reset_n_in : stage2;

endmodule
