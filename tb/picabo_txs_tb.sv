// ============================================================================
// picabo_txs_tb.sv -- self-checking top-level testbench
// ============================================================================

module picabo_txs_tb;
  import txs_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and cycle count
  // ==========================================================================

  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  real    period_ns;
  real    high_ns;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // pclk is 200 MHz and starts out of phase with clk
  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         wr_valid;
  logic         wr_ready;
  logic [127:0] wr_desc;
  logic         dma_valid;
  logic         dma_ready;
  logic [47:0]  dma_addr;
  logic [15:0]  dma_len;
  logic         pld_tvalid;
  logic         pld_tready;
  logic [511:0] pld_tdata;
  logic [63:0]  pld_tkeep;
  logic         pld_tlast;
  logic         pkt_tvalid;
  logic         pkt_tready;
  logic [511:0] pkt_tdata;
  logic [63:0]  pkt_tkeep;
  logic         pkt_tlast;
  logic         fb_valid;
  logic         fb_ready;
  logic [63:0]  fb_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  picabo_txs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_desc     (wr_desc),
    .dma_valid   (dma_valid),
    .dma_ready   (dma_ready),
    .dma_addr    (dma_addr),
    .dma_len     (dma_len),
    .pld_tvalid  (pld_tvalid),
    .pld_tready  (pld_tready),
    .pld_tdata   (pld_tdata),
    .pld_tkeep   (pld_tkeep),
    .pld_tlast   (pld_tlast),
    .pkt_tvalid  (pkt_tvalid),
    .pkt_tready  (pkt_tready),
    .pkt_tdata   (pkt_tdata),
    .pkt_tkeep   (pkt_tkeep),
    .pkt_tlast   (pkt_tlast),
    .fb_valid    (fb_valid),
    .fb_ready    (fb_ready),
    .fb_data     (fb_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================

  txs_tb_dma u_dma (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .dma_valid  (dma_valid),
    .dma_ready  (dma_ready),
    .dma_addr   (dma_addr),
    .dma_len    (dma_len),
    .pld_tvalid (pld_tvalid),
    .pld_tready (pld_tready),
    .pld_tdata  (pld_tdata),
    .pld_tkeep  (pld_tkeep),
    .pld_tlast  (pld_tlast)
  );

  txs_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .cycle       (cycle),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  txs_tb_scoreboard u_board (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cycle       (cycle),
    .pkt_tvalid  (pkt_tvalid),
    .pkt_tready  (pkt_tready),
    .pkt_tdata   (pkt_tdata),
    .pkt_tkeep   (pkt_tkeep),
    .pkt_tlast   (pkt_tlast),
    .dma_valid   (dma_valid),
    .dma_ready   (dma_ready),
    .dma_addr    (dma_addr),
    .dma_len     (dma_len),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_desc     (wr_desc),
    .fb_valid    (fb_valid),
    .fb_ready    (fb_ready),
    .fb_data     (fb_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int error_count;
  int max_cycles;

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, text);
    end
  endtask

  function automatic int all_errors();
    return error_count + u_board.error_count + u_dma.error_count + u_apb.error_count;
  endfunction

  task automatic finish_run();
    u_board.final_check();
    if (u_board.latency_samples > 0) begin
      $display("FIGURE first_header_cycles %0d", u_board.latency_largest);
    end
    if (u_board.report_samples > 0) begin
      $display("FIGURE queue_header_edges %0d", u_board.report_largest);
    end
    $display("FIGURE dma_beats_max %0d", u_dma.beats_max);
    if (u_dma.stale_beats_total > 0) begin
      $display("FIGURE dma_stale_beats %0d", u_dma.stale_beats_total);
    end
    $display("%0d cycles, %0d headers, %0d packets checked, %0d dma requests, %0d errors",
             cycle, u_board.headers_total, u_board.packets_received, u_dma.request_count, all_errors());
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", all_errors());
    end
    $finish;
  endtask

  // Watchdog, off the clock edge so that it counts every error of the edge
  initial begin
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    forever begin
      next_cycle();
      if (cycle > longint'(max_cycles)) begin
        fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
        finish_run();
      end
      if (all_errors() > 40) begin
        fail("too many errors, run stopped");
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Work requests and packet ready
  // ==========================================================================

  localparam int WR_DEPTH = 4096;

  logic [127:0] wr_queue [WR_DEPTH];
  int           wr_head;
  int           wr_tail;
  int           pkt_ready_percent;
  longint       pkt_gap_edge;
  logic [31:0]  random_state;

  always @(posedge clk) begin
    int head;
    head = wr_head;
    if (wr_valid && wr_ready) begin
      head++;
    end
    wr_head <= head;
    if (head != wr_tail) begin
      wr_valid <= 1'b1;
      wr_desc <= wr_queue[head % WR_DEPTH];
    end else begin
      wr_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    random_state = next_random(random_state);
    if (cycle + 1 == pkt_gap_edge) begin
      pkt_tready <= 1'b0;
    end else begin
      pkt_tready <= (random_state % 100) < pkt_ready_percent;
    end
  end

  // ==========================================================================
  // Port checks around resets
  // ==========================================================================

  int reset_edges;
  int release_edges;
  bit drain_stalled;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 1) begin
        if (wr_ready !== 1'b0 || pld_tready !== 1'b0 || fb_ready !== 1'b0) begin
          fail($sformatf("ready high in core reset: wr %b pld %b fb %b", wr_ready, pld_tready, fb_ready));
        end
        if (pkt_tvalid !== 1'b0 || dma_valid !== 1'b0) begin
          fail($sformatf("valid high in core reset: pkt %b dma %b", pkt_tvalid, dma_valid));
        end
      end
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      release_edges <= release_edges + 1;
      if (release_edges == 4 && (pld_tready !== 1'b1 || fb_ready !== 1'b1)) begin
        fail($sformatf("pld_tready %b and fb_ready %b 4 cycles after rst_n rose", pld_tready, fb_ready));
      end
      if (release_edges >= 2) begin
        if ($isunknown({wr_ready, dma_valid, pld_tready, pkt_tvalid, fb_ready})) begin
          fail("control output unknown after reset");
        end
        if (pkt_tvalid && $isunknown({pkt_tkeep, pkt_tlast})) begin
          fail("pkt_tkeep or pkt_tlast unknown while pkt_tvalid is high");
        end
        if (dma_valid && $isunknown({dma_addr, dma_len})) begin
          fail("dma request unknown while dma_valid is high");
        end
        if (scan_out !== '0) begin
          fail($sformatf("scan_out %h in operation", scan_out));
        end
      end

      // Stale returns taken while disabled
      if (release_edges >= 4 && !u_board.enabled && u_dma.beats_outstanding == 0 && pld_tready !== 1'b1) begin
        if (!drain_stalled) begin
          fail("pld_tready low while CTRL.ENABLE is 0 and no request of the block is outstanding");
        end
        drain_stalled <= 1'b1;
      end else begin
        drain_stalled <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Case sequencer
  // ==========================================================================

  logic [159:0] commands [MAX_COMMANDS];
  string        case_name;
  string        case_folder;
  bit           last_write_error;

  // The sequencer acts a quarter period after a rising edge of clk. What it
  // writes is then read at the next edge in every simulator, whatever order
  // the processes of one time step run in.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error, bit either);
    logic [31:0] ignored;
    bit error;
    bit cut;
    u_apb.access(1'b1, address, data, ignored, error, cut);
    next_cycle();
    last_write_error = error || cut;
    if (cut) begin
      fail($sformatf("write of %h to %h ended by reset", data, address));
    end else if (u_apb.result_timeout) begin
      return;
    end else if (!either && error != expect_error) begin
      fail($sformatf("write of %h to %h gave pslverr %b", data, address, error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    bit cut;
    u_apb.access(1'b0, address, '0, data, error, cut);
    next_cycle();
    if (cut) begin
      fail($sformatf("read of %h ended by reset", address));
      error = 1'b1;
    end
  endtask

  // rst_n rises just after the pclk edge that samples the setup phase of a
  // write, so the write was made in reset and must fail without effect.
  task automatic release_in_write(logic [11:0] address, logic [31:0] data);
    fork
      apb_write(address, data, 1'b1, 1'b0);
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        #0.3;
        rst_n = 1'b1;
      end
    join
  endtask

  // Read back every record of a destination through the command register
  task automatic read_records(int dest);
    records_t read;
    for (int path = 0; path < NUM_PATHS; path++) begin
      logic [31:0] seq;
      logic [31:0] info;
      logic [31:0] flags;
      bit error;
      bit any_error;
      apb_write(REC_SEL, 32'(dest) | (32'(path) << 16), 1'b0, 1'b0);
      apb_write(REC_CMD, 32'd2, 1'b0, 1'b0);
      apb_read(REC_SEQ, seq, error);
      any_error = error;
      apb_read(REC_INFO, info, error);
      any_error |= error;
      apb_read(REC_FLAGS, flags, error);
      any_error |= error;
      if (any_error || seq[31:24] != 0 || flags[31:2] != 0) begin
        fail($sformatf("record %0d/%0d read with pslverr or reserved bits: %h %h %h", dest, path, seq, info, flags));
      end
      read[path] = {1'b1, flags[1], flags[0], info[31:16], info[15:0], seq[23:0]};
    end
    u_board.check_readback(dest, read);
  endtask

  // Software rewrites a destination's records after a core reset
  task automatic rewrite_records(int dest);
    records_t records;
    records = u_board.software_view(dest);
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (!records[path][REC_WRITTEN]) begin
        fail($sformatf("bench: no record of %0d/%0d to rewrite", dest, path));
      end
      apb_write(REC_SEL, 32'(dest) | (32'(path) << 16), 1'b0, 1'b0);
      apb_write(REC_SEQ, {8'd0, records[path][23:0]}, 1'b0, 1'b0);
      apb_write(REC_INFO, {records[path][55:40], records[path][39:24]}, 1'b0, 1'b0);
      apb_write(REC_FLAGS, {30'd0, records[path][REC_LAST], records[path][REC_ELIGIBLE]}, 1'b0, 1'b0);
      apb_write(REC_CMD, 32'd1, 1'b0, 1'b0);
    end
  endtask

  task automatic drain(int queue, bit one_queue);
    longint start;
    string dma_state;
    string feedback_state;
    start = cycle;
    forever begin
      next_cycle();
      if (wr_head == wr_tail && !wr_valid && u_board.outstanding(queue, one_queue) == 0
          && (one_queue || (u_dma.idle() && !u_board.in_body && u_board.feedback_idle()))) begin
        break;
      end
      if (cycle - start > 4000 && cycle - u_board.progress_edge > 4000) begin
        dma_state = u_dma.idle() ? "idle" : "busy";
        feedback_state = u_board.feedback_idle() ? "idle" : "waiting";
        fail($sformatf("no progress for 4000 cycles: %0d packets outstanding, %0d descriptors waiting, dma %s, feedback %s",
                       u_board.outstanding(queue, one_queue), wr_tail - wr_head, dma_state, feedback_state));
        break;
      end
    end
  endtask

  task automatic run_command(logic [159:0] command, output bit done);
    int op;
    int arg;
    logic [127:0] data;
    op = int'(command[159:152]);
    arg = int'(command[151:128]);
    data = command[127:0];
    done = 1'b0;
    case (op)
      OP_END: begin
        done = 1'b1;
      end
      OP_WR: begin
        if (data[127:124] == 4'd1 && arg != 0) begin
          u_board.expect_latency(u_board.key_of(data[119:112], data[103:88]), arg & 'hFF, arg[8], arg[9]);
        end
        wr_queue[wr_tail % WR_DEPTH] = data;
        wr_tail++;
      end
      OP_WR_REPEAT: begin
        longint start;
        start = cycle;
        for (int count = 0; count < arg; count++) begin
          while (wr_tail - wr_head >= WR_DEPTH - 1) begin
            next_cycle();
            if (cycle - start > 4 * longint'(arg) + 20000) begin
              fail($sformatf("%0d repeated descriptors not taken within %0d cycles", arg - count, cycle - start));
              return;
            end
          end
          wr_queue[wr_tail % WR_DEPTH] = data;
          wr_tail++;
        end
      end
      OP_WR_SYNC: begin
        longint start;
        start = cycle;
        while (wr_head != wr_tail) begin
          next_cycle();
          if (cycle - start > 20000) begin
            fail("descriptor not accepted within 20,000 cycles");
            break;
          end
        end
      end
      OP_FB: begin
        u_board.push_feedback(data[63:0]);
      end
      OP_FB_SYNC: begin
        while (!u_board.feedback_idle()) begin
          next_cycle();
        end
      end
      OP_APBW: begin
        apb_write(12'(arg), data[31:0], arg[12], arg[13]);
      end
      OP_APBR: begin
        logic [31:0] value;
        logic [31:0] want;
        bit error;
        apb_read(12'(arg), value, error);
        want = (arg[14] && last_write_error) ? data[95:64] : data[31:0];
        if (!arg[13] && error != arg[12]) begin
          fail($sformatf("read of %h gave pslverr %b", arg[11:0], error));
        end else if (!error && (value & data[63:32]) !== (want & data[63:32])) begin
          fail($sformatf("read of %h gave %h, expected %h under mask %h", arg[11:0], value, want, data[63:32]));
        end
      end
      OP_WAIT: begin
        repeat (arg) next_cycle();
      end
      OP_DRAIN: begin
        drain(int'(data[7:0]), data[8]);
        repeat (arg) next_cycle();
      end
      OP_SET: begin
        case (arg)
          SET_RTT:       u_dma.round_trip = int'(data[31:0]);
          SET_PKT_READY: pkt_ready_percent = int'(data[31:0]);
          SET_DMA_READY: u_dma.ready_percent = int'(data[31:0]);
          SET_PLD_VALID: u_dma.valid_percent = int'(data[31:0]);
          SET_AUTO_FB:   u_board.auto_feedback = data[0];
          SET_PKT_GAP:   pkt_gap_edge = cycle + longint'(data[31:0]);
          SET_WR_WATCH:  u_board.wr_watch = int'(data[31:0]);
          SET_DMA_KEEP:  u_dma.keep_on_reset = data[0];
          SET_DMA_FAULT: begin
            u_dma.fault_kind = int'(data[7:0]);
            u_dma.fault_beats = int'(data[15:8]);
          end
          default:       fail($sformatf("bench: unknown setting %0d", arg));
        endcase
      end
      OP_RATE: begin
        u_board.start_rate(arg, int'(data[15:0]), int'(data[31:16]), real'(data[63:32]) / 1000.0,
                           int'(data[71:64]), data[72]);
      end
      OP_CORE_RESET: begin
        if (arg[1]) begin
          release_in_write(data[43:32], data[31:0]);
        end else begin
          @(posedge clk);
          #(period_ns * 0.3);
          rst_n = !arg[0];
        end
        $display("core reset %s at cycle %0d", arg[0] ? "asserted" : "released", cycle);
      end
      OP_APB_RESET: begin
        logic [31:0] ignored;
        bit error;
        bit cut;
        if (arg[16]) begin
          fork
            u_apb.access(1'b1, data[43:32], data[31:0], ignored, error, cut);
            begin
              repeat ((arg >> 8) & 'hFF) @(posedge pclk);
              #1.7;
              presetn = 1'b0;
            end
          join
        end else begin
          @(posedge pclk);
          #1.7;
          presetn = 1'b0;
        end
        $display("apb reset asserted at cycle %0d", cycle);
        repeat (arg & 'hFF) @(posedge pclk);
        #2.1;
        presetn = 1'b1;
      end
      OP_REWRITE: begin
        rewrite_records(arg & 'hFF);
      end
      OP_READBACK: begin
        read_records(arg & 'hFF);
      end
      OP_READ_RACE: begin
        logic [31:0] seq;
        bit error;
        longint start;
        apb_write(REC_SEL, 32'(arg & 'hFF) | (32'(data[3:0]) << 16), 1'b0, 1'b0);
        start = cycle;
        apb_write(REC_CMD, 32'd2, 1'b0, 1'b0);
        apb_read(REC_SEQ, seq, error);
        if (error || seq[31:24] != 0) begin
          fail($sformatf("racing record read gave %h with pslverr %b", seq, error));
        end
        u_board.note_racing_read(arg & 'hFF, int'(data[3:0]), seq[23:0], start);
      end
      OP_COUNTS: begin
        logic [31:0] value;
        bit error;
        apb_read(PKT_COUNT, value, error);
        if (error || value != u_board.headers_since_reset[31:0]) begin
          fail($sformatf("PKT_COUNT %0d, %0d header beats seen since reset", value, u_board.headers_since_reset));
        end
      end
      OP_TURN: begin
        u_board.start_turn(arg & 'hFF, (arg >> 8) & 'hFF);
      end
      OP_NOTE: begin
        $display("step %0d at cycle %0d", arg, cycle);
      end
      OP_DMA_IDLE: begin
        longint start;
        start = cycle;
        while (!u_dma.idle()) begin
          next_cycle();
          if (cycle - start > longint'(arg)) begin
            fail($sformatf("dma engine still holds requests %0d cycles on", arg));
            break;
          end
        end
        if (u_dma.idle()) begin
          $display("dma engine empty at cycle %0d, %0d stale beats drained since the core reset, %0d with pld_tlast",
                   cycle, u_dma.stale_beats, u_dma.stale_lasts);
        end
        if (u_dma.stale_lasts < int'(data[31:0])) begin
          fail($sformatf("%0d stale returns with pld_tlast drained since the core reset, at least %0d expected",
                         u_dma.stale_lasts, data[31:0]));
        end
      end
      OP_POLL: begin
        logic [31:0] value;
        bit error;
        int reads;
        reads = 0;
        forever begin
          apb_read(12'(arg), value, error);
          reads++;
          if (error) begin
            fail($sformatf("poll of %h gave pslverr", arg[11:0]));
            break;
          end
          if ((value & data[63:32]) == (data[31:0] & data[63:32])) begin
            $display("poll of %h read %h after %0d reads at cycle %0d", arg[11:0], value, reads, cycle);
            break;
          end
          if (reads >= (arg >> 12)) begin
            fail($sformatf("poll of %h still read %h after %0d reads, waiting for %h under mask %h",
                           arg[11:0], value, reads, data[31:0], data[63:32]));
            break;
          end
        end
      end
      default: begin
        fail($sformatf("bench: unknown command %h", op));
        done = 1'b1;
      end
    endcase
  endtask

  initial begin
    string test;
    int seed;
    bit done;

    $timeformat(-9, 3, " ns", 0);
    error_count = 0;
    wr_head = 0;
    wr_tail = 0;
    wr_valid = 1'b0;
    wr_desc = '0;
    pkt_tready = 1'b1;
    pkt_ready_percent = 100;
    pkt_gap_edge = -1;
    last_write_error = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    drain_stalled = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    presetn = 1'b1;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 0;
    case_name = test;
    if ($value$plusargs("seed=%d", seed)) begin
      case_name = $sformatf("%s_%0d", test, seed);
    end
    random_state = 32'h2545_F491 ^ 32'(seed);

    // The cases of a patched copy of the sources lie in its own folder
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));

    for (int index = 0; index < MAX_COMMANDS; index++) begin
      commands[index] = '0;
    end
    $readmemh({case_folder, "/", case_name, "_cmd.hex"}, commands);
    if (commands[0][159:152] != 8'(OP_NOTE) || commands[0][151:128] != 24'(CASE_MAGIC)) begin
      fail($sformatf("case %s: command file missing in %s or not from this release's model", case_name, case_folder));
      finish_run();
    end
    $display("run %s with clk period %.3f ns", case_name, period_ns);

    // Power-on reset of both domains, asserted after time 0 so that both
    // resets fall. The bench models set themselves up at time 0 too, so they
    // are loaded and seeded only after the first edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    @(posedge pclk);
    u_board.load(case_folder, case_name);
    u_dma.random_state = 32'h6C07_8965 ^ 32'(seed);
    u_board.random_state = 32'h9E37_79B9 ^ 32'(seed);
    repeat (3) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    u_apb.checking = 1'b1;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.25);

    for (int index = 1; index < MAX_COMMANDS; index++) begin
      run_command(commands[index], done);
      if (done) begin
        break;
      end
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
