// Ibaneta-LQ testbench package

`timescale 1ns/1ps

package lq_tb_pkg;

  // Must equal the design's ENTRIES_PER_THREAD, which both take from the design description's define
  // LQ_ENTRIES_PER_THREAD where one is given, else 64. The capacity run fills each thread to this depth and
  // reads STATUS, so a mismatch fails there.
`ifdef LQ_ENTRIES_PER_THREAD
  localparam int ENTRIES = `LQ_ENTRIES_PER_THREAD;
`else
  localparam int ENTRIES = 64;
`endif
  localparam int BANKS = ENTRIES / 32;

  // Longest wait of a word that enters a free writeback port: each other port can hold two older
  // words for the bank, one buffered and one held in its input register, so 2 x (3 - 1).
  localparam int FREE_PORT_WAIT = 4;
  localparam int POSITIONS = 2 * ENTRIES;

  // Bench sizes
  localparam int OP_POOL = 16384;
  localparam int LINES = 24;
  localparam int HISTORY = 24;
  localparam int RECORD_CYCLES = 3000;
  localparam int CLEAR_TIMEOUT = 120;
  localparam int NEVER = -1000000;

  // End-of-run checks of benches bound into the design
  // The bench asks every registered check before it prints its verdict, so that such a check can fail the run
  // without reaching into the design from the bench.
  virtual class end_check;
    pure virtual function void report(ref string failures[$]);
  endclass

  end_check end_checks[$];

  // Positions and tags
  function automatic int pos_linear(logic [7:0] position);
    return (position[7] ? ENTRIES : 0) + int'(position[6:0]);
  endfunction

  function automatic logic [7:0] pos_from_linear(int linear);
    int value;
    value = linear % POSITIONS;
    if (value < 0) value += POSITIONS;
    if (value >= ENTRIES) return {1'b1, 7'(value - ENTRIES)};
    return {1'b0, 7'(value)};
  endfunction

  function automatic logic [7:0] pos_add(logic [7:0] position, int count);
    return pos_from_linear(pos_linear(position) + count);
  endfunction

  // Number of entries from 'first' up to, not including, 'last'
  function automatic int pos_distance(logic [7:0] first, logic [7:0] last);
    int value;
    value = (pos_linear(last) - pos_linear(first)) % POSITIONS;
    if (value < 0) value += POSITIONS;
    return value;
  endfunction

  function automatic int bank_of(int index);
    return index % BANKS;
  endfunction

  // Byte mask, chunk crossing and line crossing
  function automatic logic [7:0] byte_mask(logic [5:0] offset, logic [1:0] size);
    logic [15:0] wide_mask;
    wide_mask = 16'((1 << (1 << size)) - 1) << offset[2:0];
    return wide_mask[7:0];
  endfunction

  function automatic bit crosses_chunk(logic [5:0] offset, logic [1:0] size);
    return (int'(offset[2:0]) + (1 << size)) > 8;
  endfunction

  function automatic bit crosses_line(logic [5:0] offset, logic [1:0] size);
    return (int'(offset) + (1 << size)) > 64;
  endfunction

  // SEC-DED (72,64): check bit k at codeword position 2^k, data bits at the other positions
  // in increasing order, so each check bit is one bit of the XOR of the set bits' positions.
  function automatic logic [6:0] ecc_syndrome_bits(logic [63:0] data);
    logic [6:0] checks;
    int bit_index;
    checks = '0;
    bit_index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[bit_index]) checks ^= 7'(position);
        bit_index++;
      end
    end
    return checks;
  endfunction

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [6:0] checks;
    checks = ecc_syndrome_bits(data);
    return {(^data) ^ (^checks), checks};
  endfunction

  // Decode: 0 clean, 1 corrected, 2 uncorrectable; corrected data returned
  function automatic int ecc_decode(logic [63:0] data, logic [7:0] ecc, output logic [63:0] corrected);
    logic [6:0] syndrome;
    logic parity;
    corrected = data;
    syndrome = ecc_syndrome_bits(data) ^ ecc[6:0];
    parity = (^data) ^ (^ecc);
    if (syndrome == 0 && parity == 0) return 0;
    if (parity == 1) begin
      int bit_index;
      bit_index = 0;
      for (int position = 3; position < 72; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (position == int'(syndrome)) corrected[bit_index] = ~data[bit_index];
          bit_index++;
        end
      end
      return 1;
    end
    return 2;
  endfunction

endpackage
