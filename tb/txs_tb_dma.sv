// ============================================================================
// txs_tb_dma.sv -- DMA engine model with configurable round trip
// ============================================================================

module txs_tb_dma
  import txs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [47:0]  dma_addr,
  input  logic [15:0]  dma_len,

  output logic         pld_tvalid,
  input  logic         pld_tready,
  output logic [511:0] pld_tdata,
  output logic [63:0]  pld_tkeep,
  output logic         pld_tlast
);

  localparam int DEPTH = 4096;
  localparam int BEAT_LIMIT    = 256;
  localparam int REQUEST_LIMIT = 48;

  // Settings, written by the case sequencer
  int          round_trip;
  int          ready_percent;
  int          valid_percent;
  bit          keep_on_reset;
  logic [31:0] random_state;

  // The next request returns one beat short or long. The case names the
  // request's beat count, so that it faults the request it means.
  int          fault_kind;
  int          fault_beats;

  int     error_count;
  longint request_count;

  // Beats and requests of the block since its last core reset that are
  // not yet returned, and the largest beat count seen
  int     beats_outstanding;
  int     requests_outstanding;
  int     beats_max;

  // Returns of requests from before the last core reset, taken since it
  int     stale_beats;
  int     stale_lasts;
  int     stale_beats_total;

  // Requests in order. A core reset starts a new epoch, and requests of an
  // older one are stale: they still return when kept, but are not the block's.
  logic [47:0] queue_addr  [DEPTH];
  logic [15:0] queue_len   [DEPTH];
  longint      queue_due   [DEPTH];
  int          queue_epoch [DEPTH];
  int          queue_fault [DEPTH];
  int          epoch;
  int          head;
  int          tail;
  int          cursor;
  int          beat_bytes;
  int          beat_number;
  bit          beat_extra;

  // Request port hold check
  logic        held_valid;
  logic [47:0] held_addr;
  logic [15:0] held_len;

  initial begin
    round_trip = 1;
    ready_percent = 100;
    valid_percent = 100;
    keep_on_reset = 1'b0;
    random_state = 32'h1234_5678;
    fault_kind = FAULT_NONE;
    fault_beats = 0;
    stale_beats = 0;
    stale_lasts = 0;
    stale_beats_total = 0;
    error_count = 0;
    request_count = 0;
    beats_outstanding = 0;
    requests_outstanding = 0;
    beats_max = 0;
    epoch = 0;
    head = 0;
    tail = 0;
    cursor = 0;
    beat_bytes = 0;
    beat_number = 0;
    beat_extra = 1'b0;
    held_valid = 1'b0;
    held_addr = '0;
    held_len = '0;
    dma_ready = 1'b0;
    pld_tvalid = 1'b0;
    pld_tdata = '0;
    pld_tkeep = '0;
    pld_tlast = 1'b0;
  end

  function automatic bit chance(int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic bit idle();
    return head == tail && !pld_tvalid;
  endfunction

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %t cycle %0d dma: %s", $realtime, cycle, text);
    end
  endtask

  always @(posedge clk) begin
    int next_head;
    int next_cursor;
    int next_beat;
    int beats;
    int requests;
    bit presenting;

    // A core reset drops what the block had outstanding. The engine drops
    // its queue too unless it is told to keep it.
    if (!rst_n) begin
      epoch <= epoch + 1;
      held_valid <= 1'b0;
      beats_outstanding <= 0;
      requests_outstanding <= 0;
      stale_beats = 0;
      stale_lasts = 0;
      if (!keep_on_reset) begin
        head <= 0;
        tail <= 0;
        cursor <= 0;
        beat_bytes <= 0;
        beat_number <= 0;
        beat_extra <= 1'b0;
        dma_ready <= 1'b0;
        pld_tvalid <= 1'b0;
        pld_tlast <= 1'b0;
        pld_tkeep <= '0;
      end
    end

    if (rst_n || keep_on_reset) begin
      beats = beats_outstanding;
      requests = requests_outstanding;

      // Request handshake and hold check
      if (rst_n && held_valid && (!dma_valid || dma_addr !== held_addr || dma_len !== held_len)) begin
        fail($sformatf("dma request changed before ready: was %h/%0d", held_addr, held_len));
      end
      if (rst_n && dma_valid && dma_ready) begin
        if (dma_len == 0 || dma_len > 4092) begin
          fail($sformatf("dma_len %0d outside 1 to 4092", dma_len));
        end
        if (tail - head >= DEPTH) begin
          fail("request queue overflow in the model");
        end
        queue_addr[tail % DEPTH] <= dma_addr;
        queue_len[tail % DEPTH] <= dma_len;
        queue_due[tail % DEPTH] <= cycle + longint'(round_trip);
        queue_epoch[tail % DEPTH] <= epoch;
        queue_fault[tail % DEPTH] <= fault_kind;
        if (fault_kind != FAULT_NONE) begin
          if (request_beats(dma_addr, dma_len) != fault_beats) begin
            fail($sformatf("bench: faulty return set for a request of %0d beats, but request %h/%0d has %0d",
                           fault_beats, dma_addr, dma_len, request_beats(dma_addr, dma_len)));
          end
          $display("dma: request %h/%0d of %0d beats returns in %0d", dma_addr, dma_len,
                   request_beats(dma_addr, dma_len),
                   request_beats(dma_addr, dma_len) + (fault_kind == FAULT_SHORT ? -1 : 1));
          fault_kind = FAULT_NONE;
        end
        tail <= tail + 1;
        request_count <= request_count + 1;
        beats += request_beats(dma_addr, dma_len);
        requests++;
      end
      if (rst_n) begin
        held_valid <= dma_valid && !dma_ready;
      end
      held_addr <= dma_addr;
      held_len <= dma_len;

      // Beat taken. The block counts a short request until its missing
      // beat, and a long one's extra beat belongs to no request.
      next_head = head;
      next_cursor = cursor;
      next_beat = beat_number;
      presenting = pld_tvalid;
      if (pld_tvalid && pld_tready) begin
        next_cursor = cursor + beat_bytes;
        next_beat = beat_number + 1;
        if (queue_epoch[head % DEPTH] == epoch) begin
          if (!beat_extra) begin
            beats--;
          end
          if (pld_tlast && queue_fault[head % DEPTH] != FAULT_SHORT) begin
            requests--;
          end
        end else if (rst_n) begin
          stale_beats++;
          stale_beats_total++;
          if (pld_tlast) begin
            stale_lasts++;
          end
        end
        if (pld_tlast) begin
          next_head = head + 1;
          next_cursor = 0;
          next_beat = 0;
        end
        presenting = 1'b0;
      end

      // Limits on what the block has requested and not yet taken back,
      // counted after this edge
      if (rst_n) begin
        if (beats > BEAT_LIMIT && beats_outstanding <= BEAT_LIMIT) begin
          fail($sformatf("%0d beats requested and not returned, over %0d", beats, BEAT_LIMIT));
        end
        if (requests > REQUEST_LIMIT && requests_outstanding <= REQUEST_LIMIT) begin
          fail($sformatf("%0d requests requested and not returned, over %0d", requests, REQUEST_LIMIT));
        end
        if (beats > beats_max) begin
          beats_max = beats;
        end
        beats_outstanding <= beats;
        requests_outstanding <= requests;
      end

      // Next beat, due a round trip after its request
      if (!presenting) begin
        if (next_head != tail && queue_due[next_head % DEPTH] <= cycle + 1 && chance(valid_percent)) begin
          logic [47:0] address;
          int          length;
          int          lane;
          int          count;
          int          fault;
          bit          last;
          bit          extra;
          logic [511:0] data;
          logic [63:0]  keep;
          address = queue_addr[next_head % DEPTH] + 48'(next_cursor);
          length = int'(queue_len[next_head % DEPTH]);
          fault = queue_fault[next_head % DEPTH];
          lane = (next_cursor == 0) ? int'(address[5:0]) : 0;
          count = 64 - lane;
          if (count > length - next_cursor) begin
            count = length - next_cursor;
          end

          // A long return adds a beat of the bytes that follow the request
          extra = (fault == FAULT_LONG && next_cursor == length);
          if (extra) begin
            count = 64;
          end
          case (fault)
            FAULT_SHORT: last = (next_beat == request_beats(queue_addr[next_head % DEPTH], 16'(length)) - 2);
            FAULT_LONG:  last = extra;
            default:     last = (next_cursor + count == length);
          endcase
          data = '0;
          keep = '0;
          for (int index = 0; index < 64; index++) begin
            if (index >= lane && index < lane + count) begin
              data[8*index +: 8] = memory_byte(address + 48'(index - lane));
              keep[index] = 1'b1;
            end else begin
              random_state = next_random(random_state);
              data[8*index +: 8] = random_state[7:0];
            end
          end
          pld_tvalid <= 1'b1;
          pld_tdata <= data;
          pld_tkeep <= keep;
          pld_tlast <= last;
          beat_bytes <= count;
          beat_extra <= extra;
        end else begin
          pld_tvalid <= 1'b0;
        end
      end
      head <= next_head;
      cursor <= next_cursor;
      beat_number <= next_beat;

      dma_ready <= chance(ready_percent);
    end
  end

endmodule
