// Syndrome decode and single-bit correction for the (39,32) SEC-DED code.
module mrg_secded_decode (
  input  logic [38:0] code,
  output logic [31:0] data,           // as stored when uncorrectable
  output logic        corrected,      // single error
  output logic        uncorrectable   // double error, or a single error with syndrome above 38
);

  localparam logic [6*32-1:0] MASKS = {  // c5 down to c0
    32'hFC00_0000,
    32'h03FF_F800,
    32'h03FC_07F0,
    32'hE3C3_C78E,
    32'h9B33_366D,
    32'h56AA_AD5B
  };

  // SYNDROME
  logic [5:0] syndrome;
  logic       parity;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_syndrome
    assign syndrome[bit_index] = code[32 + bit_index] ^ (^(code[31:0] & MASKS[32*bit_index +: 32]));
  end

  assign parity = ^code;

  // CORRECTION
  // Data bit k sits at the k-th position from 3 upwards that is not a power
  // of two, so its syndrome is that position.
  function automatic logic [5:0] data_position(input int index);
    int position;
    int found;
    position = 2;
    found = -1;
    while (found < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        found = found + 1;
      end
    end
    return 6'(position);
  endfunction

  logic [31:0] flip;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_flip
    assign flip[bit_index] = parity && syndrome == data_position(bit_index);
  end

  assign uncorrectable = parity ? syndrome > 6'd38 : syndrome != 6'd0;
  assign corrected = parity && syndrome <= 6'd38;
  assign data = code[31:0] ^ flip;

endmodule
