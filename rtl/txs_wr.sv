// ============================================================================
// txs_wr.sv -- descriptor FIFO, queue state and packet scheduler
// ============================================================================

module txs_wr (
  input  logic         clk,
  input  logic         rst,

  // descriptors
  // Descriptor bits 123 to 120 are reserved in both formats and never read.
  input  logic         desc_valid,
  output logic         desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_mtu_sel,

  // SGE table writes
  output logic         sge_wr_valid,
  input  logic         sge_wr_ready,
  output logic         sge_wr_first,
  output logic [9:0]   sge_wr_index,
  output logic [47:0]  sge_wr_addr,
  output logic [15:0]  sge_wr_len,

  // packet cut
  output logic         cut_valid,
  input  logic         cut_fire,
  output logic [7:0]   cut_queue,
  output logic [7:0]   cut_dest,
  output logic [15:0]  cut_msg_id,
  output logic [23:0]  cut_offset,
  output logic [12:0]  cut_len,
  output logic         cut_first,
  output logic         cut_last,
  output logic [9:0]   cut_sge_idx,
  output logic [15:0]  cut_sge_off,

  // results per packet, in cut order
  input  logic         pick_pulse,
  input  logic         pick_ok,
  input  logic         plan_done_pulse,
  input  logic [9:0]   plan_done_sge_idx,
  input  logic [15:0]  plan_done_sge_off,
  input  logic         wake_pulse,

  // path and walk of the packet in the pipe, a cycle ahead of the results
  input  logic         path_given,
  input  logic         walk_done,
  input  logic [9:0]   walk_next_idx,
  input  logic [15:0]  walk_next_off,

  // status
  input  logic [7:0]   busy_queue,
  output logic         queue_busy,
  output logic         drop_pulse,
  output logic         wr_idle
);

  localparam int FIFO_DEPTH    = 4;
  localparam int PENDING_DEPTH = 4;
  localparam int FLIGHT_DEPTH  = 4;

  localparam logic [1:0] QUEUE_CLOSED = 2'd0;
  localparam logic [1:0] QUEUE_READY  = 2'd1;
  localparam logic [1:0] QUEUE_BUSY   = 2'd2;
  localparam logic [1:0] QUEUE_PARKED = 2'd3;

  localparam logic [1:0] KIND_SEND = 2'd0;
  localparam logic [1:0] KIND_SGE  = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // descriptor FIFO
  logic [1:0]   in_kind;
  logic [73:0]  in_word;
  logic [1:0]   fifo_kind [FIFO_DEPTH];
  logic [73:0]  fifo_word [FIFO_DEPTH];
  logic [1:0]   fifo_read;
  logic [1:0]   fifo_write;
  logic [2:0]   fifo_count;
  logic         fifo_empty;
  logic         desc_take;
  logic         fifo_push;
  logic         fifo_pop;

  // descriptor at the head
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [73:0]  head_word;
  logic [7:0]   head_queue;
  logic [7:0]   head_dest;
  logic [15:0]  head_msg_id;
  logic [23:0]  head_length;
  logic [9:0]   head_sge_first;
  logic [9:0]   head_sge_index;
  logic [47:0]  head_sge_addr;
  logic [15:0]  head_sge_len;
  logic         head_open;
  logic         head_block;
  logic         head_done;
  logic         sge_free;
  logic         send_ok;
  logic         open_new;
  logic         pending_new;

  // pending table, oldest first
  logic [7:0]   pending_queue [PENDING_DEPTH];
  logic [7:0]   pending_dest [PENDING_DEPTH];
  logic [15:0]  pending_msg_id [PENDING_DEPTH];
  logic [23:0]  pending_length [PENDING_DEPTH];
  logic [9:0]   pending_sge_first [PENDING_DEPTH];
  logic [2:0]   pending_count;
  logic [PENDING_DEPTH-1:0] pending_match;
  logic         pending_hit;
  logic [1:0]   pending_index;
  logic         pending_remove;
  logic [1:0]   pending_slot;
  logic [PENDING_DEPTH-1:0] pending_shift;

  // new message
  logic         new_valid;
  logic [7:0]   new_queue;
  logic [7:0]   new_dest;
  logic [15:0]  new_msg_id;
  logic [23:0]  new_length;
  logic [9:0]   new_sge_first;
  logic         new_bypass;
  logic         new_write;
  logic         new_free;

  // queue states
  logic [1:0]   queue_state [256];
  logic [255:0] open_map;
  logic [255:0] chosen_mask;
  logic [255:0] new_mask;
  logic [255:0] done_mask;
  logic [1:0]   new_state;
  logic [1:0]   done_state;
  logic [255:0] eligible;
  logic [255:0] after_last;
  logic [511:0] search;
  logic         any_eligible;
  logic [7:0]   found;
  logic [7:0]   last_served;

  // scheduler pipeline
  logic         chosen_valid;
  logic [7:0]   chosen_queue;
  logic         choose;
  logic         read_go;
  logic         read_valid;
  logic [7:0]   read_queue;
  logic         state_valid;
  logic [7:0]   state_queue;
  logic [15:0]  state_msg_id;
  logic [7:0]   state_dest;
  logic [23:0]  state_remaining;
  logic [23:0]  state_offset;
  logic [9:0]   state_sge_index;
  logic [15:0]  state_sge_offset;
  logic         state_to_cut;
  logic         cut_free;
  logic         flight_room;
  logic [23:0]  cut_remaining;
  logic [12:0]  payload;
  logic         state_fits;
  logic         chain_fits;

  // queue-state SRAM
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  // Bits 127 to 98 of the state word are spare and written 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // write-back register
  logic         back_valid;
  logic [7:0]   back_queue;
  logic [97:0]  back_word;

  // packets in flight, in cut order
  logic [7:0]   flight_queue [FLIGHT_DEPTH];
  logic [7:0]   flight_dest [FLIGHT_DEPTH];
  logic [15:0]  flight_msg_id [FLIGHT_DEPTH];
  logic [23:0]  flight_remaining [FLIGHT_DEPTH];
  logic [23:0]  flight_offset [FLIGHT_DEPTH];
  logic [12:0]  flight_len [FLIGHT_DEPTH];
  logic         flight_last [FLIGHT_DEPTH];
  logic [9:0]   flight_sge_index [FLIGHT_DEPTH];
  logic [15:0]  flight_sge_offset [FLIGHT_DEPTH];
  logic         flight_picked [FLIGHT_DEPTH];
  logic         flight_ok [FLIGHT_DEPTH];
  logic         flight_planned [FLIGHT_DEPTH];
  logic         flight_woken [FLIGHT_DEPTH];
  logic [9:0]   flight_next_index [FLIGHT_DEPTH];
  logic [15:0]  flight_next_offset [FLIGHT_DEPTH];
  logic [1:0]   flight_head;
  logic [1:0]   flight_tail;
  logic [1:0]   pick_pointer;
  logic [1:0]   plan_pointer;
  logic [2:0]   flight_count;

  // completion of the oldest packet
  logic [7:0]   done_queue;
  logic         done_picked;
  logic         done_planned;
  logic         done_ok;
  logic         done_last;
  logic         done_woken;
  logic [9:0]   done_next_index;
  logic [15:0]  done_next_offset;
  logic         complete;
  logic         head_alone;
  logic         head_given;
  logic         given_seen;
  logic         head_walked;
  logic [9:0]   head_next_index;
  logic [15:0]  head_next_offset;
  logic         head_more;
  logic         alone;
  logic         early;
  logic         head_chained;
  logic         chain_new;
  logic [12:0]  chain_length;
  logic         chain;
  logic         close;
  logic         restore;
  logic         release_queue;

  // ==========================================================================
  // Descriptor decode
  // ==========================================================================

  always_comb begin
    if (desc[127:124] == 4'd2) begin
      in_kind = KIND_SGE;
    end else if ((desc[127:124] == 4'd1) & (desc[87:64] != 24'd0)) begin
      in_kind = KIND_SEND;
    end else begin
      in_kind = KIND_DROP;
    end
  end

  // Only the fields that each kind uses are kept.
  assign in_word = (desc[127:124] == 4'd2) ? {desc[73:64], desc[63:0]} : {8'd0, desc[119:64], desc[9:0]};

  // ==========================================================================
  // Descriptor FIFO
  // ==========================================================================

  // While the FIFO is empty the incoming descriptor is the head, so a send
  // is opened in the cycle that it is taken.
  assign desc_ready = cfg_enable & (fifo_count != 3'(FIFO_DEPTH));
  assign desc_take  = desc_valid & desc_ready;
  assign fifo_empty = (fifo_count == 3'd0);
  assign fifo_pop   = ~fifo_empty & head_done;
  assign fifo_push  = desc_take & ~(fifo_empty & head_done);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_kind[fifo_write] <= in_kind;
      fifo_word[fifo_write] <= in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_read  <= fifo_read + {1'b0, fifo_pop};
      fifo_write <= fifo_write + {1'b0, fifo_push};
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // ==========================================================================
  // Head descriptor
  // ==========================================================================

  // The fields bypass the packing of the FIFO word, so the queue lookup
  // does not wait for the opcode.
  assign head_valid = ~fifo_empty | desc_take;
  assign head_kind  = fifo_empty ? in_kind : fifo_kind[fifo_read];
  assign head_word  = fifo_word[fifo_read];

  assign head_queue     = fifo_empty ? desc[119:112] : head_word[65:58];
  assign head_dest      = fifo_empty ? desc[111:104] : head_word[57:50];
  assign head_msg_id    = fifo_empty ? desc[103:88] : head_word[49:34];
  assign head_length    = fifo_empty ? desc[87:64] : head_word[33:10];
  assign head_sge_first = fifo_empty ? desc[9:0] : head_word[9:0];
  assign head_sge_index = fifo_empty ? desc[73:64] : head_word[73:64];
  assign head_sge_addr  = fifo_empty ? desc[63:16] : head_word[63:16];
  assign head_sge_len   = fifo_empty ? desc[15:0] : head_word[15:0];
  assign head_open      = open_map[head_queue] | (new_valid & (new_queue == head_queue));

  // A send to the queue whose packet completes in this cycle waits one
  // cycle, so it never goes to the pending table of a message that closes.
  assign head_block = complete & (done_queue == head_queue);

  assign sge_free = ~sge_wr_valid | sge_wr_ready;
  assign new_free = ~new_valid | new_bypass | new_write;
  assign send_ok  = ~head_block & (head_open ? (pending_count != 3'(PENDING_DEPTH)) : new_free);

  always_comb begin
    case (head_kind)
      KIND_SEND: head_done = head_valid & send_ok;
      KIND_SGE:  head_done = head_valid & sge_free;
      default:   head_done = head_valid;
    endcase
  end

  assign open_new = head_done & (head_kind == KIND_SEND) & ~head_open;
  assign pending_new = head_done & (head_kind == KIND_SEND) & head_open;

  // Dropped descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= head_done & (head_kind == KIND_DROP);
    end
  end

  // SGE writes, in descriptor order
  always_ff @(posedge clk) begin
    if (rst) begin
      sge_wr_valid <= 1'b0;
    end else if (head_done & (head_kind == KIND_SGE)) begin
      sge_wr_valid <= 1'b1;
    end else if (sge_wr_ready) begin
      sge_wr_valid <= 1'b0;
    end
  end

  // A send taken behind a waiting SGE write must see it, so the write goes
  // ahead of any cut until it is applied.
  always_ff @(posedge clk) begin
    if (rst) begin
      sge_wr_first <= 1'b0;
    end else begin
      sge_wr_first <= ~(sge_wr_valid & sge_wr_ready)
                    & (sge_wr_first | (head_done & (head_kind == KIND_SEND) & sge_wr_valid));
    end
  end

  // The data registers load whenever they are free, whatever the head
  // holds, so the opcode only reaches the valid flops.
  always_ff @(posedge clk) begin
    if (sge_free) begin
      sge_wr_index <= head_sge_index;
      sge_wr_addr  <= head_sge_addr;
      sge_wr_len   <= head_sge_len;
    end
  end

  // ==========================================================================
  // Pending table
  // ==========================================================================

  // Entries stay packed from index 0 in the order taken, so the lowest match
  // is the oldest send of its queue.
  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_pend_match
    assign pending_match[entry] = (3'(entry) < pending_count) & (pending_queue[entry] == done_queue);
  end

  always_comb begin
    pending_index = 2'd0;
    for (int entry = PENDING_DEPTH - 1; entry >= 0; entry--) begin
      if (pending_match[entry]) begin
        pending_index = 2'(entry);
      end
    end
  end

  assign pending_hit    = |pending_match;
  assign pending_remove = close & pending_hit;
  assign pending_slot   = 2'(pending_count - {2'd0, pending_remove});
  assign pending_shift  = {PENDING_DEPTH{pending_remove}} & ~((PENDING_DEPTH'(1) << pending_index) - PENDING_DEPTH'(1));

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
      if ((pending_count != 3'(PENDING_DEPTH)) & (pending_slot == 2'(entry))) begin
        pending_queue[entry]     <= head_queue;
        pending_dest[entry]      <= head_dest;
        pending_msg_id[entry]    <= head_msg_id;
        pending_length[entry]    <= head_length;
        pending_sge_first[entry] <= head_sge_first;
      end else if (pending_shift[entry] & (entry < PENDING_DEPTH - 1)) begin
        pending_queue[entry]     <= pending_queue[(entry + 1) % PENDING_DEPTH];
        pending_dest[entry]      <= pending_dest[(entry + 1) % PENDING_DEPTH];
        pending_msg_id[entry]    <= pending_msg_id[(entry + 1) % PENDING_DEPTH];
        pending_length[entry]    <= pending_length[(entry + 1) % PENDING_DEPTH];
        pending_sge_first[entry] <= pending_sge_first[(entry + 1) % PENDING_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= 3'd0;
    end else begin
      pending_count <= pending_count + {2'd0, pending_new} - {2'd0, pending_remove};
    end
  end

  // ==========================================================================
  // New message
  // ==========================================================================

  // A send that opens its queue waits here one cycle. It goes straight to
  // the state register when the scheduler is empty, and otherwise its state
  // word is written and the queue joins the round robin.
  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= open_new | (new_valid & ~new_bypass & ~new_write);
    end
  end

  always_ff @(posedge clk) begin
    if (new_free) begin
      new_queue     <= head_queue;
      new_dest      <= head_dest;
      new_msg_id    <= head_msg_id;
      new_length    <= head_length;
      new_sge_first <= head_sge_first;
    end
  end

  assign new_bypass = new_valid & ~chosen_valid & ~read_valid & (~state_valid | state_to_cut);
  assign new_write  = new_valid & ~new_bypass & ~back_valid;

  // ==========================================================================
  // Queue states and round robin
  // ==========================================================================

  // A queue is ready when it may be selected, busy from its selection or
  // opening until its packet's result is written back, parked after a
  // failed pick, and closed once its last packet completes with no send
  // pending for it. The queues held in the selection and new-message
  // registers turn busy one edge late, so both are masked here directly.
  assign chosen_mask = chosen_valid ? (256'd1 << chosen_queue) : 256'd0;
  assign new_mask    = new_valid ? (256'd1 << new_queue) : 256'd0;
  assign done_mask   = release_queue ? (256'd1 << done_queue) : 256'd0;
  assign new_state   = new_write ? QUEUE_READY : QUEUE_BUSY;

  always_comb begin
    if (close & ~pending_hit) begin
      done_state = QUEUE_CLOSED;
    end else if (restore & ~done_woken) begin
      done_state = QUEUE_PARKED;
    end else begin
      done_state = QUEUE_READY;
    end
  end

  for (genvar queue = 0; queue < 256; queue++) begin : g_queue
    assign open_map[queue] = (queue_state[queue] != QUEUE_CLOSED);
    assign eligible[queue] = (queue_state[queue] == QUEUE_READY) & ~chosen_mask[queue] & ~new_mask[queue];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_state[queue] <= QUEUE_CLOSED;
      end else if (done_mask[queue]) begin
        queue_state[queue] <= done_state;
      end else if (new_mask[queue]) begin
        queue_state[queue] <= new_state;
      end else if (chosen_mask[queue]) begin
        queue_state[queue] <= QUEUE_BUSY;
      end else if (wake_pulse & (queue_state[queue] == QUEUE_PARKED)) begin
        queue_state[queue] <= QUEUE_READY;
      end
    end
  end

  assign after_last  = {{255{1'b1}}, 1'b0} << last_served;

  // The queues after the last one served come first, then all from 0.
  assign search = {eligible, eligible & after_last};

  // Lowest set bit of search, by a tree of pairs
  for (genvar level = 1; level <= 8; level++) begin : g_level
    localparam int NODES = 512 >> level;

    logic [NODES-1:0] any;
    logic [level-1:0] index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[node]   = search[2*node] | search[2*node+1];
        assign index[node] = ~search[2*node];
      end else begin : g_pair
        assign any[node]   = g_level[level-1].any[2*node] | g_level[level-1].any[2*node+1];
        assign index[node] = g_level[level-1].any[2*node] ? {1'b0, g_level[level-1].index[2*node]}
                                                          : {1'b1, g_level[level-1].index[2*node+1]};
      end
    end
  end

  // The low half holds the queues after the last one served, and the high
  // half all of them.
  assign found        = g_level[8].any[0] ? g_level[8].index[0] : g_level[8].index[1];
  assign any_eligible = g_level[8].any[1];

  assign choose = any_eligible & (~chosen_valid | read_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid   <= 1'b0;
      last_served <= 8'd255;
    end else begin
      chosen_valid <= choose | (chosen_valid & ~read_go);
      if (choose) begin
        last_served <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      chosen_queue <= found;
    end
  end

  // ==========================================================================
  // Queue-state SRAM
  // ==========================================================================

  // The write-back always takes the port in the cycle after completion,
  // ahead of a new message's state and then the scheduler's read.
  assign read_go = chosen_valid & ~back_valid & ~new_write & ~read_valid & (~state_valid | state_to_cut);

  assign sram_ce = back_valid | new_write | read_go;
  assign sram_we = back_valid | new_write;

  always_comb begin
    if (back_valid) begin
      sram_addr  = back_queue;
      sram_wdata = {30'd0, back_word};
    end else if (new_write) begin
      sram_addr  = new_queue;
      sram_wdata = {30'd0, 16'd0, new_sge_first, 24'd0, new_length, new_dest, new_msg_id};
    end else begin
      sram_addr  = chosen_queue;
      sram_wdata = {30'd0, back_word};
    end
  end

  txs_sram_256x128 u_qstate (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_queue <= chosen_queue;
    end
  end

  // ==========================================================================
  // State register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= read_valid | new_bypass | (state_valid & ~state_to_cut);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      state_queue   <= read_queue;
      state_msg_id  <= sram_rdata[15:0];
      state_dest    <= sram_rdata[23:16];
      state_remaining     <= sram_rdata[47:24];
      state_offset     <= sram_rdata[71:48];
      state_sge_index <= sram_rdata[81:72];
      state_sge_offset <= sram_rdata[97:82];
    end else if (new_bypass) begin
      state_queue   <= new_queue;
      state_msg_id  <= new_msg_id;
      state_dest    <= new_dest;
      state_remaining     <= new_length;
      state_offset     <= 24'd0;
      state_sge_index <= new_sge_first;
      state_sge_offset <= 16'd0;
    end
  end

  // ==========================================================================
  // Cut register
  // ==========================================================================

  always_comb begin
    case (cfg_mtu_sel)
      3'd0:    payload = 13'd252;
      3'd1:    payload = 13'd508;
      3'd2:    payload = 13'd1020;
      3'd3:    payload = 13'd2044;
      default: payload = 13'd4092;
    endcase
  end

  assign cut_free     = ~cut_valid | cut_fire;
  assign flight_room  = ({1'b0, flight_count} + {3'd0, cut_valid}) < 4'(FLIGHT_DEPTH);
  assign state_to_cut = state_valid & cut_free & flight_room;
  assign state_fits   = (state_remaining <= {11'd0, payload});
  assign chain_fits   = (flight_remaining[flight_head] <= {11'd0, payload});

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= state_to_cut | chain | early | (cut_valid & ~cut_fire);
    end
  end

  // A chained packet is the next of the oldest packet's message, or the
  // first of the queue's oldest pending send.
  assign chain_new    = flight_last[flight_head];
  assign chain_length = (pending_length[pending_index] <= {11'd0, payload}) ? pending_length[pending_index][12:0]
                                                                           : payload;

  always_ff @(posedge clk) begin
    if (chain | early) begin
      cut_queue   <= flight_queue[flight_head];
      if (chain_new) begin
        cut_dest      <= pending_dest[pending_index];
        cut_msg_id    <= pending_msg_id[pending_index];
        cut_offset    <= 24'd0;
        cut_remaining <= pending_length[pending_index];
        cut_len       <= chain_length;
        cut_first     <= 1'b1;
        cut_last      <= (pending_length[pending_index] <= {11'd0, payload});
        cut_sge_idx   <= pending_sge_first[pending_index];
        cut_sge_off   <= 16'd0;
      end else begin
        cut_dest      <= flight_dest[flight_head];
        cut_msg_id    <= flight_msg_id[flight_head];
        cut_offset    <= flight_offset[flight_head];
        cut_remaining <= flight_remaining[flight_head];
        cut_len       <= chain_fits ? flight_remaining[flight_head][12:0] : payload;
        cut_first     <= 1'b0;
        cut_last      <= chain_fits;
        cut_sge_idx   <= head_next_index;
        cut_sge_off   <= head_next_offset;
      end
    end else if (state_to_cut) begin
      cut_queue   <= state_queue;
      cut_dest    <= state_dest;
      cut_msg_id  <= state_msg_id;
      cut_offset  <= state_offset;
      cut_remaining     <= state_remaining;
      cut_len     <= state_fits ? state_remaining[12:0] : payload;
      cut_first   <= (state_offset == 24'd0);
      cut_last    <= state_fits;
      cut_sge_idx <= state_sge_index;
      cut_sge_off <= state_sge_offset;
    end
  end

  // ==========================================================================
  // Packets in flight
  // ==========================================================================

  // Each packet keeps its state after the cut and its cursor before it, so
  // its result can advance the queue or leave it as it was.
  always_ff @(posedge clk) begin
    if (cut_fire) begin
      flight_queue[flight_tail]   <= cut_queue;
      flight_dest[flight_tail]    <= cut_dest;
      flight_msg_id[flight_tail]  <= cut_msg_id;
      flight_remaining[flight_tail]     <= cut_remaining - {11'd0, cut_len};
      flight_offset[flight_tail]     <= cut_offset + {11'd0, cut_len};
      flight_len[flight_tail]     <= cut_len;
      flight_last[flight_tail]    <= cut_last;
      flight_sge_index[flight_tail] <= cut_sge_idx;
      flight_sge_offset[flight_tail] <= cut_sge_off;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FLIGHT_DEPTH; entry++) begin
      if (pick_pulse & (pick_pointer == 2'(entry))) begin
        flight_ok[entry] <= pick_ok;
      end
      if (plan_done_pulse & (plan_pointer == 2'(entry))) begin
        flight_next_index[entry] <= plan_done_sge_idx;
        flight_next_offset[entry] <= plan_done_sge_off;
      end
    end
  end

  // A wake that comes with or after a packet's pick undoes its park.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < FLIGHT_DEPTH; entry++) begin
        flight_picked[entry]  <= 1'b0;
        flight_planned[entry] <= 1'b0;
        flight_woken[entry]   <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < FLIGHT_DEPTH; entry++) begin
        if (cut_fire & (flight_tail == 2'(entry))) begin
          flight_picked[entry]  <= 1'b0;
          flight_planned[entry] <= 1'b0;
          flight_woken[entry]   <= 1'b0;
        end else begin
          if (pick_pulse & (pick_pointer == 2'(entry))) begin
            flight_picked[entry] <= 1'b1;
          end
          if (plan_done_pulse & (plan_pointer == 2'(entry))) begin
            flight_planned[entry] <= 1'b1;
          end
          if (wake_pulse & (flight_picked[entry] | (pick_pulse & (pick_pointer == 2'(entry))))) begin
            flight_woken[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_head  <= 2'd0;
      flight_tail  <= 2'd0;
      pick_pointer     <= 2'd0;
      plan_pointer     <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      flight_head  <= flight_head + {1'b0, complete};
      flight_tail  <= flight_tail + {1'b0, cut_fire};
      pick_pointer     <= pick_pointer + {1'b0, pick_pulse};
      plan_pointer     <= plan_pointer + {1'b0, plan_done_pulse};
      flight_count <= flight_count + {2'd0, cut_fire} - {2'd0, complete};
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  // The oldest packet completes once its pick and its plan have both come,
  // counting results that arrive in this cycle.
  assign done_queue    = flight_queue[flight_head];
  assign done_last     = flight_last[flight_head];
  assign done_picked   = flight_picked[flight_head] | (pick_pulse & (pick_pointer == flight_head));
  assign done_planned  = flight_planned[flight_head] | (plan_done_pulse & (plan_pointer == flight_head));
  assign done_ok       = flight_picked[flight_head] ? flight_ok[flight_head] : pick_ok;
  assign done_woken    = flight_woken[flight_head] | wake_pulse;
  assign done_next_index = flight_planned[flight_head] ? flight_next_index[flight_head] : plan_done_sge_idx;
  assign done_next_offset = flight_planned[flight_head] ? flight_next_offset[flight_head] : plan_done_sge_off;

  assign complete = (flight_count != 3'd0) & done_picked & done_planned;
  assign close    = complete & done_ok & done_last;
  assign restore  = complete & ~done_ok;

  // A queue served alone keeps its next packet in registers and is cut
  // again without a write-back and a read: the next packet of its message,
  // or the first of its next pending send.
  assign alone     = ~any_eligible & ~chosen_valid & ~read_valid & ~state_valid & ~new_valid;
  assign head_more = ~flight_last[flight_head] | pending_hit;

  assign chain = complete & done_ok & head_more & ~head_chained & alone & cut_free & flight_room;

  // The packet alone in flight is chained as soon as its path is given and
  // its walk has ended, which the pick and the walk show before their
  // results. Both pipes hold this packet alone, since every older packet
  // has completed.
  assign head_alone  = (flight_count == 3'd1);
  assign head_given  = given_seen | path_given;
  assign head_walked = done_planned | walk_done;

  assign head_next_index  = done_planned ? done_next_index : walk_next_idx;
  assign head_next_offset = done_planned ? done_next_offset : walk_next_off;

  assign early = head_alone & ~complete & ~head_chained & head_given & head_walked & head_more
               & alone & cut_free & flight_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      given_seen   <= 1'b0;
      head_chained <= 1'b0;
    end else if (complete) begin
      given_seen   <= 1'b0;
      head_chained <= 1'b0;
    end else begin
      given_seen   <= given_seen | (head_alone & path_given);
      head_chained <= head_chained | early;
    end
  end

  assign release_queue = complete & ~chain & ~head_chained;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= (complete & done_ok & head_more & ~chain & ~head_chained) | restore;
    end
  end

  always_ff @(posedge clk) begin
    back_queue <= done_queue;
    if (close) begin
      back_word <= {16'd0, pending_sge_first[pending_index], 24'd0, pending_length[pending_index],
                    pending_dest[pending_index], pending_msg_id[pending_index]};
    end else if (restore) begin
      back_word <= {flight_sge_offset[flight_head], flight_sge_index[flight_head],
                    flight_offset[flight_head] - {11'd0, flight_len[flight_head]},
                    flight_remaining[flight_head] + {11'd0, flight_len[flight_head]},
                    flight_dest[flight_head], flight_msg_id[flight_head]};
    end else begin
      back_word <= {done_next_offset, done_next_index, flight_offset[flight_head],
                    flight_remaining[flight_head], flight_dest[flight_head], flight_msg_id[flight_head]};
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // ==========================================================================
  // Queue status
  // ==========================================================================

  // A queue is busy while it has an open message or a send of it waits in
  // the FIFO, the new-message register or the pending table.
  logic [FIFO_DEPTH-1:0]    fifo_busy;
  logic [PENDING_DEPTH-1:0] pending_busy;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_busy
    logic [1:0] distance;

    assign distance         = 2'(entry) - fifo_read;
    assign fifo_busy[entry] = ({1'b0, distance} < fifo_count) & (fifo_kind[entry] == KIND_SEND)
                            & (fifo_word[entry][65:58] == busy_queue);
  end

  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_pending_busy
    assign pending_busy[entry] = (3'(entry) < pending_count) & (pending_queue[entry] == busy_queue);
  end

  assign queue_busy = open_map[busy_queue] | (new_valid & (new_queue == busy_queue)) | (|fifo_busy) | (|pending_busy);

  assign wr_idle = ~(|open_map) & (pending_count == 3'd0) & fifo_empty & ~sge_wr_valid;

endmodule
