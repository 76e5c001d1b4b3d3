// Responses to the mesh

module ha_mesh_out
  import ha_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH_DEFAULT
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Staging heads
  input  logic [SOURCES-1:0]              head_useful,
  input  logic [SOURCES-1:0]              head_cut_ok,
  input  logic [SOURCES-1:0][HTID_W-1:0]  head_htid,
  input  logic [SOURCES-1:0]              head_beat,
  input  logic [SOURCES-1:0][DATA_W-1:0]  head_data,
  output logic [SOURCES-1:0]              head_take,
  output logic [SOURCES-1:0]              head_hold,

  // Lines waiting in the buffer, and writeback acknowledges
  input  logic [DEPTH-1:0]                line_ready,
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

  localparam logic [1:0] KIND_BUFFER = 2'd0;
  localparam logic [1:0] KIND_CUT = 2'd1;
  localparam logic [1:0] KIND_ACK = 2'd2;

  // Line in progress
  logic                   line_valid;
  logic [1:0]             line_kind;
  logic [1:0]             line_source;
  logic [HTID_W-1:0]      line_htid;
  logic                   line_beat;
  logic                   read_valid;
  logic                   read_beat;
  logic                   prefer_buffer;

  // Output register
  logic                   out_valid;
  logic                   out_last;
  logic                   out_clk;

  logic                   load_enable;
  logic                   cut_match;
  logic                   offer;
  logic                   take;
  logic                   finish;
  logic                   start_cut;
  logic                   start_line;
  logic [1:0]             cut_source;
  logic [HTID_W-1:0]      line_pick_htid;
  logic                   next_beat;
  logic                   send;
  logic                   send_beat;
  logic                   send_header;
  logic [1:0]             send_opcode;
  logic [DATA_W-1:0]      send_data;
  logic                   ack_head_valid;

  assign load_enable = ~out_valid | mesh_rsp_ready;

  // Offer the next beat of the line in progress
  assign cut_match = head_useful[line_source] & (head_htid[line_source] == line_htid)
                   & (head_beat[line_source] == line_beat);

  always_comb begin
    case (line_kind)
      KIND_BUFFER: offer = line_valid & read_valid & (read_beat == line_beat);
      KIND_CUT: offer = line_valid & cut_match;
      default: offer = line_valid;
    endcase
  end

  assign take = offer & load_enable;
  assign finish = take & ((line_kind == KIND_ACK) | line_beat);

  // Prefer memory, then sockets 0 to 2, for a line that can go straight out
  always_comb begin
    cut_source = 2'(SOURCE_MEM);
    for (int s = SOURCES - 2; s >= 0; s--) begin
      if (head_cut_ok[s]) begin
        cut_source = 2'(s);
      end
    end
    if (head_cut_ok[SOURCE_MEM]) begin
      cut_source = 2'(SOURCE_MEM);
    end
  end

  // Pick the lowest waiting line
  always_comb begin
    line_pick_htid = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (line_ready[i]) begin
        line_pick_htid = HTID_W'(i);
      end
    end
  end

  // Start a cut-through line only from idle, and a buffered line from idle or at the end of a line
  assign start_cut = ~line_valid & (|head_cut_ok) & (~prefer_buffer | ~(|line_ready));
  assign start_line = ((~line_valid & ~start_cut) | finish) & (|line_ready);

  assign response_start_valid = start_cut | start_line;
  assign response_start_htid = start_cut ? head_htid[cut_source] : line_pick_htid;

  // Hand the staging heads to the combiner
  always_comb begin
    head_take = '0;
    head_hold = '0;
    if (start_cut) begin
      head_hold[cut_source] = 1'b1;
      head_take[cut_source] = load_enable;
    end
    if (line_valid && (line_kind == KIND_CUT) && cut_match) begin
      head_hold[line_source] = 1'b1;
      head_take[line_source] = load_enable;
    end
  end

  // Step the line state
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_kind <= KIND_BUFFER;
      line_source <= '0;
      line_htid <= '0;
      line_beat <= 1'b0;
      prefer_buffer <= 1'b0;
    end else begin
      if (start_cut) begin
        line_valid <= 1'b1;
        line_kind <= KIND_CUT;
        line_source <= cut_source;
        line_htid <= head_htid[cut_source];
        line_beat <= load_enable;
      end else if (start_line) begin
        line_valid <= 1'b1;
        line_kind <= writeback[line_pick_htid] ? KIND_ACK : KIND_BUFFER;
        line_htid <= line_pick_htid;
        line_beat <= 1'b0;
      end else if (finish) begin
        line_valid <= 1'b0;
      end else if (take) begin
        line_beat <= 1'b1;
      end

      // Let a waiting buffered line go next after a cut-through line passed it
      if (start_cut && (|line_ready)) begin
        prefer_buffer <= 1'b1;
      end else if (start_line) begin
        prefer_buffer <= 1'b0;
      end
    end
  end

  // Read the beat needed in the next cycle, again if the mesh did not take it
  assign next_beat = line_beat | take;

  always_comb begin
    read_request = '0;
    read_slot = line_htid;
    if (start_line && !writeback[line_pick_htid]) begin
      read_request[0] = 1'b1;
      read_slot = line_pick_htid;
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
  assign send = start_cut | offer;
  assign send_header = start_cut | ~line_beat;
  assign header_htid = start_cut ? head_htid[cut_source] : line_htid;

  // Mark forwarded data as modified before its entry has recorded the first beat
  always_comb begin
    send_beat = line_beat;
    send_opcode = header_opcode;
    send_data = '0;
    if (start_cut) begin
      send_beat = 1'b0;
      send_data = head_data[cut_source];
      if (cut_source != 2'(SOURCE_MEM)) begin
        send_opcode = RSP_DATA_M;
      end
    end else if (line_kind == KIND_CUT) begin
      send_data = head_data[line_source];
      if (line_source != 2'(SOURCE_MEM)) begin
        send_opcode = RSP_DATA_M;
      end
    end else if (line_kind == KIND_BUFFER) begin
      send_data = read_data[read_beat];
    end
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (send && load_enable) begin
      out_valid <= 1'b1;
    end else if (mesh_rsp_ready) begin
      out_valid <= 1'b0;
    end
  end

  ha_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Clear the opcode and beat in reset so that they are never unknown
  always_ff @(posedge out_clk) begin
    if (reset) begin
      mesh_rsp_opcode <= RSP_DATA_S;
      mesh_rsp_beat <= 1'b0;
    end else if (load_enable) begin
      if (send_header) begin
        mesh_rsp_opcode <= send_opcode;
      end
      mesh_rsp_beat <= send_beat;
    end
  end

  always_ff @(posedge out_clk) begin
    if (load_enable) begin
      if (send_header) begin
        mesh_rsp_dst <= header_dst;
        mesh_rsp_tag <= header_tag;
        mesh_rsp_htid <= header_htid;
      end
      mesh_rsp_data <= send_data;
      out_last <= send_beat | (~start_cut & (line_kind == KIND_ACK));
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

  // Start the checks at the first reset, since the state before it is arbitrary. The flag drives only
  // the assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a line starts only from a free engine
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(start_cut && start_line)) else $error("two lines started at once");
    end
  end

endmodule
