// Scan shift of the gate netlist through all nine chains at once
`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int MAX_BITS = 16384;
  localparam real CLK_PERIOD = 50.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_OFFSET = 11.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held low, resets inactive, shift throughout
  zojila_sf dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(1'b0), .req0_addr(27'd0), .req0_opcode(3'd0), .req0_id(4'd0),
    .req1_valid(1'b0), .req1_addr(27'd0), .req1_opcode(3'd0), .req1_id(4'd0),
    .req2_valid(1'b0), .req2_addr(27'd0), .req2_opcode(3'd0), .req2_id(4'd0),
    .req3_valid(1'b0), .req3_addr(27'd0), .req3_opcode(3'd0), .req3_id(4'd0),
    .snp0_ready(1'b0), .snp1_ready(1'b0), .snp2_ready(1'b0), .snp3_ready(1'b0),
    .ack0_valid(1'b0), .ack0_tag(6'd0),
    .ack1_valid(1'b0), .ack1_tag(6'd0),
    .ack2_valid(1'b0), .ack2_tag(6'd0),
    .ack3_valid(1'b0), .ack3_tag(6'd0),
    .l2_res0_ready(1'b0), .l2_res1_ready(1'b0),
    .ring_in_valid(1'b0), .ring_in_data(8'd0)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int flush [CHAINS];
  int last_shift [CHAINS];
  int shifts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int walking_one [CHAINS];
  int walking_zero [CHAINS];
  bit done [CHAINS];
  logic [31:0] random_state [CHAINS];
  logic [MAX_BITS:1] sent [CHAINS];
  bit setup_failed = 1'b0;

  // Shift n of chain k. Zeros fill the chain ahead of a walking one, ones
  // ahead of a walking zero, then pseudo-random bits follow.
  function automatic logic stimulus(int k, int n);
    if (n < flush[k]) return 1'b0;
    if (n == flush[k]) return 1'b1;
    if (n < 2 * flush[k]) return 1'b1;
    if (n == 2 * flush[k]) return 1'b0;
    random_state[k] = random_state[k] ^ (random_state[k] << 13);
    random_state[k] = random_state[k] ^ (random_state[k] >> 17);
    random_state[k] = random_state[k] ^ (random_state[k] << 5);
    return random_state[k][0];
  endfunction

  // After shift m the last flop of chain k holds the bit of shift m - length + 1.
  task automatic step(int k);
    logic seen;
    int m;
    if (done[k]) return;
    shifts[k] = shifts[k] + 1;
    m = shifts[k];
    seen = scan_out[k] ^ invert[k];
    if (walking_one[k] == 0 && m >= flush[k] && seen === 1'b1) walking_one[k] = m - flush[k] + 1;
    if (walking_zero[k] == 0 && m >= 2 * flush[k] && seen === 1'b0) walking_zero[k] = m - 2 * flush[k] + 1;
    if (m >= length[k]) begin
      compared[k] = compared[k] + 1;
      if (seen !== sent[k][m - length[k] + 1]) begin
        if (mismatches[k] == 0) first_mismatch[k] = m;
        mismatches[k] = mismatches[k] + 1;
      end
    end
    if (m == last_shift[k]) begin
      done[k] = 1'b1;
      return;
    end
    sent[k][m + 1] = stimulus(k, m + 1);
    scan_in[k] = sent[k][m + 1];
  endtask

  // chain lengths and inversions from the netlist trace
  initial begin
    int value;
    for (int k = 0; k < CHAINS; k++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("FAIL chain %0d: no traced length", k);
        setup_failed = 1'b1;
        value = 1;
      end
      length[k] = value;
      value = 0;
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value)) invert[k] = value[0];
      flush[k] = length[k] + 8;
      last_shift[k] = 2 * flush[k] + 2 * length[k];
      if (last_shift[k] > MAX_BITS) begin
        $display("FAIL chain %0d: %0d flops is beyond the bench's %0d shifts", k, length[k], MAX_BITS);
        setup_failed = 1'b1;
        last_shift[k] = MAX_BITS;
      end
      random_state[k] = 32'h2545_f491 + 32'h9e37_79b9 * k;
      sent[k][1] = stimulus(k, 1);
      scan_in[k] = sent[k][1];
    end
  end

  initial begin : shift_clk
    forever begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (k != RING_CHAIN) step(k);
      end
    end
  end

  initial begin : shift_ring_clk
    forever begin
      @(negedge ring_clk);
      step(RING_CHAIN);
    end
  end

  function automatic string when_out(int shifts);
    if (shifts == 0) return "never";
    if (shifts == 1) return "after 1 shift";
    return $sformatf("after %0d shifts", shifts);
  endfunction

  // results
  initial begin
    bit all_done;
    bit failed;
    int longest;
    failed = 1'b0;
    longest = 0;
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      if (last_shift[k] > longest) longest = last_shift[k];
    end
    fork
      begin
        do begin
          #(CLK_PERIOD);
          all_done = 1'b1;
          for (int k = 0; k < CHAINS; k++) all_done = all_done & done[k];
        end while (!all_done);
      end
      begin
        #((longest + 20) * (CLK_PERIOD > RING_PERIOD ? CLK_PERIOD : RING_PERIOD));
        $display("FAIL watchdog: the shifts did not finish");
        failed = 1'b1;
      end
    join_any
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, walking one out %s, walking zero out %s, %0d bits compared, %0d mismatches",
               k, length[k], when_out(walking_one[k]), when_out(walking_zero[k]), compared[k], mismatches[k]);
      if (!done[k]) begin
        $display("FAIL chain %0d: stopped after %0d of %0d shifts", k, shifts[k], last_shift[k]);
        failed = 1'b1;
      end else if (walking_one[k] != length[k] || walking_zero[k] != length[k]) begin
        $display("FAIL chain %0d: traced with %0d flops, but the walking one came out %s and the walking zero %s",
                 k, length[k], when_out(walking_one[k]), when_out(walking_zero[k]));
        failed = 1'b1;
      end
      if (mismatches[k] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits out differ from those sent, the first after shift %0d",
                 k, mismatches[k], compared[k], first_mismatch[k]);
        failed = 1'b1;
      end
    end
    if (failed || setup_failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
