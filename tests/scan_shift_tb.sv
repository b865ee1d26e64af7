// ============================================================================
// scan_shift_tb.sv -- shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int ROTATED    = 64;
  localparam int PATTERN    = ROTATED + 2 * CHAINS;
  localparam int MAX_CYCLES = 8192;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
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

  // Shift mode: one tester clock on both clock ports, functional inputs idle
  picabo_txs dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .wr_valid    (1'b0),
    .wr_ready    (wr_ready),
    .wr_desc     (128'd0),
    .dma_valid   (dma_valid),
    .dma_ready   (1'b0),
    .dma_addr    (dma_addr),
    .dma_len     (dma_len),
    .pld_tvalid  (1'b0),
    .pld_tready  (pld_tready),
    .pld_tdata   (512'd0),
    .pld_tkeep   (64'd0),
    .pld_tlast   (1'b0),
    .pkt_tvalid  (pkt_tvalid),
    .pkt_tready  (1'b0),
    .pkt_tdata   (pkt_tdata),
    .pkt_tkeep   (pkt_tkeep),
    .pkt_tlast   (pkt_tlast),
    .fb_valid    (1'b0),
    .fb_ready    (fb_ready),
    .fb_data     (64'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Length in bits 15:0 and output polarity in bit 16, one word a chain
  logic [16:0] chain_info [CHAINS];
  logic        captured   [CHAINS][MAX_CYCLES];

  // Rotated 0011 that differs from chain to chain, then a walking one
  function automatic logic stream(int chain, int cycle);
    if (cycle < ROTATED) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return cycle - ROTATED == 2 * chain;
  endfunction

  function automatic string polarity(logic invert);
    return invert ? "inverted" : "true";
  endfunction

  // Lag at which the output repeats the whole pattern, or -1
  function automatic int lag_of(int chain, logic invert, int cycles);
    for (int lag = 0; lag + PATTERN <= cycles; lag++) begin
      bit match = 1;
      for (int index = 0; index < PATTERN && match; index++) begin
        if (captured[chain][lag + index] !== (stream(chain, index) ^ invert)) begin
          match = 0;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    string chain_file;
    int longest;
    int cycles;
    int failures;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift_tb: +chains=FILE is missing");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_info[chain] = 'x;
    end
    $readmemh(chain_file, chain_info);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]) || chain_info[chain][15:0] == 0) begin
        $fatal(1, "scan_shift_tb: no length for chain %0d in %s", chain, chain_file);
      end
      longest = chain_info[chain][15:0] > longest ? chain_info[chain][15:0] : longest;
    end
    cycles = longest + PATTERN + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: chains of %0d flops exceed the bench", longest);
    end

    // Outputs are read and inputs changed on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? stream(chain, cycle) : 1'b0;
      end
    end

    // Each chain must give the pattern back after exactly its length
    failures = 0;
    $display("chain  length  polarity  seen length  seen polarity  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    length = chain_info[chain][15:0];
      automatic logic  invert = chain_info[chain][16];
      automatic int    lag    = lag_of(chain, invert, cycles);
      automatic int    other  = lag_of(chain, ~invert, cycles);
      automatic string seen;
      if (lag >= 0) begin
        seen = $sformatf("%11d  %13s", lag, polarity(invert));
      end else if (other >= 0) begin
        seen = $sformatf("%11d  %13s", other, polarity(~invert));
      end else begin
        seen = $sformatf("%11s  %13s", "none", "-");
      end
      if (lag != length) begin
        failures++;
      end
      $display("%5d  %6d  %8s  %s  %s", chain, length, polarity(invert), seen, lag == length ? "PASS" : "FAIL");
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
