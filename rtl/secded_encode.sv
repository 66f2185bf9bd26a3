// SEC-DED check bits of a 57-bit tag entry
module secded_encode (
  input  logic [56:0] data,
  output logic [6:0]  check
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

  // Data bits covered by one check bit
  function automatic logic [56:0] cover_mask(int check_index);
    int position;
    for (int j = 0; j < 57; j++) begin
      position = data_position(j);
      cover_mask[j] = position[check_index];
    end
  endfunction

  // Hamming checks
  for (genvar i = 0; i < 6; i++) begin : g_check
    localparam logic [56:0] COVER = cover_mask(i);
    assign check[i] = ^(data & COVER);
  end

  // Overall parity
  assign check[6] = ^{data, check[5:0]};

endmodule
