// Runs of zsf_tb, included inside the module

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Waits until the next request offered is accepted at the given edge
  task automatic until_edge(int accept_edge);
    while (int'(edge_count) < accept_edge - 1)
      tick();
  endtask

  function automatic int next_phase_edge(int base, int phase, int earliest);
    int edge_index;
    edge_index = earliest;
    while ((edge_index - base) % 32 != phase)
      edge_index++;
    return edge_index;
  endfunction

  function automatic void cache_traffic(int percent);
    for (int c = 0; c < 4; c++) begin
      generator[c] = GEN_CACHE;
      rate_percent[c] = percent;
    end
  endfunction

  function automatic void fill_sets(int core, int set_low, int set_high);
    for (int b = 0; b < 2; b++)
      for (int s = set_low; s <= set_high; s++)
        for (int w = 0; w < 6; w++)
          send(core, OP_READ_UNIQUE, line_in(b, s));
  endfunction

  function automatic bit all_snooped();
    for (int b = 0; b < 2; b++)
      foreach (victims[b][i])
        for (int k = 0; k < 4; k++)
          if (victims[b][i].owed[k] && victims[b][i].snoop_index[k] < 0)
            return 0;
    return 1;
  endfunction

  task automatic wait_victims(int count);
    int waited;
    waited = 0;
    while ((victims[0].size() + victims[1].size() != count || !all_snooped()) && waited < 600) begin
      tick();
      waited++;
    end
    if (victims[0].size() + victims[1].size() != count) begin
      fail($sformatf("expected %0d victims in the trackers, found %0d", count, victims[0].size() + victims[1].size()));
      dump_pending();
    end
  endtask

  // Acks of the victims at the given positions of each bank, two cycles apart in age order
  function automatic void release_acks_by_age(int first, int last);
    for (int c = 0; c < 4; c++)
      foreach (ack_queue[c][i]) begin
        int position;
        bit [26:0] line;
        line = snoop_log[ack_queue[c][i].index].line;
        position = find_victim(line[0], line);
        if (position >= first && position < last)
          ack_queue[c][i].due = edge_count + 4 + 2 * (position - first) + line[0];
      end
  endfunction

  // Acks owed for one victim line, all due at one edge
  function automatic void release_line_acks(bit [26:0] line, int at_edge);
    for (int c = 0; c < 4; c++)
      foreach (ack_queue[c][i])
        if (snoop_log[ack_queue[c][i].index].line == line)
          ack_queue[c][i].due = at_edge;
  endfunction

  // 1. Sustained workload: lookups per cycle over whole frames

  task automatic test_workload();
    real figure;
    int start;
    pool_build(2048, 0, 255);
    cache_capacity = 64;
    inflight_limit = 24;
    fill_delay_min = 2;
    fill_delay_max = 8;
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 1;
      ack_delay_max[c] = 4;
    end
    cache_traffic(100);
    ticks(320);
    reset_statistics();
    start = edge_count;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    ticks(32 * 48);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    figure = real'(lookups_done) / real'(int'(edge_count) - start);
    $display("INFO lookups by core: %0d %0d %0d %0d, releases %0d", beats_per_core[0], beats_per_core[1], beats_per_core[2],
             beats_per_core[3], releases_done);
    $display("FIGURE lookups_per_cycle %0.4f", figure);
    drain();
  endtask

  // 2. Idle latency at every slot phase, plain and with a release due

  task automatic test_latency();
    int base;
    int worst;
    int edge_index;
    int count_six;
    int six_slot;
    int release_first_six;
    int histogram[10];
    bit [26:0] line;

    worst = 0;
    count_six = 0;
    release_first_six = 0;
    for (int i = 0; i < 10; i++)
      histogram[i] = 0;
    base = edge_count;

    // lone requests
    for (int phase = 0; phase < 32; phase++) begin
      wait_idle();
      edge_index = next_phase_edge(base, phase, edge_count + 2);
      until_edge(edge_index);
      for (int pair = 0; pair < 8; pair++) begin
        int core;
        core = (phase + pair) % 4;
        if (pair > 0) begin
          wait_idle();
          edge_index = next_phase_edge(base, phase, edge_count + 2);
          until_edge(edge_index);
        end
        send(core, pair % 3 == 0 ? OP_READ_SHARED : OP_LOOKUP_ONLY, fresh_line(pair / 4, 0, 255));
        wait_idle();
        if (last_latency[core] > worst)
          worst = last_latency[core];
        if (last_latency[core] != 5)
          fail($sformatf("lone request of core %0d into bank %0d at frame position %0d: latency %0d, expected 5", core, pair / 4,
                         (edge_index - ready_edge) % 32, last_latency[core]));
        histogram[last_latency[core] < 9 ? last_latency[core] : 9]++;
      end
    end

    // a lone request against a release that becomes due near its issue
    fill_set(0, 9, 0);
    wait_idle();
    for (int offset = -3; offset <= 1; offset++) begin
      for (int phase = 0; phase < 32; phase++) begin
        int serial_release;
        int serial_request;
        int lone;
        lone = (phase + offset + 3) % 4;
        for (int c = 0; c < 4; c++)
          ack_hold[c] = 1;
        send(2, OP_READ_UNIQUE, line_in(0, 9));
        begin
          int waited;
          waited = 0;
          while (waited < 200 && !(victims[0].size() == 1 && ack_queue[0].size() + ack_queue[1].size() + ack_queue[2].size() + ack_queue[3].size() == $countones(victims[0][0].owed))) begin
            tick();
            waited++;
          end
          if (victims[0].size() != 1)
            fail("latency: allocating miss into a full set gave no victim");
        end
        for (int c = 0; c < 4; c++)
          ack_hold[c] = 0;
        edge_index = next_phase_edge(base, phase, edge_count + 6);
        for (int c = 0; c < 4; c++)
          if (ack_queue[c].size() > 0)
            release_acks(c, edge_index + offset);
        until_edge(edge_index);
        line = fresh_line(0, 100, 255);
        send(lone, OP_LOOKUP_ONLY, line);
        release_serial[0] = -1;
        core_serial[lone] = -1;
        wait_idle();
        serial_release = release_serial[0];
        serial_request = core_serial[lone];
        if (last_latency[lone] > worst)
          worst = last_latency[lone];
        histogram[last_latency[lone] < 9 ? last_latency[lone] : 9]++;
        if (last_latency[lone] != 5 && !(last_latency[lone] == 6 && serial_release >= 0 && serial_release <= serial_request))
          fail($sformatf("lone request of core %0d beside a due release: latency %0d, expected 5, or 6 behind the release", lone,
                         last_latency[lone]));
        if (last_latency[lone] == 6) begin
          if (count_six == 0)
            six_slot = (edge_index - ready_edge) % 8;
          else if ((edge_index - ready_edge) % 8 != six_slot)
            fail($sformatf("latency 6 at frame positions %0d and %0d, which are not 8 slots apart", six_slot, (edge_index - ready_edge) % 32));
          count_six++;
          $display("INFO latency 6 for a request accepted at frame position %0d", (edge_index - ready_edge) % 32);
          if (serial_release >= 0 && serial_release <= serial_request)
            release_first_six++;
        end
      end
    end

    $display("INFO latency histogram 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d 9+:%0d; six with the release first: %0d of %0d",
             histogram[4], histogram[5], histogram[6], histogram[7], histogram[8], histogram[9], release_first_six, count_six);
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 6)
      fail($sformatf("idle latency %0d cycles exceeds the specification's 6", worst));
    if (release_first_six == 0)
      fail("no back-invalidate slot gave a due release priority over a lone request");
    drain();
  endtask

  // 3. Two cores, one request a cycle each, alternating banks

  task automatic test_two_cores();
    int start;
    real rate;
    inflight_limit = 32;
    for (int c = 0; c < 2; c++) begin
      generator[c] = GEN_STREAM;
      rate_percent[c] = 100;
      stream_bank[c] = -2;
      stream_opcode[c] = -1;
    end
    ticks(200);
    reset_statistics();
    start = edge_count;
    ticks(512);
    rate = real'(lookups_done) / real'(int'(edge_count) - start);
    $display("INFO two cores: %0.3f lookups per cycle (core 0 %0d, core 1 %0d)", rate, beats_per_core[0], beats_per_core[1]);
    if (rate < 1.75)
      fail($sformatf("two cores reach %0.3f lookups per cycle, below 1.75", rate));
    drain();

    // one core alone, into each bank
    for (int b = 0; b < 2; b++) begin
      generator[0] = GEN_STREAM;
      stream_bank[0] = b;
      stream_opcode[0] = OP_LOOKUP_ONLY;
      ticks(100);
      reset_statistics();
      start = edge_count;
      ticks(512);
      rate = real'(lookups_done) / real'(int'(edge_count) - start);
      $display("INFO core 0 alone into bank %0d: %0.3f lookups per cycle", b, rate);
      if (rate < 0.9)
        fail($sformatf("core 0 alone gets %0.3f lookups per cycle in bank %0d", rate, b));
      drain();
    end

    // one core alone, alternating banks
    generator[0] = GEN_STREAM;
    stream_bank[0] = -2;
    ticks(100);
    reset_statistics();
    start = edge_count;
    ticks(512);
    rate = real'(lookups_done) / real'(int'(edge_count) - start);
    $display("INFO core 0 alone, alternating banks: %0.3f lookups per cycle", rate);
    if (rate < 0.95)
      fail($sformatf("core 0 alone, alternating banks, gets %0.3f lookups per cycle", rate));
    drain();
  endtask

  // 4. Victims, shares, pointer forwarding and the last holder

  task automatic test_victims();
    int start;
    real mean;
    int worst;
    int reached;
    bit [26:0] first_line;
    bit [26:0] second_line;

    // one core misses into full sets while the others keep going
    fill_sets(3, 0, 31);
    wait_idle(8000);
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 20;
      ack_delay_max[c] = 40;
    end
    generator[3] = GEN_STREAM;
    stream_opcode[3] = OP_READ_UNIQUE;
    stream_set_low[3] = 0;
    stream_set_high[3] = 31;
    for (int c = 0; c < 3; c++) begin
      generator[c] = GEN_ALLOC;
      rate_percent[c] = 30;
      stream_set_low[c] = 128;
      stream_set_high[c] = 255;
    end
    ticks(200);
    reset_statistics();
    start = edge_count;
    ticks(1200);
    mean = 0.0;
    worst = 0;
    for (int c = 0; c < 3; c++) begin
      mean += real'(latency_sum[c]) / real'(latency_count[c] > 0 ? latency_count[c] : 1) / 3.0;
      if (latency_max[c] > worst)
        worst = latency_max[c];
      if (latency_count[c] < 250)
        fail($sformatf("core %0d completed only %0d lookups beside a missing core", c, latency_count[c]));
    end
    reached = victims_of_core_max[0][3] > victims_of_core_max[1][3] ? victims_of_core_max[0][3] : victims_of_core_max[1][3];
    $display("INFO beside core 3's misses: others' mean latency %0.2f, worst %0d; core 3 %0d lookups, at most %0d victims (share %0d)",
             mean, worst, beats_per_core[3], reached, share[3]);
    if (mean > 8.0 || worst > 48)
      fail($sformatf("other cores' latency beside a missing core: mean %0.2f, worst %0d", mean, worst));
    if (reached != share[3])
      fail($sformatf("core 3 held at most %0d victims in a bank, expected to reach its share %0d", reached, share[3]));
    drain(10000);

    // consecutive slots for one core, share written down, acks held back
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 0;
      ack_delay_max[c] = 3;
    end
    register_write(0, 8'hff);
    register_write(1, 8'hff);
    register_write(11, 8'd3);
    reset_statistics();
    ack_hold[3] = 1;
    for (int i = 0; i < 8; i++)
      for (int b = 0; b < 2; b++)
        send(3, OP_READ_UNIQUE, line_in(b, 8 + i));
    ticks(400);
    $display("INFO consecutive slots, share 3, acks held: core 3 holds %0d and %0d victims after %0d lookups",
             victims_of_core[0][3], victims_of_core[1][3], beats_per_core[3]);
    if (victims_of_core[0][3] != 3 || victims_of_core[1][3] != 3 || beats_per_core[3] != 6)
      fail($sformatf("core 3 with share 3 and acks held: %0d and %0d victims after %0d lookups, expected 3, 3 and 6",
                     victims_of_core[0][3], victims_of_core[1][3], beats_per_core[3]));
    drain(10000);
    register_write(0, register_reset[0]);
    register_write(1, register_reset[1]);
    register_write(11, register_reset[11]);

    // several victims due together leave oldest first
    for (int c = 1; c < 3; c++) begin
      generator[c] = GEN_STREAM;
      stream_bank[c] = 0;
      stream_opcode[c] = OP_LOOKUP_ONLY;
    end
    ack_hold[3] = 1;
    for (int i = 0; i < share[3]; i++) begin
      send(3, OP_READ_UNIQUE, line_in(0, 16 + i));
      send(0, OP_READ_UNIQUE, line_in(0, 24 + i));
    end
    ticks(150);
    if (victims[0].size() != share[0] + share[3])
      fail($sformatf("%0d misses into full sets with acks held gave %0d victims", share[0] + share[3], victims[0].size()));
    ack_hold[3] = 0;
    for (int i = 0; i < ack_queue[3].size(); i++)
      ack_queue[3][i].due = edge_count + 3 + i;
    ticks(200);
    drain();

    // Full trackers in both banks release by age, also when higher slots are older than lower ones.
    begin
      int per_core;
      int owned;
      per_core = depth / 4;
      fill_sets(3, 64, 64 + 4 * per_core);
      wait_idle(8000);
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 4; c++)
          ack_hold[c] = 1;
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < per_core; k++)
            for (int b = 0; b < 2; b++)
              send(c, OP_READ_UNIQUE, line_in(b, 64 + c * per_core + k));
        wait_victims(8 * per_core);
        if (round == 1) begin
          // free the older half, then refill it, so the younger entries sit in the lower slots
          int refill_core[2][$];
          int refill_set[2][$];
          for (int b = 0; b < 2; b++)
            for (int i = 0; i < 2 * per_core; i++) begin
              refill_core[b].push_back(victims[b][i].core);
              refill_set[b].push_back(set_of(victims[b][i].line));
            end
          release_acks_by_age(0, 2 * per_core);
          wait_victims(4 * per_core);
          for (int b = 0; b < 2; b++)
            foreach (refill_core[b][i])
              send(refill_core[b][i], OP_READ_UNIQUE, line_in(b, refill_set[b][i]));
          wait_victims(8 * per_core);
        end
        for (int c = 0; c < 4; c++) begin
          generator[c] = GEN_STREAM;
          stream_bank[c] = -1;
          stream_opcode[c] = OP_LOOKUP_ONLY;
          stream_set_low[c] = 160;
          stream_set_high[c] = 255;
          rate_percent[c] = 100;
        end
        release_acks_by_age(0, 4 * depth);
        ticks(300);
        drain(8000);
      end
    end

    // Full trackers again, with two of the oldest slots freed and taken by the youngest victims. Each
    // victim is owed by one core, so that the acks of four victims can come in one cycle, and the four
    // must then leave oldest first. The oldest goes with the three youngest, then the four between.
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int b = 0; b < 2; b++) begin
        int base;
        int freed[2];
        int waited;
        int positions[2][4];
        bit in_order;
        bit [26:0] groups[2][$];
        string slots;
        base = 80 + 8 * (2 * pattern + b);
        freed = '{0, pattern + 1};
        positions = '{'{0, 5, 6, 7}, '{1, 2, 3, 4}};
        for (int k = 0; k < 8; k++)
          fill_set(b, base + k, k % 4);
        wait_idle();

        // eight victims in order, then two freed and taken again
        for (int c = 0; c < 4; c++)
          ack_hold[c] = 1;
        for (int k = 0; k < 8; k++) begin
          send(k % 4, OP_READ_UNIQUE, line_in(b, base + k));
          wait_victims(k + 1);
        end
        foreach (freed[i])
          release_line_acks(victims[b][freed[i]].line, edge_count + 2);
        wait_victims(6);
        foreach (freed[i]) begin
          send(freed[i] % 4, OP_READ_UNIQUE, line_in(b, base + freed[i]));
          wait_victims(7 + i);
        end
        slots = "";
        foreach (victims[b][i])
          for (int k = 0; k < 4; k++)
            if (victims[b][i].owed[k] && victims[b][i].snoop_index[k] >= 0)
              slots = {slots, $sformatf(" %0d", snoop_log[victims[b][i].snoop_index[k]].tag[4:0])};
        $display("INFO bank %0d, tracker slots in age order%s", b, slots);
        for (int g = 0; g < 2; g++) begin
          groups[g].delete();
          foreach (positions[g][i])
            groups[g].push_back(victims[b][positions[g][i]].line);
        end

        // each group's acks at once
        for (int g = 0; g < 2; g++) begin
          foreach (groups[g][i])
            release_line_acks(groups[g][i], edge_count + 2);
          waited = 0;
          in_order = 1;
          while (victims[b].size() > 4 * (1 - g) && waited < 200) begin
            bit younger_gone;
            tick();
            waited++;
            younger_gone = 0;
            for (int i = groups[g].size() - 1; i >= 0; i--)
              if (find_victim(b, groups[g][i]) < 0)
                younger_gone = 1;
              else if (younger_gone && in_order) begin
                fail($sformatf("bank %0d: a release beat passed older victim %h, whose acks came in the same cycle", b, groups[g][i]));
                in_order = 0;
              end
          end
          if (victims[b].size() != 4 * (1 - g))
            fail($sformatf("bank %0d: %0d victims left %0d edges after the acks, expected %0d", b, victims[b].size(), waited, 4 * (1 - g)));
        end
        for (int c = 0; c < 4; c++)
          ack_hold[c] = 0;
        drain();
      end
    end

    // back-to-back allocating misses into one full set
    for (int held = 0; held < 2; held++) begin
      for (int spacing = 1; spacing <= 5; spacing++) begin
        int bank;
        int set;
        int edge_index;
        bank = spacing % 2;
        set = 40 + spacing + 8 * held;
        fill_set(bank, set, 2);
        wait_idle();
        if (held)
          for (int c = 0; c < 4; c++)
            ack_hold[c] = 1;
        first_line = line_in(bank, set);
        second_line = line_in(bank, set);
        edge_index = edge_count + 3;
        until_edge(edge_index);
        send(0, OP_READ_UNIQUE, first_line);
        until_edge(edge_index + spacing);
        send(1, OP_READ_UNIQUE, second_line);
        if (held) begin
          ticks(96);
          for (int c = 0; c < 4; c++)
            ack_hold[c] = 0;
          release_all_acks();
          ticks(96);
          release_all_acks();
        end
        wait_idle();
        if (model.find(bank, first_line) < 0 || model.find(bank, second_line) < 0)
          fail($sformatf("spacing %0d: a fill still held was evicted", spacing));
      end
    end
    for (int a = 12; a < 16; a++)
      register_read(a);

    // the last holder leaves, then an allocation takes the invalid way
    begin
      bit [26:0] leaving;
      bit [26:0] arriving;
      fill_set(0, 60, 1);
      wait_idle();
      leaving = line_of(model.entries[0][60][2].tag, 60, 0);
      send(1, OP_EVICT_CLEAN, leaving);
      wait_idle();
      if (model.entries[0][60][2].valid)
        fail("evict of the last holder left the entry valid in the model");
      arriving = line_in(0, 60);
      reset_statistics();
      send(0, OP_READ_SHARED, arriving);
      wait_idle();
      if (model.find(0, arriving) != 2 || releases_done != 0)
        fail("allocation after the last holder left did not take the invalid way without a victim");
    end
    drain();
  endtask

  // Cores that keep allocating into one set, each sending its next read unique as soon as L2 takes
  // the first beat of its last one
  function automatic void keep_allocating(int bank, int set, bit [3:0] busy);
    for (int c = 0; c < 4; c++)
      if (busy[c] && send_queue[c].size() == 0 && outstanding[c][bank].size() == 0)
        send(c, OP_READ_UNIQUE, line_in(bank, set));
  endfunction

  // Core 2 sends one read unique into a full set that the busy cores keep allocating into, with acks
  // 19 cycles after each snoop. Lookups of the others count as overtaking from the first edge at
  // which core 2's request could have issued, five edges before its earliest result.
  task automatic late_allocation(int bank, int set, bit [3:0] busy, int limit = 10000);
    int accepted;
    int overtaken;
    int waited;
    int seen[4];

    for (int w = 0; w < 6; w++)
      send(3, OP_READ_SHARED, line_in(bank, set));
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 19;
      ack_delay_max[c] = 19;
    end
    // The first lookups issue in slot 8. With these acks each holder reopens the set 32 cycles
    // after the last, so every later reservation is handed out in slot 9, which core 0 owns.
    until_edge(next_phase_edge(ready_edge, 6, edge_count + 2));
    for (int t = 0; t < 200; t++) begin
      keep_allocating(bank, set, busy);
      tick();
    end

    send(2, OP_READ_UNIQUE, line_in(bank, set));
    while (send_queue[2].size() > 0) begin
      keep_allocating(bank, set, busy);
      tick();
    end
    accepted = outstanding[2][bank][0].accept_edge;
    for (int c = 0; c < 4; c++)
      seen[c] = beats_per_core_bank[c][bank];
    overtaken = 0;
    waited = 0;
    while (beats_per_core_bank[2][bank] == seen[2] && waited < limit) begin
      keep_allocating(bank, set, busy);
      tick();
      waited++;
      for (int c = 0; c < 4; c++)
        if (c != 2 && beats_per_core_bank[c][bank] != seen[c]) begin
          if (int'(edge_count) - 1 >= accepted + 5)
            overtaken += beats_per_core_bank[c][bank] - seen[c];
          seen[c] = beats_per_core_bank[c][bank];
        end
    end

    if (beats_per_core_bank[2][bank] == seen[2]) begin
      fail($sformatf("core 2's read unique into set %0d of bank %0d was not looked up within %0d cycles while cores %b kept allocating there",
                     set, bank, limit, busy));
    end else begin
      $display("INFO core 2's read unique into set %0d of bank %0d beside cores %b: latency %0d, overtaken by %0d lookups", set, bank,
               busy, last_latency[2], overtaken);
      if (overtaken > $countones(busy))
        fail($sformatf("core 2's read unique into set %0d of bank %0d was overtaken by %0d allocating lookups of cores %b, expected at most one each",
                       set, bank, overtaken, busy));
    end
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 0;
      ack_delay_max[c] = 3;
    end
    drain(8000);
  endtask

  // Core 1 is refused for a closed set and reserves it, then its share is written to 0. Once the
  // victim is released the set is open, and core 2's read into it must not wait for core 1.
  task automatic reservation_without_share(int bank, int set);
    int released;
    int waited;
    int accepted;

    for (int w = 0; w < 6; w++)
      send(3, OP_READ_SHARED, line_in(bank, set));
    wait_idle();
    ack_hold[3] = 1;
    send(0, OP_READ_UNIQUE, line_in(bank, set));
    wait_victims(1);
    send(1, OP_READ_SHARED, line_in(bank, set));
    ticks(8);
    register_write(9, 8'd0);

    ack_hold[3] = 0;
    release_all_acks();
    waited = 0;
    while (victims[bank].size() > 0 && waited < 200) begin
      tick();
      waited++;
    end
    released = int'(edge_count) - 1;
    send(2, OP_READ_SHARED, line_in(bank, set));
    while (send_queue[2].size() > 0)
      tick();
    accepted = outstanding[2][bank][0].accept_edge;
    waited = 0;
    while (outstanding[2][bank].size() > 0 && waited < 400) begin
      tick();
      waited++;
    end
    if (outstanding[2][bank].size() > 0)
      fail($sformatf("core 2's read shared into open set %0d of bank %0d still waits %0d cycles after the release beat, behind core 1's reservation with SHARE1 at 0",
                     set, bank, int'(edge_count) - released));
    else if (accepted + last_latency[2] - released > 20)
      fail($sformatf("core 2's read shared into open set %0d of bank %0d gave its result %0d cycles after the release beat, expected at most 20",
                     set, bank, accepted + last_latency[2] - released));
    else
      $display("INFO core 2's read into set %0d of bank %0d, reserved by core 1 with SHARE1 at 0: result %0d cycles after the release beat",
               set, bank, accepted + last_latency[2] - released);

    register_write(9, register_reset[9]);
    waited = 0;
    while (outstanding[1][bank].size() > 0 && waited < 400) begin
      tick();
      waited++;
    end
    if (outstanding[1][bank].size() > 0)
      fail($sformatf("core 1's read shared into set %0d of bank %0d did not complete after SHARE1 was raised again", set, bank));
    wait_idle();
  endtask

  // Core 0 allocates into a set with free ways, and core 1's read unique comes in the last cycle in
  // which that lookup closes the set, so core 1 reserves it. Core 0's next read unique comes one
  // cycle later, in slot 22, where core 0 goes ahead of core 1, so only the reservation holds it
  // back. We do this in two sets of the bank in turn, so that the second reservation follows one
  // in another set.
  task automatic reservation_handover(int bank, int first_set, int second_set);
    int sets[2];
    sets = '{first_set, second_set};
    foreach (sets[i]) begin
      int edge_index;
      wait_idle();
      core_serial[0] = -1;
      core_serial[1] = -1;
      edge_index = next_phase_edge(ready_edge, 16, edge_count + 2);
      until_edge(edge_index);
      send(0, OP_READ_UNIQUE, line_in(bank, sets[i]));
      until_edge(edge_index + 3);
      send(1, OP_READ_UNIQUE, line_in(bank, sets[i]));
      until_edge(edge_index + 4);
      send(0, OP_READ_UNIQUE, line_in(bank, sets[i]));
      wait_idle();
      if (core_serial[1] < 0 || core_serial[1] > core_serial[0])
        fail($sformatf("core 1's read unique into set %0d of bank %0d, which it had reserved, was overtaken by core 0's next read unique there",
                       sets[i], bank));
      else
        $display("INFO core 1 reserved set %0d of bank %0d and issued ahead of core 0's next read unique, latency %0d", sets[i], bank,
                 last_latency[1]);
    end
  endtask

  // 5. Cases found in review and by the protocol models

  task automatic test_review_cases();
    int bank;
    int set;
    int edge_index;
    bit [26:0] victim_line;
    bit [26:0] new_line;
    int worst;

    // (a) lookup only for the victim of an allocating miss still in the pipeline
    for (int distance = 1; distance <= 4; distance++) begin
      for (int looker = 0; looker < 4; looker++) begin
        int holder;
        int allocator;
        holder = (looker + 2) % 4;
        allocator = (looker + 1) % 4;
        bank = (distance + looker) % 2;
        set = 64 + 4 * distance + looker;
        fill_set(bank, set, holder);
        wait_idle();
        victim_line = pointer_line(bank, set);
        if (looker % 2 == 1) begin
          send((looker + 3) % 4, OP_READ_SHARED, victim_line);
          wait_idle();
        end
        for (int c = 0; c < 4; c++) begin
          ack_delay_min[c] = 40;
          ack_delay_max[c] = 40;
        end
        edge_index = edge_count + 3;
        until_edge(edge_index);
        send(allocator, OP_READ_UNIQUE, line_in(bank, set));
        until_edge(edge_index + distance);
        send(looker, OP_LOOKUP_ONLY, victim_line);
        wait_idle();
        if (last_latency[looker] < 40)
          fail($sformatf("lookup of victim %h returned after %0d cycles, before the victim's acks", victim_line, last_latency[looker]));
      end
    end
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 0;
      ack_delay_max[c] = 3;
    end

    // (b) back-invalidate of a line whose released fill is still in flight
    begin
      bit [26:0] held_line;
      fill_set(1, 90, 2);
      wait_idle();
      send(2, OP_EVICT_CLEAN, line_of(model.entries[1][90][0].tag, 90, 1));
      wait_idle();
      fill_delay_min = 60;
      fill_delay_max = 60;
      held_line = line_in(1, 90);
      reset_statistics();
      send(1, OP_READ_SHARED, held_line, 1);
      while (beats_per_core[1] == 0)
        tick();
      ticks(2);
      send(3, OP_READ_UNIQUE, line_in(1, 90), 1);
      wait_idle(3000);
      fill_delay_min = 1;
      fill_delay_max = 6;
      if (pool_index(held_line) < 0 || cache_state[1][pool_index(held_line)] == STATE_INVALID)
        fail("core 1 does not hold its line after the request made again");
    end

    // (c) dirty victim with a write back already queued, in both orders
    for (int order = 0; order < 2; order++) begin
      bit [26:0] dirty_line;
      int index;
      set = 100 + order;
      dirty_line = line_in(0, set);
      send(2, OP_READ_UNIQUE, dirty_line, 1);
      wait_idle();
      index = pool_index(dirty_line);
      cache_state[2][index] = STATE_DIRTY;
      for (int w = 0; w < 5; w++)
        send(1, OP_READ_UNIQUE, line_in(0, set));
      wait_idle();
      edge_index = edge_count + 3;
      until_edge(edge_index);
      if (order == 0)
        send(0, OP_READ_UNIQUE, line_in(0, set));
      else
        send(2, OP_WRITE_BACK, dirty_line, 1);
      until_edge(edge_index + 1);
      if (order == 0)
        send(2, OP_WRITE_BACK, dirty_line, 1);
      else
        send(0, OP_READ_UNIQUE, line_in(0, set));
      wait_idle();
      send(3, OP_READ_SHARED, dirty_line, 1);
      wait_idle();
      if (model.presence_of(0, dirty_line) != 4'b1000)
        fail($sformatf("line %h after its write back: presence %b, expected core 3 alone", dirty_line, model.presence_of(0, dirty_line)));
    end

    // (d) one core loops over seven lines of one set while another allocates there
    begin
      bit [26:0] loop_lines[7];
      int passed_before;
      int passed_most;
      int next;
      int third_waits;
      for (int i = 0; i < 7; i++)
        loop_lines[i] = line_in(1, 120);
      for (int c = 0; c < 4; c++) begin
        ack_delay_min[c] = 8;
        ack_delay_max[c] = 8;
      end
      next = 0;
      worst = 0;
      passed_most = 0;
      for (int round = 0; round < 6; round++) begin
        int sent_edge;
        int waited;
        for (int t = 0; t < 60 + 7 * round; t++) begin
          while (send_queue[0].size() + outstanding[0][1].size() < 4) begin
            send(0, OP_READ_UNIQUE, loop_lines[next]);
            next = (next + 1) % 7;
          end
          tick();
        end
        reset_statistics();
        send(3, OP_READ_UNIQUE, line_in(1, 120));
        while (send_queue[3].size() > 0)
          tick();
        passed_before = beats_per_core_bank[0][1];
        waited = 0;
        while (beats_per_core[3] == 0 && waited < 400) begin
          while (send_queue[0].size() + outstanding[0][1].size() < 4) begin
            send(0, OP_READ_UNIQUE, loop_lines[next]);
            next = (next + 1) % 7;
          end
          tick();
          waited++;
        end
        if (beats_per_core[3] == 0)
          fail("core 3 never issued into a set that core 0 keeps missing into");
        else if (last_latency[3] > worst)
          worst = last_latency[3];
        if (beats_per_core_bank[0][1] - passed_before > passed_most)
          passed_most = beats_per_core_bank[0][1] - passed_before;
      end
      $display("INFO core 3 waited at most %0d cycles for a set that core 0 keeps missing into (bound 96), while up to %0d of core 0's lookups committed there",
               worst, passed_most);
      // Case B1: at most two allocating lookups overtake a waiting one, beside one already in flight.
      if (passed_most > 3)
        fail($sformatf("an allocating request was overtaken by %0d allocating lookups of another core", passed_most));
      if (worst > 96)
        fail($sformatf("core 3 waited %0d cycles for a contended set, beyond three frames", worst));
    end
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 0;
      ack_delay_max[c] = 3;
    end
    drain(8000);

    // Fairness: a third core against two and against three that keep reopening one set
    late_allocation(0, 40, 4'b0011);
    late_allocation(1, 40, 4'b1011);
    reservation_without_share(1, 48);
    reservation_without_share(0, 48);
    reservation_handover(0, 56, 57);
    reservation_handover(1, 56, 57);

    // Cases of the protocol models. Lines A, B and C share a set whose other ways are filled, and
    // the pointer names C.
    for (int id = 1; id <= 4; id++) begin
      bit [26:0] a_line;
      bit [26:0] b_line;
      bit [26:0] c_line;
      set = 140 + id;
      bank = id % 2;
      a_line = line_in(bank, set);
      b_line = line_in(bank, set);
      c_line = line_in(bank, set);
      send(0, OP_READ_UNIQUE, c_line, 1);
      wait_idle();
      send(1, OP_READ_SHARED, b_line, 1);
      wait_idle();
      for (int w = 0; w < 4; w++)
        send(2, OP_READ_UNIQUE, line_in(bank, set));
      wait_idle();
      if (pointer_line(bank, set) != c_line)
        fail($sformatf("case P%0d: the pointer does not name line C", id));
      case (id)
        // P1: core 0 acks C while its own fill of A waits for that ack
        1: begin
          send(0, OP_READ_SHARED, a_line, 1);
        end
        // P2: dirty C evicted with write-back, then core 1 reads C
        2: begin
          cache_state[0][pool_index(c_line)] = STATE_DIRTY;
          send(0, OP_READ_SHARED, a_line, 1);
          while (victims[bank].size() == 0)
            tick();
          send(1, OP_READ_SHARED, c_line, 1);
        end
        // P3: the fill of C is still in flight to core 0 when A evicts C
        3: begin
          send(0, OP_EVICT_CLEAN, c_line, 1);
          wait_idle();
          send(2, OP_READ_UNIQUE, c_line);
          wait_idle();
          send(2, OP_EVICT_CLEAN, c_line);
          wait_idle();
          fill_delay_min = 50;
          fill_delay_max = 50;
          send(0, OP_READ_SHARED, c_line, 1);
          reset_statistics();
          while (beats_per_core[0] == 0)
            tick();
          fill_delay_min = 1;
          fill_delay_max = 6;
          ticks(3);
          send(3, OP_READ_UNIQUE, a_line, 1);
        end
        // P4: core 1's read shared of dirty C clears the hint while its beat waits in the lane
        4: begin
          cache_state[0][pool_index(c_line)] = STATE_DIRTY;
          lane_duty[bank] = 0;
          send(1, OP_READ_SHARED, c_line, 1);
          ticks(12);
          send(3, OP_READ_UNIQUE, a_line, 1);
          ticks(20);
          lane_duty[bank] = 1;
        end
      endcase
      wait_idle(3000);
    end

    // Case B3: two lookups of one line at every spacing, so each forwarding distance is used
    for (int spacing = 1; spacing <= 6; spacing++) begin
      bit [26:0] line;
      for (int full = 0; full < 2; full++) begin
        set = 150 + 2 * spacing + full;
        bank = spacing % 2;
        if (full)
          fill_set(bank, set, 2);
        wait_idle();
        line = line_in(bank, set);
        edge_index = edge_count + 3;
        until_edge(edge_index);
        send(0, OP_READ_SHARED, line);
        until_edge(edge_index + spacing);
        send(1, OP_READ_SHARED, line);
        wait_idle();
        if (model.presence_of(bank, line) != 4'b0011)
          fail($sformatf("case B3, spacing %0d: line %h has presence %b", spacing, line, model.presence_of(bank, line)));
        edge_index = edge_count + 3;
        until_edge(edge_index);
        send(2, OP_READ_SHARED, line_in(bank, set));
        until_edge(edge_index + spacing);
        send(3, OP_READ_SHARED, line_in(bank, set));
        wait_idle();
      end
    end
    drain(8000);
    for (int a = 12; a < 16; a++)
      register_read(a);
  endtask

  // 6. L2 ready patterns and a stalled lane

  task automatic test_lanes();
    int periods[6];
    int duties[6];
    int phases[6];
    periods = '{2, 2, 3, 4, 4, 1};
    duties = '{1, 1, 1, 1, 3, 1};
    phases = '{0, 1, 1, 2, 0, 0};
    pool_build(384, 0, 15);
    cache_capacity = 24;
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 0;
      ack_delay_max[c] = 12;
    end
    for (int pattern = 0; pattern < 6; pattern++) begin
      lane_period[0] = periods[pattern];
      lane_period[1] = periods[pattern];
      lane_duty[0] = duties[pattern];
      lane_duty[1] = duties[pattern];
      lane_phase[0] = 0;
      lane_phase[1] = phases[pattern];
      lane_random_percent[0] = pattern == 5 ? 40 : 0;
      lane_random_percent[1] = pattern == 5 ? 40 : 0;
      cache_traffic(70);
      reset_statistics();
      ticks(500);
      for (int c = 0; c < 4; c++)
        if (beats_per_core[c] < 10)
          fail($sformatf("lane pattern %0d: core %0d completed only %0d lookups", pattern, c, beats_per_core[c]));
      $display("INFO lane pattern %0d: lookups %0d %0d %0d %0d, releases %0d", pattern, beats_per_core[0], beats_per_core[1],
               beats_per_core[2], beats_per_core[3], releases_done);
      drain(8000);
    end
    for (int b = 0; b < 2; b++) begin
      lane_period[b] = 1;
      lane_duty[b] = 1;
      lane_phase[b] = 0;
      lane_random_percent[b] = 0;
    end

    // lane 1 stalled: only the core that waits for it stops
    lane_duty[1] = 0;
    generator[0] = GEN_STREAM;
    stream_bank[0] = 1;
    stream_opcode[0] = OP_LOOKUP_ONLY;
    for (int c = 1; c < 4; c++) begin
      generator[c] = GEN_STREAM;
      stream_bank[c] = 0;
      stream_opcode[c] = -1;
    end
    ticks(100);
    reset_statistics();
    ticks(300);
    $display("INFO lane 1 stalled: core 0 %0d lookups, cores 1 to 3 %0d %0d %0d", beats_per_core[0], beats_per_core[1],
             beats_per_core[2], beats_per_core[3]);
    if (beats_per_core[0] != 0 || req_ready[0] !== 1'b0)
      fail("core 0 still progresses with its bank's lane stalled");
    if (beats_per_core[1] + beats_per_core[2] + beats_per_core[3] < 240)
      fail($sformatf("cores 1 to 3 completed %0d lookups in 300 cycles while another core's lane stalled",
                     beats_per_core[1] + beats_per_core[2] + beats_per_core[3]));
    lane_duty[1] = 1;
    drain();
  endtask

  // 7. Injected errors in ways and pointer words

  task automatic arm_injection(int bank, int memory, int first_bit, int second_bit);
    register_write(17, first_bit < 0 ? 8'h00 : 8'(8'h80 | first_bit));
    register_write(18, second_bit < 0 ? 8'h00 : 8'(8'h80 | second_bit));
    register_write(16, 8'(1 | (bank << 1) | (memory << 2)));
    register_read(16);
  endtask

  task automatic clear_counters();
    for (int a = 12; a < 16; a++)
      register_write(a, 8'h00);
  endtask

  task automatic ecc_way_case(int bank, int set, int way, int first_bit, int second_bit);
    bit [26:0] line;
    for (int w = 0; w < way; w++)
      send(0, OP_READ_UNIQUE, line_in(bank, set));
    wait_idle();
    arm_injection(bank, way, first_bit, second_bit);
    line = line_in(bank, set);
    send(0, OP_READ_UNIQUE, line);
    wait_idle();
    register_read(16);
    send(2, OP_LOOKUP_ONLY, line);
    wait_idle();
    for (int a = 12; a < 17; a++)
      register_read(a);
    send(2, OP_LOOKUP_ONLY, line);
    send(1, OP_LOOKUP_ONLY, line_in(bank, set));
    wait_idle();
    clear_counters();
  endtask

  task automatic ecc_pointer_case(int bank, int set, int first_bit, int second_bit);
    fill_set(bank, set, 0);
    wait_idle();
    arm_injection(bank, 6, first_bit, second_bit);
    send(1, OP_READ_UNIQUE, line_in(bank, set));
    wait_idle();
    register_read(16);
    send(1, OP_READ_UNIQUE, line_in(bank, set));
    wait_idle();
    for (int a = 12; a < 17; a++)
      register_read(a);
    send(3, OP_READ_SHARED, line_in(bank, set));
    wait_idle();
    clear_counters();
  endtask

  // Ring write timing. A write lands in the clk domain a fixed number of clk edges after the ring_clk
  // edge that takes its first byte, as long as no rising edges of the two clocks come close. We
  // measure that number on SHARE3: core 3's read into bank 1 waits on a share of 0, issues in the
  // cycle after the write raises it, and gives its result five edges later.

  task automatic wait_clear_phase();
    int clear_edges;
    clear_edges = 0;
    for (int k = 0; k < 400 && clear_edges < 3; k++) begin
      @(posedge ring_clk);
      #(0.01);
      if ($realtime - 0.01 - clk_rise_ns > 0.3 && $realtime - 0.01 - clk_rise_ns < period_ns - 0.3)
        clear_edges++;
      else
        clear_edges = 0;
    end
    if (clear_edges < 3)
      fail("bench: ring_clk rising edges never kept clear of clk rising edges");
  endtask

  task automatic clock_at_ring_edge(int index, output int count);
    while (ring_edges < index) begin
      @(posedge ring_clk);
      #(0.01);
    end
    count = edge_count;
  endtask

  task automatic register_write_at(int start, int address, bit [7:0] data);
    while (!(ring_edges == start - 1 && ring_clk) && ring_edges < start)
      #(0.5);
    if (ring_edges >= start)
      fail("bench: register write started too late");
    register_write(address, data);
    if (ring_first_edge != start)
      fail($sformatf("bench: register write taken from ring_clk edge %0d, meant %0d", ring_first_edge, start));
  endtask

  task automatic measure_landing(int set, output int start, output int delay);
    int accepted;
    int clock_at_start;
    register_write(11, 8'd0);
    send(3, OP_READ_SHARED, line_in(1, set));
    while (send_queue[3].size() > 0)
      tick();
    accepted = outstanding[3][1][0].accept_edge;
    wait_clear_phase();
    start = ring_edges + 2;
    fork
      register_write_at(start, 11, register_reset[11]);
      clock_at_ring_edge(start, clock_at_start);
    join
    wait_idle();
    delay = accepted + last_latency[3] - 5 - clock_at_start;
  endtask

  // INJ_CTRL is written 09 (armed, bank 0, way 2) so that the write lands relation edges after the
  // edge that writes the old arm's flipped codeword, which is also the edge that offers its result.
  // A write that lands before that edge replaces the old arm, which then flips nothing.
  task automatic rearm_near_flip(int old_memory, int relation, int trial, output bit reached);
    bit [26:0] old_line;
    bit [26:0] new_line;
    int target_set;
    int second_set;
    int calibration_start;
    int delay;
    int start;
    int landing;
    int flip_edge;
    string when;
    bit answered;
    bit [7:0] value;
    bit [7:0] status;

    // way 2 is the next way written in the second set, and the pointer word is written on eviction
    target_set = 160 + trial;
    second_set = 176 + trial;
    send(1, OP_READ_SHARED, line_in(0, second_set));
    send(1, OP_READ_SHARED, line_in(0, second_set));
    if (old_memory == 6)
      fill_set(0, target_set, 1);
    wait_idle();
    clear_counters();
    arm_injection(0, old_memory, 3, -1);

    measure_landing(target_set, calibration_start, delay);
    start = calibration_start + 3 * ((ring_edges + 3 - calibration_start) / 3 + 1);
    old_line = line_in(0, target_set);
    landing = -1;
    watch_edges.delete();
    watch_core = 0;
    fork
      register_write_at(start, 16, 8'h09);
      begin
        int clock_at_start;
        // Both writes start in one phase of ring_clk against clk, so they take equally long.
        clock_at_ring_edge(start, clock_at_start);
        landing = clock_at_start + delay;
        if (int'(edge_count) >= landing - relation - 6)
          fail("bench: INJ_CTRL write lands too early to place the lookup");
        until_edge(landing - relation - 5);
        send(0, OP_READ_SHARED, old_line);

        // the model takes the new arm in commit order
        until_edge(landing + 2);
        model.set_injection(8'h09, register_image[17], register_image[18]);
      end
    join
    wait_idle();
    watch_core = -1;
    flip_edge = watch_edges.size() > 0 ? watch_edges[0] : -1;
    reached = flip_edge == landing - relation;
    case (relation)
      -1: when = "one edge before";
      0: when = "at";
      1: when = "one edge after";
      default: when = $sformatf("%0d edges after", relation);
    endcase
    when = $sformatf("INJ_CTRL written 09 to land %s the edge that writes the flip into memory %0d", when, old_memory);
    $display("INFO %s: landed at edge %0d, old codeword written at edge %0d", when, landing, flip_edge);

    // the new arm stands until way 2 is written, and flips it
    ring_access(0, 8'h10, 8'h00, answered, value, status);
    if (!answered || status[1:0] != 2'b01 || value != 8'h09)
      fail($sformatf("%s: INJ_CTRL reads %h (status %b), expected 09 until way 2 is written", when, value, status[1:0]));
    new_line = line_in(0, second_set);
    send(1, OP_READ_SHARED, new_line);
    wait_idle();
    ring_access(0, 8'h10, 8'h00, answered, value, status);
    if (!answered || status[1:0] != 2'b01 || value != 8'h08)
      fail($sformatf("%s: INJ_CTRL reads %h (status %b) after way 2 was written, expected 08", when, value, status[1:0]));
    send(2, OP_LOOKUP_ONLY, old_line);
    send(2, OP_LOOKUP_ONLY, new_line);
    wait_idle();
    ring_access(0, 8'h0c, 8'h00, answered, value, status);
    if (!answered || status[1:0] != 2'b01 || value != (relation >= 0 ? 8'd2 : 8'd1))
      fail($sformatf("%s: CORR0 reads %0d (status %b) after both codewords were read, expected %0d", when, value, status[1:0],
                     relation >= 0 ? 2 : 1));
    register_write(16, 8'h00);
    clear_counters();
  endtask

  task automatic rearm_sweep();
    int memories[2];
    int trial;
    memories = '{0, 6};
    trial = 0;
    foreach (memories[m])
      for (int relation = -1; relation <= 2; relation++) begin
        bit reached;
        rearm_near_flip(memories[m], relation, trial, reached);
        trial++;
        if (!reached)
          fail($sformatf("bench: the INJ_CTRL write missed its place, %0d edges after the edge that writes the flip into memory %0d",
                         relation, memories[m]));
      end
  endtask

  task automatic test_ecc();
    int double_sets[4];
    for (int bank = 0; bank < 2; bank++) begin
      int way_single;
      int way_double;
      way_single = bank == 0 ? 0 : 5;
      way_double = bank == 0 ? 3 : 2;
      // corrected presence bit, then a double error
      ecc_way_case(bank, 10, way_single, 19, -1);
      ecc_way_case(bank, 11, way_double, 18, 5);
      // check bit alone, and bits above the codeword
      ecc_way_case(bank, 12, 1, 27, -1);
      ecc_way_case(bank, 13, 4, 30, 31);
      ecc_way_case(bank, 14, 2, 19, 30);
      ecc_way_case(bank, 15, 0, 30, 20);
      // pointer word
      ecc_pointer_case(bank, 20, 1, -1);
      ecc_pointer_case(bank, 21, 0, 6);
      ecc_pointer_case(bank, 22, 7, 12);
      ecc_pointer_case(bank, 23, 1, 20);
      ecc_pointer_case(bank, 24, 20, 2);
      ecc_pointer_case(bank, 25, 5, 3);
    end

    // Every enabled bit position of each injection register, alone: a single error inside the way codeword, none above it.
    for (int which = 0; which < 2; which++) begin
      register_write(17, 8'h00);
      register_write(18, 8'h00);
      for (int position = 0; position < 32; position++) begin
        bit [26:0] line;
        register_write(17 + which, 8'(8'h80 | position));
        register_write(16, 8'(1 | (which << 1)));
        line = line_in(which, 128 + position);
        send(0, OP_READ_UNIQUE, line);
        wait_idle();
        send(1, OP_LOOKUP_ONLY, line);
        wait_idle();
        if (position % 8 == 7)
          for (int a = 12; a < 17; a++)
            register_read(a);
      end
      clear_counters();
    end

    // an INJ_CTRL write just before and after the old arm's flip
    rearm_sweep();

    // the broadcast flag lasts until the next reset sweep
    clk_reset();
    wait_ready();
    for (int bank = 0; bank < 2; bank++) begin
      fill_set(bank, 11, 1);
      fill_set(bank, 21, 1);
    end
    wait_idle();
    for (int bank = 0; bank < 2; bank++) begin
      send(2, OP_LOOKUP_ONLY, pointer_line(bank, 11));
      send(2, OP_LOOKUP_ONLY, pointer_line(bank, 21));
    end
    wait_idle();
    for (int a = 12; a < 17; a++)
      register_read(a);
    drain();
  endtask

  // 8. Register ring

  task automatic ring_pass_through(bit [7:0] header);
    bit [7:0] sent[4];
    int first;
    sent[0] = header;
    sent[1] = 8'(random32());
    sent[2] = 8'(random32());
    sent[3] = 8'(random32());
    ring_seen.delete();
    ring_send(sent[0], sent[1], sent[2], sent[3]);
    first = ring_first_edge;
    repeat (24) @(posedge ring_clk);
    if (ring_seen.size() != 4) begin
      fail($sformatf("packet with header %h: %0d bytes passed on, expected 4", header, ring_seen.size()));
    end else begin
      for (int i = 0; i < 4; i++)
        if (ring_seen[i].data != sent[i] || ring_seen[i].edge_index != first + i)
          fail($sformatf("packet with header %h: byte %0d passed as %h at ring edge %0d, expected %h at %0d", header, i,
                         ring_seen[i].data, ring_seen[i].edge_index, sent[i], first + i));
    end
    ring_seen.delete();
  endtask

  // Length in ring_clk cycles of one access, from its first byte to the last byte of its answer
  task automatic ring_access_length(output int length);
    ring_seen.delete();
    ring_send({1'b0, 1'b0, 6'(NODE)}, 8'h13, 8'h00, 8'h00);
    begin
      int waited;
      waited = 0;
      while (ring_seen.size() < 4 && waited < 48) begin
        @(posedge ring_clk);
        waited++;
      end
    end
    length = ring_seen.size() == 4 ? ring_seen[3].edge_index - ring_first_edge : 16;
    ring_seen.delete();
    $display("INFO one ring access takes %0d ring_clk cycles", length);
  endtask

  // Resets during register accesses

  function automatic void begin_part(string name);
    part_name = name;
    $display("INFO part %s", name);
  endfunction

  function automatic bit traffic_in_flight();
    bit offered;
    bit in_pipeline;
    bit snooping;
    bit acks_owed;
    bit beats;
    offered = 0;
    in_pipeline = 0;
    snooping = 0;
    acks_owed = 0;
    beats = 0;
    for (int c = 0; c < 4; c++) begin
      offered |= send_queue[c].size() > 0;
      in_pipeline |= outstanding[c][0].size() + outstanding[c][1].size() > 0;
      snooping |= snp_valid[c] === 1'b1;
      acks_owed |= ack_queue[c].size() > 0;
    end
    for (int b = 0; b < 2; b++)
      beats |= l2_valid[b] === 1'b1;
    return offered && in_pipeline && snooping && acks_owed && beats;
  endfunction

  // Some core's oldest request to a bank is held neither by a pending victim nor by its share
  function automatic bit head_can_issue();
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 2; b++)
        if (outstanding[c][b].size() > 0) begin
          request_t head;
          bit held;
          head = outstanding[c][b][0];
          held = allocates(head.opcode) && victims_of_core[b][c] >= share[c];
          foreach (victims[b][i])
            if (victims[b][i].line == head.addr || (allocates(head.opcode) && set_of(victims[b][i].line) == set_of(head.addr)))
              held = 1;
          if (!held)
            return 1;
        end
    return 0;
  endfunction

  // Waits up to limit_ns for a clk cycle in which requests, snoops, acks and result beats are all in flight,
  // and with free_head also a request that can issue
  task automatic wait_traffic(real limit_ns, output bit found, input bit free_head = 0);
    real start;
    start = $realtime;
    found = traffic_in_flight() && (!free_head || head_can_issue());
    while (!found && $realtime - start < limit_ns) begin
      @(posedge clk);
      #(1.0);
      found = traffic_in_flight() && (!free_head || head_can_issue());
    end
    if (found)
      $display("INFO reset with %0d/%0d/%0d/%0d requests waiting, %0d/%0d/%0d/%0d acks owed, snoops offered %b%b%b%b, beats offered %b%b",
               send_queue[0].size(), send_queue[1].size(), send_queue[2].size(), send_queue[3].size(), ack_queue[0].size(),
               ack_queue[1].size(), ack_queue[2].size(), ack_queue[3].size(), snp_valid[3], snp_valid[2], snp_valid[1], snp_valid[0],
               l2_valid[1], l2_valid[0]);
  endtask

  localparam int TRAFFIC_ATTEMPTS = 8;

  // A register write with one or both resets asserted delay_ns after the ring_clk edge that takes its first
  // byte. With on_traffic the reset waits from then on for requests, snoops, acks and beats in flight, and a
  // ring reset alone also for a request that can issue, since a lookup must commit while it is asserted. If
  // they do not all meet before the write ends, the write is let through and made again, up to
  // TRAFFIC_ATTEMPTS writes.
  task automatic reset_during_write(bit clk_side, bit ring_side, real delay_ns, int address, bit on_traffic = 0,
                                    bit full_check = 0);
    bit answered;
    bit [7:0] value;
    bit [7:0] status;
    bit [7:0] old_value;
    bit [7:0] new_value;
    bit [7:0] seen;
    bit answered_read;
    bit [7:0] status_read;
    int reset_edge;
    int attempt;
    bit found;
    string kind;
    string when;
    kind = ring_side && clk_side ? "both resets" : ring_side ? "the ring reset" : "the clk reset";
    attempt = 1;
    forever begin
      old_value = register_image[address];
      new_value = old_value ^ 8'h15;
      reset_edge = -1;
      ring_answer_edge = -1;
      found = 1;
      fork
        ring_access(1, 8'(address), new_value, answered, value, status, 24);
        begin
          int lookups_before;
          @(negedge ring_clk);
          #(ring_period_ns / 2.0 + delay_ns);
          if (on_traffic)
            wait_traffic(12.0 * ring_period_ns - delay_ns, found, !clk_side);
          if (found || attempt == TRAFFIC_ATTEMPTS) begin
            if (!found)
              fail(clk_side ? "bench: requests, snoops, acks and result beats were never all in flight together" :
                   "bench: requests, snoops, acks and result beats were never all in flight together with a request free to issue");
            reset_edge = ring_edges;
            lookups_before = lookups_done;
            pulse_resets(clk_side, ring_side);
            if (on_traffic && !clk_side && lookups_done == lookups_before)
              fail("no lookup committed while the ring reset alone was asserted");
          end
        end
      join
      if (reset_edge >= 0)
        break;

      // write let through
      if (answered && status[1:0] == 2'b01 && value == new_value)
        register_image[address] = new_value;
      else
        fail($sformatf("write of register %h without a reset: answered %0d, status %b, value %h, expected done with %h", address,
                       answered, status[1:0], value, new_value));
      attempt++;
    end
    if (attempt > 1)
      $display("INFO traffic met the reset on write %0d", attempt);
    repeat (6) @(posedge ring_clk);
    ring_seen.delete();
    when = $sformatf("at ring cycle %0d of the access", reset_edge - ring_first_edge);
    if (ring_side && answered && ring_answer_edge > reset_edge)
      fail($sformatf("write interrupted by a ring reset %s was answered after the reset", when));
    if (clk_side && !ring_side && !answered)
      fail($sformatf("write interrupted by a clk reset %s was never answered", when));
    if (full_check)
      $display("INFO write interrupted %s by %s: answered %0d, status %b", when, kind, answered, status[1:0]);
    if (answered && status[0] && status[1])
      fail("interrupted write answered with an error");

    // read-back
    if (clk_side && full_check)
      wait_ready();
    ring_access(0, 8'(address), 8'h00, answered_read, seen, status_read);
    if (!answered_read || status_read[1:0] != 2'b01) begin
      fail($sformatf("read after a write interrupted %s by %s: answered %0d, status %b", when, kind, answered_read, status_read[1:0]));
    end else if (clk_side) begin
      // Either the write was made after the clk reset and reported done, or it was lost with the reset.
      if (seen == new_value && answered && status[0])
        register_image[address] = new_value;
      else if (seen != register_reset[address])
        fail($sformatf("write interrupted by %s %s: register %h reads %h, expected %h%s", kind, when, address, seen,
                       register_reset[address], answered && status[0] ? $sformatf(" or %h", new_value) : ""));
    end else begin
      // A ring reset drops the answer, so the write may or may not have been made, but a done write must stand.
      if (seen == new_value)
        register_image[address] = new_value;
      else if (seen != old_value || (answered && status[0]))
        fail($sformatf("write interrupted by a ring reset %s: register %h reads %h, expected %s%h", when, address, seen,
                       answered && status[0] ? "" : $sformatf("%h or ", old_value), new_value));
    end
    if (full_check)
      check_all_registers();
  endtask

  // The same, at a whole ring_clk cycle of the access
  task automatic interrupted_write(int cycle, bit ring_side, bit clk_side, int address);
    reset_during_write(clk_side, ring_side, (real'(cycle) - 0.5) * ring_period_ns + 7.3, address, 0, 1);
  endtask

  // One reset kind at every clk cycle of a register write, from before its first byte to after its answer
  task automatic handshake_sweep(bit clk_side, bit ring_side);
    int count;
    count = 0;
    for (real delay = -0.5 * ring_period_ns; delay < 13.5 * ring_period_ns; delay += period_ns) begin
      reset_during_write(clk_side, ring_side, delay, count % 8, 0, count % 12 == 11);
      count++;
    end
    if (clk_side)
      wait_ready();
    check_all_registers();
    $display("INFO %0d writes interrupted, one clk cycle apart", count);
  endtask

  // Starts a packet whose first byte is taken at the start-th ring_clk edge from now
  task automatic ring_send_from(int start, bit [7:0] byte0, bit [7:0] byte1, bit [7:0] byte2, bit [7:0] byte3);
    int target;
    target = ring_edges + start;
    while (!(ring_edges == target - 1 && !ring_clk) && ring_edges < target)
      #(0.5);
    if (ring_edges >= target)
      fail("bench: ring packet started too late");
    ring_send(byte0, byte1, byte2, byte3, 1);
    if (ring_first_edge != target)
      fail($sformatf("bench: packet taken from ring_clk edge %0d, meant %0d", ring_first_edge, target));
  endtask

  // Four requests into bank 0 wait through the sweep. Slot 0 is the cycle after the sweep's last write, so
  // those taken at the first edge with ready high issue from slot 2 on, in slot-table order.
  task automatic first_requests_after_reset();
    int order[$];
    int expected[$];
    int slot;
    bit [3:0] placed;
    for (int c = 0; c < 4; c++) begin
      send(c, OP_LOOKUP_ONLY, fresh_line(0, 32 * c, 32 * c + 31));
      core_serial[c] = -1;
    end
    wait_ready();
    for (int c = 0; c < 4; c++)
      if (outstanding[c][0].size() != 1 || outstanding[c][0][0].accept_edge != released_at + first_ready + 1)
        fail($sformatf("core %0d: request offered through the sweep was not taken at edge %0d after rst_n rose", c, first_ready + 1));
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      int next;
      next = -1;
      for (int c = 0; c < 4; c++)
        if (core_serial[c] >= 0 && (next < 0 || core_serial[c] < core_serial[next]))
          next = c;
      if (next >= 0) begin
        order.push_back(next);
        core_serial[next] = -1;
      end
    end
    placed = 0;
    slot = 2;
    while (placed != 4'hf) begin
      int first;
      first = slot % 8 == 7 ? slot / 8 : slot_owner_at_reset(slot);
      for (int k = 0; k < 4; k++)
        if (!placed[(first + k) % 4]) begin
          expected.push_back((first + k) % 4);
          placed[(first + k) % 4] = 1;
          break;
        end
      slot++;
    end
    $display("INFO first lookups after the reset from cores %p, expected %p", order, expected);
    if (order.size() != 4) begin
      fail($sformatf("%0d of the four first lookups after the reset came back", order.size()));
    end else begin
      bit same;
      same = 1;
      for (int k = 0; k < 4; k++)
        same &= order[k] == expected[k];
      if (!same)
        fail($sformatf("first lookups after the reset from cores %p, expected %p by the slot table from slot 2", order, expected));
    end
  endtask

  // Lines that the model holds, which a clk reset must forget
  function automatic void held_lines(ref bit [26:0] lines[$], input int count);
    lines.delete();
    for (int b = 0; b < 2; b++)
      for (int set = 0; set < 256; set++)
        for (int w = 0; w < 6; w++)
          if (lines.size() < count && model.entries[b][set][w].valid)
            lines.push_back(line_of(model.entries[b][set][w].tag, set, b));
  endfunction

  // Busy traffic with acks, snoops and beats held back, over a small pool
  function automatic void busy_traffic(int percent);
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 20;
      ack_delay_max[c] = 60;
      snoop_ready_percent[c] = 30;
    end
    for (int b = 0; b < 2; b++)
      lane_random_percent[b] = 50;
    cache_traffic(percent);
  endfunction

  function automatic void calm_traffic();
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 0;
      ack_delay_max[c] = 30;
      snoop_ready_percent[c] = 100;
    end
    for (int b = 0; b < 2; b++)
      lane_random_percent[b] = 0;
  endfunction

  task automatic test_ring();
    int length;

    // reset values, unmapped addresses
    check_all_registers();
    register_read(8'h14);
    register_read(8'h3f);
    register_read(8'h80);
    register_read(8'hff);
    register_write(8'h14, 8'h5a);
    register_write(8'hff, 8'ha5);
    check_all_registers();

    // write and read back every register
    for (int a = 0; a < 20; a++)
      register_write(a, a == 16 ? 8'hfc : 8'(random32()));
    check_all_registers();
    for (int a = 0; a < 20; a++)
      if (a != 19)
        register_write(a, ~register_image[a]);
    check_all_registers();
    for (int a = 0; a < 19; a++)
      register_write(a, register_reset[a]);
    for (int a = 0; a < 4; a++)
      share[a] = depth / 4;

    // packets for other nodes
    ring_pass_through({2'b00, 6'd0});
    ring_pass_through({2'b10, 6'd2});
    ring_pass_through({2'b00, 6'd63});
    ring_pass_through({2'b01, 6'(NODE)});
    ring_pass_through({2'b11, 6'(NODE)});

    // slot table takes effect
    for (int c = 0; c < 4; c++) begin
      generator[c] = GEN_STREAM;
      stream_bank[c] = 0;
      stream_opcode[c] = OP_LOOKUP_ONLY;
    end
    ticks(100);
    reset_statistics();
    ticks(512);
    $display("INFO reset slot table, all cores into bank 0: %0d %0d %0d %0d", beats_per_core[0], beats_per_core[1], beats_per_core[2],
             beats_per_core[3]);
    for (int c = 0; c < 4; c++)
      if (beats_per_core[c] * 100 < lookups_done * 15)
        fail($sformatf("reset slot table: core %0d completed %0d of %0d lookups", c, beats_per_core[c], lookups_done));
    for (int a = 0; a < 8; a++)
      register_write(a, 8'haa);
    ticks(100);
    reset_statistics();
    ticks(512);
    $display("INFO slot table all core 2: %0d %0d %0d %0d", beats_per_core[0], beats_per_core[1], beats_per_core[2], beats_per_core[3]);
    if (beats_per_core[2] * 100 < lookups_done * 50)
      fail($sformatf("slot table with every slot for core 2: core 2 completed %0d of %0d lookups", beats_per_core[2], lookups_done));
    drain();

    // Slot 2 alone for core 1: it issues in slot 2 and in back-invalidate slot 15, so 13 and 19 cycles apart.
    register_write(0, 8'h10);
    for (int a = 1; a < 8; a++)
      register_write(a, 8'h00);
    for (int c = 0; c < 2; c++) begin
      generator[c] = GEN_STREAM;
      stream_bank[c] = 0;
      stream_opcode[c] = OP_LOOKUP_ONLY;
    end
    ticks(100);
    watch_edges.delete();
    watch_core = 1;
    ticks(512);
    watch_core = -1;
    if (watch_edges.size() < 20)
      fail($sformatf("core 1 with one slot a frame issued %0d times in 16 frames", watch_edges.size()));
    for (int i = 1; i < watch_edges.size(); i++) begin
      int gap;
      gap = watch_edges[i] - watch_edges[i - 1];
      if (!(gap == 13 || gap == 19) || (i > 1 && gap == watch_edges[i - 1] - watch_edges[i - 2]))
        fail($sformatf("core 1 owning slot 2 issued %0d cycles after its previous lookup, expected 13 and 19 in turn", gap));
    end
    $display("INFO core 1 owning slot 2 issued %0d times in 512 cycles", watch_edges.size());
    drain();
    for (int a = 0; a < 8; a++)
      register_write(a, register_reset[a]);

    // share takes effect
    fill_sets(3, 0, 3);
    wait_idle();
    register_write(11, 8'd1);
    reset_statistics();
    ack_hold[3] = 1;
    for (int i = 0; i < 6; i++)
      send(3, OP_READ_UNIQUE, line_in(0, i % 4));
    ticks(200);
    if (victims_of_core[0][3] != 1 || beats_per_core[3] != 1)
      fail($sformatf("share 1: core 3 holds %0d victims after %0d lookups, expected 1 and 1", victims_of_core[0][3], beats_per_core[3]));
    drain();
    register_write(11, register_reset[11]);

    // each reset alone at each ring_clk cycle of an access
    ring_access_length(length);
    for (int cycle = 0; cycle <= length + 1; cycle++)
      interrupted_write(cycle, 1, 0, 2 + cycle % 6);
    for (int cycle = 0; cycle <= length + 1; cycle++)
      interrupted_write(cycle, 0, 1, 2 + cycle % 6);
    drain();
  endtask

  // 9. clk reset alone

  task automatic test_reset_clk();
    bit answered;
    bit [7:0] value;
    bit [7:0] status;
    pool_build(160, 0, 3);
    cache_capacity = 16;
    register_write(9, 8'd2);
    register_write(3, 8'h55);

    // requests, snoops, acks, beats and a register write in flight
    begin_part("clk_mid_traffic");
    busy_traffic(90);
    for (int round = 0; round < 4; round++) begin
      ticks(200 + 53 * round);
      reset_during_write(1, 0, (0.5 + real'(round)) * ring_period_ns, 2 + round, 1, 1);
      busy_traffic(90);
    end
    calm_traffic();

    // Exactly the minimum length at eight phases of ring_clk, drifting against clk. Lines that the filter
    // held before are looked up again, and the emptied model expects them to miss.
    begin_part("clk_minimum");
    for (int phase = 0; phase < 8; phase++) begin
      bit [26:0] lines[$];
      register_write(5, 8'(8'h5a ^ phase));
      register_write(10, 8'(phase + 2));
      cache_traffic(60);
      ticks(between(40, 200));
      held_lines(lines, 6);
      @(posedge ring_clk);
      #(real'(phase) * ring_period_ns / 8.0 + 0.37 * phase);
      pulse_resets(1, 0);
      foreach (lines[i])
        send(i % 4, OP_LOOKUP_ONLY, lines[i]);
      wait_ready();
      register_read(5);
      register_read(10);
    end
    drain(8000);

    // requests waiting through the sweep are taken at the first edge with ready high
    begin_part("clk_first_access");
    for (int round = 0; round < 2; round++) begin
      #(2.9 * round);
      pulse_resets(1, 0);
      first_requests_after_reset();
    end

    // a ring access while clk is in reset is answered as not done
    begin_part("clk_ring_not_done");
    rst_n = 0;
    reset_bench();
    ring_access(1, 8'h09, 8'h03, answered, value, status);
    if (!answered || status[1:0] != 2'b00)
      fail($sformatf("ring write while clk is in reset: answered %0d, status %b, expected not done", answered, status[1:0]));
    ring_pass_through({2'b00, 6'd9});
    #(reset_min_ns);
    rst_n = 1;
    wait_ready();
    check_all_registers();
    cache_traffic(80);
    ticks(600);
    drain(8000);

    // the clk reset at every clk cycle of a register write
    begin_part("clk_handshake");
    cache_traffic(30);
    handshake_sweep(1, 0);
    drain(8000);

    // With test_mode high the reset reaches the logic directly, and the ports are quiet at once.
    begin_part("clk_test_mode");
    test_mode = 1;
    rst_n = 0;
    reset_bench();
    #(1.0);
    for (int c = 0; c < 4; c++)
      if (req_ready[c] !== 1'b0 || snp_valid[c] !== 1'b0)
        fail($sformatf("core %0d ports not quiet right after rst_n fell with test_mode high", c));
    #(reset_min_ns);

    // The synchronizer is bypassed, so we release at a falling edge to keep
    // clear of the flops' recovery and removal window.
    @(negedge clk);
    rst_n = 1;
    wait_ready();
    test_mode = 0;
    check_all_registers();
  endtask

  // 10. Ring reset alone, with clk traffic throughout

  task automatic test_reset_ring();
    pool_build(160, 0, 3);
    cache_capacity = 16;
    register_write(10, 8'd3);
    register_write(4, 8'h1b);

    // requests, snoops, acks, beats and a register write in flight; the clk side keeps working
    begin_part("ring_mid_traffic");
    busy_traffic(90);
    for (int round = 0; round < 4; round++) begin
      ticks(120 + 41 * round);
      reset_during_write(0, 1, (0.5 + real'(round)) * ring_period_ns, 2 + round, 1, 1);
    end
    calm_traffic();
    cache_traffic(50);

    // exactly the minimum length at eight phases of ring_clk; the registers keep their values
    begin_part("ring_minimum");
    for (int phase = 0; phase < 8; phase++) begin
      register_write(6, 8'(8'hc3 ^ phase));
      @(posedge ring_clk);
      #(real'(phase) * ring_period_ns / 8.0 + 0.37 * phase);
      pulse_resets(0, 1);
      repeat (3) @(posedge ring_clk);
      register_read(6);
    end
    check_all_registers();

    // bytes offered while the node is in reset are neither passed on nor taken
    begin_part("ring_bytes_in_reset");
    for (int kind = 0; kind < 2; kind++) begin
      bit [7:0] header;
      header = kind == 0 ? 8'h05 : {2'b10, 6'(NODE)};
      @(posedge ring_clk);
      #(0.5);
      ring_seen.delete();
      fork
        pulse_resets(0, 1);
        ring_send(header, 8'h03, ~register_image[3], 8'h00);
      join
      repeat (12) @(posedge ring_clk);
      if (ring_seen.size() != 0)
        fail($sformatf("%0d bytes came out of the node after a packet with header %h offered during the ring reset", ring_seen.size(), header));
      ring_seen.delete();
    end
    check_all_registers();

    // Packets that start in the first and second ring_clk cycle after the reset are dropped, and one that starts
    // in the third, the first in which the node takes bytes, is served.
    begin_part("ring_first_access");
    for (int start = 1; start <= 5; start++) begin
      bit answered;
      bit [7:0] written;
      @(negedge ring_clk);
      #(5.1);
      pulse_resets(0, 1);
      ring_seen.delete();
      written = 8'(8'h40 + start);
      ring_send_from(start, {2'b10, 6'(NODE)}, 8'h02, written, 8'h00);
      if (start >= 3) begin
        bit [7:0] bytes[4];
        ring_collect(24, answered, bytes);
        if (!answered || bytes[0] != {2'b11, 6'(NODE)} || bytes[2] != written || bytes[3] != 8'h01)
          fail($sformatf("a write that started in ring_clk cycle %0d after the ring reset was not answered as done", start));
        else
          register_image[2] = written;
      end else begin
        repeat (24) @(posedge ring_clk);
        foreach (ring_seen[i])
          if (ring_seen[i].data == {2'b11, 6'(NODE)})
            fail($sformatf("a packet that started in ring_clk cycle %0d after the ring reset was answered", start));
      end
      ring_seen.delete();
      check_all_registers();
    end

    // the ring reset at every clk cycle of a register write
    begin_part("ring_handshake");
    handshake_sweep(0, 1);
    drain(8000);
  endtask

  // 11. Both resets, together, overlapping, from random states and inside ring accesses

  task automatic test_reset_both();
    pool_build(160, 0, 3);
    cache_capacity = 16;
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = 0;
      ack_delay_max[c] = 25;
    end

    // overlapping by up to 240 ns either way
    begin_part("both_overlap");
    for (int round = 0; round < 6; round++) begin
      real offset;
      cache_traffic(70);
      register_write(8 + round % 4, 8'd1);
      ticks(150 + below(200));
      offset = round == 0 ? 0.0 : real'(between(-240, 240)) + 0.37;
      if (offset >= 0.0) begin
        rst_n = 0;
        reset_bench();
        #(offset);
        ring_rst_n = 0;
        #(reset_min_ns);
        rst_n = 1;
        #(offset);
        ring_rst_n = 1;
      end else begin
        ring_rst_n = 0;
        #(-offset);
        rst_n = 0;
        reset_bench();
        #(reset_min_ns);
        ring_rst_n = 1;
        #(-offset);
        rst_n = 1;
      end
      wait_ready();
      repeat (4) @(posedge ring_clk);
      check_all_registers();
    end

    // together at exactly the minimum length, at eight phases of ring_clk
    begin_part("both_minimum");
    for (int phase = 0; phase < 8; phase++) begin
      register_write(7, 8'(8'h3c ^ phase));
      cache_traffic(60);
      ticks(between(40, 200));
      @(posedge ring_clk);
      #(real'(phase) * ring_period_ns / 8.0 + 0.37 * phase);
      pulse_resets(1, 1);
      wait_ready();
      register_read(7);
    end
    drain(8000);

    // Random traffic of random length, then one reset or both, inside a register write at a random point
    begin_part("both_random_start");
    for (int round = 0; round < 9; round++) begin
      bit clk_side;
      bit ring_side;
      clk_side = round % 3 != 1;
      ring_side = round % 3 != 0;
      for (int c = 0; c < 4; c++) begin
        ack_delay_min[c] = below(10);
        ack_delay_max[c] = ack_delay_min[c] + below(40);
        snoop_ready_percent[c] = 30 + below(71);
      end
      for (int b = 0; b < 2; b++)
        lane_random_percent[b] = below(2) == 0 ? 0 : 20 + below(81);
      cache_traffic(20 + below(81));
      if (below(2) == 0)
        register_write(below(8), 8'(random32()));
      ticks(between(20, 600));
      reset_during_write(clk_side, ring_side, real'(below(520)) - 20.0, below(8), 0, 1);
    end
    calm_traffic();
    drain(8000);

    // requests through the sweep and a write from the first ring_clk cycle in which the node takes bytes
    begin_part("both_first_access");
    for (int round = 0; round < 2; round++) begin
      bit answered;
      bit [7:0] bytes[4];
      bit [7:0] written;
      #(3.3 * round + 1.1);
      pulse_resets(1, 1);
      ring_seen.delete();
      written = 8'(8'h66 + round);
      fork
        first_requests_after_reset();
        begin
          ring_send_from(3, {2'b10, 6'(NODE)}, 8'h04, written, 8'h00);
          ring_collect(24, answered, bytes);
          if (!answered || bytes[0] != {2'b11, 6'(NODE)} || bytes[2] != written || bytes[3] != 8'h01)
            fail("a write from the first ring_clk cycle after both resets was not answered as done");
          else
            register_image[4] = written;
        end
      join
      check_all_registers();
    end

    // both resets at every clk cycle of a register write
    begin_part("both_handshake");
    cache_traffic(30);
    handshake_sweep(1, 1);
    drain(8000);
  endtask

  // 12. Constrained-random mixed traffic

  task automatic test_random();
    int total;
    pool_build(320, 0, 9);
    cache_capacity = 36;
    reserved_percent = 40;
    spurious_ack_percent = 3;
    fill_delay_min = 1;
    fill_delay_max = 30;
    for (int c = 0; c < 4; c++) begin
      ack_delay_min[c] = below(4);
      ack_delay_max[c] = ack_delay_min[c] + below(20);
      snoop_ready_percent[c] = 60 + below(41);
    end

    // random slot table and shares within the depth
    total = 0;
    for (int c = 0; c < 4; c++) begin
      int value;
      value = between(1, depth / 4 + 1);
      if (total + value > depth)
        value = 1;
      total += value;
      register_write(8 + c, 8'(value));
    end
    for (int a = 0; a < 8; a++)
      register_write(a, 8'(random32()));

    for (int phase = 0; phase < 12; phase++) begin
      int held_core;
      for (int b = 0; b < 2; b++)
        lane_random_percent[b] = phase % 4 == 0 ? 0 : 30 + below(71);
      for (int c = 0; c < 4; c++) begin
        ack_delay_min[c] = below(4);
        ack_delay_max[c] = ack_delay_min[c] + below(phase % 3 == 2 ? 60 : 20);
        snoop_ready_percent[c] = phase % 3 == 1 ? 10 + below(30) : 50 + below(51);
      end
      cache_traffic(30 + below(71));
      held_core = phase % 5 == 3 ? below(4) : -1;
      if (held_core >= 0)
        ack_hold[held_core] = 1;
      fork
        ticks(1800);
        begin
          // slot owners change under traffic
          register_write(below(8), 8'(random32()));
          if (held_core >= 0) begin
            ticks(400);
            ack_hold[held_core] = 0;
            release_all_acks();
          end
        end
      join
    end
    $display("INFO random: %0d lookups, %0d releases in the last phase", lookups_done, releases_done);
    drain(10000);
    for (int a = 12; a < 17; a++)
      register_read(a);
  endtask
