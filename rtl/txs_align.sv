// ============================================================================
// txs_align.sv -- byte rotator and merge into packet-aligned beats
// ============================================================================

module txs_align (
  input  logic         clk,
  input  logic         rst,

  // request information from the gather unit
  input  logic         rinfo_valid,
  output logic         rinfo_ready,
  input  logic [5:0]   rinfo_lane,
  input  logic [12:0]  rinfo_len,
  input  logic         rinfo_pkt_last,

  // returned payload
  input  logic         pld_valid,
  output logic         pld_ready,
  input  logic [511:0] pld_data,
  input  logic [63:0]  pld_keep,
  input  logic         pld_last,

  // a taken beat whose last flag disagrees with its request's end
  output logic         return_error,

  // aligned beats
  output logic         abeat_valid,
  input  logic         abeat_ready,
  output logic [511:0] abeat_data,
  output logic [6:0]   abeat_bytes,
  output logic         abeat_last,

  output logic         align_idle
);

  // At most 48 requests may be requested and not yet taken in here. The
  // gather unit's rinfo register holds one of them, and the head another
  // whenever the FIFO holds more than one, so the FIFO needs two entries
  // less.
  localparam int LIMIT    = 48;
  localparam int REQUESTS = LIMIT - 2;
  localparam int ALIGNED  = 4;

  // The lanes of every beat follow from the request lengths, so the byte
  // enables of the payload are not used. Its last flag is only compared
  // with the request's own end.
  logic unused_pld;

  assign unused_pld = ^pld_keep;

  // ==========================================================================
  // Request registers and count
  // ==========================================================================

  // The request end and first count are formed between two registers, so
  // that neither the gather unit's long wires nor the fanout to the FIFO
  // entries lie on the adders' paths.
  logic        request_valid;
  logic [5:0]  request_lane;
  logic [12:0] request_len;
  logic        request_pkt_last;
  logic [12:0] request_end;
  logic        sum_valid;
  logic [5:0]  sum_lane;
  logic [12:0] sum_end;
  logic [5:0]  sum_first_count;
  logic        sum_pkt_last;

  // head request, whose beats are being taken
  logic       head_valid;
  logic [5:0] head_lane;
  logic [6:0] head_remaining;
  logic [5:0] head_first_count;
  logic [5:0] head_last_count;
  logic       head_pkt_last;
  logic       head_first;

  logic       beat_fire;
  logic       accept;
  logic       finish;
  logic [5:0] requests;
  logic [5:0] requests_next;

  // A request counts from its rinfo transfer until its last beat is taken.
  // rinfo_ready leaves room for the one that the gather unit may load into
  // its rinfo register meanwhile, so the two units together keep LIMIT.
  assign accept        = rinfo_valid && rinfo_ready;
  assign finish        = beat_fire && (head_remaining == 7'd0);
  assign requests_next = requests + {5'b0, accept} - {5'b0, finish};

  always_ff @(posedge clk) begin
    if (rst) begin
      requests      <= '0;
      rinfo_ready   <= 1'b1;
      request_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      requests      <= requests_next;
      rinfo_ready   <= (requests_next < 6'(LIMIT - 1));
      request_valid <= accept;
      sum_valid     <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_lane     <= rinfo_lane;
      request_len      <= rinfo_len;
      request_pkt_last <= rinfo_pkt_last;
    end
  end

  // Byte counts are kept less one. A request within one beat has its
  // length as the first count, and a longer one the lanes above its start.
  assign request_end = {7'b0, request_lane} + request_len - 13'd1;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      sum_lane        <= request_lane;
      sum_end         <= request_end;
      sum_first_count <= (request_end[12:6] == 7'd0) ? 6'(request_len - 13'd1) : ~request_lane;
      sum_pkt_last    <= request_pkt_last;
    end
  end

  // ==========================================================================
  // Request FIFO
  // ==========================================================================

  // Each entry holds the start lane, the place of the request's last byte
  // counted from lane 0 of its first beat, the byte count of its first beat
  // and the packet end. The count above leaves it never full.
  logic [5:0]  entry_lane        [REQUESTS];
  logic [12:0] entry_end         [REQUESTS];
  logic [5:0]  entry_first_count [REQUESTS];
  logic        entry_pkt_last    [REQUESTS];

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] stored;
  logic       push;
  logic       take;

  assign push = sum_valid;
  assign take = (!head_valid || finish) && (stored != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 6'(REQUESTS - 1)) ? 6'd0 : write_pointer + 6'd1;
      if (take)
        read_pointer <= (read_pointer == 6'(REQUESTS - 1)) ? 6'd0 : read_pointer + 6'd1;
      stored <= stored + {5'b0, push} - {5'b0, take};
      if (take)
        head_valid <= 1'b1;
      else if (finish)
        head_valid <= 1'b0;
    end
  end

  for (genvar i = 0; i < REQUESTS; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == 6'(i)) begin
        entry_lane[i]        <= sum_lane;
        entry_end[i]         <= sum_end;
        entry_first_count[i] <= sum_first_count;
        entry_pkt_last[i]    <= sum_pkt_last;
      end
    end
  end

  // Read mux as an AND-OR over a decoded pointer
  logic [5:0]  take_lane;
  logic [12:0] take_end;
  logic [5:0]  take_first_count;
  logic        take_pkt_last;

  always_comb begin
    take_lane        = '0;
    take_end         = '0;
    take_first_count = '0;
    take_pkt_last    = 1'b0;
    for (int i = 0; i < REQUESTS; i++) begin
      if (read_pointer == 6'(i)) begin
        take_lane        = take_lane | entry_lane[i];
        take_end         = take_end | entry_end[i];
        take_first_count = take_first_count | entry_first_count[i];
        take_pkt_last    = take_pkt_last | entry_pkt_last[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_lane        <= take_lane;
      head_remaining   <= take_end[12:6];
      head_last_count  <= take_end[5:0];
      head_first_count <= take_first_count;
      head_pkt_last    <= take_pkt_last;
      head_first       <= 1'b1;
    end else if (beat_fire) begin
      head_remaining   <= head_remaining - 7'd1;
      head_first       <= 1'b0;
    end
  end

  // ==========================================================================
  // Beat placement
  // ==========================================================================

  // The whole pipeline moves together. It stops only when the last stage
  // holds a beat and the output FIFO lacks room for the beats that it would
  // push. The room is counted before this cycle's transfer, to keep the
  // staging unit's ready off the pipeline enables, and the FIFO has a fourth
  // entry to make up for it. Every stop costs an input cycle, because the
  // payload skid buffer lowers pld_tready at once.
  logic       advance;
  logic       merge_valid;
  logic       merge_first;
  logic       merge_second;
  logic [2:0] aligned_count;
  logic [2:0] kept;

  assign advance   = !merge_valid || (aligned_count + {2'b0, merge_first} + {2'b0, merge_second} <= 3'(ALIGNED));
  assign pld_ready = advance && head_valid;
  assign beat_fire = pld_valid && pld_ready;

  // running byte offset of the packet within its aligned beat
  logic [5:0] offset;
  logic [5:0] beat_start;
  logic [5:0] beat_count;
  logic [6:0] beat_end;
  logic       beat_pkt_end;

  // Return check
  // Only beats taken for the head request are compared. Beats drained
  // while the block is disabled never reach here, and head_remaining is
  // loaded by the take that sets head_valid, so nothing from before a
  // reset takes part.
  assign return_error = beat_fire && (pld_last != (head_remaining == 7'd0));

  assign beat_start   = head_first ? head_lane : 6'd0;
  assign beat_end     = {1'b0, offset} + {1'b0, beat_count} + 7'd1;
  assign beat_pkt_end = head_pkt_last && (head_remaining == 7'd0);

  always_comb begin
    if (head_first)
      beat_count = head_first_count;
    else if (head_remaining == 7'd0)
      beat_count = head_last_count;
    else
      beat_count = 6'd63;
  end

  always_ff @(posedge clk) begin
    if (rst)
      offset <= '0;
    else if (beat_fire)
      offset <= beat_pkt_end ? 6'd0 : beat_end[5:0];
  end

  // Stage A holds the beat with its rotation and merge controls.
  logic         a_valid;
  logic [511:0] a_data;
  logic [5:0]   a_rotate;
  logic [5:0]   a_offset;
  logic         a_complete;
  logic [5:0]   a_end;
  logic         a_pkt_end;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else if (advance)
      a_valid <= beat_fire;
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      a_data     <= pld_data;
      a_rotate   <= beat_start - offset;
      a_offset   <= offset;
      a_complete <= beat_end[6];
      a_end      <= beat_end[5:0];
      a_pkt_end  <= beat_pkt_end;
    end
  end

  // ==========================================================================
  // Rotator
  // ==========================================================================

  // Lane x of the rotated beat takes lane (x + rotate) mod 64, in a coarse
  // step of 8-byte words and a fine step of bytes.
  logic [511:0] a_rotated;

  assign a_rotated = 512'({a_data, a_data} >> {a_rotate[5:3], 6'b0});

  logic         b1_valid;
  logic [511:0] b1_data;
  logic [2:0]   b1_rotate;
  logic [5:0]   b1_offset;
  logic         b1_complete;
  logic [5:0]   b1_end;
  logic         b1_pkt_end;

  always_ff @(posedge clk) begin
    if (rst)
      b1_valid <= 1'b0;
    else if (advance)
      b1_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    if (advance && a_valid) begin
      b1_data     <= a_rotated;
      b1_rotate   <= a_rotate[2:0];
      b1_complete <= a_complete;
      b1_end      <= a_end;
      b1_pkt_end  <= a_pkt_end;
      b1_offset   <= a_offset;
    end
  end

  logic [511:0] b1_rotated;

  assign b1_rotated = 512'({b1_data, b1_data} >> {b1_rotate, 3'b0});

  logic         b2_valid;
  logic [511:0] b2_data;
  logic [5:0]   b2_offset;
  logic         b2_complete;
  logic [5:0]   b2_end;
  logic         b2_pkt_end;
  logic         b2_first;
  logic         b2_second;

  always_ff @(posedge clk) begin
    if (rst)
      b2_valid <= 1'b0;
    else if (advance)
      b2_valid <= b1_valid;
  end

  // The number of beats that the merge will push is known a stage early,
  // because it decides the pipeline enable.
  always_ff @(posedge clk) begin
    if (advance && b1_valid) begin
      b2_data     <= b1_rotated;
      b2_offset   <= b1_offset;
      b2_complete <= b1_complete;
      b2_end      <= b1_end;
      b2_pkt_end  <= b1_pkt_end;
      b2_first    <= b1_complete || b1_pkt_end;
      b2_second   <= b1_pkt_end && b1_complete && (b1_end != 6'd0);
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [511:0] held;
  logic [511:0] merged;

  always_comb begin
    for (int lane = 0; lane < 64; lane++)
      merged[8*lane +: 8] = (6'(lane) < b2_offset) ? held[8*lane +: 8] : b2_data[8*lane +: 8];
  end

  // A packet end that spills past the aligned beat gives two beats, the
  // full one and the rest of the rotated beat.
  logic       merge_fire;
  logic       push_first;
  logic       push_second;
  logic       first_last;
  logic [6:0] first_bytes;

  assign merge_valid  = b2_valid;
  assign merge_first  = b2_first;
  assign merge_second = b2_second;
  assign merge_fire   = advance && b2_valid;
  assign push_first   = merge_fire && merge_first;
  assign push_second  = merge_fire && merge_second;
  assign first_last   = b2_pkt_end && !b2_second;
  assign first_bytes  = b2_complete ? 7'd64 : {1'b0, b2_end};

  always_ff @(posedge clk) begin
    if (merge_fire)
      held <= b2_complete ? b2_data : merged;
  end

  // ==========================================================================
  // Aligned-beat FIFO
  // ==========================================================================

  // Entry 0 drives the abeat port. Entries move down one place on a
  // transfer, and up to two beats join behind the kept ones.
  logic [511:0] aligned_data  [ALIGNED];
  logic [6:0]   aligned_bytes [ALIGNED];
  logic         aligned_last  [ALIGNED];

  logic       pop;
  logic [2:0] aligned_next;

  assign pop          = abeat_valid && abeat_ready;
  assign kept         = aligned_count - {2'b0, pop};
  assign aligned_next = kept + {2'b0, push_first} + {2'b0, push_second};

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_count <= '0;
      abeat_valid   <= 1'b0;
    end else begin
      aligned_count <= aligned_next;
      abeat_valid   <= (aligned_next != 3'd0);
    end
  end

  for (genvar i = 0; i < ALIGNED; i++) begin : g_aligned
    localparam int ABOVE = (i < ALIGNED - 1) ? i + 1 : i;

    always_ff @(posedge clk) begin
      if (3'(i) < kept) begin
        if (pop) begin
          aligned_data[i]  <= aligned_data[ABOVE];
          aligned_bytes[i] <= aligned_bytes[ABOVE];
          aligned_last[i]  <= aligned_last[ABOVE];
        end
      end else if (3'(i) == kept) begin
        if (push_first) begin
          aligned_data[i]  <= merged;
          aligned_bytes[i] <= first_bytes;
          aligned_last[i]  <= first_last;
        end
      end else if (3'(i) == kept + 3'd1) begin
        if (push_second) begin
          aligned_data[i]  <= b2_data;
          aligned_bytes[i] <= {1'b0, b2_end};
          aligned_last[i]  <= 1'b1;
        end
      end
    end
  end

  assign abeat_data  = aligned_data[0];
  assign abeat_bytes = aligned_bytes[0];
  assign abeat_last  = aligned_last[0];

  assign align_idle = (requests == 6'd0) && !a_valid && !b1_valid && !b2_valid && (aligned_count == 3'd0);

endmodule
