// SLVT share above the limit (3 of 4 standard cells)
module slvt_heavy(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL inverter_one (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL nand_one (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL buffer_one (.A(n2), .Y(y));
  INVx1_ASAP7_75t_R inverter_two (.A(b), .Y(z));
endmodule
