// AXI4-Lite front end on axi_clk with the request handshake into the core.
module sgm_axil_slave (
  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        pin_reset,        // reset pin stage, ahead of rst
  output logic        req_take,
  output logic        req_write,
  output logic [9:0]  req_addr,         // word address, AXI bits 11:2
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  output logic        req_cancel,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        irq_level,

  // AXI4-Lite side
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CORE RESET FLAG
  // The flag is set from the pin stage and held through the core reset, so
  // the AXI side sees the reset before the core registers clear.
  logic core_flag;
  logic flag_ack;

  always_ff @(posedge clk) begin
    if (rst | pin_reset) begin
      core_flag <= 1'b1;
    end else if (flag_ack) begin
      core_flag <= 1'b0;
    end
  end

  // The acknowledge is not cleared by the AXI reset, so a core reset that
  // ends during an AXI reset does not hold READY low after the AXI reset.
  always_ff @(posedge axi_clk) begin
    flag_ack <= core_flag;
  end

  // CORE SIDE TAKE
  logic req_valid;
  logic req_seen;
  logic take;

  always_ff @(posedge clk) begin
    req_seen <= req_valid;
  end

  assign take = req_valid & ~req_seen & ~rst & ~core_flag & ~pin_reset & ~req_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_take <= 1'b0;
    end else begin
      req_take <= take;
    end
  end

  // AXI HANDSHAKES
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;

  // HELD REQUESTS
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic [9:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic [9:0] read_addr;

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
    if (ar_handshake) begin
      read_addr <= s_axi_araddr[11:2];
    end
  end

  // ISSUE AND ANSWER
  // A request open when the core reset is first seen is doomed. It is
  // answered SLVERR here and never reaches the core, even after the flag
  // has cleared.
  logic core_down;
  logic write_fail;
  logic read_fail;
  logic write_doomed;
  logic read_doomed;
  logic write_complete;
  logic busy;
  logic busy_write;
  logic write_issue;
  logic read_issue;
  logic write_local;
  logic read_local;
  logic busy_doomed;
  logic busy_finish;
  logic write_answer;
  logic read_answer;
  logic write_error;
  logic read_error;

  assign core_down = core_flag | pin_reset;
  assign write_doomed = write_fail | core_down;
  assign read_doomed = read_fail | core_down;
  assign write_complete = aw_held & w_held;

  assign write_issue = write_complete & ~busy & ~write_doomed;
  assign read_issue = ar_held & ~write_complete & ~busy & ~read_doomed;
  assign write_local = write_complete & write_doomed;
  assign read_local = ar_held & read_doomed;

  assign busy_doomed = busy_write ? write_doomed : read_doomed;
  assign busy_finish = busy & (resp_valid | busy_doomed);
  assign write_answer = (busy_finish & busy_write) | write_local;
  assign read_answer = (busy_finish & ~busy_write) | read_local;
  assign write_error = write_local | busy_doomed | resp_error;
  assign read_error = read_local | busy_doomed | resp_error;

  // NEXT STATE
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic busy_next;
  logic bvalid_next;
  logic rvalid_next;
  logic port_quiet;

  assign aw_held_next = (aw_held | aw_handshake) & ~write_issue & ~write_local;
  assign w_held_next = (w_held | w_handshake) & ~write_issue & ~write_local;
  assign ar_held_next = (ar_held | ar_handshake) & ~read_issue & ~read_local;
  assign busy_next = write_issue | read_issue | (busy & ~busy_finish);
  assign bvalid_next = write_answer | (s_axi_bvalid & ~s_axi_bready);
  assign rvalid_next = read_answer | (s_axi_rvalid & ~s_axi_rready);
  assign port_quiet = ~core_down & ~ar_held_next & ~busy_next & ~bvalid_next & ~rvalid_next;

  // AXI STATE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_fail <= 1'b0;
      read_fail <= 1'b0;
      busy <= 1'b0;
      busy_write <= 1'b0;
      req_valid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      write_fail <= write_doomed & (aw_held_next | w_held_next);
      read_fail <= read_doomed & ar_held_next;
      busy <= busy_next;
      if (write_issue) begin
        busy_write <= 1'b1;
      end else if (read_issue) begin
        busy_write <= 1'b0;
      end
      req_valid <= write_issue | read_issue;
      s_axi_awready <= port_quiet & ~aw_held_next;
      s_axi_wready <= port_quiet & ~w_held_next;
      s_axi_arready <= port_quiet & ~aw_held_next & ~w_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // RESPONSE PAYLOAD
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (write_answer) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_answer) begin
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
    if (read_answer) begin
      s_axi_rdata <= (read_local | busy_doomed) ? 32'd0 : resp_rdata;
    end
  end

  // REQUEST TO THE CORE
  always_ff @(posedge axi_clk) begin
    if (write_issue | read_issue) begin
      req_write <= write_issue;
      req_addr <= write_issue ? write_addr : read_addr;
    end
    if (write_issue) begin
      req_wdata <= write_data;
      req_wstrb <= write_strb;
    end
  end

  // AXI RESET AND INTERRUPT
  always_ff @(posedge axi_clk) begin
    req_cancel <= ~axi_rst_n;
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
