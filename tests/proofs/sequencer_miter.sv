// Miter of the released sequencer against a patched copy, for SymbiYosys.
module sequencer_miter #(
  parameter int LANES_PER_GROUP = 4
) (
  input logic        rst_q_n_next,
  input logic        hold_next,
  input logic        sample_waiting_next,
  input logic [3:0]  start_slot_next,
  input logic        output_slot_free_next,
  input logic        sample_written_next,
  input logic [63:0] buffer_read_data_next
);

  // CLOCK
  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // INPUTS
  logic        rst_q_n;
  logic        hold;
  logic        sample_waiting;
  logic [3:0]  start_slot;
  logic        output_slot_free;
  logic        sample_written;
  logic [63:0] buffer_read_data;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_q_n_next;
    hold <= hold_next;
    sample_waiting <= sample_waiting_next;
    start_slot <= start_slot_next;
    output_slot_free <= output_slot_free_next;
    sample_written <= sample_written_next;
    buffer_read_data <= buffer_read_data_next;
  end

  // POWER-UP
  // Both copies power up in one unknown state, which prepare_miter.py sets
  // up after elaboration. This flag rises at the first edge, which samples
  // the reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(posedge clk) begin
    if (!started)
      assume (!rst_q_n);
  end

  // BOTH VERSIONS
  typedef struct packed {
    logic        sample_start;
    logic        sample_release;
    logic        idle;
    logic        buffer_read;
    logic [6:0]  buffer_read_address;
    logic        read_valid;
    logic        read_gate;
    logic [5:0]  read_feature;
    logic [4:0]  read_base;
    logic [63:0] feature;
    logic [7:0]  mac_valid;
    logic [7:0]  mac_first;
    logic [7:0]  mac_last;
    logic [7:0]  mac_gate;
    logic [7:0]  lanes_active;
  } outputs_t;

  outputs_t reference_out;
  outputs_t mutant_out;

  sequencer_reference #(
    .LANES_PER_GROUP (LANES_PER_GROUP)
  ) reference (
    .clk                 (clk),
    .rst_q_n             (rst_q_n),
    .hold                (hold),
    .sample_waiting      (sample_waiting),
    .start_slot          (start_slot),
    .output_slot_free    (output_slot_free),
    .sample_written      (sample_written),
    .sample_start        (reference_out.sample_start),
    .sample_release      (reference_out.sample_release),
    .idle                (reference_out.idle),
    .buffer_read         (reference_out.buffer_read),
    .buffer_read_address (reference_out.buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .read_valid          (reference_out.read_valid),
    .read_gate           (reference_out.read_gate),
    .read_feature        (reference_out.read_feature),
    .read_base           (reference_out.read_base),
    .feature             (reference_out.feature),
    .mac_valid           (reference_out.mac_valid),
    .mac_first           (reference_out.mac_first),
    .mac_last            (reference_out.mac_last),
    .mac_gate            (reference_out.mac_gate),
    .lanes_active        (reference_out.lanes_active)
  );

  sequencer_mutant #(
    .LANES_PER_GROUP (LANES_PER_GROUP)
  ) mutant (
    .clk                 (clk),
    .rst_q_n             (rst_q_n),
    .hold                (hold),
    .sample_waiting      (sample_waiting),
    .start_slot          (start_slot),
    .output_slot_free    (output_slot_free),
    .sample_written      (sample_written),
    .sample_start        (mutant_out.sample_start),
    .sample_release      (mutant_out.sample_release),
    .idle                (mutant_out.idle),
    .buffer_read         (mutant_out.buffer_read),
    .buffer_read_address (mutant_out.buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .read_valid          (mutant_out.read_valid),
    .read_gate           (mutant_out.read_gate),
    .read_feature        (mutant_out.read_feature),
    .read_base           (mutant_out.read_base),
    .feature             (mutant_out.feature),
    .mac_valid           (mutant_out.mac_valid),
    .mac_first           (mutant_out.mac_first),
    .mac_last            (mutant_out.mac_last),
    .mac_gate            (mutant_out.mac_gate),
    .lanes_active        (mutant_out.lanes_active)
  );

  // GROUP INPUT RULES
  // The rules that the expert group proofs assume, held by the released
  // sequencer at every group from the first edge on. The group's rst_n is
  // this rst_q_n.
  logic [7:0] last_cycle_valid;
  logic [3:0] since_last [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    always_ff @(posedge clk) begin
      last_cycle_valid[g] <= rst_q_n & reference_out.mac_valid[g];
      if (!rst_q_n)
        since_last[g] <= 4'd15;
      else if (reference_out.mac_valid[g] & reference_out.mac_last[g])
        since_last[g] <= 4'd1;
      else if (since_last[g] != 4'd15)
        since_last[g] <= since_last[g] + 4'd1;
    end

    always @(posedge clk) begin
      if (started && rst_q_n && reference_out.mac_last[g] && since_last[g] <= 4'd3)
        assert (reference_out.mac_valid[g]);
      if (started && rst_q_n && reference_out.mac_valid[g] && !last_cycle_valid[g])
        assert (reference_out.mac_first[g]);
    end
  end

  // REACH
  // The assumptions leave last beats to check, and the patched output differs.
  always @(posedge clk) begin
    cover (started && rst_q_n && reference_out.mac_valid[5] && reference_out.mac_last[5]);
    cover (started && mutant_out.lanes_active[5] != reference_out.lanes_active[5]);
  end

  // OUTPUTS
  // The patch changes lanes_active[5] only, which then follows mac_valid[5].
  always @(posedge clk) begin
    assert ({mutant_out[$bits(outputs_t)-1:8], mutant_out[4:0], mutant_out[7:6]}
            == {reference_out[$bits(outputs_t)-1:8], reference_out[4:0], reference_out[7:6]});
    if (started)
      assert (mutant_out.lanes_active[5] == mutant_out.mac_valid[5]);
  end

endmodule
