// Check bits and overall parity of the (39,32) SEC-DED code of the rule table.
module mrg_secded_encode (
  input  logic [31:0] data,
  output logic [38:0] code
);

  localparam logic [6*32-1:0] MASKS = {  // c5 down to c0
    32'hFC00_0000,
    32'h03FF_F800,
    32'h03FC_07F0,
    32'hE3C3_C78E,
    32'h9B33_366D,
    32'h56AA_AD5B
  };

  logic [5:0] check;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_check
    assign check[bit_index] = ^(data & MASKS[32*bit_index +: 32]);
  end

  assign code = {^{data, check}, check, data};

endmodule
