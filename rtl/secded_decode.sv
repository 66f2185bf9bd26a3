// SEC-DED correction of a 64-bit tag entry
module secded_decode (
  input  logic [63:0] word,
  output logic [63:0] corrected_word,
  output logic [63:0] error,
  output logic        corrected,
  output logic        fatal
);

  // Hamming position of data bit, skipping powers of two
  function automatic int data_position(int index);
    int count;
    count = 0;
    data_position = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  logic [6:0]  expected;
  logic [5:0]  syndrome;
  logic        parity;

  // Syndrome and overall parity
  secded_encode u_encode (
    .data(word[56:0]),
    .check(expected)
  );

  assign syndrome = expected[5:0] ^ word[62:57];
  assign parity = ^word;

  // Single-bit flip
  for (genvar j = 0; j < 57; j++) begin : g_data
    localparam logic [5:0] POSITION = 6'(data_position(j));
    assign error[j] = parity & (syndrome == POSITION);
  end

  for (genvar i = 0; i < 6; i++) begin : g_check
    assign error[57 + i] = parity & (syndrome == 6'(1 << i));
  end

  assign error[63] = parity & (syndrome == 6'd0);

  assign corrected_word = word ^ error;
  assign corrected = parity;
  assign fatal = ~parity & (syndrome != 6'd0);

endmodule
