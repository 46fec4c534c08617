// Register file of the core domain and its side of the AXI request handshake.
module control_regs #(
  parameter int LANES_PER_GROUP = 4
) (
  input  logic         clk,
  input  logic         rst_n,               // reset port, for the reset indication
  input  logic         rst_q_n,             // registered core reset
  input  logic         axi_rst_q_n,         // registered AXI reset, sampled here
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_address,
  input  logic [31:0]  req_write_data,
  input  logic [3:0]   req_strobe,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_read_data,
  output logic         core_up,

  input  logic         idle,
  input  logic [4:0]   stored_samples,
  input  logic [3:0]   output_samples,
  input  logic         sample_complete,
  input  logic         sample_sent,
  input  logic         framing_error,

  output logic         hold,
  output logic [127:0] expert_scale,        // 16 bits per expert
  output logic [39:0]  expert_shift,        // 5 bits per expert
  output logic [63:0]  task_scale,          // 16 bits per task
  output logic [19:0]  task_shift,          // 5 bits per task

  output logic         window_start,
  output logic         window_write,
  output logic         window_gate,
  output logic [8:0]   window_index,
  input  logic         window_busy,
  input  logic         window_done,
  input  logic [255:0] window_data,
  output logic [255:0] stage
);

  localparam logic [31:0] ID_VALUE = 32'h4D4D_4F45;

  // RESET INDICATION
  // Held low for at least two cycles after the registered reset rises, so
  // that an AXI clock edge sees even a one-cycle reset pulse.
  logic rst_qq_n;

  always_ff @(posedge clk) begin
    rst_qq_n <= rst_q_n;
    core_up <= rst_n & rst_q_n & rst_qq_n;
  end

  // ADDRESS DECODE
  logic [5:0] word;
  logic       low_page;
  logic       is_id;
  logic       is_control;
  logic       is_status;
  logic       is_lanes;
  logic       is_counter;
  logic       is_window;
  logic       is_expert;
  logic       is_task;
  logic       is_stage;
  logic       in_map;
  logic       read_only;
  logic       config_access;
  logic       bad_window;

  assign word = req_address[7:2];
  assign low_page = req_address[15:8] == 8'd0;
  assign is_id = low_page & (word == 6'd0);
  assign is_control = low_page & (word == 6'd1);
  assign is_status = low_page & (word == 6'd2);
  assign is_lanes = low_page & (word == 6'd3);
  assign is_counter = low_page & (word[5:2] == 4'd1);
  assign is_window = low_page & (word == 6'd8);
  assign is_expert = low_page & (word[5:3] == 3'd2);
  assign is_task = low_page & (word[5:2] == 4'd6);
  assign is_stage = low_page & (word[5:3] == 3'd4);
  assign in_map = is_id | is_control | is_status | is_lanes | is_counter | is_window | is_expert | is_task | is_stage;
  assign read_only = is_id | is_status | is_lanes | is_counter;
  assign config_access = is_window | is_expert | is_task;
  assign bad_window = is_window & req_write_data[12] & (req_write_data[8:6] != 3'd0);

  // REQUEST HANDLING
  // An access is performed once, when the request is seen with the response
  // flag low. A window command answers only after the macros are done.
  logic bridge_reset;
  logic accept;
  logic write_refused;
  logic config_refused;
  logic write_ok;
  logic window_wait;

  assign bridge_reset = !rst_q_n | !axi_rst_q_n;
  assign accept = req_valid & !resp_valid & !window_wait & !window_busy & core_up;
  assign write_refused = !in_map | read_only | bad_window;
  assign config_refused = config_access & !(hold & idle);
  assign write_ok = accept & req_write & !write_refused & !config_refused;

  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_read_data <= 32'd0;
      window_wait <= 1'b0;
    end else if (accept) begin
      if (req_write) begin
        window_wait <= write_ok & is_window;
        resp_valid <= !(write_ok & is_window);
        resp_error <= write_refused | config_refused;
      end else begin
        resp_valid <= 1'b1;
        resp_error <= !in_map;
        resp_read_data <= in_map ? read_value : 32'd0;
      end
    end else if (window_wait & window_done) begin
      window_wait <= 1'b0;
      resp_valid <= 1'b1;
    end else if (resp_valid & !req_valid) begin
      resp_valid <= 1'b0;
    end
  end

  // CONTROL AND WINDOW
  logic window_write_bit;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      hold <= 1'b1;
      window_index <= 9'd0;
      window_gate <= 1'b0;
      window_write_bit <= 1'b0;
      window_start <= 1'b0;
    end else begin
      if (write_ok & is_control & req_strobe[0])
        hold <= req_write_data[0];
      if (write_ok & is_window) begin
        window_index <= req_write_data[8:0];
        window_gate <= req_write_data[12];
        window_write_bit <= req_write_data[31];
      end
      window_start <= write_ok & is_window;
    end
  end

  assign window_write = window_write_bit;

  // SCALES AND SHIFTS
  logic config_clk;
  logic scale_write;

  assign scale_write = write_ok & (is_expert | is_task);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (scale_write | !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_q_n) begin
      expert_scale <= 128'd0;
      expert_shift <= 40'd0;
      task_scale <= 64'd0;
      task_shift <= 20'd0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (scale_write & is_expert & (word[2:0] == 3'(e))) begin
          if (req_strobe[0])
            expert_scale[16*e +: 8] <= req_write_data[7:0];
          if (req_strobe[1])
            expert_scale[16*e+8 +: 8] <= req_write_data[15:8];
          if (req_strobe[2])
            expert_shift[5*e +: 5] <= req_write_data[20:16];
        end
      end
      for (int t = 0; t < 4; t++) begin
        if (scale_write & is_task & (word[1:0] == 2'(t))) begin
          if (req_strobe[0])
            task_scale[16*t +: 8] <= req_write_data[7:0];
          if (req_strobe[1])
            task_scale[16*t+8 +: 8] <= req_write_data[15:8];
          if (req_strobe[2])
            task_shift[5*t +: 5] <= req_write_data[20:16];
        end
      end
    end
  end

  // STAGING REGISTER
  logic stage_clk;
  logic stage_write;
  logic stage_load;

  assign stage_write = write_ok & is_stage;
  assign stage_load = window_wait & window_done & !window_write_bit;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write | stage_load | !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_q_n) begin
      stage <= 256'd0;
    end else if (stage_load) begin
      stage <= window_data;
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int b = 0; b < 4; b++) begin
          if (stage_write & (word[2:0] == 3'(i)) & req_strobe[b])
            stage[32*i+8*b +: 8] <= req_write_data[8*b +: 8];
        end
      end
    end
  end

  // COUNTERS
  logic [31:0] samples_in;
  logic [31:0] samples_out;
  logic [31:0] framing_errors;
  logic [31:0] config_errors;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      samples_in <= 32'd0;
      samples_out <= 32'd0;
      framing_errors <= 32'd0;
      config_errors <= 32'd0;
    end else begin
      if (sample_complete)
        samples_in <= samples_in + 32'd1;
      if (sample_sent)
        samples_out <= samples_out + 32'd1;
      if (framing_error)
        framing_errors <= framing_errors + 32'd1;
      if (accept & req_write & !write_refused & config_refused)
        config_errors <= config_errors + 32'd1;
    end
  end

  // READ MUX
  logic [31:0] status;
  logic [4:0]  scale_shift;
  logic [15:0] scale_value;

  assign status = {12'd0, output_samples, 3'd0, stored_samples, 6'd0, hold, idle};

  always_comb begin
    if (is_expert) begin
      scale_value = expert_scale[16*word[2:0] +: 16];
      scale_shift = expert_shift[5*word[2:0] +: 5];
    end else begin
      scale_value = task_scale[16*word[1:0] +: 16];
      scale_shift = task_shift[5*word[1:0] +: 5];
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_control)
      read_value = {31'd0, hold};
    if (is_status)
      read_value = status;
    if (is_lanes)
      read_value = 32'(LANES_PER_GROUP);
    if (is_counter) begin
      case (word[1:0])
        2'd0:    read_value = samples_in;
        2'd1:    read_value = samples_out;
        2'd2:    read_value = framing_errors;
        default: read_value = config_errors;
      endcase
    end
    if (is_window)
      read_value = {window_write_bit, 18'd0, window_gate, 3'd0, window_index};
    if (is_expert | is_task)
      read_value = {11'd0, scale_shift, scale_value};
    if (is_stage)
      read_value = stage[32*word[2:0] +: 32];
  end

endmodule
