// Victim pointer of a bank: one 256x16 macro holding each set's round-robin pointer and
// broadcast flag under 4 check bits. The word is captured at the macro, corrected in D and
// registered for E with the pointer decoded to one bit per way. A word that cannot be
// corrected restarts at way 0 with the flag set.
module zsf_victim (
  input  logic       clk,
  input  logic       scan_en,

  // read port
  input  logic       read_enable,
  input  logic [7:0] read_address,
  input  logic       capture_enable,
  input  logic       decode_enable,

  // decoded pointer word, valid in E
  output logic [5:0] pointer,
  output logic       broadcast,
  output logic       corrected,
  output logic       uncorrectable,

  // write port
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  logic [3:0] write_pointer_word,
  input  logic [7:0] write_flip
);

  // Hsiao check matrix, every data column of weight 3
  localparam logic [3:0] COLUMN [4] = '{4'b0111, 4'b1011, 4'b1101, 4'b1110};

  function automatic logic [3:0] check_bits(input logic [3:0] data);
    logic [3:0] check;
    check = '0;
    for (int i = 0; i < 4; i++) begin
      if (data[i]) begin
        check = check ^ COLUMN[i];
      end
    end
    return check;
  endfunction

  // macro
  logic [15:0] read_data;
  logic [7:0]  write_word;

  assign write_word = {check_bits(write_pointer_word), write_pointer_word} ^ write_flip;

  zsf_sram_256x16 u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   ({8'h00, write_word})
  );

  // read capture
  logic       capture_clk;
  logic [7:0] captured_word;

  zsf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_word <= read_data[7:0];
  end

  // syndrome decode
  logic [3:0] syndrome;
  logic [3:0] flip_mask;
  logic       check_error;
  logic       decode_corrected;
  logic       decode_uncorrectable;
  logic [3:0] corrected_word;

  assign syndrome = captured_word[7:4] ^ check_bits(captured_word[3:0]);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      flip_mask[i] = syndrome == COLUMN[i];
    end
    check_error = 1'b0;
    for (int i = 0; i < 4; i++) begin
      check_error = check_error | (syndrome == 4'(1 << i));
    end
  end

  assign decode_corrected = check_error | (|flip_mask);
  assign decode_uncorrectable = (syndrome != 4'd0) & ~decode_corrected;
  assign corrected_word = decode_uncorrectable ? 4'b1000 : captured_word[3:0] ^ flip_mask;

  // decoded word beside the macro
  logic decode_clk;

  zsf_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (decode_enable),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  // pointer values 6 and 7 never come from a clean word, but fall back to way 0
  logic [5:0] pointer_way;

  assign pointer_way = (corrected_word[2:0] > 3'd5) ? 6'd1 : 6'(1 << corrected_word[2:0]);

  always_ff @(posedge decode_clk) begin
    pointer <= pointer_way;
    broadcast <= corrected_word[3];
    corrected <= decode_corrected;
    uncorrectable <= decode_uncorrectable;
  end

  // top eight macro bits are written as zero and never read
  logic unused_read;
  assign unused_read = ^read_data[15:8];

endmodule
