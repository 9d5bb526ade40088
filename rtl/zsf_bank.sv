// Lookup bank: six way slices, the victim pointer, the tracker and the result lane, run by a
// five-stage pipeline (S issue, R read, D decode, E select, M commit) that never stalls
// after S. S checks every head against the tracker and the lookups in flight, all from
// registers, and picks one request or a release. E takes each set from the youngest
// lookup in M or the last three commits when one matches, so no read sees a stale set.
module zsf_bank #(
  parameter int BANK = 0,
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // oldest request of each core for this bank
  input  logic [3:0]                          head_valid,
  input  logic [3:0][26:0]                    head_addr,
  input  logic [3:0][2:0]                     head_opcode,
  input  logic [3:0][3:0]                     head_id,
  output logic [3:0]                          head_take,

  // frame
  input  logic [4:0]                          slot,
  input  logic [1:0]                          slot_owner,
  input  logic                                slot_invalidate,
  output logic                                sweep_done,

  // registers
  input  logic [3:0][4:0]                     share,
  output logic                                ecc_corrected,
  output logic                                ecc_uncorrectable,
  input  logic                                inject_arm,
  input  logic [2:0]                          inject_memory,
  input  logic [29:0]                         inject_mask,
  input  logic                                inject_rearm,
  output logic                                inject_done,

  // acks
  input  logic [3:0]                          ack_valid,
  input  logic [3:0][4:0]                     ack_slot,

  // snoop ports
  output logic [3:0][TRACKER_DEPTH-1:0]       snoop_pending,
  output logic [TRACKER_DEPTH-1:0][26:0]      victim_addr,
  output logic [TRACKER_DEPTH-1:0]            victim_writeback,
  input  logic [3:0]                          snoop_take,
  input  logic [3:0][4:0]                     snoop_take_slot,

  // result lane
  output logic                                l2_res_valid,
  input  logic                                l2_res_ready,
  output logic [26:0]                         l2_res_addr,
  output logic [3:0]                          l2_res_snoop,
  output logic [5:0]                          l2_res_id,
  output logic                                l2_res_release
);

  localparam int WAYS = 6;

  // set view: {broadcast, one-hot pointer[5:0], six entries of 24 bits}
  localparam int VIEW_WIDTH = 151;

  // entry layout
  localparam int VALID = 22;
  localparam int UNIQUE = 23;

  // pipeline stage registers
  logic        r_valid;
  logic        r_release;
  logic        r_allocate;
  logic [2:0]  r_opcode;
  logic [26:0] r_addr;
  logic [1:0]  r_core;
  logic [3:0]  r_id;
  logic [4:0]  r_slot;

  logic        d_valid;
  logic        d_release;
  logic        d_allocate;
  logic [2:0]  d_opcode;
  logic [26:0] d_addr;
  logic [1:0]  d_core;
  logic [3:0]  d_id;
  logic [4:0]  d_slot;
  logic [2:0]  prior_match;

  logic        e_valid;
  logic        e_release;
  logic        e_allocate;
  logic [2:0]  e_opcode;
  logic [26:0] e_addr;
  logic [1:0]  e_core;
  logic [3:0]  e_id;
  logic [4:0]  e_slot;

  logic                  m_valid;
  logic                  m_release;
  logic                  m_allocate;
  logic [26:0]           m_addr;
  logic [1:0]            m_core;
  logic [3:0]            m_id;
  logic [4:0]            m_slot;
  logic [VIEW_WIDTH-1:0] m_view;
  logic [3:0]            m_snoop;
  logic                  m_victim_valid;
  logic [17:0]           m_victim_tag;
  logic [3:0]            m_victim_presence;
  logic                  m_victim_unique;
  logic [WAYS:0]         write_enable;

  logic                  w1_valid;
  logic [7:0]            w1_set;
  logic [VIEW_WIDTH-1:0] w1_view;
  logic [VIEW_WIDTH-1:0] w2_view;

  // ---------------------------------------------------------------------------------------
  // reset sweep

  logic       sweeping;
  logic [7:0] sweep_address;
  logic       sweep_continue;

  assign sweep_continue = sweeping & (sweep_address != 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      sweeping <= sweep_continue;
      sweep_done <= ~sweep_continue;
    end
  end

  // ---------------------------------------------------------------------------------------
  // S: issue checks

  logic [3:0]      head_allocate;
  logic [3:0]      line_block;
  logic [3:0]      tracker_set_block;
  logic [3:0]      set_in_flight;
  logic [3:0]      set_in_tracker;
  logic [3:0]      reserved_by_other;
  logic [3:0]      share_ok;
  logic            slot_free;
  logic [3:0]      credit_free;
  logic            release_free;
  logic [3:0]      other_checks;
  logic [3:0]      can_go;
  logic [3:0]      wants_reservation;
  logic [3:0][4:0] used;
  logic [4:0]      used_total;
  logic            reservation_valid;
  logic [1:0]      reservation_core;
  logic [7:0]      reservation_set;
  logic            release_due;
  logic [4:0]      release_slot;

  assign slot_free = used_total < 5'(TRACKER_DEPTH);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_allocate[c] = head_opcode[c] <= 3'd2;

      set_in_flight[c] = (r_valid & ~r_release & r_allocate & (r_addr[8:1] == head_addr[c][8:1]))
                       | (d_valid & ~d_release & d_allocate & (d_addr[8:1] == head_addr[c][8:1]))
                       | (e_valid & ~e_release & e_allocate & (e_addr[8:1] == head_addr[c][8:1]));

      set_in_tracker[c] = tracker_set_block[c]
                        | (m_victim_valid & (m_addr[8:1] == head_addr[c][8:1]));

      reserved_by_other[c] = reservation_valid & (reservation_core != 2'(c))
                           & (reservation_set == head_addr[c][8:1]);

      share_ok[c] = used[c] < share[c];

      other_checks[c] = head_valid[c] & sweep_done & credit_free[c]
                      & ~line_block[c]
                      & ~(m_victim_valid & (m_victim_tag == head_addr[c][26:9])
                          & (m_addr[8:1] == head_addr[c][8:1]))
                      & (~head_allocate[c] | (share_ok[c] & slot_free));

      can_go[c] = other_checks[c] & ~set_in_flight[c]
                & ~(head_allocate[c] & (set_in_tracker[c] | reserved_by_other[c]));

      wants_reservation[c] = other_checks[c] & head_allocate[c]
                           & (set_in_flight[c] | set_in_tracker[c]);
    end
  end

  // pick: the owner, then round robin from it; a back-invalidate slot serves a release first
  // and starts from core slot / 8. The order only depends on frame registers, so it is
  // decoded beside the checks and the pick itself is two gates deep.
  logic [1:0]      first_core;
  logic [3:0][3:0] ahead;
  logic [3:0]      pick;
  logic [3:0]      reservation_pick;
  logic [1:0]      winner;
  logic [1:0]      reservation_core_next;
  logic            release_ready;
  logic            issue_core;
  logic            issue_release;
  logic            issue_allocate;

  assign first_core = slot_invalidate ? slot[4:3] : slot_owner;

  // A new reservation goes round from the core after the last one that held it, not in
  // slot order. Otherwise two cores that keep reopening a set pass it between them and a
  // third never gets it.
  logic [1:0]      reservation_first;
  logic [3:0][3:0] reservation_ahead;

  assign reservation_first = reservation_core + 2'd1;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        reservation_ahead[c][d] = (2'(d) - reservation_first) < (2'(c) - reservation_first);
      end
    end
  end

  // the low slot bits only matter to the frame
  logic unused_slot;
  assign unused_slot = ^slot[2:0];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        ahead[c][d] = (2'(d) - first_core) < (2'(c) - first_core);
      end
      pick[c] = can_go[c] & ((can_go & ahead[c]) == 4'd0);
      reservation_pick[c] = wants_reservation[c] & ((wants_reservation & reservation_ahead[c]) == 4'd0);
    end
  end

  always_comb begin
    winner = '0;
    reservation_core_next = '0;
    for (int c = 0; c < 4; c++) begin
      if (pick[c]) begin
        winner = winner | 2'(c);
      end
      if (reservation_pick[c]) begin
        reservation_core_next = reservation_core_next | 2'(c);
      end
    end
  end

  assign release_ready = release_due & release_free;
  assign issue_release = release_ready & (slot_invalidate | (can_go == 4'd0));
  assign issue_core = (can_go != 4'd0) & ~issue_release;
  assign head_take = pick & {4{issue_core}};
  assign issue_allocate = |(head_take & head_allocate);

  // fairness reservation
  // The reservation is also dropped when its set is open and its core still cannot
  // issue, for example with a share written to 0, so that it never holds the set for good.
  logic reservation_open;
  logic reservation_done;

  assign reservation_open = ~set_in_flight[reservation_core] & ~set_in_tracker[reservation_core];
  assign reservation_done = head_take[reservation_core] | (reservation_open & ~can_go[reservation_core]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reservation_valid <= 1'b0;
      reservation_core <= '0;
      reservation_set <= '0;
    end else if (reservation_valid) begin
      if (reservation_done) begin
        reservation_valid <= 1'b0;
      end
    end else if (wants_reservation != 4'd0) begin
      reservation_valid <= 1'b1;
      reservation_core <= reservation_core_next;
      reservation_set <= head_addr[reservation_core_next][8:1];
    end
  end

  // tracker slots held or claimed by each core: allocating lookups count from S, and a
  // slot returns when its lookup leaves M without a victim or its release beat leaves M
  logic m_retire;

  assign m_retire = m_valid & (m_release | (m_allocate & ~m_victim_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      used_total <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (head_take[c] && head_allocate[c]) begin
          if (!(m_retire && m_core == 2'(c))) begin
            used[c] <= used[c] + 5'd1;
          end
        end else if (m_retire && m_core == 2'(c)) begin
          used[c] <= used[c] - 5'd1;
        end
      end
      if (issue_allocate & ~m_retire) begin
        used_total <= used_total + 5'd1;
      end else if (m_retire & ~issue_allocate) begin
        used_total <= used_total - 5'd1;
      end
    end
  end

  // read address of the winner
  logic [7:0] read_set;

  always_comb begin
    read_set = '0;
    for (int c = 0; c < 4; c++) begin
      if (pick[c]) begin
        read_set = read_set | head_addr[c][8:1];
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // S to R

  logic issue;
  logic r_clk;

  assign issue = issue_core | issue_release;

  zsf_clock_gate u_r_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_release <= issue_release;
    r_allocate <= issue_allocate;
    r_opcode <= head_opcode[winner];
    r_addr <= head_addr[winner];
    r_core <= winner;
    r_id <= head_id[winner];
    r_slot <= release_slot;
  end

  // ---------------------------------------------------------------------------------------
  // R: the macros read; a release picks up its requester from the tracker. The set is
  // matched against the commits that will be the three older ones when this lookup is in E.

  logic [TRACKER_DEPTH-1:0][26:0] request_addr;
  logic [TRACKER_DEPTH-1:0][1:0]  request_core;
  logic [TRACKER_DEPTH-1:0][3:0]  request_id;
  logic [26:0]                    release_addr;
  logic [1:0]                     release_core;
  logic [3:0]                     release_id;

  always_comb begin
    release_addr = '0;
    release_core = '0;
    release_id = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (r_slot == 5'(i)) begin
        release_addr = request_addr[i];
        release_core = request_core[i];
        release_id = request_id[i];
      end
    end
  end

  logic d_clk;

  zsf_clock_gate u_d_gate (
    .clk        (clk),
    .enable     (r_valid),
    .test_enable(scan_en),
    .gated_clk  (d_clk)
  );

  always_ff @(posedge d_clk) begin
    prior_match[0] <= e_valid & ~e_release & (e_addr[8:1] == r_addr[8:1]);
    prior_match[1] <= m_valid & ~m_release & (m_addr[8:1] == r_addr[8:1]);
    prior_match[2] <= w1_valid & (w1_set == r_addr[8:1]);
    d_release <= r_release;
    d_allocate <= r_allocate;
    d_opcode <= r_opcode;
    d_addr <= r_release ? release_addr : r_addr;
    d_core <= r_release ? release_core : r_core;
    d_id <= r_release ? release_id : r_id;
    d_slot <= r_slot;
  end

  // ---------------------------------------------------------------------------------------
  // D: the slices correct and compare. The lookup in E will be in M when this one reaches
  // E, so it is only matched here. The newest of the three older commits that matched in R
  // is selected and compared here, and E chooses between M, that commit and the read.

  function automatic logic [WAYS-1:0] view_hit(input logic [VIEW_WIDTH-1:0] set_view, input logic [17:0] tag);
    logic [WAYS-1:0] result;
    for (int w = 0; w < WAYS; w++) begin
      result[w] = set_view[24 * w + VALID] & (set_view[24 * w +: 18] == tag);
    end
    return result;
  endfunction

  logic [VIEW_WIDTH-1:0] prior_view;
  logic                  e_forward_m;
  logic                  e_forward_prior;
  logic [VIEW_WIDTH-1:0] e_prior_view;
  logic [WAYS-1:0]       e_prior_hit;
  logic                  prior_clk;


  always_comb begin
    if (prior_match[0]) begin
      prior_view = m_view;
    end else if (prior_match[1]) begin
      prior_view = w1_view;
    end else begin
      prior_view = w2_view;
    end
  end

  zsf_clock_gate u_prior_gate (
    .clk        (clk),
    .enable     (d_valid & ~d_release & (prior_match != 3'd0)),
    .test_enable(scan_en),
    .gated_clk  (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    e_prior_view <= prior_view;
    e_prior_hit <= view_hit(prior_view, d_addr[26:9]);
  end

  logic e_clk;

  zsf_clock_gate u_e_gate (
    .clk        (clk),
    .enable     (d_valid),
    .test_enable(scan_en),
    .gated_clk  (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_release <= d_release;
    e_allocate <= d_allocate;
    e_opcode <= d_opcode;
    e_addr <= d_addr;
    e_core <= d_core;
    e_id <= d_id;
    e_slot <= d_slot;
    e_forward_m <= e_valid & ~e_release & (e_addr[8:1] == d_addr[8:1]);
    e_forward_prior <= prior_match != 3'd0;
  end

  // ---------------------------------------------------------------------------------------
  // way slices and victim pointer

  logic [WAYS-1:0][23:0] way_entry;
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0]       way_corrected;
  logic [WAYS-1:0]       way_uncorrectable;
  logic [WAYS-1:0]       read_pointer;
  logic                  read_broadcast;
  logic                  pointer_corrected;
  logic                  pointer_uncorrectable;
  logic [7:0]            write_set;
  logic                  inject_fire;
  logic                  inject_used;

  assign write_set = sweeping ? sweep_address : m_addr[8:1];

  // The macros read only in cycles with a head request waiting, since only a lookup issued
  // from a head uses the read. The enable comes from the head registers and never from the
  // pick, which would put the issue loop on the macros' enable setup.
  logic read_enable;

  assign read_enable = sweep_done & (head_valid != 4'd0);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [23:0] write_entry;
    logic [29:0] write_flip;

    assign write_entry = sweeping ? 24'd0 : m_view[24*w +: 24];
    assign write_flip = (inject_fire && inject_memory == 3'(w)) ? inject_mask : 30'd0;

    zsf_way u_way (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_set),
      .capture_enable(r_valid & ~r_release),
      .decode_enable (d_valid & ~d_release),
      .lookup_tag    (d_addr[26:9]),
      .entry         (way_entry[w]),
      .hit           (way_hit[w]),
      .corrected     (way_corrected[w]),
      .uncorrectable (way_uncorrectable[w]),
      .write_enable  (write_enable[w]),
      .write_address (write_set),
      .write_entry   (write_entry),
      .write_flip    (write_flip)
    );
  end

  logic [3:0] pointer_write_word;
  logic [7:0] pointer_write_flip;
  logic [2:0] pointer_write_index;

  always_comb begin
    pointer_write_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (m_view[144 + w]) begin
        pointer_write_index = pointer_write_index | 3'(w);
      end
    end
  end

  assign pointer_write_word = sweeping ? 4'd0 : {m_view[150], pointer_write_index};
  assign pointer_write_flip = (inject_fire && inject_memory == 3'd6) ? inject_mask[7:0] : 8'd0;

  zsf_victim u_victim (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (read_enable),
    .read_address      (read_set),
    .capture_enable    (r_valid & ~r_release),
    .decode_enable     (d_valid & ~d_release),
    .pointer           (read_pointer),
    .broadcast         (read_broadcast),
    .corrected         (pointer_corrected),
    .uncorrectable     (pointer_uncorrectable),
    .write_enable      (write_enable[WAYS]),
    .write_address     (write_set),
    .write_pointer_word(pointer_write_word),
    .write_flip        (pointer_write_flip)
  );

  // ---------------------------------------------------------------------------------------
  // E: forwarding, hit and victim choice, merge. Each way's update is formed beside its
  // hit rather than after it, so the path runs hit, target, entry mux.

  logic                  e_lookup;
  logic                  forwarded;
  logic [VIEW_WIDTH-1:0] view;
  logic [WAYS-1:0][23:0] view_entry;
  logic [WAYS-1:0]       view_pointer;
  logic                  view_broadcast;
  logic [WAYS-1:0]       hit;
  logic [17:0]           e_tag;
  logic [3:0]            core_bit;

  assign e_lookup = e_valid & ~e_release;
  assign forwarded = e_forward_m | e_forward_prior;
  assign e_tag = e_addr[26:9];
  assign core_bit = 4'(1 << e_core);

  always_comb begin
    if (e_forward_m) begin
      view = m_view;
    end else if (e_forward_prior) begin
      view = e_prior_view;
    end else begin
      view = {read_broadcast, read_pointer, way_entry};
    end
  end

  assign view_entry = view[143:0];
  assign view_pointer = view[149:144];
  assign view_broadcast = view[150];

  // a forwarded entry was compared in D against the old set, so it is compared again
  logic [WAYS-1:0] m_hit;

  assign m_hit = view_hit(m_view, e_tag);

  always_comb begin
    if (e_forward_m) begin
      hit = m_hit;
    end else if (e_forward_prior) begin
      hit = e_prior_hit;
    end else begin
      hit = way_hit;
    end
  end

  // error flags of the read, dropped when the set was forwarded
  logic [WAYS-1:0] read_corrected;
  logic            any_corrected;
  logic            way_lost;
  logic            any_uncorrectable;

  assign read_corrected = forwarded ? '0 : way_corrected;
  assign way_lost = ~forwarded & (|way_uncorrectable);
  assign any_corrected = ~forwarded & ((|way_corrected) | pointer_corrected);
  assign any_uncorrectable = way_lost | (~forwarded & pointer_uncorrectable);

  // update of each way if it hits: {unique, valid, presence, tag}
  logic                  modify_hit;
  logic [WAYS-1:0][23:0] hit_update;
  logic [WAYS-1:0][3:0]  remaining;

  assign modify_hit = e_opcode <= 3'd4;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      remaining[w] = view_entry[w][21:18] & ~core_bit;
      case (e_opcode)
        3'd0:       hit_update[w] = {remaining[w] == 4'd0, 1'b1, view_entry[w][21:18] | core_bit, e_tag};
        3'd1, 3'd2: hit_update[w] = {1'b1, 1'b1, core_bit, e_tag};
        3'd3, 3'd4: hit_update[w] = (remaining[w] == 4'd0) ? 24'd0 : {1'b0, 1'b1, remaining[w], e_tag};
        default:    hit_update[w] = view_entry[w];
      endcase
    end
  end

  // allocation target: the lowest invalid way, else the pointer's way
  logic            any_hit;
  logic [WAYS-1:0] invalid;
  logic [WAYS-1:0] first_invalid;
  logic            any_invalid;
  logic [WAYS-1:0] pointer_target;
  logic            allocate_miss;
  logic            use_pointer;
  logic [WAYS-1:0] allocate_here;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      invalid[w] = ~view_entry[w][VALID];
    end
  end

  assign pointer_target = view_pointer;
  assign first_invalid = invalid & ~(invalid - WAYS'(1));
  assign any_invalid = |invalid;
  assign any_hit = |hit;
  assign allocate_miss = e_allocate & ~any_hit;
  assign use_pointer = allocate_miss & ~any_invalid;
  assign allocate_here = {WAYS{allocate_miss}} & (any_invalid ? first_invalid : pointer_target);

  // merged set
  logic [WAYS-1:0]       way_write;
  logic [WAYS-1:0][23:0] new_view_entry;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = (hit[w] & modify_hit) | allocate_here[w] | read_corrected[w];
      if (hit[w]) begin
        new_view_entry[w] = hit_update[w];
      end else if (allocate_here[w]) begin
        new_view_entry[w] = {1'b1, 1'b1, core_bit, e_tag};
      end else begin
        new_view_entry[w] = view_entry[w];
      end
    end
  end

  // pointer word
  logic [WAYS-1:0] new_pointer;
  logic       new_broadcast;
  logic       pointer_write;

  assign new_pointer = use_pointer ? {view_pointer[WAYS-2:0], view_pointer[WAYS-1]} : view_pointer;
  assign new_broadcast = view_broadcast | way_lost;
  assign pointer_write = use_pointer | (new_broadcast & ~view_broadcast)
                       | (~forwarded & (pointer_corrected | pointer_uncorrectable));

  // victim and snoop mask
  logic [23:0] hit_entry;
  logic [23:0] victim_entry;
  logic [3:0]  presence;
  logic [3:0]  snoop;

  always_comb begin
    hit_entry = '0;
    victim_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit[w]) begin
        hit_entry = hit_entry | view_entry[w];
      end
      if (pointer_target[w]) begin
        victim_entry = victim_entry | view_entry[w];
      end
    end
  end

  assign presence = hit_entry[21:18];

  always_comb begin
    if (new_broadcast) begin
      snoop = 4'b1111;
    end else if (!any_hit) begin
      snoop = 4'd0;
    end else begin
      case (e_opcode)
        3'd0, 3'd1, 3'd2: snoop = presence & ~core_bit;
        3'd3, 3'd4:       snoop = 4'd0;
        default:          snoop = presence;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------
  // E to M

  logic m_clk;

  zsf_clock_gate u_m_gate (
    .clk        (clk),
    .enable     (e_valid),
    .test_enable(scan_en),
    .gated_clk  (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_release <= e_release;
    m_allocate <= e_allocate;
    m_addr <= e_addr;
    m_core <= e_core;
    m_id <= e_id;
    m_slot <= e_slot;
    m_view <= {new_broadcast, new_pointer, new_view_entry};
    m_snoop <= snoop;
    m_victim_tag <= victim_entry[17:0];
    m_victim_presence <= victim_entry[21:18];
    m_victim_unique <= victim_entry[UNIQUE];
  end

  // control of M, and the macro write enables, which must come straight from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_victim_valid <= 1'b0;
      write_enable <= '1;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      m_victim_valid <= e_lookup & use_pointer;
      write_enable <= {(WAYS + 1){sweep_continue}} | ({pointer_write, way_write} & {(WAYS + 1){e_lookup}});
      ecc_corrected <= e_lookup & any_corrected;
      ecc_uncorrectable <= e_lookup & any_uncorrectable;
    end
  end

  // ---------------------------------------------------------------------------------------
  // M: commit

  logic m_lookup;

  assign m_lookup = m_valid & ~m_release;

  // error injection into the next codeword that a lookup writes to the armed memory
  // An arm written in the cycle of a flip or the one after is a new arm, so inject_rearm
  // frees it from the old arm's used flag.
  assign inject_fire = inject_arm & (~inject_used | inject_rearm) & m_lookup
                     & (inject_memory <= 3'd6) & write_enable[inject_memory];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_used <= inject_arm & (inject_fire | (inject_used & ~inject_rearm));
      inject_done <= inject_fire;
    end
  end

  // commit records for forwarding
  logic w1_clk;
  logic w2_clk;

  zsf_clock_gate u_w1_gate (
    .clk        (clk),
    .enable     (m_lookup),
    .test_enable(scan_en),
    .gated_clk  (w1_clk)
  );

  zsf_clock_gate u_w2_gate (
    .clk        (clk),
    .enable     (w1_valid),
    .test_enable(scan_en),
    .gated_clk  (w2_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_set <= m_addr[8:1];
    w1_view <= m_view;
  end

  always_ff @(posedge w2_clk) begin
    w2_view <= w1_view;
  end

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      m_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      r_valid <= issue;
      d_valid <= r_valid;
      e_valid <= d_valid;
      m_valid <= e_valid;
      w1_valid <= m_lookup;
    end
  end

  // ---------------------------------------------------------------------------------------
  // tracker and result lane

  zsf_tracker #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_addr           (head_addr),
    .line_block          (line_block),
    .set_block           (tracker_set_block),
    .release_due         (release_due),
    .release_slot        (release_slot),
    .release_issue       (issue_release),
    .request_addr        (request_addr),
    .request_core        (request_core),
    .request_id          (request_id),
    .allocate            (m_lookup & m_victim_valid),
    .allocate_victim_addr({m_victim_tag, m_addr[8:1], 1'(BANK)}),
    .allocate_writeback  (m_victim_unique),
    .allocate_presence   (m_victim_presence),
    .allocate_core       (m_core),
    .allocate_id         (m_id),
    .allocate_request_tag(m_addr[26:9]),
    .free                (m_valid & m_release),
    .free_slot           (m_slot),
    .ack_valid           (ack_valid),
    .ack_slot            (ack_slot),
    .snoop_pending       (snoop_pending),
    .victim_addr         (victim_addr),
    .victim_writeback    (victim_writeback),
    .snoop_take          (snoop_take),
    .snoop_take_slot     (snoop_take_slot)
  );

  zsf_result u_result (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .credit_free       (credit_free),
    .release_free      (release_free),
    .take_core         (head_take),
    .take_release      (issue_release),
    .push_valid        (m_valid),
    .push_release_entry(m_release),
    .push_addr         (m_addr),
    .push_snoop        (m_release ? 4'd0 : m_snoop),
    .push_id           ({m_core, m_id}),
    .push_release      (m_release | ~m_victim_valid),
    .l2_res_valid      (l2_res_valid),
    .l2_res_ready      (l2_res_ready),
    .l2_res_addr       (l2_res_addr),
    .l2_res_snoop      (l2_res_snoop),
    .l2_res_id         (l2_res_id),
    .l2_res_release    (l2_res_release)
  );

endmodule
