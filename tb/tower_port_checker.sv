`timescale 1ns/1ps

module tower_port_checker
  import mmoe_ref_pkg::*;
#(
  parameter int LANES_PER_GROUP = 4,
  parameter bit SCHEDULE_CHECKS = 1'b0   // needs sample_in_first and the AXI write payload
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         sample_in_first,
  input  logic         sample_in_valid,
  input  logic         sample_in_ready,
  input  logic [255:0] task_out_data,
  input  logic [1:0]   task_out_task,
  input  logic         task_out_valid,
  input  logic         task_out_ready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic [31:0]  s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output int           errors
);

  initial
    errors = 0;

  function automatic void report(string message);
    errors++;
    $display("ERROR at %0t, port checker: %s", $time, message);
  endfunction

  // CORE DOMAIN

  // A domain is quiet from the first edge that samples its reset low until
  // the edge after its registered reset rises.
  bit core_reset_1 = 1'b0;
  bit core_reset_2 = 1'b0;
  bit core_armed = 1'b0;
  bit output_held = 1'b0;
  logic [257:0] output_last = '0;

  always @(posedge sample_clk) begin
    bit quiet;
    bit reset_now;
    quiet = core_reset_1 || core_reset_2;
    reset_now = rst_n !== 1'b1;
    if (quiet)
      core_armed = 1'b1;
    if (core_armed) begin
      if ($isunknown(sample_in_ready) || $isunknown(task_out_valid))
        report($sformatf("unknown stream handshake: sample_in_ready %b, task_out_valid %b",
                         sample_in_ready, task_out_valid));
      if (quiet && (sample_in_ready !== 1'b0 || task_out_valid !== 1'b0))
        report($sformatf("core reset: sample_in_ready %b, task_out_valid %b, both must be low",
                         sample_in_ready, task_out_valid));
      if (task_out_valid === 1'b1 && $isunknown({task_out_task, task_out_data}))
        report("task_out data or task unknown while valid");
      if (output_held) begin
        if (task_out_valid !== 1'b1)
          report("task_out_valid dropped before the beat was taken");
        else if ({task_out_task, task_out_data} !== output_last)
          report("task_out data or task changed while the beat waited");
      end
      output_held = task_out_valid === 1'b1 && task_out_ready !== 1'b1 && !reset_now;
      output_last = {task_out_task, task_out_data};
    end
    track_samples(reset_now || quiet);
    core_reset_2 = core_reset_1;
    core_reset_1 = reset_now;
  end

  // SAMPLE SCHEDULE

  // The earliest start of every sample is replayed from the ports. A sample
  // can start one cycle after its last beat (the latency table counts the
  // beat's own cycle), one start interval after the sample before it, and
  // only while HOLD may be clear. The replay without HOLD tells an early beat
  // that breaks the start interval from one that breaks the hold. From the
  // start the first beat takes the steps of the latency table, with the
  // requantizer taking as many cycles in series as the last pass has lanes.
  localparam int START_INTERVAL = cycles_per_sample(LANES_PER_GROUP);
  localparam int LAST_PASS_LANES = 32 - LANES_PER_GROUP * ((32 + LANES_PER_GROUP - 1) / LANES_PER_GROUP - 1);
  localparam int START_DELAY = 1;
  localparam int START_TO_BEAT = 3 + START_INTERVAL + 2 + LAST_PASS_LANES + 2 + 2 + 2;
  localparam int SAMPLES_HELD = 24;   // 16 in the sample buffer and 8 in the output buffer

  bit hold_may_clear = 1'b0;
  bit intake_second = 1'b0;
  longint core_cycle = 0;
  longint complete_at [$];
  longint interval_start_at [$];
  longint start_at [$];
  int samples_sent = 0;
  bit first_beat_seen = 1'b0;

  function automatic bit may_start(int index, longint last_start, bit hold_clear);
    if (index >= complete_at.size() || !hold_clear || core_cycle < complete_at[index] + START_DELAY)
      return 1'b0;
    return index == 0 || core_cycle >= last_start + START_INTERVAL;
  endfunction

  function automatic void check_first_beat(int index);
    if (index >= complete_at.size())
      report($sformatf("task_out beat of sample %0d since reset with %0d samples taken",
                       index, complete_at.size()));
    else if (core_cycle < complete_at[index] + START_DELAY + START_TO_BEAT)
      report($sformatf("first beat of sample %0d valid %0d cycles after its last input beat, %0d at the least",
                       index, core_cycle - complete_at[index], START_DELAY + START_TO_BEAT));
    else if (index >= interval_start_at.size() || core_cycle < interval_start_at[index] + START_TO_BEAT)
      report($sformatf("first beat of sample %0d valid before its earliest start at one start every %0d cycles",
                       index, START_INTERVAL));
    else if (index >= start_at.size() || core_cycle < start_at[index] + START_TO_BEAT)
      report($sformatf("first beat of sample %0d valid although CONTROL.HOLD kept it from starting",
                       index));
  endfunction

  function automatic void track_samples(bit in_reset);
    int interval_starts;
    int starts;
    if (in_reset) begin
      intake_second = 1'b0;
      complete_at.delete();
      interval_start_at.delete();
      start_at.delete();
      samples_sent = 0;
      first_beat_seen = 1'b0;
      return;
    end
    core_cycle++;

    // earliest starts
    interval_starts = interval_start_at.size();
    starts = start_at.size();
    if (may_start(interval_starts, interval_starts == 0 ? 0 : interval_start_at[interval_starts - 1], 1'b1))
      interval_start_at.push_back(core_cycle);
    if (may_start(starts, starts == 0 ? 0 : start_at[starts - 1], hold_may_clear))
      start_at.push_back(core_cycle);

    // framing rule of the intake
    if (sample_in_valid === 1'b1 && sample_in_ready === 1'b1) begin
      if (sample_in_first === 1'b1)
        intake_second = 1'b1;
      else if (intake_second) begin
        intake_second = 1'b0;
        complete_at.push_back(core_cycle);
        if (SCHEDULE_CHECKS && core_armed && complete_at.size() - samples_sent > SAMPLES_HELD)
          report($sformatf("%0d samples taken and not sent, the two buffers hold %0d",
                           complete_at.size() - samples_sent, SAMPLES_HELD));
      end
    end

    // output stream
    if (task_out_valid === 1'b1 && !first_beat_seen) begin
      first_beat_seen = 1'b1;
      if (SCHEDULE_CHECKS && core_armed)
        check_first_beat(samples_sent);
    end
    if (task_out_valid === 1'b1 && task_out_ready === 1'b1 && task_out_task === 2'd3) begin
      samples_sent++;
      first_beat_seen = 1'b0;
    end
  endfunction

  // HOLD RECORD

  // HOLD may be clear from the AXI edge that completes a write clearing it
  // until the OKAY response to a later write that sets it, or a core reset.
  // A write cut by an AXI reset may have reached the core, and a clearing
  // write that the core reset overlaps counts until its response.
  typedef enum bit [1:0] {WRITE_OTHER, WRITE_CLEAR, WRITE_SET} write_kind_t;

  logic [15:0] address_queue [$];
  logic [1:0] data_queue [$];         // strobe and HOLD bit
  write_kind_t write_queue [$];
  bit hold_cleared = 1'b0;

  function automatic write_kind_t write_kind(logic [15:0] address, logic [1:0] data);
    if (address[15:2] != 14'd1 || data[1] !== 1'b1)
      return WRITE_OTHER;
    return data[0] === 1'b0 ? WRITE_CLEAR : WRITE_SET;
  endfunction

  always @(posedge sample_clk) begin
    write_kind_t kind;
    if (rst_n !== 1'b1)
      hold_cleared = 1'b0;
    if (axi_clk === 1'b0) begin
      if (s_axi_aresetn !== 1'b1) begin
        if (WRITE_CLEAR inside {write_queue})
          hold_cleared = 1'b1;
        address_queue.delete();
        data_queue.delete();
        write_queue.delete();
      end else begin
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && write_queue.size() != 0) begin
          kind = write_queue.pop_front();
          if (s_axi_bresp === 2'b00 && kind != WRITE_OTHER)
            hold_cleared = kind == WRITE_CLEAR;
        end
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
          address_queue.push_back(s_axi_awaddr);
        if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
          data_queue.push_back({s_axi_wstrb[0], s_axi_wdata[0]});
        if (address_queue.size() != 0 && data_queue.size() != 0)
          write_queue.push_back(write_kind(address_queue.pop_front(), data_queue.pop_front()));
      end
    end
    hold_may_clear = hold_cleared || WRITE_CLEAR inside {write_queue};
  end

  // AXI DOMAIN

  // Checked at the sample point before each rising axi_clk edge.
  bit axi_reset_1 = 1'b0;
  bit axi_reset_2 = 1'b0;
  bit axi_armed = 1'b0;
  bit write_response_held = 1'b0;
  bit read_response_held = 1'b0;
  logic [1:0] bresp_last = '0;
  logic [33:0] read_last = '0;
  int addresses_taken = 0;
  int data_taken = 0;
  int writes_answered = 0;
  int reads_taken = 0;
  int reads_answered = 0;

  always @(posedge sample_clk)
    if (axi_clk === 1'b0) begin
      bit quiet;
      bit reset_now;
      quiet = axi_reset_1 || axi_reset_2;
      reset_now = s_axi_aresetn !== 1'b1;
      if (quiet)
        axi_armed = 1'b1;
      if (axi_armed) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          report($sformatf("unknown AXI handshake: awready %b wready %b bvalid %b arready %b rvalid %b",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        if (quiet && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
          report($sformatf("AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b, all must be low",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));

        // write response
        if (s_axi_bvalid === 1'b1) begin
          if (s_axi_bresp !== 2'b00 && s_axi_bresp !== 2'b10)
            report($sformatf("BRESP %b", s_axi_bresp));
          if (write_response_held && s_axi_bresp !== bresp_last)
            report("BRESP changed while BVALID waited");
          if (!write_response_held && !(addresses_taken > writes_answered && data_taken > writes_answered))
            report("BVALID without an accepted write");
        end else if (write_response_held) begin
          report("BVALID dropped before BREADY");
        end

        // read response
        if (s_axi_rvalid === 1'b1) begin
          if (s_axi_rresp !== 2'b00 && s_axi_rresp !== 2'b10)
            report($sformatf("RRESP %b", s_axi_rresp));
          if ($isunknown(s_axi_rdata))
            report("RDATA unknown while RVALID");
          if (read_response_held && {s_axi_rresp, s_axi_rdata} !== read_last)
            report("RDATA or RRESP changed while RVALID waited");
          if (!read_response_held && !(reads_taken > reads_answered))
            report("RVALID without an accepted read");
        end else if (read_response_held) begin
          report("RVALID dropped before RREADY");
        end

        // handshakes at the coming edge
        if (reset_now) begin
          addresses_taken = 0;
          data_taken = 0;
          writes_answered = 0;
          reads_taken = 0;
          reads_answered = 0;
          write_response_held = 1'b0;
          read_response_held = 1'b0;
        end else begin
          if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
            addresses_taken++;
          if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
            data_taken++;
          if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
            writes_answered++;
          if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
            reads_taken++;
          if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
            reads_answered++;
          write_response_held = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
          read_response_held = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
        end
        bresp_last = s_axi_bresp;
        read_last = {s_axi_rresp, s_axi_rdata};
      end
      axi_reset_2 = axi_reset_1;
      axi_reset_1 = reset_now;
    end

endmodule
