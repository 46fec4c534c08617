`timescale 1ns/1ps

module tower_port_checker (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         sample_in_valid,
  input  logic         sample_in_ready,
  input  logic [255:0] task_out_data,
  input  logic [1:0]   task_out_task,
  input  logic         task_out_valid,
  input  logic         task_out_ready,
  input  logic         s_axi_awvalid,
  input  logic         s_axi_awready,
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
    core_reset_2 = core_reset_1;
    core_reset_1 = reset_now;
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
