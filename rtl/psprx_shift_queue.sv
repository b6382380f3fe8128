// ============================================================================
// psprx_shift_queue.sv  Small queue with the head in a fixed register
// ============================================================================

module psprx_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       slot;

  // Entries move towards the head on a pop, and a push lands behind the last
  // entry that remains.
  assign slot = pop ? count - COUNT_BITS'(1) : count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + COUNT_BITS'(1);
    end else if (pop && !push) begin
      count <= count - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && slot == COUNT_BITS'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[0];

endmodule
