// ============================================================================
// txs_seq.sv -- path records, record cache, pick and sequence numbers
// ============================================================================

module txs_seq #(
  parameter int NUM_PATHS = 8
) (
  input  logic         clk,
  input  logic         rst,

  // packet cut
  input  logic         cut_valid,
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
  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [63:0]  fb_data,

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
endmodule
