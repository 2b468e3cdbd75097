// Entry bank

module lq_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clock_override,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [134:0] write_word,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [134:0] read_word
);

  logic write_clk;
  logic read_clk;
  logic [45:0] high_read_data;

  // Gate write and read clocks
  lq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | clock_override),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  lq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | clock_override),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Line address
  lq_regfile u_line (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[45:0]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[45:0])
  );

  // Data bits 45 to 0
  lq_regfile u_data_low (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[91:46]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[91:46])
  );

  // Upper data, check bits, offset, size and reorder-buffer tag
  lq_regfile u_data_high (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({3'b000, write_word[134:92]}),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (high_read_data)
  );

  assign read_word[134:92] = high_read_data[42:0];

  // The three spare bits are written as zero and never read
  logic unused_spare;
  assign unused_spare = ^high_read_data[45:43];

endmodule
