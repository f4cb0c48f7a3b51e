// 512x32 one read-write, one read-only SRAM
module gcp_sram_512x32 (
  input  logic        clk,
  input  logic        rw_enable,
  input  logic        rw_write,
  input  logic [3:0]  rw_byte_mask,
  input  logic [8:0]  rw_address,
  input  logic [31:0] rw_write_data,
  output logic [31:0] rw_read_data,
  input  logic        ro_enable,
  input  logic [8:0]  ro_address,
  output logic [31:0] ro_read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!rw_enable),
    .web0   (!rw_write),
    .wmask0 (rw_byte_mask),
    .addr0  (rw_address),
    .din0   (rw_write_data),
    .dout0  (rw_read_data),
    .clk1   (clk),
    .csb1   (!ro_enable),
    .addr1  (ro_address),
    .dout1  (ro_read_data)
  );

endmodule
