`timescale 1ns/1ps
// Four-state check of the control outputs once both resets have acted, with a case running
module xcheck_tb;

  // edges after the release before the outputs are judged
  localparam int CORE_SETTLE = 4;
  localparam int RING_SETTLE = 3;

  gcp_check_harness u_harness ();

  longint core_samples = 0;
  longint ring_samples = 0;
  int     errors = 0;
  int     high [6];
  int     low [6];
  string  names [6];

  task automatic error(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [%0.1f ns, edge %0d] %s", $realtime, u_harness.edges, message);
  endtask

  task automatic judge(input int index, input logic [3:0] value, input int width);
    logic [3:0] bits;
    bits = value & 4'((1 << width) - 1);
    if ($isunknown(bits) && width == 1)
      error($sformatf("%s is %b", names[index], bits[0]));
    else if ($isunknown(bits))
      error($sformatf("%s is %b", names[index], bits));
    else if (bits != '0)
      high[index]++;
    else
      low[index]++;
  endtask

  initial begin
    names = '{"desc_ready", "fill_tready", "ret_ready", "out_valid", "scan_out", "ring_out_valid"};
    for (int i = 0; i < 6; i++) begin
      high[i] = 0;
      low[i] = 0;
    end
  end

  // both edges of each clock
  event core_clk_edge;
  event ring_clk_edge;

  always @(core_clk_edge) begin
    if (u_harness.released && u_harness.core_edges_released >= CORE_SETTLE &&
        u_harness.ring_edges_released >= RING_SETTLE && !u_harness.done) begin
      core_samples++;
      judge(0, {3'b0, u_harness.desc_ready}, 1);
      judge(1, {3'b0, u_harness.fill_tready}, 1);
      judge(2, {3'b0, u_harness.ret_ready}, 1);
      judge(3, {3'b0, u_harness.out_valid}, 1);
      judge(4, u_harness.scan_out, 4);
    end
  end

  always @(ring_clk_edge) begin
    if (u_harness.released && u_harness.core_edges_released >= CORE_SETTLE &&
        u_harness.ring_edges_released >= RING_SETTLE && !u_harness.done) begin
      ring_samples++;
      judge(5, {3'b0, u_harness.ring_out_valid}, 1);
    end
  end

  always @(posedge u_harness.core_clk) begin
    #1;
    -> core_clk_edge;
  end

  always @(negedge u_harness.core_clk)
    -> core_clk_edge;

  always @(posedge u_harness.ring_clk) begin
    #1;
    -> ring_clk_edge;
  end

  always @(negedge u_harness.ring_clk)
    -> ring_clk_edge;

  // verdict
  initial begin
    string levels;
    wait (u_harness.done);
    if (core_samples == 0 || ring_samples == 0)
      error("no cycle sampled");
    for (int i = 0; i < 6; i++)
      if (i != 4 && (high[i] == 0 || low[i] == 0))
        error($sformatf("%s never took both levels, so the traffic did not exercise it", names[i]));
    levels = "";
    for (int i = 0; i < 6; i++)
      levels = {levels, $sformatf(" %s %0d/%0d", names[i], high[i], low[i])};
    $display("xcheck: samples high/low:%s", levels);
    errors += u_harness.errors;
    if (errors == 0)
      $display("XCHECK PASS core samples %0d ring samples %0d outputs %0d", core_samples, ring_samples,
               u_harness.out_count);
    else
      $display("XCHECK FAIL core samples %0d ring samples %0d outputs %0d errors %0d", core_samples, ring_samples,
               u_harness.out_count, errors);
    $finish;
  end

endmodule
