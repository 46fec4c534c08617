// Sample intake: input register, beat framing and sample buffer writes.
module sample_intake (
  input  logic         clk,
  input  logic         rst_n,               // reset port, for the ready flop
  input  logic         rst_q_n,             // registered core reset
  input  logic         scan_en,

  input  logic [255:0] sample_in_data,
  input  logic         sample_in_first,
  input  logic         sample_in_valid,
  output logic         sample_in_ready,

  output logic         buffer_write,
  output logic [6:0]   buffer_write_address,
  output logic [63:0]  buffer_write_data,

  input  logic         sample_start,        // oldest waiting sample starts
  input  logic         sample_release,      // its slot is read for the last time
  output logic         sample_waiting,
  output logic [3:0]   start_slot,
  output logic [4:0]   stored_samples,      // complete samples holding a slot
  output logic         sample_complete,
  output logic         framing_error,

  output logic         filling,             // a beat 0 is held for the fill slot
  output logic [3:0]   fill_slot
);

  // HANDSHAKE AND FRAMING
  logic accept;
  logic take_beat;
  logic second_beat;
  logic restart;

  assign accept = sample_in_valid & sample_in_ready;
  assign take_beat = accept & (sample_in_first | filling);
  assign second_beat = accept & filling & !sample_in_first;
  assign restart = accept & filling & sample_in_first;

  // INPUT REGISTER
  logic         input_clk;
  logic [255:0] input_beat;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= sample_in_data;
  end

  // SLOT ACCOUNTING
  // The sample-in ports arrive late in the cycle, so each count is prepared
  // from the flops for both outcomes and the completed beat only selects.
  logic [4:0] waiting_count;
  logic [4:0] waiting_kept;
  logic [4:0] waiting_grown;
  logic [4:0] stored_kept;
  logic [4:0] stored_grown;
  logic       complete;

  assign complete = second_beat;
  assign waiting_kept = sample_start ? waiting_count - 5'd1 : waiting_count;
  assign waiting_grown = sample_start ? waiting_count : waiting_count + 5'd1;
  assign stored_kept = sample_release ? stored_samples - 5'd1 : stored_samples;
  assign stored_grown = sample_release ? stored_samples : stored_samples + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      filling <= 1'b0;
      fill_slot <= 4'd0;
      start_slot <= 4'd0;
      stored_samples <= 5'd0;
      waiting_count <= 5'd0;
      sample_waiting <= 1'b0;
    end else begin
      filling <= (filling | take_beat) & !complete;
      if (complete)
        fill_slot <= fill_slot + 4'd1;
      if (sample_start)
        start_slot <= start_slot + 4'd1;
      stored_samples <= complete ? stored_grown : stored_kept;
      waiting_count <= complete ? waiting_grown : waiting_kept;
      sample_waiting <= complete | (waiting_kept != 5'd0);
    end
  end

  // BUFFER WRITES
  // The four words of a beat go out straight from the input register, one
  // word a cycle, so the register stays busy for four cycles after a beat.
  logic [1:0] write_word;
  logic       write_beat;
  logic [3:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      buffer_write <= 1'b0;
      write_word <= 2'd0;
    end else if (take_beat) begin
      buffer_write <= 1'b1;
      write_word <= 2'd0;
    end else if (buffer_write) begin
      buffer_write <= write_word != 2'd3;
      write_word <= write_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      write_beat <= !sample_in_first;
      write_slot <= fill_slot;
    end
  end

  assign buffer_write_address = {write_slot, write_beat, write_word};

  always_comb begin
    case (write_word)
      2'd0:    buffer_write_data = input_beat[63:0];
      2'd1:    buffer_write_data = input_beat[127:64];
      2'd2:    buffer_write_data = input_beat[191:128];
      default: buffer_write_data = input_beat[255:192];
    endcase
  end

  // READY
  // Ready falls for the four write cycles after a taken beat and while every
  // slot is held. A held beat 0 already owns its slot, and a completed beat
  // always starts writes, so only a taken beat needs the ports.
  logic ready_kept;

  assign ready_kept = !(buffer_write & write_word != 2'd3) & (filling | (stored_kept != 5'd16));

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q_n)
      sample_in_ready <= 1'b0;
    else
      sample_in_ready <= !take_beat & ready_kept;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      sample_complete <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      sample_complete <= complete;
      framing_error <= accept & (restart | !filling & !sample_in_first);
    end
  end

endmodule
