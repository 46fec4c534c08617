// AXI4-Lite front end that hands one access at a time to the core domain.
module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,       // reset port, for the port flops
  input  logic        axi_rst_q_n,         // registered AXI reset

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_write_data,
  output logic [3:0]  req_strobe,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_read_data,
  input  logic        core_up
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic port_reset;

  assign port_reset = !s_axi_aresetn | !axi_rst_q_n;

  // ADDRESS AND DATA HOLDING
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done = s_axi_bvalid & s_axi_bready;
  assign r_done = s_axi_rvalid & s_axi_rready;

  // A channel stays full until its response has been taken.
  assign aw_full_next = (aw_full | aw_take) & !b_done;
  assign w_full_next = (w_full | w_take) & !b_done;
  assign ar_full_next = (ar_full | ar_take) & !r_done;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take)
      write_address <= s_axi_awaddr;
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take)
      read_address <= s_axi_araddr;
  end

  always_ff @(posedge axi_clk) begin
    if (port_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !aw_full_next;
      s_axi_wready <= !w_full_next;
      s_axi_arready <= !ar_full_next;
    end
  end

  // CORE REQUEST
  // Four-phase handshake with the core domain. A new request is raised only
  // while the core's response flag is low, and a write waiting together with
  // a read goes first.
  logic write_waiting;
  logic read_waiting;
  logic issue_write;
  logic issue_read;
  logic answered;
  logic core_down;

  assign write_waiting = aw_full & w_full & !s_axi_bvalid & !(req_valid & req_write);
  assign read_waiting = ar_full & !s_axi_rvalid & !(req_valid & !req_write);
  assign core_down = !core_up;
  assign issue_write = !req_valid & !resp_valid & core_up & write_waiting;
  assign issue_read = !req_valid & !resp_valid & core_up & read_waiting & !write_waiting;
  assign answered = req_valid & resp_valid & core_up;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q_n)
      req_valid <= 1'b0;
    else if (issue_write | issue_read)
      req_valid <= 1'b1;
    else if (answered | core_down)
      req_valid <= 1'b0;
  end

  always_ff @(posedge axi_clk) begin
    if (issue_write) begin
      req_write <= 1'b1;
      req_address <= write_address;
      req_write_data <= write_data;
      req_strobe <= write_strobe;
    end else if (issue_read) begin
      req_write <= 1'b0;
      req_address <= read_address;
    end
  end

  // RESPONSES
  // While the core is down every waiting or outstanding access ends with
  // SLVERR at once.
  logic write_answer;
  logic read_answer;
  logic write_refused;
  logic read_refused;

  assign write_answer = answered & req_write;
  assign read_answer = answered & !req_write;
  assign write_refused = core_down & aw_full & w_full & !s_axi_bvalid;
  assign read_refused = core_down & ar_full & !s_axi_rvalid;

  always_ff @(posedge axi_clk) begin
    if (port_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_refused) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= SLVERR;
    end else if (write_answer) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= resp_error ? SLVERR : OKAY;
    end else if (b_done) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (port_reset) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_refused) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= 32'd0;
    end else if (read_answer) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= resp_error ? SLVERR : OKAY;
      s_axi_rdata <= resp_error ? 32'd0 : resp_read_data;
    end else if (r_done) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
