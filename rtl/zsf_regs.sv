// Register file in the clk domain, and the clk end of the ring handshake. A
// request toggle from the ring node starts one access on the held address and
// data. Writes land first, the register's new value is captured a cycle later
// into held reply flops, and the acknowledge toggle then returns to the node.
module zsf_regs #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request_toggle,
  input  logic            ring_running,
  input  logic            access_write,
  input  logic [7:0]      access_address,
  input  logic [7:0]      access_data,
  output logic            acknowledge_toggle,
  output logic [7:0]      reply_data,
  output logic            reply_error,
  output logic [63:0]     slot_table,
  output logic [3:0][4:0] share,
  input  logic [1:0]      ecc_corrected,
  input  logic [1:0]      ecc_uncorrectable,
  output logic [1:0]      inject_arm,
  output logic [2:0]      inject_memory,
  output logic [29:0]     inject_mask,
  output logic            inject_rearm,
  input  logic [1:0]      inject_done
);

  // register map
  localparam logic [7:0] AddrShare = 8'h08;
  localparam logic [7:0] AddrCount = 8'h0C;
  localparam logic [7:0] AddrInjectControl = 8'h10;
  localparam logic [7:0] AddrInjectBit0 = 8'h11;
  localparam logic [7:0] AddrInjectBit1 = 8'h12;
  localparam logic [7:0] AddrConfig = 8'h13;

  // The n-th slot that is not a back-invalidate slot belongs to core n mod 4.
  function automatic logic [63:0] slot_table_reset();
    logic [63:0] owners;
    int          n;
    owners = '0;
    n = 0;
    for (int s = 0; s < 32; s++) begin
      if (s % 8 != 7) begin
        owners[2*s +: 2] = 2'(n % 4);
        n++;
      end
    end
    return owners;
  endfunction

  localparam logic [63:0] SlotTableReset = slot_table_reset();
  localparam logic [4:0] ShareReset = 5'(TRACKER_DEPTH / 4);

  logic       pending;
  logic [1:0] wait_count;
  logic       access_due;
  logic       capture_q;
  logic       write_due;
  logic       in_map;
  logic [7:0] read_value;

  logic [7:0][7:0] slot_byte;
  logic [3:0][7:0] count_value;
  logic [4:0]      inject_control;
  logic [1:0][5:0] inject_bit;

  // handshake
  assign pending = request_toggle ^ acknowledge_toggle;

  // We act on a request toggle only two cycles after seeing it, and only while
  // the ring reset is still unseen. A ring reset clears the node's toggle and
  // its own reset output together, and their synchronizers differ by at most a
  // cycle, so a toggle change caused by that reset is always joined by the
  // reset within the wait, which then clears our toggle instead of replaying.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
      capture_q <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (!ring_running) begin
      wait_count <= 2'd0;
      capture_q <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (!pending || capture_q || access_due) begin
        wait_count <= 2'd0;
      end else if (wait_count != 2'd2) begin
        wait_count <= wait_count + 2'd1;
      end
      capture_q <= access_due;
      if (capture_q) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  assign access_due = pending && ring_running && wait_count == 2'd2 && !capture_q;
  assign write_due = access_due && access_write;
  assign in_map = access_address <= AddrConfig;

  // The register clock gates also open during reset. A simulation that starts
  // with the reset already low sees no reset edge, and the gated registers
  // would otherwise keep their initial values.

  // slot table
  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic gated_clk;
    logic load;
    logic [7:0] value_q;

    assign load = write_due && access_address == 8'(k);

    zsf_clock_gate u_gate (
      .clk        (clk),
      .enable     (load || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= SlotTableReset[8*k +: 8];
      end else begin
        value_q <= access_data;
      end
    end

    assign slot_byte[k] = value_q;
  end

  assign slot_table = slot_byte;

  // tracker shares
  for (genvar c = 0; c < 4; c++) begin : g_share
    logic gated_clk;
    logic load;
    logic [4:0] value_q;

    assign load = write_due && access_address == AddrShare + 8'(c);

    zsf_clock_gate u_gate (
      .clk        (clk),
      .enable     (load || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= ShareReset;
      end else begin
        value_q <= access_data[4:0];
      end
    end

    assign share[c] = value_q;
  end

  // ECC counters, CORR0, UNCORR0, CORR1, UNCORR1
  for (genvar k = 0; k < 4; k++) begin : g_count
    logic gated_clk;
    logic clear;
    logic event_seen;
    logic load;
    logic [7:0] value_q;

    assign clear = write_due && access_address == AddrCount + 8'(k);
    assign event_seen = k % 2 == 0 ? ecc_corrected[k / 2] : ecc_uncorrectable[k / 2];
    assign load = clear || (event_seen && value_q != 8'hFF);

    zsf_clock_gate u_gate (
      .clk        (clk),
      .enable     (load || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 8'd0;
      end else if (clear) begin
        value_q <= 8'd0;
      end else begin
        value_q <= value_q + 8'd1;
      end
    end

    assign count_value[k] = value_q;
  end

  // error injection control
  logic inject_control_write;
  logic inject_control_clear;
  logic inject_control_load;
  logic inject_control_clk;

  assign inject_control_write = write_due && access_address == AddrInjectControl;

  // A flip is reported one edge after it is made. When INJ_CTRL was written at the
  // flip's edge, the report belongs to the old arm and must not clear the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_rearm <= 1'b0;
    end else begin
      inject_rearm <= inject_control_write;
    end
  end

  assign inject_control_clear = inject_control[0] && inject_done[inject_control[1]] && !inject_rearm;
  assign inject_control_load = inject_control_write || inject_control_clear;

  zsf_clock_gate u_inject_control_gate (
    .clk        (clk),
    .enable     (inject_control_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (inject_control_clk)
  );

  always_ff @(posedge inject_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_control <= 5'd0;
    end else if (inject_control_write) begin
      inject_control <= access_data[4:0];
    end else begin
      inject_control[0] <= 1'b0;
    end
  end

  assign inject_arm[0] = inject_control[0] && !inject_control[1];
  assign inject_arm[1] = inject_control[0] && inject_control[1];
  assign inject_memory = inject_control[4:2];

  // injected bit positions
  for (genvar k = 0; k < 2; k++) begin : g_inject_bit
    logic gated_clk;
    logic load;
    logic [5:0] value_q;

    assign load = write_due && access_address == AddrInjectBit0 + 8'(k);

    zsf_clock_gate u_gate (
      .clk        (clk),
      .enable     (load || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 6'd0;
      end else begin
        value_q <= {access_data[7], access_data[4:0]};
      end
    end

    assign inject_bit[k] = value_q;
  end

  // A position above bit 29 falls outside every codeword and flips nothing.
  logic [29:0] inject_mask_next;

  for (genvar i = 0; i < 30; i++) begin : g_inject_mask
    assign inject_mask_next[i] = (inject_bit[0][5] && inject_bit[0][4:0] == 5'(i))
                              || (inject_bit[1][5] && inject_bit[1][4:0] == 5'(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_mask <= '0;
    end else begin
      inject_mask <= inject_mask_next;
    end
  end

  // read back
  always_comb begin
    read_value = 8'd0;
    if (access_address < AddrShare) begin
      read_value = slot_byte[access_address[2:0]];
    end else if (access_address < AddrCount) begin
      read_value = {3'd0, share[access_address[1:0]]};
    end else if (access_address < AddrInjectControl) begin
      read_value = count_value[access_address[1:0]];
    end else if (access_address == AddrInjectControl) begin
      read_value = {3'd0, inject_control};
    end else if (access_address == AddrInjectBit0) begin
      read_value = {inject_bit[0][5], 2'd0, inject_bit[0][4:0]};
    end else if (access_address == AddrInjectBit1) begin
      read_value = {inject_bit[1][5], 2'd0, inject_bit[1][4:0]};
    end else if (access_address == AddrConfig) begin
      read_value = 8'(TRACKER_DEPTH);
    end
  end

  // reply, held without reset for the ring node
  logic reply_clk;

  zsf_clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (capture_q),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= read_value;
    reply_error <= !in_map;
  end

endmodule
