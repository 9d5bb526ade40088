// Register-ring node in the ring_clk domain. Bytes of every packet that is not
// a request for this node pass to ring_out one cycle later. A request for this
// node is taken off the ring into held flops and handed to the register file by
// a request toggle, and the response packet is sent once the acknowledge toggle
// returns, or at once with done low while the clk domain is in reset.
module zsf_ring_node #(
  parameter int NODE_ID = 1
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       request_toggle,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_data,
  input  logic       acknowledge_toggle,
  input  logic       clk_running,
  input  logic [7:0] reply_data,
  input  logic       reply_error
);

  typedef enum logic [1:0] {
    Idle,
    Wait,
    Reply,
    Send
  } state_t;

  state_t     state;
  logic [1:0] byte_position;
  logic       packet_ours_q;
  logic       packet_taken_q;
  logic       packet_write_q;
  logic [1:0] acknowledge_count;
  logic [1:0] send_position;

  logic       first_byte;
  logic       header_ours;
  logic       byte_ours;
  logic       take_address;
  logic       take_data;
  logic       packet_end;
  logic       acknowledge_seen;
  logic       reply_due;
  logic       abort_due;
  logic       start_send;
  logic [7:0] send_byte;

  logic       response_load;
  logic [7:0] response_data_next;
  logic       response_error_next;
  logic       response_done_next;
  logic [7:0] response_data;
  logic       response_error;
  logic       response_done;

  // packet parser
  assign first_byte = ring_in_valid && byte_position == 2'd0;
  assign header_ours = ring_in_data[5:0] == 6'(NODE_ID) && !ring_in_data[6];
  assign byte_ours = first_byte ? header_ours : packet_ours_q;
  assign take_address = ring_in_valid && packet_taken_q && byte_position == 2'd1;
  assign take_data = ring_in_valid && packet_taken_q && byte_position == 2'd2;
  assign packet_end = ring_in_valid && packet_taken_q && byte_position == 2'd3;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_position <= 2'd0;
      packet_ours_q <= 1'b0;
      packet_taken_q <= 1'b0;
      packet_write_q <= 1'b0;
    end else begin
      byte_position <= ring_in_valid ? byte_position + 2'd1 : 2'd0;
      if (first_byte) begin
        packet_ours_q <= header_ours;
        packet_taken_q <= header_ours && state == Idle;
        packet_write_q <= ring_in_data[7];
      end else if (!ring_in_valid) begin
        packet_ours_q <= 1'b0;
        packet_taken_q <= 1'b0;
      end
    end
  end

  // held access, no reset
  logic address_clk;
  logic data_clk;

  zsf_clock_gate u_address_gate (
    .clk        (ring_clk),
    .enable     (take_address),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_write <= packet_write_q;
    access_address <= ring_in_data;
  end

  zsf_clock_gate u_data_gate (
    .clk        (ring_clk),
    .enable     (take_data),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= ring_in_data;
  end

  // handshake
  assign acknowledge_seen = acknowledge_toggle == request_toggle;
  assign abort_due = state == Wait && !clk_running;

  // We accept a returned acknowledge only two cycles after seeing it, and only
  // while the clk reset is still unseen. A clk reset clears the acknowledge
  // toggle and its own reset output together, and their synchronizers differ by
  // at most a cycle, so a completion faked by that reset is always joined by
  // the reset within the wait and answered with done low.
  assign reply_due = state == Wait && clk_running && acknowledge_seen && acknowledge_count == 2'd2;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_count <= 2'd0;
    end else if (state != Wait || !acknowledge_seen || reply_due) begin
      acknowledge_count <= 2'd0;
    end else if (acknowledge_count != 2'd2) begin
      acknowledge_count <= acknowledge_count + 2'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
    end else if (!clk_running) begin
      request_toggle <= 1'b0;
    end else if (state == Idle && packet_end) begin
      request_toggle <= ~request_toggle;
    end
  end

  // response fields
  always_comb begin
    response_load = 1'b0;
    response_data_next = 8'd0;
    response_error_next = 1'b0;
    response_done_next = 1'b0;
    if (reply_due) begin
      response_load = 1'b1;
      response_data_next = reply_data;
      response_error_next = reply_error;
      response_done_next = 1'b1;
    end else if (abort_due || (state == Idle && packet_end && !clk_running)) begin
      response_load = 1'b1;
    end
  end

  logic response_clk;

  zsf_clock_gate u_response_gate (
    .clk        (ring_clk),
    .enable     (response_load),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_data_next;
    response_error <= response_error_next;
    response_done <= response_done_next;
  end

  // access state
  assign start_send = state == Reply && !ring_in_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= Idle;
      send_position <= 2'd0;
    end else begin
      case (state)
        Idle: begin
          if (packet_end && clk_running) begin
            state <= Wait;
          end else if (packet_end) begin
            state <= Reply;
          end
        end
        Wait: begin
          if (reply_due || abort_due) begin
            state <= Reply;
          end
        end
        Reply: begin
          if (start_send) begin
            state <= Send;
            send_position <= 2'd1;
          end
        end
        default: begin
          send_position <= send_position + 2'd1;
          if (send_position == 2'd3) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  // response packet
  always_comb begin
    case (start_send ? 2'd0 : send_position)
      2'd0: send_byte = {access_write, 1'b1, 6'(NODE_ID)};
      2'd1: send_byte = access_address;
      2'd2: send_byte = response_data;
      default: send_byte = {6'd0, response_error, response_done};
    endcase
  end

  // ring output
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (start_send || state == Send) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= send_byte;
    end else if (ring_in_valid && !byte_ours) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
