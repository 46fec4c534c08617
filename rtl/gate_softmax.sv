// Softmax over the experts for each of the four tasks.
module gate_softmax (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         logit_valid,
  input  logic [1:0]   logit_task,
  input  logic [63:0]  logits,
  output logic [255:0] gates,
  output logic         gates_done
);

  // CLOCK GATE
  logic       softmax_clk;
  logic       softmax_enable;
  logic [3:0] task_busy;
  logic [3:0] finished;

  assign softmax_enable = logit_valid | |task_busy | |finished | gates_done | !rst_n;

  clock_gate u_softmax_gate (
    .clk         (clk),
    .enable      (softmax_enable),
    .test_enable (scan_en),
    .gated_clk   (softmax_clk)
  );

  // MAXIMUM
  logic signed [7:0] pair_max [4];
  logic signed [7:0] quad_max [2];
  logic signed [7:0] maximum;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if ($signed(logits[16*pair +: 8]) > $signed(logits[16*pair+8 +: 8]))
        pair_max[pair] = logits[16*pair +: 8];
      else
        pair_max[pair] = logits[16*pair+8 +: 8];
    end
    for (int quad = 0; quad < 2; quad++) begin
      if (pair_max[2*quad] > pair_max[2*quad+1])
        quad_max[quad] = pair_max[2*quad];
      else
        quad_max[quad] = pair_max[2*quad+1];
    end
    if (quad_max[0] > quad_max[1])
      maximum = quad_max[0];
    else
      maximum = quad_max[1];
  end

  // TASKS
  logic [3:0] last_write;

  for (genvar t = 0; t < 4; t++) begin : g_task
    softmax_task u_task (
      .clk        (softmax_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .start      (logit_valid && logit_task == 2'(t)),
      .logits_in  (logits),
      .maximum_in (maximum),
      .gates      (gates[64*t +: 64]),
      .last_write (last_write[t]),
      .busy       (task_busy[t])
    );
  end

  // COMPLETION
  logic all_written;

  assign all_written = &(finished | last_write);

  always_ff @(posedge softmax_clk) begin
    if (!rst_n) begin
      finished <= 4'd0;
      gates_done <= 1'b0;
    end else begin
      finished <= all_written ? 4'd0 : finished | last_write;
      gates_done <= all_written;
    end
  end

endmodule
