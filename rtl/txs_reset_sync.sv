// ============================================================================
// txs_reset_sync.sv -- reset synchronizer with asynchronous assertion
// ============================================================================

module txs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);
endmodule
