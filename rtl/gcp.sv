// Ground-clutter predictor
module gcp #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  input  logic        fill_tvalid,
  output logic        fill_tready,
  input  logic [31:0] fill_tdata,
  input  logic [7:0]  fill_tuser,
  input  logic        fill_tlast,

  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [31:0] ret_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [33:0] out_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic clk;
  logic rst_n;
  logic test_en;

  assign clk = core_clk;
  assign test_en = scan_en;

  // The flow stitches the chains and drives scan_out
  assign scan_out = 4'd0;

  // Core reset
  gcp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Register file and configuration
  logic         write_valid;
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic         read_valid;
  logic [15:0]  read_address;
  logic [31:0]  read_data;
  logic         ring_drop_set;
  logic         hold;
  logic [15:0]  range_offset;
  logic [15:0]  curv_coeff;
  logic [15:0]  cal_a;
  logic [15:0]  cal_b;
  logic [15:0]  level_tol;
  logic [15:0]  ratio_tol;
  logic [15:0]  clutter_floor;
  logic         bs_write;
  logic [4:0]   bs_index;
  logic [15:0]  bs_data;
  logic         pattern_write;
  logic [7:0]   pattern_address;
  logic [31:0]  pattern_data;
  logic         idle;
  logic [2:0]   miss_add;
  logic         stall_add;
  logic         beam_start;
  logic         tile_error_set;
  logic [15:0]  tag_valid;
  logic [127:0] tag_value;

  gcp_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_data      (read_data),
    .ring_drop_set  (ring_drop_set)
  );

  gcp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_data       (read_data),
    .hold            (hold),
    .range_offset    (range_offset),
    .curv_coeff      (curv_coeff),
    .cal_a           (cal_a),
    .cal_b           (cal_b),
    .level_tol       (level_tol),
    .ratio_tol       (ratio_tol),
    .clutter_floor   (clutter_floor),
    .bs_write        (bs_write),
    .bs_index        (bs_index),
    .bs_data         (bs_data),
    .pattern_write   (pattern_write),
    .pattern_address (pattern_address),
    .pattern_data    (pattern_data),
    .idle            (idle),
    .miss_add        (miss_add),
    .stall_add       (stall_add),
    .beam_start      (beam_start),
    .tile_error_set  (tile_error_set),
    .ring_drop_set   (ring_drop_set),
    .tag_valid       (tag_valid),
    .tag_value       (tag_value)
  );

  // Sequencer
  logic               ret_written;
  logic               out_taken;
  logic [3:0]         tlast_count;
  logic               tlast_accept;
  logic [3:0]         tile_done_count;
  logic               stall;
  logic               issue;
  logic               issue_first;
  logic [LANES-1:0]   step_carry;
  logic [14:0]        first_x;
  logic [14:0]        first_y;
  logic [14:0]        cross_step_x;
  logic [14:0]        cross_step_y;
  logic [14:0]        step_x_same;
  logic [14:0]        step_x_carry;
  logic [14:0]        step_y_same;
  logic [14:0]        step_y_carry;
  logic [LANES-1:0]   c0_sample_valid;
  logic               c1_load;
  logic               c1_valid;
  logic [11:0]        c1_sample;
  logic [LANES-1:0]   c1_sample_valid;
  logic [11:0]        c1_alt;
  logic [5:0]         c1_tilt_a;
  logic [5:0]         c1_tilt_b;
  logic               bin_advance;
  logic [15:0]        low_recip;
  logic [4:0]         low_shift;
  logic [15:0]        low_curv;
  logic [15:0]        high_recip;
  logic [4:0]         high_shift;
  logic [15:0]        high_curv;
  logic               front_busy;
  logic               beam_running;

  gcp_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .hold            (hold),
    .range_offset    (range_offset),
    .curv_coeff      (curv_coeff),
    .ret_written     (ret_written),
    .out_taken       (out_taken),
    .tlast_count     (tlast_count),
    .tlast_accept    (tlast_accept),
    .tile_done_count (tile_done_count),
    .stall           (stall),
    .issue           (issue),
    .issue_first     (issue_first),
    .step_carry      (step_carry),
    .first_x         (first_x),
    .first_y         (first_y),
    .cross_step_x    (cross_step_x),
    .cross_step_y    (cross_step_y),
    .step_x_same     (step_x_same),
    .step_x_carry    (step_x_carry),
    .step_y_same     (step_y_same),
    .step_y_carry    (step_y_carry),
    .c0_sample_valid (c0_sample_valid),
    .c1_load         (c1_load),
    .c1_valid        (c1_valid),
    .c1_sample       (c1_sample),
    .c1_sample_valid (c1_sample_valid),
    .c1_alt          (c1_alt),
    .c1_tilt_a       (c1_tilt_a),
    .c1_tilt_b       (c1_tilt_b),
    .bin_advance     (bin_advance),
    .low_recip       (low_recip),
    .low_shift       (low_shift),
    .low_curv        (low_curv),
    .high_recip      (high_recip),
    .high_shift      (high_shift),
    .high_curv       (high_curv),
    .front_busy      (front_busy),
    .beam_running    (beam_running),
    .beam_start      (beam_start)
  );

  // Lane front ends and tags
  logic [8*LANES-1:0] lookup_tile;
  logic [15*LANES-1:0] lookup_pair;
  logic [LANES-1:0]   lookup_hit;
  logic [4*LANES-1:0] lookup_slot;
  logic [LANES-1:0]   c1_hit;
  logic [4*LANES-1:0] c1_bank;
  logic [9*LANES-1:0] c1_word;
  logic [LANES-1:0]   c1_half;
  logic               tag_clear;
  logic [3:0]         tag_clear_slot;
  logic               tag_set;
  logic [3:0]         tag_set_slot;
  logic [7:0]         tag_set_value;

  gcp_tile_tags #(
    .LANES (LANES)
  ) u_tags (
    .clk         (clk),
    .rst_n       (rst_n),
    .lookup_tile (lookup_tile),
    .lookup_hit  (lookup_hit),
    .lookup_slot (lookup_slot),
    .clear       (tag_clear),
    .clear_slot  (tag_clear_slot),
    .set         (tag_set),
    .set_slot    (tag_set_slot),
    .set_tag     (tag_set_value),
    .tag_valid   (tag_valid),
    .tag_value   (tag_value)
  );

  // Tile fill
  logic        write_request;
  logic [3:0]  write_bank;
  logic [8:0]  write_bank_address;
  logic [31:0] write_bank_data;
  logic        write_grant;

  gcp_fill #(
    .LANES (LANES)
  ) u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_tready),
    .fill_tdata      (fill_tdata),
    .fill_tuser      (fill_tuser),
    .fill_tlast      (fill_tlast),
    .tag_valid       (tag_valid),
    .tag_value       (tag_value),
    .tag_clear       (tag_clear),
    .tag_clear_slot  (tag_clear_slot),
    .tag_set         (tag_set),
    .tag_set_slot    (tag_set_slot),
    .tag_set_value   (tag_set_value),
    .c1_valid        (c1_valid),
    .c1_hit          (c1_hit),
    .c1_word         (c1_word),
    .write_request   (write_request),
    .write_bank      (write_bank),
    .write_address   (write_bank_address),
    .write_data      (write_bank_data),
    .write_grant     (write_grant),
    .tile_error_set  (tile_error_set),
    .tlast_count     (tlast_count),
    .tlast_accept    (tlast_accept),
    .tile_done_count (tile_done_count)
  );

  // Bank arbiter
  logic             advance;
  logic [LANES-1:0] grant_ro;
  logic [LANES-1:0] grant_rw;
  logic [LANES-1:0] port_ro_lane;
  logic [LANES-1:0] port_rw_lane;

  gcp_bank_arb #(
    .LANES (LANES)
  ) u_arb (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .c1_load         (c1_load),
    .lookup_pair     (lookup_pair),
    .c1_valid        (c1_valid),
    .c1_sample_valid (c1_sample_valid),
    .c1_hit          (c1_hit),
    .c1_bank         (c1_bank),
    .write_request   (write_request),
    .write_bank      (write_bank),
    .stall           (stall),
    .advance         (advance),
    .grant_ro        (grant_ro),
    .grant_rw        (grant_rw),
    .port_ro_lane    (port_ro_lane),
    .port_rw_lane    (port_rw_lane),
    .write_grant     (write_grant),
    .miss_add        (miss_add),
    .stall_add       (stall_add)
  );

  // Terrain banks
  logic [3:0]   bank_ro_enable;
  logic [35:0]  bank_ro_address;
  logic [127:0] bank_ro_data;
  logic [3:0]   bank_rw_enable;
  logic [3:0]   bank_rw_write;
  logic [35:0]  bank_rw_address;
  logic [31:0]  bank_rw_write_data;
  logic [127:0] bank_rw_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    gcp_sram_512x32 u_bank (
      .clk           (clk),
      .test_enable   (test_en),
      .rw_enable     (bank_rw_enable[bank]),
      .rw_write      (bank_rw_write[bank]),
      .rw_byte_mask  (4'hf),
      .rw_address    (bank_rw_address[9*bank +: 9]),
      .rw_write_data (bank_rw_write_data),
      .rw_read_data  (bank_rw_data[32*bank +: 32]),
      .ro_enable     (bank_ro_enable[bank]),
      .ro_address    (bank_ro_address[9*bank +: 9]),
      .ro_read_data  (bank_ro_data[32*bank +: 32])
    );
  end

  // Gather crossbar and the C3 group register
  logic                group_valid;
  logic [11:0]         group_alt;
  logic [5:0]          group_tilt_a;
  logic [5:0]          group_tilt_b;
  logic [LANES-1:0]    sample_valid;
  logic [LANES-1:0]    sample_hit;
  logic [16*LANES-1:0] sample_elev;
  logic [9*LANES-1:0]  sample_bin;
  logic [LANES-1:0]    sample_last;
  logic [16*LANES-1:0] sample_recip;
  logic [5*LANES-1:0]  sample_shift;
  logic [16*LANES-1:0] sample_curv;

  gcp_gather_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .advance            (advance),
    .grant_ro           (grant_ro),
    .grant_rw           (grant_rw),
    .port_ro_lane       (port_ro_lane),
    .port_rw_lane       (port_rw_lane),
    .c1_hit             (c1_hit),
    .c1_bank            (c1_bank),
    .c1_word            (c1_word),
    .c1_half            (c1_half),
    .c1_sample          (c1_sample),
    .c1_sample_valid    (c1_sample_valid),
    .c1_alt             (c1_alt),
    .c1_tilt_a          (c1_tilt_a),
    .c1_tilt_b          (c1_tilt_b),
    .write_grant        (write_grant),
    .write_bank         (write_bank),
    .write_address      (write_bank_address),
    .write_data         (write_bank_data),
    .bank_ro_enable     (bank_ro_enable),
    .bank_ro_address    (bank_ro_address),
    .bank_ro_data       (bank_ro_data),
    .bank_rw_enable     (bank_rw_enable),
    .bank_rw_write      (bank_rw_write),
    .bank_rw_address    (bank_rw_address),
    .bank_rw_write_data (bank_rw_write_data),
    .bank_rw_data       (bank_rw_data),
    .low_recip          (low_recip),
    .low_shift          (low_shift),
    .low_curv           (low_curv),
    .high_recip         (high_recip),
    .high_shift         (high_shift),
    .high_curv          (high_curv),
    .bin_advance        (bin_advance),
    .group_valid        (group_valid),
    .group_alt          (group_alt),
    .group_tilt_a       (group_tilt_a),
    .group_tilt_b       (group_tilt_b),
    .sample_valid       (sample_valid),
    .sample_hit         (sample_hit),
    .sample_elev        (sample_elev),
    .sample_bin         (sample_bin),
    .sample_last        (sample_last),
    .sample_recip       (sample_recip),
    .sample_shift       (sample_shift),
    .sample_curv        (sample_curv),
    .busy               (front_busy)
  );

  // Lanes
  logic [LANES-1:0]    lane_group;
  logic [LANES-1:0]    lane_valid;
  logic [9*LANES-1:0]  lane_bin;
  logic [LANES-1:0]    lane_last;
  logic [20*LANES-1:0] lane_power_a;
  logic [20*LANES-1:0] lane_power_b;
  logic [LANES-1:0]    lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    gcp_lane_front #(
      .LANE (lane)
    ) u_front (
      .clk          (clk),
      .test_en      (test_en),
      .issue        (issue),
      .issue_first  (issue_first),
      .step_carry   (step_carry[lane]),
      .first_x      (first_x),
      .first_y      (first_y),
      .cross_step_x (cross_step_x),
      .cross_step_y (cross_step_y),
      .step_x_same  (step_x_same),
      .step_x_carry (step_x_carry),
      .step_y_same  (step_y_same),
      .step_y_carry (step_y_carry),
      .lookup_tile  (lookup_tile[8*lane +: 8]),
      .lookup_pair  (lookup_pair[15*lane +: 15]),
      .lookup_hit   (lookup_hit[lane]),
      .lookup_slot  (lookup_slot[4*lane +: 4]),
      .sample_valid (c0_sample_valid[lane]),
      .c1_load      (c1_load),
      .c1_hit       (c1_hit[lane]),
      .c1_bank      (c1_bank[4*lane +: 4]),
      .c1_word      (c1_word[9*lane +: 9]),
      .c1_half      (c1_half[lane])
    );

    gcp_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_en         (test_en),
      .in_group        (group_valid),
      .in_valid        (sample_valid[lane]),
      .in_hit          (sample_hit[lane]),
      .in_elev         (sample_elev[16*lane +: 16]),
      .in_bin          (sample_bin[9*lane +: 9]),
      .in_last         (sample_last[lane]),
      .in_recip        (sample_recip[16*lane +: 16]),
      .in_shift        (sample_shift[5*lane +: 5]),
      .in_curv         (sample_curv[16*lane +: 16]),
      .in_alt          (group_alt),
      .in_tilt_a       (group_tilt_a),
      .in_tilt_b       (group_tilt_b),
      .bs_write        (bs_write),
      .bs_index        (bs_index),
      .bs_data         (bs_data),
      .pattern_write   (pattern_write),
      .pattern_address (pattern_address),
      .pattern_data    (pattern_data),
      .out_group       (lane_group[lane]),
      .out_valid       (lane_valid[lane]),
      .out_bin         (lane_bin[9*lane +: 9]),
      .out_last        (lane_last[lane]),
      .out_power_a     (lane_power_a[20*lane +: 20]),
      .out_power_b     (lane_power_b[20*lane +: 20]),
      .busy            (lane_busy[lane])
    );
  end

  // Bin unit
  logic        bin_valid;
  logic [8:0]  bin_index;
  logic [15:0] pred_a;
  logic [15:0] pred_b;
  logic        bin_busy;

  gcp_bin #(
    .LANES (LANES)
  ) u_bin (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .lane_group   (lane_group),
    .lane_valid   (lane_valid),
    .lane_bin     (lane_bin),
    .lane_last    (lane_last),
    .lane_power_a (lane_power_a),
    .lane_power_b (lane_power_b),
    .range_offset (range_offset),
    .cal_a        (cal_a),
    .cal_b        (cal_b),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .pred_a       (pred_a),
    .pred_b       (pred_b),
    .busy         (bin_busy)
  );

  // Decision unit and output queue
  logic decide_busy;

  gcp_decide u_decide (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .pred_a        (pred_a),
    .pred_b        (pred_b),
    .level_tol     (level_tol),
    .ratio_tol     (ratio_tol),
    .clutter_floor (clutter_floor),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .ret_written   (ret_written),
    .out_taken     (out_taken),
    .busy          (decide_busy)
  );

  // Status
  assign idle = hold & !beam_running & !(|lane_busy) & !bin_busy & !decide_busy;

endmodule
