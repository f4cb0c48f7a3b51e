`timescale 1ns/1ps
// Pattern writes cut by a core reset across their crossing, judged by STATUS.ring_drop and every lane's table
module reset_write_tb;

  localparam int LANES = 4;

  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_PHASE = 7.3;
  localparam realtime RESET_LENGTH = 300.0;

  localparam logic [15:0] STATUS = 16'h001;
  localparam logic [15:0] ID = 16'h005;
  localparam logic [15:0] PATTERN = 16'h100;
  localparam int WORD = 52;
  localparam logic [31:0] OLD_VALUE = 32'h29b3_030c;
  localparam logic [31:0] NEW_VALUE = 32'h83e1_386f;

  localparam logic [7:0] WRITE = 8'h40;
  localparam logic [7:0] READ = 8'h80;
  localparam logic [1:0] DONE = 2'b01;
  localparam logic [1:0] REFUSED = 2'b10;
  localparam int RING_DROP = 9;

  // The node takes byte 6 on the rising edge half a cycle after the master drives it, six cycles
  // after byte 0.
  localparam realtime BYTE_6_EDGE = 6.5 * RING_PERIOD;

  // Reset positions after that edge. The odd picosecond keeps every position off the clock edges,
  // where the simulator's event order would decide.
  localparam realtime POSITION_STEP = 0.4;
  localparam realtime POSITION_START = 0.017;
  localparam int CROSSING_CYCLES = 14;

  // ring_clk edges from the release of a core reset to the next STATUS read
  localparam int RELEASE_CYCLES = 5;

  // core_clk periods, the first the specification's
  localparam int PERIODS = 5;

  function automatic realtime period_of(input int index);
    case (index)
      0: return 12.8;
      1: return 13.5;
      2: return 14.0;
      3: return 15.0;
      default: return 16.0;
    endcase
  endfunction

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        desc_ready;
  logic        fill_tready;
  logic        ret_ready;
  logic        out_valid;
  logic [33:0] out_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [3:0]  scan_out;

  gcp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (64'h0),
    .fill_tvalid    (1'b0),
    .fill_tready    (fill_tready),
    .fill_tdata     (32'h0),
    .fill_tuser     (8'h0),
    .fill_tlast     (1'b0),
    .ret_valid      (1'b0),
    .ret_ready      (ret_ready),
    .ret_data       (32'h0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  gcp_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // pattern table word in every lane
  logic [31:0] table_word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_table
    always @* table_word[lane] = dut.gen_lane[lane].u_lane.u_pattern.u_macro.mem[WORD];
  end

  // Core clock. A stretch lengthens one low phase, which sets the phase of the core clock against
  // the ring clock for the next write.
  realtime core_period = period_of(0);
  realtime core_stretch = 0.0;
  realtime core_last_rise = 0.0;
  realtime core_last_fall = 0.0;

  initial begin
    realtime low;
    forever begin
      low = core_period / 2.0 + core_stretch;
      core_stretch = 0.0;
      #(low);
      core_clk = 1'b1;
      core_last_rise = $realtime;
      #(core_period / 2.0);
      core_clk = 1'b0;
      core_last_fall = $realtime;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  function automatic realtime modulo(input realtime value, input realtime divisor);
    return value - divisor * $floor(value / divisor);
  endfunction

  // Stretch the next low phase so that a rising edge falls at the given time, which must be
  // at least two periods ahead.
  task automatic core_rise_at(input realtime target);
    realtime next_fall;
    next_fall = core_clk ? core_last_rise + core_period / 2.0 : core_last_fall + core_period;
    core_stretch = modulo(target - next_fall - core_period / 2.0, core_period);
  endtask

  // errors
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR [%0.3f ns] %s", $realtime, message);
  endtask

  // ring access
  task automatic collect(input int frame, output logic [1:0] status, output logic [31:0] data_out);
    logic [7:0] head_out;
    logic [6:0] seen;
    int sent;
    u_ring.collect(frame, head_out, data_out, seen, sent);
    status = seen == 7'h7F ? head_out[5:4] : 2'b11;
  endtask

  task automatic collect_write(input int frame, input logic [31:0] data, input string name);
    logic [1:0] status;
    logic [31:0] data_out;
    collect(frame, status, data_out);
    if (status != DONE)
      error($sformatf("%s: write of %08h came back with status %b", name, data, status));
  endtask

  // STATUS, read again while refused
  int refused_reads = 0;

  task automatic status_read(input int frame, output logic [31:0] value);
    logic [1:0] status;
    collect(frame, status, value);
    for (int attempt = 0; status == REFUSED && attempt < 20; attempt++) begin
      refused_reads++;
      u_ring.post(READ, STATUS, 32'h0, 7, frame);
      collect(frame, status, value);
    end
    if (status != DONE) begin
      error($sformatf("read of STATUS came back with status %b", status));
      value = '1;
    end
  endtask

  // counts per period
  int positions [PERIODS];
  int answered_done [PERIODS];
  int answered_refused [PERIODS];
  int drop_clear [PERIODS];
  int drop_set [PERIODS];
  int drop_set_written [PERIODS];
  int lost [PERIODS];

  function automatic logic all_lanes(input logic [31:0] value);
    for (int lane = 0; lane < LANES; lane++)
      if (table_word[lane] !== value)
        return 1'b0;
    return 1'b1;
  endfunction

  // the last cut, until STATUS is read
  logic        cut_pending = 1'b0;
  int          cut_period;
  logic [1:0]  cut_status;
  string       cut_where;
  logic [31:0] snapshot [LANES];

  task automatic take_snapshot();
    for (int lane = 0; lane < LANES; lane++)
      snapshot[lane] = table_word[lane];
  endtask

  function automatic logic snapshot_all(input logic [31:0] value);
    for (int lane = 0; lane < LANES; lane++)
      if (snapshot[lane] !== value)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string snapshot_words();
    string words;
    words = "";
    for (int lane = 0; lane < LANES; lane++)
      words = {words, $sformatf(" %08h", snapshot[lane])};
    return words;
  endfunction

  // The cut write's outcome from STATUS and the table. A refused frame changes nothing, a write
  // answered without ring_drop is in every lane, and a dropped one may be in all lanes or in none.
  task automatic judge(input logic [31:0] status_value);
    int p;
    p = cut_period;
    positions[p]++;
    if ((status_value & ~(32'h1 << RING_DROP)) != 32'h1)
      error($sformatf("STATUS after the core reset (%s) read %08h, expected idle alone and ring_drop either way",
                      cut_where, status_value));
    if (status_value[RING_DROP])
      drop_set[p]++;
    else
      drop_clear[p]++;

    if (cut_status == REFUSED) begin
      answered_refused[p]++;
      if (!snapshot_all(OLD_VALUE))
        error($sformatf("refused write (%s) changed the table to%s, expected %08h", cut_where, snapshot_words(),
                        OLD_VALUE));
    end else if (cut_status == DONE) begin
      answered_done[p]++;
      if (!status_value[RING_DROP]) begin
        if (!snapshot_all(NEW_VALUE)) begin
          lost[p]++;
          error($sformatf("write lost (%s): done, ring_drop clear, table%s, expected %08h", cut_where,
                          snapshot_words(), NEW_VALUE));
        end
      end else if (snapshot_all(NEW_VALUE)) begin
        drop_set_written[p]++;
      end else if (!snapshot_all(OLD_VALUE)) begin
        error($sformatf("dropped write (%s) left the table at%s, expected %08h or %08h in every lane", cut_where,
                        snapshot_words(), OLD_VALUE, NEW_VALUE));
      end
    end
    cut_pending = 1'b0;
  endtask

  // One cut write. STATUS of the last cut is read first, the old value is written and answered, and
  // the new value follows and is cut by a core reset at the position.
  task automatic cut_write(input int period_index, input realtime phase, input realtime position,
                           input realtime length);
    int read_frame;
    int old_frame;
    int clear_frame;
    int frame;
    logic clear_posted;
    logic [31:0] status_value;
    logic [31:0] data_out;
    realtime edge_6;

    // frames back to back
    if (cut_pending)
      u_ring.post(READ, STATUS, 32'h0, 7, read_frame);
    u_ring.post(WRITE, PATTERN + 16'(WORD), OLD_VALUE, 7, old_frame);

    // The old value cannot reach a table before the node takes its byte 6, so the table as the last
    // cut left it is taken when that frame starts.
    clear_posted = 1'b0;
    if (cut_pending) begin
      while (!u_ring.frame_started(old_frame))
        @(negedge ring_clk);
      take_snapshot();
      status_read(read_frame, status_value);
      judge(status_value);
      if (status_value[RING_DROP]) begin
        u_ring.post(WRITE, STATUS, 32'h1 << RING_DROP, 7, clear_frame);
        clear_posted = 1'b1;
      end
    end
    u_ring.post(WRITE, PATTERN + 16'(WORD), NEW_VALUE, 7, frame);

    // core clock phase against the cut write's byte 6 edge
    cut_period = period_index;
    cut_where = $sformatf("core_clk %0.1f ns, first core edge %0.3f ns and reset %0.3f ns after the edge taking byte 6",
                          core_period, phase, position);
    while (!u_ring.frame_started(frame))
      @(negedge ring_clk);
    edge_6 = u_ring.start_time(frame) + BYTE_6_EDGE;
    core_rise_at(edge_6 + phase);

    #(edge_6 - $realtime);
    if (!all_lanes(OLD_VALUE)) begin
      take_snapshot();
      error($sformatf("old value %08h not in every lane's table before the cut write (%s):%s", OLD_VALUE, cut_where,
                      snapshot_words()));
    end

    // cut
    #(position);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;

    collect_write(old_frame, OLD_VALUE, "old value");
    if (clear_posted)
      collect_write(clear_frame, 32'h1 << RING_DROP, "ring_drop clear");
    collect(frame, cut_status, data_out);
    if (cut_status != DONE && cut_status != REFUSED)
      error($sformatf("cut write (%s) came back with status %b", cut_where, cut_status));
    cut_pending = 1'b1;

    // room for the release to reach the node before the next STATUS read
    repeat (RELEASE_CYCLES) @(posedge ring_clk);
  endtask

  // STATUS and the table of the last cut, with no frame behind
  task automatic judge_last();
    int frame;
    logic [31:0] status_value;
    u_ring.post(READ, STATUS, 32'h0, 7, frame);
    status_read(frame, status_value);
    take_snapshot();
    judge(status_value);
  endtask

  // power-on: a first pulse of both resets, so that the second gives every reset flop a falling edge
  task automatic power_on();
    #1;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(posedge core_clk);
    #3.0;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    u_ring.arm();
    #(RESET_LENGTH + 100.0);
    @(negedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #3.0;
    core_rst_n = 1'b1;
  endtask

  // Phases of the core clock against the byte 6 edge, as a fraction of its period. The
  // specification's period gets four, the slower ones one each, spread over the cycle.
  function automatic int phase_count(input int period_index);
    return period_index == 0 ? 4 : 1;
  endfunction

  function automatic realtime phase_of(input int period_index, input int index);
    realtime fraction;
    fraction = real'(index) / phase_count(period_index) + real'(period_index) / PERIODS;
    return 0.25 + period_of(period_index) * (fraction - $floor(fraction));
  endfunction

  // run
  initial begin
    int frame;
    logic [1:0] status;
    logic [31:0] value;
    int step;
    int steps;
    realtime length;
    string summary;
    int total_lost;
    int total_refused;
    int first;
    int last;

    for (int p = 0; p < PERIODS; p++) begin
      positions[p] = 0;
      answered_done[p] = 0;
      answered_refused[p] = 0;
      drop_clear[p] = 0;
      drop_set[p] = 0;
      drop_set_written[p] = 0;
      lost[p] = 0;
    end

    power_on();
    repeat (RELEASE_CYCLES) @(posedge ring_clk);
    u_ring.post(READ, STATUS, 32'h0, 7, frame);
    status_read(frame, value);
    if (value != 32'h1)
      error($sformatf("STATUS after power-on read %08h, expected 00000001", value));
    u_ring.post(READ, ID, 32'h0, 7, frame);
    collect(frame, status, value);
    if (status != DONE || value[7:0] != 8'(LANES))
      error($sformatf("ID read %08h with status %b, expected %0d lanes", value, status, LANES));

    // A run can be narrowed to one period when a failure is looked into.
    first = 0;
    last = PERIODS - 1;
    if ($value$plusargs("period_index=%d", first))
      last = first;

    step = 0;
    for (int p = first; p <= last; p++) begin
      core_period = period_of(p);
      steps = int'($floor(CROSSING_CYCLES * core_period / POSITION_STEP));
      for (int phase = 0; phase < phase_count(p); phase++) begin
        for (int position = 0; position < steps; position++) begin
          // reset lengths spread over 300 to 400 ns, off the edges
          length = RESET_LENGTH + 0.5 * ((step * 37) % 200) + 0.011;
          cut_write(p, phase_of(p, phase), POSITION_START + position * POSITION_STEP, length);
          step++;
        end
      end
    end
    judge_last();

    // The sweep must reach past the crossing at every period, or it proves nothing.
    for (int p = first; p <= last; p++)
      if (drop_clear[p] == 0 || drop_set[p] == 0)
        error($sformatf("at core_clk %0.1f ns ring_drop was clear after %0d cuts and set after %0d, so the positions did not span the crossing",
                        period_of(p), drop_clear[p], drop_set[p]));

    // nothing carried out later
    repeat (40) @(posedge ring_clk);
    if (!snapshot_all(table_word[0]) || !all_lanes(table_word[0]))
      error($sformatf("table changed after the last check to %08h in lane 0", table_word[0]));

    errors += u_ring.errors;
    summary = "";
    total_lost = 0;
    total_refused = 0;
    for (int p = 0; p < PERIODS; p++) begin
      $display("reset-write: core_clk %0.1f ns: %0d positions, done %0d refused %0d, ring_drop clear %0d set %0d (new value in the table %0d), words lost %0d",
               period_of(p), positions[p], answered_done[p], answered_refused[p], drop_clear[p], drop_set[p],
               drop_set_written[p], lost[p]);
      summary = {summary, $sformatf(" %0.1f:%0d/%0d/%0d/%0d", period_of(p), positions[p], drop_clear[p],
                                    drop_set[p], lost[p])};
      total_lost += lost[p];
      total_refused += answered_refused[p];
    end
    $display("reset-write: STATUS reads refused %0d", refused_reads);
    $display("RESET_WRITE %s lost %0d errors %0d refused %0d periods%s", errors == 0 ? "PASS" : "FAIL", total_lost,
             errors, total_refused, summary);
    $finish;
  end

endmodule
