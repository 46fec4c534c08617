`timescale 1ns/1ps

package tower_tests_pkg;

  import mmoe_ref_pkg::*;
  import tower_bench_pkg::*;

  class tower_tests extends tower_bench;

    function new(virtual tower_if bus);
      super.new(bus);
    endfunction

    // STATUS POLLING

    bit polling = 1'b0;
    longint poll_issued [$];
    longint poll_answered [$];
    logic [31:0] poll_values [$];

    // Reads STATUS back to back and keeps each value with the cycles that
    // bound the moment it was taken.
    task poll_status_reads();
      axi_result_t result;
      longint issued;
      while (polling) begin
        issued = cycle;
        axi_read(ADDR_STATUS, 0, result);
        if (result.dropped || result.resp !== OKAY)
          fail($sformatf("STATUS read answered %b while polling", result.resp));
        poll_issued.push_back(issued);
        poll_answered.push_back(cycle);
        poll_values.push_back(result.data);
      end
    endtask

    // Every value taken inside the stretch must show the array busy and the
    // hold clear.
    function void check_busy_stretch(longint busy_from, longint busy_to, int min_reads);
      int judged;
      judged = 0;
      foreach (poll_values[i])
        if (poll_issued[i] >= busy_from && poll_answered[i] <= busy_to) begin
          judged++;
          if (poll_values[i][1:0] !== 2'b00)
            fail($sformatf("STATUS %h read between cycles %0d and %0d, while samples stream back to back",
                           poll_values[i], poll_issued[i], poll_answered[i]));
        end
      if (judged < min_reads)
        fail($sformatf("bench error: %0d STATUS reads fell inside the busy stretch", judged));
      poll_issued.delete();
      poll_answered.delete();
      poll_values.delete();
    endfunction

    // WORKLOAD

    task test_workload();
      longint start;
      longint latency;
      longint worst;
      longint interval;
      longint total;
      int first_id;
      int steady_first;
      int count;
      logic [511:0] features;
      watchdog_cycles = 150000;
      start_bench();
      configure_random(2, 0);
      set_hold(1'b0);
      sink_ready_percent = 100;
      source_gap_percent = 0;

      // Paced samples: the last beat of sample k is offered 576k cycles after
      // the first one, when the array can take the next start.
      first_id = sample_ids;
      start = cycle + 20;
      for (int k = 0; k < 8; k++) begin
        features = random_features();
        send_beat(1'b1, features[255:0], start + 576 * k - 8);
        send_beat(1'b0, features[511:256], start + 576 * k);
      end
      wait_drained(8 * 576 + 2000);
      worst = 0;
      for (int id = first_id; id < first_id + 8; id++) begin
        if (!first_valid_by_id.exists(id))
          continue;
        latency = first_valid_by_id[id] - arrival_by_id[id];
        if (id > first_id && arrival_by_id[id] - arrival_by_id[id - 1] != 576)
          fail($sformatf("sample %0d arrived %0d cycles after the one before",
                         id, arrival_by_id[id] - arrival_by_id[id - 1]));
        if (latency > worst)
          worst = latency;
      end
      note($sformatf("FIGURE latency_cycles %0d", worst));
      if (worst > 600)
        fail($sformatf("latency %0d cycles, more than 600", worst));

      // Back to back: the first beats leave at the start cadence, and STATUS
      // reads busy from the first start until the last sample is out. Each
      // start overlaps the tail of the sample before it.
      first_id = sample_ids;
      send_random_samples(26);
      polling = 1'b1;
      fork
        poll_status_reads();
      join_none
      wait_drained(30 * 576 + 2000);
      polling = 1'b0;
      wait (reads_done == reads_queued);
      if (first_valid_by_id.exists(first_id + 25))
        check_busy_stretch(arrival_by_id[first_id] + 8, first_valid_by_id[first_id + 25] - 16, 500);
      steady_first = first_id + 2;
      total = 0;
      count = 0;
      for (int id = steady_first + 1; id < first_id + 26; id++) begin
        interval = first_valid_by_id[id] - first_valid_by_id[id - 1];
        if (interval != 576)
          fail($sformatf("samples %0d and %0d left %0d cycles apart", id - 1, id, interval));
        total += interval;
        count++;
      end
      if (total % count == 0)
        note($sformatf("FIGURE cycles_per_sample %0d", total / count));
      else
        note($sformatf("FIGURE cycles_per_sample %.3f", real'(total) / count));
      if (total != 576 * count)
        fail($sformatf("mean interval %.3f cycles per sample, must be 576", real'(total) / count));
      check_counters();
    endtask

    // VECTOR FILES

    logic [31:0] file_count [1];
    word_t file_expert_words [EXPERT_WORDS];
    word_t file_gate_words [GATE_WORDS];
    logic [31:0] file_scales [12];
    logic [255:0] file_samples [128];
    logic [255:0] file_outputs [256];
    logic [255:0] file_logits [64];
    logic [255:0] file_gates [64];
    logic [255:0] file_experts [512];

    // A file that is missing or short leaves the fill pattern in place.
    localparam logic [255:0] UNREAD = {8{32'hDEAD_BEEF}};

    function int unread_entries(int count);
      int missing;
      missing = 0;
      foreach (file_expert_words[i])
        missing += file_expert_words[i] === UNREAD;
      foreach (file_gate_words[i])
        missing += file_gate_words[i] === UNREAD;
      foreach (file_scales[i])
        missing += file_scales[i] === UNREAD[31:0];
      for (int n = 0; n < count; n++) begin
        missing += file_logits[n] === UNREAD;
        missing += file_gates[n] === UNREAD;
        for (int k = 0; k < 2; k++)
          missing += file_samples[2 * n + k] === UNREAD;
        for (int k = 0; k < 4; k++)
          missing += file_outputs[4 * n + k] === UNREAD;
        for (int k = 0; k < 8; k++)
          missing += file_experts[8 * n + k] === UNREAD;
      end
      return missing;
    endfunction

    task run_vector_case(string name, bit first_case);
      string folder;
      int count;
      int missing;
      logic [3:0][255:0] beats;
      logic [3:0][7:0][7:0] logits;
      logic [3:0][7:0][7:0] gates;
      logic [7:0][31:0][7:0] experts;
      logic [3:0][255:0] file_beats;
      folder = {"tests/cases/", name, "/"};
      file_count[0] = UNREAD[31:0];
      foreach (file_expert_words[i])
        file_expert_words[i] = UNREAD;
      foreach (file_gate_words[i])
        file_gate_words[i] = UNREAD;
      foreach (file_scales[i])
        file_scales[i] = UNREAD[31:0];
      foreach (file_samples[i])
        file_samples[i] = UNREAD;
      foreach (file_outputs[i])
        file_outputs[i] = UNREAD;
      foreach (file_logits[i])
        file_logits[i] = UNREAD;
      foreach (file_gates[i])
        file_gates[i] = UNREAD;
      foreach (file_experts[i])
        file_experts[i] = UNREAD;
      $readmemh({folder, "count.hex"}, file_count);
      $readmemh({folder, "expert_weights.hex"}, file_expert_words);
      $readmemh({folder, "gate_weights.hex"}, file_gate_words);
      $readmemh({folder, "scales.hex"}, file_scales);
      $readmemh({folder, "samples.hex"}, file_samples);
      $readmemh({folder, "outputs.hex"}, file_outputs);
      $readmemh({folder, "logits.hex"}, file_logits);
      $readmemh({folder, "gates.hex"}, file_gates);
      $readmemh({folder, "experts.hex"}, file_experts);
      count = int'(file_count[0]);
      if ($isunknown(file_count[0]) || count < 1 || count > 64) begin
        fail($sformatf("%s: count.hex missing or holding %h", name, file_count[0]));
        return;
      end
      missing = unread_entries(count);
      if (missing != 0) begin
        fail($sformatf("%s: %0d entries missing from the vector files", name, missing));
        return;
      end

      // The bench model must agree with every file before the tower is judged.
      for (int n = 0; n < count; n++) begin
        tower_model::compute_sample({file_samples[2 * n + 1], file_samples[2 * n]}, file_expert_words,
                                    file_gate_words, file_scales, beats, logits, gates, experts);
        for (int t = 0; t < TASKS; t++)
          file_beats[t] = file_outputs[4 * n + t];
        if (beats !== file_beats)
          fail($sformatf("%s sample %0d: outputs.hex differs from the bench model", name, n));
        if (logits !== file_logits[n])
          fail($sformatf("%s sample %0d: logits.hex differs from the bench model", name, n));
        if (gates !== file_gates[n])
          fail($sformatf("%s sample %0d: gates.hex differs from the bench model", name, n));
        for (int e = 0; e < EXPERTS; e++)
          if (experts[e] !== file_experts[8 * n + e])
            fail($sformatf("%s sample %0d: experts.hex differs for expert %0d", name, n, e));
      end

      // load and run
      if (!first_case)
        hold_and_drain();
      for (int i = 0; i < EXPERT_WORDS; i++)
        load_expert_word(i, file_expert_words[i]);
      for (int i = 0; i < GATE_WORDS; i++)
        load_gate_word(i, file_gate_words[i]);
      load_scales(file_scales);
      set_hold(1'b0);
      for (int n = 0; n < count; n++) begin
        for (int t = 0; t < TASKS; t++)
          file_beats[t] = file_outputs[4 * n + t];
        expected_override.push_back(file_beats);
        send_sample({file_samples[2 * n + 1], file_samples[2 * n]});
      end
      wait_drained(count * 576 + 2000);
      note($sformatf("vectors %s: %0d samples compared", name, count));
    endtask

    task test_vectors();
      watchdog_cycles = 250000;
      start_bench();
      sink_ready_percent = 80;
      run_vector_case("random", 1'b1);
      run_vector_case("extremes", 1'b0);
      check_counters();
    endtask

    // BACK-PRESSURE

    task test_stalls();
      watchdog_cycles = 150000;
      start_bench();
      axi_jitter = 1'b1;
      configure_random(3, 25);
      set_hold(1'b0);
      for (int round = 0; round < 4; round++) begin
        source_gap_percent = data_random.range(0, 80);
        sink_ready_percent = data_random.range(5, 95);
        send_random_samples(data_random.range(6, 10));
        if (round == 1) begin
          wait_cycles(data_random.range(600, 1800));
          sink_ready_percent = 0;
          wait_cycles(data_random.range(1000, 3000));
          sink_ready_percent = data_random.range(20, 100);
        end
        wait_drained(20000);
        hold_and_drain();
        load_random_scales(40);
        reload_some_words(6);
        set_hold(1'b0);
      end
      check_counters();
    endtask

    // CORE RESET

    // rst_n low for the given number of clk edges, starting at an edge of the
    // chosen phase.
    task pulse_core_reset(int edges, bit at_axi_edge);
      do
        @(negedge vif.clk);
      while ((vif.axi_clk === 1'b0) != at_axi_edge);
      hold_core_reset(edges);
    endtask

    task hold_core_reset(int edges);
      vif.rst_n = 1'b0;
      repeat (edges)
        @(negedge vif.clk);
      vif.rst_n = 1'b1;
    endtask

    // Returns at the drive point before the edge that takes the request. The
    // level wait wakes in the same time step, whatever order the simulator
    // runs the two threads in.
    task wait_axi_request(bit write);
      int count;
      count = write ? write_requests : read_requests;
      if (write)
        wait (write_requests != count);
      else
        wait (read_requests != count);
    endtask

    // The reset is sampled at the edge that takes the request (delay 0, an
    // axi_clk edge) or at the clk edge after it (delay 1, between axi_clk
    // edges). Either way the access is outstanding and must end with SLVERR.
    task write_across_core_reset(logic [15:0] addr, logic [31:0] data, int delay, int edges);
      axi_result_t result;
      logic [1:0] expected;
      bit refused_config;
      expected = write_response(addr, data, 1'b0, refused_config);
      fork
        axi_write(addr, data, 4'hF, 0, 0, 0, result);
        begin
          wait_axi_request(1'b1);
          wait_cycles(delay);
          hold_core_reset(edges);
        end
      join
      if (!result.must_error)
        fail("bench error: the core reset did not overlap the write");
      check_write_result(addr, data, 4'hF, expected, refused_config, result);
    endtask

    task read_across_core_reset(logic [15:0] addr, int delay, int edges);
      axi_result_t result;
      fork
        axi_read(addr, 0, result);
        begin
          wait_axi_request(1'b0);
          wait_cycles(delay);
          hold_core_reset(edges);
        end
      join
      if (!result.must_error)
        fail("bench error: the core reset did not overlap the read");
      if (result.resp !== SLVERR || result.data !== 32'd0)
        fail($sformatf("read of %h across a core reset answered %b with %h", addr, result.resp, result.data));
    endtask

    // A one-edge core reset at each clk edge of an access's trip through the
    // crossing, from the edge that takes it to past its response. The reset
    // clears the staging register, so a write that slips past it shows.
    task core_reset_sweep(int delays);
      axi_result_t result;
      for (int delay = 0; delay < delays; delay++) begin
        fork
          axi_read(ADDR_ID, 0, result);
          begin
            wait_axi_request(1'b0);
            wait_cycles(delay);
            hold_core_reset(1);
          end
        join
        check_read_result(ADDR_ID, result);
        if (result.resp === OKAY && result.data !== TOWER_ID)
          fail($sformatf("read of ID cut %0d edges in answered %h", delay, result.data));
        reg_check(ADDR_LANES, lanes);

        fork
          axi_write(ADDR_STAGE + 16'h4, 32'h5A5A_0000 | delay, 4'hF, 0, 0, 0, result);
          begin
            wait_axi_request(1'b1);
            wait_cycles(delay);
            hold_core_reset(1);
          end
        join
        if (result.dropped || result.must_error && result.resp !== SLVERR)
          fail($sformatf("write cut %0d edges in by a core reset: dropped %b, answered %b",
                         delay, result.dropped, result.resp));
        reg_check_shadow(ADDR_STAGE + 16'h4);
      end
    endtask

    // After a core reset the registers hold their reset values and the hold
    // bit keeps new samples waiting.
    task check_after_core_reset(int waiting);
      reg_check(ADDR_CONTROL, 32'h1);
      check_status(status_value(1'b1, 1'b1, waiting, 0), 32'h000F_1F03);
      reg_check_shadow(ADDR_WINDOW);
      for (int i = 0; i < 12; i++)
        reg_check_shadow(ADDR_EXPERT_SCALE + 16'(4 * i));
      for (int i = 0; i < 8; i++)
        reg_check_shadow(ADDR_STAGE + 16'(4 * i));
      check_counters();
    endtask

    task test_core_reset();
      logic [511:0] features;
      int id;
      logic [31:0] data;
      bit valid;
      watchdog_cycles = 200000;
      start_bench();
      configure_random(2, 0);
      set_hold(1'b0);

      // Long reset in mid-traffic with a write outstanding. The sender then
      // goes on with beat 1 of a sample whose beat 0 the reset dropped.
      sink_ready_percent = 60;
      send_random_samples(4);
      wait_cycles(900);
      features = random_features();
      send_beat(1'b1, features[255:0]);
      send_beat(1'b0, features[511:256], cycle + 400);
      wait_beats_accepted(1, 2000);
      write_across_core_reset(ADDR_STAGE + 16'h8, 32'h1234_5678, 0, 24);
      wait_beats_accepted(0, 2000);
      send_random_samples(2);
      wait_cycles(1500);
      check_after_core_reset(2);
      if (framing_errors != 1)
        fail($sformatf("bench error: %0d framing errors modelled, 1 intended", framing_errors));
      load_random_scales(0);
      set_hold(1'b0);
      wait_drained(4000);

      // Accesses while rst_n is low, and one in the first cycle after it.
      fork
        pulse_core_reset(60, 1'b1);
        begin
          wait_cycles(6);
          reg_check(ADDR_ID, TOWER_ID);
          reg_write(ADDR_STAGE, 32'hCAFE_0001);
          reg_write_timed(ADDR_STAGE + 16'h4, 32'hCAFE_0002, 4'hF, 1'b0, 0, 8, 0);
          reg_write_timed(ADDR_STAGE + 16'h8, 32'hCAFE_0003, 4'hF, 1'b0, 8, 0, 0);
          reg_check(ADDR_SAMPLES_IN, 32'h0);
        end
      join
      reg_read(ADDR_CONTROL, data, valid);
      if (valid && data !== 32'h1)
        fail($sformatf("CONTROL reads %h right after a core reset", data));
      check_after_core_reset(0);

      // Single-edge resets between and on axi_clk edges while samples flow.
      load_random_scales(0);
      set_hold(1'b0);
      sink_ready_percent = 70;
      send_random_samples(4);
      wait_cycles(1300);
      read_across_core_reset(ADDR_CONTROL, 1, 1);
      reg_check(ADDR_ID, TOWER_ID);
      check_after_core_reset(0);
      load_random_scales(10);
      set_hold(1'b0);
      send_random_samples(3);
      wait_cycles(700);
      write_across_core_reset(ADDR_STAGE + 16'h1C, 32'h0BAD_F00D, 0, 1);
      reg_check(ADDR_STAGE + 16'h1C, 32'h0);
      check_after_core_reset(0);
      core_reset_sweep(10);
      check_after_core_reset(0);

      // A window command cut by the reset may or may not reach the macro, so
      // the word is written again afterwards.
      load_expert_word(77, data_random.word());
      write_stage_word(data_random.word());
      write_across_core_reset(ADDR_WINDOW, 32'h8000_0000 | 77, 1, 1);
      load_expert_word(77, data_random.word());

      // Stalled sink with two finished samples waiting: valid must fall at a
      // one-edge reset and not rise again, and stay low through a long one.
      load_random_scales(0);
      set_hold(1'b0);
      sink_ready_percent = 0;
      id = sample_ids;
      send_random_samples(3);
      wait_until_first_valid(id, 1500);
      wait_cycles(700);
      pulse_core_reset(1, 1'b0);
      wait_cycles(1500);
      check_after_core_reset(0);
      load_random_scales(0);
      set_hold(1'b0);
      id = sample_ids;
      send_random_samples(2);
      wait_until_first_valid(id, 1500);
      wait_cycles(100);
      pulse_core_reset(20, 1'b1);
      wait_cycles(200);
      check_after_core_reset(0);
      load_random_scales(0);
      set_hold(1'b0);
      id = sample_ids;
      send_random_samples(2);
      wait_until_first_valid(id, 1500);
      wait_cycles(100);
      sink_ready_percent = 100;
      wait_drained(3000);

      // One-edge resets while the sink drains finished samples, so that the
      // reset meets a beat being taken or assembled.
      for (int k = 0; k < 4; k++) begin
        load_random_scales(0);
        set_hold(1'b0);
        sink_ready_percent = 0;
        id = sample_ids;
        send_random_samples(2);
        wait_until_first_valid(id, 1500);
        wait_cycles(600);
        sink_ready_percent = 100;
        wait_cycles(2 * k + 1);
        pulse_core_reset(1, k % 2 == 1);
        wait_cycles(100);
        check_after_core_reset(0);
      end

      // Samples offered from within a reset, taken as soon as ready rises,
      // wait for the hold to clear and then use the reloaded configuration.
      load_random_scales(0);
      set_hold(1'b0);
      send_random_samples(2);
      wait_beats_accepted(2, 2000);
      do
        @(negedge vif.clk);
      while (vif.axi_clk !== 1'b0);
      vif.rst_n = 1'b0;
      source_flush = 1'b1;
      wait_cycles(2);
      send_random_samples(3);
      wait_cycles(1);
      vif.rst_n = 1'b1;
      wait_cycles(1200);
      check_after_core_reset(3);
      load_random_scales(0);
      reload_some_words(3);
      set_hold(1'b0);
      wait_drained(4000);
      check_counters();
    endtask

    // AXI RESET

    task pulse_axi_reset(int edges);
      axi_drive_point();
      vif.s_axi_aresetn = 1'b0;
      vif.s_axi_awvalid = 1'b0;
      vif.s_axi_wvalid = 1'b0;
      vif.s_axi_bready = 1'b0;
      vif.s_axi_arvalid = 1'b0;
      vif.s_axi_rready = 1'b0;
      repeat (edges)
        axi_drive_point();
      vif.s_axi_aresetn = 1'b1;
    endtask

    // A write cut by the AXI reset may or may not have reached the core, so
    // the register is read back and either value is taken.
    task write_across_axi_reset(int index, logic [31:0] data, int aw_delay, int w_delay,
                                          int b_delay, int wait_edges, int edges);
      axi_result_t result;
      logic [31:0] old_value;
      logic [31:0] value;
      bit valid;
      old_value = stage_shadow[index];
      fork
        axi_write(ADDR_STAGE + 16'(4 * index), data, 4'hF, aw_delay, w_delay, b_delay, result);
        begin
          repeat (wait_edges)
            axi_drive_point();
          pulse_axi_reset(edges);
        end
      join
      if (!result.dropped)
        fail("bench error: the AXI reset did not cut the write");
      reg_check(ADDR_ID, TOWER_ID);
      reg_read(ADDR_STAGE + 16'(4 * index), value, valid);
      if (valid && value !== old_value && value !== data)
        fail($sformatf("STAGE[%0d] reads %h after a cut write of %h over %h", index, value, data, old_value));
      if (valid)
        stage_shadow[index] = value;
    endtask

    task window_across_axi_reset(int index, int delay);
      axi_result_t result;
      fork
        axi_write(ADDR_WINDOW, 32'h8000_0000 | index, 4'hF, 0, 0, 0, result);
        begin
          wait_axi_request(1'b1);
          repeat (delay)
            axi_drive_point();
          pulse_axi_reset(1);
        end
      join
      if (!result.dropped)
        fail("bench error: the AXI reset did not cut the window command");
    endtask

    task read_across_axi_reset(logic [15:0] addr, int r_delay, int wait_edges, int edges);
      axi_result_t result;
      fork
        axi_read(addr, r_delay, result);
        begin
          repeat (wait_edges)
            axi_drive_point();
          pulse_axi_reset(edges);
        end
      join
      if (!result.dropped)
        fail("bench error: the AXI reset did not cut the read");
    endtask

    task test_axi_reset();
      int index;
      axi_result_t result;
      watchdog_cycles = 150000;
      start_bench();
      configure_random(2, 0);
      for (int i = 0; i < 8; i++)
        reg_write(ADDR_STAGE + 16'(4 * i), data_random.next());
      set_hold(1'b0);
      source_gap_percent = 30;
      sink_ready_percent = 60;
      send_random_samples(12);
      wait_cycles(300);

      // idle bus, long and single edge
      pulse_axi_reset(6);
      reg_check(ADDR_ID, TOWER_ID);
      pulse_axi_reset(1);
      reg_check_shadow(ADDR_STAGE + 16'h4);

      // write with its response pending, with its data withheld, and at once
      write_across_axi_reset(3, 32'hA5A5_0003, 0, 0, 40, 6, 4);
      write_across_axi_reset(4, 32'hA5A5_0004, 0, 60, 0, 3, 1);
      write_across_axi_reset(5, 32'hA5A5_0005, 0, 0, 0, 1, 1);
      write_across_axi_reset(6, 32'hA5A5_0006, 50, 0, 0, 2, 2);

      // Reads cut by the reset must not answer a later read.
      read_across_axi_reset(ADDR_SAMPLES_IN, 40, 6, 1);
      reg_check(ADDR_ID, TOWER_ID);
      read_across_axi_reset(ADDR_STAGE + 16'h4, 0, 1, 1);
      reg_check_shadow(ADDR_STAGE + 16'h8);
      read_across_axi_reset(ADDR_ID, 0, 2, 3);
      reg_check_shadow(ADDR_STAGE + 16'h1C);

      // both outstanding
      fork
        read_across_axi_reset(ADDR_CONTROL, 30, 4, 1);
        write_across_axi_reset(7, 32'hA5A5_0007, 0, 0, 30, 4, 1);
      join
      reg_check(ADDR_CONTROL, 32'h0);

      // A one-edge AXI reset at each step of a read's trip through the core.
      // The next read is offered in the first cycle after the reset and must
      // get its own answer, not the one the core gave the cut read.
      for (int delay = 0; delay < 6; delay++) begin
        fork
          axi_read(ADDR_ID, 12, result);
          begin
            wait_axi_request(1'b0);
            repeat (delay)
              axi_drive_point();
            pulse_axi_reset(1);
          end
        join
        if (!result.dropped)
          fail($sformatf("bench error: the AXI reset %0d cycles after the read did not cut it", delay));
        reg_check_shadow(ADDR_STAGE + 16'(4 * delay));
      end

      wait_drained(20000);
      check_counters();
      reg_check(ADDR_CONTROL, 32'h0);

      // A window command still running in the core when the AXI side resets
      // must not answer a later access. The word is written again after.
      hold_and_drain();
      for (int k = 0; k < 4; k++) begin
        index = data_random.range(0, EXPERT_WORDS - 1);
        write_stage_word(data_random.word());
        reg_check_shadow(ADDR_STAGE + 16'(4 * k));
        window_across_axi_reset(index, k / 2);
        reg_check(ADDR_ID, TOWER_ID);
        reg_check_shadow(ADDR_STAGE + 16'(4 * k + 4));
        load_expert_word(index, data_random.word());
      end
      set_hold(1'b0);
      send_random_samples(3);
      wait_drained(4000);
    endtask

    // CONFIGURATION

    task check_unmapped(logic [15:0] addr);
      reg_check(addr, 32'h0);
      reg_write(addr, 32'hFFFF_FFFF);
    endtask

    task test_config();
      logic [31:0] status;
      logic [31:0] data;
      bit valid;
      axi_result_t write_result;
      axi_result_t read_result;
      word_t word;
      int index;
      int id;
      watchdog_cycles = 200000;
      start_bench();

      // reset values and the read-only registers
      check_status(status_value(1'b1, 1'b1, 0, 0), '1);
      reg_check_shadow(ADDR_WINDOW);
      check_counters();
      for (int i = 0; i < 12; i++)
        reg_check(ADDR_EXPERT_SCALE + 16'(4 * i), 32'h0);
      for (int i = 0; i < 8; i++)
        reg_check(ADDR_STAGE + 16'(4 * i), 32'h0);
      reg_check(16'h0001, TOWER_ID);
      reg_check(16'h0002, TOWER_ID);
      reg_check(16'h0003, TOWER_ID);
      reg_check(16'h000F, 32'd4);
      for (logic [15:0] addr = ADDR_ID; addr <= ADDR_CONFIG_ERRORS; addr += 4)
        if (address_read_only(addr))
          reg_write(addr, 32'h0000_0000);
      reg_check(ADDR_ID, TOWER_ID);
      reg_check(ADDR_LANES, 32'd4);
      check_counters();

      // undecoded addresses
      check_unmapped(16'h0024);
      check_unmapped(16'h0038);
      check_unmapped(16'h003C);
      check_unmapped(16'h0070);
      check_unmapped(16'h007F);
      check_unmapped(16'h00A0);
      check_unmapped(16'h00FC);
      check_unmapped(16'h0100);
      check_unmapped(16'h1004);
      check_unmapped(16'h1040);
      check_unmapped(16'h1080);
      check_unmapped(16'h8020);
      check_unmapped(16'hFFFC);
      reg_check(ADDR_CONTROL, 32'h1);
      reg_check(ADDR_EXPERT_SCALE, 32'h0);
      reg_check(ADDR_STAGE, 32'h0);
      check_counters();

      // byte strobes and unnamed bits
      reg_write(ADDR_STAGE + 16'h8, 32'hAABB_CCDD, 4'b0101);
      reg_check_shadow(ADDR_STAGE + 16'h8);
      reg_write(ADDR_STAGE + 16'h8, 32'h1122_3344, 4'b1010);
      reg_check_shadow(ADDR_STAGE + 16'h8);
      reg_write(ADDR_STAGE + 16'h8, 32'h0000_0000, 4'b0000);
      reg_check(ADDR_STAGE + 16'h8, 32'h11BB_33DD);
      reg_write(ADDR_CONTROL, 32'h0000_0000, 4'b1110);
      reg_check(ADDR_CONTROL, 32'h1);
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
      reg_check(ADDR_CONTROL, 32'h1);
      reg_write(ADDR_EXPERT_SCALE + 16'h14, 32'hFFFF_FFFF, 4'b1100);
      reg_check(ADDR_EXPERT_SCALE + 16'h14, 32'h001F_0000);
      reg_write(ADDR_TASK_SCALE + 16'h8, 32'hFFFF_FFFF, 4'b0011);
      reg_check(ADDR_TASK_SCALE + 16'h8, 32'h0000_FFFF);
      reg_write(ADDR_TASK_SCALE + 16'h8, 32'hFFEE_DDCC, 4'b0110);
      reg_check_shadow(ADDR_TASK_SCALE + 16'h8);
      for (int i = 0; i < 12; i++) begin
        reg_write(ADDR_EXPERT_SCALE + 16'(4 * i), data_random.next(), 4'(data_random.range(0, 15)));
        reg_check_shadow(ADDR_EXPERT_SCALE + 16'(4 * i));
      end

      // load, then window read-back while held and idle
      configure_random(3, 10);
      for (int k = 0; k < 6; k++) begin
        bit gate;
        gate = k % 2 == 1;
        index = gate ? (k == 1 ? 63 : data_random.range(0, 62)) : (k == 0 ? 511 : data_random.range(0, 510));
        word = data_random.word();
        write_stage_word(word);
        reg_write(ADDR_WINDOW, {1'b1, 18'd0, gate, 3'd0, 9'(index)});
        reg_check_shadow(ADDR_WINDOW);
        write_stage_word(data_random.word());
        reg_write(ADDR_WINDOW, {1'b0, 18'd0, gate, 3'd0, 9'(index)}, 4'b0000);
        for (int i = 0; i < 8; i++)
          reg_check(ADDR_STAGE + 16'(4 * i), word[32 * i +: 32]);
      end
      reg_write(ADDR_WINDOW, 32'h7FFF_EFFF, 4'b0000);
      reg_check(ADDR_WINDOW, 32'h0000_01FF);
      for (int i = 0; i < 8; i++)
        reg_check_shadow(ADDR_STAGE + 16'(4 * i));
      reg_write(ADDR_WINDOW, 32'h8000_1040);
      reg_write(ADDR_WINDOW, 32'h0000_11FF);
      reg_check(ADDR_WINDOW, 32'h0000_01FF);
      check_counters();

      // write order and a read that meets a write
      reg_write_timed(ADDR_STAGE + 16'h10, 32'h5555_0001, 4'hF, 1'b0, 4, 0, 0);
      reg_check_shadow(ADDR_STAGE + 16'h10);
      reg_write_timed(ADDR_STAGE + 16'h10, 32'h5555_0002, 4'hF, 1'b0, 0, 4, 3);
      reg_check_shadow(ADDR_STAGE + 16'h10);
      for (int k = 0; k < 3; k++) begin
        data = data_random.next();
        fork
          axi_write(ADDR_STAGE + 16'h14, data, 4'hF, 0, 0, 0, write_result);
          axi_read(ADDR_STAGE + 16'h14, 0, read_result);
        join
        if (write_result.resp !== OKAY || read_result.resp !== OKAY || read_result.data !== data)
          fail($sformatf("read beside a write of %h: write %b, read %b with %h",
                         data, write_result.resp, read_result.resp, read_result.data));
        apply_write(ADDR_STAGE + 16'h14, data, 4'hF);
      end

      // Hold clear: configuration refused and counted, STAGE and CONTROL taken.
      set_hold(1'b0);
      check_status(status_value(1'b1, 1'b0, 0, 0), '1);
      reg_write(ADDR_EXPERT_SCALE + 16'h4, 32'h0012_3456);
      reg_write(ADDR_TASK_SCALE, 32'h0012_3456);
      reg_write(ADDR_WINDOW, 32'h8000_0005);
      reg_write(ADDR_WINDOW, 32'h0000_1003);
      reg_write(ADDR_WINDOW, 32'h8000_1041);
      reg_write(ADDR_STAGE + 16'h18, 32'h7777_0018);
      reg_check_shadow(ADDR_EXPERT_SCALE + 16'h4);
      reg_check_shadow(ADDR_TASK_SCALE);
      reg_check_shadow(ADDR_WINDOW);
      for (int i = 0; i < 8; i++)
        reg_check_shadow(ADDR_STAGE + 16'(4 * i));
      check_counters();

      // Scale and window writes while a sample computes are refused.
      id = sample_ids;
      send_random_samples(1);
      wait_beats_accepted(0, 200);
      wait_cycles(40);
      set_hold(1'b1);
      check_status(status_value(1'b0, 1'b1, 0, 0), 32'h3);
      reg_write_busy(ADDR_EXPERT_SCALE + 16'h8, 32'h0000_0001, 4'hF, 1'b1);
      reg_write_busy(ADDR_TASK_SCALE + 16'hC, 32'h0000_0001, 4'hF, 1'b1);
      reg_write_busy(ADDR_WINDOW, 32'h8000_1002, 4'hF, 1'b1);
      reg_write_busy(ADDR_WINDOW, 32'h0000_0102, 4'hF, 1'b1);
      reg_check_shadow(ADDR_EXPERT_SCALE + 16'h8);
      reg_check_shadow(ADDR_TASK_SCALE + 16'hC);
      reg_check_shadow(ADDR_STAGE);
      reg_check_shadow(ADDR_CONFIG_ERRORS);
      wait_until_first_valid(id, 1000);
      wait_cycles(16);
      check_status(status_value(1'b1, 1'b1, 0, 0), 32'h0000_1F03);
      idle_confirmed = 1'b1;
      wait_drained(200);
      load_random_scales(0);
      set_hold(1'b0);

      // A load while samples wait behind a full output buffer: no sample
      // starts until the hold is cleared, and each takes the configuration in
      // force at its start.
      sink_ready_percent = 0;
      send_random_samples(10);
      wait_beats_accepted(0, 2000);
      wait_cycles(8 * 576 + 400);
      check_status(status_value(1'b1, 1'b0, 2, 8), '1);
      hold_and_drain();
      sink_ready_percent = 50;
      for (int i = 0; i < GATE_WORDS; i++)
        load_gate_word(i, data_random.word());
      reload_some_words(12);
      load_random_scales(20);
      check_status(status_value(1'b1, 1'b1, 2, 0), '1);
      set_hold(1'b0);
      send_random_samples(2);
      wait_drained(6000);
      check_counters();
    endtask

    // FULL BUFFERS

    localparam int RACE_OFFSETS = 12;
    localparam int RACE_LEAD = 16;

    task test_buffers();
      int id;
      watchdog_cycles = 150000;
      start_bench();
      configure_random(2, 0);
      source_gap_percent = 0;

      // sample buffer full under hold
      send_random_samples(20);
      wait_beats_accepted(8, 2000);
      wait_cycles(300);
      if (samples_in != 16 || source_queue.size() != 8)
        fail($sformatf("%0d samples taken into the sample buffer, 16 expected", samples_in));
      check_status(status_value(1'b1, 1'b1, 16, 0), '1);

      // Output buffer full with the sink stalled: eight samples finish, no
      // further start, and the sample buffer fills again.
      sink_ready_percent = 0;
      set_hold(1'b0);
      send_random_samples(5);
      wait_cycles(9 * 576 + 600);
      if (samples_in != 24)
        fail($sformatf("%0d samples taken with both buffers full, 24 expected", samples_in));
      check_status(status_value(1'b1, 1'b0, 16, 8), '1);
      reg_check_shadow(ADDR_SAMPLES_IN);
      reg_check(ADDR_SAMPLES_OUT, 32'h0);

      // drain
      sink_ready_percent = 40;
      wait_drained(20 * 576 + 4000);
      check_status(status_value(1'b1, 1'b0, 0, 0), '1);
      check_counters();

      // The sink takes the last beat of one sample near the moment the next
      // sample writes its final byte, so that the early read of the next
      // first beat meets that byte at each step.
      sink_ready_percent = 100;
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        id = sample_ids;
        send_random_samples(2);
        wait_until_first_valid(id, 1500);
        sink_hold_last_until = first_valid_by_id[id] + 576 - RACE_LEAD + offset;
        wait_drained(3000);
      end
      sink_hold_last_until = 0;
      check_counters();
    endtask

    // RUN SELECTION

    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (test_name == "workload")
        test_workload();
      else if (test_name == "vectors")
        test_vectors();
      else if (test_name == "stalls")
        test_stalls();
      else if (test_name == "core_reset")
        test_core_reset();
      else if (test_name == "axi_reset")
        test_axi_reset();
      else if (test_name == "config")
        test_config();
      else if (test_name == "buffers")
        test_buffers();
      else
        fail($sformatf("unknown test %s", test_name));
      end_bench();
    endtask

  endclass

endpackage
