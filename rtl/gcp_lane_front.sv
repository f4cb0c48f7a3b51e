// Lane front end: sample position (C0) and tile look-up with bank decode (C1)
module gcp_lane_front #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        test_en,

  input  logic        issue,
  input  logic        issue_first,
  input  logic        step_carry,
  input  logic [14:0] first_x,
  input  logic [14:0] first_y,
  input  logic [14:0] cross_step_x,
  input  logic [14:0] cross_step_y,
  input  logic [14:0] step_x_same,
  input  logic [14:0] step_x_carry,
  input  logic [14:0] step_y_same,
  input  logic [14:0] step_y_carry,

  output logic [7:0]  lookup_tile,
  output logic [14:0] lookup_pair,
  input  logic        lookup_hit,
  input  logic [3:0]  lookup_slot,
  input  logic        sample_valid,
  input  logic        c1_load,

  output logic        c1_hit,
  output logic [3:0]  c1_bank,
  output logic [8:0]  c1_word,
  output logic        c1_half
);

  localparam logic [14:0] CROSS_INDEX = 15'(LANE);

  logic [14:0] start_x;
  logic [14:0] start_y;
  logic [14:0] step_x;
  logic [14:0] step_y;
  logic [7:0]  low_sum_x;
  logic [7:0]  low_sum_y;
  logic [6:0]  low_x;
  logic [6:0]  low_y;
  logic [7:0]  high_x;
  logic [7:0]  high_y;
  logic        carry_x;
  logic        carry_y;
  logic        c0_clk;
  logic        c1_clk;

  // The lane's first sample of a beam, cross index LANE of bin 0
  assign start_x = first_x + cross_step_x * CROSS_INDEX;
  assign start_y = first_y + cross_step_y * CROSS_INDEX;

  // C0 sample address
  // The position is held as its low 7 bits, its high 8 bits and the carry out of the last low-half
  // addition, which the high half takes one step later. This keeps each carry chain to 8 bits in C0,
  // and C1 forms the post from the high half and the carry.
  assign step_x = step_carry ? step_x_carry : step_x_same;
  assign step_y = step_carry ? step_y_carry : step_y_same;
  assign low_sum_x = {1'b0, low_x} + {1'b0, step_x[6:0]};
  assign low_sum_y = {1'b0, low_y} + {1'b0, step_y[6:0]};

  gcp_clock_gate u_c0_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_en),
    .gated_clk   (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    if (issue_first) begin
      low_x   <= start_x[6:0];
      low_y   <= start_y[6:0];
      high_x  <= start_x[14:7];
      high_y  <= start_y[14:7];
      carry_x <= 1'b0;
      carry_y <= 1'b0;
    end else begin
      low_x   <= low_sum_x[6:0];
      low_y   <= low_sum_y[6:0];
      high_x  <= high_x + step_x[14:7] + {7'd0, carry_x};
      high_y  <= high_y + step_y[14:7] + {7'd0, carry_y};
      carry_x <= low_sum_x[7];
      carry_y <= low_sum_y[7];
    end
  end

  // C1 tile compare and bank decode
  logic [7:0] post_x;
  logic [7:0] post_y;
  logic [1:0] bank_index;

  assign post_x = high_x + {7'd0, carry_x};
  assign post_y = high_y + {7'd0, carry_y};
  assign lookup_tile = {post_y[7:4], post_x[7:4]};
  assign lookup_pair = {post_y, post_x[7:1]};
  assign bank_index = {post_y[0] ^ post_x[2], post_x[1] ^ post_y[1]};

  gcp_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (c1_load),
    .test_enable (test_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_hit  <= lookup_hit & sample_valid;
    c1_bank <= 4'b0001 << bank_index;
    c1_word <= {lookup_slot, post_y[3:1], post_x[3:2]};
    c1_half <= post_x[0];
  end

endmodule
