// Level of an unsigned value: leading-one index above eleven fraction bits
module gcp_log2 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      level
);

  logic [4:0]  zeros;
  logic [31:0] value_wide;
  logic [31:5] shifted_16;
  logic [31:13] shifted_8;
  logic [31:17] shifted_4;
  logic [31:19] shifted_2;
  logic [10:0] fraction;

  // Normalize in five steps, each one dropping the low bits that can no
  // longer reach the fraction. A zero value shifts at every step, which
  // leaves an index of 0 and a fraction of 0.
  assign value_wide = 32'(value);

  assign zeros[4] = value_wide[31:16] == 16'd0;
  assign shifted_16 = zeros[4] ? {value_wide[15:0], 11'd0} : value_wide[31:5];

  assign zeros[3] = shifted_16[31:24] == 8'd0;
  assign shifted_8 = zeros[3] ? shifted_16[23:5] : shifted_16[31:13];

  assign zeros[2] = shifted_8[31:28] == 4'd0;
  assign shifted_4 = zeros[2] ? shifted_8[27:13] : shifted_8[31:17];

  assign zeros[1] = shifted_4[31:30] == 2'd0;
  assign shifted_2 = zeros[1] ? shifted_4[29:17] : shifted_4[31:19];

  assign zeros[0] = !shifted_2[31];
  assign fraction = zeros[0] ? shifted_2[29:19] : shifted_2[30:20];

  assign level = {~zeros, fraction};

endmodule
