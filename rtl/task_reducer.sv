// Gate-weighted sum of the eight experts' outputs for one task.
module task_reducer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] gates,
  input  logic        in_valid,
  input  logic [63:0] results,
  output logic        out_valid,
  output logic [7:0]  out_data
);

  // CLOCK GATE
  logic reducer_clk;
  logic valid_1;

  clock_gate u_reducer_gate (
    .clk         (clk),
    .enable      (in_valid | valid_1 | out_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reducer_clk)
  );

  // PRODUCTS
  // Expert outputs are 0 to 127 after ReLU, so bit 7 of each byte is left out.
  logic [14:0] products [8];

  always_ff @(posedge reducer_clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid;
  end

  always_ff @(posedge reducer_clk) begin
    for (int e = 0; e < 8; e++)
      products[e] <= gates[8*e +: 8] * results[8*e +: 7];
  end

  // SUM, ROUND AND SATURATE
  logic [17:0] total;
  logic [9:0]  quotient;
  logic        round_up;
  logic [10:0] rounded;

  always_comb begin
    total = 18'd0;
    for (int e = 0; e < 8; e++)
      total = total + {3'd0, products[e]};
  end

  assign quotient = total[17:8];
  assign round_up = total[7] & (|total[6:0] | quotient[0]);
  assign rounded = {1'b0, quotient} + {10'd0, round_up};

  always_ff @(posedge reducer_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_1;
  end

  always_ff @(posedge reducer_clk) begin
    out_data <= rounded > 11'd127 ? 8'd127 : rounded[7:0];
  end


endmodule
