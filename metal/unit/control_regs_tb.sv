// Unit test of the saturating error counters of control_regs, run near the top of each counter.
`timescale 1ns / 1ps

module control_regs_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam logic [15:0] COUNTER_ADDRESS [2] = '{16'h0018, 16'h001C};
  localparam logic [15:0] EXPERT_SCALE_ADDRESS = 16'h0040;
  localparam logic [15:0] SAMPLES_IN_ADDRESS = 16'h0010;
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam int BELOW_TOP = 4;             // counts left when the climb starts
  localparam int ERRORS_AT_TOP = 6;
  localparam int RESPONSE_CYCLES = 50;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int FRAMING = 0;
  localparam int CONFIG = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic axi_rst_q_n = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic [15:0]  req_address = '0;
  logic [31:0]  req_write_data = '0;
  logic [3:0]   req_strobe = 4'hF;
  logic         resp_valid;
  logic         resp_error;
  logic [31:0]  resp_read_data;
  logic         core_up;

  logic         idle = 1'b0;
  logic         framing_error = 1'b0;
  logic         hold;

  logic [127:0] expert_scale;
  logic [39:0]  expert_shift;
  logic [63:0]  task_scale;
  logic [19:0]  task_shift;
  logic         window_start;
  logic         window_write;
  logic         window_gate;
  logic [8:0]   window_index;
  logic [255:0] stage;

  always #(CLK_PERIOD / 2) clk = !clk;

  // The tower registers rst_n once before the register file sees it
  always_ff @(posedge clk)
    rst_q_n <= rst_n;

  control_regs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q_n         (rst_q_n),
    .axi_rst_q_n     (axi_rst_q_n),
    .scan_en         (1'b0),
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
    .stored_samples  (5'd0),
    .output_samples  (4'd0),
    .sample_complete (1'b0),
    .sample_sent     (1'b0),
    .framing_error   (framing_error),
    .requant_clip    (8'd0),
    .requant_pass    (1'b0),
    .output_clip     (4'd0),
    .hold            (hold),
    .expert_scale    (expert_scale),
    .expert_shift    (expert_shift),
    .task_scale      (task_scale),
    .task_shift      (task_shift),
    .window_start    (window_start),
    .window_write    (window_write),
    .window_gate     (window_gate),
    .window_index    (window_index),
    .window_busy     (1'b0),
    .window_done     (1'b0),
    .window_data     (256'd0),
    .stage           (stage)
  );

  // EXPECTED COUNTS
  logic [31:0] expected [2] = '{32'd0, 32'd0};
  int checks = 0;
  int failures = 0;
  string counter_name [2] = '{"FRAMING_ERRORS", "CONFIG_ERRORS"};

  function automatic logic [31:0] counted(logic [31:0] count);
    return count === ALL_ONES ? ALL_ONES : count + 32'd1;
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) begin
      failures++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // REQUEST HANDSHAKE
  task automatic access(bit write, logic [15:0] address, logic [31:0] data,
                        output logic error, output logic [31:0] read_data);
    int wait_cycles;
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_address = address;
    req_write_data = data;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (resp_valid !== 1'b1 && wait_cycles < RESPONSE_CYCLES);
    check(resp_valid === 1'b1, $sformatf("no response to the access of %h", address));
    error = resp_error;
    read_data = resp_read_data;
    req_valid = 1'b0;
    wait_cycles = 0;
    while (resp_valid !== 1'b0 && wait_cycles < RESPONSE_CYCLES) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(resp_valid === 1'b0, $sformatf("the response to %h never fell", address));
  endtask

  task automatic check_counter(int which, string when);
    logic error;
    logic [31:0] value;
    access(1'b0, COUNTER_ADDRESS[which], 32'd0, error, value);
    check(error === 1'b0, $sformatf("read of %s answered with an error %s", counter_name[which], when));
    check(value === expected[which], $sformatf("%s reads %h, expected %h %s",
                                               counter_name[which], value, expected[which], when));
  endtask

  task automatic check_counters(string when);
    check_counter(FRAMING, when);
    check_counter(CONFIG, when);
  endtask

  // ERROR SOURCES
  // A configuration write is refused while HOLD is set and the tower is not
  // idle, which holds from the core reset on.
  task automatic make_error(int which);
    logic error;
    logic [31:0] unused;
    if (which == FRAMING) begin
      @(negedge clk);
      framing_error = 1'b1;
      @(negedge clk);
      framing_error = 1'b0;
    end else begin
      access(1'b1, EXPERT_SCALE_ADDRESS, 32'h0012_3456, error, unused);
      check(error === 1'b1, "refused configuration write answered without an error");
    end
    expected[which] = counted(expected[which]);
  endtask

  // The preset is forced and released between clock edges, so the counter
  // register keeps it until its next load. A force takes no automatic
  // variable, hence the module-level copy.
  logic [31:0] preset_value;

  task automatic preset(int which, logic [31:0] value);
    @(negedge clk);
    preset_value = value;
    if (which == FRAMING) begin
      force dut.framing_errors = preset_value;
      #0 release dut.framing_errors;
    end else begin
      force dut.config_errors = preset_value;
      #0 release dut.config_errors;
    end
    expected[which] = value;
  endtask

  task automatic core_reset(int cycles);
    int wait_cycles;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    wait_cycles = 0;
    while (core_up !== 1'b1 && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(core_up === 1'b1, "core_up did not rise after the core reset");
    expected = '{32'd0, 32'd0};
  endtask

  // TESTS
  // Counting below the top, for both counters.
  task automatic test_counting(int which);
    logic error;
    logic [31:0] unused;
    for (int k = 0; k < 3; k++) begin
      make_error(which);
      check_counters($sformatf("after %0d errors from reset", k + 1));
    end

    // Accesses that count nothing
    idle = 1'b1;
    access(1'b1, EXPERT_SCALE_ADDRESS, 32'h0000_0001, error, unused);
    check(error === 1'b0, "configuration write while held and idle refused");
    idle = 1'b0;
    access(1'b1, SAMPLES_IN_ADDRESS, 32'h0000_0001, error, unused);
    check(error === 1'b1, "write to a read-only register accepted");
    check_counters("after accesses that are not configuration errors");
  endtask

  // Every value one bit short of all ones must still count, so that a
  // detect that misses any one bit is found.
  task automatic test_one_bit_short(int which);
    logic [31:0] value;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = ALL_ONES ^ (32'd1 << bit_index);
      preset(which, value);
      make_error(which);
      check_counter(which, $sformatf("after one error from %h", value));
    end
    preset(which, 32'h0000_FFFF);
    make_error(which);
    check_counter(which, "after one error from 0000ffff");
  endtask

  task automatic test_top(int which);
    preset(which, ALL_ONES - 32'(BELOW_TOP));
    check_counters("at the preset below the top");
    for (int k = 0; k < BELOW_TOP; k++) begin
      make_error(which);
      check_counters($sformatf("after %0d errors from the preset", k + 1));
    end
    check(expected[which] === ALL_ONES, "bench error: the climb did not end at the top");
    for (int k = 0; k < ERRORS_AT_TOP; k++) begin
      make_error(which);
      check_counters($sformatf("after %0d errors at the top", k + 1));
    end
  endtask

  // A framing error in each of several cycles in a row, across the top
  task automatic test_framing_burst();
    preset(FRAMING, ALL_ONES - 32'd2);
    @(negedge clk);
    framing_error = 1'b1;
    repeat (5)
      @(negedge clk);
    framing_error = 1'b0;
    expected[FRAMING] = ALL_ONES;
    check_counters("after a burst of five framing errors from two below the top");
  endtask

  // One counter at the top must not stop the other
  task automatic test_independence();
    preset(FRAMING, ALL_ONES);
    preset(CONFIG, 32'd5);
    make_error(CONFIG);
    make_error(FRAMING);
    check_counters("with FRAMING_ERRORS at the top");
    preset(CONFIG, ALL_ONES);
    preset(FRAMING, 32'd5);
    make_error(FRAMING);
    make_error(CONFIG);
    check_counters("with CONFIG_ERRORS at the top");
  endtask

  task automatic test_reset(int which, int cycles);
    preset(which, ALL_ONES);
    make_error(which);
    check_counter(which, "at the top before a core reset");
    core_reset(cycles);
    check_counters($sformatf("after a core reset of %0d cycles from the top", cycles));
    make_error(which);
    check_counters("after one error following the core reset");
  endtask

  // MAIN
  initial begin
    repeat (4)
      @(negedge clk);
    axi_rst_q_n = 1'b1;
    core_reset(4);
    check(hold === 1'b1, "HOLD is not set after the core reset");
    check_counters("after the first core reset");

    for (int which = FRAMING; which <= CONFIG; which++) begin
      test_counting(which);
      test_one_bit_short(which);
      test_top(which);
      test_reset(which, 1);
      test_top(which);
      test_reset(which, 3);
    end
    test_framing_burst();
    test_independence();
    core_reset(1);
    check_counters("after the last core reset");

    $display("checks: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("CONTROL_REGS UNIT PASS");
    end else begin
      $error("%0d of %0d checks failed", failures, checks);
      $display("CONTROL_REGS UNIT FAIL: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    $error("watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("CONTROL_REGS UNIT FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
