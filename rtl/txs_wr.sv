// ============================================================================
// txs_wr.sv -- descriptor FIFO, queue state and packet scheduler
// ============================================================================

module txs_wr (
  input  logic         clk,
  input  logic         rst,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc,

  // configuration
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_mtu_sel,

  // SGE table writes
  output logic         sge_wr_valid,
  input  logic         sge_wr_ready,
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

  // status
  output logic         drop_pulse,
  output logic         wr_idle
);
endmodule
