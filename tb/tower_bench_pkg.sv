`timescale 1ns/1ps

package tower_bench_pkg;

  import mmoe_ref_pkg::*;

  // REGISTER MAP

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_LANES          = 16'h000C;
  localparam logic [15:0] ADDR_SAMPLES_IN     = 16'h0010;
  localparam logic [15:0] ADDR_SAMPLES_OUT    = 16'h0014;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0018;
  localparam logic [15:0] ADDR_CONFIG_ERRORS  = 16'h001C;
  localparam logic [15:0] ADDR_WINDOW         = 16'h0020;
  localparam logic [15:0] ADDR_EXPERT_SCALE   = 16'h0040;
  localparam logic [15:0] ADDR_TASK_SCALE     = 16'h0060;
  localparam logic [15:0] ADDR_STAGE          = 16'h0080;

  localparam logic [31:0] TOWER_ID = 32'h4D4D_4F45;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // An access issued this many clk edges after the last core reset edge may
  // still see the reset indication of the core, so SLVERR is taken as well.
  localparam longint RESET_GRACE_EDGES = 6;
  localparam int AXI_TIMEOUT = 3000;

  // RANDOM NUMBERS

  // Xorshift generator. Each agent owns one, so the order in which a
  // simulator runs processes at one time step does not change what a test
  // sends.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed_value);
      state = seed_value == 0 ? 64'h9E37_79B9_7F4A_7C15 : seed_value;
      repeat (20)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction

    function logic [255:0] word();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // TYPES

  typedef struct packed {
    logic [511:0] features;
    logic [3:0][255:0] expected;
    bit bound;
    longint arrival;
    int id;
  } pending_t;

  typedef struct packed {
    logic first;
    logic [255:0] data;
    longint earliest;
  } beat_t;

  typedef struct packed {
    logic [1:0] resp;
    logic [31:0] data;
    bit dropped;
    bit must_error;
    bit may_error;
    bit core_reset_seen;
  } axi_result_t;

  typedef struct packed {
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int address_delay;
    int data_delay;
    int response_delay;
    bit busy;
    bit checked;
  } axi_request_t;

  // HARNESS

  // Drives and watches the ports of one tower. Tests extend it. Kept in a
  // class so that each task is compiled once however often tests call it.
  class tower_bench;

    virtual tower_if vif;
    string test_name = "";
    int seed = 1;
    int errors = 0;
    int max_errors = 1;
    bit finished = 1'b0;
    longint watchdog_cycles = 400000;
    longint cycle = 0;
    int lanes = 4;

    random_source data_random;
    random_source source_random;
    random_source sink_random;

    // reset edges seen, so an access can tell whether a reset hit it
    longint core_reset_edges = 0;
    longint last_core_reset_edge = -1000;
    longint axi_reset_edges = 0;

    // shadow of the tower
    word_t expert_image [EXPERT_WORDS];
    word_t gate_image [GATE_WORDS];
    bit expert_loaded [EXPERT_WORDS];
    bit gate_loaded [GATE_WORDS];
    logic [31:0] scale_shadow [12];
    logic [31:0] stage_shadow [8];
    logic [31:0] window_shadow = '0;
    bit hold_shadow = 1'b1;
    bit idle_confirmed = 1'b1;
    bit [31:0] samples_in = 0;
    bit [31:0] samples_out = 0;
    bit [31:0] framing_errors = 0;
    bit [31:0] config_errors = 0;

    // scoreboard
    pending_t pending [$];
    logic [3:0][255:0] expected_override [$];
    int next_beat = 0;
    int sample_ids = 0;
    int samples_checked = 0;
    longint arrival_by_id [int];
    longint first_valid_by_id [int];
    bit intake_second = 1'b0;
    logic [255:0] intake_held = '0;

    // source and sink
    beat_t source_queue [$];
    int source_gap_percent = 0;
    int sink_ready_percent = 100;
    longint sink_hold_last_until = 0;   // beat 3 waits until this cycle
    bit source_taken = 1'b0;
    bit source_flush = 1'b0;

    // monitor
    bit core_judging = 1'b0;
    bit core_reset_1 = 1'b0;
    bit core_reset_2 = 1'b0;
    longint last_accept = 0;

    // AXI agents
    axi_request_t write_queue [$];
    axi_request_t read_queue [$];
    axi_result_t write_results [int];
    axi_result_t read_results [int];
    int writes_queued = 0;
    int writes_done = 0;
    int reads_queued = 0;
    int reads_done = 0;
    int write_requests = 0;
    int read_requests = 0;
    bit axi_jitter = 1'b0;
    realtime last_drive_point = -1.0;

    function new(virtual tower_if bus);
      vif = bus;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", max_errors));
      seed_generators(seed);
      foreach (expert_loaded[i])
        expert_loaded[i] = 1'b0;
      foreach (gate_loaded[i])
        gate_loaded[i] = 1'b0;
      foreach (scale_shadow[i])
        scale_shadow[i] = '0;
      foreach (stage_shadow[i])
        stage_shadow[i] = '0;
    endfunction

    function void seed_generators(int value);
      data_random = new(64'h2545_F491_4F6C_DD1D ^ {32'd0, value} * 64'd6364136223846793005);
      source_random = new(64'h9E37_79B9_7F4A_7C15 ^ {32'd0, value} * 64'd1442695040888963407);
      sink_random = new(64'hD1B5_4A32_D192_ED03 ^ {32'd0, value} * 64'd3202034522624059733);
    endfunction

    // ERRORS AND END OF RUN

    // The simulator may run on to the next time step after $finish, so
    // nothing is printed after the verdict.
    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      if (errors == 0 && vif.checker_errors == 0) begin
        $display("%0d samples checked, %0d cycles", samples_checked, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in the bench, %0d in the port checker", errors, vif.checker_errors);
      end
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      if (finished)
        return;
      $display("ERROR at %0t, cycle %0d, test %s: %s", $time, cycle, test_name, message);
      if (errors + int'(vif.checker_errors) >= max_errors)
        finish_run();
    endfunction

    function void note(string text);
      if (!finished)
        $display("%s", text);
    endfunction

    // PROCESSES

    task start();
      fork
        count_edges();
        count_axi_edges();
        drive_streams();
        monitor();
        write_agent();
        read_agent();
      join_none
    endtask

    task count_edges();
      forever begin
        @(posedge vif.clk);
        cycle++;
        if (vif.rst_n !== 1'b1) begin
          core_reset_edges++;
          last_core_reset_edge = cycle;
        end
        if (cycle > watchdog_cycles) begin
          fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
          finish_run();
        end
        if (vif.checker_errors != 0 && errors + int'(vif.checker_errors) >= max_errors)
          finish_run();
      end
    endtask

    task count_axi_edges();
      forever begin
        @(posedge vif.axi_clk);
        if (vif.s_axi_aresetn !== 1'b1)
          axi_reset_edges++;
      end
    endtask

    // SCOREBOARD

    function void bind_sample(int index);
      logic [3:0][255:0] beats;
      logic [3:0][7:0][7:0] logits;
      logic [3:0][7:0][7:0] gates;
      logic [7:0][31:0][7:0] experts;
      foreach (expert_loaded[i])
        if (!expert_loaded[i]) begin
          fail($sformatf("bench error: expert word %0d used before it was loaded", i));
          return;
        end
      foreach (gate_loaded[i])
        if (!gate_loaded[i]) begin
          fail($sformatf("bench error: gate word %0d used before it was loaded", i));
          return;
        end
      tower_model::compute_sample(pending[index].features, expert_image, gate_image, scale_shadow,
                                  beats, logits, gates, experts);
      if (expected_override.size() != 0) begin
        if (expected_override[0] !== beats)
          fail($sformatf("sample %0d: the vector file and the bench model disagree", pending[index].id));
        beats = expected_override.pop_front();
      end
      pending[index].expected = beats;
      pending[index].bound = 1'b1;
    endfunction

    function void bind_waiting();
      foreach (pending[i])
        if (!pending[i].bound)
          bind_sample(i);
    endfunction

    function void sample_complete(logic [255:0] beat0, logic [255:0] beat1);
      pending_t entry;
      entry = '0;
      entry.features = {beat1, beat0};
      entry.arrival = cycle;
      entry.id = sample_ids;
      arrival_by_id[sample_ids] = cycle;
      sample_ids++;
      samples_in++;
      pending.push_back(entry);
      if (!hold_shadow)
        bind_sample(pending.size() - 1);
    endfunction

    // Framing rule of the intake, applied to every accepted beat.
    function void intake_beat(logic first, logic [255:0] data);
      if (!intake_second) begin
        if (first) begin
          intake_held = data;
          intake_second = 1'b1;
        end else begin
          framing_errors++;
        end
      end else if (!first) begin
        sample_complete(intake_held, data);
        intake_second = 1'b0;
      end else begin
        framing_errors++;
        intake_held = data;
      end
    endfunction

    // rst_n drops every sample and clears the core registers. Weights survive.
    function void core_reset_model();
      pending.delete();
      expected_override.delete();
      next_beat = 0;
      intake_second = 1'b0;
      foreach (scale_shadow[i])
        scale_shadow[i] = '0;
      foreach (stage_shadow[i])
        stage_shadow[i] = '0;
      window_shadow = '0;
      hold_shadow = 1'b1;
      idle_confirmed = 1'b1;
      samples_in = 0;
      samples_out = 0;
      framing_errors = 0;
      config_errors = 0;
    endfunction

    // SOURCE AND SINK

    task drive_streams();
      forever begin
        @(negedge vif.clk);
        if (source_taken || source_flush) begin
          if (source_taken && source_queue.size() != 0)
            void'(source_queue.pop_front());
          if (source_flush)
            source_queue.delete();
          source_taken = 1'b0;
          source_flush = 1'b0;
          vif.sample_in_valid = 1'b0;
        end
        if (!vif.sample_in_valid) begin
          if (source_queue.size() != 0 && cycle >= source_queue[0].earliest
              && !source_random.percent(source_gap_percent)) begin
            vif.sample_in_valid = 1'b1;
            vif.sample_in_first = source_queue[0].first;
            vif.sample_in_data = source_queue[0].data;
          end else begin
            vif.sample_in_first = source_random.next() % 2 == 1;
            vif.sample_in_data = source_random.word();
          end
        end
        vif.task_out_ready = sink_random.percent(sink_ready_percent);
        if (vif.task_out_valid === 1'b1 && vif.task_out_task === 2'd3 && cycle < sink_hold_last_until)
          vif.task_out_ready = 1'b0;
      end
    endtask

    function void send_beat(logic first, logic [255:0] data, longint earliest = 0);
      beat_t beat;
      beat.first = first;
      beat.data = data;
      beat.earliest = earliest;
      source_queue.push_back(beat);
    endfunction

    function void send_sample(logic [511:0] features, longint earliest = 0);
      send_beat(1'b1, features[255:0], earliest);
      send_beat(1'b0, features[511:256], earliest);
    endfunction

    function logic [511:0] random_features();
      logic [511:0] features;
      features = {data_random.word(), data_random.word()};
      case (data_random.range(0, 19))
        0: features = '0;
        1: features = {64{8'h80}};
        2: features = {64{8'h7F}};
        3: features = {32{16'h807F}};
        default: ;
      endcase
      return features;
    endfunction

    function void send_random_samples(int count);
      for (int i = 0; i < count; i++)
        send_sample(random_features());
    endfunction

    // MONITOR

    function int buffer_upper_bound();
      int count;
      count = intake_second ? 1 : 0;
      foreach (pending[i])
        if (!first_valid_by_id.exists(pending[i].id))
          count++;
      return count;
    endfunction

    function void take_output_beat();
      if (vif.task_out_task !== next_beat[1:0])
        fail($sformatf("sample %0d: beat %0d carries task %0d", pending[0].id, next_beat, vif.task_out_task));
      else if (vif.task_out_data !== pending[0].expected[next_beat])
        fail($sformatf("sample %0d task %0d:\n  expected %h\n  seen     %h",
                       pending[0].id, next_beat, pending[0].expected[next_beat], vif.task_out_data));
      next_beat++;
      if (next_beat == 4) begin
        next_beat = 0;
        samples_out++;
        samples_checked++;
        void'(pending.pop_front());
      end
    endfunction

    // Runs a quarter period before each rising clk edge and sees the
    // handshakes that edge will complete.
    task monitor();
      bit reset_now;
      bit quiet;
      forever begin
        @(posedge vif.sample_clk);
        reset_now = vif.rst_n !== 1'b1;
        quiet = core_reset_1 || core_reset_2;
        if (quiet)
          core_judging = 1'b1;

        // input stream
        if (vif.sample_in_valid && vif.sample_in_ready === 1'b1) begin
          source_taken = 1'b1;
          last_accept = cycle;
          if (!reset_now)
            intake_beat(vif.sample_in_first, vif.sample_in_data);
        end

        // Ready may stay low for four cycles after a beat, while the buffer
        // is full and during reset, and for nothing else.
        if (core_judging && !quiet && vif.sample_in_ready !== 1'b1 && cycle - last_accept > 4
            && buffer_upper_bound() < 16)
          fail($sformatf("sample_in_ready low %0d cycles after the last beat with at most %0d samples held",
                         cycle - last_accept, buffer_upper_bound()));

        // output stream
        if (core_judging && !quiet && vif.task_out_valid === 1'b1) begin
          if (pending.size() == 0)
            fail("task_out_valid with no sample in the tower");
          else if (!pending[0].bound)
            fail($sformatf("sample %0d gives output although it arrived while held", pending[0].id));
          else begin
            if (next_beat == 0 && !first_valid_by_id.exists(pending[0].id))
              first_valid_by_id[pending[0].id] = cycle;
            if (vif.task_out_ready)
              take_output_beat();
          end
        end

        if (reset_now)
          core_reset_model();
        if (quiet || reset_now)
          last_accept = cycle - 100;
        core_reset_2 = core_reset_1;
        core_reset_1 = reset_now;
      end
    endtask

    // AXI4-LITE MASTER

    // A clk falling edge after which axi_clk rises.
    task axi_drive_point();
      do
        @(negedge vif.clk);
      while (vif.axi_clk !== 1'b0);
      last_drive_point = $realtime;
    endtask

    // An access queued at the drive point where the last one ended starts
    // there, which keeps back-to-back accesses one AXI cycle apart.
    task axi_start_point();
      if ($realtime != last_drive_point)
        axi_drive_point();
    endtask

    function bit axi_reset_since(longint edges);
      return vif.s_axi_aresetn !== 1'b1 || axi_reset_edges != edges;
    endfunction

    // Tests queue their accesses to one write agent and one read agent, so a
    // write and a read can meet on the bus.
    task write_agent();
      axi_request_t request;
      axi_result_t result;
      logic [1:0] expected;
      bit refused_config;
      longint axi_resets;
      longint core_resets_at_issue;
      longint core_resets_before;
      longint issue_edge;
      bit aw_done;
      bit w_done;
      bit aw_fire;
      bit w_fire;
      bit b_seen;
      bit b_fire;
      int count;
      forever begin
        wait (write_queue.size() != 0);
        request = write_queue[0];
        result = '0;
        if (axi_jitter) begin
          request.address_delay += data_random.range(0, 2);
          request.data_delay += data_random.range(0, 2);
          request.response_delay += data_random.range(0, 2);
        end
        axi_start_point();
        axi_resets = axi_reset_edges;
        core_resets_at_issue = core_reset_edges;
        issue_edge = cycle + 1;

        // address and data
        aw_done = 1'b0;
        w_done = 1'b0;
        count = 0;
        while (!(aw_done && w_done)) begin
          if (axi_reset_since(axi_resets)) begin
            result.dropped = 1'b1;
            break;
          end
          vif.s_axi_awaddr = request.addr;
          vif.s_axi_awprot = request.addr[4:2];
          vif.s_axi_awvalid = !aw_done && count >= request.address_delay;
          vif.s_axi_wdata = request.data;
          vif.s_axi_wstrb = request.strb;
          vif.s_axi_wvalid = !w_done && count >= request.data_delay;
          aw_fire = vif.s_axi_awvalid && vif.s_axi_awready === 1'b1;
          w_fire = vif.s_axi_wvalid && vif.s_axi_wready === 1'b1;
          if ((aw_done || aw_fire) && (w_done || w_fire)) begin
            write_requests++;
            expected = write_response(request.addr, request.data, request.busy, refused_config);
            core_resets_at_issue = core_reset_edges;
            issue_edge = cycle + 1;
          end
          axi_drive_point();
          aw_done = aw_done || aw_fire;
          w_done = w_done || w_fire;
          count++;
          if (count > AXI_TIMEOUT) begin
            fail($sformatf("write to %h not accepted", request.addr));
            result.dropped = 1'b1;
            break;
          end
        end
        vif.s_axi_awvalid = 1'b0;
        vif.s_axi_wvalid = 1'b0;

        // response
        b_seen = 1'b0;
        count = 0;
        core_resets_before = core_reset_edges;
        while (!result.dropped) begin
          if (axi_reset_since(axi_resets)) begin
            result.dropped = 1'b1;
            break;
          end
          vif.s_axi_bready = count >= request.response_delay;
          if (vif.s_axi_bvalid === 1'b1 && !b_seen) begin
            b_seen = 1'b1;
            result.must_error = core_resets_before != core_resets_at_issue;
          end
          b_fire = vif.s_axi_bvalid === 1'b1 && vif.s_axi_bready;
          result.resp = vif.s_axi_bresp;
          core_resets_before = core_reset_edges;
          axi_drive_point();
          if (b_fire && !axi_reset_since(axi_resets))
            break;
          count++;
          if (count > AXI_TIMEOUT) begin
            fail($sformatf("no write response from %h", request.addr));
            result.dropped = 1'b1;
          end
        end
        vif.s_axi_bready = 1'b0;
        result.core_reset_seen = core_reset_edges != core_resets_at_issue;
        result.may_error = result.must_error || issue_edge - last_core_reset_edge <= RESET_GRACE_EDGES;
        if (request.checked)
          check_write_result(request.addr, request.data, request.strb, expected, refused_config, result);
        write_results[writes_done] = result;
        void'(write_queue.pop_front());
        writes_done++;
      end
    endtask

    task read_agent();
      axi_request_t request;
      axi_result_t result;
      longint axi_resets;
      longint core_resets_at_issue;
      longint core_resets_before;
      longint issue_edge;
      bit ar_fire;
      bit r_seen;
      bit r_fire;
      int count;
      forever begin
        wait (read_queue.size() != 0);
        request = read_queue[0];
        result = '0;
        if (axi_jitter)
          request.response_delay += data_random.range(0, 2);
        axi_start_point();
        axi_resets = axi_reset_edges;
        core_resets_at_issue = core_reset_edges;
        issue_edge = cycle + 1;

        // address
        count = 0;
        forever begin
          if (axi_reset_since(axi_resets)) begin
            result.dropped = 1'b1;
            break;
          end
          vif.s_axi_araddr = request.addr;
          vif.s_axi_arprot = ~request.addr[4:2];
          vif.s_axi_arvalid = 1'b1;
          ar_fire = vif.s_axi_arready === 1'b1;
          if (ar_fire) begin
            read_requests++;
            core_resets_at_issue = core_reset_edges;
            issue_edge = cycle + 1;
          end
          axi_drive_point();
          if (ar_fire)
            break;
          count++;
          if (count > AXI_TIMEOUT) begin
            fail($sformatf("read of %h not accepted", request.addr));
            result.dropped = 1'b1;
            break;
          end
        end
        vif.s_axi_arvalid = 1'b0;

        // data
        r_seen = 1'b0;
        count = 0;
        core_resets_before = core_reset_edges;
        while (!result.dropped) begin
          if (axi_reset_since(axi_resets)) begin
            result.dropped = 1'b1;
            break;
          end
          vif.s_axi_rready = count >= request.response_delay;
          if (vif.s_axi_rvalid === 1'b1 && !r_seen) begin
            r_seen = 1'b1;
            result.must_error = core_resets_before != core_resets_at_issue;
          end
          r_fire = vif.s_axi_rvalid === 1'b1 && vif.s_axi_rready;
          result.resp = vif.s_axi_rresp;
          result.data = vif.s_axi_rdata;
          core_resets_before = core_reset_edges;
          axi_drive_point();
          if (r_fire && !axi_reset_since(axi_resets))
            break;
          count++;
          if (count > AXI_TIMEOUT) begin
            fail($sformatf("no read data from %h", request.addr));
            result.dropped = 1'b1;
          end
        end
        vif.s_axi_rready = 1'b0;
        result.core_reset_seen = core_reset_edges != core_resets_at_issue;
        result.may_error = result.must_error || issue_edge - last_core_reset_edge <= RESET_GRACE_EDGES;
        if (request.checked)
          check_read_result(request.addr, result);
        read_results[reads_done] = result;
        void'(read_queue.pop_front());
        reads_done++;
      end
    endtask

    task queue_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                     input int address_delay, input int data_delay, input int response_delay,
                     input bit busy, input bit checked, output axi_result_t result);
      axi_request_t request;
      int ticket;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      request.address_delay = address_delay;
      request.data_delay = data_delay;
      request.response_delay = response_delay;
      request.busy = busy;
      request.checked = checked;
      ticket = writes_queued++;
      write_queue.push_back(request);
      wait (writes_done > ticket);
      result = write_results[ticket];
      write_results.delete(ticket);
    endtask

    task queue_read(input logic [15:0] addr, input int response_delay, input bit checked,
                    output axi_result_t result);
      axi_request_t request;
      int ticket;
      request = '0;
      request.addr = addr;
      request.response_delay = response_delay;
      request.checked = checked;
      ticket = reads_queued++;
      read_queue.push_back(request);
      wait (reads_done > ticket);
      result = read_results[ticket];
      read_results.delete(ticket);
    endtask

    // Unchecked accesses, for tests that judge the result themselves.
    task axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                   input int address_delay, input int data_delay, input int response_delay,
                   output axi_result_t result);
      queue_write(addr, data, strb, address_delay, data_delay, response_delay, 1'b0, 1'b0, result);
    endtask

    task axi_read(input logic [15:0] addr, input int response_delay, output axi_result_t result);
      queue_read(addr, response_delay, 1'b0, result);
    endtask

    // REGISTER MODEL

    function bit address_mapped(logic [15:0] addr);
      logic [15:0] word;
      word = {addr[15:2], 2'b00};
      return word <= ADDR_WINDOW
          || (word >= ADDR_EXPERT_SCALE && word < ADDR_TASK_SCALE + 16)
          || (word >= ADDR_STAGE && word < ADDR_STAGE + 32);
    endfunction

    function bit address_read_only(logic [15:0] addr);
      logic [15:0] word;
      word = {addr[15:2], 2'b00};
      return word == ADDR_ID || word == ADDR_STATUS || word == ADDR_LANES
          || (word >= ADDR_SAMPLES_IN && word <= ADDR_CONFIG_ERRORS);
    endfunction

    function bit address_config(logic [15:0] addr);
      logic [15:0] word;
      word = {addr[15:2], 2'b00};
      return word == ADDR_WINDOW || (word >= ADDR_EXPERT_SCALE && word < ADDR_TASK_SCALE + 16);
    endfunction

    // Access rules in their order. The caller states whether the array is
    // busy, which the bench cannot always know.
    function logic [1:0] write_response(logic [15:0] addr, logic [31:0] data, bit busy,
                                        output bit refused_config);
      refused_config = 1'b0;
      if (!address_mapped(addr) || address_read_only(addr))
        return SLVERR;
      if ({addr[15:2], 2'b00} == ADDR_WINDOW && data[12] && data[8:0] >= 64)
        return SLVERR;
      if (address_config(addr) && (!hold_shadow || busy)) begin
        refused_config = 1'b1;
        return SLVERR;
      end
      return OKAY;
    endfunction

    function logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
      for (int i = 0; i < 4; i++)
        if (strb[i])
          old_value[8 * i +: 8] = data[8 * i +: 8];
      return old_value;
    endfunction

    function word_t stage_word();
      return {stage_shadow[7], stage_shadow[6], stage_shadow[5], stage_shadow[4],
              stage_shadow[3], stage_shadow[2], stage_shadow[1], stage_shadow[0]};
    endfunction

    function void apply_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [15:0] word;
      int index;
      word_t image_word;
      word = {addr[15:2], 2'b00};
      if (word == ADDR_CONTROL) begin
        if (strb[0] && !data[0] && hold_shadow) begin
          hold_shadow = 1'b0;
          idle_confirmed = 1'b0;
          bind_waiting();
        end else if (strb[0] && data[0]) begin
          hold_shadow = 1'b1;
        end
      end else if (word >= ADDR_EXPERT_SCALE && word < ADDR_TASK_SCALE + 16) begin
        index = int'(word - ADDR_EXPERT_SCALE) / 4;
        scale_shadow[index] = merge_bytes(scale_shadow[index], data, strb) & 32'h001F_FFFF;
      end else if (word >= ADDR_STAGE && word < ADDR_STAGE + 32) begin
        index = int'(word - ADDR_STAGE) / 4;
        stage_shadow[index] = merge_bytes(stage_shadow[index], data, strb);
      end else if (word == ADDR_WINDOW) begin
        window_shadow = data & 32'h8000_11FF;
        if (data[31] && data[12]) begin
          gate_image[data[5:0]] = stage_word();
          gate_loaded[data[5:0]] = 1'b1;
        end else if (data[31]) begin
          expert_image[data[8:0]] = stage_word();
          expert_loaded[data[8:0]] = 1'b1;
        end else begin
          image_word = data[12] ? gate_image[data[5:0]] : expert_image[data[8:0]];
          for (int i = 0; i < 8; i++)
            stage_shadow[i] = image_word[32 * i +: 32];
        end
      end
    endfunction

    function logic [31:0] shadow_value(logic [15:0] addr);
      logic [15:0] word;
      word = {addr[15:2], 2'b00};
      if (!address_mapped(addr))
        return '0;
      case (word)
        ADDR_ID:             return TOWER_ID;
        ADDR_CONTROL:        return {31'd0, hold_shadow};
        ADDR_LANES:          return lanes;
        ADDR_SAMPLES_IN:     return samples_in;
        ADDR_SAMPLES_OUT:    return samples_out;
        ADDR_FRAMING_ERRORS: return framing_errors;
        ADDR_CONFIG_ERRORS:  return config_errors;
        ADDR_WINDOW:         return window_shadow;
        default: ;
      endcase
      if (word >= ADDR_EXPERT_SCALE && word < ADDR_TASK_SCALE + 16)
        return scale_shadow[int'(word - ADDR_EXPERT_SCALE) / 4];
      if (word >= ADDR_STAGE)
        return stage_shadow[int'(word - ADDR_STAGE) / 4];
      return 'x;
    endfunction

    // REGISTER ACCESS

    // An access that a core reset overlapped must end with SLVERR and has no
    // effect on the shadow.
    function void check_write_result(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                                     logic [1:0] expected, bit refused_config, axi_result_t result);
      if (result.dropped)
        fail($sformatf("write to %h dropped", addr));
      else if (result.must_error) begin
        if (result.resp !== SLVERR)
          fail($sformatf("write to %h during a core reset answered %b", addr, result.resp));
      end else if (result.may_error && result.resp === SLVERR) begin
      end else if (result.resp !== expected) begin
        fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, result.resp, expected));
      end else if (!result.core_reset_seen) begin
        if (expected == OKAY)
          apply_write(addr, data, strb);
        else if (refused_config)
          config_errors++;
      end
    endfunction

    function void check_read_result(logic [15:0] addr, axi_result_t result);
      logic [1:0] expected;
      expected = address_mapped(addr) ? OKAY : SLVERR;
      if (result.dropped)
        fail($sformatf("read of %h dropped", addr));
      else if (result.must_error && result.resp !== SLVERR)
        fail($sformatf("read of %h during a core reset answered %b", addr, result.resp));
      else if (result.may_error && result.resp === SLVERR) begin
      end else if (result.resp !== expected)
        fail($sformatf("read of %h answered %b, expected %b", addr, result.resp, expected));
      if (result.resp === SLVERR && result.data !== 32'd0)
        fail($sformatf("read of %h with SLVERR returned %h", addr, result.data));
    endfunction

    task reg_write_timed(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, bit busy,
                         int address_delay, int data_delay, int response_delay);
      axi_result_t result;
      queue_write(addr, data, strb, address_delay, data_delay, response_delay, busy, 1'b1, result);
    endtask

    task reg_write_busy(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, bit busy);
      reg_write_timed(addr, data, strb, busy, 0, 0, 0);
    endtask

    task reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      if (address_config(addr) && hold_shadow && !idle_confirmed)
        fail($sformatf("bench error: write to %h while the array may be busy", addr));
      reg_write_timed(addr, data, strb, 1'b0, 0, 0, 0);
    endtask

    // valid is set when the data can be judged, after an OKAY read.
    task reg_read(input logic [15:0] addr, output logic [31:0] data, output bit valid);
      axi_result_t result;
      queue_read(addr, 0, 1'b1, result);
      data = result.data;
      valid = !result.dropped && result.resp === OKAY && address_mapped(addr);
    endtask

    task reg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      bit valid;
      reg_read(addr, data, valid);
      if (valid && (data & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    task reg_check_shadow(logic [15:0] addr);
      reg_check(addr, shadow_value(addr));
    endtask

    task read_status(output logic [31:0] status);
      bit valid;
      reg_read(ADDR_STATUS, status, valid);
      if (!valid)
        fail("STATUS not readable");
    endtask

    task check_status(logic [31:0] expected, logic [31:0] mask);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) !== (expected & mask))
        fail($sformatf("STATUS %h, expected %h under mask %h", status, expected, mask));
    endtask

    function logic [31:0] status_value(bit idle, bit hold, int waiting, int complete);
      return {12'd0, 4'(complete), 3'd0, 5'(waiting), 6'd0, hold, idle};
    endfunction

    task check_counters();
      reg_check_shadow(ADDR_SAMPLES_IN);
      reg_check_shadow(ADDR_SAMPLES_OUT);
      reg_check_shadow(ADDR_FRAMING_ERRORS);
      reg_check_shadow(ADDR_CONFIG_ERRORS);
    endtask

    // CONFIGURATION

    task write_stage_word(word_t word);
      for (int i = 0; i < 8; i++)
        if (stage_shadow[i] !== word[32 * i +: 32])
          reg_write(ADDR_STAGE + 16'(4 * i), word[32 * i +: 32]);
    endtask

    task load_expert_word(int index, word_t word);
      write_stage_word(word);
      reg_write(ADDR_WINDOW, 32'h8000_0000 | index);
    endtask

    task load_gate_word(int index, word_t word);
      write_stage_word(word);
      reg_write(ADDR_WINDOW, 32'h8000_1000 | index);
    endtask

    task load_scales(logic [31:0] scales [12]);
      for (int i = 0; i < 12; i++)
        reg_write(ADDR_EXPERT_SCALE + 16'(4 * i), scales[i]);
    endtask

    task set_hold(bit hold);
      reg_write(ADDR_CONTROL, {31'd0, hold});
    endtask

    task wait_idle();
      logic [31:0] status;
      int polls;
      polls = 0;
      forever begin
        read_status(status);
        if (status[0] === 1'b1)
          break;
        polls++;
        if (polls > 400) begin
          fail("STATUS.IDLE never rose");
          break;
        end
      end
    endtask

    // Samples still in the sample buffer once the array is idle have not
    // started, so they take the configuration in force when the hold is
    // cleared.
    task hold_and_drain();
      logic [31:0] status;
      int waiting;
      set_hold(1'b1);
      wait_idle();
      read_status(status);
      if (status[1] !== 1'b1)
        fail($sformatf("STATUS %h shows HOLD clear", status));
      waiting = status[12:8];
      if (waiting + status[19:16] != pending.size())
        fail($sformatf("STATUS %h counts %0d waiting and %0d finished samples, the bench holds %0d",
                       status, waiting, status[19:16], pending.size()));
      for (int i = pending.size() - waiting; i < pending.size(); i++)
        if (i >= 0) begin
          if (first_valid_by_id.exists(pending[i].id))
            fail($sformatf("sample %0d counted as waiting after it gave output", pending[i].id));
          pending[i].bound = 1'b0;
        end
      idle_confirmed = 1'b1;
    endtask

    function logic [31:0] random_scale(bit gate, int extreme_percent);
      logic [15:0] scale;
      int shift;
      scale = 16'h8000 | 16'(data_random.next());
      shift = gate ? data_random.range(25, 27) : data_random.range(24, 26);
      if (data_random.percent(extreme_percent))
        case (data_random.range(0, 5))
          0: begin
            scale = 16'h0000;
            shift = data_random.range(0, 31);
          end
          1: begin
            scale = 16'hFFFF;
            shift = 0;
          end
          2: begin
            scale = 16'hFFFF;
            shift = 31;
          end
          3: begin
            scale = 16'h0001;
            shift = 0;
          end
          4: shift = data_random.range(12, 18);
          default: shift = data_random.range(28, 31);
        endcase
      return {11'd0, 5'(shift), scale};
    endfunction

    task load_random_scales(int extreme_percent);
      logic [31:0] scales [12];
      for (int i = 0; i < 12; i++)
        scales[i] = random_scale(i >= 8, extreme_percent);
      load_scales(scales);
    endtask

    // Consecutive words share all but a few staging registers when changes
    // is below 8, which keeps the load short.
    task load_random_weights(int changes);
      word_t word;
      word = data_random.word();
      for (int i = 0; i < EXPERT_WORDS + GATE_WORDS; i++) begin
        for (int k = 0; k < changes; k++)
          word[32 * data_random.range(0, 7) +: 32] = data_random.next();
        if (i < EXPERT_WORDS)
          load_expert_word(i, word);
        else
          load_gate_word(i - EXPERT_WORDS, word);
      end
    endtask

    task configure_random(int changes, int extreme_percent);
      load_random_weights(changes);
      load_random_scales(extreme_percent);
    endtask

    task reload_some_words(int count);
      for (int i = 0; i < count; i++)
        if (data_random.range(0, 3) == 0)
          load_gate_word(data_random.range(0, GATE_WORDS - 1), data_random.word());
        else
          load_expert_word(data_random.range(0, EXPERT_WORDS - 1), data_random.word());
    endtask

    // WAITING

    task wait_cycles(int cycles);
      repeat (cycles)
        @(negedge vif.clk);
    endtask

    task wait_drained(int limit);
      longint start;
      start = cycle;
      while ((pending.size() != 0 || source_queue.size() != 0) && cycle - start < limit)
        @(negedge vif.clk);
      if (pending.size() != 0 || source_queue.size() != 0)
        fail($sformatf("%0d samples and %0d beats still pending after %0d cycles",
                       pending.size(), source_queue.size(), limit));
    endtask

    task wait_until_first_valid(int id, int limit);
      longint start;
      start = cycle;
      while (!first_valid_by_id.exists(id) && cycle - start < limit)
        @(negedge vif.clk);
      if (!first_valid_by_id.exists(id))
        fail($sformatf("no output from sample %0d within %0d cycles", id, limit));
    endtask

    task wait_beats_accepted(int remaining, int limit);
      longint start;
      start = cycle;
      while (source_queue.size() > remaining && cycle - start < limit)
        @(negedge vif.clk);
      if (source_queue.size() > remaining)
        fail($sformatf("%0d beats still unsent after %0d cycles", source_queue.size(), limit));
    endtask

    // RESETS

    task reset_both(int cycles);
      @(negedge vif.clk);
      vif.rst_n = 1'b0;
      vif.s_axi_aresetn = 1'b0;
      repeat (cycles)
        @(negedge vif.clk);
      vif.rst_n = 1'b1;
      vif.s_axi_aresetn = 1'b1;
      repeat (4)
        @(negedge vif.clk);
    endtask

    // Reset, then the registers that tell what is attached.
    task start_bench();
      logic [31:0] value;
      bit valid;
      start();
      reset_both(8);
      note($sformatf("test %s, seed %0d, clk period %0d ps", test_name, seed, vif.period_ps));
      reg_check(ADDR_ID, TOWER_ID);
      reg_check(ADDR_CONTROL, 32'h1);
      reg_read(ADDR_LANES, value, valid);
      if (!valid || value < 2 || value > 4)
        fail($sformatf("LANES reads %h", value));
      else if (value != lanes)
        fail($sformatf("LANES reads %0d, the bench was built for %0d", value, lanes));
    endtask

    // Every run ends here: no sample may be left inside.
    task end_bench();
      wait_cycles(20);
      if (pending.size() != 0)
        fail($sformatf("%0d samples never came out", pending.size()));
      finish_run();
    endtask

  endclass

endpackage
