// Expert group: multiply-accumulate lanes sharing one requantizer.
module expert_group #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lanes_active,
  input  logic               mac_valid,
  input  logic               mac_first,
  input  logic               mac_last,
  input  logic               mac_gate,
  input  logic [7:0]         feature,
  input  logic [8*LANES-1:0] expert_weight,
  input  logic [31:0]        gate_weight,
  input  logic [15:0]        expert_scale,
  input  logic [4:0]         expert_shift,
  input  logic [63:0]        task_scale,
  input  logic [19:0]        task_shift,
  output logic               result_valid,
  output logic               result_gate,
  output logic [1:0]         result_index,
  output logic [7:0]         result_data
);

  localparam int GATE_UNITS = 4 - LANES;

  // CLOCK GATES
  logic lane_clk;
  logic result_clk;
  logic requant_clk;
  logic lane_enable;
  logic requant_enable;
  logic valid_1;
  logic valid_2;
  logic capture;
  logic sequencing;
  logic requant_busy;

  assign lane_enable = lanes_active | mac_valid | valid_1 | valid_2 | !rst_n;
  assign requant_enable = capture | sequencing | requant_busy | !rst_n;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The result registers hold no reset flops, so their enable leaves out the reset.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_requant_gate (
    .clk         (clk),
    .enable      (requant_enable),
    .test_enable (scan_en),
    .gated_clk   (requant_clk)
  );

  // CONTROL PIPELINE
  logic first_1;
  logic last_1;
  logic gate_1;
  logic first_2;
  logic last_2;
  logic gate_2;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= mac_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge lane_clk) begin
    first_1 <= mac_first;
    last_1 <= mac_last;
    gate_1 <= mac_gate;
    first_2 <= first_1;
    last_2 <= last_1;
    gate_2 <= gate_1;
  end

  assign capture = valid_2 & last_2;

  // LANES
  logic signed [23:0] sums [4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] weight;

    assign weight = mac_gate ? gate_weight[8*lane +: 8] : expert_weight[8*lane +: 8];

    mac_lane u_lane (
      .clk        (lane_clk),
      .weight_in  (weight),
      .feature_in (feature),
      .result_clk (result_clk),
      .first      (first_2),
      .result     (sums[lane])
    );
  end

  // GATE-ONLY UNITS
  if (GATE_UNITS > 0) begin : g_gate_units
    logic unit_clk;
    logic unit_enable;

    // No reset flops here either, so the reset stays out of the enable.
    assign unit_enable = mac_valid & mac_gate | valid_1 & gate_1 | valid_2 & gate_2;

    clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (unit_enable),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    for (genvar unit = LANES; unit < 4; unit++) begin : g_unit
      mac_lane u_unit (
        .clk        (unit_clk),
        .weight_in  (gate_weight[8*unit +: 8]),
        .feature_in (feature),
        .result_clk (result_clk),
        .first      (first_2),
        .result     (sums[unit])
      );
    end
  end

  // RESULT SEQUENCER
  logic       phase_gate;
  logic [1:0] index;
  logic [1:0] last_index;

  assign last_index = phase_gate ? 2'd3 : 2'(LANES - 1);

  always_ff @(posedge requant_clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      index <= 2'd0;
      phase_gate <= 1'b0;
    end else if (capture) begin
      sequencing <= 1'b1;
      index <= 2'd0;
      phase_gate <= gate_2;
    end else if (sequencing) begin
      sequencing <= index != last_index;
      index <= index + 2'd1;
    end
  end

  // REQUANTIZER
  logic signed [23:0] requant_value;
  logic [15:0]        requant_scale;
  logic [4:0]         requant_shift;

  assign requant_value = sums[index];
  assign requant_scale = phase_gate ? task_scale[16*index +: 16] : expert_scale;
  assign requant_shift = phase_gate ? task_shift[5*index +: 5] : expert_shift;

  requantizer #(
    .TAG_WIDTH (3)
  ) u_requantizer (
    .clk       (requant_clk),
    .rst_n     (rst_n),
    .in_valid  (sequencing),
    .in_tag    ({phase_gate, index}),
    .in_value  (requant_value),
    .in_scale  (requant_scale),
    .in_shift  (requant_shift),
    .in_relu   (!phase_gate),
    .out_valid (result_valid),
    .out_tag   ({result_gate, result_index}),
    .out_data  (result_data),
    .busy      (requant_busy)
  );

endmodule
