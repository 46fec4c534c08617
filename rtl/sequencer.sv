// Sample sequencer: start rule, phase counters and the feature broadcast.
module sequencer #(
  parameter int LANES_PER_GROUP = 4
) (
  input  logic        clk,
  input  logic        rst_q_n,

  input  logic        hold,
  input  logic        sample_waiting,
  input  logic [3:0]  start_slot,
  input  logic        output_slot_free,
  input  logic        sample_written,     // last output byte of a sample is in the output buffer
  output logic        sample_start,
  output logic        sample_release,
  output logic        idle,

  output logic        buffer_read,
  output logic [6:0]  buffer_read_address,
  input  logic [63:0] buffer_read_data,

  output logic        read_valid,         // weight read request, three cycles ahead of the groups
  output logic        read_gate,
  output logic [5:0]  read_feature,
  output logic [4:0]  read_base,

  output logic [63:0] feature,            // byte g to group g
  output logic [7:0]  mac_valid,
  output logic [7:0]  mac_first,
  output logic [7:0]  mac_last,
  output logic [7:0]  mac_gate,
  output logic [7:0]  lanes_active
);

  localparam int PASSES = (32 + LANES_PER_GROUP - 1) / LANES_PER_GROUP;

  // PHASE AND PASS COUNTERS
  logic       running;
  logic [4:0] phase;
  logic [5:0] feature_count;
  logic [4:0] base;
  logic [3:0] slot;
  logic       sample_end;
  logic       can_start;

  assign sample_end = running & (feature_count == 6'd63) & (phase == 5'(PASSES));
  assign can_start = !running | sample_end;
  assign sample_start = can_start & sample_waiting & output_slot_free & !hold;
  assign sample_release = sample_end;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      running <= 1'b0;
      phase <= 5'd0;
      feature_count <= 6'd0;
      base <= 5'd0;
      slot <= 4'd0;
    end else if (sample_start) begin
      running <= 1'b1;
      phase <= 5'd0;
      feature_count <= 6'd0;
      base <= 5'd0;
      slot <= start_slot;
    end else if (running) begin
      feature_count <= feature_count + 6'd1;
      if (feature_count == 6'd63) begin
        running <= !sample_end;
        phase <= phase + 5'd1;
        if (phase != 5'd0)
          base <= base + 5'(LANES_PER_GROUP);
      end
    end
  end

  // SAMPLE BUFFER READ
  always_ff @(posedge clk) begin
    if (!rst_q_n)
      buffer_read <= 1'b0;
    else
      buffer_read <= sample_start | running & (feature_count[2:0] == 3'd7) & !sample_end;
  end

  assign buffer_read_address = {slot, feature_count[5:3]};

  assign read_valid = running;
  assign read_gate = phase == 5'd0;
  assign read_feature = feature_count;
  assign read_base = base;

  // STROBE PIPELINE
  logic       valid_1;
  logic       valid_2;
  logic       first_1;
  logic       first_2;
  logic       last_1;
  logic       last_2;
  logic       gate_1;
  logic       gate_2;
  logic       read_1;
  logic [2:0] byte_1;
  logic [2:0] byte_2;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      read_1 <= 1'b0;
    end else begin
      valid_1 <= running;
      valid_2 <= valid_1;
      read_1 <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= feature_count == 6'd0;
    first_2 <= first_1;
    last_1 <= feature_count == 6'd63;
    last_2 <= last_1;
    gate_1 <= read_gate;
    gate_2 <= gate_1;
    byte_1 <= feature_count[2:0];
    byte_2 <= byte_1;
  end

  // FEATURE WORD AND BROADCAST
  logic [63:0] feature_word;
  logic [7:0]  feature_byte;

  always_ff @(posedge clk) begin
    if (read_1)
      feature_word <= buffer_read_data;
  end

  assign feature_byte = feature_word[8*byte_2 +: 8];

  // One copy of the broadcast and strobe registers sits at each group.
  for (genvar g = 0; g < 8; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        mac_valid[g] <= 1'b0;
        lanes_active[g] <= 1'b0;
      end else begin
        mac_valid[g] <= valid_2;
        lanes_active[g] <= valid_1 | valid_2;
      end
    end

    always_ff @(posedge clk) begin
      feature[8*g +: 8] <= feature_byte;
      mac_first[g] <= first_2;
      mac_last[g] <= last_2;
      mac_gate[g] <= gate_2;
    end
  end

  // ARRAY OCCUPANCY
  logic [1:0] in_flight;
  logic [1:0] in_flight_next;

  always_comb begin
    in_flight_next = in_flight;
    if (sample_start & !sample_written)
      in_flight_next = in_flight + 2'd1;
    if (!sample_start & sample_written)
      in_flight_next = in_flight - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      in_flight <= 2'd0;
      idle <= 1'b1;
    end else begin
      in_flight <= in_flight_next;
      idle <= in_flight_next == 2'd0;
    end
  end

  // ASSERTIONS
  // The checks wait until the registered reset has been low once, because
  // every register may start at 1. The two-state flag starts at 0 and has
  // no load, and synthesis removes it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_q_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_q_n && reset_seen) begin
      assert (!(sample_start && hold));
      assert (!(sample_start && !output_slot_free));
    end
  end

endmodule
