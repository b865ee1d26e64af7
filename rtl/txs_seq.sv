// ============================================================================
// txs_seq.sv -- path records, record cache, pick and sequence numbers
// ============================================================================

module txs_seq #(
  parameter int NUM_PATHS = 6
) (
  input  logic         clk,
  input  logic         rst,

  // packet cut
  // cut_valid is not read, because the transfer comes on cut_fire.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cut_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cut_seq_ready,
  input  logic         cut_fire,
  input  logic [7:0]   cut_queue,
  input  logic [7:0]   cut_dest,
  input  logic [15:0]  cut_msg_id,
  input  logic [23:0]  cut_offset,
  input  logic [12:0]  cut_len,
  input  logic         cut_first,
  input  logic         cut_last,

  // pick result, in cut order
  output logic         pick_pulse,
  output logic         pick_ok,
  output logic         park_pulse,
  output logic         wake_pulse,
  output logic         path_given,

  // header fields
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [7:0]   hdr_queue,
  output logic [7:0]   hdr_dest,
  output logic [15:0]  hdr_msg_id,
  output logic [23:0]  hdr_offset,
  output logic [12:0]  hdr_len,
  output logic         hdr_first,
  output logic         hdr_last,
  output logic [3:0]   hdr_path,
  output logic [23:0]  hdr_seq,
  output logic [15:0]  hdr_entropy,

  // feedback words
  // Bits 63 to 29 of a feedback word are reserved and never read.
  input  logic         fb_valid,
  output logic         fb_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  fb_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // record commands
  input  logic         rec_valid,
  input  logic         rec_write,
  input  logic [7:0]   rec_dest,
  input  logic [3:0]   rec_path,
  input  logic [23:0]  rec_seq,
  input  logic [15:0]  rec_entropy,
  input  logic [15:0]  rec_score,
  input  logic         rec_eligible,
  input  logic         rec_last,
  output logic         rec_done_pulse,
  output logic [23:0]  rec_rd_seq,
  output logic [15:0]  rec_rd_entropy,
  output logic [15:0]  rec_rd_score,
  output logic         rec_rd_eligible,
  output logic         rec_rd_last,

  output logic         seq_idle
);

  localparam int ENTRIES = 2;
  localparam int PAIRS   = NUM_PATHS * (NUM_PATHS - 1) / 2;

  typedef struct packed {
    logic [7:0]  send_queue;
    logic [7:0]  dest;
    logic [15:0] msg_id;
    logic [23:0] offset;
    logic [12:0] len;
    logic        first;
    logic        last;
  } packet_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // cache entries
  logic                 entry_valid    [ENTRIES];
  logic                 entry_dirty    [ENTRIES];
  logic                 entry_filling  [ENTRIES];
  logic [7:0]           entry_tag      [ENTRIES];
  logic [23:0]          entry_seq      [ENTRIES][NUM_PATHS];
  logic [15:0]          entry_entropy  [ENTRIES][NUM_PATHS];
  logic [15:0]          entry_score    [ENTRIES][NUM_PATHS];
  logic [NUM_PATHS-1:0] entry_eligible [ENTRIES];
  logic [NUM_PATHS-1:0] entry_last     [ENTRIES];
  logic [NUM_PATHS-1:0] entry_best     [ENTRIES];
  logic                 mru;
  logic                 modified       [ENTRIES];
  logic                 filling_any;

  // banks
  logic                 bank_ce        [NUM_PATHS];
  logic                 bank_we        [NUM_PATHS];
  logic [7:0]           bank_addr;
  logic [63:0]          bank_wdata     [NUM_PATHS];
  logic [63:0]          bank_rdata     [NUM_PATHS];
  logic [23:0]          read_seq       [NUM_PATHS];
  logic [15:0]          read_entropy   [NUM_PATHS];
  logic [15:0]          read_score     [NUM_PATHS];
  logic [NUM_PATHS-1:0] read_eligible;
  logic [NUM_PATHS-1:0] read_last;
  logic [NUM_PATHS-1:0] port_at;
  logic [57:0]          port_word;
  logic                 word_entry;
  logic [63:0]          entry_word     [NUM_PATHS];
  logic [57:0]          entry_port_word;
  logic [57:0]          record_word;
  logic [63:0]          single_word;
  logic                 bank_busy;
  logic                 write_back;
  logic                 write_back_entry;

  // lookup and allocation
  logic [ENTRIES-1:0]   cut_match;
  logic                 cut_hit;
  logic                 cut_hit_entry;
  logic [ENTRIES-1:0]   in_use;
  logic [ENTRIES-1:0]   loose;
  logic                 can_allocate;
  logic                 victim;
  logic                 fill;

  // pipeline: bank read, pick, sequence assignment
  logic                 read_valid;
  logic                 read_entry;
  packet_t              read_packet;
  logic                 read_move;
  logic                 read_free;

  logic                 choose_valid;
  logic                 choose_entry;
  packet_t              choose_packet;
  logic                 choose_move;
  logic                 choose_free;
  logic [NUM_PATHS-1:0] choose_best;
  logic [NUM_PATHS-2:0] choose_last;
  logic [NUM_PATHS-1:0] after_last;
  logic [NUM_PATHS-1:0] upper;
  logic [NUM_PATHS-1:0] candidates;
  logic [NUM_PATHS-1:0] choice;
  logic                 choice_ok;
  logic [3:0]           choice_path;

  logic                 assign_valid;
  logic                 assign_entry;
  packet_t              assign_packet;
  logic                 assign_ok;
  logic [NUM_PATHS-1:0] assign_choice  [ENTRIES];
  logic [3:0]           assign_path;
  logic                 assign_wake;
  logic                 assign_retire;
  logic                 assign_free;
  logic                 assigning;
  logic [23:0]          assign_seq;
  logic [15:0]          assign_entropy;
  logic [23:0]          next_seq;
  logic [23:0]          carry;

  // feedback words
  logic                 feedback_held;
  logic [7:0]           feedback_dest;
  logic [15:0]          feedback_score;
  logic                 feedback_eligible;
  logic                 feedback_write;
  logic [NUM_PATHS-1:0] feedback_at;
  logic                 feedback_in_range;
  logic [ENTRIES-1:0]   feedback_match;
  logic                 feedback_hit;
  logic                 feedback_entry;
  logic                 feedback_drop;
  logic                 feedback_apply;
  logic                 feedback_read;
  logic                 feedback_done;

  // record commands
  logic                 record_busy;
  logic                 record_go;
  logic [NUM_PATHS-1:0] record_at;
  logic [ENTRIES-1:0]   record_match;
  logic                 record_hit;
  logic                 record_entry;
  logic                 record_entry_write;
  logic                 record_entry_read;
  logic                 record_bank_write;
  logic                 record_bank_read;

  // best-path compare, shared by fills and record updates
  logic                 update_valid;
  logic                 update_entry;
  logic [NUM_PATHS-1:0] update_at;
  logic [15:0]          update_score;
  logic                 update_eligible;
  logic [15:0]          compare_score  [NUM_PATHS];
  logic [NUM_PATHS-1:0] compare_eligible;
  logic [NUM_PATHS-1:0] best_new;
  logic [PAIRS-1:0]     pair_less;
  logic [PAIRS-1:0]     pair_equal;

  // wake
  logic                 wake_event;
  logic                 new_park;
  logic                 wake_hold;

  // ==========================================================================
  // Path banks
  // ==========================================================================

  for (genvar path = 0; path < NUM_PATHS; path++) begin : g_bank
    txs_sram_256x64 u_path (
      .clk   (clk),
      .ce    (bank_ce[path]),
      .we    (bank_we[path]),
      .addr  (bank_addr),
      .wdata (bank_wdata[path]),
      .rdata (bank_rdata[path])
    );

    assign read_seq[path]      = bank_rdata[path][23:0];
    assign read_entropy[path]  = bank_rdata[path][39:24];
    assign read_score[path]    = bank_rdata[path][55:40];
    assign read_eligible[path] = bank_rdata[path][56];
    assign read_last[path]     = bank_rdata[path][57];

    assign record_at[path] = (rec_path == 4'(path));
  end

  // ==========================================================================
  // Pipeline motion
  // ==========================================================================

  assign assign_retire = assign_valid & hdr_ready;
  assign assign_free   = ~assign_valid | hdr_ready;
  assign assigning     = assign_retire & assign_ok;
  assign choose_move   = choose_valid & assign_free;
  assign choose_free   = ~choose_valid | choose_move;
  assign read_move     = read_valid & choose_free;
  assign read_free     = ~read_valid | read_move;

  // ==========================================================================
  // Lookup and allocation
  // ==========================================================================

  // An entry is in use from its packet's cut until its sequence number is
  // written. A miss takes an entry that is clean and not in use, and the cut
  // waits in the cut register otherwise, leaving the banks to the write-back.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_lookup
    assign cut_match[entry]      = entry_valid[entry] & (entry_tag[entry] == cut_dest);
    assign feedback_match[entry] = entry_valid[entry] & (entry_tag[entry] == feedback_dest);
    assign record_match[entry]   = entry_valid[entry] & (entry_tag[entry] == rec_dest);

    assign in_use[entry] = (read_valid & (read_entry == 1'(entry)))
                         | (choose_valid & (choose_entry == 1'(entry)))
                         | (assign_valid & (assign_entry == 1'(entry)));
    assign loose[entry]  = ~in_use[entry] & ~(entry_valid[entry] & entry_dirty[entry]);
  end

  assign cut_hit       = |cut_match;
  assign cut_hit_entry = cut_match[1];
  assign can_allocate  = |loose;
  assign victim        = loose[~mru] ? ~mru : mru;
  assign filling_any   = entry_filling[0] | entry_filling[1];

  assign cut_seq_ready = read_free & ~rec_valid & (cut_hit | (can_allocate & ~feedback_write));
  assign fill          = cut_fire & ~cut_hit;

  // ==========================================================================
  // Feedback words
  // ==========================================================================

  // A word for a cached destination goes to its entry. It waits while fill
  // data is captured, because the best-path compare is busy, and while its
  // entry is being reallocated. A word for another destination reads its
  // bank in a cycle without a fill and writes it in the next.
  assign fb_ready = ~feedback_held & ~rec_valid;

  always_ff @(posedge clk) begin
    if (fb_valid & fb_ready) begin
      feedback_dest     <= fb_data[7:0];
      for (int path = 0; path < NUM_PATHS; path++) begin
        feedback_at[path] <= (fb_data[11:8] == 4'(path));
      end
      feedback_score    <= fb_data[27:12];
      feedback_eligible <= fb_data[28];
    end
  end

  // A path of NUM_PATHS or more leaves the one-hot path empty
  assign feedback_in_range = |feedback_at;
  assign feedback_hit      = |feedback_match;
  assign feedback_entry    = feedback_match[1];

  assign feedback_drop  = feedback_held & ~feedback_in_range;
  assign feedback_apply = feedback_held & feedback_in_range & ~feedback_write & feedback_hit
                        & ~filling_any & ~(fill & (victim == feedback_entry));
  assign feedback_read  = feedback_held & feedback_in_range & ~feedback_write & ~feedback_hit & ~fill;
  assign feedback_done  = feedback_drop | feedback_apply | feedback_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      feedback_held  <= 1'b0;
      feedback_write <= 1'b0;
    end else begin
      feedback_held  <= (fb_valid & fb_ready) | (feedback_held & ~feedback_done);
      feedback_write <= feedback_read;
    end
  end

  // ==========================================================================
  // Record commands
  // ==========================================================================

  // A command holds off cuts and feedback and is applied on an empty
  // pipeline. Between a pick and its sequence write, a record write would be
  // lost and a record read would return the old number.
  assign record_go = rec_valid & ~rec_done_pulse & ~record_busy & ~feedback_held
                   & ~read_valid & ~choose_valid & ~assign_valid;

  assign record_hit         = |record_match;
  assign record_entry       = record_match[1];
  assign record_entry_write = record_go & record_hit & rec_write;
  assign record_entry_read  = record_go & record_hit & ~rec_write;
  assign record_bank_write  = record_go & ~record_hit & rec_write;
  assign record_bank_read   = record_go & ~record_hit & ~rec_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_busy    <= 1'b0;
      rec_done_pulse <= 1'b0;
    end else begin
      record_busy    <= record_bank_read;
      rec_done_pulse <= record_entry_write | record_entry_read | record_bank_write | record_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (record_entry_read | record_busy) begin
      rec_rd_seq      <= record_word[23:0];
      rec_rd_entropy  <= record_word[39:24];
      rec_rd_score    <= record_word[55:40];
      rec_rd_eligible <= record_word[56];
      rec_rd_last     <= record_word[57];
    end
  end

  assign record_word = record_busy ? port_word : entry_port_word;

  // ==========================================================================
  // Bank port
  // ==========================================================================

  // The feedback write comes first, because its read data last one cycle.
  // A fill comes next, then a feedback read or record command, and a dirty
  // entry that is not the most recent is written back when none of them
  // needs the banks or the entry words.
  assign bank_busy        = feedback_write | fill | feedback_read | record_go;
  assign write_back_entry = ~mru;
  assign write_back       = ~bank_busy & entry_valid[~mru] & entry_dirty[~mru];

  always_comb begin
    if (fill) begin
      bank_addr = cut_dest;
    end else if (feedback_write | feedback_read) begin
      bank_addr = feedback_dest;
    end else if (record_bank_write | record_bank_read) begin
      bank_addr = rec_dest;
    end else begin
      bank_addr = entry_tag[write_back_entry];
    end
  end

  // One entry's records as bank words, for a write-back or a record read
  assign word_entry = record_go ? record_entry : write_back_entry;

  for (genvar path = 0; path < NUM_PATHS; path++) begin : g_port
    assign entry_word[path] = {6'd0,
                               entry_last[word_entry][path],
                               entry_eligible[word_entry][path],
                               entry_score[word_entry][path],
                               entry_entropy[word_entry][path],
                               entry_seq[word_entry][path]};

    assign bank_ce[path] = fill | write_back
                         | ((feedback_write | feedback_read) & feedback_at[path])
                         | ((record_bank_write | record_bank_read) & record_at[path]);
    assign bank_we[path] = write_back
                         | (feedback_write & feedback_at[path])
                         | (record_bank_write & record_at[path]);

    assign bank_wdata[path] = (feedback_write | record_bank_write) ? single_word : entry_word[path];
  end

  // The one path that a feedback word or record command works on
  assign port_at = feedback_held ? feedback_at : record_at;

  always_comb begin
    port_word       = 58'd0;
    entry_port_word = 58'd0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (port_at[path]) begin
        port_word       = port_word | bank_rdata[path][57:0];
        entry_port_word = entry_port_word | entry_word[path][57:0];
      end
    end
  end

  // A feedback write takes sequence number, entropy and last from the word
  // that it read
  assign single_word = feedback_write
                     ? {6'd0, port_word[57], feedback_eligible, feedback_score, port_word[39:0]}
                     : {6'd0, rec_last, rec_eligible, rec_score, rec_entropy, rec_seq};

  // ==========================================================================
  // Best paths
  // ==========================================================================

  // Each entry keeps the set of eligible paths with the lowest score, so the
  // pick only rotates over it. The set is formed when fill data arrive or a
  // feedback word or record write changes a score, never both in one cycle.
  // The compare inputs are chosen from registers alone, and only the load
  // of the result waits for the decision to apply, which depends on cut_fire.
  assign update_valid    = feedback_apply | record_entry_write;
  assign update_entry    = feedback_held ? feedback_entry : record_entry;
  assign update_at       = feedback_held ? feedback_at : record_at;
  assign update_score    = feedback_held ? feedback_score : rec_score;
  assign update_eligible = feedback_held ? feedback_eligible : rec_eligible;

  for (genvar path = 0; path < NUM_PATHS; path++) begin : g_compare
    always_comb begin
      if (filling_any) begin
        compare_score[path]    = read_score[path];
        compare_eligible[path] = read_eligible[path];
      end else if (update_at[path]) begin
        compare_score[path]    = update_score;
        compare_eligible[path] = update_eligible;
      end else begin
        compare_score[path]    = entry_score[update_entry][path];
        compare_eligible[path] = entry_eligible[update_entry][path];
      end
    end
  end

  // One magnitude compare per pair of paths, read from both sides
  for (genvar low = 0; low < NUM_PATHS; low++) begin : g_low
    for (genvar high = low + 1; high < NUM_PATHS; high++) begin : g_high
      localparam int PAIR = low * NUM_PATHS - low * (low + 1) / 2 + high - low - 1;

      assign pair_less[PAIR]  = (compare_score[low] < compare_score[high]);
      assign pair_equal[PAIR] = (compare_score[low] == compare_score[high]);
    end
  end

  for (genvar path = 0; path < NUM_PATHS; path++) begin : g_best
    logic [NUM_PATHS-1:0] no_better;

    for (genvar other = 0; other < NUM_PATHS; other++) begin : g_other
      if (other == path) begin : g_self
        assign no_better[other] = 1'b1;
      end else if (path < other) begin : g_above
        localparam int PAIR = path * NUM_PATHS - path * (path + 1) / 2 + other - path - 1;

        assign no_better[other] = ~compare_eligible[other] | pair_less[PAIR] | pair_equal[PAIR];
      end else begin : g_below
        localparam int PAIR = other * NUM_PATHS - other * (other + 1) / 2 + path - other - 1;

        assign no_better[other] = ~compare_eligible[other] | ~pair_less[PAIR];
      end
    end

    assign best_new[path] = compare_eligible[path] & (&no_better);
  end

  // ==========================================================================
  // Cache entries
  // ==========================================================================

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign modified[entry] = (choose_move & choice_ok & (choose_entry == 1'(entry)))
                           | (assigning & (assign_entry == 1'(entry)))
                           | (update_valid & (update_entry == 1'(entry)));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry]   <= 1'b0;
        entry_dirty[entry]   <= 1'b0;
        entry_filling[entry] <= 1'b0;
      end else if (fill & (victim == 1'(entry))) begin
        entry_valid[entry]   <= 1'b1;
        entry_dirty[entry]   <= 1'b0;
        entry_filling[entry] <= 1'b1;
      end else begin
        entry_filling[entry] <= 1'b0;
        entry_dirty[entry]   <= modified[entry]
                              | (entry_dirty[entry] & ~(write_back & (write_back_entry == 1'(entry))));
      end
    end

    always_ff @(posedge clk) begin
      if (fill & (victim == 1'(entry))) begin
        entry_tag[entry] <= cut_dest;
      end
    end

    // Sequence number, entropy and score
    for (genvar path = 0; path < NUM_PATHS; path++) begin : g_path
      always_ff @(posedge clk) begin
        if (entry_filling[entry]) begin
          entry_seq[entry][path]     <= read_seq[path];
          entry_entropy[entry][path] <= read_entropy[path];
          entry_score[entry][path]   <= read_score[path];
        end else if (record_entry_write & (record_entry == 1'(entry)) & record_at[path]) begin
          entry_seq[entry][path]     <= rec_seq;
          entry_entropy[entry][path] <= rec_entropy;
          entry_score[entry][path]   <= rec_score;
        end else begin
          if (assigning & assign_choice[entry][path]) begin
            entry_seq[entry][path] <= next_seq;
          end
          if (feedback_apply & (feedback_entry == 1'(entry)) & feedback_at[path]) begin
            entry_score[entry][path] <= feedback_score;
          end
        end
      end
    end

    // Eligible, last and best bits
    always_ff @(posedge clk) begin
      if (entry_filling[entry]) begin
        entry_eligible[entry] <= read_eligible;
        entry_last[entry]     <= read_last;
        entry_best[entry]     <= best_new;
      end else begin
        if (update_valid & (update_entry == 1'(entry))) begin
          entry_eligible[entry] <= (entry_eligible[entry] & ~update_at)
                                 | (update_at & {NUM_PATHS{update_eligible}});
          entry_best[entry]     <= best_new;
        end
        if (record_entry_write & (record_entry == 1'(entry))) begin
          entry_last[entry] <= (entry_last[entry] & ~record_at)
                             | (record_at & {NUM_PATHS{rec_last}});
        end else if (choose_move & choice_ok & (choose_entry == 1'(entry))) begin
          entry_last[entry] <= choice;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mru <= 1'b0;
    end else if (cut_fire) begin
      mru <= cut_hit ? cut_hit_entry : victim;
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= cut_fire | (read_valid & ~read_move);
    end
  end

  always_ff @(posedge clk) begin
    if (cut_fire) begin
      read_entry  <= cut_hit ? cut_hit_entry : victim;
      read_packet <= '{send_queue: cut_queue,
                       dest:       cut_dest,
                       msg_id:     cut_msg_id,
                       offset:     cut_offset,
                       len:        cut_len,
                       first:      cut_first,
                       last:       cut_last};
    end
  end

  // ==========================================================================
  // Pick stage
  // ==========================================================================

  // The first best path after the lowest last bit, wrapping to path 0. With
  // no last bit set the search starts at path 0.
  assign choose_best = entry_best[choose_entry];
  assign choose_last = entry_last[choose_entry][NUM_PATHS-2:0];

  assign after_last[0] = 1'b0;

  for (genvar path = 1; path < NUM_PATHS; path++) begin : g_after
    assign after_last[path] = after_last[path-1] | choose_last[path-1];
  end

  assign upper      = choose_best & after_last;
  assign candidates = (|upper) ? upper : choose_best;
  assign choice     = candidates & (~candidates + 1'b1);
  assign choice_ok  = |choose_best;
  assign path_given = choose_move & choice_ok;

  always_comb begin
    choice_path = 4'd0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (choice[path]) begin
        choice_path = 4'(path);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choose_valid <= 1'b0;
    end else begin
      choose_valid <= read_move | (choose_valid & ~choose_move);
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      choose_entry  <= read_entry;
      choose_packet <= read_packet;
    end
  end

  // ==========================================================================
  // Sequence stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_valid <= 1'b0;
    end else begin
      assign_valid <= choose_move | (assign_valid & ~assign_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (choose_move) begin
      assign_entry     <= choose_entry;
      assign_packet    <= choose_packet;
      assign_ok        <= choice_ok;
      assign_choice[0] <= choose_entry ? '0 : choice;
      assign_choice[1] <= choose_entry ? choice : '0;
      assign_path      <= choice_path;
    end
  end

  // The path's number goes to the header and its increment back to the
  // entry at one edge, where the next packet reads it a cycle later. The
  // choice is kept one-hot by entry and path, so the read is one AND-OR, and
  // the carries are formed in parallel.
  always_comb begin
    assign_seq     = 24'd0;
    assign_entropy = 16'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        if (assign_choice[entry][path]) begin
          assign_seq     = assign_seq | entry_seq[entry][path];
          assign_entropy = assign_entropy | entry_entropy[entry][path];
        end
      end
    end
  end

  assign carry[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 24; bit_index++) begin : g_carry
    assign carry[bit_index] = &assign_seq[bit_index-1:0];
  end

  assign next_seq = assign_seq ^ carry;

  // ==========================================================================
  // Pick results and header
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_pulse <= 1'b0;
      pick_ok    <= 1'b0;
      park_pulse <= 1'b0;
      hdr_valid  <= 1'b0;
    end else begin
      pick_pulse <= assign_retire;
      pick_ok    <= assign_retire & assign_ok;
      park_pulse <= assign_retire & ~assign_ok;
      hdr_valid  <= assigning | (hdr_valid & ~hdr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (assigning) begin
      hdr_queue   <= assign_packet.send_queue;
      hdr_dest    <= assign_packet.dest;
      hdr_msg_id  <= assign_packet.msg_id;
      hdr_offset  <= assign_packet.offset;
      hdr_len     <= assign_packet.len;
      hdr_first   <= assign_packet.first;
      hdr_last    <= assign_packet.last;
      hdr_path    <= assign_path;
      hdr_seq     <= assign_seq;
      hdr_entropy <= assign_entropy;
    end
  end

  // ==========================================================================
  // Wake
  // ==========================================================================

  // A wake from an eligible bit set after a failed pick, but before its
  // park_pulse, goes out with that park_pulse. txs_wr applies a wake in the
  // same cycle as a park after the park.
  assign wake_event = ((feedback_apply | feedback_write) & feedback_eligible)
                    | ((record_entry_write | record_bank_write) & rec_eligible);
  assign new_park   = choose_move & ~choice_ok;
  assign wake_hold  = (assign_valid & ~assign_retire & ~assign_ok) | new_park;

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_wake <= 1'b0;
      wake_pulse  <= 1'b0;
    end else begin
      if (choose_move) begin
        assign_wake <= wake_event & new_park;
      end else if (assign_retire) begin
        assign_wake <= 1'b0;
      end else begin
        assign_wake <= assign_wake | (wake_event & wake_hold);
      end
      wake_pulse <= (wake_event & ~wake_hold) | (assign_retire & assign_wake);
    end
  end

  assign seq_idle = ~read_valid & ~choose_valid & ~assign_valid & ~hdr_valid;

endmodule
