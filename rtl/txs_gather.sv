// ============================================================================
// txs_gather.sv -- SGE table, SGE walk and DMA read requests
// ============================================================================

module txs_gather (
  input  logic         clk,
  input  logic         rst,

  // SGE table writes
  input  logic         sge_wr_valid,
  output logic         sge_wr_ready,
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

  // bytes written to staging, returned as credit
  input  logic         staged_pulse,
  input  logic [6:0]   staged_bytes,

  output logic         gather_idle
);
endmodule
