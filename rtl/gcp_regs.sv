// Core register file behind the register ring
module gcp_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [15:0]  write_address,
  input  logic [31:0]  write_data,
  input  logic         read_valid,
  input  logic [15:0]  read_address,
  output logic [31:0]  read_data,
  output logic         hold,
  output logic [15:0]  range_offset,
  output logic [15:0]  curv_coeff,
  output logic [15:0]  cal_a,
  output logic [15:0]  cal_b,
  output logic [15:0]  level_tol,
  output logic [15:0]  ratio_tol,
  output logic [15:0]  clutter_floor,
  output logic         bs_write,
  output logic [4:0]   bs_index,
  output logic [15:0]  bs_data,
  output logic         pattern_write,
  output logic [7:0]   pattern_address,
  output logic [31:0]  pattern_data,
  input  logic         idle,
  input  logic [2:0]   miss_add,
  input  logic         stall_add,
  input  logic         beam_start,
  input  logic         tile_error_set,
  input  logic         ring_drop_set,
  input  logic [15:0]  tag_valid,
  input  logic [127:0] tag_value
);

  localparam logic [31:0] IDENTITY = 32'h4743_0000 + LANES;

  localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_MISS_COUNT = 16'h0002;
  localparam logic [15:0] ADDRESS_STALL_COUNT = 16'h0003;
  localparam logic [15:0] ADDRESS_BEAM_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_ID = 16'h0005;
  localparam logic [15:0] ADDRESS_RANGE_OFFSET = 16'h0010;
  localparam logic [15:0] ADDRESS_CURV_COEFF = 16'h0011;
  localparam logic [15:0] ADDRESS_CAL_A = 16'h0012;
  localparam logic [15:0] ADDRESS_CAL_B = 16'h0013;
  localparam logic [15:0] ADDRESS_LEVEL_TOL = 16'h0014;
  localparam logic [15:0] ADDRESS_RATIO_TOL = 16'h0015;
  localparam logic [15:0] ADDRESS_CLUTTER_FLOOR = 16'h0016;

  // write decode
  logic config_hit;
  logic backscatter_hit;
  logic pattern_hit;
  logic config_write;
  logic config_dropped;
  logic status_write;
  logic miss_clear;
  logic stall_clear;
  logic beam_clear;

  assign config_hit = write_address >= ADDRESS_RANGE_OFFSET && write_address <= ADDRESS_CLUTTER_FLOOR;
  assign backscatter_hit = write_address[15:5] == 11'h001;
  assign pattern_hit = write_address[15:8] == 8'h01;

  // configuration and tables only while idle
  assign config_write = write_valid && (config_hit || backscatter_hit || pattern_hit) && idle;
  assign config_dropped = write_valid && (config_hit || backscatter_hit || pattern_hit) && !idle;

  assign status_write = write_valid && write_address == ADDRESS_STATUS;
  assign miss_clear = write_valid && write_address == ADDRESS_MISS_COUNT;
  assign stall_clear = write_valid && write_address == ADDRESS_STALL_COUNT;
  assign beam_clear = write_valid && write_address == ADDRESS_BEAM_COUNT;

  // control and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      range_offset <= 16'd64;
      curv_coeff <= 16'd694;
      cal_a <= 16'd0;
      cal_b <= 16'd0;
      level_tol <= 16'd0;
      ratio_tol <= 16'd0;
      clutter_floor <= 16'hFFFF;
    end else begin
      if (write_valid && write_address == ADDRESS_CTRL) hold <= write_data[0];
      if (config_write && write_address == ADDRESS_RANGE_OFFSET) range_offset <= write_data[15:0];
      if (config_write && write_address == ADDRESS_CURV_COEFF) curv_coeff <= write_data[15:0];
      if (config_write && write_address == ADDRESS_CAL_A) cal_a <= write_data[15:0];
      if (config_write && write_address == ADDRESS_CAL_B) cal_b <= write_data[15:0];
      if (config_write && write_address == ADDRESS_LEVEL_TOL) level_tol <= write_data[15:0];
      if (config_write && write_address == ADDRESS_RATIO_TOL) ratio_tol <= write_data[15:0];
      if (config_write && write_address == ADDRESS_CLUTTER_FLOOR) clutter_floor <= write_data[15:0];
    end
  end

  // Sticky status bits. A new event wins over a clearing write in the same cycle, so none is lost.
  logic cfg_error;
  logic ring_drop;
  logic tile_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_error <= 1'b0;
      ring_drop <= 1'b0;
      tile_error <= 1'b0;
    end else begin
      cfg_error <= config_dropped || (cfg_error && !(status_write && write_data[8]));
      ring_drop <= ring_drop_set || (ring_drop && !(status_write && write_data[9]));
      tile_error <= tile_error_set || (tile_error && !(status_write && write_data[10]));
    end
  end

  // Counters. A clearing write still counts the events of its own cycle.
  logic [31:0] miss_count;
  logic [31:0] stall_count;
  logic [31:0] beam_count;

  // beam_start comes late, behind the bank arbitration's stall, so we add the one ahead of it and
  // let beam_start only select. keep stops synthesis from folding it back into the carry chain.
  logic [31:0] beam_base;
  (* keep *) logic [31:0] beam_next;

  assign beam_base = beam_clear ? 32'd0 : beam_count;
  assign beam_next = beam_base + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count <= 32'd0;
      stall_count <= 32'd0;
      beam_count <= 32'd0;
    end else begin
      miss_count <= (miss_clear ? 32'd0 : miss_count) + {29'd0, miss_add};
      stall_count <= (stall_clear ? 32'd0 : stall_count) + {31'd0, stall_add};
      beam_count <= beam_start ? beam_next : beam_base;
    end
  end

  // table write strobes, one cycle, to every lane
  logic [7:0]  table_address;
  logic [31:0] table_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_write <= 1'b0;
    end else begin
      bs_write <= config_write && backscatter_hit;
    end
  end

  // A pattern write is answered on the ring before the tables take it, and the tables outlive a core
  // reset, so its strobe has no reset: an answered write always completes. The reset clears
  // write_valid, so the strobe is low from the second edge of a reset on.
  always_ff @(posedge clk) begin
    pattern_write <= config_write && pattern_hit;
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      table_address <= write_address[7:0];
      table_data <= write_data;
    end
  end

  assign bs_index = table_address[4:0];
  assign bs_data = table_data[15:0];
  assign pattern_address = table_address;
  assign pattern_data = table_data;

  // read mux
  logic [31:0] read_value;
  logic [3:0]  tag_slot;

  assign tag_slot = read_address[3:0];

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDRESS_CTRL: read_value = {31'd0, hold};
      ADDRESS_STATUS: read_value = {21'd0, tile_error, ring_drop, cfg_error, 7'd0, idle};
      ADDRESS_MISS_COUNT: read_value = miss_count;
      ADDRESS_STALL_COUNT: read_value = stall_count;
      ADDRESS_BEAM_COUNT: read_value = beam_count;
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_RANGE_OFFSET: read_value = {16'd0, range_offset};
      ADDRESS_CURV_COEFF: read_value = {16'd0, curv_coeff};
      ADDRESS_CAL_A: read_value = {16'd0, cal_a};
      ADDRESS_CAL_B: read_value = {16'd0, cal_b};
      ADDRESS_LEVEL_TOL: read_value = {16'd0, level_tol};
      ADDRESS_RATIO_TOL: read_value = {16'd0, ratio_tol};
      ADDRESS_CLUTTER_FLOOR: read_value = {16'd0, clutter_floor};
      default: begin
        if (read_address[15:4] == 12'h004) read_value = {23'd0, tag_valid[tag_slot], tag_value[8*tag_slot +: 8]};
      end
    endcase
  end

  // Loaded only by a read and without reset: the ring takes the word a few ring_clk cycles later, and a
  // core reset in between must not change it.
  always_ff @(posedge clk) begin
    if (read_valid) read_data <= read_value;
  end

endmodule
