// ============================================================================
// picabo_txs.sv -- transmit segmenter top level
// ============================================================================

module picabo_txs #(
  parameter int NUM_PATHS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // work requests
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_desc,

  // DMA read requests
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [47:0]  dma_addr,
  output logic [15:0]  dma_len,

  // payload
  input  logic         pld_tvalid,
  output logic         pld_tready,
  input  logic [511:0] pld_tdata,
  input  logic [63:0]  pld_tkeep,
  input  logic         pld_tlast,

  // packets
  output logic         pkt_tvalid,
  input  logic         pkt_tready,
  output logic [511:0] pkt_tdata,
  output logic [63:0]  pkt_tkeep,
  output logic         pkt_tlast,

  // feedback
  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [63:0]  fb_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  // scan_en reaches the clock gates at synthesis, and scan_in and scan_out
  // are joined to the chains in layout.
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic         rst;
  logic         prst;

  logic         cfg_enable;
  logic [2:0]   cfg_mtu_sel;

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc;

  logic         sge_wr_valid;
  logic         sge_wr_ready;
  logic         sge_wr_first;
  logic [9:0]   sge_wr_index;
  logic [47:0]  sge_wr_addr;
  logic [15:0]  sge_wr_len;

  logic         cut_valid;
  logic         cut_seq_ready;
  logic         cut_plan_ready;
  logic         cut_fire;
  logic [7:0]   cut_queue;
  logic [7:0]   cut_dest;
  logic [15:0]  cut_msg_id;
  logic [23:0]  cut_offset;
  logic [12:0]  cut_len;
  logic         cut_first;
  logic         cut_last;
  logic [9:0]   cut_sge_idx;
  logic [15:0]  cut_sge_off;

  logic         pick_pulse;
  logic         pick_ok;
  logic         park_pulse;
  logic         wake_pulse;
  logic         plan_done_pulse;
  logic [9:0]   plan_done_sge_idx;
  logic [15:0]  plan_done_sge_off;
  logic         path_given;
  logic         walk_done;
  logic [9:0]   walk_next_idx;
  logic [15:0]  walk_next_off;
  logic         drop_pulse;

  logic         hdr_valid;
  logic         hdr_ready;
  logic [7:0]   hdr_queue;
  logic [7:0]   hdr_dest;
  logic [15:0]  hdr_msg_id;
  logic [23:0]  hdr_offset;
  logic [12:0]  hdr_len;
  logic         hdr_first;
  logic         hdr_last;
  logic [3:0]   hdr_path;
  logic [23:0]  hdr_seq;
  logic [15:0]  hdr_entropy;

  logic         hword_valid;
  logic         hword_ready;
  logic [121:0] hword;

  logic         rinfo_valid;
  logic         rinfo_ready;
  logic [5:0]   rinfo_lane;
  logic [12:0]  rinfo_len;
  logic         rinfo_pkt_last;

  logic [2:0]   desc_held_valid;
  logic [127:0] desc_held [3];
  logic [2:0]   desc_busy;
  logic [7:0]   busy_queue;
  logic         wr_queue_busy;
  logic         queue_busy;
  logic         pld_valid;
  logic         pld_ready;
  logic         pld_align_valid;
  logic         pld_align_ready;
  logic         pld_drain;
  logic         request_none;
  logic [511:0] pld_data;
  logic [63:0]  pld_keep;
  logic         pld_last;
  logic         return_error;

  logic         abeat_valid;
  logic         abeat_ready;
  logic [511:0] abeat_data;
  logic [6:0]   abeat_bytes;
  logic         abeat_last;
  logic         abeat_fire;

  logic         crc_pulse;
  logic [31:0]  crc_value;

  logic         sbeat_valid;
  logic         sbeat_ready;
  logic [511:0] sbeat_data;
  logic [6:0]   sbeat_bytes;
  logic         sbeat_last;

  logic         pkt_pulse;

  logic         fb_word_valid;
  logic         fb_word_ready;
  logic [63:0]  fb_word;

  logic         creq_pulse;
  logic         creq_write;
  logic [11:0]  creq_addr;
  logic [31:0]  creq_wdata;
  logic         cack_pulse;
  logic [31:0]  cack_rdata;
  logic         cack_slverr;

  logic         rec_valid;
  logic         rec_write;
  logic [7:0]   rec_dest;
  logic [3:0]   rec_path;
  logic [23:0]  rec_seq;
  logic [15:0]  rec_entropy;
  logic [15:0]  rec_score;
  logic         rec_eligible;
  logic         rec_last;
  logic         rec_done_pulse;
  logic [23:0]  rec_rd_seq;
  logic [15:0]  rec_rd_entropy;
  logic [15:0]  rec_rd_score;
  logic         rec_rd_eligible;
  logic         rec_rd_last;

  logic         wr_idle;
  logic         gather_idle;
  logic         seq_idle;
  logic         hdr_idle;
  logic         align_idle;
  logic         crc_idle;
  logic         stage_idle;
  logic         out_idle;
  logic         idle;

  // ==========================================================================
  // Resets
  // ==========================================================================

  txs_reset_sync u_clk_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  txs_reset_sync u_pclk_rst (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst       (prst)
  );

  // ==========================================================================
  // Input ports
  // ==========================================================================

  // Work requests are held off until software enables the block.
  txs_skid #(
    .WIDTH (128)
  ) u_wr_skid (
    .clk        (clk),
    .rst        (rst),
    .accept     (cfg_enable),
    .in_valid   (wr_valid),
    .in_ready   (wr_ready),
    .in_data    (wr_desc),
    .out_valid  (desc_valid),
    .out_ready  (desc_ready),
    .out_data   (desc),
    .held_valid (desc_held_valid),
    .held_data  (desc_held)
  );

  // Sends still in the boundary registers count toward their queue's busy
  // bit, so a read sees every send accepted before it.
  for (genvar place = 0; place < 3; place++) begin : g_desc_busy
    assign desc_busy[place] = desc_held_valid[place] & (desc_held[place][127:124] == 4'd1)
                            & (desc_held[place][87:64] != 24'd0) & (desc_held[place][119:112] == busy_queue);
  end

  assign queue_busy = wr_queue_busy | (|desc_busy);

  /* verilator lint_off PINCONNECTEMPTY */
  txs_skid #(
    .WIDTH (577)
  ) u_pld_skid (
    .clk        (clk),
    .rst        (rst),
    .accept     (1'b1),
    .in_valid   (pld_tvalid),
    .in_ready   (pld_tready),
    .in_data    ({pld_tlast, pld_tkeep, pld_tdata}),
    .out_valid  (pld_valid),
    .out_ready  (pld_ready),
    .out_data   ({pld_last, pld_keep, pld_data}),
    .held_valid (),
    .held_data  ()
  );

  txs_skid #(
    .WIDTH (64)
  ) u_fb_skid (
    .clk        (clk),
    .rst        (rst),
    .accept     (1'b1),
    .in_valid   (fb_valid),
    .in_ready   (fb_ready),
    .in_data    (fb_data),
    .out_valid  (fb_word_valid),
    .out_ready  (fb_word_ready),
    .out_data   (fb_word),
    .held_valid (),
    .held_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Work requests and packet cut
  // ==========================================================================

  txs_wr u_wr (
    .clk               (clk),
    .rst               (rst),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .cfg_enable        (cfg_enable),
    .cfg_mtu_sel       (cfg_mtu_sel),
    .sge_wr_valid      (sge_wr_valid),
    .sge_wr_ready      (sge_wr_ready),
    .sge_wr_first      (sge_wr_first),
    .sge_wr_index      (sge_wr_index),
    .sge_wr_addr       (sge_wr_addr),
    .sge_wr_len        (sge_wr_len),
    .cut_valid         (cut_valid),
    .cut_fire          (cut_fire),
    .cut_queue         (cut_queue),
    .cut_dest          (cut_dest),
    .cut_msg_id        (cut_msg_id),
    .cut_offset        (cut_offset),
    .cut_len           (cut_len),
    .cut_first         (cut_first),
    .cut_last          (cut_last),
    .cut_sge_idx       (cut_sge_idx),
    .cut_sge_off       (cut_sge_off),
    .pick_pulse        (pick_pulse),
    .pick_ok           (pick_ok),
    .plan_done_pulse   (plan_done_pulse),
    .plan_done_sge_idx (plan_done_sge_idx),
    .plan_done_sge_off (plan_done_sge_off),
    .wake_pulse        (wake_pulse),
    .path_given        (path_given),
    .walk_done         (walk_done),
    .walk_next_idx     (walk_next_idx),
    .walk_next_off     (walk_next_off),
    .busy_queue        (busy_queue),
    .queue_busy        (wr_queue_busy),
    .drop_pulse        (drop_pulse),
    .wr_idle           (wr_idle)
  );

  // The sequencer and the gather unit take a packet in the same cycle.
  assign cut_fire = cut_valid & cut_seq_ready & cut_plan_ready;

  // ==========================================================================
  // Gather and DMA requests
  // ==========================================================================

  txs_gather u_gather (
    .clk               (clk),
    .rst               (rst),
    .sge_wr_valid      (sge_wr_valid),
    .sge_wr_ready      (sge_wr_ready),
    .sge_wr_first      (sge_wr_first),
    .sge_wr_index      (sge_wr_index),
    .sge_wr_addr       (sge_wr_addr),
    .sge_wr_len        (sge_wr_len),
    .cut_valid         (cut_valid),
    .cut_plan_ready    (cut_plan_ready),
    .cut_fire          (cut_fire),
    .cut_len           (cut_len),
    .cut_sge_idx       (cut_sge_idx),
    .cut_sge_off       (cut_sge_off),
    .plan_done_pulse   (plan_done_pulse),
    .plan_done_sge_idx (plan_done_sge_idx),
    .plan_done_sge_off (plan_done_sge_off),
    .walk_done         (walk_done),
    .walk_next_idx     (walk_next_idx),
    .walk_next_off     (walk_next_off),
    .pick_pulse        (pick_pulse),
    .pick_ok           (pick_ok),
    .dma_valid         (dma_valid),
    .dma_ready         (dma_ready),
    .dma_addr          (dma_addr),
    .dma_len           (dma_len),
    .rinfo_valid       (rinfo_valid),
    .rinfo_ready       (rinfo_ready),
    .rinfo_lane        (rinfo_lane),
    .rinfo_len         (rinfo_len),
    .rinfo_pkt_last    (rinfo_pkt_last),
    .returned_pulse    (pld_align_valid & pld_align_ready),
    .request_none      (request_none),
    .gather_idle       (gather_idle)
  );

  // ==========================================================================
  // Path sequencer and header
  // ==========================================================================

  txs_seq #(
    .NUM_PATHS (NUM_PATHS)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .cut_valid       (cut_valid),
    .cut_seq_ready   (cut_seq_ready),
    .cut_fire        (cut_fire),
    .cut_queue       (cut_queue),
    .cut_dest        (cut_dest),
    .cut_msg_id      (cut_msg_id),
    .cut_offset      (cut_offset),
    .cut_len         (cut_len),
    .cut_first       (cut_first),
    .cut_last        (cut_last),
    .pick_pulse      (pick_pulse),
    .pick_ok         (pick_ok),
    .park_pulse      (park_pulse),
    .wake_pulse      (wake_pulse),
    .path_given      (path_given),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_queue       (hdr_queue),
    .hdr_dest        (hdr_dest),
    .hdr_msg_id      (hdr_msg_id),
    .hdr_offset      (hdr_offset),
    .hdr_len         (hdr_len),
    .hdr_first       (hdr_first),
    .hdr_last        (hdr_last),
    .hdr_path        (hdr_path),
    .hdr_seq         (hdr_seq),
    .hdr_entropy     (hdr_entropy),
    .fb_valid        (fb_word_valid),
    .fb_ready        (fb_word_ready),
    .fb_data         (fb_word),
    .rec_valid       (rec_valid),
    .rec_write       (rec_write),
    .rec_dest        (rec_dest),
    .rec_path        (rec_path),
    .rec_seq         (rec_seq),
    .rec_entropy     (rec_entropy),
    .rec_score       (rec_score),
    .rec_eligible    (rec_eligible),
    .rec_last        (rec_last),
    .rec_done_pulse  (rec_done_pulse),
    .rec_rd_seq      (rec_rd_seq),
    .rec_rd_entropy  (rec_rd_entropy),
    .rec_rd_score    (rec_rd_score),
    .rec_rd_eligible (rec_rd_eligible),
    .rec_rd_last     (rec_rd_last),
    .seq_idle        (seq_idle)
  );

  txs_hdr u_hdr (
    .clk         (clk),
    .rst         (rst),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_queue   (hdr_queue),
    .hdr_dest    (hdr_dest),
    .hdr_msg_id  (hdr_msg_id),
    .hdr_offset  (hdr_offset),
    .hdr_len     (hdr_len),
    .hdr_first   (hdr_first),
    .hdr_last    (hdr_last),
    .hdr_path    (hdr_path),
    .hdr_seq     (hdr_seq),
    .hdr_entropy (hdr_entropy),
    .hword_valid (hword_valid),
    .hword_ready (hword_ready),
    .hword       (hword),
    .hdr_idle    (hdr_idle)
  );

  // ==========================================================================
  // Payload
  // ==========================================================================

  txs_align u_align (
    .clk            (clk),
    .rst            (rst),
    .rinfo_valid    (rinfo_valid),
    .rinfo_ready    (rinfo_ready),
    .rinfo_lane     (rinfo_lane),
    .rinfo_len      (rinfo_len),
    .rinfo_pkt_last (rinfo_pkt_last),
    .pld_valid      (pld_align_valid),
    .pld_ready      (pld_align_ready),
    .pld_data       (pld_data),
    .pld_keep       (pld_keep),
    .pld_last       (pld_last),
    .return_error   (return_error),
    .abeat_valid    (abeat_valid),
    .abeat_ready    (abeat_ready),
    .abeat_data     (abeat_data),
    .abeat_bytes    (abeat_bytes),
    .abeat_last     (abeat_last),
    .align_idle     (align_idle)
  );

  // Returns of requests made before a core reset may still arrive while
  // the block is disabled. With no request outstanding, every beat is taken
  // and dropped, so none of them becomes payload.
  assign pld_drain       = ~cfg_enable & request_none;
  assign pld_align_valid = pld_valid & ~pld_drain;
  assign pld_ready       = pld_align_ready | pld_drain;

  assign abeat_fire = abeat_valid & abeat_ready;

  txs_crc u_crc (
    .clk        (clk),
    .rst        (rst),
    .beat_fire  (abeat_fire),
    .beat_data  (abeat_data),
    .beat_bytes (abeat_bytes),
    .beat_last  (abeat_last),
    .crc_pulse  (crc_pulse),
    .crc_value  (crc_value),
    .crc_idle   (crc_idle)
  );

  txs_stage u_stage (
    .clk         (clk),
    .rst         (rst),
    .abeat_valid (abeat_valid),
    .abeat_ready (abeat_ready),
    .abeat_data  (abeat_data),
    .abeat_bytes (abeat_bytes),
    .abeat_last  (abeat_last),
    .sbeat_valid (sbeat_valid),
    .sbeat_ready (sbeat_ready),
    .sbeat_data  (sbeat_data),
    .sbeat_bytes (sbeat_bytes),
    .sbeat_last  (sbeat_last),
    .stage_idle  (stage_idle)
  );

  // ==========================================================================
  // Packet output
  // ==========================================================================

  txs_out u_out (
    .clk         (clk),
    .rst         (rst),
    .hword_valid (hword_valid),
    .hword_ready (hword_ready),
    .hword       (hword),
    .sbeat_valid (sbeat_valid),
    .sbeat_ready (sbeat_ready),
    .sbeat_data  (sbeat_data),
    .sbeat_bytes (sbeat_bytes),
    .sbeat_last  (sbeat_last),
    .crc_pulse   (crc_pulse),
    .crc_value   (crc_value),
    .pkt_tvalid  (pkt_tvalid),
    .pkt_tready  (pkt_tready),
    .pkt_tdata   (pkt_tdata),
    .pkt_tkeep   (pkt_tkeep),
    .pkt_tlast   (pkt_tlast),
    .pkt_pulse   (pkt_pulse),
    .out_idle    (out_idle)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  txs_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .clk         (clk),
    .rst         (rst),
    .scan_mode   (scan_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .creq_pulse  (creq_pulse),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .cack_pulse  (cack_pulse),
    .cack_rdata  (cack_rdata),
    .cack_slverr (cack_slverr)
  );

  // The block is idle when every unit is and nothing waits behind a pin.
  assign idle = wr_idle
              & gather_idle
              & seq_idle
              & hdr_idle
              & align_idle
              & crc_idle
              & stage_idle
              & out_idle
              & ~desc_valid
              & ~pld_valid
              & ~fb_word_valid;

  txs_cfg #(
    .NUM_PATHS (NUM_PATHS)
  ) u_cfg (
    .clk             (clk),
    .rst             (rst),
    .creq_pulse      (creq_pulse),
    .creq_write      (creq_write),
    .creq_addr       (creq_addr),
    .creq_wdata      (creq_wdata),
    .cack_pulse      (cack_pulse),
    .cack_rdata      (cack_rdata),
    .cack_slverr     (cack_slverr),
    .cfg_enable      (cfg_enable),
    .cfg_mtu_sel     (cfg_mtu_sel),
    .park_pulse      (park_pulse),
    .pkt_pulse       (pkt_pulse),
    .drop_pulse      (drop_pulse),
    .idle            (idle),
    .return_error    (return_error),
    .busy_queue      (busy_queue),
    .queue_busy      (queue_busy),
    .rec_valid       (rec_valid),
    .rec_write       (rec_write),
    .rec_dest        (rec_dest),
    .rec_path        (rec_path),
    .rec_seq         (rec_seq),
    .rec_entropy     (rec_entropy),
    .rec_score       (rec_score),
    .rec_eligible    (rec_eligible),
    .rec_last        (rec_last),
    .rec_done_pulse  (rec_done_pulse),
    .rec_rd_seq      (rec_rd_seq),
    .rec_rd_entropy  (rec_rd_entropy),
    .rec_rd_score    (rec_rd_score),
    .rec_rd_eligible (rec_rd_eligible),
    .rec_rd_last     (rec_rd_last)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = 16'd0;

endmodule
