// ============================================================================
// txs_reset_sync.sv -- reset synchronizer with asynchronous assertion
// ============================================================================

module txs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic released;
  logic held;

  // Kit flops with asynchronous set and reset, because no scan flop of the
  // library has one. Both stay off the scan chains. The first stage clears
  // its QN while rst_n_in is low and the second sets it, so the chain needs
  // no inverter and held is the active-high reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (released),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (held)
  );

  // Scan mode takes the reset straight from the pin, so the tester controls
  // it in capture and the synchronizer flops need not be scanned.
  assign rst = scan_mode ? ~rst_n_in : held;

endmodule
