`timescale 1ns/1ps

package gate_rules_pkg;

  bit ruled [string];
  string coverage_file = "";

  // Scope that a bound checker sits in, taken from its own path
  function automatic string bound_scope(string path, string name);
    for (int i = path.len() - name.len(); i > 0; i--)
      if (path.substr(i - 1, i + name.len() - 1) == {".", name})
        return path.substr(0, i - 2);
    return path;
  endfunction

  function automatic void fail(string rule, string gate, string text);
    $error("GATE RULE %s %s: %s", rule, gate, text);
  endfunction

endpackage

// ONE GATE
// The enable is sampled at the rising edge of the root clock, which is what
// the gate's latch holds for that edge.
module gate_rule #(
  parameter string GATE = "",
  parameter bit HAS_RESET = 1'b1
) (
  input logic clk,
  input logic rst_q_n,
  input logic enable,
  input logic load,
  input logic idle
);

  bit armed = 1'b0;
  string gate;
  longint load_cycles = 0;
  longint idle_cycles = 0;
  longint reset_cycles = 0;

  initial begin
    gate = {gate_rules_pkg::bound_scope($sformatf("%m"), "u_gate_rules"), ".", GATE};
    gate_rules_pkg::ruled[gate] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_q_n === 1'b0)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed) begin
      if (HAS_RESET && rst_q_n === 1'b0) begin
        reset_cycles++;
        if (enable !== 1'b1)
          gate_rules_pkg::fail("reset", gate, "enable low while the registered reset is asserted");
      end
      if (load === 1'b1) begin
        load_cycles++;
        if (enable !== 1'b1)
          gate_rules_pkg::fail("load", gate, "enable low while a register behind the gate loads");
      end
      if (idle === 1'b1) begin
        idle_cycles++;
        if (enable !== 1'b0)
          gate_rules_pkg::fail("idle", gate, "enable high while the unit is idle");
      end
    end
  end

  // Counts go to a file, because the last line of a bench log must be its verdict.
  final begin
    int file;
    if ($value$plusargs("gate_rules_log=%s", gate_rules_pkg::coverage_file)) begin
      file = $fopen(gate_rules_pkg::coverage_file, "a");
      $fdisplay(file, "%s %0d %0d %0d %0d", gate, HAS_RESET, load_cycles, idle_cycles, reset_cycles);
      $fclose(file);
    end
  end

endmodule

// EVERY GATE HAS A RULE
module gate_watch (
  input logic clk
);

  initial begin
    string gate;
    gate = gate_rules_pkg::bound_scope($sformatf("%m"), "u_gate_watch");
    #1;
    if (!gate_rules_pkg::ruled.exists(gate))
      gate_rules_pkg::fail("missing", gate, "no rule is bound to this clock gate");
  end

endmodule

// EXPERT GROUP
module expert_group_gate_rules #(
  parameter int LANES = 4
) (
  input logic       clk,
  input logic       rst_q_n,
  input logic       lanes_active,
  input logic       mac_valid,
  input logic       mac_gate,
  input logic       valid_1,
  input logic       valid_2,
  input logic       gate_1,
  input logic       gate_2,
  input logic       last_2,
  input logic       sequencing,
  input logic [1:0] index,
  input logic       phase_gate,
  input logic       requant_valid_1,
  input logic       requant_valid_2,
  input logic       requant_out_valid,
  input logic       lane_enable,
  input logic       result_enable,
  input logic       requant_enable
);

  logic phase_end;
  logic requant_work;

  assign phase_end = valid_2 & last_2;
  assign requant_work = phase_end | sequencing | requant_valid_1 | requant_valid_2 | requant_out_valid;

  // Lanes and their strobe pipeline. The sequencer may open the gate one cycle ahead of mac_valid.
  gate_rule #(.GATE("u_lane_gate")) u_lane_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (lane_enable),
    .load    (mac_valid | valid_1 | valid_2),
    .idle    (rst_q_n & !lanes_active & !mac_valid & !valid_1 & !valid_2)
  );

  // The requantizer reads the result registers in the four cycles after a phase end.
  gate_rule #(.GATE("u_result_gate"), .HAS_RESET(1'b0)) u_result_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (result_enable),
    .load    (phase_end),
    .idle    (!phase_end)
  );

  gate_rule #(.GATE("u_requant_gate")) u_requant_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (requant_enable),
    .load    (requant_work),
    .idle    (rst_q_n & !requant_work)
  );

  if (LANES < 4) begin : g_units
    logic gate_work;

    assign gate_work = mac_valid & mac_gate | valid_1 & gate_1 | valid_2 & gate_2;

    gate_rule #(.GATE("g_gate_units.u_unit_gate"), .HAS_RESET(1'b0)) u_unit_rule (
      .clk     (clk),
      .rst_q_n (rst_q_n),
      .enable  (g_gate_units.u_unit_gate.enable),
      .load    (gate_work),
      .idle    (!gate_work)
    );
  end

  // The index and the phase flag are read only while sequencing, and must
  // hold in between, so that a sequence always starts from a captured state.
  bit armed = 1'b0;
  bit hold_due = 1'b0;
  logic [2:0] held;
  string group;

  initial group = gate_rules_pkg::bound_scope($sformatf("%m"), "u_gate_rules");

  always @(posedge clk) begin
    if (rst_q_n === 1'b0)
      armed <= 1'b1;
    hold_due <= armed && rst_q_n === 1'b1 && !phase_end && !sequencing;
    held <= {phase_gate, index};
    if (hold_due && {phase_gate, index} !== held)
      $error("HOLD RULE %s: index or phase flag changed from %b to %b outside a sequence",
             group, held, {phase_gate, index});
  end

endmodule

// SOFTMAX
module gate_softmax_gate_rules (
  input logic       clk,
  input logic       rst_q_n,
  input logic       logit_valid,
  input logic [1:0] logit_task,
  input logic [3:0] finished,
  input logic       gates_done,
  input logic [7:0] task_state,
  input logic [3:0] task_valid_1,
  input logic [3:0] task_valid_2,
  input logic       softmax_enable,
  input logic [3:0] capture_enable,
  input logic [3:0] gates_enable
);

  logic [3:0] task_busy;
  logic       softmax_work;

  for (genvar t = 0; t < 4; t++) begin : g_task
    logic start;

    assign task_busy[t] = task_state[2*t +: 2] != 2'd0 | task_valid_1[t] | task_valid_2[t];
    assign start = logit_valid & logit_task == 2'(t);

    // Logits are read through the sum, and gates by the reducers, so both hold between loads.
    gate_rule #(.GATE($sformatf("g_task[%0d].u_task.u_capture_gate", t)), .HAS_RESET(1'b0)) u_capture_rule (
      .clk     (clk),
      .rst_q_n (rst_q_n),
      .enable  (capture_enable[t]),
      .load    (start),
      .idle    (!start)
    );

    gate_rule #(.GATE($sformatf("g_task[%0d].u_task.u_gates_gate", t)), .HAS_RESET(1'b0)) u_gates_rule (
      .clk     (clk),
      .rst_q_n (rst_q_n),
      .enable  (gates_enable[t]),
      .load    (task_valid_2[t]),
      .idle    (!task_valid_2[t])
    );
  end

  assign softmax_work = logit_valid | |task_busy | gates_done;

  // A partial completion mask may keep the gate open.
  gate_rule #(.GATE("u_softmax_gate")) u_softmax_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (softmax_enable),
    .load    (softmax_work),
    .idle    (rst_q_n & !softmax_work & finished == 4'd0)
  );

endmodule

// TASK REDUCER
module task_reducer_gate_rules (
  input logic clk,
  input logic rst_q_n,
  input logic in_valid,
  input logic valid_1,
  input logic out_valid,
  input logic reducer_enable
);

  gate_rule #(.GATE("u_reducer_gate")) u_reducer_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (reducer_enable),
    .load    (in_valid | valid_1 | out_valid),
    .idle    (rst_q_n & !in_valid & !valid_1 & !out_valid)
  );

endmodule

// SAMPLE INTAKE
module sample_intake_gate_rules (
  input logic clk,
  input logic rst_q_n,
  input logic sample_in_valid,
  input logic sample_in_ready,
  input logic sample_in_first,
  input logic filling,
  input logic input_enable
);

  logic accept;

  assign accept = sample_in_valid & sample_in_ready;

  // A beat dropped for framing may or may not be loaded.
  gate_rule #(.GATE("u_input_gate"), .HAS_RESET(1'b0)) u_input_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (input_enable),
    .load    (accept & (sample_in_first | filling)),
    .idle    (!accept)
  );

endmodule

// TASK OUTPUT
module task_output_gate_rules (
  input logic       clk,
  input logic       rst_q_n,
  input logic       load,
  input logic [1:0] load_word,
  input logic       bypass_load,
  input logic       task_out_valid,
  input logic [4:0] section_enable
);

  logic [4:0] word_arrives;

  assign word_arrives[3:0] = {4{load}} & (4'd1 << load_word);
  assign word_arrives[4] = load & load_word == 2'd3 | bypass_load;

  // A beat on offer must not change.
  for (genvar k = 0; k < 5; k++) begin : g_section
    gate_rule #(.GATE($sformatf("g_section[%0d].u_output_gate", k)), .HAS_RESET(1'b0)) u_output_rule (
      .clk     (clk),
      .rst_q_n (rst_q_n),
      .enable  (section_enable[k]),
      .load    (word_arrives[k]),
      .idle    (!word_arrives[k] | task_out_valid)
    );
  end

endmodule

// CONTROL REGISTERS
module control_regs_gate_rules (
  input logic       clk,
  input logic       rst_q_n,
  input logic       write_ok,
  input logic       is_expert,
  input logic       is_task,
  input logic       is_stage,
  input logic [3:0] req_strobe,
  input logic       stage_load,
  input logic       config_enable,
  input logic       stage_enable
);

  logic scale_access;
  logic stage_access;

  assign scale_access = write_ok & (is_expert | is_task);
  assign stage_access = write_ok & is_stage;

  // A write with no byte strobe for a field may or may not open the gate.
  gate_rule #(.GATE("u_config_gate")) u_config_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (config_enable),
    .load    (scale_access & |req_strobe[2:0]),
    .idle    (rst_q_n & !scale_access)
  );

  gate_rule #(.GATE("u_stage_gate")) u_stage_rule (
    .clk     (clk),
    .rst_q_n (rst_q_n),
    .enable  (stage_enable),
    .load    (stage_load | stage_access & |req_strobe),
    .idle    (rst_q_n & !stage_load & !stage_access)
  );

endmodule

// BINDS
bind clock_gate gate_watch u_gate_watch (
  .clk (clk)
);

bind expert_group expert_group_gate_rules #(
  .LANES (LANES)
) u_gate_rules (
  .clk               (clk),
  .rst_q_n           (rst_n),
  .lanes_active      (lanes_active),
  .mac_valid         (mac_valid),
  .mac_gate          (mac_gate),
  .valid_1           (valid_1),
  .valid_2           (valid_2),
  .gate_1            (gate_1),
  .gate_2            (gate_2),
  .last_2            (last_2),
  .sequencing        (sequencing),
  .index             (index),
  .phase_gate        (phase_gate),
  .requant_valid_1   (u_requantizer.valid_1),
  .requant_valid_2   (u_requantizer.valid_2),
  .requant_out_valid (u_requantizer.out_valid),
  .lane_enable       (u_lane_gate.enable),
  .result_enable     (u_result_gate.enable),
  .requant_enable    (u_requant_gate.enable)
);

bind gate_softmax gate_softmax_gate_rules u_gate_rules (
  .clk            (clk),
  .rst_q_n        (rst_n),
  .logit_valid    (logit_valid),
  .logit_task     (logit_task),
  .finished       (finished),
  .gates_done     (gates_done),
  .task_state     ({g_task[3].u_task.state, g_task[2].u_task.state,
                    g_task[1].u_task.state, g_task[0].u_task.state}),
  .task_valid_1   ({g_task[3].u_task.valid_1, g_task[2].u_task.valid_1,
                    g_task[1].u_task.valid_1, g_task[0].u_task.valid_1}),
  .task_valid_2   ({g_task[3].u_task.valid_2, g_task[2].u_task.valid_2,
                    g_task[1].u_task.valid_2, g_task[0].u_task.valid_2}),
  .softmax_enable (u_softmax_gate.enable),
  .capture_enable ({g_task[3].u_task.u_capture_gate.enable, g_task[2].u_task.u_capture_gate.enable,
                    g_task[1].u_task.u_capture_gate.enable, g_task[0].u_task.u_capture_gate.enable}),
  .gates_enable   ({g_task[3].u_task.u_gates_gate.enable, g_task[2].u_task.u_gates_gate.enable,
                    g_task[1].u_task.u_gates_gate.enable, g_task[0].u_task.u_gates_gate.enable})
);

bind task_reducer task_reducer_gate_rules u_gate_rules (
  .clk            (clk),
  .rst_q_n        (rst_n),
  .in_valid       (in_valid),
  .valid_1        (valid_1),
  .out_valid      (out_valid),
  .reducer_enable (u_reducer_gate.enable)
);

bind sample_intake sample_intake_gate_rules u_gate_rules (
  .clk             (clk),
  .rst_q_n         (rst_q_n),
  .sample_in_valid (sample_in_valid),
  .sample_in_ready (sample_in_ready),
  .sample_in_first (sample_in_first),
  .filling         (filling),
  .input_enable    (u_input_gate.enable)
);

bind task_output task_output_gate_rules u_gate_rules (
  .clk            (clk),
  .rst_q_n        (rst_q_n),
  .load           (load),
  .load_word      (load_word),
  .bypass_load    (bypass_load),
  .task_out_valid (task_out_valid),
  .section_enable ({g_section[4].u_output_gate.enable, g_section[3].u_output_gate.enable,
                    g_section[2].u_output_gate.enable, g_section[1].u_output_gate.enable,
                    g_section[0].u_output_gate.enable})
);

bind control_regs control_regs_gate_rules u_gate_rules (
  .clk           (clk),
  .rst_q_n       (rst_q_n),
  .write_ok      (write_ok),
  .is_expert     (is_expert),
  .is_task       (is_task),
  .is_stage      (is_stage),
  .req_strobe    (req_strobe),
  .stage_load    (stage_load),
  .config_enable (u_config_gate.enable),
  .stage_enable  (u_stage_gate.enable)
);
