// Lane back end: height, depression angle, pattern gain at both tilts, backscatter and the two
// power products. A sample enters from the gather register at the end of C3 and leaves at the end
// of C9, one stage per cycle, and nothing here stalls. Each stage's data registers run on a clock
// gated by the valid bit of the sample they take. A miss runs through with zero backscatter, so its
// power is zero at both tilts. Its height is forced to zero as well, which keeps the gathered
// elevation of a miss (stale, or unknown after reset) off the pattern address.
module gcp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        in_group,
  input  logic        in_valid,
  input  logic        in_hit,
  input  logic [15:0] in_elev,
  input  logic [8:0]  in_bin,
  input  logic        in_last,
  input  logic [15:0] in_recip,
  input  logic [4:0]  in_shift,
  input  logic [15:0] in_curv,
  input  logic [11:0] in_alt,
  input  logic [5:0]  in_tilt_a,
  input  logic [5:0]  in_tilt_b,

  input  logic        bs_write,
  input  logic [4:0]  bs_index,
  input  logic [15:0] bs_data,
  input  logic        pattern_write,
  input  logic [7:0]  pattern_address,
  input  logic [31:0] pattern_data,

  output logic        out_group,
  output logic        out_valid,
  output logic [8:0]  out_bin,
  output logic        out_last,
  output logic [19:0] out_power_a,
  output logic [19:0] out_power_b,
  output logic        busy
);

  // Stage control
  logic       sample;
  logic [9:4] stage_group;
  logic [9:4] stage_valid;
  logic [9:4] stage_clk;

  assign sample = in_group && in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_group <= '0;
      stage_valid <= '0;
    end else begin
      stage_group <= {stage_group[8:4], in_group};
      stage_valid <= {stage_valid[8:4], sample};
    end
  end

  gcp_clock_gate u_gate_c4 (
    .clk         (clk),
    .enable      (sample),
    .test_enable (test_en),
    .gated_clk   (stage_clk[4])
  );

  for (genvar stage = 5; stage <= 9; stage++) begin : gen_gate
    gcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (test_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign out_group = stage_group[9];
  assign out_valid = stage_valid[9];
  assign busy      = |stage_group;

  // Table write registers
  logic        bs_write_q;
  logic [4:0]  bs_index_q;
  logic [15:0] bs_data_q;
  logic        pattern_write_q;
  logic [7:0]  pattern_address_q;
  logic [31:0] pattern_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_write_q <= 1'b0;
    end else begin
      bs_write_q <= bs_write;
    end
  end

  // No reset: the pattern table's port controls must not change with an asynchronous reset, and
  // a write answered before the reset still reaches the table.
  always_ff @(posedge clk) begin
    pattern_write_q <= pattern_write;
  end

  always_ff @(posedge clk) begin
    bs_index_q        <= bs_index;
    bs_data_q         <= bs_data;
    pattern_address_q <= pattern_address;
    pattern_data_q    <= pattern_data;
  end

  // C4: height above terrain
  logic [16:0] height_difference;
  logic [15:0] height;
  logic [7:0]  recip_negative;
  logic [7:0]  recip_single;
  logic [7:0]  recip_double;
  logic        recip_top;
  logic [16:0] recip_extended;
  logic [3:0]  exponent_c4;
  logic [15:0] curv_c4;
  logic [5:0]  tilt_a_c4;
  logic [5:0]  tilt_b_c4;
  logic        hit_c4;
  logic [8:0]  bin_c4;
  logic        last_c4;

  assign height_difference = {1'b0, in_alt, 4'd0} - {1'b0, in_elev};

  // Radix-4 Booth digits of RECIP, encoded here because C4 has time to spare
  assign recip_extended = {in_recip, 1'b0};

  always_ff @(posedge stage_clk[4]) begin
    for (int digit = 0; digit < 8; digit++) begin
      recip_negative[digit] <= recip_extended[2*digit+2];
      recip_single[digit]   <= recip_extended[2*digit+1] ^ recip_extended[2*digit];
      recip_double[digit]   <= recip_extended[2*digit+2] ? !recip_extended[2*digit+1] && !recip_extended[2*digit] : recip_extended[2*digit+1] && recip_extended[2*digit];
    end
    recip_top <= in_recip[15];
  end

  always_ff @(posedge stage_clk[4]) begin
    height      <= (in_hit && !height_difference[16]) ? height_difference[15:0] : 16'd0;
    exponent_c4 <= 4'(in_shift - 5'd14);
    curv_c4     <= in_curv;
    tilt_a_c4   <= in_tilt_a;
    tilt_b_c4   <= in_tilt_b;
    hit_c4      <= in_hit;
    bin_c4      <= in_bin;
    last_c4     <= in_last;
  end

  // C5: range product with the curvature term
  // The curvature term joins the product's sum shifted up by 14 + e, which gives exactly
  // (h * RECIP >> (e + 14)) + curv once the sum is shifted down again. Only the shift by 14
  // is done here, so the multiplier and its final adder have the cycle to themselves.
  // Each negative Booth row carries an inverted sign bit in place of its sign extension, and
  // BOOTH_OFFSET takes back the 2^(17 + 2j) of the eight signed rows. The sum is exact modulo 2^46.
  localparam logic [45:0] BOOTH_OFFSET = 46'h3fff_5556_0000;

  logic [45:0] product_rows [10];
  logic [45:0] product_sum;
  logic [30:0] curvature;
  logic [31:0] scaled_sum;
  logic [3:0]  exponent_c5;
  logic [6:0]  tilt_offset_a;
  logic [6:0]  tilt_offset_b;
  logic        hit_c5;
  logic [8:0]  bin_c5;
  logic        last_c5;

  assign curvature = {15'd0, curv_c4} << exponent_c4;

  always_comb begin
    logic [16:0] magnitude;
    for (int digit = 0; digit < 8; digit++) begin
      magnitude = recip_single[digit] ? {1'b0, height} : recip_double[digit] ? {height, 1'b0} : 17'd0;
      product_rows[digit] = 46'({!recip_negative[digit], magnitude ^ {17{recip_negative[digit]}}}) << (2 * digit);
    end
    product_rows[8] = recip_top ? {14'd0, height, 16'd0} : 46'd0;
    product_rows[9] = BOOTH_OFFSET;
    for (int digit = 0; digit < 8; digit++) begin
      product_rows[9][2*digit] = recip_negative[digit];
    end
  end

  always_comb begin
    product_sum = {1'b0, curvature, 14'd0};
    for (int row = 0; row < 10; row++) begin
      product_sum = product_sum + product_rows[row];
    end
  end

  // 256 - 8 * tilt is (32 - tilt) * 8, which lies between 8 and 512.
  always_ff @(posedge stage_clk[5]) begin
    scaled_sum    <= 32'(product_sum >> 14);
    exponent_c5   <= exponent_c4;
    tilt_offset_a <= 7'd32 - {tilt_a_c4[5], tilt_a_c4};
    tilt_offset_b <= 7'd32 - {tilt_b_c4[5], tilt_b_c4};
    hit_c5        <= hit_c4;
    bin_c5        <= bin_c4;
    last_c5       <= last_c4;
  end

  // C6: depression angle, pattern offsets and addresses, backscatter index
  // A depression angle that clamps at 4095 saturates both offsets at 511 and the backscatter
  // index at 31, so the clamp acts on those directly and the angle itself is never formed.
  logic [31:0] overflow_mask;
  logic        overflow;
  logic [11:0] depression;
  logic [9:0]  offset_a_high;
  logic [9:0]  offset_b_high;
  logic [8:0]  offset_a;
  logic [8:0]  offset_b;
  logic        select_a;
  logic        select_b;
  logic [4:0]  backscatter_index;
  logic        hit_c6;
  logic [8:0]  bin_c6;
  logic        last_c6;

  assign overflow_mask = 32'hffff_f000 << exponent_c5;
  assign overflow      = |(scaled_sum & overflow_mask);
  assign depression    = 12'(scaled_sum >> exponent_c5);
  assign offset_a_high = {1'b0, depression[11:3]} + {3'd0, tilt_offset_a};
  assign offset_b_high = {1'b0, depression[11:3]} + {3'd0, tilt_offset_b};
  assign offset_a      = (overflow || offset_a_high[9:6] != 4'd0) ? 9'd511 : {offset_a_high[5:0], depression[2:0]};
  assign offset_b      = (overflow || offset_b_high[9:6] != 4'd0) ? 9'd511 : {offset_b_high[5:0], depression[2:0]};

  always_ff @(posedge stage_clk[6]) begin
    select_a          <= offset_a[0];
    select_b          <= offset_b[0];
    backscatter_index <= (overflow || depression[11:10] != 2'd0) ? 5'd31 : depression[9:5];
    hit_c6            <= hit_c5;
    bin_c6            <= bin_c5;
    last_c6           <= last_c5;
  end

  // Pattern table
  // Tilt A reads on the read-write port, which takes table writes while the block is idle.
  logic [31:0] pattern_word_a;
  logic [31:0] pattern_word_b;

  gcp_sram_256x32 u_pattern (
    .clk           (clk),
    .test_enable   (test_en),
    .rw_enable     (stage_valid[5] || pattern_write_q),
    .rw_write      (pattern_write_q),
    .rw_byte_mask  (4'hf),
    .rw_address    (pattern_write_q ? pattern_address_q : offset_a[8:1]),
    .rw_write_data (pattern_data_q),
    .rw_read_data  (pattern_word_a),
    .ro_enable     (stage_valid[5]),
    .ro_address    (offset_b[8:1]),
    .ro_read_data  (pattern_word_b)
  );

  // Backscatter table
  logic [15:0] backscatter_table [32];

  for (genvar entry = 0; entry < 32; entry++) begin : gen_backscatter
    logic        entry_clk;
    logic [15:0] entry_value;

    gcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bs_write_q && bs_index_q == 5'(entry)),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= 16'd0;
      end else begin
        entry_value <= bs_data_q;
      end
    end

    assign backscatter_table[entry] = entry_value;
  end

  // C7: gains and backscatter
  logic [15:0] gain_a;
  logic [15:0] gain_b;
  logic [15:0] backscatter;
  logic [8:0]  bin_c7;
  logic        last_c7;

  always_ff @(posedge stage_clk[7]) begin
    gain_a      <= select_a ? pattern_word_a[31:16] : pattern_word_a[15:0];
    gain_b      <= select_b ? pattern_word_b[31:16] : pattern_word_b[15:0];
    backscatter <= hit_c6 ? backscatter_table[backscatter_index] : 16'd0;
    bin_c7      <= bin_c6;
    last_c7     <= last_c6;
  end

  // C8: partial products on each backscatter byte
  // The low product's bits 7:0 sit below the high product's shift, so they can't carry.
  logic [23:0] low_product_a;
  logic [23:0] low_product_b;
  logic [15:0] low_a;
  logic [15:0] low_b;
  logic [23:0] high_a;
  logic [23:0] high_b;
  logic [8:0]  bin_c8;
  logic        last_c8;

  assign low_product_a = 24'(gain_a) * 24'(backscatter[7:0]);
  assign low_product_b = 24'(gain_b) * 24'(backscatter[7:0]);

  always_ff @(posedge stage_clk[8]) begin
    low_a   <= 16'(low_product_a >> 8);
    low_b   <= 16'(low_product_b >> 8);
    high_a  <= 24'(gain_a) * 24'(backscatter[15:8]);
    high_b  <= 24'(gain_b) * 24'(backscatter[15:8]);
    bin_c8  <= bin_c7;
    last_c8 <= last_c7;
  end

  // C9: power at both tilts
  logic [23:0] power_sum_a;
  logic [23:0] power_sum_b;

  assign power_sum_a = high_a + {8'd0, low_a};
  assign power_sum_b = high_b + {8'd0, low_b};

  always_ff @(posedge stage_clk[9]) begin
    out_power_a <= 20'(power_sum_a >> 4);
    out_power_b <= 20'(power_sum_b >> 4);
    out_bin     <= bin_c8;
    out_last    <= last_c8;
  end

endmodule
