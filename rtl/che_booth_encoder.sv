// Radix-4 Booth recoder
module che_booth_encoder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]           value,
  output logic [WIDTH/2-1:0][3:0]    digits
);

  // Recode each bit pair into one-hot {-2, -1, +2, +1}, all clear for zero
  for (genvar k = 0; k < WIDTH / 2; k++) begin : digit
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;

    assign high = value[2*k+1];
    assign middle = value[2*k];
    if (k == 0) begin : first
      assign low = 1'b0;
    end else begin : later
      assign low = value[2*k-1];
    end

    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[k] = {two & high, one & high, two & ~high, one & ~high};
  end

endmodule
