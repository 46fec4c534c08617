// Miter of the released expert group against a patched copy, for SymbiYosys.
module expert_group_miter #(
  parameter int LANES = 4,
  parameter int LAST_WINDOW = 0,        // cycles after a last beat that mac_last needs mac_valid
  parameter bit FIRST_RULE = 1'b0,      // assume mac_first on the first beat after a gap
  parameter bit MUTANT_LANES_ACTIVE = 1'b0, // the mutant's lanes_active is mac_valid
  parameter int LEMMAS = 0,             // mutant whose helper invariants are proved alongside
  parameter bit COMPARE_VALID = 1'b1,   // result_valid in every cycle
  parameter bit COMPARE_BUBBLES = 1'b0  // the other outputs also while result_valid is low
) (
  input logic               rst_n_next,
  input logic               lanes_active_next,
  input logic               mac_valid_next,
  input logic               mac_first_next,
  input logic               mac_last_next,
  input logic               mac_gate_next,
  input logic [7:0]         feature_next,
  input logic [8*LANES-1:0] expert_weight_next,
  input logic [31:0]        gate_weight_next,
  input logic [15:0]        expert_scale_next,
  input logic [4:0]         expert_shift_next,
  input logic [63:0]        task_scale_next,
  input logic [19:0]        task_shift_next
);

  // CLOCK
  // One solver step is half a period, so that the clock gates' latches open
  // while the clock is low.
  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // INPUTS
  // Every input comes from a flop on clk, so that it changes only after a
  // rising edge, as the sequencer and the weight store drive it.
  logic               rst_n;
  logic               lanes_active;
  logic               mac_valid;
  logic               mac_first;
  logic               mac_last;
  logic               mac_gate;
  logic [7:0]         feature;
  logic [8*LANES-1:0] expert_weight;
  logic [31:0]        gate_weight;
  logic [15:0]        expert_scale;
  logic [4:0]         expert_shift;
  logic [63:0]        task_scale;
  logic [19:0]        task_shift;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    lanes_active <= lanes_active_next;
    mac_valid <= mac_valid_next;
    mac_first <= mac_first_next;
    mac_last <= mac_last_next;
    mac_gate <= mac_gate_next;
    feature <= feature_next;
    expert_weight <= expert_weight_next;
    gate_weight <= gate_weight_next;
    expert_scale <= expert_scale_next;
    expert_shift <= expert_shift_next;
    task_scale <= task_scale_next;
    task_shift <= task_shift_next;
  end

  // POWER-UP
  // Both copies power up in one unknown state, which prepare_miter.py sets
  // up after elaboration. This flag rises at the first edge, which samples
  // the reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // BOTH VERSIONS
  logic       reference_valid;
  logic       reference_gate;
  logic [1:0] reference_index;
  logic [7:0] reference_data;
  logic       mutant_valid;
  logic       mutant_gate;
  logic [1:0] mutant_index;
  logic [7:0] mutant_data;

  expert_group_reference #(
    .LANES (LANES)
  ) reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lanes_active  (lanes_active),
    .mac_valid     (mac_valid),
    .mac_first     (mac_first),
    .mac_last      (mac_last),
    .mac_gate      (mac_gate),
    .feature       (feature),
    .expert_weight (expert_weight),
    .gate_weight   (gate_weight),
    .expert_scale  (expert_scale),
    .expert_shift  (expert_shift),
    .task_scale    (task_scale),
    .task_shift    (task_shift),
    .result_valid  (reference_valid),
    .result_gate   (reference_gate),
    .result_index  (reference_index),
    .result_data   (reference_data)
  );

  // Mutant 1 changes the sequencer and not this unit, so the mutant copy is
  // then the released one, and its lanes_active is what the patched
  // sequencer drives, the same register value as mac_valid.
  logic mutant_lanes_active;

  assign mutant_lanes_active = MUTANT_LANES_ACTIVE && started ? mac_valid : lanes_active;

  expert_group_mutant #(
`ifdef MUTATION
    .`MUTATION (1'b1),
`endif
    .LANES (LANES)
  ) mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lanes_active  (mutant_lanes_active),
    .mac_valid     (mac_valid),
    .mac_first     (mac_first),
    .mac_last      (mac_last),
    .mac_gate      (mac_gate),
    .feature       (feature),
    .expert_weight (expert_weight),
    .gate_weight   (gate_weight),
    .expert_scale  (expert_scale),
    .expert_shift  (expert_shift),
    .task_scale    (task_scale),
    .task_shift    (task_shift),
    .result_valid  (mutant_valid),
    .result_gate   (mutant_gate),
    .result_index  (mutant_index),
    .result_data   (mutant_data)
  );

  always @(posedge clk) begin
    if (!started)
      assume (!rst_n);
  end

  // INPUT RELATION
  // For LAST_WINDOW cycles after a last beat (mac_valid with mac_last), a
  // beat with mac_last also carries mac_valid. A reset ends the window.
  logic [3:0] since_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      since_last <= 4'd15;
    else if (mac_valid & mac_last)
      since_last <= 4'd1;
    else if (since_last != 4'd15)
      since_last <= since_last + 4'd1;
  end

  always @(posedge clk) begin
    if (started && rst_n && mac_last && since_last <= 4'(LAST_WINDOW))
      assume (mac_valid);
  end

  // With FIRST_RULE, the first beat with mac_valid after a cycle without it
  // or in reset carries mac_first.
  logic last_cycle_valid;

  always_ff @(posedge clk) begin
    last_cycle_valid <= rst_n & mac_valid;
  end

  always @(posedge clk) begin
    if (FIRST_RULE && started && rst_n && mac_valid && !last_cycle_valid)
      assume (mac_first);
  end

  // HELPER INVARIANTS
  // Proved with the outputs, they make the induction step short.
  `define SAME(path) (reference.path == mutant.path)

  // lanes and strobe pipeline
  if (LEMMAS == 28 || LEMMAS == 102) begin : g_lane_lemmas
    always_comb begin
      assert (`SAME(valid_1) && `SAME(valid_2) && `SAME(first_1) && `SAME(first_2));
      assert (`SAME(last_1) && `SAME(last_2) && `SAME(gate_1) && `SAME(gate_2));
      assert (`SAME(u_lane_gate.u_icg.enable_latch));
    end
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_comb begin
        assert (`SAME(g_lane[lane].u_lane.weight) && `SAME(g_lane[lane].u_lane.feature));
        assert (`SAME(g_lane[lane].u_lane.product) && `SAME(g_lane[lane].u_lane.accumulator));
      end
    end
  end

  // index free while not sequencing
  if (LEMMAS == 28) begin : g_lemmas_028
    always_comb begin
      assert (`SAME(sequencing) && `SAME(phase_gate));
      assert (`SAME(u_result_gate.u_icg.enable_latch) && `SAME(u_requant_gate.u_icg.enable_latch));
      assert (`SAME(u_requantizer.valid_1) && `SAME(u_requantizer.valid_2) && `SAME(u_requantizer.out_valid));
      assert (`SAME(u_requantizer.relu_1) && `SAME(u_requantizer.relu_2));
      if (reference.sequencing)
        assert (`SAME(index));
      if (reference.u_requantizer.valid_1)
        assert (`SAME(u_requantizer.tag_1) && `SAME(u_requantizer.low_product)
                && `SAME(u_requantizer.high_product) && `SAME(u_requantizer.shift_1));
      if (reference.u_requantizer.valid_2)
        assert (`SAME(u_requantizer.tag_2) && `SAME(u_requantizer.quotient) && `SAME(u_requantizer.increment));
      if (reference.u_requantizer.out_valid)
        assert (`SAME(u_requantizer.out_tag) && `SAME(u_requantizer.out_data));
    end
    for (genvar lane = 0; lane < LANES; lane++) begin : g_result
      always_comb assert (`SAME(g_lane[lane].u_lane.result));
    end
  end

  // stale capture while not sequencing
  if (LEMMAS == 102) begin : g_lemmas_102
    always_comb begin
      if (reference.sequencing)
        assert (mutant.sequencing && `SAME(index) && `SAME(phase_gate));
      if (reference.u_requantizer.valid_1)
        assert (mutant.u_requantizer.valid_1 && `SAME(u_requantizer.tag_1) && `SAME(u_requantizer.low_product)
                && `SAME(u_requantizer.high_product) && `SAME(u_requantizer.shift_1) && `SAME(u_requantizer.relu_1));
      if (reference.u_requantizer.valid_2)
        assert (mutant.u_requantizer.valid_2 && `SAME(u_requantizer.tag_2) && `SAME(u_requantizer.quotient)
                && `SAME(u_requantizer.increment) && `SAME(u_requantizer.relu_2));
      if (reference.u_requantizer.out_valid)
        assert (mutant.u_requantizer.out_valid && `SAME(u_requantizer.out_tag) && `SAME(u_requantizer.out_data));
    end
    for (genvar lane = 0; lane < LANES; lane++) begin : g_result
      always_comb if (reference.sequencing) assert (`SAME(g_lane[lane].u_lane.result));
    end
  end

  // extra lane clock edges while no beat is in the lanes
  if (LEMMAS == 1) begin : g_lemmas_001
    always_comb begin
      assert (`SAME(valid_1) && `SAME(valid_2) && `SAME(sequencing) && `SAME(index) && `SAME(phase_gate));
      assert (`SAME(u_result_gate.u_icg.enable_latch) && `SAME(u_requant_gate.u_icg.enable_latch));
      assert (`SAME(u_requantizer.valid_1) && `SAME(u_requantizer.valid_2) && `SAME(u_requantizer.out_valid));
      assert (`SAME(u_requantizer.tag_1) && `SAME(u_requantizer.low_product) && `SAME(u_requantizer.high_product));
      assert (`SAME(u_requantizer.shift_1) && `SAME(u_requantizer.relu_1) && `SAME(u_requantizer.tag_2));
      assert (`SAME(u_requantizer.quotient) && `SAME(u_requantizer.increment) && `SAME(u_requantizer.relu_2));
      assert (`SAME(u_requantizer.out_tag) && `SAME(u_requantizer.out_data));
      if (reference.valid_1)
        assert (`SAME(first_1) && `SAME(last_1) && `SAME(gate_1));
      if (reference.valid_2)
        assert (`SAME(first_2) && `SAME(last_2) && `SAME(gate_2));
      if (started && reference.valid_1 && !reference.valid_2)
        assert (reference.first_1);
    end
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_comb begin
        assert (`SAME(g_lane[lane].u_lane.result));
        if (reference.valid_1)
          assert (`SAME(g_lane[lane].u_lane.weight) && `SAME(g_lane[lane].u_lane.feature));
        if (reference.valid_2)
          assert (`SAME(g_lane[lane].u_lane.product));
        if (reference.valid_2 && !reference.first_2)
          assert (`SAME(g_lane[lane].u_lane.accumulator));
      end
    end
  end

  // REACH
  // The assumptions leave results to compare, and the mutated logic differs.
  always @(posedge clk) begin
    cover (started && reference_valid);
    cover (started && rst_n && (reference.capture != mutant.capture || reference.index != mutant.index
                                || reference.lane_enable != mutant.lane_enable));
  end

  // OUTPUTS
  always @(posedge clk) begin
    if (COMPARE_VALID)
      assert (mutant_valid == reference_valid);
    if (COMPARE_BUBBLES || reference_valid) begin
      assert (mutant_gate == reference_gate);
      assert (mutant_index == reference_index);
      assert (mutant_data == reference_data);
    end
  end

endmodule
