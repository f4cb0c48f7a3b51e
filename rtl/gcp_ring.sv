// Register ring node and its crossing into core_clk.
// Every byte passes eight registers from the input pins to the output pins, and the first byte of a
// frame is rewritten as it enters the output register, when the input register shows whether the frame
// was complete. A request crosses to the core as a toggle with its command, address and data held in ring
// registers, and the core answers with its own toggle one cycle after acting. Each toggle is cleared only
// by the reset of the domain that receives it, brought across through a synchroniser, so a reset of one
// domain alone never makes an edge at the other end.
module gcp_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        write_valid,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  output logic        read_valid,
  output logic [15:0] read_address,
  input  logic [31:0] read_data,
  output logic        ring_drop_set
);

  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ = 2'b10;
  // never on the ring: tells the core that a core reset cut a transfer
  localparam logic [1:0] COMMAND_REPORT = 2'b11;

  localparam logic [1:0] STATUS_PENDING = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;

  // frame head decode
  function automatic logic acted_on(input logic [7:4] head);
    acted_on = head[5:4] == STATUS_PENDING && (head[7:6] == COMMAND_WRITE || head[7:6] == COMMAND_READ);
  endfunction

  function automatic logic for_node(input logic [7:0] head);
    for_node = acted_on(head[7:4]) && head[3:0] == 4'd0;
  endfunction

  function automatic logic passing(input logic [7:0] head);
    passing = acted_on(head[7:4]) && head[3:0] != 4'd0;
  endfunction

  // ring_clk domain

  logic ring_reset_n;
  logic ring_running;
  logic core_running;
  logic core_up;

  gcp_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  // Low from the assertion of the ring reset until the first edge after its release. The core end
  // synchronises this flop rather than a reset net.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) ring_running <= 1'b0;
    else ring_running <= 1'b1;
  end

  // core reset seen on ring_clk
  gcp_sync_no_reset u_core_up (
    .clk (ring_clk),
    .d   (core_running),
    .q   (core_up)
  );

  // input register
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
      in_position <= 3'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_position <= (in_valid && in_position != 3'd6) ? in_position + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // delay line, stages 1 to 6
  logic [6:1] line_valid;
  logic [7:0] line_data [1:6];
  logic [6:2] line_read;

  // frame slots
  logic read_slot;
  logic exit_slot;

  // Byte 0 in stage 1, byte 1 in the input register, byte 2 at the pins. A read is launched with its
  // last address byte still at the pins, or the answer would come back after byte 0 has left.
  assign read_slot = in_valid && in_position == 3'd1 && ring_in_valid;
  // byte 0 in stage 6 and byte 6 in the input register: a complete frame
  assign exit_slot = in_valid && in_position == 3'd6;

  // ring end of the crossing
  logic        ack_toggle;
  logic        ack_sync;
  logic        ack_last;
  logic        ack_seen;
  logic        busy;
  logic        free;
  logic        read_answered;
  logic        drop_pending;
  logic        read_launch;
  logic        write_launch;
  logic        report_launch;
  logic        launch;
  logic        read_insert;
  logic        request_toggle;
  logic [1:0]  held_command;
  logic [15:0] held_address;
  logic [31:0] held_data;

  gcp_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Two stages are enough here, because only a real answer moves ack_toggle. Two more would make
  // every read late.
  assign ack_seen = (ack_sync ^ ack_last) && core_up;
  assign free = core_up && !(busy && !ack_seen);

  assign read_launch = read_slot && for_node(line_data[1]) && line_data[1][7:6] == COMMAND_READ && free && !drop_pending;
  assign write_launch = exit_slot && for_node(line_data[6]) && line_data[6][7:6] == COMMAND_WRITE && free && !drop_pending;
  assign report_launch = drop_pending && free;
  assign launch = read_launch || write_launch || report_launch;

  assign read_insert = exit_slot && line_read[6] && (read_answered || (busy && ack_seen));

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ack_last <= 1'b0;
      busy <= 1'b0;
      read_answered <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      ack_last <= ack_sync;
      if (launch) busy <= 1'b1;
      else if (ack_seen || !core_up) busy <= 1'b0;
      if (launch) read_answered <= 1'b0;
      else if (busy && ack_seen) read_answered <= 1'b1;
      // STATUS is cleared by the core reset, so a transfer that it cut is reported after it
      if (busy && !core_up) drop_pending <= 1'b1;
      else if (report_launch) drop_pending <= 1'b0;
    end
  end

  // Cleared by the core reset alone: a ring reset must leave it, or the core would see an edge.
  always_ff @(posedge ring_clk) begin
    if (!core_up) request_toggle <= 1'b0;
    else if (launch) request_toggle <= !request_toggle;
  end

  // Held for the core from launch to answer. No reset, so a ring reset cannot change them under a
  // request that the core is taking.
  always_ff @(posedge ring_clk) begin
    if (write_launch) held_command <= COMMAND_WRITE;
    else if (read_launch) held_command <= COMMAND_READ;
    else if (report_launch) held_command <= COMMAND_REPORT;
    if (write_launch) held_address <= {line_data[5], line_data[4]};
    else if (read_launch) held_address <= {in_data, ring_in_data};
    if (write_launch) held_data <= {line_data[3], line_data[2], line_data[1], in_data};
  end

  // line and output register
  logic [7:0] exit_head;

  always_comb begin
    exit_head = line_data[6];
    if (exit_slot && passing(line_data[6])) exit_head[3:0] = line_data[6][3:0] - 4'd1;
    if (exit_slot && for_node(line_data[6])) exit_head[5:4] = (write_launch || read_insert) ? STATUS_DONE : STATUS_REFUSED;
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      line_valid <= '0;
      line_read <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      line_valid <= {line_valid[5:1], in_valid};
      line_read <= {line_read[5:2], read_launch};
      ring_out_valid <= line_valid[6];
    end
  end

  // Read data replaces bytes 3 to 6 while byte 0 leaves, when they sit in stages 4 to 1.
  always_ff @(posedge ring_clk) begin
    line_data[1] <= read_insert ? read_data[7:0] : in_data;
    line_data[2] <= read_insert ? read_data[15:8] : line_data[1];
    line_data[3] <= read_insert ? read_data[23:16] : line_data[2];
    line_data[4] <= read_insert ? read_data[31:24] : line_data[3];
    line_data[5] <= line_data[4];
    line_data[6] <= line_data[5];
    ring_out_data <= exit_head;
  end

  // core_clk domain

  logic        ring_up;
  logic        request_sync;
  logic [1:0]  request_delay;
  logic        request_last;
  logic        request_edge;
  logic        request_valid;
  logic        request_cut;
  logic        ack_pending;
  logic [1:0]  request_command;
  logic [15:0] request_address;
  logic [31:0] request_data;

  // running flag for the ring end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_running <= 1'b0;
    else core_running <= 1'b1;
  end

  // ring reset seen on core_clk
  gcp_sync_no_reset u_ring_up (
    .clk (clk),
    .d   (ring_running),
    .q   (ring_up)
  );

  gcp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Two stages more than ring_up's synchroniser, so the block arrives first for a launch that a ring
  // reset cuts, with a core_clk cycle to spare for metastability and one for wire skew.
  // request_last follows the toggle while blocked, so no edge is left pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= 2'b00;
      request_last <= 1'b0;
      request_valid <= 1'b0;
      request_cut <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      request_delay <= {request_delay[0], request_sync};
      request_last <= request_delay[1];
      request_valid <= request_edge && ring_up;
      request_cut <= request_edge && !ring_up;
      ack_pending <= request_valid;
    end
  end

  assign request_edge = request_delay[1] ^ request_last;

  // request taken into core_clk
  always_ff @(posedge clk) begin
    if (request_edge && ring_up) begin
      request_command <= held_command;
      request_address <= held_address;
      request_data <= held_data;
    end
  end

  assign write_valid = request_valid && request_command == COMMAND_WRITE;
  assign read_valid = request_valid && request_command == COMMAND_READ;
  assign write_address = request_address;
  assign read_address = request_address;
  assign write_data = request_data;
  assign ring_drop_set = request_cut || (request_valid && request_command == COMMAND_REPORT);

  // The answer follows one cycle after the core acted, so a core reset that cuts the request in the
  // acting cycle clears ack_pending and no answer leaves with half-taken read data. Cleared by the ring
  // reset alone: a core reset must leave it, or the ring would see an edge.
  always_ff @(posedge clk) begin
    if (!ring_up) ack_toggle <= 1'b0;
    else if (ack_pending) ack_toggle <= !ack_toggle;
  end

endmodule
