`timescale 1ns/100fs
module counter_case_tb;

// @DESIGN@

  localparam real CLK_PERIOD = 0.941;
  localparam real SHIFT_STEP = 2.0;    // ns between scan_in change, rising and falling edge
  localparam real SETTLE = 0.1;        // inputs change this long after the sampling edge
  localparam int TIMEOUT = 200;        // cycles for any one handshake
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [CHAINS-1:0] unloaded [LONGEST];
  logic [CHAINS-1:0] stream [LONGEST];

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // FUNCTIONAL CLOCKS
  // axi_clk is clk divided by two, rising with it. The clocks stop only low, after a
  // whole axi_clk cycle, so that shifting starts from a known phase.
  logic run_clocks = 1'b0;
  logic clocks_running = 1'b0;

  always begin
    wait (run_clocks);
    clocks_running = 1'b1;
    while (run_clocks) begin
      clk = 1'b1;
      axi_clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = 1'b0;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
    clocks_running = 1'b0;
  end

  task automatic stop_clocks;
    run_clocks = 1'b0;
    wait (!clocks_running);
    #(SHIFT_STEP);
  endtask

  task automatic start_clocks;
    #(SHIFT_STEP);
    run_clocks = 1'b1;
    @(posedge clk);
    #(SETTLE);
  endtask

  // SCAN
  // Both clocks pulse together in shift. Where a chain passes from axi_clk to clk,
  // its lockup latch keeps the old bit while both clocks are high.
  task automatic shift_pulse;
    #(SHIFT_STEP);
    clk = 1'b1;
    axi_clk = 1'b1;
    #(SHIFT_STEP);
    clk = 1'b0;
    axi_clk = 1'b0;
    #(SHIFT_STEP);
  endtask

  task automatic unload_chains;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      unloaded[cycle] = scan_out;
      scan_in = '0;
      shift_pulse();
    end
    scan_en = 1'b0;
  endtask

  task automatic load_chains;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      scan_in = stream[cycle];
      shift_pulse();
    end
    scan_in = '0;
    scan_en = 1'b0;
  endtask

  function automatic logic [WIDTH-1:0] unloaded_counter(input int counter);
    logic [WIDTH-1:0] value;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      value[bit_index] = unloaded[bit_cycle[counter][bit_index]][bit_chain[counter][bit_index]]
                         ^ bit_flip[counter][bit_index];
    return value;
  endfunction

  // A chain shorter than the longest takes its own bits in the last cycles of the load.
  // Every bit goes back as unloaded, so the state is that of the unload, except the
  // counter bits, which take their start values.
  task automatic build_stream;
    int chain;
    int cycle;
    for (cycle = 0; cycle < LONGEST; cycle++)
      for (chain = 0; chain < CHAINS; chain++)
        stream[cycle][chain] = cycle < LONGEST - chain_length[chain] ? 1'b0
          : unloaded[cycle - (LONGEST - chain_length[chain])][chain] ^ chain_inverting[chain];
    for (int counter = 0; counter < COUNTERS; counter++)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        chain = bit_chain[counter][bit_index];
        cycle = bit_cycle[counter][bit_index] + LONGEST - chain_length[chain];
        stream[cycle][chain] = counter_start[counter][bit_index] ^ bit_flip[counter][bit_index]
                               ^ chain_inverting[chain];
      end
  endtask

  // AXI4-LITE
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken = 0;
    bit data_taken = 0;
    int cycles = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      #(SETTLE);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (++cycles > TIMEOUT) fail($sformatf("write to %h not taken", address));
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++cycles > TIMEOUT) fail($sformatf("no write response from %h", address));
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    #(SETTLE);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++cycles > TIMEOUT) fail($sformatf("read of %h not taken", address));
    end while (s_axi_arready !== 1'b1);
    #(SETTLE);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++cycles > TIMEOUT) fail($sformatf("no read data from %h", address));
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    #(SETTLE);
    s_axi_rready = 1'b0;
  endtask

  task automatic read_counters(input string step);
    logic [31:0] value;
    logic [1:0] response;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      axi_read(counter_offset[counter], value, response);
      if (response !== OKAY)
        fail($sformatf("read of %s ended with %b", counter_name[counter], response));
      $display("COUNTER %s %s %h", counter_name[counter], step, value);
    end
  endtask

  // ERRORS AT THE PORTS
  // Beats with sample_in_first low while the intake expects beat 0 are discarded
  // and counted.
  task automatic framing_errors(output int count);
    int cycles = 0;
    count = 0;
    sample_in_data = '0;
    sample_in_first = 1'b0;
    sample_in_valid = 1'b1;
    while (count < ERRORS) begin
      @(posedge clk);
      if (sample_in_ready === 1'b1) count++;
      if (++cycles > TIMEOUT) fail("sample-in beats not taken");
    end
    #(SETTLE);
    sample_in_valid = 1'b0;
  endtask

  // With HOLD clear every scale write is refused and counted
  task automatic config_errors(output int count);
    logic [1:0] response;
    count = 0;
    axi_write(16'h0004, 32'h0, response);
    if (response !== OKAY) fail($sformatf("write of CONTROL ended with %b", response));
    for (int write = 0; write < ERRORS; write++) begin
      axi_write(write % 2 ? 16'h0060 + 16'(4 * write) : 16'h0040 + 16'(4 * write), 32'h0001_0100, response);
      if (response !== SLVERR) fail($sformatf("scale write %0d with HOLD clear ended with %b", write, response));
      count++;
    end
  endtask

  // SEQUENCE
  initial begin
    int made [COUNTERS];
    load_tables();
    idle_inputs();
    clk = 1'b0;
    axi_clk = 1'b0;
    start_clocks();
    repeat (8) @(posedge axi_clk);
    #(SETTLE);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (16) @(posedge axi_clk);
    stop_clocks();

    unload_chains();
    for (int counter = 0; counter < COUNTERS; counter++)
      $display("COUNTER %s reset %h", counter_name[counter], unloaded_counter(counter));
    build_stream();
    load_chains();
    start_clocks();
    read_counters("loaded");

    framing_errors(made[0]);
    config_errors(made[1]);
    repeat (8) @(posedge axi_clk);
    #(SETTLE);
    for (int counter = 0; counter < COUNTERS; counter++)
      $display("COUNTER %s errors %0d", counter_name[counter], made[counter]);
    read_counters("read");

    stop_clocks();
    unload_chains();
    for (int counter = 0; counter < COUNTERS; counter++)
      $display("COUNTER %s unloaded %h", counter_name[counter], unloaded_counter(counter));
    $display("BENCH END");
    $finish;
  end

endmodule
