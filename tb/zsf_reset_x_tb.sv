// Four-state reset check of zojila_sf: no control output is unknown once both resets have acted
`timescale 1ns/1ps

module zsf_reset_x_tb;

  localparam real ClkHalf = 3.75;
  localparam real RingHalf = 20.0;

  // The specification's minimum reset length is the longest of 160 ns, four
  // ring_clk periods and 22 clk periods.
  localparam real ResetLength = 165.0;

  localparam int ReadyLimit = 600;
  localparam int NodeId = 1;
  localparam int AddrConfig = 8'h13;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  initial begin
    forever #(ClkHalf) clk = ~clk;
  end

  // ring clock at an odd phase against clk
  initial begin
    #3.7;
    forever #(RingHalf) ring_clk = ~ring_clk;
  end

  // Inputs
  // Control inputs are driven to known levels throughout. Every data input
  // stays X whenever the interface gives it no meaning (payload under a low
  // valid, ack tags without ack valid, scan_in with scan_en low), so that an
  // X that leaks from a payload into control logic is seen. The ready inputs
  // stay low until req_ready rises, because a valid register that only holds
  // its value would otherwise be cleared by a ready and hide a missing reset.
  logic [3:0]       req_valid = 4'b0000;
  logic [3:0][26:0] req_addr = 'x;
  logic [3:0][2:0]  req_opcode = 'x;
  logic [3:0][3:0]  req_id = 'x;
  logic [3:0]       snp_ready = 4'b0000;
  logic [3:0]       ack_valid = 4'b0000;
  logic [3:0][5:0]  ack_tag = 'x;
  logic [1:0]       l2_ready = 2'b00;
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_in_data = 'x;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [8:0]       scan_in = 'x;

  wire [3:0]        req_ready;
  wire [3:0]        snp_valid;
  wire [3:0][26:0]  snp_addr;
  wire [3:0][1:0]   snp_type;
  wire [3:0][5:0]   snp_tag;
  wire [1:0]        l2_valid;
  wire [1:0][26:0]  l2_addr;
  wire [1:0][3:0]   l2_snoop;
  wire [1:0][5:0]   l2_id;
  wire [1:0]        l2_release;
  wire              ring_out_valid;
  wire [7:0]        ring_out_data;
  wire [8:0]        scan_out;

  zojila_sf dut (
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]), .req0_addr(req_addr[0]), .req0_opcode(req_opcode[0]),
    .req0_id(req_id[0]), .snp0_valid(snp_valid[0]), .snp0_ready(snp_ready[0]), .snp0_addr(snp_addr[0]),
    .snp0_type(snp_type[0]), .snp0_tag(snp_tag[0]), .ack0_valid(ack_valid[0]), .ack0_tag(ack_tag[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]), .req1_addr(req_addr[1]), .req1_opcode(req_opcode[1]),
    .req1_id(req_id[1]), .snp1_valid(snp_valid[1]), .snp1_ready(snp_ready[1]), .snp1_addr(snp_addr[1]),
    .snp1_type(snp_type[1]), .snp1_tag(snp_tag[1]), .ack1_valid(ack_valid[1]), .ack1_tag(ack_tag[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]), .req2_addr(req_addr[2]), .req2_opcode(req_opcode[2]),
    .req2_id(req_id[2]), .snp2_valid(snp_valid[2]), .snp2_ready(snp_ready[2]), .snp2_addr(snp_addr[2]),
    .snp2_type(snp_type[2]), .snp2_tag(snp_tag[2]), .ack2_valid(ack_valid[2]), .ack2_tag(ack_tag[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]), .req3_addr(req_addr[3]), .req3_opcode(req_opcode[3]),
    .req3_id(req_id[3]), .snp3_valid(snp_valid[3]), .snp3_ready(snp_ready[3]), .snp3_addr(snp_addr[3]),
    .snp3_type(snp_type[3]), .snp3_tag(snp_tag[3]), .ack3_valid(ack_valid[3]), .ack3_tag(ack_tag[3]),
    .l2_res0_valid(l2_valid[0]), .l2_res0_ready(l2_ready[0]), .l2_res0_addr(l2_addr[0]), .l2_res0_snoop(l2_snoop[0]),
    .l2_res0_id(l2_id[0]), .l2_res0_release(l2_release[0]),
    .l2_res1_valid(l2_valid[1]), .l2_res1_ready(l2_ready[1]), .l2_res1_addr(l2_addr[1]), .l2_res1_snoop(l2_snoop[1]),
    .l2_res1_id(l2_id[1]), .l2_res1_release(l2_release[1]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data), .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Control outputs
  // These are the outputs that qualify a transfer: every ready and valid of
  // the core channels and result lanes, and the ring's byte valid. The other
  // outputs are payload under one of them and are checked only while it is
  // high. scan_out carries scan data and has no meaning with scan_en low.
  wire [9:0] clk_control = {l2_valid, snp_valid, req_ready};

  function automatic string control_name(int index);
    if (index < 4)
      return $sformatf("req%0d_ready", index);
    if (index < 8)
      return $sformatf("snp%0d_valid", index - 4);
    return $sformatf("l2_res%0d_valid", index - 8);
  endfunction

  // Findings
  // Phases: 0 before reset, 1 in reset, 2 after release
  int phase = 0;
  int unknown_count = 0;
  int unknown_after = 0;
  int wrong_count = 0;
  int clk_samples = 0;
  int ring_samples = 0;
  string first_finding = "";

  function automatic void report(bit unknown, string message);
    if (unknown && phase == 2)
      unknown_after++;
    if (unknown)
      unknown_count++;
    else
      wrong_count++;
    if (unknown_count + wrong_count <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (first_finding == "")
      first_finding = message;
  endfunction

  // In reset every control output is low.
  function automatic void check_reset_levels();
    for (int i = 0; i < 10; i++)
      if (clk_control[i] !== 1'b0)
        report(clk_control[i] !== 1'b1, $sformatf("%s is %b in reset, expected 0", control_name(i), clk_control[i]));
    if (ring_out_valid !== 1'b0)
      report(ring_out_valid !== 1'b1, $sformatf("ring_out_valid is %b in reset, expected 0", ring_out_valid));
  endfunction

  // clk-domain outputs, sampled between edges
  always @(negedge clk) begin
    if (phase == 1) begin
      clk_samples++;
      check_reset_levels();
    end
    if (phase == 2) begin
      clk_samples++;
      for (int i = 0; i < 10; i++)
        if ((^clk_control[i]) === 1'bx)
          report(1, $sformatf("%s is %b after reset", control_name(i), clk_control[i]));
      for (int c = 0; c < 4; c++)
        if (snp_valid[c] === 1'b1 && (^{snp_addr[c], snp_type[c], snp_tag[c]}) === 1'bx)
          report(1, $sformatf("snoop of core %0d offered with unknown payload", c));
      for (int b = 0; b < 2; b++)
        if (l2_valid[b] === 1'b1 && (^{l2_addr[b], l2_snoop[b], l2_id[b], l2_release[b]}) === 1'bx)
          report(1, $sformatf("result beat of bank %0d offered with unknown payload", b));
    end
  end

  // ring-domain output
  always @(negedge ring_clk) begin
    if (phase == 1) begin
      ring_samples++;
      check_reset_levels();
    end
    if (phase == 2) begin
      ring_samples++;
      if ((^ring_out_valid) === 1'bx)
        report(1, $sformatf("ring_out_valid is %b after reset", ring_out_valid));
      else if (ring_out_valid && (^ring_out_data) === 1'bx)
        report(1, "ring byte offered with unknown data");
    end
  end

  // One request with a known payload, offered after a falling edge and held until taken
  task automatic request(int core, logic [26:0] line, logic [3:0] id);
    int waited;
    @(negedge clk);
    req_valid[core] = 1'b1;
    req_addr[core] = line;
    req_opcode[core] = 3'd0;
    req_id[core] = id;
    waited = 0;
    while (req_ready[core] !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready[core] !== 1'b1)
      report(0, $sformatf("request of core %0d not accepted", core));
    @(posedge clk);
    #0.1;
    req_valid[core] = 1'b0;
    req_addr[core] = 'x;
    req_opcode[core] = 'x;
    req_id[core] = 'x;
  endtask

  // Waits for the result beat of a request on its bank
  task automatic expect_beat(int bank, logic [26:0] line, logic [5:0] id);
    int waited;
    waited = 0;
    while (l2_valid[bank] !== 1'b1 && waited < 12) begin
      @(negedge clk);
      waited++;
    end
    if (l2_valid[bank] !== 1'b1)
      report(0, $sformatf("no result beat on bank %0d", bank));
    else if (l2_addr[bank] !== line || l2_id[bank] !== id || l2_snoop[bank] !== 4'd0 || l2_release[bank] !== 1'b1)
      report(0, $sformatf("bank %0d beat %h id %h snoop %b release %b, expected %h id %h snoop 0 release 1",
                          bank, l2_addr[bank], l2_id[bank], l2_snoop[bank], l2_release[bank], line, id));
    @(negedge clk);
  endtask

  // One register read over the ring; bytes change after a falling ring edge
  task automatic ring_read(int address, output logic [7:0] value, output logic [7:0] status);
    logic [7:0] packet [4];
    int got;
    int waited;
    packet[0] = 8'(NodeId);
    packet[1] = 8'(address);
    packet[2] = 8'h00;
    packet[3] = 8'h00;
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    got = 0;
    waited = 0;
    value = 'x;
    status = 'x;
    while (got < 4 && waited < 40) begin
      @(posedge ring_clk);
      #0.1;
      waited++;
      if (ring_out_valid === 1'b1 && (got > 0 || ring_out_data[6] === 1'b1)) begin
        if (got == 2)
          value = ring_out_data;
        if (got == 3)
          status = ring_out_data;
        got++;
      end
    end
    if (got < 4)
      report(0, "no ring response");
  endtask

  // Run
  int ready_edges;
  logic [7:0] config_value;
  logic [7:0] config_status;

  initial begin
    // unknown start, then both resets together at the minimum length
    #10.0;
    $display("INFO control outputs before reset: %b, ring_out_valid %b", clk_control, ring_out_valid);
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    phase = 1;
    check_reset_levels();
    #(ResetLength - 0.1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = 2;

    // sweep, then ready on every core
    ready_edges = 0;
    while (req_ready !== 4'b1111 && ready_edges < ReadyLimit) begin
      @(posedge clk);
      ready_edges++;
    end
    if (req_ready !== 4'b1111)
      report(0, $sformatf("req_ready is %b %0d edges after rst_n rose", req_ready, ReadyLimit));
    $display("INFO req_ready high %0d clk edges after rst_n rose", ready_edges);
    @(negedge clk);
    snp_ready = 4'b1111;
    l2_ready = 2'b11;

    // one lookup in each bank, then one register read
    request(0, {18'h2a5c3, 8'h5a, 1'b0}, 4'h3);
    expect_beat(0, {18'h2a5c3, 8'h5a, 1'b0}, {2'd0, 4'h3});
    request(2, {18'h01b7e, 8'hc1, 1'b1}, 4'h9);
    expect_beat(1, {18'h01b7e, 8'hc1, 1'b1}, {2'd2, 4'h9});
    ring_read(AddrConfig, config_value, config_status);
    if (config_status !== 8'h01 || (^config_value) === 1'bx)
      report(0, $sformatf("CONFIG read gives %h with status %h, expected a known value with status 01", config_value, config_status));
    $display("INFO CONFIG reads %0d", config_value);

    // idle for two frames
    repeat (64) @(posedge clk);

    $display("INFO %0d clk and %0d ring_clk samples, %0d unknown (%0d after release), %0d wrong", clk_samples, ring_samples,
             unknown_count, unknown_after, wrong_count);
    if (unknown_count + wrong_count == 0)
      $display("RESET_X PASS %0d %0d", clk_samples, ring_samples);
    else
      $display("RESET_X FAIL %0d %0d: %s", unknown_count, wrong_count, first_finding);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("RESET_X FAIL 0 1: watchdog at 20 us");
    $finish;
  end

endmodule
