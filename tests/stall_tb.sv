`timescale 1ns/1ps
// Conflict stall: decided in its own cycle, and holding C0, C1, C2 and the issue stage at its edge
module stall_tb;

  localparam int LANES = 4;
  localparam int FRONT_BITS = 7 + 7 + 8 + 8 + 1 + 1 + 1 + 4 + 9 + 1;
  localparam int ISSUE_BITS = 1 + 1 + 12 + 12 + 1 + LANES + 1 + 1 + 12 + LANES + 12 + 6 + 6;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  gcp_check_harness u_harness ();

  // gated clock pulses
  longint c0_pulses [LANES];
  longint c1_pulses [LANES];
  longint seq_c1_pulses = 0;
  longint pair_pulses = 0;
  longint read_pulses = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_probe
    initial begin
      c0_pulses[lane] = 0;
      c1_pulses[lane] = 0;
    end
    always @(posedge u_harness.dut.gen_lane[lane].u_front.c0_clk)
      c0_pulses[lane]++;
    always @(posedge u_harness.dut.gen_lane[lane].u_front.c1_clk)
      c1_pulses[lane]++;
  end

  always @(posedge u_harness.dut.u_seq.c1_clk)
    seq_c1_pulses++;

  always @(posedge u_harness.dut.u_arb.pair_clk)
    pair_pulses++;

  always @(posedge u_harness.dut.u_xbar.read_clk)
    read_pulses++;

  // register snapshots
  function automatic logic [FRONT_BITS-1:0] front_state(input int lane);
    case (lane)
      0: return {u_harness.dut.gen_lane[0].u_front.low_x, u_harness.dut.gen_lane[0].u_front.low_y,
                 u_harness.dut.gen_lane[0].u_front.high_x, u_harness.dut.gen_lane[0].u_front.high_y,
                 u_harness.dut.gen_lane[0].u_front.carry_x, u_harness.dut.gen_lane[0].u_front.carry_y,
                 u_harness.dut.gen_lane[0].u_front.c1_hit, u_harness.dut.gen_lane[0].u_front.c1_bank,
                 u_harness.dut.gen_lane[0].u_front.c1_word, u_harness.dut.gen_lane[0].u_front.c1_half};
      1: return {u_harness.dut.gen_lane[1].u_front.low_x, u_harness.dut.gen_lane[1].u_front.low_y,
                 u_harness.dut.gen_lane[1].u_front.high_x, u_harness.dut.gen_lane[1].u_front.high_y,
                 u_harness.dut.gen_lane[1].u_front.carry_x, u_harness.dut.gen_lane[1].u_front.carry_y,
                 u_harness.dut.gen_lane[1].u_front.c1_hit, u_harness.dut.gen_lane[1].u_front.c1_bank,
                 u_harness.dut.gen_lane[1].u_front.c1_word, u_harness.dut.gen_lane[1].u_front.c1_half};
      2: return {u_harness.dut.gen_lane[2].u_front.low_x, u_harness.dut.gen_lane[2].u_front.low_y,
                 u_harness.dut.gen_lane[2].u_front.high_x, u_harness.dut.gen_lane[2].u_front.high_y,
                 u_harness.dut.gen_lane[2].u_front.carry_x, u_harness.dut.gen_lane[2].u_front.carry_y,
                 u_harness.dut.gen_lane[2].u_front.c1_hit, u_harness.dut.gen_lane[2].u_front.c1_bank,
                 u_harness.dut.gen_lane[2].u_front.c1_word, u_harness.dut.gen_lane[2].u_front.c1_half};
      default: return {u_harness.dut.gen_lane[3].u_front.low_x, u_harness.dut.gen_lane[3].u_front.low_y,
                 u_harness.dut.gen_lane[3].u_front.high_x, u_harness.dut.gen_lane[3].u_front.high_y,
                 u_harness.dut.gen_lane[3].u_front.carry_x, u_harness.dut.gen_lane[3].u_front.carry_y,
                 u_harness.dut.gen_lane[3].u_front.c1_hit, u_harness.dut.gen_lane[3].u_front.c1_bank,
                 u_harness.dut.gen_lane[3].u_front.c1_word, u_harness.dut.gen_lane[3].u_front.c1_half};
    endcase
  endfunction

  function automatic logic [ISSUE_BITS-1:0] issue_state();
    return {u_harness.dut.u_seq.beam_more, u_harness.dut.u_seq.c0_valid, u_harness.dut.u_seq.c0_sample,
            u_harness.dut.u_seq.following_sample, u_harness.dut.u_seq.following_opens,
            u_harness.dut.u_seq.step_carry, u_harness.dut.u_seq.issue_first, u_harness.dut.u_seq.c1_valid,
            u_harness.dut.u_seq.c1_sample, u_harness.dut.u_seq.c1_sample_valid, u_harness.dut.u_seq.c1_alt,
            u_harness.dut.u_seq.c1_tilt_a, u_harness.dut.u_seq.c1_tilt_b};
  endfunction

  // words wanted from the most contended bank by the group in C2
  function automatic int most_words();
    logic [LANES-1:0] hit;
    logic [4*LANES-1:0] bank;
    logic [9*LANES-1:0] word;
    int most;
    int count;
    logic repeated;
    hit = u_harness.dut.c1_hit;
    bank = u_harness.dut.c1_bank;
    word = u_harness.dut.c1_word;
    most = 0;
    for (int b = 0; b < 4; b++) begin
      count = 0;
      for (int i = 0; i < LANES; i++) begin
        if (hit[i] && bank[4*i + b]) begin
          repeated = 1'b0;
          for (int j = 0; j < i; j++)
            if (hit[j] && bank[4*j + b] && word[9*j +: 9] == word[9*i +: 9])
              repeated = 1'b1;
          if (!repeated)
            count++;
        end
      end
      if (count > most)
        most = count;
    end
    return most;
  endfunction

  logic [FRONT_BITS-1:0] front_before [LANES];
  logic [ISSUE_BITS-1:0] issue_before;
  logic [PAIRS-1:0]      pair_before;
  longint c0_seen [LANES];
  longint c1_seen [LANES];
  longint seq_c1_seen = 0;
  longint pair_seen = 0;
  longint read_seen = 0;
  logic   stall_before = 1'b0;
  int     group_stalls = 0;
  longint stall_cycles = 0;
  longint hold_checks = 0;
  int     errors = 0;
  logic   armed = 1'b0;

  task automatic error(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [%0.1f ns, edge %0d] %s", $realtime, u_harness.edges, message);
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      c0_seen[lane] = 0;
      c1_seen[lane] = 0;
    end
  end

  always @(negedge u_harness.core_clk) begin
    logic [LANES-1:0] c0_loaded;
    logic [LANES-1:0] c1_loaded;
    logic seq_loaded;
    logic pair_loaded;
    logic read_loaded;
    logic stall;
    logic expected_stall;
    int words;

    for (int lane = 0; lane < LANES; lane++) begin
      c0_loaded[lane] = c0_pulses[lane] != c0_seen[lane];
      c1_loaded[lane] = c1_pulses[lane] != c1_seen[lane];
      c0_seen[lane] = c0_pulses[lane];
      c1_seen[lane] = c1_pulses[lane];
    end
    seq_loaded = seq_c1_pulses != seq_c1_seen;
    pair_loaded = pair_pulses != pair_seen;
    read_loaded = read_pulses != read_seen;
    seq_c1_seen = seq_c1_pulses;
    pair_seen = pair_pulses;
    read_seen = read_pulses;

    if (!armed && u_harness.core_edges_released >= 4) begin
      armed = 1'b1;
    end else if (armed) begin
      // the edge that ended a stall cycle held every register of C0, C1, C2 and the issue stage
      if (stall_before) begin
        hold_checks++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (c0_loaded[lane] || c1_loaded[lane])
            error($sformatf("lane %0d front end clocked in a stall cycle (C0 %b, C1 %b)", lane, c0_loaded[lane],
                            c1_loaded[lane]));
          if (front_state(lane) !== front_before[lane])
            error($sformatf("lane %0d front end registers changed in a stall cycle: %h to %h", lane,
                            front_before[lane], front_state(lane)));
        end
        if (seq_loaded || pair_loaded)
          error($sformatf("sequencer C1 or arbiter pair register clocked in a stall cycle (%b %b)", seq_loaded,
                          pair_loaded));
        if (issue_state() !== issue_before)
          error($sformatf("sequencer issue registers changed in a stall cycle: %h to %h", issue_before,
                          issue_state()));
        if (u_harness.dut.u_arb.same_word !== pair_before)
          error("arbiter pair register changed in a stall cycle");
        if (read_loaded || u_harness.dut.u_xbar.read_valid !== 1'b0)
          error($sformatf("a stalled group moved on to C3 (clock %b, valid %b)", read_loaded,
                          u_harness.dut.u_xbar.read_valid));
      end

      // every front end is clocked with the others, and C1 with the sequencer
      if (c0_loaded != '0 && c0_loaded != '1)
        error($sformatf("lane front ends clocked C0 apart (lanes %b)", c0_loaded));
      if (c1_loaded != {LANES{seq_loaded}})
        error($sformatf("lane front ends clocked C1 apart from the sequencer (lanes %b, sequencer %b)", c1_loaded,
                        seq_loaded));

      // This cycle's stall against this cycle's group. A group with w different words on one bank
      // stalls in its first ceil(w / 2) - 1 cycles in C2, whatever the priority order.
      stall = u_harness.dut.u_arb.stall;
      words = most_words();
      expected_stall = u_harness.dut.u_seq.c1_valid === 1'b1 && group_stalls < (words + 1) / 2 - 1;
      if (stall !== expected_stall)
        error($sformatf("stall %b with the group in C2 in its cycle %0d there, %0d words on one bank: expected %b",
                        stall, group_stalls, words, expected_stall));
      group_stalls = expected_stall ? group_stalls + 1 : 0;
      if (stall === 1'b1)
        stall_cycles++;

      stall_before = stall === 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        front_before[lane] = front_state(lane);
      issue_before = issue_state();
      pair_before = u_harness.dut.u_arb.same_word;
    end
  end

  // verdict
  initial begin
    longint expected_cycles;
    #1;
    if (u_harness.dut.LANES != LANES)
      error($sformatf("the bench probes %0d lanes, the design has %0d", LANES, u_harness.dut.LANES));
    wait (u_harness.done);
    expected_cycles = 0;
    for (int k = 0; k < u_harness.n_beams; k++)
      expected_cycles += u_harness.stall_lines[k][31:16];
    if (u_harness.out_count != 512 * u_harness.n_beams)
      error($sformatf("%0d outputs of %0d", u_harness.out_count, 512 * u_harness.n_beams));
    if (stall_cycles == 0)
      error("no stall cycle seen");
    if (stall_cycles != expected_cycles)
      error($sformatf("%0d stall cycles seen, the case has %0d at four lanes", stall_cycles, expected_cycles));
    errors += u_harness.errors;
    if (errors == 0)
      $display("STALL PASS stall cycles %0d held edges %0d", stall_cycles, hold_checks);
    else
      $display("STALL FAIL stall cycles %0d held edges %0d errors %0d", stall_cycles, hold_checks, errors);
    $finish;
  end

endmodule
