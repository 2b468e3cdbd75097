// SEC-DED decoder for the (72,64) code

module lq_secded (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        single_error,
  output logic        double_error
);

  // Codeword position of each data bit: 3, 5, 6, 7, 9, ... skipping powers of two
  function automatic logic [6:0] position_of(input int data_index);
    int count;
    logic [6:0] found;
    count = 0;
    found = '0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_index) begin
          found = 7'(position);
        end
        count++;
      end
    end
    return found;
  endfunction

  logic [6:0] syndrome;
  logic       parity_error;

  // Recompute each check bit
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      syndrome[k] = check_in[k];
      for (int i = 0; i < 64; i++) begin
        if (position_of(i)[k]) begin
          syndrome[k] = syndrome[k] ^ data_in[i];
        end
      end
    end
  end

  assign parity_error = ^{data_in, check_in};

  // Flip the data bit that the syndrome names
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data_out[i] = data_in[i] ^ (parity_error && syndrome == position_of(i));
    end
  end

  assign single_error = parity_error;
  assign double_error = !parity_error && syndrome != 7'd0;

endmodule
