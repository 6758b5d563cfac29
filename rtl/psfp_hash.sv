// Four CRC-8 way indices of the stream key.
module psfp_hash (
  input  logic [59:0]      key,
  output logic [3:0][7:0]  index                      // index[w] addresses way w
);

  // Shift the key in from bit 59 with a zero start, no reflection and no
  // final inversion.
  function automatic logic [7:0] crc8(input logic [59:0] data, input logic [7:0] polynomial);
    logic [7:0] crc;
    logic       feedback;

    crc = 8'd0;
    for (int b = 59; b >= 0; b--) begin
      feedback = crc[7] ^ data[b];
      crc      = {crc[6:0], 1'b0} ^ ({8{feedback}} & polynomial);
    end
    return crc;
  endfunction

  // The CRC is linear, so each index bit is the parity of a fixed set of key
  // bits. Writing it that way gives balanced trees instead of a 60-deep chain.
  function automatic logic [7:0][59:0] crc8_matrix(input logic [7:0] polynomial);
    logic [7:0]       column;
    logic [7:0][59:0] matrix;

    for (int b = 0; b < 60; b++) begin
      column = crc8(60'd1 << b, polynomial);
      for (int o = 0; o < 8; o++) begin
        matrix[o][b] = column[o];
      end
    end
    return matrix;
  endfunction

  localparam logic [3:0][7:0] POLYNOMIAL = {8'h9B, 8'h2F, 8'h1D, 8'h07};

  for (genvar w = 0; w < 4; w++) begin : g_way
    localparam logic [7:0][59:0] MATRIX = crc8_matrix(POLYNOMIAL[w]);

    for (genvar o = 0; o < 8; o++) begin : g_bit
      assign index[w][o] = ^(key & MATRIX[o]);
    end
  end

endmodule
