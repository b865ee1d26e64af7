diff --git a/model/txs_model.py b/model/txs_model.py
index 02ce9ea..a3f1e3f 100644
--- a/model/txs_model.py
+++ b/model/txs_model.py
@@ -27,6 +27,11 @@ REC_FLAGS = 0x02C
 REC_CMD = 0x030
 QUEUE_BUSY = 0x400
 
+# STATUS fields
+STATUS_IDLE = 0x1
+STATUS_DMA_ERROR = 0x2
+STATUS_FIELDS = STATUS_IDLE | STATUS_DMA_ERROR
+
 # Bench commands
 OP_END = 0x00
 OP_WR = 0x01
@@ -60,6 +65,11 @@ SET_AUTO_FB = 5
 SET_PKT_GAP = 6
 SET_WR_WATCH = 7
 SET_DMA_KEEP = 8
+SET_DMA_FAULT = 9
+
+# Returns of one request with a wrong beat count
+FAULT_SHORT = 1
+FAULT_LONG = 2
 
 # Rate measurement kinds
 RATE_FIGURE = 0
@@ -96,6 +106,26 @@ def request_beats(address, length):
     return (address % 64 + length + 63) // 64
 
 
+def return_check(requests, returned):
+    """Compare a return stream with the block's own request ends.
+
+    Both lists hold beat counts in request order: the block's counts, and
+    the beats that the DMA engine returns for each request, with pld_tlast
+    on each return's last beat. The block takes beats by its own counts.
+    The result is whether DMA_ERROR sets, how many beats the block still
+    waits for, and how many beats are left over that belong to no request.
+    """
+    flags = []
+    for count in returned:
+        flags += [0] * (count - 1) + [1]
+    ends = []
+    for count in requests:
+        ends += [0] * (count - 1) + [1]
+    taken = min(len(flags), len(ends))
+    error = any(flags[beat] != ends[beat] for beat in range(taken))
+    return error, len(ends) - taken, len(flags) - taken
+
+
 def crc32_bitwise(data):
     crc = 0xFFFFFFFF
     for byte in data:
@@ -187,6 +217,7 @@ class Packet:
         self.entropy = 0
         self.known = False
         self.loose = loose
+        self.short = False
         self.crc = 0
         if loose:
             return
@@ -213,6 +244,7 @@ class Case:
         self.auto_feedback = False
         self.junk = False
         self.loose_messages = []
+        self.dma_error = False
         self.command(OP_NOTE, CASE_MAGIC)
 
     # Commands
@@ -250,6 +282,11 @@ class Case:
             data |= other << 64
         self.command(OP_APBR, arg, data)
 
+    def read_status(self, idle, either=False):
+        """STATUS read, with DMA_ERROR as the returns since the last core reset have left it."""
+        value = (STATUS_IDLE if idle else 0) | (STATUS_DMA_ERROR if self.dma_error else 0)
+        self.apb_read(STATUS, value, mask=STATUS_FIELDS, either=either)
+
     def poll(self, address, want, mask=0xFFFFFFFF, reads=400):
         """Read a register until its masked value is the one wanted."""
         self.command(OP_POLL, address | (reads << 12), want | (mask << 32))
@@ -267,6 +304,10 @@ class Case:
         self.mtu = mtu
         self.apb_write(CTRL, 1 | (MTU_CODE[mtu] << 4))
 
+    def disable(self):
+        self.resolve()
+        self.apb_write(CTRL, MTU_CODE[self.mtu] << 4)
+
     def write_record(self, dest, path, record):
         """Record write by software over APB, skipping registers that already hold the value."""
         fields = (
@@ -375,6 +416,30 @@ class Case:
             self.epoch.append(("packet", packet))
             offset += pay_len
 
+    def faulty_send(self, queue, dest, sge_index, kind):
+        """Send of a one-packet message from one SGE whose one request returns one beat short or long.
+
+        The request is the only one in flight, so no later payload shifts
+        behind it. A short return leaves the block waiting for the missing
+        beat, and the packet stays in the block until a core reset discards
+        it. A long return gives the packet its whole payload and leaves one
+        beat of no request on pld_, which waits until the block is disabled.
+        Returns the number of such stray beats.
+        """
+        address, length = self.sges[sge_index]
+        assert length <= self.mtu - 4
+        beats = request_beats(address, length)
+        returned = beats - 1 if kind == FAULT_SHORT else beats + 1
+        assert returned >= 1, "a one-beat request cannot return short"
+        self.set(SET_DMA_FAULT, kind | (beats << 8))
+        first = len(self.packets)
+        self.send(queue, dest, length, sge_index)
+        assert len(self.packets) == first + 1
+        error, missing, stray = return_check([beats], [returned])
+        self.dma_error = self.dma_error or error
+        self.packets[first].short = missing > 0
+        return stray
+
     # Epochs
 
     def resolve(self):
@@ -452,6 +517,7 @@ class Case:
         self.epoch = []
         self.command(OP_CORE_RESET, 1)
         self.phase += 1
+        self.dma_error = False
         self.shadow = {REC_SEL: 0, REC_SEQ: 0, REC_INFO: 0, REC_FLAGS: 0}
         if during:
             during()
@@ -464,6 +530,11 @@ class Case:
         else:
             self.command(OP_CORE_RESET, 0)
 
+    def dma_idle(self, cycles, stale_lasts=0):
+        """Wait until the DMA engine holds no request, with at least stale_lasts
+        returns of requests from before the last core reset drained since it."""
+        self.command(OP_DMA_IDLE, cycles, stale_lasts)
+
     def rewrite(self, dest):
         """Software rewrites every record of a destination from what it has seen."""
         self.command(OP_REWRITE, dest)
@@ -477,6 +548,7 @@ class Case:
 
     def end(self):
         self.resolve()
+        self.read_status(1)
         self.command(OP_END)
 
     def write(self, folder):
@@ -492,6 +564,7 @@ class Case:
                                packet.first, packet.last)
             word |= known << 122
             word |= int(packet.loose) << 123
+            word |= int(packet.short) << 124
             word |= packet.crc << 128
             word |= first_segment << 160
             word |= len(packet.segments) << 180
@@ -1167,6 +1240,7 @@ def scenario_core_reset():
     case.send(55, 13, 252 * 3, 50)
     case.drain(20)
     section_stale_dma(case)
+    section_dma_error(case)
     case.command(OP_COUNTS)
     case.end()
     return case
@@ -1179,7 +1253,7 @@ def scenario_apb_reset():
     # Register map after reset
     case.note(1)
     case.apb_read(CTRL, 0x40)
-    case.apb_read(STATUS, 1, mask=1)
+    case.read_status(1)
     case.apb_read(PARK_COUNT, 0)
     case.apb_read(PKT_COUNT, 0)
     case.apb_read(DROP_COUNT, 0)
@@ -1191,7 +1265,7 @@ def scenario_apb_reset():
         case.apb_write(address, 0xFFFFFFFF, error=True)
     for address in (STATUS, PARK_COUNT, PKT_COUNT, DROP_COUNT, PARAMS):
         case.apb_write(address, 0x5A5A5A5A)
-    case.apb_read(STATUS, 1, mask=1)
+    case.read_status(1)
     case.apb_read(PARK_COUNT, 0)
     case.apb_read(PKT_COUNT, 0)
     case.apb_read(DROP_COUNT, 0)
@@ -1245,7 +1319,7 @@ def scenario_apb_reset():
     case.send(60, 15, 200 * 252, 0)
     case.command(OP_WR_SYNC)
     case.wait(100)
-    case.apb_read(STATUS, 0, mask=1)
+    case.read_status(0)
     case.write_record(15, 3, Record(0x500000, 0x3333, 0, 1, 0))
     case.command(OP_APB_RESET, 6)
     case.apb_write(REC_SEL, 16 | (1 << 16))
@@ -1269,7 +1343,7 @@ def scenario_apb_reset():
     contiguous_sges(case, 10, 0xA100_0000_0000 + 30, 20 * 252, 8192)
     case.send(61, 16, 20 * 252, 10)
     case.drain(20)
-    case.apb_read(STATUS, 1, mask=1)
+    case.read_status(1)
     case.apb_read(DROP_COUNT, case.drops)
     case.command(OP_COUNTS)
     case.end()
@@ -1358,8 +1432,11 @@ def section_stale_dma(case):
 
     case.core_reset(12, during)
 
-    # Software waits until the DMA engine holds none of the block's requests
-    case.command(OP_DMA_IDLE, 4000)
+    # Software waits until the DMA engine holds none of the block's requests.
+    # The reset came while the block waited for the beats of its requests,
+    # and the stale returns drained since then must not set DMA_ERROR.
+    case.dma_idle(4000, stale_lasts=1)
+    case.read_status(1)
     case.apb_read(CTRL, 0x40)
     case.apb_read(QUEUE_BUSY + 4 * 100, 0)
     case.rewrite(40)
@@ -1376,6 +1453,70 @@ def section_stale_dma(case):
     case.drain(10)
 
 
+def section_dma_error(case):
+    case.set(SET_RTT, 20)
+    case.set(SET_DMA_KEEP, 0)
+    case.write_records(60, spread_records(60, [2, 1, 2, 1, 2, 1, 2, 1]))
+    case.enable(256)
+
+    def clean_stream(first_index, base):
+        index = first_index
+        for number, (lane, length) in enumerate(CLEAN_RETURNS):
+            start = index
+            index = contiguous_sges(case, index, base + number * 0x1000 + lane, length, 4096)
+            case.send(110 + number % 4, 60, length, start)
+        case.drain(10)
+
+    # Returns that end on the block's own count, one-beat requests included
+    case.note(21)
+    clean_stream(700, 0xF700_0000_0000)
+    case.read_status(1)
+
+    # One beat short. pld_tlast comes on the third of four beats, and the
+    # block waits for the fourth. The bit stays set across an APB reset and
+    # a write to STATUS, and clears with the core reset that frees the block.
+    case.note(22)
+    case.sge(720, 0xF800_0000_0000 + 0x30, 200)
+    case.faulty_send(114, 60, 720, FAULT_SHORT)
+    case.wait(300)
+    case.read_status(0)
+    case.apb_write(STATUS, 0xFFFFFFFF)
+    case.command(OP_APB_RESET, 4)
+    case.wait(20)
+    case.read_status(0)
+    case.core_reset(12)
+    case.read_status(1, either=True)
+    case.read_status(1)
+    case.rewrite(60)
+    case.enable(256)
+
+    # One beat long. The third beat ends the request without pld_tlast, and
+    # the fourth waits on pld_ until the block is disabled and drains it.
+    case.note(23)
+    case.sge(721, 0xF810_0000_0000 + 0x10, 150)
+    stray = case.faulty_send(115, 60, 721, FAULT_LONG)
+    assert stray == 1
+    case.drain(20, queue=115)
+    case.disable()
+    case.dma_idle(2000)
+    case.read_status(1)
+    case.core_reset(12)
+    case.read_status(1, either=True)
+    case.read_status(1)
+    case.rewrite(60)
+    case.enable(256)
+
+    # Returns after the reset are compared from the requests made since
+    case.note(24)
+    clean_stream(730, 0xF900_0000_0000)
+    case.read_status(1)
+
+
+# Lanes and lengths of returns without fault: one beat at either edge of
+# a beat, requests that end on a beat edge, and longer ones from odd lanes
+CLEAN_RETURNS = ((0x00, 64), (0x3F, 1), (0x3F, 2), (0x20, 96), (0x30, 16), (0x01, 250), (0x11, 700), (0x3A, 1900))
+
+
 def section_queue_busy(case):
     case.set(SET_RTT, 10)
     case.write_records(42, spread_records(42, [3] * 8))
@@ -1651,6 +1792,43 @@ def self_test():
     check(case.packets[0].segments == [(0x1000, 100), (0x9000, 152)], "first packet segments wrong")
     check(case.packets[2].offset == 504 and case.packets[2].last == 1, "last packet fields wrong")
 
+    # Return check against the block's own request ends
+    check(return_check([4, 1, 3], [4, 1, 3]) == (False, 0, 0), "a clean return stream sets DMA_ERROR")
+    check(return_check([4], [3]) == (True, 1, 0), "a short return is not flagged or not left waiting")
+    check(return_check([3], [4]) == (True, 0, 1), "a long return is not flagged or leaves no stray beat")
+    check(return_check([1], [2]) == (True, 0, 1), "a one-beat request returned in two is not flagged")
+    check(return_check([4, 3], [3, 4]) == (True, 0, 0), "a short return made up by the next one is not flagged")
+    check(return_check([2, 2], [2]) == (False, 2, 0), "a return still to come is flagged")
+
+    # STATUS reads and the DMA_ERROR state of a case
+    def last_status(case):
+        word = case.commands[-1]
+        check(word >> 152 == OP_APBR and (word >> 128) & 0xFFF == STATUS,
+              "read_status does not read STATUS")
+        check((word >> 32) & 0xFFFFFFFF == 0x3, "STATUS read does not compare bits 1 and 0")
+        return word & 0xFFFFFFFF
+
+    case = Case("check_status", 0)
+    case.mtu = 256
+    case.read_status(1)
+    check(last_status(case) == 0x1, "STATUS after power-up does not read IDLE alone")
+    case.sge(0, 0x4000 + 0x30, 200)
+    case.sge(1, 0x8000 + 0x10, 150)
+    case.faulty_send(1, 1, 0, FAULT_SHORT)
+    check(case.packets[-1].short, "the packet of a short return is expected to leave")
+    case.read_status(0)
+    check(last_status(case) == 0x2, "STATUS after a short return does not read DMA_ERROR")
+    case.core_reset(10)
+    case.read_status(1)
+    check(last_status(case) == 0x1, "DMA_ERROR not cleared by the core reset")
+    check(case.faulty_send(2, 1, 1, FAULT_LONG) == 1, "a long return leaves no stray beat")
+    check(not case.packets[-1].short, "the packet of a long return is not expected to leave")
+    case.read_status(1)
+    check(last_status(case) == 0x3, "STATUS after a long return does not read DMA_ERROR")
+    fault = [word for word in case.commands if word >> 152 == OP_SET and (word >> 128) & 0xFFFFFF == SET_DMA_FAULT]
+    check([word & 0xFFFF for word in fault] == [FAULT_SHORT | (4 << 8), FAULT_LONG | (3 << 8)],
+          "fault settings do not name the kind and the request's beats")
+
     for text in failures:
         print(f"FAIL {text}")
     print("model self-test", "FAIL" if failures else "PASS")
diff --git a/rtl/picabo_txs.sv b/rtl/picabo_txs.sv
index 0a2b4fe..f1b228a 100644
--- a/rtl/picabo_txs.sv
+++ b/rtl/picabo_txs.sv
@@ -138,6 +138,7 @@ module picabo_txs #(
   logic [511:0] pld_data;
   logic [63:0]  pld_keep;
   logic         pld_last;
+  logic         return_error;
 
   logic         abeat_valid;
   logic         abeat_ready;
@@ -451,6 +452,7 @@ module picabo_txs #(
     .pld_data       (pld_data),
     .pld_keep       (pld_keep),
     .pld_last       (pld_last),
+    .return_error   (return_error),
     .abeat_valid    (abeat_valid),
     .abeat_ready    (abeat_ready),
     .abeat_data     (abeat_data),
@@ -580,6 +582,7 @@ module picabo_txs #(
     .pkt_pulse       (pkt_pulse),
     .drop_pulse      (drop_pulse),
     .idle            (idle),
+    .return_error    (return_error),
     .busy_queue      (busy_queue),
     .queue_busy      (queue_busy),
     .rec_valid       (rec_valid),
diff --git a/rtl/txs_align.sv b/rtl/txs_align.sv
index 4d8e1a1..b17bf38 100644
--- a/rtl/txs_align.sv
+++ b/rtl/txs_align.sv
@@ -20,6 +20,9 @@ module txs_align (
   input  logic [63:0]  pld_keep,
   input  logic         pld_last,
 
+  // a taken beat whose last flag disagrees with its request's end
+  output logic         return_error,
+
   // aligned beats
   output logic         abeat_valid,
   input  logic         abeat_ready,
@@ -39,10 +42,11 @@ module txs_align (
   localparam int ALIGNED  = 4;
 
   // The lanes of every beat follow from the request lengths, so the byte
-  // enables and the request end marker of the payload are not used.
+  // enables of the payload are not used. Its last flag is only compared
+  // with the request's own end.
   logic unused_pld;
 
-  assign unused_pld = ^{pld_keep, pld_last};
+  assign unused_pld = ^pld_keep;
 
   // ==========================================================================
   // Request registers and count
@@ -233,6 +237,13 @@ module txs_align (
   logic [6:0] beat_end;
   logic       beat_pkt_end;
 
+  // Return check
+  // Only beats taken for the head request are compared. Beats drained
+  // while the block is disabled never reach here, and head_remaining is
+  // loaded by the take that sets head_valid, so nothing from before a
+  // reset takes part.
+  assign return_error = beat_fire && (pld_last != (head_remaining == 7'd0));
+
   assign beat_start   = head_first ? head_lane : 6'd0;
   assign beat_end     = {1'b0, offset} + {1'b0, beat_count} + 7'd1;
   assign beat_pkt_end = head_pkt_last && (head_remaining == 7'd0);
diff --git a/rtl/txs_cfg.sv b/rtl/txs_cfg.sv
index be2598c..7e865a7 100644
--- a/rtl/txs_cfg.sv
+++ b/rtl/txs_cfg.sv
@@ -26,6 +26,7 @@ module txs_cfg #(
   input  logic         pkt_pulse,
   input  logic         drop_pulse,
   input  logic         idle,
+  input  logic         return_error,
 
   // queue status
   output logic [7:0]   busy_queue,
@@ -85,6 +86,7 @@ module txs_cfg #(
   logic [2:0]  event_seen;
   logic [2:0]  low_full;
   logic [31:0] event_count [3];
+  logic        dma_error;
 
   // Decode
   assign word    = creq_addr[11:2];
@@ -97,7 +99,7 @@ module txs_cfg #(
     read_value = 32'd0;
     case (word)
       WORD_CTRL:       read_value = {25'd0, cfg_mtu_sel, 3'd0, cfg_enable};
-      WORD_STATUS:     read_value = {31'd0, idle};
+      WORD_STATUS:     read_value = {30'd0, dma_error, idle};
       WORD_PARK_COUNT: read_value = event_count[0];
       WORD_PKT_COUNT:  read_value = event_count[1];
       WORD_DROP_COUNT: read_value = event_count[2];
@@ -145,6 +147,15 @@ module txs_cfg #(
     end
   end
 
+  // DMA return error, held until the core domain is reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dma_error <= 1'b0;
+    end else if (return_error) begin
+      dma_error <= 1'b1;
+    end
+  end
+
   // Record registers
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/tb/picabo_txs_tb.sv b/tb/picabo_txs_tb.sv
index 574c7c4..0ff608f 100644
--- a/tb/picabo_txs_tb.sv
+++ b/tb/picabo_txs_tb.sv
@@ -217,6 +217,9 @@ module picabo_txs_tb;
       $display("FIGURE queue_header_edges %0d", u_board.report_largest);
     end
     $display("FIGURE dma_beats_max %0d", u_dma.beats_max);
+    if (u_dma.stale_beats_total > 0) begin
+      $display("FIGURE dma_stale_beats %0d", u_dma.stale_beats_total);
+    end
     $display("%0d cycles, %0d headers, %0d packets checked, %0d dma requests, %0d errors",
              cycle, u_board.headers_total, u_board.packets_received, u_dma.request_count, all_errors());
     if (all_errors() == 0) begin
@@ -538,6 +541,10 @@ module picabo_txs_tb;
           SET_PKT_GAP:   pkt_gap_edge = cycle + longint'(data[31:0]);
           SET_WR_WATCH:  u_board.wr_watch = int'(data[31:0]);
           SET_DMA_KEEP:  u_dma.keep_on_reset = data[0];
+          SET_DMA_FAULT: begin
+            u_dma.fault_kind = int'(data[7:0]);
+            u_dma.fault_beats = int'(data[15:8]);
+          end
           default:       fail($sformatf("bench: unknown setting %0d", arg));
         endcase
       end
@@ -622,7 +629,12 @@ module picabo_txs_tb;
           end
         end
         if (u_dma.idle()) begin
-          $display("dma engine empty at cycle %0d", cycle);
+          $display("dma engine empty at cycle %0d, %0d stale beats drained since the core reset, %0d with pld_tlast",
+                   cycle, u_dma.stale_beats, u_dma.stale_lasts);
+        end
+        if (u_dma.stale_lasts < int'(data[31:0])) begin
+          fail($sformatf("%0d stale returns with pld_tlast drained since the core reset, at least %0d expected",
+                         u_dma.stale_lasts, data[31:0]));
         end
       end
       OP_POLL: begin
diff --git a/tb/txs_tb_dma.sv b/tb/txs_tb_dma.sv
index ce66328..b1e1c9a 100644
--- a/tb/txs_tb_dma.sv
+++ b/tb/txs_tb_dma.sv
@@ -32,6 +32,11 @@ module txs_tb_dma
   bit          keep_on_reset;
   logic [31:0] random_state;
 
+  // The next request returns one beat short or long. The case names the
+  // request's beat count, so that it faults the request it means.
+  int          fault_kind;
+  int          fault_beats;
+
   int     error_count;
   longint request_count;
 
@@ -41,17 +46,25 @@ module txs_tb_dma
   int     requests_outstanding;
   int     beats_max;
 
+  // Returns of requests from before the last core reset, taken since it
+  int     stale_beats;
+  int     stale_lasts;
+  int     stale_beats_total;
+
   // Requests in order. A core reset starts a new epoch, and requests of an
   // older one are stale: they still return when kept, but are not the block's.
   logic [47:0] queue_addr  [DEPTH];
   logic [15:0] queue_len   [DEPTH];
   longint      queue_due   [DEPTH];
   int          queue_epoch [DEPTH];
+  int          queue_fault [DEPTH];
   int          epoch;
   int          head;
   int          tail;
   int          cursor;
   int          beat_bytes;
+  int          beat_number;
+  bit          beat_extra;
 
   // Request port hold check
   logic        held_valid;
@@ -64,6 +77,11 @@ module txs_tb_dma
     valid_percent = 100;
     keep_on_reset = 1'b0;
     random_state = 32'h1234_5678;
+    fault_kind = FAULT_NONE;
+    fault_beats = 0;
+    stale_beats = 0;
+    stale_lasts = 0;
+    stale_beats_total = 0;
     error_count = 0;
     request_count = 0;
     beats_outstanding = 0;
@@ -74,6 +92,8 @@ module txs_tb_dma
     tail = 0;
     cursor = 0;
     beat_bytes = 0;
+    beat_number = 0;
+    beat_extra = 1'b0;
     held_valid = 1'b0;
     held_addr = '0;
     held_len = '0;
@@ -103,6 +123,7 @@ module txs_tb_dma
   always @(posedge clk) begin
     int next_head;
     int next_cursor;
+    int next_beat;
     int beats;
     int requests;
     bit presenting;
@@ -114,11 +135,15 @@ module txs_tb_dma
       held_valid <= 1'b0;
       beats_outstanding <= 0;
       requests_outstanding <= 0;
+      stale_beats = 0;
+      stale_lasts = 0;
       if (!keep_on_reset) begin
         head <= 0;
         tail <= 0;
         cursor <= 0;
         beat_bytes <= 0;
+        beat_number <= 0;
+        beat_extra <= 1'b0;
         dma_ready <= 1'b0;
         pld_tvalid <= 1'b0;
         pld_tlast <= 1'b0;
@@ -145,6 +170,17 @@ module txs_tb_dma
         queue_len[tail % DEPTH] <= dma_len;
         queue_due[tail % DEPTH] <= cycle + longint'(round_trip);
         queue_epoch[tail % DEPTH] <= epoch;
+        queue_fault[tail % DEPTH] <= fault_kind;
+        if (fault_kind != FAULT_NONE) begin
+          if (request_beats(dma_addr, dma_len) != fault_beats) begin
+            fail($sformatf("bench: faulty return set for a request of %0d beats, but request %h/%0d has %0d",
+                           fault_beats, dma_addr, dma_len, request_beats(dma_addr, dma_len)));
+          end
+          $display("dma: request %h/%0d of %0d beats returns in %0d", dma_addr, dma_len,
+                   request_beats(dma_addr, dma_len),
+                   request_beats(dma_addr, dma_len) + (fault_kind == FAULT_SHORT ? -1 : 1));
+          fault_kind = FAULT_NONE;
+        end
         tail <= tail + 1;
         request_count <= request_count + 1;
         beats += request_beats(dma_addr, dma_len);
@@ -156,21 +192,33 @@ module txs_tb_dma
       held_addr <= dma_addr;
       held_len <= dma_len;
 
-      // Beat taken
+      // Beat taken. The block counts a short request until its missing
+      // beat, and a long one's extra beat belongs to no request.
       next_head = head;
       next_cursor = cursor;
+      next_beat = beat_number;
       presenting = pld_tvalid;
       if (pld_tvalid && pld_tready) begin
         next_cursor = cursor + beat_bytes;
+        next_beat = beat_number + 1;
         if (queue_epoch[head % DEPTH] == epoch) begin
-          beats--;
-          if (pld_tlast) begin
+          if (!beat_extra) begin
+            beats--;
+          end
+          if (pld_tlast && queue_fault[head % DEPTH] != FAULT_SHORT) begin
             requests--;
           end
+        end else if (rst_n) begin
+          stale_beats++;
+          stale_beats_total++;
+          if (pld_tlast) begin
+            stale_lasts++;
+          end
         end
         if (pld_tlast) begin
           next_head = head + 1;
           next_cursor = 0;
+          next_beat = 0;
         end
         presenting = 1'b0;
       end
@@ -198,15 +246,30 @@ module txs_tb_dma
           int          length;
           int          lane;
           int          count;
+          int          fault;
+          bit          last;
+          bit          extra;
           logic [511:0] data;
           logic [63:0]  keep;
           address = queue_addr[next_head % DEPTH] + 48'(next_cursor);
           length = int'(queue_len[next_head % DEPTH]);
+          fault = queue_fault[next_head % DEPTH];
           lane = (next_cursor == 0) ? int'(address[5:0]) : 0;
           count = 64 - lane;
           if (count > length - next_cursor) begin
             count = length - next_cursor;
           end
+
+          // A long return adds a beat of the bytes that follow the request
+          extra = (fault == FAULT_LONG && next_cursor == length);
+          if (extra) begin
+            count = 64;
+          end
+          case (fault)
+            FAULT_SHORT: last = (next_beat == request_beats(queue_addr[next_head % DEPTH], 16'(length)) - 2);
+            FAULT_LONG:  last = extra;
+            default:     last = (next_cursor + count == length);
+          endcase
           data = '0;
           keep = '0;
           for (int index = 0; index < 64; index++) begin
@@ -221,14 +284,16 @@ module txs_tb_dma
           pld_tvalid <= 1'b1;
           pld_tdata <= data;
           pld_tkeep <= keep;
-          pld_tlast <= (next_cursor + count == length);
+          pld_tlast <= last;
           beat_bytes <= count;
+          beat_extra <= extra;
         end else begin
           pld_tvalid <= 1'b0;
         end
       end
       head <= next_head;
       cursor <= next_cursor;
+      beat_number <= next_beat;
 
       dma_ready <= chance(ready_percent);
     end
diff --git a/tb/txs_tb_pkg.sv b/tb/txs_tb_pkg.sv
index a055af2..89ea362 100644
--- a/tb/txs_tb_pkg.sv
+++ b/tb/txs_tb_pkg.sv
@@ -55,6 +55,12 @@ package txs_tb_pkg;
   localparam int SET_PKT_GAP   = 6;
   localparam int SET_WR_WATCH  = 7;
   localparam int SET_DMA_KEEP  = 8;
+  localparam int SET_DMA_FAULT = 9;
+
+  // Returns of one request with a wrong beat count
+  localparam int FAULT_NONE  = 0;
+  localparam int FAULT_SHORT = 1;
+  localparam int FAULT_LONG  = 2;
 
   // Rate measurements
   localparam int RATE_FIGURE    = 0;
diff --git a/tb/txs_tb_scoreboard.sv b/tb/txs_tb_scoreboard.sv
index 564e29d..05c73c8 100644
--- a/tb/txs_tb_scoreboard.sv
+++ b/tb/txs_tb_scoreboard.sv
@@ -79,6 +79,11 @@ module txs_tb_scoreboard
     return expected[index][123];
   endfunction
 
+  // A short packet's DMA return is one beat short, so its body never leaves
+  function automatic bit packet_short(int index);
+    return expected[index][124];
+  endfunction
+
   task automatic fail(string text);
     error_count++;
     if (error_count <= 20) begin
@@ -823,6 +828,10 @@ module txs_tb_scoreboard
       if (!packet_loose(body_index) && (body_crc ^ 32'hFFFF_FFFF) != crc) begin
         fail($sformatf("model CRC %h differs from the bench's %h", crc, body_crc ^ 32'hFFFF_FFFF));
       end
+      if (packet_short(body_index)) begin
+        fail($sformatf("queue %0d offset %0d left whole, but its dma return was one beat short",
+                       expected[body_index][31:24], expected[body_index][55:32]));
+      end
       received[body_index] = 1'b1;
       packets_received++;
       in_body = 1'b0;
diff --git a/tests/cases/apb_reset_cmd.hex b/tests/cases/apb_reset_cmd.hex
index d42fc6e..f1039b1 100644
--- a/tests/cases/apb_reset_cmd.hex
+++ b/tests/cases/apb_reset_cmd.hex
@@ -3,7 +3,7 @@
 0900000100000000000000000000000000000001
 1000000100000000000000000000000000000000
 060000000000000000000000ffffffff00000040
-0600000400000000000000000000000100000001
+0600000400000000000000000000000300000001
 060000080000000000000000ffffffff00000000
 0600000c0000000000000000ffffffff00000000
 060000100000000000000000ffffffff00000000
@@ -34,7 +34,7 @@
 0500000c0000000000000000000000005a5a5a5a
 050000100000000000000000000000005a5a5a5a
 050000140000000000000000000000005a5a5a5a
-0600000400000000000000000000000100000001
+0600000400000000000000000000000300000001
 060000080000000000000000ffffffff00000000
 0600000c0000000000000000ffffffff00000000
 060000100000000000000000ffffffff00000000
@@ -137,7 +137,7 @@
 01000000103c0f3c1100c4e00000000000000000
 0200000000000000000000000000000000000000
 0700006400000000000000000000000000000000
-0600000400000000000000000000000100000000
+0600000400000000000000000000000300000000
 050000200000000000000000000000000003000f
 0500002400000000000000000000000000500000
 0500002800000000000000000000000000003333
@@ -164,7 +164,8 @@
 01000000200000000000000aa1000000001e13b0
 01000000103d103d110013b0000000000000000a
 0800001400000000000000000000000000000000
-0600000400000000000000000000000100000001
+0600000400000000000000000000000300000001
 060000100000000000000000ffffffff00010002
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/burst_cmd.hex b/tests/cases/burst_cmd.hex
index 3a46fe6..4e8fed1 100644
--- a/tests/cases/burst_cmd.hex
+++ b/tests/cases/burst_cmd.hex
@@ -275,4 +275,5 @@
 01000000102106221a000ffc0000000000000037
 0800001e00000000000000000000000000000000
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/core_reset_cmd.hex b/tests/cases/core_reset_cmd.hex
index a7c9fa0..a2b75a8 100644
--- a/tests/cases/core_reset_cmd.hex
+++ b/tests/cases/core_reset_cmd.hex
@@ -213,7 +213,8 @@
 060015900000000000000000ffffffff00000000
 0700000c00000000000000000000000000000000
 0b00000000000000000000000000000000000000
-12000fa000000000000000000000000000000000
+12000fa000000000000000000000000000000001
+0600000400000000000000000000000300000001
 060000000000000000000000ffffffff00000040
 060005900000000000000000ffffffff00000000
 0d00002800000000000000000000000000000000
@@ -228,5 +229,104 @@
 010000001064286446001d990000000000000000
 010000001065296511000bb8000000000000000a
 0800000a00000000000000000000000000000000
+0900000100000000000000000000000000000014
+0900000800000000000000000000000000000000
+050000200000000000000000000000000000003c
+05000024000000000000000000000000003c0100
+05000028000000000000000000000000000259c0
+0500002c00000000000000000000000000000001
+0500003000000000000000000000000000000001
+050000200000000000000000000000000001003c
+05000024000000000000000000000000003c1100
+05000028000000000000000000000000000150d1
+0500003000000000000000000000000000000001
+050000200000000000000000000000000002003c
+05000024000000000000000000000000003c2100
+0500002800000000000000000000000000024be2
+0500003000000000000000000000000000000001
+050000200000000000000000000000000003003c
+05000024000000000000000000000000003c3100
+05000028000000000000000000000000000142f3
+0500003000000000000000000000000000000001
+050000200000000000000000000000000004003c
+05000024000000000000000000000000003c4100
+0500002800000000000000000000000000027d84
+0500003000000000000000000000000000000001
+050000200000000000000000000000000005003c
+05000024000000000000000000000000003c5100
+0500002800000000000000000000000000017495
+0500003000000000000000000000000000000001
+0500000000000000000000000000000000000001
+1000001500000000000000000000000000000000
+0100000020000000000002bcf700000000000040
+01000000106e3c6e1100004000000000000002bc
+0100000020000000000002bdf7000000103f0001
+01000000106f3c6f1100000100000000000002bd
+0100000020000000000002bef7000000203f0002
+0100000010703c701100000200000000000002be
+0100000020000000000002bff700000030200060
+0100000010713c711100006000000000000002bf
+0100000020000000000002c0f700000040300010
+01000000106e3c6e4600001000000000000002c0
+0100000020000000000002c1f7000000500100fa
+01000000106f3c6f460000fa00000000000002c1
+0100000020000000000002c2f7000000601102bc
+0100000010703c70460002bc00000000000002c2
+0100000020000000000002c3f7000000703a076c
+0100000010713c714600076c00000000000002c3
+0800000a00000000000000000000000000000000
+0600000400000000000000000000000300000001
+1000001600000000000000000000000000000000
+0100000020000000000002d0f8000000003000c8
+0900000900000000000000000000000000000401
+0100000010723c72110000c800000000000002d0
+0700012c00000000000000000000000000000000
+0600000400000000000000000000000300000002
+05000004000000000000000000000000ffffffff
+0c00000400000000000000000000000000000000
+0700001400000000000000000000000000000000
+0600000400000000000000000000000300000002
+0b00000100000000000000000000000000000000
+0700000c00000000000000000000000000000000
+0b00000000000000000000000000000000000000
+0600200400000000000000000000000300000001
+0600000400000000000000000000000300000001
+0d00003c00000000000000000000000000000000
+0500000000000000000000000000000000000001
+1000001700000000000000000000000000000000
+0100000020000000000002d1f810000000100096
+0900000900000000000000000000000000000302
+0100000010733c731100009600000000000002d1
+0800001400000000000000000000000000000173
+0500000000000000000000000000000000000000
+120007d000000000000000000000000000000000
+0600000400000000000000000000000300000003
+0b00000100000000000000000000000000000000
+0700000c00000000000000000000000000000000
+0b00000000000000000000000000000000000000
+0600200400000000000000000000000300000001
+0600000400000000000000000000000300000001
+0d00003c00000000000000000000000000000000
+0500000000000000000000000000000000000001
+1000001800000000000000000000000000000000
+0100000020000000000002daf900000000000040
+01000000106e3c6e7b00004000000000000002da
+0100000020000000000002dbf9000000103f0001
+01000000106f3c6f7b00000100000000000002db
+0100000020000000000002dcf9000000203f0002
+0100000010703c707b00000200000000000002dc
+0100000020000000000002ddf900000030200060
+0100000010713c717b00006000000000000002dd
+0100000020000000000002def900000040300010
+01000000106e3c6eb000001000000000000002de
+0100000020000000000002dff9000000500100fa
+01000000106f3c6fb00000fa00000000000002df
+0100000020000000000002e0f9000000601102bc
+0100000010703c70b00002bc00000000000002e0
+0100000020000000000002e1f9000000703a076c
+0100000010713c71b000076c00000000000002e1
+0800000a00000000000000000000000000000000
+0600000400000000000000000000000300000001
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/core_reset_pkt.hex b/tests/cases/core_reset_pkt.hex
index 9f62140..8d27b73 100644
--- a/tests/cases/core_reset_pkt.hex
+++ b/tests/cases/core_reset_pkt.hex
@@ -1,5 +1,5 @@
 // Generated by model/txs_model.py from its scenarios; run make cases to regenerate.
-00000000000000000000000000000000000000000000000000ca5e00000001b3
+00000000000000000000000000000000000000000000000000ca5e00000001d7
 00000000000000000010000157a51178010000000000000ffc000000320d3211
 0000000000000000001000021b06903d000000000000000ffc000ffc320d3211
 000000000000000000100003d12172b9000000000000000ffc001ff8320d3211
@@ -435,3 +435,39 @@
 0000000000000030001001c8ec05b92f0443a32931010300fc0008dc65296511
 0000000000000030001001c9d48ce8c0047cd42941010400fc0009d865296511
 0000000000000030001001cace469baf0675c52951010500e4000ad465296511
+0000000000000030001001cbc90748370300000000000000400000006e3c6e11
+0000000000000030001001cc9c066cd90300000000000000010000006f3c6f11
+0000000000000030001001cd6ba83899030000000000000002000000703c7011
+0000000000000030001001ce4a21e198030000000000000060000000713c7111
+0000000000000030001001cf242701520300000000000000100000006e3c6e46
+0000000000000030001001d029efe8600300000000000000fa0000006f3c6f46
+0000000000000030001001d1acdb0c710100000000000000fc000000703c7046
+0000000000000030001001d29903b5d30000000000000000fc0000fc703c7046
+0000000000000030001001d39f05a29f0200000000000000c40001f8703c7046
+0000000000000030001001d45e5842c60100000000000000fc000000713c7146
+0000000000000030001001d5abdfd0b20000000000000000fc0000fc713c7146
+0000000000000030001001d6d606af330000000000000000fc0001f8713c7146
+0000000000000030001001d73a668fe80000000000000000fc0002f4713c7146
+0000000000000030001001d803977a5b0000000000000000fc0003f0713c7146
+0000000000000030001001d99ca1468d0000000000000000fc0004ec713c7146
+0000000000000030001001da342af7df0000000000000000fc0005e8713c7146
+0000000000000030001001dbf9eb67960200000000000000880006e4713c7146
+0000000000000030001001dc00ebf5381300000000000000c8000000723c7211
+0000000000000040001001dd75bb073c030000000000000096000000733c7311
+0000000000000050001001dea8b6c8870300000000000000400000006e3c6e7b
+0000000000000050001001df0d62004e0300000000000000010000006f3c6f7b
+0000000000000050001001e0420d2dee030000000000000002000000703c707b
+0000000000000050001001e1aca40b38030000000000000060000000713c717b
+0000000000000050001001e235e9e1000300000000000000100000006e3c6eb0
+0000000000000050001001e3397d94de0300000000000000fa0000006f3c6fb0
+0000000000000050001001e4004cc4cf0100000000000000fc000000703c70b0
+0000000000000050001001e54f36af3a0000000000000000fc0000fc703c70b0
+0000000000000050001001e6ccef3ea00200000000000000c40001f8703c70b0
+0000000000000050001001e758603c820100000000000000fc000000713c71b0
+0000000000000050001001e8362ebbeb0000000000000000fc0000fc713c71b0
+0000000000000050001001e99d72fbbb0000000000000000fc0001f8713c71b0
+0000000000000050001001eaa291dc320000000000000000fc0002f4713c71b0
+0000000000000050001001ebbd3c2cff0000000000000000fc0003f0713c71b0
+0000000000000050001001ec55c853d50000000000000000fc0004ec713c71b0
+0000000000000050001001ed9f20292c0000000000000000fc0005e8713c71b0
+0000000000000050001001eea669dde40200000000000000880006e4713c71b0
diff --git a/tests/cases/core_reset_seg.hex b/tests/cases/core_reset_seg.hex
index 1bfc787..c0c1caf 100644
--- a/tests/cases/core_reset_seg.hex
+++ b/tests/cases/core_reset_seg.hex
@@ -1,5 +1,5 @@
 // Generated by model/txs_model.py from its scenarios; run make cases to regenerate.
-00ca5e00000001ca
+00ca5e00000001ee
 0ffc90000000000b
 0ffc900000001007
 0ffc900000002003
@@ -458,3 +458,39 @@
 00fcc200000008e3
 00fcc200000009df
 00e4c20000000adb
+0040f70000000000
+0001f7000000103f
+0002f7000000203f
+0060f70000003020
+0010f70000004030
+00faf70000005001
+00fcf70000006011
+00fcf7000000610d
+00c4f70000006209
+00fcf7000000703a
+00fcf70000007136
+00fcf70000007232
+00fcf7000000732e
+00fcf7000000742a
+00fcf70000007526
+00fcf70000007622
+0088f7000000771e
+00c8f80000000030
+0096f81000000010
+0040f90000000000
+0001f9000000103f
+0002f9000000203f
+0060f90000003020
+0010f90000004030
+00faf90000005001
+00fcf90000006011
+00fcf9000000610d
+00c4f90000006209
+00fcf9000000703a
+00fcf90000007136
+00fcf90000007232
+00fcf9000000732e
+00fcf9000000742a
+00fcf90000007526
+00fcf90000007622
+0088f9000000771e
diff --git a/tests/cases/latency_cmd.hex b/tests/cases/latency_cmd.hex
index 6fef85b..c34034d 100644
--- a/tests/cases/latency_cmd.hex
+++ b/tests/cases/latency_cmd.hex
@@ -211,4 +211,5 @@
 0100000a100801081100006400000000000000dc
 0800003c00000000000000000000000000000000
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/long_cmd.hex b/tests/cases/long_cmd.hex
index 23eb136..6b51530 100644
--- a/tests/cases/long_cmd.hex
+++ b/tests/cases/long_cmd.hex
@@ -748,4 +748,5 @@
 0900000200000000000000000000000000000064
 0800000a00000000000000000000000000000000
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/park_cmd.hex b/tests/cases/park_cmd.hex
index 28e9dc3..210fb9e 100644
--- a/tests/cases/park_cmd.hex
+++ b/tests/cases/park_cmd.hex
@@ -108,4 +108,5 @@
 0800001400000000000000000000000000000000
 060000080000000000000000ffffffff00000002
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/pending_cmd.hex b/tests/cases/pending_cmd.hex
index 648da06..97cf717 100644
--- a/tests/cases/pending_cmd.hex
+++ b/tests/cases/pending_cmd.hex
@@ -338,4 +338,5 @@
 0900000200000000000000000000000000000064
 0800000a00000000000000000000000000000000
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/race_cmd.hex b/tests/cases/race_cmd.hex
index 51e04ba..fe5c0c7 100644
--- a/tests/cases/race_cmd.hex
+++ b/tests/cases/race_cmd.hex
@@ -868,4 +868,5 @@
 0100000010662167840000640000000000000158
 0800000a00000000000000000000000000000000
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/random_1_cmd.hex b/tests/cases/random_1_cmd.hex
index ad8e4e7..3a4dcde 100644
--- a/tests/cases/random_1_cmd.hex
+++ b/tests/cases/random_1_cmd.hex
@@ -353,4 +353,5 @@
 0700000a00000000000000000000000000000000
 060000100000000000000000ffffffff00000009
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/random_2_cmd.hex b/tests/cases/random_2_cmd.hex
index aa4c537..09746fe 100644
--- a/tests/cases/random_2_cmd.hex
+++ b/tests/cases/random_2_cmd.hex
@@ -331,4 +331,5 @@
 0700000a00000000000000000000000000000000
 060000100000000000000000ffffffff00000004
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/rate_cmd.hex b/tests/cases/rate_cmd.hex
index 4c445b2..b15fc0f 100644
--- a/tests/cases/rate_cmd.hex
+++ b/tests/cases/rate_cmd.hex
@@ -257,4 +257,5 @@
 01000000108c2e8cb0007620000000000000001e
 0800000a00000000000000000000000000000000
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
diff --git a/tests/cases/workload_cmd.hex b/tests/cases/workload_cmd.hex
index c7b113e..5a5f31c 100644
--- a/tests/cases/workload_cmd.hex
+++ b/tests/cases/workload_cmd.hex
@@ -72,4 +72,5 @@
 01000000100d020d110049d40000000000000009
 0800001400000000000000000000000000000000
 0f00000000000000000000000000000000000000
+0600000400000000000000000000000300000001
 0000000000000000000000000000000000000000
