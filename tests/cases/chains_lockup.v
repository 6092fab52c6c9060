// ----------------------------------------------------------------------------
// lockup_good.v: one chain with a lockup latch on the right leaf
// ----------------------------------------------------------------------------
module chain_lockup (scan_in, scan_out, leaf_a, leaf_b);
  input [0:0] scan_in;
  output [0:0] scan_out;
  input leaf_a;
  input leaf_b;
  wire first_qn;
  wire lockup_q;
  wire second_qn;

  SDFHx1_ASAP7_75t_L first (.CLK(leaf_a), .D(1'b0), .SE(1'b1), .SI(scan_in[0]), .QN(first_qn));
  DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(leaf_a), .D(first_qn), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L second (.CLK(leaf_b), .D(1'b0), .SE(1'b1), .SI(lockup_q), .QN(second_qn));
  BUFx2_ASAP7_75t_L out (.A(second_qn), .Y(scan_out[0]));
endmodule
