`timescale 1ns/1ps

module mmoe_tower_tb;

  import tower_tests_pkg::*;

  tower_if bus ();

  mmoe_tower dut (
    .clk             (bus.clk),
    .rst_n           (bus.rst_n),
    .axi_clk         (bus.axi_clk),
    .s_axi_aresetn   (bus.s_axi_aresetn),
    .sample_in_data  (bus.sample_in_data),
    .sample_in_first (bus.sample_in_first),
    .sample_in_valid (bus.sample_in_valid),
    .sample_in_ready (bus.sample_in_ready),
    .task_out_data   (bus.task_out_data),
    .task_out_task   (bus.task_out_task),
    .task_out_valid  (bus.task_out_valid),
    .task_out_ready  (bus.task_out_ready),
    .s_axi_awaddr    (bus.s_axi_awaddr),
    .s_axi_awprot    (bus.s_axi_awprot),
    .s_axi_awvalid   (bus.s_axi_awvalid),
    .s_axi_awready   (bus.s_axi_awready),
    .s_axi_wdata     (bus.s_axi_wdata),
    .s_axi_wstrb     (bus.s_axi_wstrb),
    .s_axi_wvalid    (bus.s_axi_wvalid),
    .s_axi_wready    (bus.s_axi_wready),
    .s_axi_bresp     (bus.s_axi_bresp),
    .s_axi_bvalid    (bus.s_axi_bvalid),
    .s_axi_bready    (bus.s_axi_bready),
    .s_axi_araddr    (bus.s_axi_araddr),
    .s_axi_arprot    (bus.s_axi_arprot),
    .s_axi_arvalid   (bus.s_axi_arvalid),
    .s_axi_arready   (bus.s_axi_arready),
    .s_axi_rdata     (bus.s_axi_rdata),
    .s_axi_rresp     (bus.s_axi_rresp),
    .s_axi_rvalid    (bus.s_axi_rvalid),
    .s_axi_rready    (bus.s_axi_rready),
    .scan_en         (bus.scan_en),
    .scan_in         (bus.scan_in),
    .scan_out        (bus.scan_out)
  );

  tower_port_checker #(
    .SCHEDULE_CHECKS (1'b1)
  ) u_port_checker (
    .clk             (bus.clk),
    .axi_clk         (bus.axi_clk),
    .sample_clk      (bus.sample_clk),
    .rst_n           (bus.rst_n),
    .s_axi_aresetn   (bus.s_axi_aresetn),
    .sample_in_first (bus.sample_in_first),
    .sample_in_valid (bus.sample_in_valid),
    .sample_in_ready (bus.sample_in_ready),
    .task_out_data   (bus.task_out_data),
    .task_out_task   (bus.task_out_task),
    .task_out_valid  (bus.task_out_valid),
    .task_out_ready  (bus.task_out_ready),
    .s_axi_awaddr    (bus.s_axi_awaddr),
    .s_axi_awvalid   (bus.s_axi_awvalid),
    .s_axi_awready   (bus.s_axi_awready),
    .s_axi_wdata     (bus.s_axi_wdata),
    .s_axi_wstrb     (bus.s_axi_wstrb),
    .s_axi_wvalid    (bus.s_axi_wvalid),
    .s_axi_wready    (bus.s_axi_wready),
    .s_axi_bresp     (bus.s_axi_bresp),
    .s_axi_bvalid    (bus.s_axi_bvalid),
    .s_axi_bready    (bus.s_axi_bready),
    .s_axi_arvalid   (bus.s_axi_arvalid),
    .s_axi_arready   (bus.s_axi_arready),
    .s_axi_rdata     (bus.s_axi_rdata),
    .s_axi_rresp     (bus.s_axi_rresp),
    .s_axi_rvalid    (bus.s_axi_rvalid),
    .s_axi_rready    (bus.s_axi_rready),
    .errors          (bus.checker_errors)
  );

  tower_tests bench;

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
