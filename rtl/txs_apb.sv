// ============================================================================
// txs_apb.sv -- APB slave and four-phase crossing to the core
// ============================================================================

module txs_apb (
  input  logic         pclk,
  input  logic         prst,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // APB3 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  output logic         creq_pulse,
  output logic         creq_write,
  output logic [11:0]  creq_addr,
  output logic [31:0]  creq_wdata,
  input  logic         cack_pulse,
  input  logic [31:0]  cack_rdata,
  input  logic         cack_slverr
);

  logic        pin_sel;
  logic        pin_enable;
  logic        pin_write;
  logic [11:0] pin_addr;
  logic [31:0] pin_wdata;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        p_core_rst;
  logic        p_core_seen;
  logic        p_link_rst;
  logic        p_req;
  logic        p_ack;
  logic        p_drain;
  logic [1:0]  p_settle;
  logic        ready_q;
  logic        ready_last;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        pending;
  logic        launch;
  logic        done_ok;
  logic        done_error;
  logic        c_apb_rst;
  logic        c_link_rst;
  logic        c_req;
  logic        c_ack;
  logic        c_busy;
  logic        c_live;
  logic        c_start;
  logic [31:0] c_rdata;
  logic        c_slverr;

  // ==========================================================================
  // Reset of the handshake
  // ==========================================================================

  // A reset of either domain resets both ends of the handshake. Each end sees
  // the other domain's reset through a reset synchronizer, whose assertion is
  // asynchronous, so even a reset shorter than a cycle of the other clock
  // is never missed. The core end is held until two clk edges after the APB
  // end is released, by which time p_req has been cleared.
  txs_reset_sync u_core_rst_sync (
    .clk       (pclk),
    .rst_n_in  (~rst),
    .scan_mode (scan_mode),
    .rst       (p_core_rst)
  );

  assign p_link_rst = prst | p_core_rst;

  txs_reset_sync u_link_rst_sync (
    .clk       (clk),
    .rst_n_in  (~p_link_rst),
    .scan_mode (scan_mode),
    .rst       (c_apb_rst)
  );

  assign c_link_rst = rst | c_apb_rst;

  // ==========================================================================
  // APB side
  // ==========================================================================

  // Boundary registers
  always_ff @(posedge pclk) begin
    pin_sel    <= apb_psel;
    pin_enable <= apb_penable;
    pin_write  <= apb_pwrite;
    pin_addr   <= apb_paddr;
    pin_wdata  <= apb_pwdata;
  end

  // Access phase
  // The boundary registers show the bus one cycle late, so an access phase
  // that ended with apb_pready in that cycle, or that ends in this one, is
  // not pending.
  assign pending = pin_sel & pin_enable & ~ready_last & ~ready_q;

  // An access waits while the previous handshake drains. While the core
  // domain is in reset it ends at once with an error and is never sent.
  // The synchronizer outputs assert asynchronously, so they reach none of
  // these terms, which read flops alone: ready_q, error_q, rdata_q and
  // hold_* would otherwise capture a reset that asserts between two edges
  // apart, also one that asserts again in the cycle after its release. A
  // link reset holds p_drain. The core reset counts from the edge after
  // p_core_rst, through p_core_seen, which has a whole pclk cycle to
  // settle, and until the edge after its release.
  assign launch     = pending & ~p_req & ~p_drain;
  assign done_ok    = pending & p_req & p_ack;
  assign done_error = pending & p_core_seen & ~done_ok;

  always_ff @(posedge pclk) begin
    p_core_seen <= p_core_rst;
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_write <= pin_write;
      hold_addr  <= pin_addr;
      hold_wdata <= pin_wdata;
    end
  end

  // Handshake
  // After a reset p_ack reads 0 until its synchronizer has refilled, so the
  // drain waits for p_settle before it trusts a low acknowledge. An
  // acknowledge left high by the core end is then seen and waited out.
  always_ff @(posedge pclk) begin
    if (p_link_rst) begin
      p_req    <= 1'b0;
      p_drain  <= 1'b1;
      p_settle <= 2'b00;
    end else begin
      p_settle <= {p_settle[0], 1'b1};

      if (launch) begin
        p_req <= 1'b1;
      end else if (p_ack) begin
        p_req <= 1'b0;
      end

      if (p_req & p_ack) begin
        p_drain <= 1'b1;
      end else if (p_settle[1] & ~p_ack) begin
        p_drain <= 1'b0;
      end
    end
  end

  // Completion
  always_ff @(posedge pclk) begin
    if (prst) begin
      ready_q    <= 1'b0;
      ready_last <= 1'b0;
      error_q    <= 1'b0;
    end else begin
      ready_q    <= done_ok | done_error;
      ready_last <= ready_q;
      error_q    <= (done_ok & c_slverr) | done_error;
    end
  end

  // Read data is reset so that apb_prdata is known before the first access.
  always_ff @(posedge pclk) begin
    if (prst) begin
      rdata_q <= 32'd0;
    end else if (done_ok | done_error) begin
      rdata_q <= done_ok ? c_rdata : 32'd0;
    end
  end

  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  txs_sync u_req_sync (
    .clk (clk),
    .rst (c_link_rst),
    .d   (p_req),
    .q   (c_req)
  );

  txs_sync u_ack_sync (
    .clk (pclk),
    .rst (p_link_rst),
    .d   (c_ack),
    .q   (p_ack)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // c_busy follows the register access itself and only the core reset
  // clears it, because txs_cfg finishes an access that it has started. An
  // access cut off by a reset of the handshake loses c_live, so its late
  // answer raises no acknowledge. c_start reads flops alone: the link reset
  // asserts asynchronously and would reach c_busy, creq_pulse and creq_*
  // apart. c_req falls at the first edge that sees it.
  assign c_start = c_req & ~c_ack & ~c_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_busy     <= 1'b0;
      creq_pulse <= 1'b0;
    end else begin
      if (c_start) begin
        c_busy <= 1'b1;
      end else if (cack_pulse) begin
        c_busy <= 1'b0;
      end

      creq_pulse <= c_start;
    end
  end

  always_ff @(posedge clk) begin
    if (c_link_rst) begin
      c_live <= 1'b0;
      c_ack  <= 1'b0;
    end else begin
      if (c_start) begin
        c_live <= 1'b1;
      end else if (cack_pulse) begin
        c_live <= 1'b0;
      end

      if (c_live & cack_pulse) begin
        c_ack <= 1'b1;
      end else if (~c_req) begin
        c_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_start) begin
      creq_write <= hold_write;
      creq_addr  <= hold_addr;
      creq_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (c_live & cack_pulse) begin
      c_rdata  <= cack_rdata;
      c_slverr <= cack_slverr;
    end
  end

endmodule
