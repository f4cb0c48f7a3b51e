// Decision unit: holds the measured returns in a circular 512-word buffer, compares each bin's
// prediction with its return, and queues the result for the south pins. A bin reads its return
// in the cycle it arrives, takes the data one cycle later, and reaches the output queue two cycles
// after that. The sequencer admits a bin only when its return is stored and a queue place is
// reserved, so a bin never waits here and the queue never overflows.
module gcp_decide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        bin_valid,
  input  logic [8:0]  bin_index,
  input  logic [15:0] pred_a,
  input  logic [15:0] pred_b,

  input  logic [15:0] level_tol,
  input  logic [15:0] ratio_tol,
  input  logic [15:0] clutter_floor,

  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [31:0] ret_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [33:0] out_data,

  output logic        ret_written,
  output logic        out_taken,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 15;

  // Configuration copies
  logic [15:0] level_tol_q;
  logic [15:0] ratio_tol_q;
  logic [15:0] clutter_floor_q;

  always_ff @(posedge clk) begin
    level_tol_q     <= level_tol;
    ratio_tol_q     <= ratio_tol;
    clutter_floor_q <= clutter_floor;
  end

  // Return intake at the north pins
  logic        accept;
  logic        ret_valid_q;
  logic [31:0] ret_data_q;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  ret_count;
  logic [9:0]  ret_count_next;
  logic        read_valid;

  assign accept = ret_valid && ret_ready;

  always_ff @(posedge clk) begin
    ret_data_q <= ret_data;
  end

  // A word counts from its acceptance until its read data is taken, so its place is
  // written again only after it was read.
  assign ret_count_next = ret_count + 10'(accept) - 10'(read_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q   <= 1'b0;
      ret_ready     <= 1'b0;
      ret_written   <= 1'b0;
      ret_count     <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
    end else begin
      ret_valid_q   <= accept;
      ret_ready     <= ret_count_next != 10'd512;
      ret_written   <= ret_valid_q;
      ret_count     <= ret_count_next;
      write_pointer <= write_pointer + 9'(ret_valid_q);
      read_pointer  <= read_pointer + 9'(bin_valid);
      read_valid    <= bin_valid;
    end
  end

  // Return buffer
  logic [31:0] ret_word;

  /* verilator lint_off PINCONNECTEMPTY */
  gcp_sram_512x32 u_retbuf (
    .clk           (clk),
    .test_enable   (test_en),
    .rw_enable     (ret_valid_q),
    .rw_write      (1'b1),
    .rw_byte_mask  (4'hf),
    .rw_address    (write_pointer),
    .rw_write_data (ret_data_q),
    .rw_read_data  (),
    .ro_enable     (bin_valid),
    .ro_address    (read_pointer),
    .ro_read_data  (ret_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Stage control
  logic compare_valid;
  logic decide_valid;
  logic read_clk;
  logic compare_clk;
  logic decide_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      decide_valid  <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      decide_valid  <= compare_valid;
    end
  end

  assign busy = read_valid || compare_valid || decide_valid;

  gcp_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  gcp_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_en),
    .gated_clk   (compare_clk)
  );

  gcp_clock_gate u_gate_decide (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (test_en),
    .gated_clk   (decide_clk)
  );

  // Buffer read: prediction waits for the return word
  logic [15:0] read_pred_a;
  logic [15:0] read_pred_b;
  logic        read_first;

  always_ff @(posedge read_clk) begin
    read_pred_a <= pred_a;
    read_pred_b <= pred_b;
    read_first  <= bin_index == 9'd0;
  end

  logic [15:0] meas_a;
  logic [15:0] meas_b;
  logic [15:0] compare_pred_a;
  logic [15:0] compare_pred_b;
  logic        compare_first;

  always_ff @(posedge compare_clk) begin
    meas_a         <= ret_word[15:0];
    meas_b         <= ret_word[31:16];
    compare_pred_a <= read_pred_a;
    compare_pred_b <= read_pred_b;
    compare_first  <= read_first;
  end

  // Linear differences and level differences
  function automatic logic [31:0] linear(input logic [15:0] level);
    logic [42:0] scaled;
    scaled = 43'({1'b1, level[10:0]}) << level[15:11];
    return 32'(scaled >> 11);
  endfunction

  logic [32:0] difference_a;
  logic [32:0] difference_b;
  logic [16:0] level_difference;
  logic [17:0] ratio_difference;
  logic [31:0] excess_a;
  logic [31:0] excess_b;
  logic [15:0] level_distance;
  logic [16:0] ratio_distance;
  logic        above_floor;
  logic        decide_first;

  assign difference_a     = {1'b0, linear(meas_a)} - {1'b0, linear(compare_pred_a)};
  assign difference_b     = {1'b0, linear(meas_b)} - {1'b0, linear(compare_pred_b)};
  assign level_difference = {1'b0, meas_a} - {1'b0, compare_pred_a};
  assign ratio_difference = {2'b0, meas_a} - {2'b0, meas_b} - {2'b0, compare_pred_a} + {2'b0, compare_pred_b};

  always_ff @(posedge decide_clk) begin
    excess_a       <= difference_a[32] ? 32'd0 : difference_a[31:0];
    excess_b       <= difference_b[32] ? 32'd0 : difference_b[31:0];
    level_distance <= level_difference[16] ? 16'(17'd0 - level_difference) : level_difference[15:0];
    ratio_distance <= ratio_difference[17] ? 17'(18'd0 - ratio_difference) : ratio_difference[16:0];
    above_floor    <= compare_pred_a >= clutter_floor_q;
    decide_first   <= compare_first;
  end

  // Match and mask
  logic        clutter;
  logic [15:0] out_level_a;
  logic [15:0] out_level_b;
  logic [33:0] result;

  assign clutter = level_distance <= level_tol_q && ratio_distance <= {1'b0, ratio_tol_q} && above_floor;

  gcp_log2 #(.WIDTH(32)) u_log_a (
    .value (excess_a),
    .level (out_level_a)
  );

  gcp_log2 #(.WIDTH(32)) u_log_b (
    .value (excess_b),
    .level (out_level_b)
  );

  assign result = clutter ? {decide_first, 33'h100000000} : {decide_first, 1'b0, out_level_b, out_level_a};

  // Output queue: the output register and fifteen places behind it
  logic       load_output;
  logic       queue_empty;
  logic       queue_read;
  logic       queue_write;
  logic       bypass;
  logic [3:0] queue_count;
  logic [3:0] queue_read_pointer;
  logic [3:0] queue_write_pointer;
  logic [33:0] queue [QUEUE_DEPTH];
  logic       output_clk;

  assign load_output = !out_valid || out_ready;
  assign queue_empty = queue_count == 4'd0;
  assign queue_read  = load_output && !queue_empty;
  assign bypass      = decide_valid && queue_empty && load_output;
  assign queue_write = decide_valid && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid           <= 1'b0;
      out_taken           <= 1'b0;
      queue_count         <= '0;
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
    end else begin
      if (load_output) begin
        out_valid <= !queue_empty || decide_valid;
      end
      out_taken   <= out_valid && out_ready;
      queue_count <= queue_count + 4'(queue_write) - 4'(queue_read);
      if (queue_read) begin
        queue_read_pointer <= (queue_read_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read_pointer + 4'd1;
      end
      if (queue_write) begin
        queue_write_pointer <= (queue_write_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write_pointer + 4'd1;
      end
    end
  end

  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : gen_queue
    logic        place_clk;
    logic [33:0] place_word;

    gcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write && queue_write_pointer == 4'(place)),
      .test_enable (test_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_word <= result;
    end

    assign queue[place] = place_word;
  end

  gcp_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load_output && (!queue_empty || decide_valid)),
    .test_enable (test_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= queue_empty ? result : queue[queue_read_pointer];
  end

  // Admission guarantees
  // The case equality keeps a four-state simulation quiet before reset has acted.
  always_ff @(posedge clk) begin
    if (bin_valid === 1'b1) begin
      assert (ret_count > 10'(ret_valid_q) + 10'(read_valid));
    end
    if (queue_write === 1'b1 && queue_read === 1'b0) begin
      assert (queue_count != 4'(QUEUE_DEPTH));
    end
  end

endmodule
