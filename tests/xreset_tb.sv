// ============================================================================
// xreset_tb.sv -- control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

  localparam realtime CLK_PERIOD  = 0.909;
  localparam realtime PCLK_PERIOD = 5.0;
  localparam int      RESET_CLKS  = 16;
  localparam int      SETTLE      = 3;
  localparam int      IDLE_CLKS   = 400;

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  logic         wr_ready;
  logic         dma_valid;
  logic [47:0]  dma_addr;
  logic [15:0]  dma_len;
  logic         pld_tready;
  logic         pkt_tvalid;
  logic [511:0] pkt_tdata;
  logic [63:0]  pkt_tkeep;
  logic         pkt_tlast;
  logic         fb_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  // Handshakes idle and sinks ready; data, addresses and scan inputs unknown
  picabo_txs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .wr_valid    (1'b0),
    .wr_ready    (wr_ready),
    .wr_desc     ('x),
    .dma_valid   (dma_valid),
    .dma_ready   (1'b1),
    .dma_addr    (dma_addr),
    .dma_len     (dma_len),
    .pld_tvalid  (1'b0),
    .pld_tready  (pld_tready),
    .pld_tdata   ('x),
    .pld_tkeep   ('x),
    .pld_tlast   (1'bx),
    .pkt_tvalid  (pkt_tvalid),
    .pkt_tready  (1'b1),
    .pkt_tdata   (pkt_tdata),
    .pkt_tkeep   (pkt_tkeep),
    .pkt_tlast   (pkt_tlast),
    .fb_valid    (1'b0),
    .fb_ready    (fb_ready),
    .fb_data     ('x),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'bx),
    .apb_paddr   ('x),
    .apb_pwdata  ('x),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  // The two clocks keep an uneven phase, as asynchronous clocks would
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Control outputs by clock, checked on the falling edge
  logic [7:0] core_known;
  logic [2:0] apb_known;
  string      core_names [8] = '{"wr_ready", "dma_valid", "pld_tready", "pkt_tvalid", "pkt_tlast",
                                 "pkt_tkeep", "fb_ready", "scan_out"};
  string      apb_names  [3] = '{"apb_pready", "apb_pslverr", "apb_prdata"};

  always_comb begin
    core_known[0] = !$isunknown(wr_ready);
    core_known[1] = !$isunknown(dma_valid);
    core_known[2] = !$isunknown(pld_tready);
    core_known[3] = !$isunknown(pkt_tvalid);
    core_known[4] = !$isunknown(pkt_tlast);
    core_known[5] = !$isunknown(pkt_tkeep);
    core_known[6] = !$isunknown(fb_ready);
    core_known[7] = !$isunknown(scan_out);
    apb_known[0]  = !$isunknown(apb_pready);
    apb_known[1]  = !$isunknown(apb_pslverr);
    apb_known[2]  = !$isunknown(apb_prdata);
  end

  // Checks start a few edges after each reset is asserted
  int core_edges = -1;
  int apb_edges  = -1;
  int core_first [8];
  int apb_first  [3];
  int core_count [8];
  int apb_count  [3];

  initial begin
    foreach (core_first[index]) begin
      core_first[index] = -1;
      core_count[index] = 0;
    end
    foreach (apb_first[index]) begin
      apb_first[index] = -1;
      apb_count[index] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_edges >= 0) core_edges <= core_edges + 1;
  end

  always @(posedge pclk) begin
    if (apb_edges >= 0) apb_edges <= apb_edges + 1;
  end

  always @(negedge clk) begin
    if (core_edges > SETTLE) begin
      foreach (core_count[index]) begin
        if (!core_known[index]) begin
          if (core_first[index] < 0) core_first[index] = core_edges;
          core_count[index]++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges > SETTLE) begin
      foreach (apb_count[index]) begin
        if (!apb_known[index]) begin
          if (apb_first[index] < 0) apb_first[index] = apb_edges;
          apb_count[index]++;
        end
      end
    end
  end

  // Both resets asserted between edges, held, then released with the
  // clocks running, core first
  initial begin
    int failures;

    #0.6;
    rst_n   = 1'b0;
    presetn = 1'b0;
    core_edges = 0;
    apb_edges  = 0;
    repeat (RESET_CLKS) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    #0.9;
    presetn = 1'b1;
    repeat (IDLE_CLKS) @(posedge clk);
    @(negedge clk);

    failures = 0;
    $display("      output  clock  unknown edges  first unknown edge");
    foreach (core_count[index]) begin
      $display("%12s  %5s  %13d  %18s", core_names[index], "clk", core_count[index],
               core_first[index] < 0 ? "-" : $sformatf("%0d", core_first[index]));
      if (core_count[index] != 0) failures++;
    end
    foreach (apb_count[index]) begin
      $display("%12s  %5s  %13d  %18s", apb_names[index], "pclk", apb_count[index],
               apb_first[index] < 0 ? "-" : $sformatf("%0d", apb_first[index]));
      if (apb_count[index] != 0) failures++;
    end
    $display("checked from edge %0d after assertion: %0d clk edges, %0d pclk edges",
             SETTLE + 1, core_edges, apb_edges);
    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL: %0d control outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
