// ============================================================================
// txs_tb_apb.sv -- APB3 master on pclk
// ============================================================================

module txs_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  longint      cycle,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int TIMEOUT = 400;

  localparam int IDLE   = 0;
  localparam int SETUP  = 1;
  localparam int ACCESS = 2;

  int error_count;
  int reset_edges;
  bit checking;

  // Request from the case sequencer and its result
  bit          request;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  bit          finished;
  logic [31:0] result_data;
  bit          result_error;
  bit          result_cut;
  bit          result_timeout;
  int          state;
  int          waited;

  initial begin
    error_count = 0;
    reset_edges = 0;
    checking = 1'b0;
    request = 1'b0;
    request_write = 1'b0;
    request_addr = '0;
    request_data = '0;
    finished = 1'b0;
    result_data = '0;
    result_error = 1'b0;
    result_cut = 1'b0;
    result_timeout = 1'b0;
    state = IDLE;
    waited = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %t cycle %0d apb: %s", $realtime, cycle, text);
    end
  endtask

  // Pins change only here. A task resumed on the clock edge would make its
  // nonblocking writes visible to that same edge in the two-state simulator.
  // The finish flag rises by a nonblocking write, so that the sequencer
  // resumes only after every process of that time step has run.
  always @(posedge pclk) begin
    if (!presetn) begin
      if (checking && reset_edges >= 1 && apb_pready !== 1'b0) begin
        fail("apb_pready not low while presetn is low");
      end
      reset_edges <= reset_edges + 1;
      if (state != IDLE) begin
        result_cut = 1'b1;
        finished <= 1'b1;
        request = 1'b0;
      end
      state = IDLE;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      reset_edges <= 0;
      if (checking && $isunknown(apb_pready)) begin
        fail("apb_pready unknown");
      end
      case (state)
        SETUP: begin
          apb_penable <= 1'b1;
          state = ACCESS;
          waited = 0;
        end
        ACCESS: begin
          if (apb_pready === 1'b1) begin
            result_data = apb_prdata;
            result_error = apb_pslverr;
            if ($isunknown(apb_pslverr) || (!request_write && !apb_pslverr && $isunknown(apb_prdata))) begin
              fail($sformatf("unknown response to the access of %h", request_addr));
            end
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            state = IDLE;
            request = 1'b0;
            finished <= 1'b1;
          end else begin
            waited++;
            if (waited > TIMEOUT) begin
              fail($sformatf("access of %h not completed after %0d pclk cycles", request_addr, TIMEOUT));
              apb_psel <= 1'b0;
              apb_penable <= 1'b0;
              state = IDLE;
              request = 1'b0;
              result_error = 1'b1;
              result_timeout = 1'b1;
              finished <= 1'b1;
            end
          end
        end
        default: begin
          if (request && !finished) begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= request_write;
            apb_paddr <= request_addr;
            apb_pwdata <= request_data;
            state = SETUP;
          end
        end
      endcase
    end
  end

  // One access; cut is set when presetn ends it. The request is raised at a
  // falling edge of pclk, where no process samples it. A nonblocking write
  // would not do, because the two-state simulator makes it blocking here.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit cut);
    @(negedge pclk);
    request_write = write;
    request_addr = address;
    request_data = wdata;
    result_data = '0;
    result_error = 1'b0;
    result_cut = 1'b0;
    result_timeout = 1'b0;
    finished = 1'b0;
    request = 1'b1;
    wait (finished);
    finished = 1'b0;
    rdata = result_data;
    error = result_error;
    cut = result_cut;
  endtask

endmodule
