// Tile tags of the 16 cache slots, with the lanes' compare ports
module gcp_tile_tags #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [8*LANES-1:0]   lookup_tile,
  output logic [LANES-1:0]     lookup_hit,
  output logic [4*LANES-1:0]   lookup_slot,

  input  logic                 clear,
  input  logic [3:0]           clear_slot,
  input  logic                 set,
  input  logic [3:0]           set_slot,
  input  logic [7:0]           set_tag,

  output logic [15:0]          tag_valid,
  output logic [127:0]         tag_value
);

  // Tag registers
  // A clear and a set of one slot in the same cycle leave the slot invalid. The set still writes the
  // tag, which keeps the slot choice out of the path to the tag registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_value <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (clear && clear_slot == 4'(slot)) begin
          tag_valid[slot] <= 1'b0;
        end else if (set && set_slot == 4'(slot)) begin
          tag_valid[slot] <= 1'b1;
        end
        if (set && set_slot == 4'(slot)) begin
          tag_value[8*slot +: 8] <= set_tag;
        end
      end
    end
  end

  // Compare ports
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_hit[lane] = 1'b0;
      lookup_slot[4*lane +: 4] = 4'd0;
      for (int slot = 0; slot < 16; slot++) begin
        if (tag_valid[slot] && tag_value[8*slot +: 8] == lookup_tile[8*lane +: 8]) begin
          lookup_hit[lane] = 1'b1;
          lookup_slot[4*lane +: 4] = lookup_slot[4*lane +: 4] | 4'(slot);
        end
      end
    end
  end

endmodule
