// ============================================================================
// apb_split_tb.sv -- APB crossing when one domain's reset splits an edge
// ============================================================================

`timescale 1ns/1ps

package apb_split_pkg;

  typedef struct {
    realtime     at;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } access_t;

  function automatic logic [31:0] read_word(logic [11:0] addr);
    return {4'hc, addr, 4'h3, addr};
  endfunction

endpackage

// ============================================================================
// One copy: reset synchronizers, APB slave and a configuration stand-in
// ============================================================================

module apb_split_unit
  import apb_split_pkg::*;
(
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  logic        rst;
  logic        prst;
  logic        creq_pulse;
  logic        creq_write;
  logic [11:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        cack_pulse = 1'b0;
  logic [31:0] cack_rdata = 32'd0;

  txs_reset_sync u_clk_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  txs_reset_sync u_pclk_rst (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (1'b0),
    .rst       (prst)
  );

  txs_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .clk         (clk),
    .rst         (rst),
    .scan_mode   (1'b0),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .creq_pulse  (creq_pulse),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .cack_pulse  (cack_pulse),
    .cack_rdata  (cack_rdata),
    .cack_slverr (1'b0)
  );

  // Configuration stand-in
  // Every access that it is given is logged. +drop_answer=N leaves the Nth
  // one unanswered, to show that a lost answer is caught.
  access_t applied [$];
  int      given = 0;
  int      drop_answer;

  initial begin
    if (!$value$plusargs("drop_answer=%d", drop_answer)) drop_answer = 0;
  end

  always @(posedge clk) begin
    cack_pulse <= 1'b0;
    if (creq_pulse) begin
      given++;
      applied.push_back('{$realtime, creq_write, creq_addr, creq_wdata});
      cack_rdata <= creq_write ? 32'd0 : read_word(creq_addr);
      cack_pulse <= !rst && given != drop_answer;
    end
  end

endmodule

// ============================================================================
// Testbench
// ============================================================================

module apb_split_tb;

  import apb_split_pkg::*;

  localparam realtime CLK_HIGH    = 0.455;
  localparam realtime CLK_LOW     = 0.454;
  localparam realtime CLK_PERIOD  = CLK_HIGH + CLK_LOW;
  localparam realtime PCLK_PHASE  = 0.137;
  localparam realtime DRIVE       = 0.3;
  localparam realtime LEAD        = 0.003;
  localparam realtime CORE_HOLD   = 30.0;
  localparam int      BOUND       = 200;
  localparam int      GROUPS      = 7;
  localparam int      CASES       = 4;

  localparam int CORE = 0;
  localparam int APB  = 1;

  // Cases and the domain whose flops each one splits
  string case_names  [CASES] = '{"core", "apb", "again read", "again write"};
  int    case_domain [CASES] = '{CORE, APB, APB, APB};

  logic        clk  = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n_seen   = 1'b1;
  logic        rst_n_late   = 1'b1;
  logic        presetn_seen = 1'b1;
  logic        presetn_late = 1'b1;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = 12'd0;
  logic [31:0] pwdata  = 32'd0;
  logic [31:0] prdata_seen;
  logic        pready_seen;
  logic        pslverr_seen;
  logic [31:0] prdata_late;
  logic        pready_late;
  logic        pslverr_late;

  // The seen copy gets the reset just before the window's edge and the late
  // copy just after it. Both are otherwise driven alike, and only the seen
  // copy is checked.
  apb_split_unit u_seen (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n_seen),
    .presetn (presetn_seen),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata_seen),
    .pready  (pready_seen),
    .pslverr (pslverr_seen)
  );

  apb_split_unit u_late (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n_late),
    .presetn (presetn_late),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata_late),
    .pready  (pready_late),
    .pslverr (pslverr_late)
  );

  // Clocks
  // pclk runs at 2.5 ns unless +pclk_ps=N sets its period. Both periods are
  // whole picoseconds, so their phase repeats every 909 pclk periods
  // (run_align) and each run starts there.
  function automatic int plusarg_pclk_ps();
    int value;
    if (!$value$plusargs("pclk_ps=%d", value)) value = 2500;
    return value;
  endfunction

  realtime pclk_period = plusarg_pclk_ps() / 1000.0;
  realtime run_align   = 909 * plusarg_pclk_ps() / 1000.0;

  initial begin
    forever begin
      #CLK_HIGH clk = 1'b1;
      #CLK_LOW  clk = 1'b0;
    end
  end

  initial begin
    #PCLK_PHASE;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2) pclk = 1'b0;
      #(pclk_period / 2);
    end
  end

  realtime clk_edge_at  = 0.0;
  realtime pclk_edge_at = 0.0;

  always @(posedge clk)  clk_edge_at  = $realtime;
  always @(posedge pclk) pclk_edge_at = $realtime;

  // First edge after a time, on the grid of a past edge
  function automatic realtime next_edge(realtime past, realtime period, realtime after);
    return past + period * ($floor((after - past) / period) + 1);
  endfunction

  // ==========================================================================
  // Split groups
  // ==========================================================================

  // Flops of each domain that capture a term of the other domain's
  // synchronizer output and that this output does not reset. Flops that it
  // resets (c_live, c_ack, p_req, the handshake synchronizers) are left
  // out, because the output stays asserted and resets them again at the
  // next edge.
  string group_names [2][GROUPS] = '{
    '{"c_busy", "creq_pulse", "creq_write", "creq_addr", "creq_wdata", "", ""},
    '{"ready_q", "error_q", "rdata_q[31:16]", "rdata_q[15:0]", "hold_write", "hold_addr", "hold_wdata"}
  };

  int group_count [2] = '{5, 7};

  // Captured terms of each group, one bit a term
  logic [2:0] group_terms [2][GROUPS] = '{
    '{3'b001, 3'b001, 3'b001, 3'b001, 3'b001, 3'b000, 3'b000},
    '{3'b011, 3'b011, 3'b011, 3'b011, 3'b100, 3'b100, 3'b100}
  };

  string term_names [2][3] = '{
    '{"c_start", "", ""},
    '{"done_ok", "done_error", "launch"}
  };

  int term_count [2] = '{1, 3};

  logic [2:0] terms_seen;
  logic [2:0] terms_late;

  function automatic logic [2:0] core_terms(bit late);
    if (late) return {2'b00, u_late.u_apb.c_start};
    return {2'b00, u_seen.u_apb.c_start};
  endfunction

  function automatic logic [2:0] apb_terms(bit late);
    if (late) begin
      return {u_late.u_apb.launch, u_late.u_apb.done_error, u_late.u_apb.done_ok};
    end
    return {u_seen.u_apb.launch, u_seen.u_apb.done_error, u_seen.u_apb.done_ok};
  endfunction

  // Values of the groups in the late copy after the edge
  logic        late_busy;
  logic        late_pulse;
  logic        late_creq_write;
  logic [11:0] late_creq_addr;
  logic [31:0] late_creq_wdata;
  logic        late_ready;
  logic        late_error;
  logic [31:0] late_rdata;
  logic        late_hold_write;
  logic [11:0] late_hold_addr;
  logic [31:0] late_hold_wdata;
  logic [31:0] split_rdata;

  function automatic logic [GROUPS-1:0] core_differ();
    return {2'b00,
            u_seen.u_apb.creq_wdata !== u_late.u_apb.creq_wdata,
            u_seen.u_apb.creq_addr  !== u_late.u_apb.creq_addr,
            u_seen.u_apb.creq_write !== u_late.u_apb.creq_write,
            u_seen.u_apb.creq_pulse !== u_late.u_apb.creq_pulse,
            u_seen.u_apb.c_busy     !== u_late.u_apb.c_busy};
  endfunction

  function automatic logic [GROUPS-1:0] apb_differ();
    return {u_seen.u_apb.hold_wdata    !== u_late.u_apb.hold_wdata,
            u_seen.u_apb.hold_addr     !== u_late.u_apb.hold_addr,
            u_seen.u_apb.hold_write    !== u_late.u_apb.hold_write,
            u_seen.u_apb.rdata_q[15:0]  !== u_late.u_apb.rdata_q[15:0],
            u_seen.u_apb.rdata_q[31:16] !== u_late.u_apb.rdata_q[31:16],
            u_seen.u_apb.error_q       !== u_late.u_apb.error_q,
            u_seen.u_apb.ready_q       !== u_late.u_apb.ready_q};
  endfunction

  // The groups in the mask take the late copy's value, the rest keep the
  // seen copy's, and the flops run on from there once released.
  task automatic split_core(logic [GROUPS-1:0] mask);
    late_busy       = u_late.u_apb.c_busy;
    late_pulse      = u_late.u_apb.creq_pulse;
    late_creq_write = u_late.u_apb.creq_write;
    late_creq_addr  = u_late.u_apb.creq_addr;
    late_creq_wdata = u_late.u_apb.creq_wdata;
    if (mask[0]) force u_seen.u_apb.c_busy     = late_busy;
    if (mask[1]) force u_seen.u_apb.creq_pulse = late_pulse;
    if (mask[2]) force u_seen.u_apb.creq_write = late_creq_write;
    if (mask[3]) force u_seen.u_apb.creq_addr  = late_creq_addr;
    if (mask[4]) force u_seen.u_apb.creq_wdata = late_creq_wdata;
    #0.001;
    if (mask[0]) release u_seen.u_apb.c_busy;
    if (mask[1]) release u_seen.u_apb.creq_pulse;
    if (mask[2]) release u_seen.u_apb.creq_write;
    if (mask[3]) release u_seen.u_apb.creq_addr;
    if (mask[4]) release u_seen.u_apb.creq_wdata;
  endtask

  task automatic split_apb(logic [GROUPS-1:0] mask);
    late_ready      = u_late.u_apb.ready_q;
    late_error      = u_late.u_apb.error_q;
    late_rdata      = u_late.u_apb.rdata_q;
    late_hold_write = u_late.u_apb.hold_write;
    late_hold_addr  = u_late.u_apb.hold_addr;
    late_hold_wdata = u_late.u_apb.hold_wdata;
    split_rdata     = {mask[2] ? late_rdata[31:16] : u_seen.u_apb.rdata_q[31:16],
                       mask[3] ? late_rdata[15:0]  : u_seen.u_apb.rdata_q[15:0]};
    if (mask[0])           force u_seen.u_apb.ready_q    = late_ready;
    if (mask[1])           force u_seen.u_apb.error_q    = late_error;
    if (mask[2] | mask[3]) force u_seen.u_apb.rdata_q    = split_rdata;
    if (mask[4])           force u_seen.u_apb.hold_write = late_hold_write;
    if (mask[5])           force u_seen.u_apb.hold_addr  = late_hold_addr;
    if (mask[6])           force u_seen.u_apb.hold_wdata = late_hold_wdata;
    #0.001;
    if (mask[0])           release u_seen.u_apb.ready_q;
    if (mask[1])           release u_seen.u_apb.error_q;
    if (mask[2] | mask[3]) release u_seen.u_apb.rdata_q;
    if (mask[4])           release u_seen.u_apb.hold_write;
    if (mask[5])           release u_seen.u_apb.hold_addr;
    if (mask[6])           release u_seen.u_apb.hold_wdata;
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string group_list(int domain, logic [GROUPS-1:0] mask);
    string text = "";
    for (int group = 0; group < group_count[domain]; group++) begin
      if (mask[group]) text = {text, text == "" ? "" : " ", group_names[domain][group]};
    end
    return text == "" ? "-" : text;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    string       role;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    realtime     at;
    bit          done;
    int          cycles;
    logic        slverr;
    logic [31:0] rdata;
  } issued_t;

  issued_t issued [$];
  string   failures [$];
  bit      abandon = 1'b0;
  int      cut_applied;

  task automatic access(string role, logic write, logic [11:0] addr, logic [31:0] wdata,
                        output int index);
    issued_t item;

    item = '{role, write, addr, write ? wdata : 32'd0, 0.0, 1'b0, 0, 1'bx, 'x};
    index = issued.size();
    issued.push_back(item);

    @(posedge pclk);
    #DRIVE;
    issued[index].at = $realtime;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = item.wdata;
    @(posedge pclk);
    #DRIVE;
    penable = 1'b1;

    forever begin
      @(posedge pclk);
      issued[index].cycles++;
      if (pready_seen === 1'b1) begin
        issued[index].done   = 1'b1;
        issued[index].slverr = pslverr_seen;
        issued[index].rdata  = prdata_seen;
        break;
      end
      if (abandon || issued[index].cycles >= BOUND) break;
    end

    #DRIVE;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Edge that sampled the last access phase after its setup phase
  realtime access_at  = 0.0;
  bit      setup_last = 1'b0;

  always @(posedge pclk) begin
    if (psel === 1'b1 && penable === 1'b1 && setup_last) access_at = $realtime;
    setup_last = psel === 1'b1 && penable === 1'b0;
  end

  // Completion within the bound, with read data unless an error is allowed
  task automatic expect_done(int index, bit error_allowed);
    issued_t item = issued[index];
    string   name = $sformatf("%s %s 0x%03h", item.role, item.write ? "write" : "read", item.addr);

    if (!item.done) begin
      failures.push_back($sformatf("%s: no apb_pready within %0d pclk cycles", name, BOUND));
    end else if (item.slverr === 1'b1) begin
      if (!error_allowed) failures.push_back($sformatf("%s: apb_pslverr", name));
    end else if (item.slverr !== 1'b0) begin
      failures.push_back($sformatf("%s: apb_pslverr unknown", name));
    end else if (!item.write && item.rdata !== read_word(item.addr)) begin
      failures.push_back($sformatf("%s: read 0x%08h, not 0x%08h", name, item.rdata,
                                   read_word(item.addr)));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_run();
    longint step;

    step = longint'($realtime / run_align) + 1;
    #(step * run_align - $realtime);
    issued.delete();
    failures.delete();
    u_seen.applied.delete();
    abandon = 1'b0;

    #0.2;
    rst_n_seen   = 1'b0;
    rst_n_late   = 1'b0;
    presetn_seen = 1'b0;
    presetn_late = 1'b0;
    repeat (16) @(posedge clk);
    #0.2;
    rst_n_seen = 1'b1;
    rst_n_late = 1'b1;
    repeat (4) @(posedge pclk);
    #0.3;
    presetn_seen = 1'b1;
    presetn_late = 1'b1;
    repeat (12) @(posedge pclk);
  endtask

  // The window's edge is the one after the captured term rises in the
  // domain's own clock, or with again set the one after p_core_rst falls.
  // Terms are read in both copies between the two resets, the groups just
  // after the edge.
  task automatic window(int domain, bit again, logic [GROUPS-1:0] mask,
                        output logic [GROUPS-1:0] differ, output realtime edge_at);
    realtime clock_at;
    realtime other_at;
    logic [2:0] terms_differ;

    differ     = '0;
    edge_at    = 0.0;
    terms_seen = 'x;
    terms_late = 'x;

    fork : watch
      begin
        if (again) begin
          wait (u_seen.u_apb.p_core_rst === 1'b1);
          wait (u_seen.u_apb.p_core_rst === 1'b0);
        end else if (domain == CORE) begin
          wait (u_seen.u_apb.c_start === 1'b1);
        end else begin
          wait (u_seen.u_apb.done_ok === 1'b1);
        end
      end
      begin
        repeat (BOUND) @(posedge pclk);
        failures.push_back(again ? $sformatf("p_core_rst did not fall within %0d pclk cycles", BOUND)
                                 : $sformatf("%s never rose", domain == CORE ? "c_start" : "done_ok"));
      end
    join_any
    disable watch;
    if (failures.size() != 0) return;

    clock_at = domain == CORE ? clk_edge_at : pclk_edge_at;
    edge_at  = clock_at + (domain == CORE ? CLK_PERIOD : pclk_period);
    #(edge_at - LEAD - $realtime);
    if (domain == CORE) presetn_seen = 1'b0;
    else                rst_n_seen   = 1'b0;

    #(LEAD - 0.001);
    terms_seen   = domain == CORE ? core_terms(1'b0) : apb_terms(1'b0);
    terms_late   = domain == CORE ? core_terms(1'b1) : apb_terms(1'b1);
    terms_differ = terms_seen ^ terms_late;
    if (again && !(u_seen.u_apb.p_core_rst === 1'b1 && u_late.u_apb.p_core_rst === 1'b0)) begin
      failures.push_back($sformatf("p_core_rst %b seen and %b late just before %0.3f ns, not 1 and 0",
                                   u_seen.u_apb.p_core_rst, u_late.u_apb.p_core_rst, edge_at));
    end

    #0.002;
    differ = domain == CORE ? core_differ() : apb_differ();
    for (int group = 0; group < GROUPS; group++) begin
      if ((terms_differ & group_terms[domain][group]) == 0) differ[group] = 1'b0;
    end
    if (domain == CORE) split_core(mask & differ);
    else                split_apb(mask & differ);

    #(edge_at + LEAD - $realtime);
    if (domain == CORE) presetn_late = 1'b0;
    else                rst_n_late   = 1'b0;

    other_at = domain == CORE ? pclk_edge_at : clk_edge_at;
    if (other_at >= edge_at - LEAD) begin
      failures.push_back($sformatf("the window at %0.3f ns holds an edge of the other clock", edge_at));
    end
  endtask

  // Core domain: presetn falls as the core starts a write
  task automatic run_core(logic [GROUPS-1:0] mask, output logic [GROUPS-1:0] differ,
                          output realtime edge_at);
    int      first;
    int      cut;
    int      later [3];
    realtime released;

    start_run();
    access("first", 1'b0, 12'h004, 32'd0, first);

    fork
      access("cut", 1'b1, 12'h028, 32'h1357_9bdf, cut);
      begin
        window(CORE, 1'b0, mask, differ, edge_at);
        abandon = 1'b1;
      end
    join

    repeat (20) @(posedge pclk);
    #0.3;
    presetn_seen = 1'b1;
    presetn_late = 1'b1;
    released     = $realtime;
    abandon      = 1'b0;
    repeat (4) @(posedge pclk);

    access("later", 1'b0, 12'h000, 32'd0, later[0]);
    access("later", 1'b1, 12'h03c, 32'h2468_ace0, later[1]);
    access("later", 1'b0, 12'h03c, 32'd0, later[2]);

    repeat (8) @(posedge pclk);
    expect_done(first, 1'b0);
    foreach (later[item]) expect_done(later[item], 1'b0);
    check_applied(released);
  endtask

  // APB domain: rst_n falls as a read completes
  task automatic run_apb(logic [GROUPS-1:0] mask, output logic [GROUPS-1:0] differ,
                         output realtime edge_at);
    int      first;
    int      cut;
    int      later [3];
    realtime released;

    start_run();
    access("first", 1'b1, 12'h010, 32'h0f1e_2d3c, first);

    fork
      access("cut", 1'b0, 12'h024, 32'd0, cut);
      window(APB, 1'b0, mask, differ, edge_at);
    join

    repeat (16) @(posedge clk);
    #0.2;
    rst_n_seen = 1'b1;
    rst_n_late = 1'b1;
    released   = $realtime;
    repeat (12) @(posedge pclk);

    access("later", 1'b0, 12'h000, 32'd0, later[0]);
    access("later", 1'b1, 12'h03c, 32'h2468_ace0, later[1]);
    access("later", 1'b0, 12'h03c, 32'd0, later[2]);

    repeat (8) @(posedge pclk);
    expect_done(first, 1'b0);
    expect_done(cut, 1'b1);
    foreach (later[item]) expect_done(later[item], 1'b0);
    check_applied(released);
  endtask

  // Core reset again: rst_n falls in the pclk cycle after p_core_rst falls
  // at edge E, as an access phase is sampled at E
  task automatic run_again(logic write, logic [GROUPS-1:0] mask,
                           output logic [GROUPS-1:0] differ, output realtime edge_at);
    int      first;
    int      cut;
    int      later [3];
    realtime rise_at;
    realtime free_at;
    realtime expected_at;
    realtime released;

    start_run();
    access("first", 1'b0, 12'h004, 32'd0, first);

    // First core reset
    repeat (4) @(posedge pclk);
    @(posedge clk);
    #0.2;
    rst_n_seen = 1'b0;
    rst_n_late = 1'b0;

    // The cut access must start before edge E - 2, which can come before
    // rst_n rises, so E is predicted here from the clock phases. The window
    // finds the true E in the seen copy, and the access phase is checked
    // against it.
    rise_at     = $realtime + CORE_HOLD;
    free_at     = next_edge(clk_edge_at, CLK_PERIOD, rise_at) + CLK_PERIOD;
    expected_at = next_edge(pclk_edge_at, pclk_period, free_at) + pclk_period;

    fork
      begin
        #(rise_at - $realtime);
        rst_n_seen = 1'b1;
        rst_n_late = 1'b1;
      end
      begin
        #(expected_at - 2.5 * pclk_period - $realtime);
        access("cut", write, write ? 12'h028 : 12'h004, 32'h1357_9bdf, cut);
      end
      window(APB, 1'b1, mask, differ, edge_at);
    join

    // Access phase at E
    if (edge_at != 0.0 && (access_at < edge_at - pclk_period - 0.001
                           || access_at > edge_at - pclk_period + 0.001)) begin
      failures.push_back($sformatf("access phase at %0.3f ns, not a cycle before the edge at %0.3f ns",
                                   access_at, edge_at));
    end

    repeat (16) @(posedge clk);
    #0.2;
    rst_n_seen = 1'b1;
    rst_n_late = 1'b1;
    released   = $realtime;
    repeat (12) @(posedge pclk);

    access("later", 1'b0, 12'h000, 32'd0, later[0]);
    access("later", 1'b1, 12'h03c, 32'h2468_ace0, later[1]);
    access("later", 1'b0, 12'h03c, 32'd0, later[2]);

    repeat (8) @(posedge pclk);
    expect_done(first, 1'b0);
    expect_done(cut, 1'b1);
    foreach (later[item]) expect_done(later[item], 1'b0);
    check_applied(released);
  endtask

  // Every applied access was issued, none twice, and the cut one never
  // after the reset is released. Every completed access was applied once.
  // An applied access belongs to the last like one issued before it, because
  // two reads of one address cannot be told apart otherwise.
  task automatic check_applied(realtime released);
    int count [$];

    foreach (issued[index]) count.push_back(0);

    foreach (u_seen.applied[entry]) begin
      access_t given = u_seen.applied[entry];
      int      owner = -1;

      foreach (issued[index]) begin
        if (given.write === issued[index].write && given.addr === issued[index].addr
            && (!given.write || given.wdata === issued[index].wdata)
            && issued[index].at < given.at) begin
          owner = index;
        end
      end

      if (owner >= 0) begin
        count[owner]++;
        if (issued[owner].role == "cut" && given.at > released) begin
          failures.push_back($sformatf("the cut access was applied at %0.3f ns, after the reset",
                                       given.at));
        end
      end else begin
        failures.push_back($sformatf("applied at %0.3f ns and never issued: %s 0x%03h data 0x%08h",
                                     given.at, given.write ? "write" : "read",
                                     given.addr, given.wdata));
      end
    end

    cut_applied = 0;
    foreach (issued[index]) begin
      string name = $sformatf("%s %s 0x%03h", issued[index].role,
                              issued[index].write ? "write" : "read", issued[index].addr);
      if (issued[index].role == "cut") cut_applied = count[index];
      if (count[index] > 1) begin
        failures.push_back($sformatf("%s applied %0d times", name, count[index]));
      end else if (count[index] == 0 && issued[index].done && issued[index].slverr === 1'b0) begin
        failures.push_back($sformatf("%s completed and was never applied", name));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A probe run without a split finds the groups that differ, and every
  // split of them is run after it.
  int run_total = 0;
  int run_failed = 0;
  int forced_total = 0;

  task automatic run_case(int index, logic [GROUPS-1:0] mask, output logic [GROUPS-1:0] differ,
                          output realtime edge_at);
    case (index)
      0: run_core(mask, differ, edge_at);
      1: run_apb(mask, differ, edge_at);
      2: run_again(1'b0, mask, differ, edge_at);
      3: run_again(1'b1, mask, differ, edge_at);
    endcase
  endtask

  task automatic report(int index, logic [GROUPS-1:0] mask, realtime edge_at);
    run_total++;
    if (mask != 0) forced_total++;
    if (failures.size() != 0) run_failed++;
    $display("%4d  %s  %10.3f  %s  %3d  %s", run_total, padded(case_names[index], 11),
             edge_at, padded(group_list(case_domain[index], mask), 46), cut_applied,
             failures.size() == 0 ? "pass" : "FAIL");
    foreach (failures[line]) $display("%31s%s", "", failures[line]);
  endtask

  initial begin
    logic [GROUPS-1:0] differ;
    logic [GROUPS-1:0] probe;
    realtime           edge_at;
    int                domain;

    $display(" run  %s   edge (ns)  %s  cut  result", padded("case", 11), padded("late groups", 46));

    for (int index = 0; index < CASES; index++) begin
      domain = case_domain[index];
      run_case(index, '0, probe, edge_at);
      report(index, '0, edge_at);
      for (int term = 0; term < term_count[domain]; term++) begin
        $display("%31s%s: %b with the reset seen, %b with it late", "",
                 term_names[domain][term], terms_seen[term], terms_late[term]);
      end
      $display("%31sgroups that differ: %s", "", group_list(domain, probe));

      for (int mask = 1; mask < (1 << group_count[domain]); mask++) begin
        if ((mask & ~probe) != 0) continue;
        run_case(index, mask, differ, edge_at);
        if (differ != probe) begin
          failures.push_back($sformatf("groups that differ changed to %s", group_list(domain, differ)));
        end
        report(index, mask, edge_at);
      end
    end

    $display("%0d runs, %0d with a split forced, %0d failed", run_total, forced_total, run_failed);
    if (run_failed == 0) begin
      $display("APB-SPLIT PASS");
    end else begin
      $display("APB-SPLIT FAIL: %0d of %0d runs", run_failed, run_total);
      $error("APB crossing failed at a one-domain reset");
    end
    $finish;
  end

endmodule
