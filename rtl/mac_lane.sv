// One multiply-accumulate lane with its own result register.
module mac_lane (
  input  logic               clk,
  input  logic               result_clk, // runs only at the last product of a phase
  input  logic signed [7:0]  weight_in,
  input  logic signed [7:0]  feature_in,
  input  logic               first,      // aligned with the product register
  output logic signed [23:0] result
);

  logic signed [7:0]  weight;
  logic signed [7:0]  feature;
  logic signed [15:0] product;
  logic signed [23:0] accumulator;
  logic signed [23:0] sum;

  // OPERANDS AND PRODUCT
  always_ff @(posedge clk) begin
    weight <= weight_in;
    feature <= feature_in;
    product <= weight * feature;
  end

  // ACCUMULATE
  assign sum = first ? {{8{product[15]}}, product} : accumulator + {{8{product[15]}}, product};

  always_ff @(posedge clk) begin
    accumulator <= sum;
  end

  always_ff @(posedge result_clk) begin
    result <= sum;
  end

endmodule
