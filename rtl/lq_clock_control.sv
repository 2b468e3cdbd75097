// Clock gate enables

module lq_clock_control (
  input  logic            rst_sync_n,
  input  logic            gate_override,
  input  logic [1:0]      empty,
  input  logic [1:0]      flush_pending,
  input  logic [1:0]      reread_busy,
  output logic [1:0]      slice_enable,
  output logic            store_enable,
  output logic            snoop_enable,
  output logic [1:0]      retire_enable
);

  logic open_all;

  // Open every gate in reset so that the synchronous reset reaches the gated flops
  assign open_all = gate_override | ~rst_sync_n;

  // Run a thread slice while its queue holds loads or a flush still has to clear its entries
  assign slice_enable[0] = open_all | ~empty[0] | flush_pending[0];
  assign slice_enable[1] = open_all | ~empty[1] | flush_pending[1];

  // Run the search pipes while either queue holds loads
  assign store_enable = open_all | ~empty[0] | ~empty[1];
  assign snoop_enable = open_all | ~empty[0] | ~empty[1];

  // Run each retire check while it holds loads or a re-read is open
  assign retire_enable[0] = open_all | ~empty[0] | reread_busy[0];
  assign retire_enable[1] = open_all | ~empty[1] | reread_busy[1];

endmodule
