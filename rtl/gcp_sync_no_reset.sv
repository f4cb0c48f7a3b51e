// Two-stage synchroniser without reset, for a signal that must be followed
// while the receiving domain is itself in reset
module gcp_sync_no_reset (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
