// Requantizer from a 24-bit sum to a signed byte, one value per cycle.
module requantizer #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [23:0]   in_value,
  input  logic [15:0]          in_scale,
  input  logic [4:0]           in_shift,
  input  logic                 in_relu,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [7:0]    out_data,
  output logic                 busy
);

  // STAGE 1: PARTIAL PRODUCTS
  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic signed [31:0]   low_product;  // value times scale[7:0]
  logic signed [31:0]   high_product; // value times scale[15:8]
  logic [4:0]           shift_1;
  logic                 relu_1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid;
  end

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    low_product <= in_value * $signed({1'b0, in_scale[7:0]});
    high_product <= in_value * $signed({1'b0, in_scale[15:8]});
    shift_1 <= in_shift;
    relu_1 <= in_relu;
  end

  // STAGE 2: SUM AND SHIFT
  logic signed [39:0]   product;
  logic signed [39:0]   shifted;
  logic [39:0]          half_mask;
  logic [39:0]          sticky_mask;
  logic                 round_up;
  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic signed [39:0]   quotient;
  logic                 increment;
  logic                 relu_2;

  assign product = {{8{low_product[31]}}, low_product} + {high_product, 8'd0};
  assign shifted = product >>> shift_1;

  // The half mask is zero for a shift of 0, which turns rounding off.
  assign half_mask = (40'd1 << shift_1) >> 1;
  assign sticky_mask = half_mask - 40'd1;
  assign round_up = |(product & half_mask) & (|(product & sticky_mask) | shifted[0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    quotient <= shifted;
    increment <= round_up;
    relu_2 <= relu_1;
  end

  // STAGE 3: ROUND, SATURATE AND RELU
  logic                 above_range;
  logic                 below_range;
  logic signed [7:0]    rounded;
  logic signed [7:0]    saturated;

  // A quotient of 127 saturates whether or not it rounds up.
  assign above_range = !quotient[39] & (|quotient[38:7] | &quotient[6:0]);
  assign below_range = quotient[39] & !(&quotient[38:7]);
  assign rounded = quotient[7:0] + {7'd0, increment};

  always_comb begin
    if (above_range)
      saturated = 8'sd127;
    else if (below_range)
      saturated = -8'sd128;
    else
      saturated = rounded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_2;
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_2;
    if (relu_2 && saturated[7])
      out_data <= 8'sd0;
    else
      out_data <= saturated;
  end

  assign busy = valid_1 | valid_2 | out_valid;

endmodule
