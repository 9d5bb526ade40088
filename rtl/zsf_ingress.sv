// Request buffer of one core. It holds four requests: a head register for each
// bank, which that bank's issue checks read straight from flops, and a
// three-entry queue behind the heads in arrival order. A taken head is refilled
// at the same edge with the oldest queued request for its bank, or else with
// the request accepted at that edge, so requests to one bank stay in order.
module zsf_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sweep_done,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [26:0]      req_addr,
  input  logic [2:0]       req_opcode,
  input  logic [3:0]       req_id,
  output logic [1:0]       head_valid,
  output logic [1:0][26:0] head_addr,
  output logic [1:0][2:0]  head_opcode,
  output logic [1:0][3:0]  head_id,
  input  logic [1:0]       head_take
);

  localparam int QueueDepth = 3;
  localparam int Capacity = 4;

  typedef struct packed {
    logic [26:0] addr;
    logic [2:0]  opcode;
    logic [3:0]  id;
  } request_t;

  request_t incoming;
  logic     accept;

  request_t [1:0] head_entry;
  request_t [1:0] head_entry_next;
  logic     [1:0] head_valid_next;
  logic     [1:0] head_load;
  logic     [1:0] from_queue;
  logic     [1:0] from_channel;

  request_t [QueueDepth-1:0] queue_entry;
  request_t [QueueDepth-1:0] queue_entry_next;
  logic     [QueueDepth-1:0] queue_valid;
  logic     [QueueDepth-1:0] queue_valid_next;
  logic     [QueueDepth-1:0] queue_load;
  logic     [QueueDepth-1:0] queue_kept;
  logic                      queue_append;

  logic [1:0]      queued_found;
  logic [1:0][1:0] queued_index;

  logic [2:0] occupancy_next;
  logic       ready_next;

  assign incoming = {req_addr, req_opcode, req_id};
  assign accept = req_valid & req_ready;

  // oldest queued request per bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queued_found[b] = 1'b0;
      queued_index[b] = 2'd0;
      for (int i = QueueDepth - 1; i >= 0; i--) begin
        if (queue_valid[i] && queue_entry[i].addr[0] == b[0]) begin
          queued_found[b] = 1'b1;
          queued_index[b] = i[1:0];
        end
      end
    end
  end

  // head refill
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      from_queue[b] = (!head_valid[b] || head_take[b]) && queued_found[b];
      from_channel[b] = (!head_valid[b] || head_take[b]) && !queued_found[b] && accept && req_addr[0] == b[0];
      head_load[b] = from_queue[b] || from_channel[b];
      head_valid_next[b] = (head_valid[b] && !head_take[b]) || head_load[b];
      head_entry_next[b] = queued_found[b] ? queue_entry[queued_index[b]] : incoming;
    end
  end

  // queue compaction and append
  logic [1:0] kept_before [QueueDepth+1];

  always_comb begin
    queue_kept = queue_valid;
    for (int b = 0; b < 2; b++) begin
      if (from_queue[b]) begin
        queue_kept[queued_index[b]] = 1'b0;
      end
    end
    queue_append = accept && from_channel == 2'b00;
  end

  assign kept_before[0] = 2'd0;

  for (genvar i = 0; i < QueueDepth; i++) begin : g_kept
    assign kept_before[i+1] = kept_before[i] + {1'b0, queue_kept[i]};
  end

  // Slot j takes the j-th kept entry, or the appended request after them.
  always_comb begin
    for (int j = 0; j < QueueDepth; j++) begin
      queue_valid_next[j] = queue_append && kept_before[QueueDepth] == 2'(j);
      queue_load[j] = queue_valid_next[j];
      queue_entry_next[j] = incoming;
      for (int i = 0; i < QueueDepth; i++) begin
        if (i >= j && queue_kept[i] && kept_before[i] == 2'(j)) begin
          queue_valid_next[j] = 1'b1;
          queue_load[j] = i != j;
          queue_entry_next[j] = queue_entry[i];
        end
      end
    end
  end

  // ready for the next edge
  always_comb begin
    occupancy_next = 3'd0;
    for (int b = 0; b < 2; b++) begin
      occupancy_next += {2'd0, head_valid_next[b]};
    end
    for (int i = 0; i < QueueDepth; i++) begin
      occupancy_next += {2'd0, queue_valid_next[i]};
    end
  end

  assign ready_next = sweep_done && occupancy_next < 3'(Capacity);

  // valid flags and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 2'b00;
      queue_valid <= '0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      queue_valid <= queue_valid_next;
      req_ready <= ready_next;
    end
  end

  // head registers
  for (genvar b = 0; b < 2; b++) begin : g_head
    logic     gated_clk;
    request_t entry_q;

    zsf_clock_gate u_gate (
      .clk        (clk),
      .enable     (head_load[b]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= head_entry_next[b];
    end

    assign head_entry[b] = entry_q;

    assign head_addr[b] = head_entry[b].addr;
    assign head_opcode[b] = head_entry[b].opcode;
    assign head_id[b] = head_entry[b].id;
  end

  // queue entries
  for (genvar i = 0; i < QueueDepth; i++) begin : g_queue
    logic     gated_clk;
    request_t entry_q;

    zsf_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_load[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= queue_entry_next[i];
    end

    assign queue_entry[i] = entry_q;
  end

endmodule
