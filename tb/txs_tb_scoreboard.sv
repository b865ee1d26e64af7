// ============================================================================
// txs_tb_scoreboard.sv -- packet, request and path sequence checker
// ============================================================================

module txs_tb_scoreboard
  import txs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  longint       cycle,

  input  logic         pkt_tvalid,
  input  logic         pkt_tready,
  input  logic [511:0] pkt_tdata,
  input  logic [63:0]  pkt_tkeep,
  input  logic         pkt_tlast,

  input  logic         dma_valid,
  input  logic         dma_ready,
  input  logic [47:0]  dma_addr,
  input  logic [15:0]  dma_len,

  input  logic         wr_valid,
  input  logic         wr_ready,
  input  logic [127:0] wr_desc,

  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [63:0]  fb_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  localparam int  CANDIDATES = 8;
  localparam int  TRIALS     = 64;
  localparam int  LOG_DEPTH  = 8192;
  localparam int  FIFO_DEPTH = 8192;
  localparam longint NEVER   = 64'h3FFF_FFFF_FFFF_FFFF;

  int error_count;

  // ==========================================================================
  // Expected packets
  // ==========================================================================

  logic [255:0] expected [MAX_PACKETS];
  logic [63:0]  segments [MAX_SEGMENTS];
  int           packet_total;
  int           segment_total;
  int           next_in_queue [MAX_PACKETS];
  bit           active [MAX_PACKETS];
  bit           received [MAX_PACKETS];
  int           queue_head [256];
  int           phase;

  function automatic int key_of(logic [7:0] queue, logic [15:0] msg_id);
    return int'({8'd0, queue, msg_id});
  endfunction

  function automatic int packet_key(int index);
    return key_of(expected[index][31:24], expected[index][15:0]);
  endfunction

  function automatic int packet_phase(int index);
    return int'(expected[index][203:196]);
  endfunction

  // A loose packet lists the SGE entries that its requests may use
  function automatic bit packet_loose(int index);
    return expected[index][123];
  endfunction

  // A short packet's DMA return is one beat short, so its body never leaves
  function automatic bit packet_short(int index);
    return expected[index][124];
  endfunction

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, text);
    end
  endtask

  task automatic load(string folder, string name);
    string path;
    for (int index = 0; index < MAX_PACKETS; index++) begin
      expected[index] = '0;
      next_in_queue[index] = 0;
      active[index] = 1'b0;
      received[index] = 1'b0;
    end
    for (int index = 0; index < MAX_SEGMENTS; index++) begin
      segments[index] = '0;
    end
    path = {folder, "/", name, "_pkt.hex"};
    $readmemh(path, expected);
    path = {folder, "/", name, "_seg.hex"};
    $readmemh(path, segments);
    if (expected[0][63:32] != 32'(CASE_MAGIC) || segments[0][63:32] != 32'(CASE_MAGIC)) begin
      fail($sformatf("case %s: packet or segment file missing or not from the model", name));
    end
    packet_total = int'(expected[0][31:0]);
    segment_total = int'(segments[0][31:0]);

    // Each queue's packets in order
    for (int queue = 0; queue < 256; queue++) begin
      queue_head[queue] = 0;
    end
    for (int index = packet_total; index >= 1; index--) begin
      next_in_queue[index] = queue_head[expected[index][31:24]];
      queue_head[expected[index][31:24]] = index;
    end
    $display("case %s: %0d packets, %0d payload segments", name, packet_total, segment_total);
  endtask

  // Expected packets of sends accepted and not yet received
  function automatic int outstanding(int queue, bit one_queue);
    int count;
    count = 0;
    for (int index = 1; index <= packet_total; index++) begin
      if (active[index] && !received[index] && packet_phase(index) == phase) begin
        if (!one_queue || int'(expected[index][31:24]) == queue) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Record update logs and candidate record states
  // ==========================================================================

  // Feedback words, in the order accepted
  logic [7:0]  fb_log_dest     [LOG_DEPTH];
  logic [3:0]  fb_log_path     [LOG_DEPTH];
  logic [15:0] fb_log_score    [LOG_DEPTH];
  logic        fb_log_eligible [LOG_DEPTH];
  longint      fb_log_edge     [LOG_DEPTH];
  int          fb_count;

  // APB record writes, in the order of their accesses
  logic [7:0]  apb_log_dest   [LOG_DEPTH];
  logic [3:0]  apb_log_path   [LOG_DEPTH];
  record_t     apb_log_record [LOG_DEPTH];
  longint      apb_log_start  [LOG_DEPTH];
  longint      apb_log_done   [LOG_DEPTH];
  bit          apb_log_void   [LOG_DEPTH];
  int          apb_count;

  // Each destination keeps the record states that the picks seen so far
  // allow, with how many feedback words and record writes each has applied.
  int       candidate_count    [256];
  int       candidate_feedback [256][CANDIDATES];
  int       candidate_apb      [256][CANDIDATES];
  records_t candidate_records  [256][CANDIDATES];
  records_t software_records   [256];

  function automatic records_t apply_updates(int dest, records_t start, int feedback_from, int feedback_to,
                                             int apb_from, int apb_to);
    records_t state;
    int feedback_index;
    int apb_index;
    state = start;
    feedback_index = feedback_from;
    apb_index = apb_from;
    while (feedback_index < feedback_to || apb_index < apb_to) begin
      bit take_feedback;
      take_feedback = (apb_index >= apb_to) ||
                      (feedback_index < feedback_to && fb_log_edge[feedback_index] <= apb_log_start[apb_index]);
      if (take_feedback) begin
        if (int'(fb_log_dest[feedback_index]) == dest) begin
          state[fb_log_path[feedback_index]][55:40] = fb_log_score[feedback_index];
          state[fb_log_path[feedback_index]][REC_ELIGIBLE] = fb_log_eligible[feedback_index];
        end
        feedback_index++;
      end else begin
        if (int'(apb_log_dest[apb_index]) == dest && !apb_log_void[apb_index]) begin
          state[apb_log_path[apb_index]] = apb_log_record[apb_index];
        end
        apb_index++;
      end
    end
    return state;
  endfunction

  function automatic int feedback_before(longint edge_index);
    int count;
    count = 0;
    while (count < fb_count && fb_log_edge[count] < edge_index) begin
      count++;
    end
    return count;
  endfunction

  // All updates logged so far applied to a candidate
  function automatic records_t settled(int dest, int candidate);
    return apply_updates(dest, candidate_records[dest][candidate], candidate_feedback[dest][candidate], fb_count,
                         candidate_apb[dest][candidate], apb_count);
  endfunction

  function automatic string describe(records_t records);
    string text;
    text = "";
    for (int path = 0; path < NUM_PATHS; path++) begin
      text = {text, $sformatf(" p%0d:%s seq %h score %0d%s%s", path, records[path][REC_WRITTEN] ? "" : "unwritten",
                               records[path][23:0], records[path][55:40],
                               records[path][REC_ELIGIBLE] ? "" : " off", records[path][REC_LAST] ? " last" : "")};
    end
    return text;
  endfunction

  // Check one pick against the rule. An update accepted before the send
  // must be seen, and one that started after the header cannot be.
  task automatic check_pick(int dest, int path, logic [23:0] seq, logic [15:0] entropy,
                            longint send_edge, longint header_edge);
    int       trial_count;
    int       trial_feedback [TRIALS];
    int       trial_apb      [TRIALS];
    records_t trial_records  [TRIALS];
    int       feedback_low;
    int       feedback_high;
    int       apb_low;
    int       apb_high;
    int       kept;

    feedback_low = feedback_before(send_edge);
    feedback_high = feedback_before(header_edge);
    apb_low = 0;
    apb_high = 0;
    for (int index = 0; index < apb_count; index++) begin
      if (apb_log_done[index] < send_edge) begin
        apb_low = index + 1;
      end
      if (apb_log_start[index] < header_edge) begin
        apb_high = index + 1;
      end
    end

    trial_count = 0;
    for (int candidate = 0; candidate < candidate_count[dest]; candidate++) begin
      int from_feedback;
      int from_apb;
      from_feedback = candidate_feedback[dest][candidate];
      from_apb = candidate_apb[dest][candidate];
      for (int apb_to = (from_apb > apb_low ? from_apb : apb_low); apb_to <= apb_high; apb_to++) begin
        for (int feedback_to = (from_feedback > feedback_low ? from_feedback : feedback_low);
             feedback_to <= feedback_high; feedback_to++) begin
          records_t state;
          int chosen;
          bit seen;
          state = apply_updates(dest, candidate_records[dest][candidate], from_feedback, feedback_to,
                                from_apb, apb_to);
          chosen = pick_path(state);
          if (chosen == path && state[path][23:0] == seq && state[path][39:24] == entropy) begin
            seen = 1'b0;
            for (int other = 0; other < trial_count; other++) begin
              if (trial_feedback[other] == feedback_to && trial_apb[other] == apb_to) begin
                seen = 1'b1;
              end
            end
            if (!seen && trial_count < TRIALS) begin
              trial_feedback[trial_count] = feedback_to;
              trial_apb[trial_count] = apb_to;
              trial_records[trial_count] = assign_path(state, chosen);
              trial_count++;
            end
          end
        end
      end
    end

    if (trial_count == 0) begin
      records_t state;
      int chosen;
      state = apply_updates(dest, candidate_records[dest][0], candidate_feedback[dest][0], feedback_high,
                            candidate_apb[dest][0], apb_high);
      chosen = pick_path(state);
      if (chosen < 0) begin
        fail($sformatf("dest %0d: header on path %0d seq %h, but no path is eligible:%s",
                       dest, path, seq, describe(state)));
      end else begin
        fail($sformatf("dest %0d: header on path %0d seq %h entropy %h, the rule gives path %0d seq %h entropy %h (%0d updates may apply):%s",
                       dest, path, seq, entropy, chosen, state[chosen][23:0], state[chosen][39:24],
                       feedback_high - candidate_feedback[dest][0] + apb_high - candidate_apb[dest][0],
                       describe(state)));
      end

      // Carry on from what the block did, so one fault is reported once
      if (path < NUM_PATHS) begin
        state[path][23:0] = seq;
        state[path][39:24] = entropy;
        state[path][REC_WRITTEN] = 1'b1;
        state = assign_path(state, path);
      end
      candidate_count[dest] = 1;
      candidate_feedback[dest][0] = feedback_high;
      candidate_apb[dest][0] = apb_high;
      candidate_records[dest][0] = state;
      return;
    end

    // Keep the states that no other state precedes in both logs
    kept = 0;
    for (int trial = 0; trial < trial_count; trial++) begin
      bit dominated;
      dominated = 1'b0;
      for (int other = 0; other < trial_count; other++) begin
        if (other != trial && trial_feedback[other] <= trial_feedback[trial] && trial_apb[other] <= trial_apb[trial]) begin
          dominated = 1'b1;
        end
      end
      if (!dominated && kept < CANDIDATES) begin
        candidate_feedback[dest][kept] = trial_feedback[trial];
        candidate_apb[dest][kept] = trial_apb[trial];
        candidate_records[dest][kept] = trial_records[trial];
        kept++;
      end
    end
    candidate_count[dest] = kept;
  endtask

  // Records as software last left them, which it writes back after a core reset
  function automatic records_t software_view(int dest);
    if (!candidate_records[dest][0][0][REC_WRITTEN] && software_records[dest][0][REC_WRITTEN]) begin
      return software_records[dest];
    end
    return settled(dest, 0);
  endfunction

  // Sequence numbers seen on each path, with the edge of their header
  longint path_history [int][$];
  int     race_dest    [$];
  int     race_path    [$];
  int     race_seq     [$];
  longint race_start   [$];

  // A record read racing the picks returns the path's next sequence number
  // at some point after its start. Only that much shows at the ports.
  task automatic note_racing_read(int dest, int path, logic [23:0] seq, longint start);
    race_dest.push_back(dest);
    race_path.push_back(path);
    race_seq.push_back(int'(seq));
    race_start.push_back(start);
  endtask

  task automatic check_racing_reads();
    while (race_dest.size() != 0) begin
      int dest;
      int path;
      int seq;
      longint start;
      bit found;
      bit later;
      records_t now;
      dest = race_dest.pop_front();
      path = race_path.pop_front();
      seq = race_seq.pop_front();
      start = race_start.pop_front();
      found = 1'b0;
      later = 1'b0;
      foreach (path_history[dest * 16 + path][entry]) begin
        longint item;
        item = path_history[dest * 16 + path][entry];
        if (int'(item[23:0]) == seq) begin
          found = 1'b1;
          later = item[63:24] >= start;
        end
      end
      now = settled(dest, 0);
      if (!found && int'(now[path][23:0]) == seq) begin
        found = 1'b1;
        later = 1'b1;
      end
      if (!found || !later) begin
        fail($sformatf("record read of %0d/%0d returned seq %h, %s", dest, path, seq,
                       found ? "taken by a header before the read started" : "never a next sequence number of the path"));
      end
    end
  endtask

  // Read-back of a destination's records through the command register
  task automatic check_readback(int dest, records_t read);
    int match;
    match = -1;
    for (int candidate = candidate_count[dest] - 1; candidate >= 0; candidate--) begin
      records_t state;
      bit same;
      state = settled(dest, candidate);
      same = 1'b1;
      for (int path = 0; path < NUM_PATHS; path++) begin
        if (state[path][57:0] !== read[path][57:0]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        match = candidate;
      end
    end
    if (match < 0) begin
      fail($sformatf("dest %0d: records read back%s", dest, describe(read)));
      fail($sformatf("dest %0d: records expected%s", dest, describe(settled(dest, 0))));
      match = 0;
    end
    candidate_records[dest][0] = settled(dest, match);
    candidate_feedback[dest][0] = fb_count;
    candidate_apb[dest][0] = apb_count;
    candidate_count[dest] = 1;
  endtask

  // ==========================================================================
  // Sends, latency and rate
  // ==========================================================================

  longint send_edges [int];
  int     latency_limit [int];
  bit     latency_figure [int];
  bit     latency_report [int];
  int     report_largest;
  int     report_samples;
  longint latency_start [int];
  int     latency_largest;
  int     latency_samples;

  int     rate_kind;
  int     rate_skip;
  int     rate_count;
  real    rate_limit;
  int     rate_queue;
  bit     rate_one_queue;
  bit     rate_active;
  int     rate_seen;
  longint rate_first_edge;
  real    rate_reference;
  bit     rate_reference_set;

  bit     enabled;
  bit     enabled_before;
  int     wr_watch;

  bit     turn_active;
  int     turn_first;
  int     turn_second;
  bit     turn_second_taken;
  int     turn_headers;
  int     turn_first_headers;
  bit     turn_first_closed;
  bit     turn_ready_low;
  longint progress_edge;
  longint headers_since_reset;
  longint headers_total;
  longint packets_received;

  task automatic expect_latency(int key, int limit, bit figure, bit report);
    latency_limit[key] = limit;
    latency_figure[key] = figure;
    latency_report[key] = report;
  endtask

  task automatic start_rate(int kind, int skip, int count, real limit, int queue, bit one_queue);
    if (rate_active) begin
      fail("rate measurement started before the last one ended");
    end
    rate_kind = kind;
    rate_skip = skip;
    rate_count = count;
    rate_limit = limit;
    rate_queue = queue;
    rate_one_queue = one_queue;
    rate_active = 1'b1;
    rate_seen = 0;
  endtask

  // Round robin between two open queues. The second queue's send is taken
  // while the first queue's first packet still waits for its path, so the
  // first queue cannot be cut again before the second has had its turn.
  // Packets leave in the order cut, so the second queue's first header is
  // the next header after the first queue's first packet. wr_ready must stay
  // high from the start of the watch until that header.
  task automatic start_turn(int first, int second);
    if (turn_active) begin
      fail("bench: round-robin watch started before the last one ended");
    end
    turn_active = 1'b1;
    turn_first = first;
    turn_second = second;
    turn_second_taken = 1'b0;
    turn_headers = 0;
    turn_first_headers = 0;
    turn_first_closed = 1'b0;
    turn_ready_low = 1'b0;
  endtask

  task automatic watch_turn(int queue, logic [511:0] beat);
    turn_headers++;
    if (queue == turn_first) begin
      turn_first_headers++;
      if (turn_first_headers == 1 && !turn_second_taken) begin
        fail($sformatf("bench: queue %0d's first header left before queue %0d's send was taken, so its turn is not due",
                       turn_first, turn_second));
      end
      if (beat[121]) begin
        turn_first_closed = 1'b1;
      end
    end
    if (queue != turn_second) begin
      return;
    end
    turn_active = 1'b0;
    if (turn_headers != 2 || turn_first_headers != 1) begin
      fail($sformatf("round robin: queue %0d's first packet left after %0d packets of queue %0d and %0d of others%s, not next after the first",
                     turn_second, turn_first_headers, turn_first, turn_headers - 1 - turn_first_headers,
                     turn_first_closed ? ", behind that queue's whole message" : ""));
    end else begin
      $display("round robin: queue %0d's first packet left next after queue %0d's first packet", turn_second, turn_first);
    end
  endtask

  task automatic count_rate(int queue, longint header_edge);
    real value;
    if (!rate_active || (rate_one_queue && queue != rate_queue)) begin
      return;
    end
    if (rate_seen == rate_skip) begin
      rate_first_edge = header_edge;
    end
    if (rate_seen == rate_skip + rate_count) begin
      value = real'(header_edge - rate_first_edge) / real'(rate_count);
      rate_active = 1'b0;
      case (rate_kind)
        RATE_FIGURE: begin
          $display("FIGURE packet_cycles %.3f", value);
          if (value > rate_limit + 1.0e-9) begin
            fail($sformatf("%.3f cycles a packet over %0d packets, limit %.3f", value, rate_count, rate_limit));
          end
        end
        RATE_LIMIT: begin
          $display("rate: %.3f cycles a packet over %0d packets, limit %.3f", value, rate_count, rate_limit);
          if (value > rate_limit + 1.0e-9) begin
            fail($sformatf("%.3f cycles a packet over %0d packets, limit %.3f", value, rate_count, rate_limit));
          end
        end
        RATE_REFERENCE: begin
          $display("rate: %.3f cycles a packet over %0d packets of queue %0d", value, rate_count, queue);
          rate_reference = value;
          rate_reference_set = 1'b1;
        end
        RATE_COMPARE: begin
          $display("rate: %.3f cycles a packet over %0d packets of queue %0d, alone %.3f",
                   value, rate_count, queue, rate_reference);
          if (!rate_reference_set || value > rate_reference * (1.0 + rate_limit) + 1.0e-9) begin
            fail($sformatf("queue %0d slowed to %.3f cycles a packet from %.3f", queue, value, rate_reference));
          end
        end
        default: begin
          fail($sformatf("bench: unknown rate measurement %0d", rate_kind));
        end
      endcase
    end
    rate_seen++;
  endtask

  // ==========================================================================
  // Feedback source
  // ==========================================================================

  logic [63:0] feedback_queue [FIFO_DEPTH];
  int          feedback_head;
  int          feedback_tail;
  bit          auto_feedback;
  logic [31:0] random_state;

  task automatic push_feedback(logic [63:0] word);
    feedback_queue[feedback_tail % FIFO_DEPTH] = word;
    feedback_tail++;
  endtask

  function automatic bit feedback_idle();
    return feedback_head == feedback_tail && !fb_valid;
  endfunction

  // Called by the core domain monitor after its header checks, which may
  // queue a word. A process of its own would race them at the clock edge,
  // and the simulators resolve that race in opposite ways.
  task automatic drive_feedback();
    int head;
    head = feedback_head;
    if (fb_valid && fb_ready) begin
      head++;
    end
    feedback_head <= head;
    if (head != feedback_tail) begin
      fb_valid <= 1'b1;
      fb_data <= feedback_queue[head % FIFO_DEPTH];
    end else begin
      fb_valid <= 1'b0;
    end
  endtask

  // A feedback word for a destination just sent to, racing its next picks.
  // Path 0 stays eligible so that no packet parks.
  task automatic auto_word(int dest);
    int path;
    int score;
    bit eligible;
    random_state = next_random(random_state);
    path = int'(random_state[3:0]);
    if (path >= NUM_PATHS && random_state[7:4] != 0) begin
      path = path - NUM_PATHS;
    end
    score = int'(random_state[10:8]) % 6;
    eligible = (path == 0) || (random_state[13:12] != 0);
    random_state = next_random(random_state);
    push_feedback({random_state, 3'b000, eligible, 16'(score), 4'(path), 8'(dest)});
  endtask

  // ==========================================================================
  // Packet output
  // ==========================================================================

  bit          in_body;
  bit          body_started;
  int          body_index;
  int          body_total;
  int          body_done;
  int          body_segment;
  int          body_segment_offset;
  logic [31:0] body_crc;

  bit           held_valid;
  logic [511:0] held_data;
  logic [63:0]  held_keep;
  logic         held_last;

  // Requests of loose packets, read back as their bodies arrive
  logic [47:0] loose_addr [FIFO_DEPTH];
  logic [15:0] loose_len  [FIFO_DEPTH];
  int          loose_head;
  int          loose_tail;
  int          loose_offset;

  // Requests matched against packets in header order
  logic [47:0] request_addr [FIFO_DEPTH];
  logic [15:0] request_len  [FIFO_DEPTH];
  int          request_head;
  int          request_tail;
  int          order        [FIFO_DEPTH];
  int          order_head;
  int          order_tail;
  bit          match_started;
  int          match_segment;
  int          match_offset;
  int          match_left;

  task automatic take_header(logic [511:0] beat, longint header_edge);
    int queue;
    int dest;
    int index;
    int key;
    logic [121:0] mask;
    longint accepted;

    queue = int'(beat[31:24]);
    dest = int'(beat[23:16]);
    headers_since_reset++;
    headers_total++;

    // Header beat framing
    if (pkt_tkeep !== '1 || pkt_tlast !== 1'b0 || beat[511:122] !== '0) begin
      fail($sformatf("header beat with tkeep %h, tlast %b or bits above 121 set", pkt_tkeep, pkt_tlast));
    end

    if (turn_active) begin
      watch_turn(queue, beat);
    end

    // Next expected packet of its queue
    index = queue_head[queue];
    while (index != 0 && packet_phase(index) < phase) begin
      index = next_in_queue[index];
    end
    if (index == 0 || !active[index]) begin
      fail($sformatf("header for queue %0d msg %h offset %0d that no accepted send explains",
                     queue, beat[15:0], beat[55:32]));
      in_body = 1'b0;
      return;
    end
    queue_head[queue] = next_in_queue[index];

    mask = expected[index][122] ? '1 : ~{2'b00, 16'hFFFF, 24'hFFFFFF, 4'h0, 4'hF, 72'd0};
    if ((beat[121:0] & mask) !== (expected[index][121:0] & mask)) begin
      fail($sformatf("queue %0d header %h, expected %h%s", queue, beat[121:0], expected[index][121:0],
                     expected[index][122] ? "" : " outside path, seq and entropy"));
    end

    // Pick and sequence number
    key = packet_key(index);
    accepted = send_edges.exists(key) ? send_edges[key] : 0;
    if (int'(beat[75:72]) >= NUM_PATHS) begin
      fail($sformatf("header path %0d not below NUM_PATHS", beat[75:72]));
    end
    check_pick(dest, int'(beat[75:72]), beat[103:80], beat[119:104], accepted, header_edge);
    path_history[dest * 16 + int'(beat[75:72])].push_back({header_edge[39:0], beat[103:80]});

    // First header after its send
    if (expected[index][120] && latency_start.exists(key)) begin
      int edges;
      edges = int'(header_edge - latency_start[key]);
      $display("latency: queue %0d dest %0d first header %0d edges after its send", queue, dest, edges);
      // A reported send has no limit here, only its printed figure
      if (latency_report[key]) begin
        report_samples++;
        if (edges > report_largest) begin
          report_largest = edges;
        end
      end else if (latency_limit[key] > 0 && edges > latency_limit[key]) begin
        fail($sformatf("first header of queue %0d came %0d edges after its send, limit %0d",
                       queue, edges, latency_limit[key]));
      end
      if (latency_figure[key]) begin
        latency_samples++;
        if (edges > latency_largest) begin
          latency_largest = edges;
        end
      end
      latency_start.delete(key);
    end

    count_rate(queue, header_edge);
    if (auto_feedback) begin
      auto_word(dest);
    end

    in_body = 1'b1;
    body_started = 1'b0;
    body_index = index;
    body_total = int'(expected[index][71:56]) + 4;
    body_done = 0;
    body_segment = int'(expected[index][179:160]);
    body_segment_offset = 0;
    body_crc = 32'hFFFF_FFFF;
    order[order_tail % FIFO_DEPTH] = index;
    order_tail++;
  endtask

  task automatic take_body(logic [511:0] beat);
    int count;
    int payload;
    logic [63:0] keep;
    logic [31:0] crc;
    int wrong;

    count = body_total - body_done;
    if (count > 64) begin
      count = 64;
    end
    keep = (count == 64) ? '1 : ((64'd1 << count) - 64'd1);
    if (pkt_tkeep !== keep || pkt_tlast !== (body_done + count == body_total)) begin
      fail($sformatf("body beat at byte %0d of %0d has tkeep %h tlast %b", body_done, body_total,
                     pkt_tkeep, pkt_tlast));
    end

    payload = body_total - 4;
    crc = expected[body_index][159:128];
    wrong = -1;
    for (int lane = 0; lane < count; lane++) begin
      int position;
      logic [7:0] want;
      position = body_done + lane;
      if (position < payload && packet_loose(body_index)) begin
        if (loose_head == loose_tail) begin
          want = beat[8*lane +: 8];
          if (wrong < 0) begin
            wrong = lane;
            fail($sformatf("queue %0d offset %0d: body byte %0d has no dma request", expected[body_index][31:24],
                           expected[body_index][55:32], position));
          end
        end else begin
          want = memory_byte(loose_addr[loose_head % FIFO_DEPTH] + 48'(loose_offset));
          loose_offset++;
          if (loose_offset == int'(loose_len[loose_head % FIFO_DEPTH])) begin
            loose_head++;
            loose_offset = 0;
          end
        end
        body_crc = crc_byte(body_crc, want);
      end else if (position < payload) begin
        logic [63:0] segment;
        segment = segments[body_segment];
        want = memory_byte(segment[47:0] + 48'(body_segment_offset));
        body_crc = crc_byte(body_crc, want);
        body_segment_offset++;
        if (body_segment_offset == int'(segment[63:48])) begin
          body_segment++;
          body_segment_offset = 0;
        end
      end else begin
        // A loose packet's CRC is the bench's own, over the bytes requested
        if (packet_loose(body_index)) begin
          crc = body_crc ^ 32'hFFFF_FFFF;
        end
        want = crc[8*(position - payload) +: 8];
      end
      if (beat[8*lane +: 8] !== want && wrong < 0) begin
        wrong = lane;
        fail($sformatf("queue %0d offset %0d: body byte %0d is %h, expected %h%s",
                       expected[body_index][31:24], expected[body_index][55:32], position,
                       beat[8*lane +: 8], want, position < payload ? "" : " (CRC)"));
      end
    end
    if (count < 64 && (beat >> (8 * count)) !== '0) begin
      fail($sformatf("last body beat has lanes above %0d that are not 0", count - 1));
    end
    body_done += count;
    body_started = 1'b1;

    if (body_done >= body_total) begin
      if (!packet_loose(body_index) && (body_crc ^ 32'hFFFF_FFFF) != crc) begin
        fail($sformatf("model CRC %h differs from the bench's %h", crc, body_crc ^ 32'hFFFF_FFFF));
      end
      if (packet_short(body_index)) begin
        fail($sformatf("queue %0d offset %0d left whole, but its dma return was one beat short",
                       expected[body_index][31:24], expected[body_index][55:32]));
      end
      received[body_index] = 1'b1;
      packets_received++;
      in_body = 1'b0;
    end
  endtask

  // A request of a loose packet lies inside one version of one of its
  // message's entries, and the packet's requests add up to its payload.
  task automatic match_loose(int index);
    logic [47:0] address;
    int length;
    bit covered;
    address = request_addr[request_head % FIFO_DEPTH];
    length = int'(request_len[request_head % FIFO_DEPTH]);
    covered = 1'b0;
    for (int entry = 0; entry < int'(expected[index][195:180]); entry++) begin
      logic [63:0] segment;
      longint      entry_end;
      segment = segments[int'(expected[index][179:160]) + entry];
      entry_end = longint'(segment[47:0]) + longint'(segment[63:48]);
      if (address >= segment[47:0] && longint'(address) + longint'(length) <= entry_end) begin
        covered = 1'b1;
      end
    end
    if (!covered) begin
      fail($sformatf("dma request %h/%0d for queue %0d offset %0d lies in no version of its message's SGEs",
                     address, length, expected[index][31:24], expected[index][55:32]));
    end
    loose_addr[loose_tail % FIFO_DEPTH] = address;
    loose_len[loose_tail % FIFO_DEPTH] = 16'(length);
    loose_tail++;
    match_left -= length;
    request_head++;
    if (match_left <= 0) begin
      if (match_left < 0) begin
        fail($sformatf("dma requests for queue %0d offset %0d cover %0d bytes more than its payload",
                       expected[index][31:24], expected[index][55:32], -match_left));
      end
      order_head++;
      match_started = 1'b0;
    end
  endtask

  task automatic match_requests();
    while (request_head != request_tail && order_head != order_tail) begin
      int index;
      logic [63:0] segment;
      logic [47:0] want;
      int rest;
      index = order[order_head % FIFO_DEPTH];
      if (!match_started) begin
        match_started = 1'b1;
        match_segment = int'(expected[index][179:160]);
        match_offset = 0;
        match_left = int'(expected[index][71:56]);
      end
      if (packet_loose(index)) begin
        match_loose(index);
        continue;
      end
      segment = segments[match_segment];
      want = segment[47:0] + 48'(match_offset);
      rest = int'(segment[63:48]) - match_offset;
      if (request_addr[request_head % FIFO_DEPTH] !== want || int'(request_len[request_head % FIFO_DEPTH]) > rest) begin
        fail($sformatf("dma request %h/%0d for queue %0d offset %0d, expected address %h and at most %0d bytes",
                       request_addr[request_head % FIFO_DEPTH], request_len[request_head % FIFO_DEPTH],
                       expected[index][31:24], expected[index][55:32], want, rest));
        match_left = 0;
      end else begin
        match_offset += int'(request_len[request_head % FIFO_DEPTH]);
        match_left -= int'(request_len[request_head % FIFO_DEPTH]);
        if (match_offset == int'(segment[63:48])) begin
          match_segment++;
          match_offset = 0;
        end
      end
      request_head++;
      if (match_left <= 0) begin
        order_head++;
        match_started = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Core domain monitors
  // ==========================================================================

  bit reset_seen;

  task automatic core_reset();
    phase++;
    in_body = 1'b0;
    held_valid = 1'b0;
    request_head = request_tail;
    order_head = order_tail;
    loose_head = loose_tail;
    loose_offset = 0;
    match_started = 1'b0;
    headers_since_reset = 0;
    for (int dest = 0; dest < 256; dest++) begin
      records_t current;
      current = settled(dest, 0);
      if (current[0][REC_WRITTEN]) begin
        software_records[dest] = current;
      end
      candidate_count[dest] = 1;
      candidate_feedback[dest][0] = fb_count;
      candidate_apb[dest][0] = apb_count;
      candidate_records[dest][0] = '0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && wr_valid && wr_ready) begin
        fail("descriptor accepted while rst_n is low");
      end
      if (reset_seen && fb_valid && fb_ready) begin
        fail("feedback word accepted while rst_n is low");
      end
      if (!reset_seen) begin
        core_reset();
      end
      reset_seen = 1'b1;
    end else begin
      reset_seen = 1'b0;

      // Work requests
      if (wr_ready === 1'b1 && !enabled) begin
        fail("wr_ready high while CTRL.ENABLE is 0");
      end
      if (wr_watch > 0) begin
        if (wr_ready !== 1'b1) begin
          fail($sformatf("wr_ready low with %0d descriptors still to take", wr_watch));
          wr_watch = 0;
        end
      end
      if (turn_active && wr_ready !== 1'b1 && !turn_ready_low) begin
        fail($sformatf("round robin: wr_ready low before queue %0d's first header", turn_second));
        turn_ready_low = 1'b1;
      end
      if (wr_valid && wr_ready) begin
        progress_edge = cycle;
        if (wr_watch > 0) begin
          wr_watch--;
        end
        if (turn_active && wr_desc[127:124] == 4'd1 && int'(wr_desc[119:112]) == turn_second) begin
          turn_second_taken = 1'b1;
        end
        if (wr_desc[127:124] == 4'd1 && wr_desc[87:64] != 0) begin
          int key;
          key = key_of(wr_desc[119:112], wr_desc[103:88]);
          send_edges[key] = cycle;
          if (latency_limit.exists(key)) begin
            latency_start[key] = cycle;
          end
          for (int index = 1; index <= packet_total; index++) begin
            if (packet_key(index) == key && packet_phase(index) == phase) begin
              active[index] = 1'b1;
            end
          end
        end
      end

      // Feedback words
      if (fb_valid && fb_ready) begin
        progress_edge = cycle;
        if (int'(fb_data[11:8]) < NUM_PATHS) begin
          fb_log_dest[fb_count] = fb_data[7:0];
          fb_log_path[fb_count] = fb_data[11:8];
          fb_log_score[fb_count] = fb_data[27:12];
          fb_log_eligible[fb_count] = fb_data[28];
          fb_log_edge[fb_count] = cycle;
          fb_count++;
        end
      end

      // DMA requests
      if (dma_valid && dma_ready) begin
        progress_edge = cycle;
        request_addr[request_tail % FIFO_DEPTH] = dma_addr;
        request_len[request_tail % FIFO_DEPTH] = dma_len;
        request_tail++;
      end

      // Packet beats, held until taken
      if (held_valid && (pkt_tvalid !== 1'b1 || pkt_tdata !== held_data || pkt_tkeep !== held_keep
                         || pkt_tlast !== held_last)) begin
        fail("packet beat changed or dropped before pkt_tready");
      end
      if (pkt_tvalid && pkt_tready) begin
        progress_edge = cycle;
        if (!in_body) begin
          take_header(pkt_tdata, cycle);
        end else begin
          take_body(pkt_tdata);
        end
      end else if (in_body && body_started && pkt_tvalid !== 1'b1 && pkt_tready) begin
        fail("pkt_tvalid low between body beats while pkt_tready is high");
      end
      held_valid = pkt_tvalid && !pkt_tready;
      held_data = pkt_tdata;
      held_keep = pkt_tkeep;
      held_last = pkt_tlast;

      match_requests();
    end
    drive_feedback();
  end

  // ==========================================================================
  // APB monitor: register contents and record commands
  // ==========================================================================

  logic [31:0] shadow [4];
  bit          shadow_known [4];
  bit          access_open;
  int          access_entry;

  function automatic int shadow_slot(logic [11:0] address);
    case (address)
      REC_SEL:   return 0;
      REC_SEQ:   return 1;
      REC_INFO:  return 2;
      REC_FLAGS: return 3;
      default:   return -1;
    endcase
  endfunction

  always @(posedge pclk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        shadow[slot] = '0;
        shadow_known[slot] = 1'b1;
      end
      enabled = 1'b0;
    end
    if (!presetn) begin
      if (access_open && apb_pwrite && shadow_slot(apb_paddr) >= 0) begin
        shadow_known[shadow_slot(apb_paddr)] = 1'b0;
      end
      access_open = 1'b0;
    end else begin

      // Setup phase
      if (apb_psel && !apb_penable) begin
        access_open = 1'b1;
        access_entry = -1;
        if (apb_pwrite && apb_paddr == CTRL) begin
          enabled_before = enabled;
          enabled = enabled || apb_pwdata[0];
        end
        if (apb_pwrite && apb_paddr == REC_CMD && apb_pwdata == 32'd1 && shadow[0][19:16] < 4'(NUM_PATHS)) begin
          if (!shadow_known[0] || !shadow_known[1] || !shadow_known[2] || !shadow_known[3]) begin
            fail("bench: record command with unknown register contents");
          end
          access_entry = apb_count;
          apb_log_dest[apb_count] = shadow[0][7:0];
          apb_log_path[apb_count] = shadow[0][19:16];
          apb_log_record[apb_count] = {1'b1, shadow[3][1], shadow[3][0], shadow[2][31:16], shadow[2][15:0],
                                       shadow[1][23:0]};
          apb_log_start[apb_count] = cycle - 1;
          apb_log_done[apb_count] = NEVER;
          apb_log_void[apb_count] = 1'b0;
          apb_count++;
        end
      end

      // Completion
      if (access_open && apb_psel && apb_penable && apb_pready) begin
        access_open = 1'b0;
        if (apb_pwrite) begin
          if (!apb_pslverr) begin
            if (shadow_slot(apb_paddr) >= 0) begin
              shadow[shadow_slot(apb_paddr)] = apb_pwdata;
              shadow_known[shadow_slot(apb_paddr)] = 1'b1;
            end
            if (apb_paddr == REC_CMD && apb_pwdata == 32'd2) begin
              shadow_known[1] = 1'b0;
              shadow_known[2] = 1'b0;
              shadow_known[3] = 1'b0;
            end
            if (apb_paddr == CTRL) begin
              enabled = apb_pwdata[0];
            end
            if (access_entry >= 0) begin
              apb_log_done[access_entry] = cycle + 1;
            end
          end else begin
            if (apb_paddr == CTRL) begin
              enabled = enabled_before;
            end
            if (access_entry >= 0) begin
              apb_log_void[access_entry] = 1'b1;
            end
          end
        end else if (!apb_pslverr && shadow_slot(apb_paddr) >= 1) begin
          shadow[shadow_slot(apb_paddr)] = apb_prdata;
          shadow_known[shadow_slot(apb_paddr)] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Start and end
  // ==========================================================================

  initial begin
    error_count = 0;
    packet_total = 0;
    segment_total = 0;
    // The power-on reset brings it to 0
    phase = -1;
    fb_count = 0;
    apb_count = 0;
    for (int dest = 0; dest < 256; dest++) begin
      candidate_count[dest] = 1;
      candidate_feedback[dest][0] = 0;
      candidate_apb[dest][0] = 0;
      candidate_records[dest][0] = '0;
      software_records[dest] = '0;
      queue_head[dest] = 0;
    end
    latency_largest = 0;
    latency_samples = 0;
    report_largest = 0;
    report_samples = 0;
    rate_kind = 0;
    rate_skip = 0;
    rate_count = 0;
    rate_limit = 0.0;
    rate_queue = 0;
    rate_one_queue = 1'b0;
    rate_active = 1'b0;
    rate_seen = 0;
    rate_first_edge = 0;
    rate_reference = 0.0;
    rate_reference_set = 1'b0;
    enabled = 1'b0;
    enabled_before = 1'b0;
    wr_watch = 0;
    turn_active = 1'b0;
    turn_first = 0;
    turn_second = 0;
    turn_second_taken = 1'b0;
    turn_headers = 0;
    turn_first_headers = 0;
    turn_first_closed = 1'b0;
    turn_ready_low = 1'b0;
    progress_edge = 0;
    headers_since_reset = 0;
    headers_total = 0;
    packets_received = 0;
    feedback_head = 0;
    feedback_tail = 0;
    auto_feedback = 1'b0;
    random_state = 32'h9E37_79B9;
    fb_valid = 1'b0;
    fb_data = '0;
    in_body = 1'b0;
    body_started = 1'b0;
    body_index = 0;
    body_total = 0;
    body_done = 0;
    body_segment = 0;
    body_segment_offset = 0;
    body_crc = '0;
    held_valid = 1'b0;
    held_data = '0;
    held_keep = '0;
    held_last = 1'b0;
    request_head = 0;
    request_tail = 0;
    order_head = 0;
    order_tail = 0;
    loose_head = 0;
    loose_tail = 0;
    loose_offset = 0;
    match_started = 1'b0;
    match_segment = 0;
    match_offset = 0;
    match_left = 0;
    reset_seen = 1'b0;
    access_open = 1'b0;
    access_entry = -1;
    for (int slot = 0; slot < 4; slot++) begin
      shadow[slot] = '0;
      shadow_known[slot] = 1'b1;
    end
  end

  // Everything sent was checked
  task automatic final_check();
    int missing;
    missing = 0;
    for (int index = 1; index <= packet_total; index++) begin
      if (packet_phase(index) > phase || (packet_phase(index) == phase && !received[index])) begin
        if (missing == 0) begin
          fail($sformatf("queue %0d msg %h offset %0d %s", expected[index][31:24], expected[index][15:0],
                         expected[index][55:32], active[index] ? "never left the block" : "was never sent"));
        end
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d expected packets not received", missing));
    end
    if (in_body) begin
      fail("run ended inside a packet");
    end
    if (request_head != request_tail || order_head != order_tail) begin
      fail($sformatf("%0d dma requests and %0d packets left unmatched", request_tail - request_head,
                     order_tail - order_head));
    end
    if (rate_active) begin
      fail($sformatf("rate measurement saw only %0d of %0d packets", rate_seen, rate_skip + rate_count + 1));
    end
    if (latency_start.num() != 0) begin
      fail("a send with a latency limit got no header");
    end
    if (turn_active) begin
      fail($sformatf("round robin: queue %0d's first packet never left", turn_second));
    end
    check_racing_reads();
  endtask

endmodule
