// Result lane of a bank: a 13-entry queue of beats in commit order, the head held in the
// output register. Credits are taken in S and returned when a beat leaves. Each core owns
// two entries, four are shared and one belongs to releases, so a core past its own two
// draws on the shared ones.
module zsf_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // credits, read in S
  output logic [3:0]  credit_free,
  output logic        release_free,
  input  logic [3:0]  take_core,
  input  logic        take_release,

  // beat from M
  input  logic        push_valid,
  input  logic        push_release_entry,
  input  logic [26:0] push_addr,
  input  logic [3:0]  push_snoop,
  input  logic [5:0]  push_id,
  input  logic        push_release,

  // lane port
  output logic        l2_res_valid,
  input  logic        l2_res_ready,
  output logic [26:0] l2_res_addr,
  output logic [3:0]  l2_res_snoop,
  output logic [5:0]  l2_res_id,
  output logic        l2_res_release
);

  localparam int QUEUE_DEPTH = 12;
  localparam int BEAT_WIDTH = 39;

  // beat layout: {release_entry, release, id, snoop, addr}
  logic [BEAT_WIDTH-1:0] push_beat;

  assign push_beat = {push_release_entry, push_release, push_id, push_snoop, push_addr};

  // credit counters
  logic [3:0][2:0] core_used;
  logic [2:0]      shared_used;
  logic            release_used;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit_free[c] = (core_used[c] < 3'd2) | (shared_used < 3'd4);
    end
  end

  assign release_free = ~release_used;

  // output register and queue state
  logic                                    output_release_entry;
  logic                                    pop;
  logic [QUEUE_DEPTH-1:0][BEAT_WIDTH-1:0]  queue;
  logic [3:0]                              read_pointer;
  logic [3:0]                              write_pointer;
  logic [3:0]                              queue_count;
  logic                                    queue_empty;

  assign pop = l2_res_valid & l2_res_ready;
  assign queue_empty = queue_count == 4'd0;

  // credit return and take, at most one of each in a cycle
  logic [3:0] core_take;
  logic [3:0] core_return;
  logic       shared_up;
  logic       shared_down;

  always_comb begin
    shared_up = 1'b0;
    shared_down = 1'b0;
    for (int c = 0; c < 4; c++) begin
      core_return[c] = pop & ~output_release_entry & (l2_res_id[5:4] == 2'(c));
      core_take[c] = take_core[c] & ~core_return[c];
      shared_up = shared_up | (core_take[c] & (core_used[c] >= 3'd2));
      shared_down = shared_down | (core_return[c] & ~take_core[c] & (core_used[c] > 3'd2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_used <= '0;
      shared_used <= '0;
      release_used <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (core_take[c]) begin
          core_used[c] <= core_used[c] + 3'd1;
        end else if (core_return[c] && !take_core[c]) begin
          core_used[c] <= core_used[c] - 3'd1;
        end
      end
      if (shared_up & ~shared_down) begin
        shared_used <= shared_used + 3'd1;
      end else if (shared_down & ~shared_up) begin
        shared_used <= shared_used - 3'd1;
      end
      if (take_release) begin
        release_used <= 1'b1;
      end else if (pop & output_release_entry) begin
        release_used <= 1'b0;
      end
    end
  end

  // queue entries
  // A beat goes straight to the output register when nothing is ahead of it, so an idle
  // lane offers it in the cycle after M.
  logic output_load;
  logic push_direct;
  logic queue_write;
  logic queue_read;
  logic entry_write;

  assign output_load = ~l2_res_valid | pop;
  assign push_direct = push_valid & output_load & queue_empty;
  assign queue_write = push_valid & ~push_direct;
  assign queue_read = output_load & ~queue_empty;

  // The entry clock gates see the beat whenever the output register is busy, without
  // l2_res_ready, which arrives late from L2. If the beat goes straight out instead, the
  // entry under the write pointer is free and the pointer stays, so the extra write is lost.
  assign entry_write = push_valid & (l2_res_valid | ~queue_empty);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] stored_beat;

    zsf_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write & (write_pointer == 4'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_beat <= push_beat;
    end

    assign queue[e] = stored_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= (write_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (queue_read) begin
        read_pointer <= (read_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      if (queue_write & ~queue_read) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_read & ~queue_write) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // output register
  logic                  output_clk;
  logic [BEAT_WIDTH-1:0] next_beat;

  assign next_beat = queue_empty ? push_beat : queue[read_pointer];

  zsf_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_res_valid <= 1'b0;
      {output_release_entry, l2_res_release, l2_res_id, l2_res_snoop, l2_res_addr} <= '0;
    end else begin
      l2_res_valid <= push_valid | ~queue_empty;
      {output_release_entry, l2_res_release, l2_res_id, l2_res_snoop, l2_res_addr} <= next_beat;
    end
  end

endmodule
