// Terrain tile fill: AXI4-Stream slave, fill buffer, slot choice and bank writes
// Beats enter a 2-entry skid register at the west pins and move to a 4-entry fill buffer beside the
// banks. When a tile's first beat reaches the buffer head its slot is chosen and the slot's tag cleared.
// Each beat is then written through its bank's read-write port once no group in C1 or C2 holds a hit on
// the slot and no gather is granted the port, and the tag is set in the cycle after the TLAST beat's write.
module gcp_fill #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               fill_tvalid,
  output logic               fill_tready,
  input  logic [31:0]        fill_tdata,
  input  logic [7:0]         fill_tuser,
  input  logic               fill_tlast,

  input  logic [15:0]        tag_valid,
  input  logic [127:0]       tag_value,
  output logic               tag_clear,
  output logic [3:0]         tag_clear_slot,
  output logic               tag_set,
  output logic [3:0]         tag_set_slot,
  output logic [7:0]         tag_set_value,

  input  logic               c1_valid,
  input  logic [LANES-1:0]   c1_hit,
  input  logic [9*LANES-1:0] c1_word,

  output logic               write_request,
  output logic [3:0]         write_bank,
  output logic [8:0]         write_address,
  output logic [31:0]        write_data,
  input  logic               write_grant,

  output logic               tile_error_set,
  output logic [3:0]         tlast_count,
  output logic               tlast_accept,
  output logic [3:0]         tile_done_count
);

  // Skid register at the pins
  logic        accept;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write;
  logic        skid_read;
  logic        skid_pop;
  logic [1:0][40:0] skid_entry;
  logic [2:0]  buffer_count;

  assign accept = fill_tvalid & fill_tready;
  assign tlast_accept = accept & fill_tlast;
  assign skid_pop = (skid_count != 2'd0) & (buffer_count != 3'd4);
  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count  <= 2'd0;
      skid_write  <= 1'b0;
      skid_read   <= 1'b0;
      fill_tready <= 1'b0;
      tlast_count <= 4'd0;
    end else begin
      skid_count  <= skid_count_next;
      skid_write  <= skid_write ^ accept;
      skid_read   <= skid_read ^ skid_pop;
      fill_tready <= skid_count_next != 2'd2;
      tlast_count <= tlast_count + {3'd0, tlast_accept};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid
    logic        entry_clk;
    logic [40:0] stored;

    gcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (skid_write == 1'(entry))),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {fill_tlast, fill_tuser, fill_tdata};
    end

    assign skid_entry[entry] = stored;
  end

  // Fill buffer beside the banks
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic        pop;
  logic [3:0][40:0] buffer_entry;
  logic [40:0] head;
  logic        head_valid;

  assign head = buffer_entry[buffer_read];
  assign head_valid = buffer_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 3'd0;
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {2'd0, skid_pop} - {2'd0, pop};
      buffer_write <= buffer_write + {1'b0, skid_pop};
      buffer_read  <= buffer_read + {1'b0, pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_buffer
    logic        entry_clk;
    logic [40:0] stored;

    gcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_pop & (buffer_write == 2'(entry))),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= skid_entry[skid_read];
    end

    assign buffer_entry[entry] = stored;
  end

  // Tile state at the head
  logic       tile_open;
  logic       overrun;
  logic [6:0] beat;
  logic [3:0] tile_slot;
  logic [7:0] tile_tag;
  logic [3:0] round_robin;
  logic       finish;
  logic       finish_good;
  logic       head_last;
  logic [7:0] head_tag;

  assign head_last = head[40];
  assign head_tag = head[39:32];

  // Slot choice: the slot being filled, else a resident one, else round robin
  // The head's tag is compared with the tags in one cycle and the slot taken in the next. Only the set of
  // a tile finishing in the compare cycle can change a tag in between, and the refill match covers it.
  logic        compare;
  logic        compared;
  logic        resident;
  logic [3:0]  resident_slot;
  logic        resident_found;
  logic [3:0]  resident_found_slot;
  logic        refill;
  logic        choose;
  logic [3:0]  chosen_slot;

  always_comb begin
    resident = 1'b0;
    resident_slot = 4'd0;
    for (int slot = 0; slot < 16; slot++) begin
      if (tag_valid[slot] && tag_value[8*slot +: 8] == head_tag) begin
        resident = 1'b1;
        resident_slot = resident_slot | 4'(slot);
      end
    end
  end

  assign compare = head_valid & !tile_open & !compared;
  assign choose = compared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared            <= 1'b0;
      refill              <= 1'b0;
      resident_found      <= 1'b0;
      resident_found_slot <= 4'd0;
    end else begin
      compared <= compare;
      if (compare) begin
        refill              <= finish & (tile_tag == head_tag);
        resident_found      <= resident;
        resident_found_slot <= resident_slot;
      end
    end
  end

  assign chosen_slot = refill ? tile_slot : (resident_found ? resident_found_slot : round_robin);
  assign tag_clear = choose;
  assign tag_clear_slot = chosen_slot;

  // Writes wait while a group in C2 holds a hit on the slot. Once the tag is cleared no new
  // group can hit it, so C1's compare needs no check here.
  logic slot_busy;

  always_comb begin
    slot_busy = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_busy = slot_busy | (c1_hit[lane] & (c1_word[9*lane+5 +: 4] == tile_slot));
    end
    slot_busy = slot_busy & c1_valid;
  end

  // Bank write of the head beat
  logic [1:0] bank_index;
  logic       drop;

  assign bank_index = {beat[3] ^ beat[1], beat[0] ^ beat[4]};
  assign write_request = head_valid & tile_open & !overrun & !slot_busy;
  assign write_bank = 4'b0001 << bank_index;
  assign write_address = {tile_slot, beat[6:4], beat[2:1]};
  assign write_data = head[31:0];
  assign drop = head_valid & tile_open & overrun;
  assign pop = (write_request & write_grant) | drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open   <= 1'b0;
      overrun     <= 1'b0;
      beat        <= 7'd0;
      tile_slot   <= 4'd0;
      tile_tag    <= 8'd0;
      round_robin <= 4'd0;
      finish      <= 1'b0;
      finish_good <= 1'b0;
    end else begin
      finish <= pop & head_last;
      finish_good <= pop & head_last & !overrun & (beat == 7'd127);
      if (choose) begin
        tile_open <= 1'b1;
        tile_slot <= chosen_slot;
        tile_tag  <= head_tag;
        if (!refill && !resident_found) begin
          round_robin <= round_robin + 4'd1;
        end
      end
      if (pop) begin
        if (head_last) begin
          tile_open <= 1'b0;
          overrun   <= 1'b0;
          beat      <= 7'd0;
        end else if (beat == 7'd127) begin
          overrun <= 1'b1;
        end else begin
          beat <= beat + 7'd1;
        end
      end
    end
  end

  // Tag set, or tile error, in the cycle after the TLAST beat leaves the buffer
  assign tag_set = finish_good;
  assign tag_set_slot = tile_slot;
  assign tag_set_value = tile_tag;
  assign tile_error_set = finish & !finish_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done_count <= 4'd0;
    end else begin
      tile_done_count <= tile_done_count + {3'd0, finish};
    end
  end

endmodule
