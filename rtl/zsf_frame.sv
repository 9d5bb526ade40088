// TDM frame: slot counter, slot owner and back-invalidate flag for both banks
module zsf_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,
  input  logic [63:0] slot_table,
  output logic [4:0]  slot,
  output logic [1:0]  slot_owner,
  output logic        slot_invalidate
);

  logic [4:0] slot_next;
  logic       invalidate_next;
  logic [1:0] owner_next;

  // next slot
  assign slot_next = sweep_done ? slot + 5'd1 : 5'd0;
  assign invalidate_next = slot_next[2:0] == 3'b111;

  // A back-invalidate slot names core slot / 8, the first core that the
  // banks try after a due release.
  assign owner_next = invalidate_next ? slot_next[4:3] : slot_table[2*slot_next +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
      slot_owner <= 2'd0;
      slot_invalidate <= 1'b0;
    end else begin
      slot <= slot_next;
      slot_owner <= owner_next;
      slot_invalidate <= invalidate_next;
    end
  end

endmodule
