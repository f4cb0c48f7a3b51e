// Bank arbiter: gather grants, conflict stall and fill write grant
// In C2 every lane that hit and is not yet served asks its bank for its word. In priority order from lane
// rr upwards, the first asking lane of a bank sets the word of its read-only port and the first asking
// lane with another word sets the word of its read-write port. Every lane on one of those two words is
// served, and any other lane is refused and asks again next cycle. Two lanes want the same word exactly
// when their post pairs match, which is registered in C1. The stall (three words on a bank) and the
// read-write port taken by a gather (two words) do not depend on the order, so they are counted
// directly to keep them off the grant logic.
module gcp_bank_arb #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  input  logic                c1_load,
  input  logic [15*LANES-1:0] lookup_pair,

  input  logic                c1_valid,
  input  logic [LANES-1:0]    c1_sample_valid,
  input  logic [LANES-1:0]    c1_hit,
  input  logic [4*LANES-1:0]  c1_bank,

  input  logic                write_request,
  input  logic [3:0]          write_bank,

  output logic                stall,
  output logic                advance,
  output logic [LANES-1:0]    grant_ro,
  output logic [LANES-1:0]    grant_rw,
  output logic [LANES-1:0]    port_ro_lane,
  output logic [LANES-1:0]    port_rw_lane,
  output logic                write_grant,

  output logic [2:0]          miss_add,
  output logic                stall_add
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Lane j is ahead of lane i when the order starts at lane first: bit first of the mask
  function automatic logic [LANES-1:0] ahead_mask(int j, int i);
    logic [LANES-1:0] mask;
    for (int first = 0; first < LANES; first++) begin
      mask[first] = (j - first + LANES) % LANES < (i - first + LANES) % LANES;
    end
    return mask;
  endfunction

  // Position of lanes i < j in the list of pairs
  function automatic int pair_index(int i, int j);
    return i * LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // C1: lanes on one post pair
  logic             pair_clk;
  logic [PAIRS-1:0] same_word;

  gcp_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (c1_load),
    .test_enable (test_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        same_word[pair_index(i, j)] <= lookup_pair[15*i +: 15] == lookup_pair[15*j +: 15];
      end
    end
  end

  // C2: requests, and who is ahead of whom on each bank
  logic [LANES-1:0]       rotation;
  logic [LANES-1:0]       served;
  logic [LANES-1:0]       request;
  logic [LANES*LANES-1:0] ahead;
  logic [LANES*LANES-1:0] shared;

  assign request = {LANES{c1_valid}} & c1_hit & ~served;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j == i) begin
          ahead[LANES*i + j] = 1'b0;
          shared[LANES*i + j] = 1'b0;
        end else begin
          ahead[LANES*i + j] = (|(c1_bank[4*j +: 4] & c1_bank[4*i +: 4])) & (|(rotation & ahead_mask(j, i)));
          shared[LANES*i + j] = same_word[pair_index((i < j) ? i : j, (i < j) ? j : i)];
        end
      end
    end
  end

  // Read-only word: the first asking lane of the bank and every lane on its word
  logic [LANES-1:0] first_lane;
  logic [LANES-1:0] rest;
  logic [LANES-1:0] second_lane;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      first_lane[i] = request[i] & !(|(request & ahead[LANES*i +: LANES]));
    end
    for (int i = 0; i < LANES; i++) begin
      grant_ro[i] = request[i] & (first_lane[i] | (|(first_lane & shared[LANES*i +: LANES])));
    end
  end

  // Read-write word: the first lane left on the bank and every lane on its word
  assign rest = request & ~grant_ro;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      second_lane[i] = rest[i] & !(|(rest & ahead[LANES*i +: LANES]));
    end
    for (int i = 0; i < LANES; i++) begin
      grant_rw[i] = rest[i] & (second_lane[i] | (|(second_lane & shared[LANES*i +: LANES])));
    end
  end

  assign port_ro_lane = first_lane;
  assign port_rw_lane = second_lane;

  // Different words asked of each bank: one lane stands for each word
  logic [LANES-1:0] word_lane;
  logic [3:0]       two_words;
  logic [3:0]       three_words;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      word_lane[i] = request[i];
      for (int j = 0; j < i; j++) begin
        word_lane[i] = word_lane[i] & !(request[j] & shared[LANES*i + j]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      two_words[bank] = 1'b0;
      three_words[bank] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        for (int j = i + 1; j < LANES; j++) begin
          two_words[bank] = two_words[bank] | (word_lane[i] & c1_bank[4*i + bank] & word_lane[j] & c1_bank[4*j + bank]);
          for (int k = j + 1; k < LANES; k++) begin
            three_words[bank] = three_words[bank] | (word_lane[i] & c1_bank[4*i + bank] & word_lane[j] & c1_bank[4*j + bank] & word_lane[k] & c1_bank[4*k + bank]);
          end
        end
      end
    end
  end

  // Stall
  assign stall = |three_words;
  assign advance = c1_valid & !stall;

  // Fill write on a read-write port that no gather holds
  logic [3:0] gather_rw;

  assign gather_rw = two_words;
  assign write_grant = write_request & !(|(gather_rw & write_bank));

  // Priority rotation and served lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= LANES'(1);
      served   <= '0;
    end else begin
      if (c1_valid) begin
        rotation <= {rotation[LANES-2:0], rotation[LANES-1]};
      end
      served <= stall ? (served | grant_ro | grant_rw) : '0;
    end
  end

  // Counts for the registers
  logic [2:0] misses;

  always_comb begin
    misses = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      misses = misses + {2'd0, c1_sample_valid[lane] & !c1_hit[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_add  <= 3'd0;
      stall_add <= 1'b0;
    end else begin
      miss_add  <= advance ? misses : 3'd0;
      stall_add <= stall;
    end
  end

endmodule
