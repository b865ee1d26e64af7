// ============================================================================
// txs_reset_sync.sv -- reset synchronizer with asynchronous assertion
// ============================================================================

module txs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic held;

  // The only flops of the block with an asynchronous reset. Synthesis maps
  // them to the kit's set/reset flop, which has no scan twin, so they stay
  // off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Scan mode also takes the reset straight from the pin, so the tester
  // controls it in capture. An OR rather than a mux keeps the pin off every
  // register in operation: synthesis builds a mux in a glitch-free form that
  // still reads the pin when scan_mode is 0, which case analysis can't cut.
  assign rst = held | (scan_mode & ~rst_n_in);

endmodule
