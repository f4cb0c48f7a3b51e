`timescale 1ns/1ps
// Runs one reference-model case through the ports of gcp, for the own checks that probe inside it
module gcp_check_harness;

  localparam int RING_LINES = 2048;
  localparam int FILL_LINES = 16384;
  localparam int DESC_LINES = 64;
  localparam int RET_LINES = DESC_LINES * 512;

  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_PHASE = 7.3;
  localparam realtime RESET_LENGTH = 300.0;
  localparam realtime EDGE_OFFSET = 3.0;
  localparam longint WATCHDOG_CYCLES = 5000;

  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] PATTERN = 16'h100;
  localparam logic [7:0] WRITE_PENDING = 8'h40;
  localparam logic [1:0] DONE = 2'b01;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        fill_tvalid = 1'b0;
  logic        fill_tready;
  logic [31:0] fill_tdata = '0;
  logic [7:0]  fill_tuser = '0;
  logic        fill_tlast = 1'b0;
  logic        ret_valid = 1'b0;
  logic        ret_ready;
  logic [31:0] ret_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [33:0] out_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  gcp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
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

  // clocks
  initial begin
    forever begin
      #6.4;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Edge counts. The probes read them on the falling edge, when they have settled.
  longint edges = 0;
  int     core_edges_released = 0;
  int     ring_edges_released = 0;
  logic   released = 1'b0;

  always @(posedge core_clk) begin
    edges++;
    if (released && core_rst_n && core_edges_released < 1000000)
      core_edges_released++;
  end

  always @(posedge ring_clk) begin
    if (released && ring_rst_n && ring_edges_released < 1000000)
      ring_edges_released++;
  end

  // status for the checks
  int     errors = 0;
  logic   traffic = 1'b0;
  logic   done = 1'b0;
  string  case_name = "workload";
  longint traffic_edge = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR [%0.1f ns, edge %0d] %s", $realtime, edges, message);
  endtask

  // case data
  logic [31:0] meta       [16];
  logic [47:0] ring_lines [RING_LINES];
  logic [47:0] fill_lines [FILL_LINES];
  logic [63:0] desc_lines [DESC_LINES];
  logic [31:0] ret_lines  [RET_LINES];
  logic [47:0] stall_lines [DESC_LINES];

  int n_ring = 0;
  int n_desc = 0;
  int n_ret = 0;
  int n_beams = 0;
  int case_beams = 0;

  task automatic load_case();
    string root;
    string dir;
    int beams;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("case_root=%s", root))
      root = "tests/cases";
    dir = {root, "/", case_name};
    for (int i = 0; i < 16; i++)
      meta[i] = '1;
    for (int i = 0; i < DESC_LINES; i++)
      desc_lines[i] = '1;
    for (int i = 0; i < FILL_LINES; i++)
      fill_lines[i] = '1;
    $readmemh({dir, "/meta.hex"}, meta);
    $readmemh({dir, "/ring.hex"}, ring_lines);
    $readmemh({dir, "/fill.hex"}, fill_lines);
    $readmemh({dir, "/desc.hex"}, desc_lines);
    $readmemh({dir, "/ret.hex"}, ret_lines);
    $readmemh({dir, "/stalls.hex"}, stall_lines);
    n_ring = meta[0];
    n_beams = meta[9];
    case_beams = n_beams;
    if (meta[0] === '1 || n_beams == 0 || n_beams > DESC_LINES || n_ring > RING_LINES ||
        desc_lines[n_beams - 1] === '1 || fill_lines[0] === '1) begin
      error($sformatf("case data in %s missing or short", dir));
      n_beams = 0;
    end
    if ($value$plusargs("beams=%d", beams) && beams < n_beams)
      n_beams = beams;
    n_desc = n_beams;
    n_ret = 512 * n_beams;
  endtask

  // power-on
  // A first pulse of both resets leaves every reset synchroniser driving high, so that the second
  // assertion gives every asynchronously reset flop a falling edge, those behind gated clocks too.
  task automatic power_on();
    #1;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(posedge core_clk);
    #(EDGE_OFFSET);
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    u_ring.arm();
    #(RESET_LENGTH + 100.0);
    @(negedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(EDGE_OFFSET);
    core_rst_n = 1'b1;
    released = 1'b1;
  endtask

  // configuration through the ring, writes pipelined
  task automatic ring_load(input logic skip_pattern);
    int frames [RING_LINES];
    int count;
    int checked;
    logic [15:0] address;
    count = 0;
    checked = 0;
    for (int i = 0; i < n_ring; i++) begin
      address = ring_lines[i][47:32];
      if (skip_pattern && address >= PATTERN && address < PATTERN + 16'h100)
        continue;
      u_ring.post(WRITE_PENDING, address, ring_lines[i][31:0], 7, frames[count]);
      count++;
      if (count - checked > 32) begin
        ring_collect(frames[checked]);
        checked++;
      end
    end
    while (checked < count) begin
      ring_collect(frames[checked]);
      checked++;
    end
  endtask

  task automatic ring_collect(input int frame);
    logic [7:0] head;
    logic [31:0] data;
    logic [6:0] seen;
    int sent;
    u_ring.collect(frame, head, data, seen, sent);
    if (seen != 7'h7F || head[5:4] != DONE)
      error($sformatf("ring write frame %0d came back with status %b, bytes seen %b", frame, head[5:4], seen));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    int frame;
    u_ring.post(WRITE_PENDING, address, data, 7, frame);
    ring_collect(frame);
  endtask

  // sources and sink, driven on the falling edge
  int   fill_next = 0;
  logic fill_pending = 1'b0;
  logic fill_complete = 1'b0;
  int   desc_next = 0;
  logic desc_go = 1'b0;
  logic desc_pending = 1'b0;
  int   ret_next = 0;
  logic ret_pending = 1'b0;
  int   out_count = 0;
  logic out_random = 1'b0;
  longint last_progress = 0;

  always @(negedge core_clk) begin
    if (fill_pending) begin
      fill_next++;
      fill_tvalid = 1'b0;
      last_progress = edges;
    end
    while (fill_lines[fill_next][47:44] == 4'hE)
      fill_next++;
    fill_complete = fill_lines[fill_next][47:44] != 4'h0;
    if (released && core_rst_n && !fill_tvalid && !fill_complete) begin
      fill_tvalid = 1'b1;
      fill_tdata = fill_lines[fill_next][31:0];
      fill_tuser = fill_lines[fill_next][39:32];
      fill_tlast = fill_lines[fill_next][40];
    end
    fill_pending = fill_tvalid && fill_tready === 1'b1 && core_rst_n;

    if (desc_pending) begin
      desc_next++;
      desc_valid = 1'b0;
      last_progress = edges;
    end
    if (desc_go && core_rst_n && !desc_valid && desc_next < n_desc) begin
      desc_valid = 1'b1;
      desc_data = desc_lines[desc_next];
    end
    desc_pending = desc_valid && desc_ready === 1'b1 && core_rst_n;

    if (ret_pending) begin
      ret_next++;
      ret_valid = 1'b0;
      last_progress = edges;
    end
    if (released && core_rst_n && !ret_valid && ret_next < n_ret) begin
      ret_valid = 1'b1;
      ret_data = ret_lines[ret_next];
    end
    ret_pending = ret_valid && ret_ready === 1'b1 && core_rst_n;

    out_ready = out_random ? 1'($urandom_range(1, 0)) : 1'b1;
    if (released && core_rst_n && out_valid === 1'b1 && out_ready) begin
      out_count++;
      last_progress = edges;
    end
  end

  // run
  longint stop_after = 0;

  initial begin
    load_case();
    out_random = $test$plusargs("out_random");
    if (!$value$plusargs("stop_after=%d", stop_after))
      stop_after = 0;
    power_on();
    if (n_beams > 0) begin
      fork
        ring_load($test$plusargs("skip_pattern"));
        wait (fill_complete);
      join
      ring_write(CTRL, 32'h0);
      traffic = 1'b1;
      traffic_edge = edges;
      last_progress = edges;
      desc_go = 1'b1;
      fork
        wait (out_count >= 512 * n_beams);
        wait (stop_after > 0 && edges >= traffic_edge + stop_after);
        begin
          wait (edges > last_progress + WATCHDOG_CYCLES);
          error($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d outputs", WATCHDOG_CYCLES, out_count,
                          512 * n_beams));
        end
      join_any
      disable fork;
      repeat (20) @(negedge core_clk);
    end
    errors += u_ring.errors;
    done = 1'b1;
  end

endmodule
