// Twiddle table
module che_twiddle_rom (
  input  logic [4:0]  index,
  input  logic        inverse,
  output logic [11:0] real_part,
  output logic [11:0] imag_part
);

  logic [11:0] cosine;
  logic [11:0] sine;

  // Look up cosine and sine of 2*pi*index/64 in Q1.11, rounded half up
  always_comb begin
    case (index)
      5'd0:  begin cosine = 12'sd2047;  sine = 12'sd0;    end
      5'd1:  begin cosine = 12'sd2038;  sine = 12'sd201;  end
      5'd2:  begin cosine = 12'sd2009;  sine = 12'sd400;  end
      5'd3:  begin cosine = 12'sd1960;  sine = 12'sd595;  end
      5'd4:  begin cosine = 12'sd1892;  sine = 12'sd784;  end
      5'd5:  begin cosine = 12'sd1806;  sine = 12'sd965;  end
      5'd6:  begin cosine = 12'sd1703;  sine = 12'sd1138; end
      5'd7:  begin cosine = 12'sd1583;  sine = 12'sd1299; end
      5'd8:  begin cosine = 12'sd1448;  sine = 12'sd1448; end
      5'd9:  begin cosine = 12'sd1299;  sine = 12'sd1583; end
      5'd10: begin cosine = 12'sd1138;  sine = 12'sd1703; end
      5'd11: begin cosine = 12'sd965;   sine = 12'sd1806; end
      5'd12: begin cosine = 12'sd784;   sine = 12'sd1892; end
      5'd13: begin cosine = 12'sd595;   sine = 12'sd1960; end
      5'd14: begin cosine = 12'sd400;   sine = 12'sd2009; end
      5'd15: begin cosine = 12'sd201;   sine = 12'sd2038; end
      5'd16: begin cosine = 12'sd0;     sine = 12'sd2047; end
      5'd17: begin cosine = -12'sd201;  sine = 12'sd2038; end
      5'd18: begin cosine = -12'sd400;  sine = 12'sd2009; end
      5'd19: begin cosine = -12'sd595;  sine = 12'sd1960; end
      5'd20: begin cosine = -12'sd784;  sine = 12'sd1892; end
      5'd21: begin cosine = -12'sd965;  sine = 12'sd1806; end
      5'd22: begin cosine = -12'sd1138; sine = 12'sd1703; end
      5'd23: begin cosine = -12'sd1299; sine = 12'sd1583; end
      5'd24: begin cosine = -12'sd1448; sine = 12'sd1448; end
      5'd25: begin cosine = -12'sd1583; sine = 12'sd1299; end
      5'd26: begin cosine = -12'sd1703; sine = 12'sd1138; end
      5'd27: begin cosine = -12'sd1806; sine = 12'sd965;  end
      5'd28: begin cosine = -12'sd1892; sine = 12'sd784;  end
      5'd29: begin cosine = -12'sd1960; sine = 12'sd595;  end
      5'd30: begin cosine = -12'sd2009; sine = 12'sd400;  end
      default: begin cosine = -12'sd2038; sine = 12'sd201; end
    endcase
  end

  // Negate the sine for the forward table. The sine at index 16 is clamped
  // to 2047 but its forward value is -2048, so that entry is typed apart.
  assign real_part = cosine;
  always_comb begin
    if (inverse) begin
      imag_part = sine;
    end else if (index == 5'd16) begin
      imag_part = 12'h800;
    end else begin
      imag_part = -sine;
    end
  end

endmodule
