// Transaction-level reference model of the filter's arrays, pointers and ECC counters
package zsf_ref_model;

  localparam int WAYS = 6;
  localparam int SETS = 256;

  localparam int OP_READ_SHARED = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_UPGRADE = 2;
  localparam int OP_EVICT_CLEAN = 3;
  localparam int OP_WRITE_BACK = 4;
  localparam int OP_LOOKUP_ONLY = 5;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_SINGLE = 1;
  localparam int ERROR_DOUBLE = 2;

  typedef struct packed {
    logic        valid;
    logic        unique_hint;
    logic [3:0]  presence;
    logic [17:0] tag;
  } entry_t;

  // What one committed lookup should show at the ports
  typedef struct {
    bit          hit;
    int          way;
    bit [3:0]    snoop;
    bit          release_now;
    bit          victim;
    bit [26:0]   victim_line;
    bit [3:0]    victim_presence;
    bit [1:0]    victim_type;
    bit          corrected;
    bit          uncorrectable;
    bit          broadcast;
  } outcome_t;

  function automatic bit allocates(int opcode);
    return opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE || opcode == OP_UPGRADE;
  endfunction

  function automatic bit drops(int opcode);
    return opcode == OP_EVICT_CLEAN || opcode == OP_WRITE_BACK;
  endfunction

  function automatic int bank_of(bit [26:0] line);
    return int'(line[0]);
  endfunction

  function automatic int set_of(bit [26:0] line);
    return int'(line[8:1]);
  endfunction

  function automatic bit [17:0] tag_of(bit [26:0] line);
    return line[26:9];
  endfunction

  function automatic bit [26:0] line_of(bit [17:0] tag, int set, int bank);
    return {tag, set[7:0], bank[0]};
  endfunction

  // Error level left by flipping the enabled injection bits of a codeword
  function automatic int flip_level(bit [7:0] bit0, bit [7:0] bit1, int width);
    int flips;
    flips = 0;
    if (bit0[7] && bit0[4:0] < width)
      flips++;
    if (bit1[7] && bit1[4:0] < width && !(bit0[7] && bit0[4:0] == bit1[4:0]))
      flips++;
    return flips;
  endfunction

  class zsf_filter_model;
    entry_t  entries[2][SETS][WAYS];
    int      way_error[2][SETS][WAYS];
    bit [2:0] pointer[2][SETS];
    bit      broadcast[2][SETS];
    int      pointer_error[2][SETS];
    int      corrected_count[2];
    int      uncorrectable_count[2];

    // injection register image
    bit      inject_armed;
    int      inject_bank;
    int      inject_memory;
    bit [7:0] inject_bit0;
    bit [7:0] inject_bit1;

    function new();
      reset();
    endfunction

    // State after the reset sweep
    function void reset();
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            entries[b][s][w] = '0;
            way_error[b][s][w] = ERROR_NONE;
          end
          pointer[b][s] = 0;
          broadcast[b][s] = 0;
          pointer_error[b][s] = ERROR_NONE;
        end
        corrected_count[b] = 0;
        uncorrectable_count[b] = 0;
      end
      inject_armed = 0;
      inject_bank = 0;
      inject_memory = 0;
      inject_bit0 = 0;
      inject_bit1 = 0;
    endfunction

    function void set_injection(bit [7:0] control, bit [7:0] bit0, bit [7:0] bit1);
      inject_armed = control[0];
      inject_bank = int'(control[1]);
      inject_memory = int'(control[4:2]);
      inject_bit0 = bit0;
      inject_bit1 = bit1;
    endfunction

    // Error level of one codeword written by a lookup, after an armed injection
    function int written_level(int bank, int memory);
      int level;
      level = ERROR_NONE;
      if (inject_armed && inject_bank == bank && inject_memory == memory) begin
        level = flip_level(inject_bit0, inject_bit1, memory == 6 ? 8 : 30);
        inject_armed = 0;
      end
      return level;
    endfunction

    // Way that holds the line, or -1
    function int find(int bank, bit [26:0] line);
      int set;
      set = set_of(line);
      for (int w = 0; w < WAYS; w++)
        if (way_error[bank][set][w] != ERROR_DOUBLE && entries[bank][set][w].valid && entries[bank][set][w].tag == tag_of(line))
          return w;
      return -1;
    endfunction

    function bit [3:0] presence_of(int bank, bit [26:0] line);
      int w;
      w = find(bank, line);
      return w < 0 ? 4'b0000 : entries[bank][set_of(line)][w].presence;
    endfunction

    function int valid_ways(int bank, int set);
      int count;
      count = 0;
      for (int w = 0; w < WAYS; w++)
        if (way_error[bank][set][w] != ERROR_DOUBLE && entries[bank][set][w].valid)
          count++;
      return count;
    endfunction

    // One lookup in commit order: compare, merge, allocate, write back
    function outcome_t lookup(bit [26:0] line, int core, int opcode);
      outcome_t result;
      int bank;
      int set;
      bit [3:0] requester;
      entry_t old_entries[WAYS];
      entry_t new_entries[WAYS];
      bit way_written[WAYS];
      bit [2:0] old_pointer;
      bit [2:0] new_pointer;
      bit old_flag;
      bit new_flag;
      bit pointer_written;
      int taken;

      bank = bank_of(line);
      set = set_of(line);
      requester = 4'b0001 << core;
      result = '{default: 0};
      result.way = -1;

      // read and correct
      for (int w = 0; w < WAYS; w++) begin
        old_entries[w] = entries[bank][set][w];
        way_written[w] = 0;
        if (way_error[bank][set][w] == ERROR_DOUBLE) begin
          old_entries[w].valid = 0;
          result.uncorrectable = 1;
        end else if (way_error[bank][set][w] == ERROR_SINGLE) begin
          result.corrected = 1;
          way_written[w] = 1;
        end
        new_entries[w] = old_entries[w];
      end
      old_pointer = pointer[bank][set];
      old_flag = broadcast[bank][set];
      pointer_written = 0;
      if (pointer_error[bank][set] == ERROR_DOUBLE) begin
        old_pointer = 0;
        old_flag = 1;
        result.uncorrectable = 1;
        pointer_written = 1;
      end else if (pointer_error[bank][set] == ERROR_SINGLE) begin
        result.corrected = 1;
        pointer_written = 1;
      end
      new_pointer = old_pointer;
      new_flag = old_flag | result.uncorrectable;

      // compare
      for (int w = 0; w < WAYS; w++)
        if (!result.hit && old_entries[w].valid && old_entries[w].tag == tag_of(line)) begin
          result.hit = 1;
          result.way = w;
        end

      // merge
      result.release_now = 1;
      if (result.hit) begin
        entry_t entry;
        entry = old_entries[result.way];
        case (opcode)
          OP_READ_SHARED: begin
            result.snoop = entry.presence & ~requester;
            entry.presence = entry.presence | requester;
            entry.unique_hint = entry.presence == requester;
          end
          OP_READ_UNIQUE, OP_UPGRADE: begin
            result.snoop = entry.presence & ~requester;
            entry.presence = requester;
            entry.unique_hint = 1;
          end
          OP_EVICT_CLEAN, OP_WRITE_BACK: begin
            result.snoop = 0;
            entry.presence = entry.presence & ~requester;
            entry.unique_hint = 0;
            if (entry.presence == 0)
              entry.valid = 0;
          end
          default: begin
            result.snoop = entry.presence;
          end
        endcase
        if (entry != old_entries[result.way]) begin
          new_entries[result.way] = entry;
          way_written[result.way] = 1;
        end
      end else if (allocates(opcode)) begin
        // allocate: lowest invalid way, else the pointer's way
        taken = -1;
        for (int w = WAYS - 1; w >= 0; w--)
          if (!old_entries[w].valid)
            taken = w;
        if (taken < 0) begin
          taken = int'(old_pointer);
          new_pointer = old_pointer == 5 ? 3'd0 : old_pointer + 3'd1;
          result.victim = 1;
          result.release_now = 0;
          result.victim_line = line_of(old_entries[taken].tag, set, bank);
          result.victim_presence = old_entries[taken].presence;
          result.victim_type = old_entries[taken].unique_hint ? 2'd1 : 2'd0;
        end
        result.way = taken;
        new_entries[taken].valid = 1;
        new_entries[taken].unique_hint = 1;
        new_entries[taken].presence = requester;
        new_entries[taken].tag = tag_of(line);
        way_written[taken] = 1;
      end
      if (new_flag) begin
        result.snoop = 4'b1111;
        result.broadcast = 1;
      end

      // write back
      for (int w = 0; w < WAYS; w++)
        if (way_written[w]) begin
          entries[bank][set][w] = new_entries[w];
          way_error[bank][set][w] = written_level(bank, w);
        end
      if (new_pointer != old_pointer || new_flag != old_flag || pointer_written) begin
        pointer[bank][set] = new_pointer;
        broadcast[bank][set] = new_flag;
        pointer_error[bank][set] = written_level(bank, 6);
      end else begin
        pointer[bank][set] = new_pointer;
        broadcast[bank][set] = new_flag;
      end

      // error counters saturate
      if (result.corrected && corrected_count[bank] < 255)
        corrected_count[bank]++;
      if (result.uncorrectable && uncorrectable_count[bank] < 255)
        uncorrectable_count[bank]++;
      return result;
    endfunction
  endclass

endpackage
