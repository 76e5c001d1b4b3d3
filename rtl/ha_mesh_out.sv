// Responses to the mesh

module ha_mesh_out
  import ha_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH_DEFAULT
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Socket heads holding forwarded lines
  input  logic [2:0]                      socket_useful,
  input  logic [2:0][HTID_W-1:0]          socket_htid,
  input  logic [2:0]                      socket_beat,
  input  logic [2:0][DATA_W-1:0]          socket_data,
  output logic [2:0]                      socket_take,
  output logic [2:0]                      socket_hold,

  // Lines waiting in the buffer or in a socket's buffer, and writeback acknowledges
  input  logic [DEPTH-1:0]                line_ready,
  input  logic [DEPTH-1:0]                line_paired,
  input  logic [2:0]                      pair_valid,
  input  logic [DEPTH-1:0]                memory_now,
  input  logic [HTID_W-1:0]               memory_htid,
  input  logic [63:0]                     writeback,
  output logic [HTID_W-1:0]               header_htid,
  input  logic [SRC_W-1:0]                header_dst,
  input  logic [TAG_W-1:0]                header_tag,
  input  logic [1:0]                      header_opcode,
  output logic                            response_start_valid,
  output logic [HTID_W-1:0]               response_start_htid,
  output logic                            response_done_valid,
  output logic [HTID_W-1:0]               response_done_htid,

  // Buffer reads
  output logic [1:0]                      read_request,
  output logic [HTID_W-1:0]               read_slot,
  input  logic [1:0]                      read_grant,
  input  logic [1:0][DATA_W-1:0]          read_data,
  input  logic [1:0]                      held_valid,
  input  logic [1:0][HTID_W-1:0]          held_slot,
  input  logic [1:0][DATA_W-1:0]          held_data,

  // Acknowledges
  input  logic                            mesh_ack_valid,
  output logic                            mesh_ack_ready,
  input  logic [HTID_W-1:0]               mesh_ack_htid,
  input  logic [63:0]                     ack_expect,
  output logic                            ack_valid,
  output logic [HTID_W-1:0]               ack_htid,
  output logic                            ack_drop,

  // Mesh response port
  output logic                            mesh_rsp_valid,
  input  logic                            mesh_rsp_ready,
  output logic [1:0]                      mesh_rsp_opcode,
  output logic [SRC_W-1:0]                mesh_rsp_dst,
  output logic [TAG_W-1:0]                mesh_rsp_tag,
  output logic [HTID_W-1:0]               mesh_rsp_htid,
  output logic                            mesh_rsp_beat,
  output logic [DATA_W-1:0]               mesh_rsp_data
);

  // Read entry flags with only the bits that the depth needs
  localparam int INDEX_W = $clog2(DEPTH);

  localparam logic [1:0] KIND_BUFFER = 2'd0;
  localparam logic [1:0] KIND_SOCKET = 2'd1;
  localparam logic [1:0] KIND_ACK = 2'd2;

  // Line in progress
  logic                   line_valid;
  logic [1:0]             line_kind;
  logic [HTID_W-1:0]      line_htid;
  logic                   line_beat;
  logic                   read_valid;
  logic                   read_beat;

  // Output register
  logic                   out_valid;
  logic                   out_last;
  logic                   out_clk;

  logic                   load_enable;
  logic [2:0]             socket_match;
  logic                   offer;
  logic                   take;
  logic                   finish;
  logic                   start_line;
  logic [DEPTH-1:0]       later_ready;
  logic [1:0]             pick_kind;
  logic                   fast;
  logic [2:0]             fast_socket;
  logic [1:0]             fast_kind;
  logic [HTID_W-1:0]      fast_htid;
  logic [1:0]             start_kind;
  logic [HTID_W-1:0]      start_htid;
  logic                   current_valid;
  logic [1:0]             current_kind;
  logic [HTID_W-1:0]      current_htid;
  logic                   current_beat;
  logic [1:0]             held_match;
  logic [HTID_W-1:0]      first_htid;
  logic [HTID_W-1:0]      later_htid;
  logic [HTID_W-1:0]      line_pick_htid;
  logic                   next_beat;
  logic [DATA_W-1:0]      send_data;
  logic                   ack_head_valid;

  assign load_enable = ~out_valid | mesh_rsp_ready;

  // Pick the first ready line after the one started last, else the first ready line, so that a ready line waits for
  // one round at most
  always_comb begin
    first_htid = '0;
    later_htid = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      later_ready[i] = line_ready[i] & (HTID_W'(i) > line_htid);
      if (line_ready[i]) begin
        first_htid = HTID_W'(i);
      end
      if (later_ready[i]) begin
        later_htid = HTID_W'(i);
      end
    end
    line_pick_htid = (|later_ready) ? later_htid : first_htid;
  end

  always_comb begin
    if (writeback[line_pick_htid]) begin
      pick_kind = KIND_ACK;
    end else if (line_paired[line_pick_htid[INDEX_W-1:0]]) begin
      pick_kind = KIND_SOCKET;
    end else begin
      pick_kind = KIND_BUFFER;
    end
  end

  // Take a line in the cycle that completes it when idle with no other line ready, sockets first. Its beat 0 is in
  // a register: the socket's skid buffer head, or the buffer write register, or the macro when memory idled between
  // the beats. The others wait one cycle for the entry's flags and the round-robin pick.
  assign fast = ~line_valid & ~(|line_ready) & ((|pair_valid) | (|memory_now));

  always_comb begin
    fast_socket = '0;
    fast_kind = KIND_SOCKET;
    fast_htid = memory_htid;
    if (pair_valid[0]) begin
      fast_socket[0] = 1'b1;
      fast_htid = socket_htid[0];
    end else if (pair_valid[1]) begin
      fast_socket[1] = 1'b1;
      fast_htid = socket_htid[1];
    end else if (pair_valid[2]) begin
      fast_socket[2] = 1'b1;
      fast_htid = socket_htid[2];
    end else begin
      fast_kind = KIND_BUFFER;
    end
  end

  // Start a line from idle or at the end of a line
  assign start_line = fast | ((~line_valid | finish) & (|line_ready));
  assign start_kind = fast ? fast_kind : pick_kind;
  assign start_htid = fast ? fast_htid : line_pick_htid;
  assign response_start_valid = start_line;
  assign response_start_htid = start_htid;

  // Serve the line in progress, or a line that starts fast
  assign current_valid = line_valid | fast;
  assign current_kind = line_valid ? line_kind : fast_kind;
  assign current_htid = line_valid ? line_htid : fast_htid;
  assign current_beat = line_valid & line_beat;

  // Offer the next beat of the current line, from a buffer write register, a buffer read or its socket's head. An
  // acknowledge leaves the cycle after its start.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      held_match[b] = held_valid[b] & (held_slot[b] == current_htid);
    end
    for (int k = 0; k < 3; k++) begin
      socket_match[k] = line_valid ? (socket_useful[k] & (socket_htid[k] == line_htid) & (socket_beat[k] == line_beat))
                                   : fast_socket[k];
    end
    case (current_kind)
      KIND_BUFFER: offer = current_valid & (held_match[current_beat]
                                            | (line_valid & read_valid & (read_beat == line_beat)));
      KIND_SOCKET: offer = current_valid & (|socket_match);
      default: offer = line_valid;
    endcase
  end

  assign take = offer & load_enable;
  assign finish = take & ((current_kind == KIND_ACK) | current_beat);

  // Hold a socket's head for the line in progress. The combiner already holds a complete pair.
  assign socket_hold = (line_valid && (line_kind == KIND_SOCKET)) ? socket_match : '0;
  assign socket_take = (take && (current_kind == KIND_SOCKET)) ? socket_match : '0;

  // Step the line state
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_kind <= KIND_BUFFER;
      line_htid <= '0;
      line_beat <= 1'b0;
    end else if (start_line) begin
      line_valid <= 1'b1;
      line_kind <= start_kind;
      line_htid <= start_htid;
      line_beat <= fast & take;
    end else if (finish) begin
      line_valid <= 1'b0;
    end else if (take) begin
      line_beat <= 1'b1;
    end
  end

  // Read the beat needed in the next cycle, again if the mesh did not take it. A fast line whose beat 0 was taken
  // reads nothing at its start, since its memory beat 1 has not reached its write register yet.
  assign next_beat = line_beat | take;

  always_comb begin
    read_request = '0;
    read_slot = line_htid;
    if (start_line && (start_kind == KIND_BUFFER)) begin
      read_slot = start_htid;
      read_request[0] = ~(fast & take);
    end else if (line_valid && (line_kind == KIND_BUFFER) && !finish) begin
      read_request[next_beat] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_beat <= 1'b0;
    end else begin
      read_valid <= |(read_request & read_grant);
      read_beat <= read_request[1];
    end
  end

  // Select the beat for the output register
  assign header_htid = current_htid;

  always_comb begin
    send_data = '0;
    if (current_kind == KIND_BUFFER) begin
      send_data = held_match[current_beat] ? held_data[current_beat] : read_data[read_beat];
    end else if (current_kind == KIND_SOCKET) begin
      for (int k = 0; k < 3; k++) begin
        if (socket_match[k]) begin
          send_data = socket_data[k];
        end
      end
    end
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (mesh_rsp_ready) begin
      out_valid <= 1'b0;
    end
  end

  ha_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (offer | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Clear the opcode and beat in reset so that they are never unknown
  always_ff @(posedge out_clk) begin
    if (reset) begin
      mesh_rsp_opcode <= RSP_DATA_S;
      mesh_rsp_beat <= 1'b0;
    end else if (load_enable) begin
      if (!current_beat) begin
        mesh_rsp_opcode <= (current_kind == KIND_SOCKET) ? RSP_DATA_M : header_opcode;
      end
      mesh_rsp_beat <= current_beat;
    end
  end

  always_ff @(posedge out_clk) begin
    if (load_enable) begin
      if (!current_beat) begin
        mesh_rsp_dst <= header_dst;
        mesh_rsp_tag <= header_tag;
        mesh_rsp_htid <= header_htid;
      end
      mesh_rsp_data <= send_data;
      out_last <= current_beat | (current_kind == KIND_ACK);
    end
  end

  assign mesh_rsp_valid = out_valid & ~reset;
  assign response_done_valid = out_valid & mesh_rsp_ready & out_last;
  assign response_done_htid = mesh_rsp_htid;

  // Take acknowledges
  ha_skid #(
    .WIDTH (HTID_W)
  ) u_ack_skid (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .allow      (1'b1),
    .in_valid   (mesh_ack_valid),
    .in_data    (mesh_ack_htid),
    .in_ready   (mesh_ack_ready),
    .head_valid (ack_head_valid),
    .head_data  (ack_htid),
    .pop        (ack_head_valid)
  );

  assign ack_valid = ack_head_valid & ack_expect[ack_htid];
  assign ack_drop = ack_head_valid & ~ack_expect[ack_htid];

endmodule
