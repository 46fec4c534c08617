// Task output: output buffer writes, slot accounting and the task-out stream.
module task_output (
  input  logic         clk,
  input  logic         rst_n,               // reset port, for the valid flop
  input  logic         rst_q_n,             // registered core reset
  input  logic         scan_en,

  input  logic         result_valid,        // requantizer results of the groups
  input  logic         result_gate,
  output logic         reduce_valid,        // pass result of an output below 32
  input  logic         reduced_valid,
  input  logic [31:0]  reduced_data,        // byte t from the reducer of task t

  input  logic         sample_start,
  output logic         output_slot_free,
  output logic [3:0]   output_samples,
  output logic         sample_written,
  output logic         sample_sent,

  output logic         buffer_write,
  output logic [6:0]   buffer_write_address,
  output logic [63:0]  buffer_write_data,
  output logic [63:0]  buffer_write_mask,
  output logic         buffer_read,
  output logic [6:0]   buffer_read_address,
  input  logic [63:0]  buffer_read_data,

  output logic [255:0] task_out_data,
  output logic [1:0]   task_out_task,
  output logic         task_out_valid,
  input  logic         task_out_ready
);

  // RESULT FILTER
  // Results of lanes whose output would be 32 or more never reach the
  // reducers. The count restarts with the gate logits of every sample.
  logic [5:0] result_count;

  always_ff @(posedge clk) begin
    if (!rst_q_n)
      result_count <= 6'd0;
    else if (result_valid & result_gate)
      result_count <= 6'd0;
    else if (result_valid & !result_count[5])
      result_count <= result_count + 6'd1;
  end

  assign reduce_valid = result_valid & !result_gate & !result_count[5];

  // HALF ASSEMBLY
  logic [4:0]  output_index;
  logic [31:0] half [4];
  logic [31:0] complete_half [4];
  logic        half_done;
  logic        final_byte;

  assign half_done = reduced_valid & (output_index[1:0] == 2'd3);
  assign final_byte = reduced_valid & (output_index == 5'd31);

  always_comb begin
    for (int t = 0; t < 4; t++)
      complete_half[t] = {reduced_data[8*t +: 8], half[t][31:8]};
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n)
      output_index <= 5'd0;
    else if (reduced_valid)
      output_index <= output_index + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (reduced_valid) begin
      for (int t = 0; t < 4; t++)
        half[t] <= complete_half[t];
    end
  end

  // BUFFER WRITES
  // A finished half of each task is written in the four cycles that follow,
  // long before the next half is finished.
  logic [31:0] pending_half [4];
  logic [2:0]  pending_position;
  logic        write_busy;
  logic [1:0]  write_task;
  logic [2:0]  write_slot;
  logic        early_ready;

  always_ff @(posedge clk) begin
    if (half_done) begin
      pending_half <= complete_half;
      pending_position <= output_index[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_busy <= 1'b0;
      write_task <= 2'd0;
      write_slot <= 3'd0;
      buffer_write <= 1'b0;
      sample_written <= 1'b0;
      early_ready <= 1'b0;
    end else begin
      buffer_write <= write_busy;
      sample_written <= 1'b0;
      if (half_done) begin
        write_busy <= 1'b1;
        write_task <= 2'd0;
      end else if (write_busy) begin
        write_task <= write_task + 2'd1;
        if (write_task == 2'd3) begin
          write_busy <= 1'b0;
          if (pending_position == 3'd7) begin
            write_slot <= write_slot + 3'd1;
            sample_written <= 1'b1;
            early_ready <= 1'b0;
          end
        end
        if (write_task == 2'd0 && pending_position == 3'd6)
          early_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_busy) begin
      buffer_write_address <= {write_slot, write_task, pending_position[2:1]};
      buffer_write_data <= {2{pending_half[write_task]}};
      buffer_write_mask <= pending_position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // SLOT ACCOUNTING
  logic [3:0] output_samples_next;
  logic [3:0] written_samples;
  logic       final_arrived;

  always_comb begin
    output_samples_next = output_samples;
    if (sample_start & !sample_sent)
      output_samples_next = output_samples + 4'd1;
    if (!sample_start & sample_sent)
      output_samples_next = output_samples - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      output_samples <= 4'd0;
      output_slot_free <= 1'b0;
      written_samples <= 4'd0;
      final_arrived <= 1'b0;
    end else begin
      output_samples <= output_samples_next;
      output_slot_free <= output_samples_next != 4'd8;
      if (sample_written & !sample_sent)
        written_samples <= written_samples + 4'd1;
      if (!sample_written & sample_sent)
        written_samples <= written_samples - 4'd1;
      if (final_byte)
        final_arrived <= 1'b1;
      else if (sample_written)
        final_arrived <= 1'b0;
    end
  end

  // BEAT ASSEMBLY
  // A beat is read from the buffer one word a cycle while the output is
  // empty. Beat 0 of the sample still in the array may be read early, and
  // its last four bytes then come straight from the half assembly.
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_READ,
    SEND_BYPASS
  } send_state_t;

  send_state_t send_state;
  logic [2:0]  send_slot;
  logic [1:0]  send_task;
  logic [1:0]  read_word;
  logic        early;
  logic        missed;
  logic        load;
  logic [1:0]  load_word;
  logic        start_normal;
  logic        start_early;
  logic        beat_taken;
  logic        beat_ready;
  logic        bypass_load;

  assign start_normal = (send_state == SEND_IDLE) & !task_out_valid & !beat_taken & (written_samples != 4'd0);
  assign start_early = (send_state == SEND_IDLE) & !task_out_valid & !beat_taken & (written_samples == 4'd0)
                     & (send_task == 2'd0) & (output_samples != 4'd0) & early_ready
                     & !final_arrived & !final_byte;
  assign bypass_load = (send_state == SEND_BYPASS) & final_byte;
  assign beat_ready = (send_state == SEND_READ) & load & (load_word == 2'd3) & !early | bypass_load;
  assign sample_sent = beat_taken & (send_task == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      send_state <= SEND_IDLE;
      send_slot <= 3'd0;
      send_task <= 2'd0;
      read_word <= 2'd0;
      early <= 1'b0;
      missed <= 1'b0;
      buffer_read <= 1'b0;
      load <= 1'b0;
      load_word <= 2'd0;
    end else begin
      load <= buffer_read;
      load_word <= read_word;
      if (buffer_read)
        read_word <= read_word + 2'd1;
      case (send_state)
        SEND_IDLE: begin
          if (start_normal | start_early) begin
            send_state <= SEND_READ;
            early <= start_early;
            missed <= 1'b0;
            buffer_read <= 1'b1;
            read_word <= 2'd0;
          end
        end
        SEND_READ: begin
          if (buffer_read & (read_word == 2'd3))
            buffer_read <= 1'b0;
          if (final_byte)
            missed <= 1'b1;
          if (load & (load_word == 2'd3)) begin
            if (!early)
              send_state <= SEND_IDLE;
            else if (missed | final_byte)
              send_state <= SEND_IDLE;
            else
              send_state <= SEND_BYPASS;
          end
        end
        default: begin
          if (final_byte)
            send_state <= SEND_IDLE;
        end
      endcase
      if (beat_taken) begin
        send_task <= send_task + 2'd1;
        if (send_task == 2'd3)
          send_slot <= send_slot + 3'd1;
      end
    end
  end

  assign buffer_read_address = {send_slot, send_task, read_word};

  // The sink's ready only clears the valid flop and marks the beat taken.
  // Every count follows a cycle later from the taken flag.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q_n) begin
      task_out_valid <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      if (beat_ready)
        task_out_valid <= 1'b1;
      else if (task_out_ready)
        task_out_valid <= 1'b0;
      beat_taken <= task_out_valid & task_out_ready;
    end
  end

  // OUTPUT REGISTER
  logic [4:0] section_load;
  logic [4:0] section_clk;

  assign section_load[0] = load & (load_word == 2'd0);
  assign section_load[1] = load & (load_word == 2'd1);
  assign section_load[2] = load & (load_word == 2'd2);
  assign section_load[3] = load & (load_word == 2'd3);
  assign section_load[4] = load & (load_word == 2'd3) | bypass_load;

  for (genvar k = 0; k < 5; k++) begin : g_section
    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (section_load[k]),
      .test_enable (scan_en),
      .gated_clk   (section_clk[k])
    );
  end

  logic [63:0] word_0;
  logic [63:0] word_1;
  logic [63:0] word_2;
  logic [31:0] word_3_low;
  logic [31:0] word_3_high;

  always_ff @(posedge section_clk[0]) begin
    word_0 <= buffer_read_data;
    task_out_task <= send_task;
  end

  always_ff @(posedge section_clk[1]) begin
    word_1 <= buffer_read_data;
  end

  always_ff @(posedge section_clk[2]) begin
    word_2 <= buffer_read_data;
  end

  always_ff @(posedge section_clk[3]) begin
    word_3_low <= buffer_read_data[31:0];
  end

  always_ff @(posedge section_clk[4]) begin
    word_3_high <= bypass_load ? complete_half[0] : buffer_read_data[63:32];
  end

  assign task_out_data = {word_3_high, word_3_low, word_2, word_1, word_0};

endmodule
