`timescale 1ns/1ps

package mmoe_ref_pkg;

  typedef logic [255:0] word_t;

  localparam int EXPERTS = 8;
  localparam int OUTPUTS = 32;
  localparam int TASKS = 4;
  localparam int FEATURES = 64;
  localparam int EXPERT_WORDS = 512;
  localparam int GATE_WORDS = 64;

  localparam int EXP_TABLE [128] = '{
    65535, 61564, 57834, 54330, 51039, 47946, 45042, 42313, 39749, 37341, 35078, 32953, 30957, 29081, 27319, 25664,
    24109, 22648, 21276, 19987, 18776, 17639, 16570, 15566, 14623, 13737, 12905, 12123, 11388, 10698, 10050,  9441,
     8869,  8332,  7827,  7353,  6907,  6489,  6096,  5726,  5379,  5054,  4747,  4460,  4190,  3936,  3697,  3473,
     3263,  3065,  2879,  2705,  2541,  2387,  2242,  2107,  1979,  1859,  1746,  1641,  1541,  1448,  1360,  1278,
     1200,  1128,  1059,   995,   935,   878,   825,   775,   728,   684,   642,   604,   567,   533,   500,   470,
      442,   415,   390,   366,   344,   323,   303,   285,   268,   252,   236,   222,   209,   196,   184,   173,
      162,   153,   143,   135,   127,   119,   112,   105,    99,    93,    87,    82,    77,    72,    68,    64,
       60,    56,    53,    50,    47,    44,    41,    39,    36,    34,    32,    30,    28,    27,    25,    23
  };

  // Class methods keep each call a real call, so a simulator that inlines
  // functions does not copy the whole model into every caller.
  class tower_model;

    // ROUNDING AND SATURATION

    static function longint round_half_even(longint value, int shift);
      longint quotient;
      longint remainder;
      longint half;
      if (shift == 0)
        return value;
      quotient = value >>> shift;
      remainder = value - (quotient <<< shift);
      half = 64'sd1 <<< (shift - 1);
      if (remainder > half)
        quotient = quotient + 1;
      else if (remainder == half)
        quotient = quotient + (quotient & 64'sd1);
      return quotient;
    endfunction

    static function int saturate(longint value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return int'(value);
    endfunction

    static function int requantize(longint acc, logic [31:0] scale_reg);
      longint product;
      product = acc * longint'({48'd0, scale_reg[15:0]});
      return saturate(round_half_even(product, int'(scale_reg[20:16])), -128, 127);
    endfunction

    // SOFTMAX

    static function logic [7:0][7:0] softmax(logic [7:0][7:0] logits);
      logic [7:0][7:0] gates;
      int peak;
      int difference;
      longint terms [8];
      longint total;
      longint reciprocal;
      longint gate;
      peak = -128;
      for (int e = 0; e < EXPERTS; e++)
        if (int'($signed(logits[e])) > peak)
          peak = int'($signed(logits[e]));
      total = 0;
      for (int e = 0; e < EXPERTS; e++) begin
        difference = peak - int'($signed(logits[e]));
        terms[e] = (difference < 128) ? longint'(EXP_TABLE[difference]) : 0;
        total = total + terms[e];
      end
      reciprocal = (64'sd1 <<< 39) / total;
      for (int e = 0; e < EXPERTS; e++) begin
        gate = (terms[e] * reciprocal + (64'sd1 <<< 30)) >>> 31;
        gates[e] = (gate > 255) ? 8'd255 : gate[7:0];
      end
      return gates;
    endfunction

    // WHOLE SAMPLE

    // Features are {beat 1, beat 0}. Logits and gates are indexed [t][e],
    // expert outputs [e][o].
    static function void compute_sample(
        input  logic [511:0] features_in,
        input  word_t expert_words [EXPERT_WORDS],
        input  word_t gate_words [GATE_WORDS],
        input  logic [31:0] scale_regs [12],
        output logic [3:0][255:0] beats,
        output logic [3:0][7:0][7:0] logits,
        output logic [3:0][7:0][7:0] gates,
        output logic [7:0][31:0][7:0] experts);
      logic [63:0][7:0] x;
      logic [31:0][7:0] word;
      longint acc;
      longint sum;
      int value;
      x = features_in;

      // experts
      for (int e = 0; e < EXPERTS; e++)
        for (int o = 0; o < OUTPUTS; o++) begin
          acc = 0;
          for (int f = 0; f < FEATURES; f++) begin
            word = expert_words[64 * (o / 4) + f];
            acc = acc + longint'($signed(x[f])) * longint'($signed(word[4 * e + o % 4]));
          end
          value = requantize(acc, scale_regs[e]);
          experts[e][o] = (value < 0) ? 8'd0 : value[7:0];
        end

      // gate logits
      for (int t = 0; t < TASKS; t++)
        for (int e = 0; e < EXPERTS; e++) begin
          acc = 0;
          for (int f = 0; f < FEATURES; f++) begin
            word = gate_words[f];
            acc = acc + longint'($signed(x[f])) * longint'($signed(word[4 * e + t]));
          end
          value = requantize(acc, scale_regs[8 + t]);
          logits[t][e] = value[7:0];
        end

      for (int t = 0; t < TASKS; t++)
        gates[t] = softmax(logits[t]);

      // combine
      for (int t = 0; t < TASKS; t++)
        for (int o = 0; o < OUTPUTS; o++) begin
          sum = 0;
          for (int e = 0; e < EXPERTS; e++)
            sum = sum + longint'(gates[t][e]) * longint'(experts[e][o]);
          value = saturate(round_half_even(sum, 8), 0, 127);
          beats[t][8 * o +: 8] = value[7:0];
        end
    endfunction

  endclass

  function automatic int cycles_per_sample(int lanes);
    return 64 + 64 * ((32 + lanes - 1) / lanes);
  endfunction

endpackage
