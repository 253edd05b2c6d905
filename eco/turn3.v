// Re-read slot turn, in the spare cell types, as the metal-only ECO wires it.
module rsm_slice_turn_patch (
  input  reread_valid_0,         // slot 0 asks for its read
  input  inv_reread_valid_0,
  input  inv_reread_grant_0,
  input  slot_have_n_1,          // slot 1 lacks its length (register output)
  input  slot_valid_n_1,         // slot 1 is empty (register output)
  input  slot_commit_0,
  input  slot_commit_1,
  input  reset,
  input  sent_d_0,               // slot 0's sent register, input
  input  sent_n_0,               // and inverted output
  output new_reread_valid_0,
  output new_inv_reread_valid_0,
  output new_inv_reread_grant_0,
  output new_sent_d_0
);

  wire turn;
  wire turn_n;
  wire waiting_1;
  wire yield_n;
  wire granted;
  wire sent;
  wire sent_d_n;
  wire commit_1_n;
  wire next_n;
  wire next;

  // SLOT 0 READ
  // Slot 0 asks only while slot 1 does not hold its length with the turn. Each polarity of the request
  // is one gate from the old one of the same polarity.
  NOR2x1_ASAP7_75t_R turn_waiting_1 (.A(slot_have_n_1), .B(slot_valid_n_1), .Y(waiting_1));
  INVx1_ASAP7_75t_R turn_true (.A(turn_n), .Y(turn));
  NAND2x1_ASAP7_75t_R turn_yield_n (.A(turn), .B(waiting_1), .Y(yield_n));
  AOI21x1_ASAP7_75t_R turn_asking (.A1(turn), .A2(waiting_1), .B(inv_reread_valid_0), .Y(new_reread_valid_0));
  NAND2x1_ASAP7_75t_R turn_asking_n (.A(reread_valid_0), .B(yield_n), .Y(new_inv_reread_valid_0));

  // SLOT 0 GRANT
  INVx1_ASAP7_75t_R turn_granted (.A(inv_reread_grant_0), .Y(granted));
  NAND2x1_ASAP7_75t_R turn_granted_n (.A(granted), .B(yield_n), .Y(new_inv_reread_grant_0));

  // SLOT 0 SENT FLAG
  // Synthesis took its set term from the bank arbiter without the request.
  INVx1_ASAP7_75t_R turn_sent (.A(sent_n_0), .Y(sent));
  OAI21x1_ASAP7_75t_R turn_sent_d_n (.A1(yield_n), .A2(sent), .B(sent_d_0), .Y(sent_d_n));
  INVx1_ASAP7_75t_R turn_sent_d (.A(sent_d_n), .Y(new_sent_d_0));

  // NEXT TURN
  INVx1_ASAP7_75t_R turn_commit_1_n (.A(slot_commit_1), .Y(commit_1_n));
  AOI21x1_ASAP7_75t_R turn_next_n (.A1(turn), .A2(commit_1_n), .B(slot_commit_0), .Y(next_n));
  NOR2x1_ASAP7_75t_R turn_next (.A(next_n), .B(reset), .Y(next));

  // TURN REGISTER
  SDFHx1_ASAP7_75t_R turn_q (.D(next), .QN(turn_n));

endmodule
