// Delta adder tree
module che_delta_tree (
  input  logic             clk,
  input  logic [15:0][25:0] tile_re,
  input  logic [15:0][25:0] tile_im,
  output logic [29:0]      local_re,
  output logic [29:0]      local_im
);

  // Column c pairs upper tile c with lower tile 7+c in the row channel.
  // Column 7 is L7 and L8 (tiles 14 and 15) in the strip east of the hub.
  logic [7:0][26:0] column_re;
  logic [7:0][26:0] column_im;
  logic [3:0][27:0] pair_re;
  logic [3:0][27:0] pair_im;
  logic [1:0][28:0] quad_re;
  logic [1:0][28:0] quad_im;
  logic [1:0][28:0] relay_re;
  logic [1:0][28:0] relay_im;
  logic [29:0]      root_re;
  logic [29:0]      root_im;

  // Add each column in the row channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 7; c++) begin
      column_re[c] <= 27'($signed(tile_re[c])) + 27'($signed(tile_re[c + 7]));
      column_im[c] <= 27'($signed(tile_im[c])) + 27'($signed(tile_im[c + 7]));
    end
    column_re[7] <= 27'($signed(tile_re[14])) + 27'($signed(tile_re[15]));
    column_im[7] <= 27'($signed(tile_im[14])) + 27'($signed(tile_im[15]));
  end

  // Add neighbouring columns on the way east
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_re[p] <= 28'($signed(column_re[2 * p])) + 28'($signed(column_re[2 * p + 1]));
      pair_im[p] <= 28'($signed(column_im[2 * p])) + 28'($signed(column_im[2 * p + 1]));
    end
  end

  // Add the west half near column 2 and the east half at the hub edge
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      quad_re[q] <= 29'($signed(pair_re[2 * q])) + 29'($signed(pair_re[2 * q + 1]));
      quad_im[q] <= 29'($signed(pair_im[2 * q])) + 29'($signed(pair_im[2 * q + 1]));
    end
  end

  // Relay both halves into the hub. The west half crosses about 300 um here
  // with no logic, so the root adder gets a short hop of its own.
  always_ff @(posedge clk) begin
    relay_re <= quad_re;
    relay_im <= quad_im;
  end

  // Add the root in the hub
  always_ff @(posedge clk) begin
    root_re <= 30'($signed(relay_re[0])) + 30'($signed(relay_re[1]));
    root_im <= 30'($signed(relay_im[0])) + 30'($signed(relay_im[1]));
  end

  assign local_re = root_re;
  assign local_im = root_im;

endmodule
