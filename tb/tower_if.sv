`timescale 1ns/1ps

interface tower_if;

  // CLOCKS

  real period_ns = 0.941;
  int period_ps;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sample_clk = 1'b0;

  // Inputs change at the falling clk edge and every port is sampled a quarter
  // period before the rising edge, so gate-level cells never race the bench.
  // axi_clk toggles at every rising clk edge.
  initial begin
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps - period_ps / 2;
    forever begin
      #(real'(low_ps / 2) / 1000.0);
      sample_clk = 1'b1;
      #(real'(low_ps - low_ps / 2) / 1000.0);
      sample_clk = 1'b0;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // PORTS

  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  logic [255:0] sample_in_data = '0;
  logic sample_in_first = 1'b0;
  logic sample_in_valid = 1'b0;
  wire sample_in_ready;
  wire [255:0] task_out_data;
  wire [1:0] task_out_task;
  wire task_out_valid;
  logic task_out_ready = 1'b0;

  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire [31:0] checker_errors;

endinterface
