// Multi-gate mixture-of-experts tower: eight experts, four gates and four task outputs.
module mmoe_tower #(
  parameter int LANES_PER_GROUP = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         s_axi_aresetn,

  input  logic [255:0] sample_in_data,
  input  logic         sample_in_first,
  input  logic         sample_in_valid,
  output logic         sample_in_ready,

  output logic [255:0] task_out_data,
  output logic [1:0]   task_out_task,
  output logic         task_out_valid,
  input  logic         task_out_ready,

  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int L = LANES_PER_GROUP;

  // Scan chains are stitched in the layout.
  assign scan_out = 16'd0;

  // RESETS
  logic rst_q_n;
  logic axi_rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q_n <= s_axi_aresetn;
  end

  // AXI FRONT END
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_address;
  logic [31:0] req_write_data;
  logic [3:0]  req_strobe;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_read_data;
  logic        core_up;

  axi_lite_slave u_axi (
    .axi_clk        (axi_clk),
    .s_axi_aresetn  (s_axi_aresetn),
    .axi_rst_q_n    (axi_rst_q_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_write_data (req_write_data),
    .req_strobe     (req_strobe),
    .resp_valid     (resp_valid),
    .resp_error     (resp_error),
    .resp_read_data (resp_read_data),
    .core_up        (core_up)
  );

  // CONTROL REGISTERS
  logic         idle;
  logic [4:0]   stored_samples;
  logic [3:0]   output_samples;
  logic         sample_complete;
  logic         sample_sent;
  logic         framing_error;
  logic         hold;
  logic [127:0] expert_scale;
  logic [39:0]  expert_shift;
  logic [63:0]  task_scale;
  logic [19:0]  task_shift;
  logic         window_start;
  logic         window_write;
  logic         window_gate;
  logic [8:0]   window_index;
  logic         window_busy;
  logic         window_done;
  logic [255:0] window_data;
  logic [255:0] stage;

  control_regs #(
    .LANES_PER_GROUP (L)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q_n         (rst_q_n),
    .axi_rst_q_n     (axi_rst_q_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_write_data  (req_write_data),
    .req_strobe      (req_strobe),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_read_data  (resp_read_data),
    .core_up         (core_up),
    .idle            (idle),
    .stored_samples  (stored_samples),
    .output_samples  (output_samples),
    .sample_complete (sample_complete),
    .sample_sent     (sample_sent),
    .framing_error   (framing_error),
    .hold            (hold),
    .expert_scale    (expert_scale),
    .expert_shift    (expert_shift),
    .task_scale      (task_scale),
    .task_shift      (task_shift),
    .window_start    (window_start),
    .window_write    (window_write),
    .window_gate     (window_gate),
    .window_index    (window_index),
    .window_busy     (window_busy),
    .window_done     (window_done),
    .window_data     (window_data),
    .stage           (stage)
  );

  // SAMPLE INTAKE AND SAMPLE BUFFER
  logic        sample_buffer_write;
  logic [6:0]  sample_buffer_write_address;
  logic [63:0] sample_buffer_write_data;
  logic        sample_buffer_read;
  logic [6:0]  sample_buffer_read_address;
  logic [63:0] sample_buffer_read_data;
  logic        sample_start;
  logic        sample_release;
  logic        sample_waiting;
  logic [3:0]  start_slot;
  logic        filling;
  logic [3:0]  fill_slot;

  sample_intake u_intake (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_q_n              (rst_q_n),
    .scan_en              (scan_en),
    .sample_in_data       (sample_in_data),
    .sample_in_first      (sample_in_first),
    .sample_in_valid      (sample_in_valid),
    .sample_in_ready      (sample_in_ready),
    .buffer_write         (sample_buffer_write),
    .buffer_write_address (sample_buffer_write_address),
    .buffer_write_data    (sample_buffer_write_data),
    .sample_start         (sample_start),
    .sample_release       (sample_release),
    .sample_waiting       (sample_waiting),
    .start_slot           (start_slot),
    .stored_samples       (stored_samples),
    .sample_complete      (sample_complete),
    .framing_error        (framing_error),
    .filling              (filling),
    .fill_slot            (fill_slot)
  );

  sram_1r1w_128x64 u_sample_buffer (
    .clk           (clk),
    .write_enable  (sample_buffer_write),
    .write_address (sample_buffer_write_address),
    .write_data    (sample_buffer_write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (sample_buffer_read),
    .read_address  (sample_buffer_read_address),
    .read_data     (sample_buffer_read_data)
  );

  // SEQUENCER
  logic        output_slot_free;
  logic        sample_written;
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

  sequencer #(
    .LANES_PER_GROUP (L)
  ) u_sequencer (
    .clk                 (clk),
    .rst_q_n             (rst_q_n),
    .hold                (hold),
    .sample_waiting      (sample_waiting),
    .start_slot          (start_slot),
    .output_slot_free    (output_slot_free),
    .sample_written      (sample_written),
    .sample_start        (sample_start),
    .sample_release      (sample_release),
    .idle                (idle),
    .buffer_read         (sample_buffer_read),
    .buffer_read_address (sample_buffer_read_address),
    .buffer_read_data    (sample_buffer_read_data),
    .read_valid          (read_valid),
    .read_gate           (read_gate),
    .read_feature        (read_feature),
    .read_base           (read_base),
    .feature             (feature),
    .mac_valid           (mac_valid),
    .mac_first           (mac_first),
    .mac_last            (mac_last),
    .mac_gate            (mac_gate),
    .lanes_active        (lanes_active)
  );

  // WEIGHT STORE AND WEIGHT MACROS
  logic [3:0]         weight_enable;
  logic [3:0]         weight_write;
  logic [31:0]        weight_address;
  logic [511:0]       weight_read_data;
  logic               gate_enable;
  logic               gate_write;
  logic [5:0]         gate_address;
  logic [255:0]       gate_read_data;
  logic [64*L-1:0]    expert_weight;
  logic [255:0]       gate_weight;

  weight_store #(
    .LANES_PER_GROUP (L)
  ) u_weight_store (
    .clk              (clk),
    .rst_q_n          (rst_q_n),
    .read_valid       (read_valid),
    .read_gate        (read_gate),
    .read_feature     (read_feature),
    .read_base        (read_base),
    .window_start     (window_start),
    .window_write     (window_write),
    .window_gate      (window_gate),
    .window_index     (window_index),
    .window_busy      (window_busy),
    .window_done      (window_done),
    .window_data      (window_data),
    .weight_enable    (weight_enable),
    .weight_write     (weight_write),
    .weight_address   (weight_address),
    .weight_read_data (weight_read_data),
    .gate_enable      (gate_enable),
    .gate_write       (gate_write),
    .gate_address     (gate_address),
    .gate_read_data   (gate_read_data),
    .expert_weight    (expert_weight),
    .gate_weight      (gate_weight)
  );

  // Macro k holds half k / 2 of the slices of parity k % 2.
  sram_1rw_256x128 u_weight_0 (
    .clk        (clk),
    .enable     (weight_enable[0]),
    .write      (weight_write[0]),
    .address    (weight_address[7:0]),
    .write_data (stage[127:0]),
    .read_data  (weight_read_data[127:0])
  );

  sram_1rw_256x128 u_weight_1 (
    .clk        (clk),
    .enable     (weight_enable[1]),
    .write      (weight_write[1]),
    .address    (weight_address[15:8]),
    .write_data (stage[127:0]),
    .read_data  (weight_read_data[255:128])
  );

  sram_1rw_256x128 u_weight_2 (
    .clk        (clk),
    .enable     (weight_enable[2]),
    .write      (weight_write[2]),
    .address    (weight_address[23:16]),
    .write_data (stage[255:128]),
    .read_data  (weight_read_data[383:256])
  );

  sram_1rw_256x128 u_weight_3 (
    .clk        (clk),
    .enable     (weight_enable[3]),
    .write      (weight_write[3]),
    .address    (weight_address[31:24]),
    .write_data (stage[255:128]),
    .read_data  (weight_read_data[511:384])
  );

  sram_1rw_64x256 u_gate_mem (
    .clk        (clk),
    .enable     (gate_enable),
    .write      (gate_write),
    .address    (gate_address),
    .write_data (stage),
    .read_data  (gate_read_data)
  );

  // EXPERT GROUPS
  logic [7:0]  result_valid;
  logic [7:0]  result_gate;
  logic [1:0]  result_index [8];
  logic [63:0] result_data;      // byte e from group e

  for (genvar e = 0; e < 8; e++) begin : g_group
    expert_group #(
      .LANES (L)
    ) u_group (
      .clk           (clk),
      .rst_n         (rst_q_n),
      .scan_en       (scan_en),
      .lanes_active  (lanes_active[e]),
      .mac_valid     (mac_valid[e]),
      .mac_first     (mac_first[e]),
      .mac_last      (mac_last[e]),
      .mac_gate      (mac_gate[e]),
      .feature       (feature[8*e +: 8]),
      .expert_weight (expert_weight[8*L*e +: 8*L]),
      .gate_weight   (gate_weight[32*e +: 32]),
      .expert_scale  (expert_scale[16*e +: 16]),
      .expert_shift  (expert_shift[5*e +: 5]),
      .task_scale    (task_scale),
      .task_shift    (task_shift),
      .result_valid  (result_valid[e]),
      .result_gate   (result_gate[e]),
      .result_index  (result_index[e]),
      .result_data   (result_data[8*e +: 8])
    );
  end

  // SOFTMAX
  logic [255:0] gates;
  logic         gates_done;

  gate_softmax u_softmax (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .logit_valid (result_valid[0] & result_gate[0]),
    .logit_task  (result_index[0]),
    .logits      (result_data),
    .gates       (gates),
    .gates_done  (gates_done)
  );

  // TASK REDUCERS
  logic        reduce_valid;
  logic [3:0]  reduced_valid;
  logic [31:0] reduced_data;

  for (genvar t = 0; t < 4; t++) begin : g_task
    task_reducer u_reducer (
      .clk       (clk),
      .rst_n     (rst_q_n),
      .scan_en   (scan_en),
      .gates     (gates[64*t +: 64]),
      .in_valid  (reduce_valid),
      .results   (result_data),
      .out_valid (reduced_valid[t]),
      .out_data  (reduced_data[8*t +: 8])
    );
  end

  // TASK OUTPUT AND OUTPUT BUFFER
  logic        output_buffer_write;
  logic [6:0]  output_buffer_write_address;
  logic [63:0] output_buffer_write_data;
  logic [63:0] output_buffer_write_mask;
  logic        output_buffer_read;
  logic [6:0]  output_buffer_read_address;
  logic [63:0] output_buffer_read_data;

  task_output u_task_output (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_q_n              (rst_q_n),
    .scan_en              (scan_en),
    .result_valid         (result_valid[0]),
    .result_gate          (result_gate[0]),
    .reduce_valid         (reduce_valid),
    .reduced_valid        (reduced_valid[0]),
    .reduced_data         (reduced_data),
    .sample_start         (sample_start),
    .output_slot_free     (output_slot_free),
    .output_samples       (output_samples),
    .sample_written       (sample_written),
    .sample_sent          (sample_sent),
    .buffer_write         (output_buffer_write),
    .buffer_write_address (output_buffer_write_address),
    .buffer_write_data    (output_buffer_write_data),
    .buffer_write_mask    (output_buffer_write_mask),
    .buffer_read          (output_buffer_read),
    .buffer_read_address  (output_buffer_read_address),
    .buffer_read_data     (output_buffer_read_data),
    .task_out_data        (task_out_data),
    .task_out_task        (task_out_task),
    .task_out_valid       (task_out_valid),
    .task_out_ready       (task_out_ready)
  );

  sram_1r1w_128x64 u_output_buffer (
    .clk           (clk),
    .write_enable  (output_buffer_write),
    .write_address (output_buffer_write_address),
    .write_data    (output_buffer_write_data),
    .write_mask    (output_buffer_write_mask),
    .read_enable   (output_buffer_read),
    .read_address  (output_buffer_read_address),
    .read_data     (output_buffer_read_data)
  );

  // ASSERTIONS
  // The running sample's words must be in the sample buffer before they are
  // read, and the gates must be complete before pass results are combined.
  // The checks wait until the registered reset has been low once, because
  // every register may start at 1. The two-state flag starts at 0 and has
  // no load, and synthesis removes it.
  bit reset_seen;
  logic gates_ready;

  always_ff @(posedge clk) begin
    if (!rst_q_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n)
      gates_ready <= 1'b0;
    else if (gates_done)
      gates_ready <= 1'b1;
    else if (result_valid[0] & result_gate[0])
      gates_ready <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_q_n && reset_seen) begin
      assert (!(sample_buffer_read && filling && sample_buffer_read_address[6:3] == fill_slot));
      assert (!(sample_buffer_read && sample_buffer_write
                && sample_buffer_read_address[6:3] == sample_buffer_write_address[6:3]
                && sample_buffer_read_address[2:0] >= sample_buffer_write_address[2:0]));
      assert (!(reduce_valid && !gates_ready));
    end
  end

endmodule
