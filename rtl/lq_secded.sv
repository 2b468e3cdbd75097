// SEC-DED decoder for the (72,64) code

module lq_secded (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        single_error,
  output logic        double_error
);

  // Codeword position of each data bit: 3, 5, 6, 7, 9, ... skipping powers of two
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] table_out;
    int count;
    table_out = '0;
    count = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_out[count] = 7'(position);
        count++;
      end
    end
    return table_out;
  endfunction

  // Data bits covered by each check bit
  function automatic logic [6:0][63:0] check_columns();
    logic [63:0][6:0] positions;
    logic [6:0][63:0] columns;
    positions = data_positions();
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < 64; i++) begin
        columns[k][i] = positions[i][k];
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][6:0] POSITION = data_positions();
  localparam logic [6:0][63:0] COLUMN = check_columns();

  logic [6:0] syndrome;
  logic       parity_error;

  // Recompute each check bit
  for (genvar k = 0; k < 7; k++) begin : g_syndrome
    assign syndrome[k] = check_in[k] ^ (^(data_in & COLUMN[k]));
  end

  assign parity_error = ^{data_in, check_in};

  // Flip the data bit that the syndrome names
  for (genvar i = 0; i < 64; i++) begin : g_correct
    assign data_out[i] = data_in[i] ^ (parity_error && syndrome == POSITION[i]);
  end

  assign single_error = parity_error;
  assign double_error = !parity_error && syndrome != 7'd0;

endmodule
