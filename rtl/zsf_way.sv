// One way of a bank: its 256x32 macro, the read capture, SEC-DED correction and tag compare.
// DOUT is captured at the end of R in flops that stand at the macro pins, since the read
// path leaves little wire. D corrects the word, compares the tag and registers the result
// beside the macro, so E sees a clean entry. Writes are encoded here from the M registers.
module zsf_way (
  input  logic        clk,
  input  logic        scan_en,

  // read port
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        capture_enable,
  input  logic        decode_enable,
  input  logic [17:0] lookup_tag,

  // decoded entry, valid in E
  output logic [23:0] entry,
  output logic        hit,
  output logic        corrected,
  output logic        uncorrectable,

  // write port
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [23:0] write_entry,
  input  logic [29:0] write_flip
);

  // Hsiao check matrix: 20 columns of weight 3, then 4 of weight 5
  localparam logic [5:0] COLUMN [24] = '{
    6'b000111, 6'b001011, 6'b001101, 6'b001110, 6'b010011, 6'b010101,
    6'b010110, 6'b011001, 6'b011010, 6'b011100, 6'b100011, 6'b100101,
    6'b100110, 6'b101001, 6'b101010, 6'b101100, 6'b110001, 6'b110010,
    6'b110100, 6'b111000, 6'b011111, 6'b101111, 6'b110111, 6'b111011
  };

  function automatic logic [5:0] check_bits(input logic [23:0] data);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 24; i++) begin
      if (data[i]) begin
        check = check ^ COLUMN[i];
      end
    end
    return check;
  endfunction

  // macro
  logic [31:0] read_data;
  logic [29:0] write_word;

  assign write_word = {check_bits(write_entry), write_entry} ^ write_flip;

  zsf_sram_256x32 u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   ({2'b00, write_word})
  );

  // read capture
  logic        capture_clk;
  logic [29:0] captured_word;

  zsf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_word <= read_data[29:0];
  end

  // syndrome decode
  logic [5:0]  syndrome;
  logic [23:0] flip_mask;
  logic        check_error;
  logic        data_error;
  logic [23:0] corrected_entry;
  logic        decode_uncorrectable;
  logic        decode_corrected;

  assign syndrome = captured_word[29:24] ^ check_bits(captured_word[23:0]);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip_mask[i] = syndrome == COLUMN[i];
    end
    check_error = 1'b0;
    for (int i = 0; i < 6; i++) begin
      check_error = check_error | (syndrome == 6'(1 << i));
    end
  end

  assign data_error = |flip_mask;
  assign decode_corrected = check_error | data_error;
  assign decode_uncorrectable = (syndrome != 6'd0) & ~decode_corrected;
  assign corrected_entry = decode_uncorrectable ? 24'd0 : captured_word[23:0] ^ flip_mask;

  // decoded entry beside the macro
  logic decode_clk;

  zsf_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (decode_enable),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    entry <= corrected_entry;
    hit <= corrected_entry[22] & (corrected_entry[17:0] == lookup_tag);
    corrected <= decode_corrected;
    uncorrectable <= decode_uncorrectable;
  end

  // top two macro bits are written as zero and never read
  logic unused_read;
  assign unused_read = ^read_data[31:30];

endmodule
