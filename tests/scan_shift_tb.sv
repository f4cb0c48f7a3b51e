`timescale 1ns/1ps
// Scan shift through every chain of the gate-level netlist
module scan_shift_tb;

  // chain lengths, offsets and the register probes (state)
  `include "scan_chains.svh"

  // Ones, zeros and a walking one, then random bits. The chains are read for the first
  // RANDOM + OBSERVED bits at scan_out, and every register is read in the last STATE_CHECKS cycles.
  localparam int SEGMENT = 64;
  localparam int WALK = 2 * SEGMENT;
  localparam int RANDOM = 3 * SEGMENT;
  localparam int OBSERVED = 4 * SEGMENT;
  localparam int CYCLES = RANDOM + LONGEST + OBSERVED;
  localparam int STATE_CHECKS = 16;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks from one 20 MHz source, as in the shift constraints
  always #25 clock = ~clock;

  gcp dut (
    .core_clk       (clock),
    .ring_clk       (clock),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (1'b0),
    .desc_data      (64'd0),
    .desc_ready     (),
    .fill_tvalid    (1'b0),
    .fill_tdata     (32'd0),
    .fill_tuser     (8'd0),
    .fill_tlast     (1'b0),
    .fill_tready    (),
    .ret_valid      (1'b0),
    .ret_data       (32'd0),
    .ret_ready      (),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  logic stream [CHAINS][CYCLES];
  logic trace  [CHAINS][CYCLES];
  int   output_errors [CHAINS];
  int   state_errors  [CHAINS];
  int   measured      [CHAINS];
  int   length        [CHAINS];
  int   offset        [CHAINS];
  int   errors = 0;
  int   seed;

  task automatic error(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [%0.1f ns] %s", $realtime, message);
  endtask

  // Shift
  initial begin
    string lengths;
    string result;

    // xorshift32, the same stream in every simulator
    logic [31:0] generator;

    if (!$value$plusargs("seed=%d", seed) || seed == 0)
      seed = 1;
    generator = seed;
    if ($bits(dut.scan_in) != CHAINS)
      $fatal(1, "the chain report has %0d chains for %0d scan ports", CHAINS, $bits(dut.scan_in));

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTH[32 * chain +: 32];
      offset[chain] = OFFSET[32 * chain +: 32];
      output_errors[chain] = 0;
      state_errors[chain] = 0;
      measured[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < SEGMENT)
          stream[chain][cycle] = 1'b1;
        else if (cycle < RANDOM)
          stream[chain][cycle] = cycle == WALK;
        else begin
          generator ^= generator << 13;
          generator ^= generator >> 17;
          generator ^= generator << 5;
          stream[chain][cycle] = generator[31];
        end
      end
    end

    // Each bit is applied before its edge and the chains are read at the following falling edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        trace[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain] - 1 && scan_out[chain] !== stream[chain][cycle - length[chain] + 1]) begin
          output_errors[chain]++;
          error($sformatf("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], cycle,
                          stream[chain][cycle - length[chain] + 1]));
        end
        if (cycle >= CYCLES - STATE_CHECKS)
          for (int position = 0; position < length[chain]; position++)
            if (state[offset[chain] + position] !== stream[chain][cycle - position]) begin
              state_errors[chain]++;
              error($sformatf("chain %0d position %0d: register holds %b after edge %0d, expected %b", chain,
                              position, state[offset[chain] + position], cycle, stream[chain][cycle - position]));
            end
      end
    end

    // The walking one is the 1 at scan_out that follows a segment of ones and one of zeros.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = WALK; cycle < CYCLES && measured[chain] < 0; cycle++) begin
        logic found;
        found = trace[chain][cycle] === 1'b1;
        for (int back = 1; back <= WALK; back++)
          if (trace[chain][cycle - back] !== (back > SEGMENT))
            found = 1'b0;
        if (found)
          measured[chain] = cycle - WALK + 1;
      end
      if (measured[chain] != length[chain])
        error($sformatf("chain %0d: the walking one took %0d cycles for a length of %0d", chain, measured[chain],
                        length[chain]));
      $display("chain %0d: length %0d, walking one %0d cycles, %0d scan_out and %0d register mismatches", chain,
               length[chain], measured[chain], output_errors[chain], state_errors[chain]);
    end

    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++)
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    result = errors == 0 ? "PASS" : "FAIL";
    $display("SCAN %s chains %0d lengths%s cycles %0d seed %0d errors %0d", result, CHAINS, lengths, CYCLES, seed, errors);
    $finish;
  end

endmodule
