// ============================================================================
// txs_skid.sv -- boundary register and two-entry skid buffer
// ============================================================================

module txs_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             accept,

  // pin side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // core side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // every item held, for status
  output logic [2:0]       held_valid,
  output logic [WIDTH-1:0] held_data [3]
);

  logic             pin_valid;
  logic             pin_taken;
  logic [WIDTH-1:0] pin_data;
  logic             ready_q;
  logic [1:0]       count;
  logic [WIDTH-1:0] held_first;
  logic [WIDTH-1:0] held_second;
  logic             arrived;
  logic             pop;
  logic             push;
  logic [1:0]       count_next;

  // Boundary register
  // The pins go straight into flops with no reset or enable in front. Whether
  // the edge was a transfer is known one cycle later from the copy of
  // in_ready, which is reset.
  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    pin_data  <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_taken <= 1'b0;
    end else begin
      pin_taken <= ready_q;
    end
  end

  assign arrived = pin_valid & pin_taken;

  // Core side
  assign out_valid = arrived | (count != 2'd0);
  assign out_data  = (count == 2'd0) ? pin_data : held_first;

  // Skid buffer
  assign pop        = (count != 2'd0) & out_ready;
  assign push       = arrived & ~((count == 2'd0) & out_ready);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((count == 2'd2) & pop) begin
      held_first <= held_second;
    end else if (push & ((count == 2'd0) | ((count == 2'd1) & pop))) begin
      held_first <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push & (count == (2'd1 + {1'b0, pop}))) begin
      held_second <= pin_data;
    end
  end

  // Ready
  // in_ready is a flop, so one more item can arrive at the edge that lowers
  // it. It therefore stays high only while the skid buffer keeps a free
  // entry for that item as well as for the one in the boundary register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept & ((count_next + {1'b0, ready_q}) <= 2'd1);
    end
  end

  assign in_ready = ready_q;

  assign held_valid = {count == 2'd2, count != 2'd0, arrived};
  assign held_data  = '{pin_data, held_first, held_second};

endmodule
