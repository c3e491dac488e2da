// We compute CRC32C over 16 bytes a cycle, taking only bytes in_first to in_last of each beat.
// Stage 1 shifts the beat so that its last valid byte lands on byte 15, and registers it with a one-hot
// of where the running CRC goes. Stage 2 XORs the running CRC over the first four valid bytes, which
// continues the CRC from it, and applies one fixed 16-byte CRC matrix, so the state loop is a short
// select and one XOR tree whatever the byte count.
module isoe_crc32c (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_first,
  input  logic [3:0]   in_last,
  output logic         out_valid,
  output logic [31:0]  out_crc
);

  // reflected Castagnoli polynomial
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Mask of the window bits that feed bit row of the CRC after 16 bytes from a zero state. Bit 8q+b
  // is bit b of window byte q, sent least significant bit first. A one in bit 127 alone leaves the
  // polynomial, and every earlier bit is one more shift of that, so we walk the columns downwards.
  function automatic logic [127:0] crc_row(logic [4:0] row);
    logic [127:0] mask;
    logic [31:0] register;
    register = POLYNOMIAL;
    for (int column = 127; column >= 0; column--) begin
      mask[column] = register[row];
      if (register[0])
        register = (register >> 1) ^ POLYNOMIAL;
      else
        register = register >> 1;
    end
    return mask;
  endfunction

  // stage 1 window and placement
  logic [3:0]   lead;
  logic [4:0]   offset;
  logic [15:0]  keep_next;
  logic [19:0]  ones_next;
  logic [16:0]  placement_next;
  logic [127:0] window;
  logic [15:0]  keep;
  logic [19:0]  ones;
  logic [16:0]  placement;
  logic         beat_end;

  // stage 2 state loop
  logic [159:0] placed;
  logic [159:0] combined;
  logic [31:0]  state_next;
  logic [31:0]  state;

  // Byte offset of the first valid byte once right-justified, which is 15 - in_last + in_first.
  // An idle cycle uses offset 16, where the state passes straight through the window.
  assign lead = ~in_last + in_first;
  assign offset = in_valid ? {1'b0, lead} : 5'd16;

  // The state register holds the CRC already complemented. Placing the complemented state equals placing
  // the true state with ones over the same four bytes, and the final complement is ones over the
  // pass-through bytes 16 to 19, so both are set up here as byte flags and the loop has no inverters.
  // On a start beat the same ones are the all-ones seed.
  always_comb begin
    keep_next = '0;
    ones_next = 20'hF0000;
    for (int index = 0; index < 20; index++) begin
      if (index < 16 && 5'(index) >= offset)
        keep_next[index] = 1'b1;
      if (5'(index) >= offset && 5'(index) <= offset + 5'd3)
        ones_next[index] = ~ones_next[index];
    end
  end

  always_comb begin
    placement_next = '0;
    if (!(in_valid && in_start))
      placement_next[offset] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      keep <= '0;
      ones <= '0;
      placement <= 17'h10000;
      beat_end <= 1'b0;
    end else begin
      keep <= keep_next;
      ones <= ones_next;
      placement <= placement_next;
      beat_end <= in_valid & in_end;
    end
  end

  // Only the shift runs from the data inputs. Bytes ahead of in_first are cleared in stage 2 by keep,
  // beside the state select, to leave most of the cycle to the unit that drives the beat.
  always_ff @(posedge clk) begin
    window <= in_data << {~in_last, 3'b000};
  end

  // place the state over the first valid bytes
  always_comb begin
    placed = '0;
    for (int position = 0; position <= 16; position++) begin
      if (placement[position])
        placed[8*position +: 32] = placed[8*position +: 32] | state;
    end
    for (int index = 0; index < 20; index++) begin
      combined[8*index +: 8] = placed[8*index +: 8] ^ {8{ones[index]}};
      if (index < 16 && keep[index])
        combined[8*index +: 8] = combined[8*index +: 8] ^ window[8*index +: 8];
    end
  end

  // 16-byte CRC matrix plus the bytes that pass through
  for (genvar row = 0; row < 32; row++) begin : matrix
    localparam logic [127:0] MASK = crc_row(5'(row));
    assign state_next[row] = ^(combined[127:0] & MASK) ^ combined[128 + row];
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= beat_end;
  end

  assign out_crc = state;

endmodule
