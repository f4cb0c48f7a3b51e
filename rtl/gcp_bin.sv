// Bin unit: sums the lanes' powers per bin and turns each bin sum into a predicted level.
// A group's lanes up to the one marked last belong to the bin that closes; with 3 or 5 lanes the
// lanes after it open the next bin. The accumulator hands a closed bin to the level stages, which
// sit outside the latency bound and take two cycles.
module gcp_bin #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Only lane 0's group bit and bin are read: lane 0 holds a sample in every group, and a
  // group's first lane always carries the bin that closes in it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]      lane_group,
  input  logic [9*LANES-1:0]    lane_bin,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_last,
  input  logic [20*LANES-1:0]   lane_power_a,
  input  logic [20*LANES-1:0]   lane_power_b,

  input  logic [15:0]           range_offset,
  input  logic [15:0]           cal_a,
  input  logic [15:0]           cal_b,

  output logic                  bin_valid,
  output logic [8:0]            bin_index,
  output logic [15:0]           pred_a,
  output logic [15:0]           pred_b,
  output logic                  busy
);

  // With 4 lanes every group lies inside one bin.
  localparam bit STRADDLE = (8 % LANES) != 0;

  // Configuration copies
  logic [15:0] range_offset_q;
  logic [15:0] cal_a_q;
  logic [15:0] cal_b_q;

  always_ff @(posedge clk) begin
    range_offset_q <= range_offset;
    cal_a_q        <= cal_a;
    cal_b_q        <= cal_b;
  end

  // Stage control
  logic group;
  logic c10_valid;
  logic c10_close;
  logic total_valid;
  logic level_valid;
  logic [LANES-1:0] closed_before;
  logic             close;

  assign group = lane_group[0];

  assign closed_before[0] = 1'b0;

  for (genvar lane = 1; lane < LANES; lane++) begin : gen_closed
    assign closed_before[lane] = closed_before[lane-1] || (lane_valid[lane-1] && lane_last[lane-1]);
  end

  assign close = |(lane_valid & lane_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c10_valid   <= 1'b0;
      c10_close   <= 1'b0;
      total_valid <= 1'b0;
      level_valid <= 1'b0;
      bin_valid   <= 1'b0;
    end else begin
      c10_valid   <= group;
      c10_close   <= group && close;
      total_valid <= c10_valid && c10_close;
      level_valid <= total_valid;
      bin_valid   <= level_valid;
    end
  end

  assign busy = c10_valid || total_valid || level_valid || bin_valid;

  logic c10_clk;
  logic c11_clk;
  logic total_clk;
  logic level_clk;
  logic pred_clk;

  gcp_clock_gate u_gate_c10 (
    .clk         (clk),
    .enable      (group),
    .test_enable (test_en),
    .gated_clk   (c10_clk)
  );

  gcp_clock_gate u_gate_c11 (
    .clk         (clk),
    .enable      (c10_valid),
    .test_enable (test_en),
    .gated_clk   (c11_clk)
  );

  gcp_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (c10_valid && c10_close),
    .test_enable (test_en),
    .gated_clk   (total_clk)
  );

  gcp_clock_gate u_gate_level (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (test_en),
    .gated_clk   (level_clk)
  );

  gcp_clock_gate u_gate_pred (
    .clk         (clk),
    .enable      (level_valid),
    .test_enable (test_en),
    .gated_clk   (pred_clk)
  );

  // C10 registers, bin and range
  logic [8:0]  c10_bin;
  logic [8:0]  total_bin;
  logic [15:0] total_range;
  logic [8:0]  level_bin;

  always_ff @(posedge c10_clk) begin
    c10_bin <= lane_bin[8:0];
  end

  always_ff @(posedge total_clk) begin
    total_bin   <= c10_bin;
    total_range <= 16'(c10_bin) + range_offset_q;
  end

  always_ff @(posedge level_clk) begin
    level_bin <= total_bin;
  end

  always_ff @(posedge pred_clk) begin
    bin_index <= level_bin;
  end

  // Range level, three times over for the R^-3 scaling
  logic [15:0] range_level;
  logic [17:0] range_scaled;

  gcp_log2 #(.WIDTH(16)) u_log_range (
    .value (total_range),
    .level (range_level)
  );

  always_ff @(posedge level_clk) begin
    range_scaled <= {2'd0, range_level} + {1'b0, range_level, 1'b0};
  end

  // Per tilt: lane sum, accumulator, level and prediction
  logic [15:0] cal [2];
  logic [15:0] pred [2];

  assign cal[0] = cal_a_q;
  assign cal[1] = cal_b_q;
  assign pred_a = pred[0];
  assign pred_b = pred[1];

  for (genvar tilt = 0; tilt < 2; tilt++) begin : gen_tilt
    logic [20*LANES-1:0] power;

    assign power = (tilt == 0) ? lane_power_a : lane_power_b;

    // C10: the lanes up to the closing one, kept in carry-save form because this stage
    // also carries the lanes' outputs across the floorplan
    logic [22:0] head_rows [LANES];
    logic [22:0] head_sum_next;
    logic [22:0] head_carry_next;
    logic [22:0] head_sum;
    logic [22:0] head_carry;

    always_comb begin
      logic [22:0] partial;
      for (int lane = 0; lane < LANES; lane++) begin
        head_rows[lane] = (lane_valid[lane] && !closed_before[lane]) ? 23'(power[20*lane +: 20]) : 23'd0;
      end
      head_sum_next = head_rows[0];
      head_carry_next = head_rows[1];
      for (int lane = 2; lane < LANES; lane++) begin
        partial = head_sum_next ^ head_carry_next ^ head_rows[lane];
        head_carry_next = ((head_sum_next & head_carry_next) | (head_sum_next & head_rows[lane]) | (head_carry_next & head_rows[lane])) << 1;
        head_sum_next = partial;
      end
    end

    always_ff @(posedge c10_clk) begin
      head_sum   <= head_sum_next;
      head_carry <= head_carry_next;
    end

    // C10: with 3 or 5 lanes, the lanes after the closing one open the next bin
    logic [22:0] opening;

    if (STRADDLE) begin : gen_tail
      logic [22:0] tail_rows [1:LANES-1];
      logic [22:0] tail_sum_next;
      logic [22:0] tail_carry_next;
      logic [22:0] tail_sum;
      logic [22:0] tail_carry;

      always_comb begin
        logic [22:0] partial;
        for (int lane = 1; lane < LANES; lane++) begin
          tail_rows[lane] = (lane_valid[lane] && closed_before[lane]) ? 23'(power[20*lane +: 20]) : 23'd0;
        end
        tail_sum_next = tail_rows[1];
        tail_carry_next = tail_rows[2];
        for (int lane = 3; lane < LANES; lane++) begin
          partial = tail_sum_next ^ tail_carry_next ^ tail_rows[lane];
          tail_carry_next = ((tail_sum_next & tail_carry_next) | (tail_sum_next & tail_rows[lane]) | (tail_carry_next & tail_rows[lane])) << 1;
          tail_sum_next = partial;
        end
      end

      always_ff @(posedge c10_clk) begin
        tail_sum   <= tail_sum_next;
        tail_carry <= tail_carry_next;
      end

      assign opening = tail_sum + tail_carry;
    end else begin : gen_aligned
      assign opening = 23'd0;
    end

    // C11: bin accumulator
    logic [22:0] accumulator;
    logic [22:0] running;
    logic [22:0] total;

    assign running = accumulator + head_sum + head_carry;

    // The accumulator must start empty after reset, since the first group of a beam adds to it.
    always_ff @(posedge c11_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
      end else begin
        accumulator <= c10_close ? opening : running;
      end
    end

    always_ff @(posedge total_clk) begin
      total <= running;
    end

    // Level of the bin sum
    logic [15:0] sum_level;
    logic [15:0] level;

    gcp_log2 #(.WIDTH(23)) u_log (
      .value (total),
      .level (sum_level)
    );

    always_ff @(posedge level_clk) begin
      level <= sum_level;
    end

    // Prediction: Lg(S) - 3 Lg(n) + CAL, clamped to 16 bits
    logic [18:0] pred_sum;

    assign pred_sum = 19'(level) - 19'(range_scaled) + 19'(signed'(cal[tilt]));

    always_ff @(posedge pred_clk) begin
      pred[tilt] <= pred_sum[18] ? 16'd0 : (pred_sum[17:16] != 2'd0) ? 16'hffff : pred_sum[15:0];
    end
  end

endmodule
