`timescale 1ns/1ps
// Sample address (C0) to bin accumulator (C11) latency over conflict-free beams
module latency_tb;

  localparam int LANES = 4;
  localparam int BOUND = 11;
  localparam int SAMPLES = 4096;
  localparam int BEAMS = 64;
  localparam int QUEUE = 64;

  gcp_check_harness u_harness ();

  // expected powers, {p_b[19:0], p_a[19:0]} per sample after the descriptor words
  logic [63:0] expected [BEAMS * (SAMPLES + 1)];
  string       powers_file;

  // gated clock pulses of the C0 registers and the accumulator
  longint c0_pulses [LANES];
  longint c11_pulses = 0;
  longint total_pulses = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_probe
    initial c0_pulses[lane] = 0;
    always @(posedge u_harness.dut.gen_lane[lane].u_front.c0_clk)
      c0_pulses[lane]++;
  end

  always @(posedge u_harness.dut.u_bin.c11_clk)
    c11_pulses++;

  always @(posedge u_harness.dut.u_bin.total_clk)
    total_pulses++;

  // Groups between C0 and the accumulator, in order. Each is matched with an accumulator load by
  // its power sum as well, which catches a stage added to the data but not to the valid bits.
  longint queue_edge   [QUEUE];
  longint queue_stalls [QUEUE];
  logic [22:0] queue_sum_a [QUEUE];
  logic [22:0] queue_sum_b [QUEUE];
  int     queue_samples [QUEUE];
  int     queue_head = 0;
  int     queue_tail = 0;

  longint c0_seen [LANES];
  longint c11_seen = 0;
  longint total_seen = 0;
  longint stall_cycles = 0;
  logic [22:0] accumulator_a = '0;
  logic [22:0] accumulator_b = '0;
  int     beam = -1;
  int     errors = 0;
  int     groups_measured = 0;
  int     samples_measured = 0;
  int     groups_excluded = 0;
  int     nonzero_groups = 0;
  int     latency_max = -1;
  int     latency_min = 1 << 30;
  int     histogram [32];
  logic   armed = 1'b0;

  task automatic error(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [%0.1f ns, edge %0d] %s", $realtime, u_harness.edges, message);
  endtask

  initial begin
    for (int i = 0; i < 32; i++)
      histogram[i] = 0;
    for (int lane = 0; lane < LANES; lane++)
      c0_seen[lane] = 0;
  end

  always @(negedge u_harness.core_clk) begin
    longint edge_index;
    logic [LANES-1:0] loaded;
    logic [11:0] first_sample;
    logic [22:0] increment_a;
    logic [22:0] increment_b;
    logic [63:0] power;
    int latency;
    int slot;

    edge_index = u_harness.edges;
    for (int lane = 0; lane < LANES; lane++) begin
      loaded[lane] = c0_pulses[lane] != c0_seen[lane];
      if (c0_pulses[lane] - c0_seen[lane] > 1)
        error($sformatf("lane %0d sample address clock pulsed %0d times in one cycle", lane,
                        c0_pulses[lane] - c0_seen[lane]));
      c0_seen[lane] = c0_pulses[lane];
    end

    // Start once the core is out of reset, with the accumulator as reset left it
    if (!armed && u_harness.core_edges_released >= 4) begin
      armed = 1'b1;
      accumulator_a = u_harness.dut.u_bin.gen_tilt[0].accumulator;
      accumulator_b = u_harness.dut.u_bin.gen_tilt[1].accumulator;
      c11_seen = c11_pulses;
      total_seen = total_pulses;
    end else if (armed) begin
      // C0 entries
      if (loaded != '0 && loaded != '1)
        error($sformatf("lane front ends loaded their sample addresses apart (lanes %b)", loaded));
      if (loaded[0]) begin
        first_sample = u_harness.dut.u_seq.c0_sample;
        if (first_sample == 12'd0)
          beam++;
        if (beam < 0 || beam >= u_harness.n_beams) begin
          error($sformatf("group at sample %0d outside the %0d beams of the case", first_sample, u_harness.n_beams));
        end else if (queue_tail - queue_head == QUEUE) begin
          error("more groups between C0 and the accumulator than the queue holds");
        end else begin
          slot = queue_tail % QUEUE;
          queue_edge[slot] = edge_index;
          queue_stalls[slot] = stall_cycles;
          queue_sum_a[slot] = '0;
          queue_sum_b[slot] = '0;
          queue_samples[slot] = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (int'(first_sample) + lane < SAMPLES) begin
              power = expected[u_harness.case_beams + beam * SAMPLES + int'(first_sample) + lane];
              queue_sum_a[slot] += 23'(power[19:0]);
              queue_sum_b[slot] += 23'(power[39:20]);
              queue_samples[slot]++;
            end
          end
          queue_tail++;
        end
      end

      // accumulator loads; the closing group of a bin goes to the total, its tail to the accumulator
      if (c11_pulses - c11_seen > 1 || total_pulses - total_seen > 1)
        error("accumulator clock pulsed twice in one cycle");
      if (total_pulses != total_seen && c11_pulses == c11_seen)
        error("bin total loaded without the accumulator");
      if (c11_pulses != c11_seen) begin
        if (total_pulses != total_seen) begin
          increment_a = u_harness.dut.u_bin.gen_tilt[0].total - accumulator_a + u_harness.dut.u_bin.gen_tilt[0].accumulator;
          increment_b = u_harness.dut.u_bin.gen_tilt[1].total - accumulator_b + u_harness.dut.u_bin.gen_tilt[1].accumulator;
        end else begin
          increment_a = u_harness.dut.u_bin.gen_tilt[0].accumulator - accumulator_a;
          increment_b = u_harness.dut.u_bin.gen_tilt[1].accumulator - accumulator_b;
        end
        if (queue_head == queue_tail) begin
          error("accumulator loaded with no group tagged at C0");
        end else begin
          slot = queue_head % QUEUE;
          queue_head++;
          latency = int'(edge_index - queue_edge[slot]);
          if (increment_a !== queue_sum_a[slot] || increment_b !== queue_sum_b[slot])
            error($sformatf("group tagged at edge %0d: accumulator added A %0d B %0d, model expects A %0d B %0d",
                            queue_edge[slot], increment_a, increment_b, queue_sum_a[slot], queue_sum_b[slot]));
          if (stall_cycles != queue_stalls[slot]) begin
            groups_excluded++;
          end else begin
            groups_measured++;
            samples_measured += queue_samples[slot];
            if (queue_sum_a[slot] != '0)
              nonzero_groups++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency < latency_min)
              latency_min = latency;
            histogram[latency < 31 ? latency : 31]++;
          end
        end
      end
      c11_seen = c11_pulses;
      total_seen = total_pulses;
      accumulator_a = u_harness.dut.u_bin.gen_tilt[0].accumulator;
      accumulator_b = u_harness.dut.u_bin.gen_tilt[1].accumulator;
      if (u_harness.dut.u_arb.stall === 1'b1)
        stall_cycles++;
    end
  end

  // verdict
  initial begin
    string spread;
    if (!$value$plusargs("powers=%s", powers_file))
      powers_file = "build/owncheck/latency/powers.hex";
    for (int i = 0; i < BEAMS * (SAMPLES + 1); i++)
      expected[i] = '1;
    $readmemh(powers_file, expected);
    #1;
    if (u_harness.dut.LANES != LANES)
      error($sformatf("the bench probes %0d lanes, the design has %0d", LANES, u_harness.dut.LANES));
    for (int k = 0; k < u_harness.n_beams; k++)
      if (expected[k] !== u_harness.desc_lines[k])
        error($sformatf("%s: descriptor %0d is %016h, the case has %016h", powers_file, k, expected[k],
                        u_harness.desc_lines[k]));
    if (expected[u_harness.case_beams + u_harness.case_beams * SAMPLES - 1] === '1)
      error($sformatf("%s is missing or short", powers_file));

    wait (u_harness.done);
    if (queue_head != queue_tail)
      error($sformatf("%0d groups tagged at C0 never reached the accumulator", queue_tail - queue_head));
    if (u_harness.out_count != 512 * u_harness.n_beams)
      error($sformatf("%0d outputs of %0d", u_harness.out_count, 512 * u_harness.n_beams));
    if (samples_measured == 0)
      error("no sample measured");
    spread = "";
    for (int i = 0; i < 32; i++)
      if (histogram[i] != 0)
        spread = {spread, $sformatf(" %0d:%0d", i, histogram[i])};
    $display("latency: %0d samples in %0d groups (%0d with nonzero power), %0d groups excluded for stalls, %0d stall cycles",
             samples_measured, groups_measured, nonzero_groups, groups_excluded, stall_cycles);
    $display("latency: cycles:groups%s", spread);
    if (latency_max > BOUND)
      error($sformatf("latency %0d cycles is over the bound of %0d", latency_max, BOUND));
    errors += u_harness.errors;
    if (errors == 0)
      $display("LATENCY PASS max %0d min %0d samples %0d bound %0d", latency_max, latency_min, samples_measured, BOUND);
    else
      $display("LATENCY FAIL max %0d min %0d samples %0d bound %0d errors %0d", latency_max, latency_min,
               samples_measured, BOUND, errors);
    $finish;
  end

endmodule
