// ============================================================================
// txs_gather.sv -- SGE table, SGE walk and DMA read requests
// ============================================================================

module txs_gather (
  input  logic         clk,
  input  logic         rst,

  // SGE table writes
  input  logic         sge_wr_valid,
  output logic         sge_wr_ready,
  input  logic         sge_wr_first,
  input  logic [9:0]   sge_wr_index,
  input  logic [47:0]  sge_wr_addr,
  input  logic [15:0]  sge_wr_len,

  // packet cut
  input  logic         cut_valid,
  output logic         cut_plan_ready,
  input  logic         cut_fire,
  input  logic [12:0]  cut_len,
  input  logic [9:0]   cut_sge_idx,
  input  logic [15:0]  cut_sge_off,

  // results per packet, in cut order
  output logic         plan_done_pulse,
  output logic [9:0]   plan_done_sge_idx,
  output logic [15:0]  plan_done_sge_off,
  output logic         walk_done,
  output logic [9:0]   walk_next_idx,
  output logic [15:0]  walk_next_off,
  input  logic         pick_pulse,
  input  logic         pick_ok,

  // DMA read requests, the output register of the dma_ port
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [47:0]  dma_addr,
  output logic [15:0]  dma_len,

  // request information for the aligner
  output logic         rinfo_valid,
  input  logic         rinfo_ready,
  output logic [5:0]   rinfo_lane,
  output logic [12:0]  rinfo_len,
  output logic         rinfo_pkt_last,

  // payload beats taken, returned as credit
  input  logic         returned_pulse,

  output logic         request_none,
  output logic         gather_idle
);

  localparam int FRAGMENT_DEPTH = 8;
  localparam int PACKET_DEPTH  = 8;
  localparam int BEATS      = 256;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_CAPTURE,
    WALK_STEP
  } walk_state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  walk_state_t  walk_state;
  logic [9:0]   walk_index;
  logic [15:0]  walk_offset;
  logic [12:0]  walk_remaining;
  logic [16:0]  walk_end;
  logic [1:0]   walk_position;
  logic [47:0]  window_addr [4];
  logic [15:0]  window_len [4];

  logic         step_enable;
  logic         step;
  logic         refill;
  logic [16:0]  sge_size;
  logic [47:0]  sge_addr;
  logic         fits;
  logic         exact;
  logic         has_piece;
  logic [12:0]  sge_rest;
  logic [16:0]  end_after;
  logic [9:0]   index_after;

  logic         write_turn;
  logic         write_first;
  logic         cut_wants;
  logic         bank_read;
  logic         bank_write;
  logic [9:0]   read_index;
  logic         bank_ce [4];
  logic         bank_we [4];
  logic [7:0]   bank_addr [4];
  logic [63:0]  bank_wdata;
  logic [63:0]  bank_rdata [4];
  logic         write_take;

  logic         piece_valid;
  logic [47:0]  piece_base;
  logic [15:0]  piece_off;
  logic [12:0]  piece_len;
  logic         piece_last;

  logic [47:0]  fragment_addr [FRAGMENT_DEPTH];
  logic [12:0]  fragment_len [FRAGMENT_DEPTH];
  logic         fragment_last [FRAGMENT_DEPTH];
  logic [2:0]   fragment_read;
  logic [2:0]   fragment_write;
  logic [3:0]   fragment_count;
  logic         fragment_empty;
  logic [47:0]  head_addr;
  logic [12:0]  head_len;
  logic         head_last;

  logic         pick_result [PACKET_DEPTH];
  logic [2:0]   pick_read;
  logic [2:0]   pick_write;
  logic [3:0]   pick_count;
  logic [3:0]   packets;

  logic [47:0]  stage_addr [2];
  logic [12:0]  stage_len [2];
  logic         stage_read;
  logic         stage_write;
  logic [1:0]   stage_full;
  logic         stage_any;

  logic [8:0]   beats_out;
  logic [8:0]   beats_free;
  logic [13:0]  head_span;
  logic [6:0]   head_beats;
  logic         head_ok;
  logic         head_drop;
  logic         move;
  logic         load;
  logic         issue;
  logic         retire;

  // ==========================================================================
  // SGE banks
  // ==========================================================================

  // Writes are applied only between walks, so every packet sees the table
  // as it stood when its walk began. Between walks a cut and a waiting
  // write take turns. The write goes first regardless once a send has been
  // taken after it (sge_wr_first), so it reaches the table before that
  // send's walk, and a burst of writes never holds the cuts of messages
  // opened before it.
  assign refill      = (walk_state == WALK_STEP) & (walk_position == 2'd3) & step_enable;
  assign write_first = sge_wr_valid & (sge_wr_first | write_turn);
  assign cut_wants   = cut_valid & (packets != 4'(PACKET_DEPTH));

  assign sge_wr_ready = (walk_state == WALK_IDLE) & (write_first | ~cut_wants);
  assign write_take   = sge_wr_valid & sge_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_turn <= 1'b0;
    end else if (write_take) begin
      write_turn <= 1'b0;
    end else if (cut_fire) begin
      write_turn <= 1'b1;
    end
  end

  // Address and write enable are chosen from registers alone
  assign bank_read  = cut_fire | refill;
  assign bank_write = write_take;
  assign read_index   = (walk_state == WALK_IDLE) ? cut_sge_idx : walk_index + 10'd1;
  assign bank_wdata = {sge_wr_addr, sge_wr_len};

  // Entry i lives in bank i % 4 at address i / 4, so four consecutive
  // entries from read_index take one address in each bank.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] distance;
    logic [7:0] row;

    assign distance = 2'(bank) - read_index[1:0];
    assign row      = 8'((read_index + {8'd0, distance}) >> 2);

    assign bank_ce[bank]   = bank_read | (write_take & (sge_wr_index[1:0] == 2'(bank)));
    assign bank_we[bank]   = bank_write;
    assign bank_addr[bank] = bank_write ? sge_wr_index[9:2] : row;

    txs_sram_256x64 u_sge (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // Window of four entries, captured in the cycle after the read. It
  // shifts down at every step, so the current SGE is always entry 0 and
  // the step needs no choose by position.
  for (genvar position = 0; position < 4; position++) begin : g_window
    logic [1:0] source_bank;

    assign source_bank = walk_index[1:0] + 2'(position);

    always_ff @(posedge clk) begin
      if (walk_state == WALK_CAPTURE) begin
        window_addr[position] <= bank_rdata[source_bank][63:16];
        window_len[position]  <= bank_rdata[source_bank][15:0];
      end else if (step & ~fits) begin
        window_addr[position] <= window_addr[(position + 1) % 4];
        window_len[position]  <= window_len[(position + 1) % 4];
      end
    end
  end

  // ==========================================================================
  // SGE walk
  // ==========================================================================

  // The walk takes one SGE per cycle. walk_end is the packet's end counted
  // from the start of the current SGE, so one compare tells whether the
  // packet ends inside it.
  assign step_enable = ({1'b0, fragment_count} + {4'd0, piece_valid}) < 5'(FRAGMENT_DEPTH);
  assign step        = (walk_state == WALK_STEP) & step_enable;

  assign sge_size  = {(window_len[0] == 16'd0), window_len[0]};
  assign sge_addr  = window_addr[0];
  assign fits      = (walk_end <= sge_size);
  assign exact     = (walk_end == sge_size);
  assign has_piece = fits | (sge_size > {1'b0, walk_offset});
  assign sge_rest  = sge_size[12:0] - walk_offset[12:0];
  assign index_after = walk_index + 10'd1;

  // An SGE rewritten under an open message can end before the cursor. It
  // is then skipped, so the packet still requests exactly cut_len bytes.
  assign end_after = has_piece ? (walk_end - sge_size) : {4'd0, walk_remaining};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (cut_fire) begin
            walk_state <= WALK_CAPTURE;
          end
        end
        WALK_CAPTURE: begin
          walk_state <= WALK_STEP;
        end
        default: begin
          if (step & fits) begin
            walk_state <= WALK_IDLE;
          end else if (step & (walk_position == 2'd3)) begin
            walk_state <= WALK_CAPTURE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((walk_state == WALK_IDLE) & cut_fire) begin
      walk_index <= cut_sge_idx;
      walk_offset <= cut_sge_off;
      walk_remaining <= cut_len;
      walk_end <= {1'b0, cut_sge_off} + {4'd0, cut_len};
      walk_position <= 2'd0;
    end else if (step & ~fits) begin
      walk_index <= index_after;
      walk_offset <= 16'd0;
      walk_remaining <= end_after[12:0];
      walk_end <= end_after;
      walk_position <= walk_position + 2'd1;
    end
  end

  // Cursor after the packet
  assign walk_done     = step & fits;
  assign walk_next_idx = exact ? index_after : walk_index;
  assign walk_next_off = exact ? 16'd0 : walk_end[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_done_pulse <= 1'b0;
    end else begin
      plan_done_pulse <= walk_done;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done) begin
      plan_done_sge_idx <= walk_next_idx;
      plan_done_sge_off <= walk_next_off;
    end
  end

  // Piece register, whose address sum is formed on the way to the FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= step & has_piece;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      piece_base <= sge_addr;
      piece_off  <= walk_offset;
      piece_len  <= fits ? walk_remaining : sge_rest;
      piece_last <= fits;
    end
  end

  // ==========================================================================
  // Fragment FIFO
  // ==========================================================================

  assign fragment_empty = (fragment_count == 4'd0);
  assign head_addr  = fragment_addr[fragment_read];
  assign head_len   = fragment_len[fragment_read];
  assign head_last  = fragment_last[fragment_read];

  always_ff @(posedge clk) begin
    if (piece_valid) begin
      fragment_addr[fragment_write] <= piece_base + {32'd0, piece_off};
      fragment_len[fragment_write]  <= piece_len;
      fragment_last[fragment_write] <= piece_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fragment_read  <= 3'd0;
      fragment_write <= 3'd0;
      fragment_count <= 4'd0;
    end else begin
      fragment_read  <= fragment_read + {2'd0, move | head_drop};
      fragment_write <= fragment_write + {2'd0, piece_valid};
      fragment_count <= fragment_count + {3'd0, piece_valid} - {3'd0, move | head_drop};
    end
  end

  // ==========================================================================
  // Pick results and packets in flight
  // ==========================================================================

  // A packet counts from its cut until its last piece enters the issue
  // stage or is dropped, and its pick result waits here until then.
  assign retire = (move | head_drop) & head_last;

  always_ff @(posedge clk) begin
    if (pick_pulse) begin
      pick_result[pick_write] <= pick_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_read  <= 3'd0;
      pick_write <= 3'd0;
      pick_count <= 4'd0;
      packets    <= 4'd0;
    end else begin
      pick_read  <= pick_read + {2'd0, retire};
      pick_write <= pick_write + {2'd0, pick_pulse};
      pick_count <= pick_count + {3'd0, pick_pulse} - {3'd0, retire};
      packets    <= packets + {3'd0, cut_fire} - {3'd0, retire};
    end
  end

  assign cut_plan_ready = (walk_state == WALK_IDLE) & ~write_first & (packets != 4'(PACKET_DEPTH));

  // ==========================================================================
  // Request issue
  // ==========================================================================

  // A piece of a picked packet moves into the two-entry issue stage when
  // its returning beats fit the credit. Credit and request information are
  // settled there, so they never wait on dma_ready. The stage is full only
  // while the output register waits, so one request per cycle still passes.
  // A piece returns in ceil((lane + length) / 64) beats, and fits when
  // lane + length is at most 64 times the free beats.
  assign head_ok   = ~fragment_empty & (pick_count != 4'd0) & pick_result[pick_read];
  assign head_drop = ~fragment_empty & (pick_count != 4'd0) & ~pick_result[pick_read];
  assign head_span  = {8'd0, head_addr[5:0]} + {1'b0, head_len};
  assign head_beats = 7'((head_span + 14'd63) >> 6);
  assign beats_free = 9'(BEATS) - beats_out;
  assign move       = head_ok & ({1'b0, head_span} <= {beats_free, 6'd0})
                    & ~(&stage_full) & (~rinfo_valid | rinfo_ready);

  always_ff @(posedge clk) begin
    if (move) begin
      stage_addr[stage_write] <= head_addr;
      stage_len[stage_write]  <= head_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read  <= 1'b0;
      stage_write <= 1'b0;
      stage_full  <= 2'd0;
    end else begin
      stage_read  <= stage_read ^ issue;
      stage_write <= stage_write ^ move;
      for (int entry = 0; entry < 2; entry++) begin
        stage_full[entry] <= (stage_full[entry] & ~(issue & (stage_read == 1'(entry))))
                           | (move & (stage_write == 1'(entry)));
      end
    end
  end

  // dma_ready picks between holding and loading the output register, so a
  // request is taken exactly once in the edge that dma_ready is seen high.
  assign stage_any = |stage_full;
  assign load      = dma_ready | ~dma_valid;
  assign issue     = load & stage_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_valid <= 1'b0;
    end else begin
      dma_valid <= load ? stage_any : dma_valid;
    end
  end

  always_ff @(posedge clk) begin
    dma_addr <= load ? stage_addr[stage_read] : dma_addr;
    dma_len  <= load ? {3'd0, stage_len[stage_read]} : dma_len;
  end

  // Request information, pushed as the piece enters the stage
  always_ff @(posedge clk) begin
    if (rst) begin
      rinfo_valid <= 1'b0;
    end else if (move) begin
      rinfo_valid <= 1'b1;
    end else if (rinfo_ready) begin
      rinfo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      rinfo_lane     <= head_addr[5:0];
      rinfo_len      <= head_len;
      rinfo_pkt_last <= head_last;
    end
  end

  // Beat credit, charged as a piece enters the stage and returned beat by
  // beat as the aligner takes the payload
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_out <= '0;
    end else begin
      beats_out <= beats_out + (move ? {2'd0, head_beats} : 9'd0) - {8'd0, returned_pulse};
    end
  end

  assign request_none = (beats_out == 9'd0);
  assign gather_idle  = (walk_state == WALK_IDLE) & (packets == 4'd0) & ~stage_any & ~dma_valid & ~rinfo_valid
                      & request_none;

endmodule
