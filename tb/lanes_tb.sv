`timescale 1ns/1ps

module mmoe_tower_lanes_tb #(
  parameter int LANES = 4
);

  import mmoe_ref_pkg::*;
  import tower_bench_pkg::*;

  tower_if bus ();

  mmoe_tower #(
    .LANES_PER_GROUP (LANES)
  ) dut (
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
    .LANES_PER_GROUP (LANES),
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
    .s_axi_awvalid   (bus.s_axi_awvalid),
    .s_axi_awready   (bus.s_axi_awready),
    .s_axi_awaddr    (bus.s_axi_awaddr),
    .s_axi_wvalid    (bus.s_axi_wvalid),
    .s_axi_wdata     (bus.s_axi_wdata),
    .s_axi_wstrb     (bus.s_axi_wstrb),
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

  // Samples stream back to back, and the first beats leave one start
  // interval apart once the sample buffer holds the next sample.
  tower_bench bench;

  initial begin
    int first_id;
    int cycles;
    longint interval;
    bench = new(bus);
    bench.test_name = $sformatf("lanes%0d", LANES);
    bench.lanes = LANES;
    bench.watchdog_cycles = 100000;
    bench.start_bench();
    cycles = cycles_per_sample(bench.lanes);
    bench.configure_random(3, 10);
    bench.set_hold(1'b0);
    bench.sink_ready_percent = 90;
    first_id = bench.sample_ids;
    bench.send_random_samples(6);
    bench.wait_drained(8 * cycles + 2000);
    for (int id = first_id + 2; id < first_id + 6; id++) begin
      interval = bench.first_valid_by_id[id] - bench.first_valid_by_id[id - 1];
      if (interval != cycles)
        bench.fail($sformatf("samples %0d and %0d left %0d cycles apart, %0d expected at %0d lanes",
                             id - 1, id, interval, cycles, LANES));
    end
    bench.note($sformatf("FIGURE lanes_%0d_cycles_per_sample %0d", LANES, interval));
    bench.end_bench();
  end

endmodule
