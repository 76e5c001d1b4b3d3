// Line data buffer

module ha_databuf
  import ha_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Write registers, one per macro
  input  logic [1:0]              write_load,
  input  logic [1:0][HTID_W-1:0]  write_slot,
  input  logic [1:0]              write_forward,
  input  logic [1:0][DATA_W-1:0]  write_data,
  output logic [1:0]              write_free,
  output logic [1:0]              pending_valid,
  output logic [1:0][HTID_W-1:0]  pending_slot,
  output logic [1:0][DATA_W-1:0]  pending_data,
  output logic [1:0]              commit_valid,
  output logic [1:0][HTID_W-1:0]  commit_slot,
  output logic [1:0]              commit_forward,

  // Reads for the mesh, one macro at a time
  input  logic [1:0]              mesh_read,
  input  logic [HTID_W-1:0]       mesh_slot,
  output logic [1:0]              mesh_grant,

  // Reads for memory writebacks
  input  logic                    writeback_read,
  input  logic                    writeback_beat,
  input  logic [HTID_W-1:0]       writeback_slot,
  output logic                    writeback_grant,

  output logic [1:0][DATA_W-1:0]  read_data
);

  logic [1:0]              held_valid;
  logic [1:0][HTID_W-1:0]  held_slot;
  logic [1:0]              held_forward;
  logic [1:0][DATA_W-1:0]  held_data;
  logic [1:0]              held_clk;
  logic [1:0]              starved;
  logic [1:0]              mesh_same;
  logic [1:0]              writeback_want;
  logic [1:0]              writeback_win;
  logic [1:0]              macro_enable;
  logic [1:0][HTID_W-1:0]  macro_addr;

  assign write_free = ~held_valid;
  assign pending_valid = held_valid;
  assign pending_slot = held_slot;
  assign commit_slot = held_slot;
  assign commit_forward = held_forward;
  assign pending_data = held_data;

  for (genvar b = 0; b < 2; b++) begin : g_macro
    // Let a write that lost once win the next cycle. A mesh read of the held slot is refused and keeps the write
    // back for that cycle, so that the mesh takes the beat from the register in the next.
    assign writeback_want[b] = writeback_read & (writeback_beat == 1'(b));
    assign mesh_same[b] = held_valid[b] & (held_slot[b] == mesh_slot);
    assign commit_valid[b] = held_valid[b] & (starved[b] | (~mesh_read[b] & ~writeback_want[b]));
    assign mesh_grant[b] = mesh_read[b] & ~commit_valid[b] & ~mesh_same[b];
    assign writeback_win[b] = writeback_want[b] & ~commit_valid[b] & ~mesh_read[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        held_valid[b] <= 1'b0;
        starved[b] <= 1'b0;
      end else begin
        if (write_load[b]) begin
          held_valid[b] <= 1'b1;
        end else if (commit_valid[b]) begin
          held_valid[b] <= 1'b0;
        end
        starved[b] <= held_valid[b] & ~commit_valid[b];
      end
    end

    // Hold the beat until its macro is free
    ha_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load[b] | reset),
      .test_enable (scan_en),
      .gated_clk   (held_clk[b])
    );

    logic [HTID_W-1:0] slot;
    logic              forward;
    logic [DATA_W-1:0] data;

    always_ff @(posedge held_clk[b]) begin
      slot <= write_slot[b];
      forward <= write_forward[b];
      data <= write_data[b];
    end

    assign held_slot[b] = slot;
    assign held_forward[b] = forward;
    assign held_data[b] = data;

    // Share the macro port
    assign macro_enable[b] = commit_valid[b] | mesh_grant[b] | writeback_win[b];

    always_comb begin
      if (commit_valid[b]) begin
        macro_addr[b] = held_slot[b];
      end else if (mesh_grant[b]) begin
        macro_addr[b] = mesh_slot;
      end else begin
        macro_addr[b] = writeback_slot;
      end
    end

    ha_sram_data u_macro (
      .clk        (clk),
      .enable     (macro_enable[b] & ~reset),
      .write      (commit_valid[b]),
      .addr       (macro_addr[b]),
      .write_data (held_data[b]),
      .read_data  (read_data[b])
    );

    // Start the checks at the first reset, since the state before it is arbitrary. The flag drives only
    // the assertions, so synthesis removes it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (reset) begin
        reset_seen <= 1'b1;
      end
    end

    // Check that a full register is never loaded, and that the mesh never reads a slot ahead of its held write
    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(write_load[b] && held_valid[b])) else $error("buffer write register %0d overrun", b);
        assert (!(mesh_grant[b] && held_valid[b] && (held_slot[b] == mesh_slot)))
          else $error("mesh read of slot %0d in macro %0d ahead of its held write", mesh_slot, b);
      end
    end
  end

  assign writeback_grant = |writeback_win;

endmodule
