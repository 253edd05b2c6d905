// Re-read slot turn, in the spare cell types, as the metal-only ECO wires it.
module rsm_slice_turn_patch (
  input  slot_ready_0,       // slot 0 holds its length
  input  slot_ready_1,       // slot 1 holds its length
  input  room,
  input  reset_n,
  input  slot_commit_0,
  input  slot_free_0,
  input  slot_free_1,
  output new_slot_ready_0,
  output new_slot_commit_0,
  output new_slot_commit_1,
  output new_slot_free_0,
  output new_slot_free_1,
  output new_slot_select_1
);

  wire turn;
  wire turn_n;
  wire filled_1_n;
  wire ready_0_n;
  wire pass_1;
  wire take_0_n;
  wire take_0;
  wire choice;
  wire next_n;
  wire next;
  wire commit_0_n;
  wire lost_0_n;
  wire free_0_n;
  wire free_1_n;

  // SLOT 0 GRANT
  INVx1_ASAP7_75t_R turn_filled_1_n (.A(slot_ready_1), .Y(filled_1_n));
  OAI21x1_ASAP7_75t_R turn_ready_0_n (.A1(turn_n), .A2(filled_1_n), .B(slot_ready_0), .Y(ready_0_n));
  INVx1_ASAP7_75t_R turn_ready_0 (.A(ready_0_n), .Y(new_slot_ready_0));

  // COMMITS
  NAND2x1_ASAP7_75t_R turn_commit_0_n (.A(new_slot_ready_0), .B(room), .Y(commit_0_n));
  INVx1_ASAP7_75t_R turn_commit_0 (.A(commit_0_n), .Y(new_slot_commit_0));
  NOR2x1_ASAP7_75t_R turn_commit_1 (.A(pass_1), .B(new_slot_ready_0), .Y(new_slot_commit_1));

  // FREE SLOTS AND THE SLOT 1 SELECT
  // A slot 0 commit that the turn holds back leaves the slot full; a slot 1 commit that it lets through frees it.
  OAI21x1_ASAP7_75t_R turn_free_0_n (.A1(lost_0_n), .A2(new_slot_commit_0), .B(slot_free_0), .Y(free_0_n));
  INVx1_ASAP7_75t_R turn_lost_0_n (.A(slot_commit_0), .Y(lost_0_n));
  INVx1_ASAP7_75t_R turn_free_0 (.A(free_0_n), .Y(new_slot_free_0));
  NOR2x1_ASAP7_75t_R turn_free_1_n (.A(slot_free_1), .B(new_slot_commit_1), .Y(free_1_n));
  INVx1_ASAP7_75t_R turn_free_1 (.A(free_1_n), .Y(new_slot_free_1));
  NOR2x1_ASAP7_75t_R turn_select_1 (.A(new_slot_ready_0), .B(filled_1_n), .Y(new_slot_select_1));

  // NEXT TURN
  NAND2x1_ASAP7_75t_R turn_pass_1 (.A(room), .B(slot_ready_1), .Y(pass_1));
  NAND2x1_ASAP7_75t_R turn_take_0_n (.A(room), .B(slot_ready_0), .Y(take_0_n));
  INVx1_ASAP7_75t_R turn_take_0 (.A(take_0_n), .Y(take_0));
  INVx1_ASAP7_75t_R turn_true (.A(turn_n), .Y(turn));
  AO22x1_ASAP7_75t_R turn_choice (.A1(turn), .A2(pass_1), .B1(turn_n), .B2(take_0), .Y(choice));
  NAND2x1_ASAP7_75t_R turn_next_n (.A(choice), .B(reset_n), .Y(next_n));
  INVx1_ASAP7_75t_R turn_next (.A(next_n), .Y(next));

  // TURN REGISTER
  SDFHx1_ASAP7_75t_R turn_q (.D(next), .QN(turn_n));

endmodule
