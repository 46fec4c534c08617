// Weight store: macro addressing, channel registers, lane weight selection and window commands.
module weight_store #(
  parameter int LANES_PER_GROUP = 4
) (
  input  logic                         clk,
  input  logic                         rst_q_n,

  input  logic                         read_valid,
  input  logic                         read_gate,
  input  logic [5:0]                   read_feature,
  input  logic [4:0]                   read_base,

  input  logic                         window_start,
  input  logic                         window_write,
  input  logic                         window_gate,
  input  logic [8:0]                   window_index,
  output logic                         window_busy,
  output logic                         window_done,
  output logic [255:0]                 window_data,

  output logic [3:0]                   weight_enable,
  output logic [3:0]                   weight_write,
  output logic [31:0]                  weight_address,   // byte k to macro k
  input  logic [511:0]                 weight_read_data, // 128 bits from macro k
  output logic                         gate_enable,
  output logic                         gate_write,
  output logic [5:0]                   gate_address,
  input  logic [255:0]                 gate_read_data,

  output logic [64*LANES_PER_GROUP-1:0] expert_weight,   // 8 * LANES bits per group
  output logic [255:0]                 gate_weight       // 32 bits per group
);

  localparam int L = LANES_PER_GROUP;

  // READ ADDRESSES
  // A pass reads slice base/4 from the macro of its parity. At L = 3 the
  // pass may also need the next slice, which lies in the other macro.
  logic [2:0] low_slice;
  logic [5:0] high_output;
  logic       spans;
  logic [1:0] parity_read;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  assign low_slice = read_base[4:2];
  assign high_output = {1'b0, read_base} + 6'(L - 1);
  assign spans = (high_output[4:2] != low_slice) & !high_output[5];
  assign parity_read[0] = read_valid & !read_gate & (!low_slice[0] | spans);
  assign parity_read[1] = read_valid & !read_gate & (low_slice[0] | spans);
  assign even_address = {low_slice[2:1] + {1'b0, low_slice[0]}, read_feature};
  assign odd_address = {low_slice[2:1], read_feature};

  // WINDOW COMMANDS
  // A command owns the macro pins for one cycle, and the channel registers
  // hold its read data two cycles later. Commands run only while the array
  // is idle.
  logic [2:0] command_step;
  logic       command_gate;
  logic       command_parity;
  logic       command_pins;

  assign command_pins = window_start;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      command_step <= 3'd0;
      window_done <= 1'b0;
    end else begin
      command_step <= {command_step[1:0], window_start};
      window_done <= command_step[1];
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      command_gate <= window_gate;
      command_parity <= window_index[6];
    end
  end

  assign window_busy = |command_step | window_done;

  // MACRO PINS
  logic [7:0] command_address;

  assign command_address = {window_index[8:7], window_index[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      weight_enable <= 4'd0;
      weight_write <= 4'd0;
      gate_enable <= 1'b0;
      gate_write <= 1'b0;
    end else if (command_pins) begin
      for (int k = 0; k < 4; k++) begin
        weight_enable[k] <= !window_gate & (window_index[6] == k[0]);
        weight_write[k] <= window_write & !window_gate & (window_index[6] == k[0]);
      end
      gate_enable <= window_gate;
      gate_write <= window_write & window_gate;
    end else begin
      for (int k = 0; k < 4; k++)
        weight_enable[k] <= parity_read[k % 2];
      weight_write <= 4'd0;
      gate_enable <= read_valid & read_gate;
      gate_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pins) begin
      for (int k = 0; k < 4; k++)
        weight_address[8*k +: 8] <= command_address;
      gate_address <= window_index[5:0];
    end else begin
      for (int k = 0; k < 4; k++)
        weight_address[8*k +: 8] <= k[0] ? odd_address : even_address;
      gate_address <= read_feature;
    end
  end

  // CHANNEL REGISTERS
  logic [3:0]   channel_load;
  logic         gate_load;
  logic [127:0] channel [4];
  logic [255:0] gate_word;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      channel_load <= 4'd0;
      gate_load <= 1'b0;
    end else begin
      channel_load <= weight_enable & ~weight_write;
      gate_load <= gate_enable & !gate_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (channel_load[k])
        channel[k] <= weight_read_data[128*k +: 128];
    end
    if (gate_load)
      gate_word <= gate_read_data;
  end

  assign gate_weight = gate_word;

  always_comb begin
    if (command_gate)
      window_data = gate_word;
    else if (command_parity)
      window_data = {channel[3], channel[1]};
    else
      window_data = {channel[2], channel[0]};
  end

  // LANE SELECT
  // The byte of lane j is output base + j, taken from the channel of that
  // output's slice parity. Three register stages keep it in step with the
  // channel registers.
  logic [2:0] position_1 [L];
  logic [2:0] position_2 [L];
  logic [2:0] position [8][L];

  always_ff @(posedge clk) begin
    for (int j = 0; j < L; j++) begin
      position_1[j] <= read_base[2:0] + 3'(j);
      position_2[j] <= position_1[j];
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    always_ff @(posedge clk) begin
      for (int j = 0; j < L; j++)
        position[g][j] <= position_2[j];
    end

    for (genvar j = 0; j < L; j++) begin : g_lane
      logic [127:0] source;
      logic [1:0]   byte_index;

      assign source = position[g][j][2] ? channel[2 * (g / 4) + 1] : channel[2 * (g / 4)];

      if (L == 4) begin : g_fixed
        assign byte_index = 2'(j);
      end else begin : g_shifted
        assign byte_index = position[g][j][1:0];
      end

      assign expert_weight[8 * (L * g + j) +: 8] = source[8 * (4 * (g % 4) + int'(byte_index)) +: 8];
    end
  end

endmodule
