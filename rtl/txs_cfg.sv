// ============================================================================
// txs_cfg.sv -- configuration registers, counters and record commands
// ============================================================================

module txs_cfg #(
  parameter int NUM_PATHS = 8
) (
  input  logic         clk,
  input  logic         rst,

  // register accesses from the APB crossing
  input  logic         creq_pulse,
  input  logic         creq_write,
  input  logic [11:0]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         cack_pulse,
  output logic [31:0]  cack_rdata,
  output logic         cack_slverr,

  // configuration
  output logic         cfg_enable,
  output logic [2:0]   cfg_mtu_sel,

  // events and status
  input  logic         park_pulse,
  input  logic         pkt_pulse,
  input  logic         drop_pulse,
  input  logic         idle,

  // record commands
  output logic         rec_valid,
  output logic         rec_write,
  output logic [7:0]   rec_dest,
  output logic [3:0]   rec_path,
  output logic [23:0]  rec_seq,
  output logic [15:0]  rec_entropy,
  output logic [15:0]  rec_score,
  output logic         rec_eligible,
  output logic         rec_last,
  input  logic         rec_done_pulse,
  input  logic [23:0]  rec_rd_seq,
  input  logic [15:0]  rec_rd_entropy,
  input  logic [15:0]  rec_rd_score,
  input  logic         rec_rd_eligible,
  input  logic         rec_rd_last
);
endmodule
