// Four-state check that reset alone brings every handshake output of the tower out of X, also after resets in mid-sample and mid-access.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0003;
  localparam logic [31:0] STATUS_IN_SAMPLE = 32'h0001_0100;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam int SAMPLE_CYCLES = 100;
  localparam int CORE_RESET_CYCLES = 3;
  localparam int AXI_RESET_CYCLES = 2;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  logic [255:0] sample_in_data = '0;
  logic         sample_in_first = 1'b0;
  logic         sample_in_valid = 1'b0;
  logic         sample_in_ready;
  logic [255:0] task_out_data;
  logic [1:0]   task_out_task;
  logic         task_out_valid;
  logic         task_out_ready = 1'b1;

  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int errors = 0;

  mmoe_tower dut (.*);

  // CLOCKS
  // axi_clk rises with every second clk edge.
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(CLK_PERIOD) axi_clk = ~axi_clk;

  // CHECKS
  function automatic void check_known(string what, logic [3:0] value);
    if ($isunknown(value)) begin
      $error("%t: %s is unknown (%b)", $realtime, what, value);
      errors++;
    end
  endfunction

  task automatic check_outputs(string phase);
    check_known({phase, " core handshake"}, {sample_in_ready, task_out_valid, 2'b00});
    check_known({phase, " AXI handshake"}, {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready});
    check_known({phase, " AXI read valid"}, {s_axi_rvalid, 3'b000});
    if (task_out_valid === 1'b1 || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
      $error("%t: %s a valid output is high with nothing sent", $realtime, phase);
      errors++;
    end
  endtask

  // ACCESSES
  task automatic read_status(logic [31:0] expected);
    @(negedge axi_clk);
    s_axi_araddr = STATUS_ADDRESS;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    if ($isunknown({s_axi_rresp, s_axi_rdata}) || s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      $error("STATUS read gave %h with response %b, expected %h OKAY", s_axi_rdata, s_axi_rresp, expected);
      errors++;
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00) begin
      $error("write of %h to %h answered %b", data, address, s_axi_bresp);
      errors++;
    end
    @(negedge axi_clk);
  endtask

  task automatic send_beat(logic first);
    @(negedge clk);
    sample_in_first = first;
    sample_in_data = {8{$urandom()}};
    sample_in_valid = 1'b1;
    do @(posedge clk); while (sample_in_ready !== 1'b1);
    @(negedge clk);
    sample_in_valid = 1'b0;
  endtask

  // STIMULUS
  initial begin
    repeat (2) @(posedge axi_clk);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      check_outputs("in reset");
    end
    @(negedge axi_clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // STATUS read through both clock domains
    read_status(STATUS_AFTER_RESET);

    // CORE RESET IN MID-SAMPLE
    // The weights are unknown, so the sample carries X data, but no control
    // output may follow it.
    write_register(CONTROL_ADDRESS, 32'h0);
    send_beat(1'b1);
    send_beat(1'b0);
    read_status(STATUS_IN_SAMPLE);
    repeat (SAMPLE_CYCLES) begin
      @(negedge clk);
      check_outputs("in the sample");
    end
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(negedge clk);
      check_outputs("in the core reset");
    end
    rst_n = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_outputs("after the core reset");
    end
    read_status(STATUS_AFTER_RESET);

    // AXI RESET IN MID-ACCESS
    @(negedge axi_clk);
    s_axi_araddr = STATUS_ADDRESS;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (AXI_RESET_CYCLES) @(negedge axi_clk);
    s_axi_aresetn = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_outputs("after the AXI reset");
    end
    read_status(STATUS_AFTER_RESET);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + 3 * WATCH_CYCLES + SAMPLE_CYCLES + 8000));
    $error("watchdog: the STATUS read never completed");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
