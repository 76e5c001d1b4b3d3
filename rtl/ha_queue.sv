// Activation-order queue

module ha_queue #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 40
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            push_valid,
  input  logic [1:0][WIDTH-1:0] push_data,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  next_load,
  output logic [WIDTH-1:0]      next_data,
  output logic                  next_port1,
  output logic                  head_free,
  input  logic                  pop
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        write_next;
  logic [POINTER_W:0]          count;
  logic [POINTER_W:0]          count_kept;
  logic [POINTER_W:0]          count_taken;
  logic                        refill;
  logic                        bypass;
  logic                        any_push;
  logic [1:0]                  push_count;
  logic [WIDTH-1:0]            first;

  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Store every push, port 0 first, including one that goes straight to the head. Only the head load then
  // depends on the pop, which follows the link readies late in the cycle.
  assign any_push = |push_valid;
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign first = push_valid[0] ? push_data[0] : push_data[1];
  assign write_next = step(write_pointer);

  always_ff @(posedge clk) begin
    if (any_push) begin
      storage[write_pointer] <= first;
    end
    if (push_count == 2'd2) begin
      storage[write_next] <= push_data[1];
    end
  end

  // Keep the head in a register, so that its reader starts from a flip-flop
  assign head_free = ~head_valid | pop;
  assign refill = head_free & (count != '0);
  assign bypass = head_free & (count == '0) & any_push;

  // Show the next head a cycle ahead, for readers that select payload by it. The choice between storage and
  // pushes is made without the pop, which only decides whether the head loads.
  assign next_load = refill | bypass;
  assign next_data = (count != '0) ? storage[read_pointer] : first;
  assign next_port1 = (count == '0) & ~push_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= next_load;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      head_data <= next_data;
    end
  end

  // Move the pointers, with both counts formed before the pop is known
  assign count_kept = count + (POINTER_W + 1)'(push_count);
  assign count_taken = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (next_load) begin
        read_pointer <= step(read_pointer);
      end
      if (push_count == 2'd2) begin
        write_pointer <= step(write_next);
      end else if (push_count == 2'd1) begin
        write_pointer <= write_next;
      end
      count <= next_load ? count_taken : count_kept;
    end
  end

  // Start the checks at the first reset, since the state before it is arbitrary. The flag drives only
  // the assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Check for overflow and underflow
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(pop && !head_valid)) else $error("queue popped while empty");
      assert (count_kept <= (POINTER_W + 1)'(DEPTH)) else $error("queue overflow");
    end
  end

endmodule
