// 512x32 one read-write, one read-only SRAM
module gcp_sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,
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

  // Port clocks
  // Each port's clock is gated by that port's enable, because the macro's power view charges a
  // whole access on every clock edge whether the port is selected or not.
  logic rw_clk;
  logic ro_clk;

  gcp_clock_gate u_rw_gate (
    .clk         (clk),
    .enable      (rw_enable),
    .test_enable (test_enable),
    .gated_clk   (rw_clk)
  );

  // Port 1 is clocked in write cycles too, so that the simulation model's same-word check sees
  // port 1's select of that cycle and not one left over from its last read or from power-up.
  gcp_clock_gate u_ro_gate (
    .clk         (clk),
    .enable      (ro_enable || (rw_enable && rw_write)),
    .test_enable (test_enable),
    .gated_clk   (ro_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (rw_clk),
    .csb0   (!rw_enable),
    .web0   (!rw_write),
    .wmask0 (rw_byte_mask),
    .addr0  (rw_address),
    .din0   (rw_write_data),
    .dout0  (rw_read_data),
    .clk1   (ro_clk),
    .csb1   (!ro_enable),
    .addr1  (ro_address),
    .dout1  (ro_read_data)
  );

endmodule
