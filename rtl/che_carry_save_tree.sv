// Carry-save adder tree
module che_carry_save_tree #(
  parameter int WIDTH = 26,
  parameter int INPUTS = 13,
  parameter int OUTPUTS = 2
) (
  input  logic [WIDTH-1:0] rows_in  [INPUTS],
  output logic [WIDTH-1:0] rows_out [OUTPUTS]
);

  // Each level turns every three rows into two
  function automatic int rows_after(input int levels);
    int count;
    count = INPUTS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : inputs
      assign row = rows_in;
    end else begin : reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int ADDERS = PREVIOUS / 3;

      for (genvar g = 0; g < ADDERS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l-1].row[3*g];
        assign b = level[l-1].row[3*g+1];
        assign c = level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * ADDERS; r < PREVIOUS; r++) begin : pass
        assign row[r - ADDERS] = level[l-1].row[r];
      end
    end
  end

  // Pad with zero rows when the last level ends short
  for (genvar r = 0; r < OUTPUTS; r++) begin : output_row
    if (r < rows_after(LEVELS)) begin : used
      assign rows_out[r] = level[LEVELS].row[r];
    end else begin : spare
      assign rows_out[r] = '0;
    end
  end

endmodule
