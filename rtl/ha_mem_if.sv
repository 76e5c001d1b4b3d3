// Memory interface

module ha_mem_if
  import ha_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH_DEFAULT
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Read activations, port 0 first
  input  logic [1:0]              push_valid,
  input  logic [1:0][HTID_W-1:0]  push_htid,

  // Tracker
  output logic [HTID_W-1:0]       head_htid,
  output logic [HTID_W-1:0]       next_htid,
  input  logic [ADDR_W-1:0]       next_addr,
  input  logic [ADDR_W-1:0]       alloc_addr,
  input  logic                    alloc_read,
  input  logic                    head_writeback,
  output logic                    issue_valid,
  output logic [HTID_W-1:0]       issue_htid,
  input  logic [DEPTH-1:0]        write_due,
  output logic                    write_queue_valid,
  output logic [HTID_W-1:0]       write_queue_htid,
  input  logic [DEPTH-1:0]        write_data_ready,
  output logic                    write_data_start_valid,
  output logic [HTID_W-1:0]       write_data_start_htid,
  output logic                    write_data_done_valid,
  output logic [HTID_W-1:0]       write_data_done_htid,
  input  logic [63:0]             write_ack_expect,
  output logic                    write_ack_valid,
  output logic [HTID_W-1:0]       write_ack_htid,
  output logic                    write_ack_drop,

  // Data buffer reads
  output logic                    read_request,
  output logic                    read_beat,
  output logic [HTID_W-1:0]       read_slot,
  input  logic                    read_grant,
  input  logic [1:0][DATA_W-1:0]  read_data,

  // Memory ports
  output logic                    mem_req_valid,
  input  logic                    mem_req_ready,
  output logic                    mem_req_write,
  output logic [ADDR_W-1:0]       mem_req_addr,
  output logic [HTID_W-1:0]       mem_req_htid,
  output logic                    mem_wdat_valid,
  input  logic                    mem_wdat_ready,
  output logic [HTID_W-1:0]       mem_wdat_htid,
  output logic                    mem_wdat_beat,
  output logic [DATA_W-1:0]       mem_wdat_data,
  input  logic                    mem_wack_valid,
  output logic                    mem_wack_ready,
  input  logic [HTID_W-1:0]       mem_wack_htid
);

  logic                   head_valid;
  logic                   next_port1;
  logic                   head_free;
  logic [ADDR_W-1:0]      head_addr;
  logic [1:0]             queue_push_valid;
  logic [1:0][HTID_W-1:0] queue_push_htid;
  logic                   write_held;
  logic [HTID_W-1:0]      write_held_htid;
  logic                   write_push;
  logic                   command_valid;
  logic                   command_load;
  logic                   command_clk;
  logic [HTID_W-1:0]      write_pick_htid;
  logic                   write_active;
  logic [HTID_W-1:0]      write_htid;
  logic                   write_beat;
  logic                   write_inflight;
  logic                   write_data_valid;
  logic                   write_data_clk;
  logic                   write_data_last;
  logic                   ack_head_valid;
  logic [HTID_W-1:0]      ack_head_htid;

  // Pick in turn, starting above the last pick, so that low entries cannot starve a high one
  function automatic logic [HTID_W-1:0] pick_after(input logic [DEPTH-1:0] bits, input logic [HTID_W-1:0] last);
    logic [HTID_W-1:0] lowest;
    logic [HTID_W-1:0] above;
    logic              found;
    lowest = '0;
    above = '0;
    found = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = HTID_W'(i);
        if (HTID_W'(i) > last) begin
          above = HTID_W'(i);
          found = 1'b1;
        end
      end
    end
    return found ? above : lowest;
  endfunction

  // Hold one write whose pulled line is in the buffer
  assign write_queue_valid = ~write_held & (|write_due);
  assign write_queue_htid = pick_after(write_due, write_held_htid);
  assign write_push = write_held & ~push_valid[0] & ~alloc_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_held <= 1'b0;
      write_held_htid <= '0;
    end else if (write_queue_valid) begin
      write_held <= 1'b1;
      write_held_htid <= write_queue_htid;
    end else if (write_push) begin
      write_held <= 1'b0;
    end
  end

  // Queue the write only in a cycle in which no read is woken or allocated, whether the allocated read waits or not.
  // A write beside a read would make the queue grow faster than it drains, and a later read would miss its latency.
  // Counting every allocated read keeps the intake's line match out of the head address select.
  assign queue_push_valid = {push_valid[1], push_valid[0] | write_push};
  assign queue_push_htid = {push_htid[1], push_valid[0] ? push_htid[0] : write_held_htid};

  ha_queue #(
    .WIDTH (HTID_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (queue_push_valid),
    .push_data  (queue_push_htid),
    .head_valid (head_valid),
    .head_data  (head_htid),
    .next_load  (),
    .next_data  (next_htid),
    .next_port1 (next_port1),
    .head_free  (head_free),
    .pop        (command_load)
  );

  // Select the head's address as the head loads, because the tracker lies far from the memory pins. A new entry's
  // address is not in the tracker before the next edge, so a bypass from the allocation port takes the intake's.
  // The register loads whenever the head is free, pushed or not, which keeps the intake's line match out of its
  // enable. An address loaded without a push sits under a clear head_valid.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_addr <= next_port1 ? alloc_addr : next_addr;
    end
  end

  // Load the head into a free command register
  assign command_load = head_valid & (~command_valid | mem_req_ready);
  assign issue_valid = command_load;
  assign issue_htid = head_htid;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else if (command_load) begin
      command_valid <= 1'b1;
    end else if (mem_req_ready) begin
      command_valid <= 1'b0;
    end
  end

  ha_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (head_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Clear the command kind in reset so that it is never unknown
  always_ff @(posedge command_clk) begin
    if (reset) begin
      mem_req_write <= 1'b0;
    end else if (command_load) begin
      mem_req_write <= head_writeback;
    end
  end

  always_ff @(posedge command_clk) begin
    if (command_load) begin
      mem_req_addr <= head_addr;
      mem_req_htid <= head_htid;
    end
  end

  assign mem_req_valid = command_valid & ~reset;

  // Pick a write whose command has been sent
  assign write_pick_htid = pick_after(write_data_ready, write_htid);
  assign write_data_start_valid = ~write_active & (|write_data_ready);
  assign write_data_start_htid = write_pick_htid;

  // Read one beat at a time into an empty output register
  assign read_request = write_active & ~write_inflight & ~write_data_valid;
  assign read_beat = write_beat;
  assign read_slot = write_htid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_htid <= '0;
      write_beat <= 1'b0;
      write_inflight <= 1'b0;
    end else if (write_data_start_valid) begin
      write_active <= 1'b1;
      write_htid <= write_pick_htid;
      write_beat <= 1'b0;
    end else if (write_inflight) begin
      write_inflight <= 1'b0;
      write_beat <= 1'b1;
      if (write_beat) begin
        write_active <= 1'b0;
      end
    end else if (read_request && read_grant) begin
      write_inflight <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_data_valid <= 1'b0;
    end else if (write_inflight) begin
      write_data_valid <= 1'b1;
    end else if (mem_wdat_ready) begin
      write_data_valid <= 1'b0;
    end
  end

  ha_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_inflight | reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    mem_wdat_htid <= write_htid;
    mem_wdat_beat <= write_beat;
    mem_wdat_data <= read_data[write_beat];
  end

  assign mem_wdat_valid = write_data_valid & ~reset;
  assign write_data_last = mem_wdat_beat;
  assign write_data_done_valid = write_data_valid & mem_wdat_ready & write_data_last;
  assign write_data_done_htid = mem_wdat_htid;

  // Take write acknowledges
  ha_skid #(
    .WIDTH (HTID_W)
  ) u_ack_skid (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .allow      (1'b1),
    .in_valid   (mem_wack_valid),
    .in_data    (mem_wack_htid),
    .in_ready   (mem_wack_ready),
    .head_valid (ack_head_valid),
    .head_data  (ack_head_htid),
    .pop        (ack_head_valid)
  );

  assign write_ack_valid = ack_head_valid & write_ack_expect[ack_head_htid];
  assign write_ack_htid = ack_head_htid;
  assign write_ack_drop = ack_head_valid & ~write_ack_expect[ack_head_htid];

endmodule
