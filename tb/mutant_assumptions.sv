`timescale 1ns/1ps

// BEATS OF AN EXPERT GROUP
// The proof of mutant 102 assumes that for three cycles after a last beat
// (mac_valid with mac_last), a beat with mac_last also carries mac_valid. A
// reset ends the window. The proof of mutant 1 assumes that the first beat
// with mac_valid after a cycle without it, or in reset, carries mac_first.
// The proof of mutant 28 assumes nothing of the inputs.
module expert_group_beat_rules (
  input logic clk,
  input logic rst_n,
  input logic mac_valid,
  input logic mac_first,
  input logic mac_last
);

  localparam int WINDOW = 3;

  bit armed = 1'b0;
  int since_last = 0;        // cycles since a last beat, 0 for none
  bit last_cycle_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      since_last <= 0;
    else if (mac_valid === 1'b1 && mac_last === 1'b1)
      since_last <= 1;
    else if (since_last != 0 && since_last <= WINDOW)
      since_last <= since_last + 1;
    else
      since_last <= 0;
  end

  always @(posedge clk) begin
    last_cycle_valid <= rst_n === 1'b1 && mac_valid === 1'b1;
  end

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if (since_last != 0 && since_last <= WINDOW && mac_last !== 1'b0 && mac_valid !== 1'b1)
        $error("MUTANT ASSUMPTION %m: mac_last without mac_valid %0d cycles after a last beat", since_last);
      if (!last_cycle_valid && mac_valid !== 1'b0 && mac_first !== 1'b1)
        $error("MUTANT ASSUMPTION %m: first beat after a gap without mac_first");
    end
  end

endmodule

// READS OF THE GROUP RESULTS
// The proofs compare result_data only while the group's own result_valid is
// high, and the proof of mutant 102 leaves result_valid itself out. The tower
// reads every group's result_data while group 0's result_valid is high, so
// all groups must be valid together.
module group_result_rule (
  input logic       clk,
  input logic       rst_q_n,
  input logic [7:0] result_valid
);

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst_q_n === 1'b0)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && result_valid !== {8{result_valid[0]}})
      $error("MUTANT ASSUMPTION %m: group result_valid %b is not the same in every group", result_valid);
  end

endmodule

bind expert_group expert_group_beat_rules u_mutant_beat_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .mac_valid (mac_valid),
  .mac_first (mac_first),
  .mac_last  (mac_last)
);

bind mmoe_tower group_result_rule u_mutant_result_rule (
  .clk          (clk),
  .rst_q_n      (rst_q_n),
  .result_valid (result_valid)
);
