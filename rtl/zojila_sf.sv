// Zojila-SF snoop filter, the block's only level
module zojila_sf #(
  parameter int TRACKER_DEPTH = 8,
  parameter int RING_NODE_ID = 1
) (
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [26:0] req0_addr,
  input  logic [2:0]  req0_opcode,
  input  logic [3:0]  req0_id,
  output logic        snp0_valid,
  input  logic        snp0_ready,
  output logic [26:0] snp0_addr,
  output logic [1:0]  snp0_type,
  output logic [5:0]  snp0_tag,
  input  logic        ack0_valid,
  input  logic [5:0]  ack0_tag,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [26:0] req1_addr,
  input  logic [2:0]  req1_opcode,
  input  logic [3:0]  req1_id,
  output logic        snp1_valid,
  input  logic        snp1_ready,
  output logic [26:0] snp1_addr,
  output logic [1:0]  snp1_type,
  output logic [5:0]  snp1_tag,
  input  logic        ack1_valid,
  input  logic [5:0]  ack1_tag,
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [26:0] req2_addr,
  input  logic [2:0]  req2_opcode,
  input  logic [3:0]  req2_id,
  output logic        snp2_valid,
  input  logic        snp2_ready,
  output logic [26:0] snp2_addr,
  output logic [1:0]  snp2_type,
  output logic [5:0]  snp2_tag,
  input  logic        ack2_valid,
  input  logic [5:0]  ack2_tag,
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [26:0] req3_addr,
  input  logic [2:0]  req3_opcode,
  input  logic [3:0]  req3_id,
  output logic        snp3_valid,
  input  logic        snp3_ready,
  output logic [26:0] snp3_addr,
  output logic [1:0]  snp3_type,
  output logic [5:0]  snp3_tag,
  input  logic        ack3_valid,
  input  logic [5:0]  ack3_tag,
  output logic        l2_res0_valid,
  input  logic        l2_res0_ready,
  output logic [26:0] l2_res0_addr,
  output logic [3:0]  l2_res0_snoop,
  output logic [5:0]  l2_res0_id,
  output logic        l2_res0_release,
  output logic        l2_res1_valid,
  input  logic        l2_res1_ready,
  output logic [26:0] l2_res1_addr,
  output logic [3:0]  l2_res1_snoop,
  output logic [5:0]  l2_res1_id,
  output logic        l2_res1_release,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Each domain's reset also feeds a data synchronizer in the other domain.
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  logic ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  logic [3:0]       req_valid;
  logic [3:0]       req_ready;
  logic [3:0][26:0] req_addr;
  logic [3:0][2:0]  req_opcode;
  logic [3:0][3:0]  req_id;
  logic [3:0]       snp_valid;
  logic [3:0]       snp_ready;
  logic [3:0][26:0] snp_addr;
  logic [3:0][1:0]  snp_type;
  logic [3:0][5:0]  snp_tag;
  logic [3:0]       ack_valid;
  logic [3:0][5:0]  ack_tag;

  logic [1:0]       res_valid;
  logic [1:0]       res_ready;
  logic [1:0][26:0] res_addr;
  logic [1:0][3:0]  res_snoop;
  logic [1:0][5:0]  res_id;
  logic [1:0]       res_release;

  // core channels
  assign req_valid[0] = req0_valid;
  assign req_addr[0] = req0_addr;
  assign req_opcode[0] = req0_opcode;
  assign req_id[0] = req0_id;
  assign req0_ready = req_ready[0];
  assign snp0_valid = snp_valid[0];
  assign snp_ready[0] = snp0_ready;
  assign snp0_addr = snp_addr[0];
  assign snp0_type = snp_type[0];
  assign snp0_tag = snp_tag[0];
  assign ack_valid[0] = ack0_valid;
  assign ack_tag[0] = ack0_tag;

  assign req_valid[1] = req1_valid;
  assign req_addr[1] = req1_addr;
  assign req_opcode[1] = req1_opcode;
  assign req_id[1] = req1_id;
  assign req1_ready = req_ready[1];
  assign snp1_valid = snp_valid[1];
  assign snp_ready[1] = snp1_ready;
  assign snp1_addr = snp_addr[1];
  assign snp1_type = snp_type[1];
  assign snp1_tag = snp_tag[1];
  assign ack_valid[1] = ack1_valid;
  assign ack_tag[1] = ack1_tag;

  assign req_valid[2] = req2_valid;
  assign req_addr[2] = req2_addr;
  assign req_opcode[2] = req2_opcode;
  assign req_id[2] = req2_id;
  assign req2_ready = req_ready[2];
  assign snp2_valid = snp_valid[2];
  assign snp_ready[2] = snp2_ready;
  assign snp2_addr = snp_addr[2];
  assign snp2_type = snp_type[2];
  assign snp2_tag = snp_tag[2];
  assign ack_valid[2] = ack2_valid;
  assign ack_tag[2] = ack2_tag;

  assign req_valid[3] = req3_valid;
  assign req_addr[3] = req3_addr;
  assign req_opcode[3] = req3_opcode;
  assign req_id[3] = req3_id;
  assign req3_ready = req_ready[3];
  assign snp3_valid = snp_valid[3];
  assign snp_ready[3] = snp3_ready;
  assign snp3_addr = snp_addr[3];
  assign snp3_type = snp_type[3];
  assign snp3_tag = snp_tag[3];
  assign ack_valid[3] = ack3_valid;
  assign ack_tag[3] = ack3_tag;

  // result lanes
  assign l2_res0_valid = res_valid[0];
  assign res_ready[0] = l2_res0_ready;
  assign l2_res0_addr = res_addr[0];
  assign l2_res0_snoop = res_snoop[0];
  assign l2_res0_id = res_id[0];
  assign l2_res0_release = res_release[0];

  assign l2_res1_valid = res_valid[1];
  assign res_ready[1] = l2_res1_ready;
  assign l2_res1_addr = res_addr[1];
  assign l2_res1_snoop = res_snoop[1];
  assign l2_res1_id = res_id[1];
  assign l2_res1_release = res_release[1];

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // resets
  zsf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(reset_n)
  );

  zsf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_reset_n)
  );

  // ack inputs
  logic [3:0]       ack_valid_q;
  logic [3:0][5:0]  ack_tag_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ack_valid_q <= '0;
      ack_tag_q <= '0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_tag_q <= ack_tag;
    end
  end

  // bank interconnect
  logic [1:0]                          sweep_done;
  logic                                sweeps_done;
  logic [1:0][3:0]                     head_valid;
  logic [1:0][3:0][26:0]               head_addr;
  logic [1:0][3:0][2:0]                head_opcode;
  logic [1:0][3:0][3:0]                head_id;
  logic [1:0][3:0]                     head_take;
  logic [1:0][3:0]                     bank_ack_valid;
  logic [3:0][4:0]                     ack_slot;
  logic [1:0][3:0][TRACKER_DEPTH-1:0]  snoop_pending;
  logic [1:0][TRACKER_DEPTH-1:0][26:0] victim_addr;
  logic [1:0][TRACKER_DEPTH-1:0]       victim_writeback;
  logic [1:0][3:0]                     snoop_take;
  logic [1:0][3:0][4:0]                snoop_take_slot;

  logic [4:0]  slot;
  logic [1:0]  slot_owner;
  logic        slot_invalidate;
  logic [63:0] slot_table;
  logic [3:0][4:0] share;
  logic [1:0]  ecc_corrected;
  logic [1:0]  ecc_uncorrectable;
  logic [1:0]  inject_arm;
  logic [2:0]  inject_memory;
  logic [29:0] inject_mask;
  logic [1:0]  inject_done;
  logic        inject_rearm;

  assign sweeps_done = &sweep_done;

  // ingress
  for (genvar c = 0; c < 4; c++) begin : g_core
    logic [1:0]       core_head_valid;
    logic [1:0][26:0] core_head_addr;
    logic [1:0][2:0]  core_head_opcode;
    logic [1:0][3:0]  core_head_id;
    logic [1:0]       core_head_take;

    zsf_ingress u_ingress (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .sweep_done (sweeps_done),
      .req_valid  (req_valid[c]),
      .req_ready  (req_ready[c]),
      .req_addr   (req_addr[c]),
      .req_opcode (req_opcode[c]),
      .req_id     (req_id[c]),
      .head_valid (core_head_valid),
      .head_addr  (core_head_addr),
      .head_opcode(core_head_opcode),
      .head_id    (core_head_id),
      .head_take  (core_head_take)
    );

    for (genvar b = 0; b < 2; b++) begin : g_bank_port
      assign head_valid[b][c] = core_head_valid[b];
      assign head_addr[b][c] = core_head_addr[b];
      assign head_opcode[b][c] = core_head_opcode[b];
      assign head_id[b][c] = core_head_id[b];
      assign core_head_take[b] = head_take[b][c];
    end

    // The ack tag is {bank, slot}.
    assign ack_slot[c] = ack_tag_q[c][4:0];
    assign bank_ack_valid[0][c] = ack_valid_q[c] && !ack_tag_q[c][5];
    assign bank_ack_valid[1][c] = ack_valid_q[c] && ack_tag_q[c][5];
  end

  // frame table
  zsf_frame u_frame (
    .clk            (clk),
    .rst_n          (reset_n),
    .sweep_done     (sweeps_done),
    .slot_table     (slot_table),
    .slot           (slot),
    .slot_owner     (slot_owner),
    .slot_invalidate(slot_invalidate)
  );

  // lookup banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    zsf_bank #(
      .BANK         (b),
      .TRACKER_DEPTH(TRACKER_DEPTH)
    ) u_bank (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .head_valid       (head_valid[b]),
      .head_addr        (head_addr[b]),
      .head_opcode      (head_opcode[b]),
      .head_id          (head_id[b]),
      .head_take        (head_take[b]),
      .slot             (slot),
      .slot_owner       (slot_owner),
      .slot_invalidate  (slot_invalidate),
      .sweep_done       (sweep_done[b]),
      .share            (share),
      .ecc_corrected    (ecc_corrected[b]),
      .ecc_uncorrectable(ecc_uncorrectable[b]),
      .inject_arm       (inject_arm[b]),
      .inject_memory    (inject_memory),
      .inject_mask      (inject_mask),
      .inject_rearm     (inject_rearm),
      .inject_done      (inject_done[b]),
      .ack_valid        (bank_ack_valid[b]),
      .ack_slot         (ack_slot),
      .snoop_pending    (snoop_pending[b]),
      .victim_addr      (victim_addr[b]),
      .victim_writeback (victim_writeback[b]),
      .snoop_take       (snoop_take[b]),
      .snoop_take_slot  (snoop_take_slot[b]),
      .l2_res_valid     (res_valid[b]),
      .l2_res_ready     (res_ready[b]),
      .l2_res_addr      (res_addr[b]),
      .l2_res_snoop     (res_snoop[b]),
      .l2_res_id        (res_id[b]),
      .l2_res_release   (res_release[b])
    );
  end

  // snoop ports
  for (genvar c = 0; c < 4; c++) begin : g_snoop
    logic [1:0][TRACKER_DEPTH-1:0] core_pending;
    logic [1:0]                    core_take;
    logic [4:0]                    core_take_slot;

    for (genvar b = 0; b < 2; b++) begin : g_bank_port
      assign core_pending[b] = snoop_pending[b][c];
      assign snoop_take[b][c] = core_take[b];
      assign snoop_take_slot[b][c] = core_take_slot;
    end

    zsf_snoop_out #(
      .TRACKER_DEPTH(TRACKER_DEPTH)
    ) u_snoop_out (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .pending         (core_pending),
      .victim_addr     (victim_addr),
      .victim_writeback(victim_writeback),
      .take            (core_take),
      .take_slot       (core_take_slot),
      .snp_valid       (snp_valid[c]),
      .snp_ready       (snp_ready[c]),
      .snp_addr        (snp_addr[c]),
      .snp_type        (snp_type[c]),
      .snp_tag         (snp_tag[c])
    );
  end

  // register ring crossing
  logic       request_toggle;
  logic       request_sync;
  logic       acknowledge_toggle;
  logic       acknowledge_sync;
  logic       ring_running;
  logic       clk_running;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic [7:0] reply_data;
  logic       reply_error;

  zsf_sync u_request_sync (
    .clk(clk),
    .d  (request_toggle),
    .q  (request_sync)
  );

  zsf_sync u_ring_running_sync (
    .clk(clk),
    .d  (ring_reset_n),
    .q  (ring_running)
  );

  zsf_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_sync)
  );

  zsf_sync u_clk_running_sync (
    .clk(ring_clk),
    .d  (reset_n),
    .q  (clk_running)
  );

  zsf_regs #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_regs (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request_toggle    (request_sync),
    .ring_running      (ring_running),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .acknowledge_toggle(acknowledge_toggle),
    .reply_data        (reply_data),
    .reply_error       (reply_error),
    .slot_table        (slot_table),
    .share             (share),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .inject_arm        (inject_arm),
    .inject_memory     (inject_memory),
    .inject_mask       (inject_mask),
    .inject_rearm      (inject_rearm),
    .inject_done       (inject_done)
  );

  zsf_ring_node #(
    .NODE_ID(RING_NODE_ID)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .request_toggle    (request_toggle),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .acknowledge_toggle(acknowledge_sync),
    .clk_running       (clk_running),
    .reply_data        (reply_data),
    .reply_error       (reply_error)
  );

endmodule
