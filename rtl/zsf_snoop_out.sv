// Snoop port of one core: a round-robin pick over both trackers' slots that still have to
// snoop this core, into a 2-entry output buffer. The pick only takes a slot while the buffer
// has a free entry by its registers, so snp_ready never reaches the trackers.
module zsf_snoop_out #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // both trackers' slots for this core
  input  logic [1:0][TRACKER_DEPTH-1:0]         pending,
  input  logic [1:0][TRACKER_DEPTH-1:0][26:0]   victim_addr,
  input  logic [1:0][TRACKER_DEPTH-1:0]         victim_writeback,
  output logic [1:0]                            take,
  output logic [4:0]                            take_slot,

  // snoop port
  output logic                                  snp_valid,
  input  logic                                  snp_ready,
  output logic [26:0]                           snp_addr,
  output logic [1:0]                            snp_type,
  output logic [5:0]                            snp_tag
);

  localparam int CANDIDATES = 2 * TRACKER_DEPTH;

  // round-robin pick, starting after the last slot taken
  logic [CANDIDATES-1:0] candidate;
  logic [5:0]            last_taken;
  logic                  found_after;
  logic                  found_any;
  logic [5:0]            index_after;
  logic [5:0]            index_any;
  logic [5:0]            pick;
  logic                  buffer_room;
  logic                  take_any;

  assign candidate = {pending[1], pending[0]};

  always_comb begin
    found_after = 1'b0;
    found_any = 1'b0;
    index_after = '0;
    index_any = '0;
    for (int i = CANDIDATES - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        found_any = 1'b1;
        index_any = 6'(i);
        if (6'(i) > last_taken) begin
          found_after = 1'b1;
          index_after = 6'(i);
        end
      end
    end
  end

  assign pick = found_after ? index_after : index_any;
  assign take_any = found_any & buffer_room;

  // slot and bank of the pick
  logic       pick_bank;
  logic [4:0] pick_slot;

  always_comb begin
    if (pick >= 6'(TRACKER_DEPTH)) begin
      pick_bank = 1'b1;
      pick_slot = 5'(pick - 6'(TRACKER_DEPTH));
    end else begin
      pick_bank = 1'b0;
      pick_slot = 5'(pick);
    end
  end

  assign take[0] = take_any & ~pick_bank;
  assign take[1] = take_any & pick_bank;
  assign take_slot = pick_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= 6'(CANDIDATES - 1);
    end else if (take_any) begin
      last_taken <= pick;
    end
  end

  // snoop of the pick: {tag, type, addr}
  logic [34:0] taken_snoop;

  always_comb begin
    taken_snoop = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (pick_slot == 5'(i)) begin
        taken_snoop = {pick_bank, pick_slot, 1'b0, victim_writeback[pick_bank][i],
                       victim_addr[pick_bank][i]};
      end
    end
  end

  // output buffer, entry 0 drives the port
  logic        second_valid;
  logic [34:0] second_snoop;
  logic        pop;
  logic        first_load;
  logic        second_load;
  logic        first_clk;
  logic        second_clk;

  assign pop = snp_valid & snp_ready;
  assign buffer_room = ~second_valid;
  assign first_load = (pop & second_valid) | (take_any & (~snp_valid | pop));
  assign second_load = take_any & snp_valid & ~pop;

  zsf_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  zsf_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      {snp_tag, snp_type, snp_addr} <= '0;
    end else begin
      {snp_tag, snp_type, snp_addr} <= second_valid ? second_snoop : taken_snoop;
    end
  end

  always_ff @(posedge second_clk) begin
    second_snoop <= taken_snoop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      snp_valid <= (snp_valid & ~pop) | second_valid | take_any;
      second_valid <= (second_valid & ~pop) | second_load;
    end
  end

endmodule
