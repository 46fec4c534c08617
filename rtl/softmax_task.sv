// Softmax of one task's eight gate logits, from the sum through the divide to the gates.
module softmax_task (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [63:0] logits_in,
  input  logic [7:0]  maximum_in,
  output logic [63:0] gates,
  output logic        last_write,
  output logic        busy
);

  // EXP[k] = floor(65535 * exp(-k / 16) + 0.5)
  localparam logic [15:0] EXP_TABLE [128] = '{
    16'd65535, 16'd61564, 16'd57834, 16'd54330, 16'd51039, 16'd47946, 16'd45042, 16'd42313,
    16'd39749, 16'd37341, 16'd35078, 16'd32953, 16'd30957, 16'd29081, 16'd27319, 16'd25664,
    16'd24109, 16'd22648, 16'd21276, 16'd19987, 16'd18776, 16'd17639, 16'd16570, 16'd15566,
    16'd14623, 16'd13737, 16'd12905, 16'd12123, 16'd11388, 16'd10698, 16'd10050, 16'd9441,
    16'd8869, 16'd8332, 16'd7827, 16'd7353, 16'd6907, 16'd6489, 16'd6096, 16'd5726,
    16'd5379, 16'd5054, 16'd4747, 16'd4460, 16'd4190, 16'd3936, 16'd3697, 16'd3473,
    16'd3263, 16'd3065, 16'd2879, 16'd2705, 16'd2541, 16'd2387, 16'd2242, 16'd2107,
    16'd1979, 16'd1859, 16'd1746, 16'd1641, 16'd1541, 16'd1448, 16'd1360, 16'd1278,
    16'd1200, 16'd1128, 16'd1059, 16'd995, 16'd935, 16'd878, 16'd825, 16'd775,
    16'd728, 16'd684, 16'd642, 16'd604, 16'd567, 16'd533, 16'd500, 16'd470,
    16'd442, 16'd415, 16'd390, 16'd366, 16'd344, 16'd323, 16'd303, 16'd285,
    16'd268, 16'd252, 16'd236, 16'd222, 16'd209, 16'd196, 16'd184, 16'd173,
    16'd162, 16'd153, 16'd143, 16'd135, 16'd127, 16'd119, 16'd112, 16'd105,
    16'd99, 16'd93, 16'd87, 16'd82, 16'd77, 16'd72, 16'd68, 16'd64,
    16'd60, 16'd56, 16'd53, 16'd50, 16'd47, 16'd44, 16'd41, 16'd39,
    16'd36, 16'd34, 16'd32, 16'd30, 16'd28, 16'd27, 16'd25, 16'd23
  };

  typedef enum logic [1:0] {
    IDLE,
    SUM,
    DIVIDE,
    SCALE
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [63:0] logits;
  logic [7:0]  maximum;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= SUM;
    end else begin
      case (state)
        SUM:
          if (count == 5'd8)
            state <= DIVIDE;
        DIVIDE:
          if (count == 5'd23)
            state <= SCALE;
        SCALE:
          if (count == 5'd7)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      count <= 5'd0;
    else if (state == SUM && count == 5'd8 || state == DIVIDE && count == 5'd23)
      count <= 5'd0;
    else
      count <= count + 5'd1;
  end

  // CAPTURE
  // The logit and gate registers have no reset, so their enables leave it out.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    logits <= logits_in;
    maximum <= maximum_in;
  end

  // TERM LOOKUP
  logic [7:0]  logit;
  logic [7:0]  distance;
  logic [15:0] term;

  // The difference is 0 to 255, so an 8-bit wrap gives it exactly.
  assign logit = logits[8*count[2:0] +: 8];
  assign distance = maximum - logit;
  assign term = distance[7] ? 16'd0 : EXP_TABLE[distance[6:0]];

  logic [15:0] term_1;

  always_ff @(posedge clk) begin
    term_1 <= term;
  end

  // SUM
  logic [18:0] total;

  always_ff @(posedge clk) begin
    if (start)
      total <= 19'd0;
    else if (state == SUM && count != 5'd0)
      total <= total + {3'd0, term_1};
  end

  // DIVIDE
  // The sum is at least 65535, so the first 16 quotient bits of 2^39 / S are
  // zero and the partial remainder can start at 2^15 with 24 steps left.
  logic [18:0] remainder;
  logic [23:0] reciprocal;
  logic [19:0] doubled;
  logic        fits;

  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, total};

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      remainder <= 19'd32768;
    end else if (state == DIVIDE) begin
      remainder <= fits ? 19'(doubled - {1'b0, total}) : doubled[18:0];
      reciprocal <= {reciprocal[22:0], fits};
    end
  end

  // SCALE
  logic        valid_1;
  logic        final_1;
  logic        valid_2;
  logic        final_2;
  logic [31:0] low_product;
  logic [31:0] high_product;
  logic [39:0] rounded;
  logic [7:0]  gate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= state == SCALE;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    final_1 <= count == 5'd7;
    final_2 <= final_1;
    low_product <= reciprocal * term_1[7:0];
    high_product <= reciprocal * term_1[15:8];
  end

  assign rounded = {8'd0, low_product} + {high_product, 8'd0} + 40'h00_4000_0000;
  assign gate = rounded[39] ? 8'd255 : rounded[38:31];

  // Gates shift in from the top, so expert 0 ends in the lowest byte.
  logic gates_clk;

  clock_gate u_gates_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (gates_clk)
  );

  always_ff @(posedge gates_clk) begin
    gates <= {gate, gates[63:8]};
  end

  assign last_write = valid_2 & final_2;
  assign busy = state != IDLE | valid_1 | valid_2;

endmodule
