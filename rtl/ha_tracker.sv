// Tracker

module ha_tracker
  import ha_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH_DEFAULT
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Allocation from intake
  input  logic [DEPTH-1:0]              alloc_select,
  input  logic                          alloc_wait,
  input  logic [HTID_W-1:0]             alloc_link,
  input  logic [DEPTH-1:0]              link_select,
  input  logic                          alloc_sibling,
  input  logic [DEPTH-1:0]              sibling_select,
  input  logic [ADDR_W-1:0]             alloc_addr,
  input  logic [1:0]                    alloc_op,
  input  logic [SRC_W-1:0]              alloc_src,
  input  logic [TAG_W-1:0]              alloc_tag,
  output logic [DEPTH-1:0]              entry_open,
  output logic [DEPTH-1:0]              entry_closing,
  output logic [DEPTH-1:0]              entry_tail,
  output logic [DEPTH-1:0][ADDR_W-1:0]  entry_addr,

  // Hint lookup result
  input  logic                          lookup_valid,
  input  logic [HTID_W-1:0]             lookup_htid,
  input  logic                          lookup_hit,
  input  logic [1:0]                    lookup_bits,
  input  logic [2:0]                    lookup_way,
  input  logic [7:0]                    lookup_invalidate,
  input  logic [2:0]                    lookup_targets,

  // Activation of a waiting entry and its snoop decision
  output logic                          wake_valid,
  output logic                          wake_read,
  output logic [HTID_W-1:0]             wake_htid,
  output logic                          decide_valid,
  output logic [HTID_W-1:0]             decide_htid,
  output logic [1:0]                    decide_op,
  output logic                          decide_line,
  output logic [1:0]                    decide_socket,
  output logic                          decide_hit,
  output logic [1:0]                    decide_bits,
  input  logic                          decision_valid,
  input  logic [HTID_W-1:0]             decision_htid,
  input  logic [2:0]                    decision_targets,

  // Memory commands
  input  logic [HTID_W-1:0]             memory_head,
  input  logic [HTID_W-1:0]             memory_next,
  output logic [ADDR_W-1:0]             memory_next_addr,
  output logic                          memory_head_writeback,
  input  logic                          memory_issue_valid,
  input  logic [HTID_W-1:0]             memory_issue_htid,

  // Snoops
  input  logic [2:0][HTID_W-1:0]        snoop_head,
  output logic [2:0][ADDR_W-1:0]        snoop_head_addr,
  input  logic [2:0]                    snoop_issue_valid,
  input  logic [2:0][HTID_W-1:0]        snoop_issue_htid,

  // Snoop responses and data
  input  logic [2:0]                    response_valid,
  input  logic [2:0][HTID_W-1:0]        response_htid,
  input  logic [2:0][1:0]               response_type,
  input  logic [SOURCES-1:0]            data_valid,
  input  logic [SOURCES-1:0][HTID_W-1:0] data_htid,
  input  logic [SOURCES-1:0]            data_beat,
  input  logic [2:0]                    pair_valid,
  input  logic                          memory_second,
  input  logic [1:0]                    commit_valid,
  input  logic [1:0][HTID_W-1:0]        commit_htid,
  input  logic [1:0]                    commit_forward,
  input  logic [1:0]                    pending_valid,
  input  logic [1:0][HTID_W-1:0]        pending_htid,

  // Responses to the mesh and acknowledges
  input  logic [HTID_W-1:0]             header_htid,
  output logic [SRC_W-1:0]              header_dst,
  output logic [TAG_W-1:0]              header_tag,
  output logic [1:0]                    header_opcode,
  input  logic                          response_start_valid,
  input  logic [HTID_W-1:0]             response_start_htid,
  input  logic                          response_done_valid,
  input  logic [HTID_W-1:0]             response_done_htid,
  input  logic                          ack_valid,
  input  logic [HTID_W-1:0]             ack_htid,

  // Hint updates
  output logic [DEPTH-1:0]              hint_request,
  input  logic [DEPTH-1:0]              hint_pick,
  output logic [ADDR_W-1:0]             hint_pick_addr,
  output logic [2:0]                    hint_pick_way,
  output logic [7:0]                    hint_pick_invalidate,
  output logic [1:0]                    hint_pick_bits,
  input  logic [1:0][HTID_W-1:0]        hint_slot_htid,
  output logic [1:0]                    hint_slot_sibling,
  input  logic [1:0]                    hint_commit_valid,
  input  logic [1:0][HTID_W-1:0]        hint_commit_htid,

  // Writebacks to memory
  output logic [DEPTH-1:0]              write_due,
  input  logic                          write_queue_valid,
  input  logic [HTID_W-1:0]             write_queue_htid,
  input  logic                          write_data_start_valid,
  input  logic [HTID_W-1:0]             write_data_start_htid,
  input  logic                          write_data_done_valid,
  input  logic [HTID_W-1:0]             write_data_done_htid,
  input  logic                          write_ack_valid,
  input  logic [HTID_W-1:0]             write_ack_htid,

  // Entry flags for the units
  output logic [63:0]                   memory_expect,
  output logic [63:0]                   memory_expect_beat,
  output logic [63:0]                   forward_valid,
  output logic [2:0][63:0]              forward_expect,
  output logic [63:0]                   forward_expect_beat,
  output logic [2:0][63:0]              response_expect,
  output logic [63:0]                   writeback,
  output logic [63:0]                   ack_expect,
  output logic [63:0]                   write_ack_expect,
  output logic [DEPTH-1:0]              line_ready,
  output logic [DEPTH-1:0]              line_paired,
  output logic [DEPTH-1:0]              memory_now,
  output logic [DEPTH-1:0]              write_data_ready
);

  // Read internal htids, which are always below the depth, with only the bits that the depth needs
  localparam int INDEX_W = $clog2(DEPTH);

  // Per-entry views
  logic [DEPTH-1:0]              open;
  logic [DEPTH-1:0]              tail;
  logic [DEPTH-1:0]              sibling;
  logic [DEPTH-1:0]              wake;
  logic [DEPTH-1:0]              can_close;
  logic [DEPTH-1:0]              is_writeback;
  logic [DEPTH-1:0]              all_answered;
  logic [DEPTH-1:0]              entry_forward_valid;
  logic [DEPTH-1:0]              entry_memory_expect;
  logic [DEPTH-1:0]              entry_memory_expect_beat;
  logic [2:0][DEPTH-1:0]         entry_forward_expect;
  logic [DEPTH-1:0]              entry_forward_expect_beat;
  logic [2:0][DEPTH-1:0]         entry_response_expect;
  logic [DEPTH-1:0]              entry_ack_expect;
  logic [DEPTH-1:0]              entry_write_ack_expect;
  logic [DEPTH-1:0]              writeback_ack_ready;
  logic [DEPTH-1:0]              buffer_ready;
  logic [DEPTH-1:0]              pair_ready;
  logic [DEPTH-1:0][1:0]         op;
  logic [DEPTH-1:0][SRC_W-1:0]   src;
  logic [DEPTH-1:0][TAG_W-1:0]   tag;
  logic [DEPTH-1:0]              hint_hit;
  logic [DEPTH-1:0][1:0]         hint_bits;
  logic [DEPTH-1:0][2:0]         hint_way;
  logic [DEPTH-1:0][7:0]         hint_invalidate;
  logic [DEPTH-1:0][1:0]         hint_new_bits;
  logic [DEPTH-1:0][1:0]         response_opcode;

  logic [DEPTH-1:0]              line_bit;
  logic [DEPTH-1:0][1:0]         socket;

  // Close state
  logic [DEPTH-1:0]              close_select;
  logic [DEPTH-1:0]              close_pick;
  logic [DEPTH-1:0]              later_can_close;
  logic [DEPTH-1:0]              first_close;
  logic [DEPTH-1:0]              later_close;
  logic [HTID_W-1:0]             first_close_htid;
  logic [HTID_W-1:0]             later_close_htid;
  logic                          close_valid;
  logic [HTID_W-1:0]             close_htid;
  logic [HTID_W-1:0]             close_pick_htid;
  logic                          close_hit;
  logic [1:0]                    close_bits;
  logic [2:0]                    close_way;
  logic [7:0]                    close_invalidate;
  logic                          close_sibling;

  // Build the entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [2:0] snoop_issue;
    logic [2:0] response_accept;
    logic [2:0] forward_accept;
    logic [2:0] forward_beat;
    logic [2:0] pair_accept;
    logic [1:0] buffer_commit;
    logic       write_pending;

    assign line_bit[i] = entry_addr[i][0];
    assign socket[i] = src[i][9:8];

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        snoop_issue[k] = snoop_issue_valid[k] && (snoop_issue_htid[k] == HTID_W'(i));
        response_accept[k] = response_valid[k] && (response_htid[k] == HTID_W'(i));
        forward_accept[k] = data_valid[k] && (data_htid[k] == HTID_W'(i));
        forward_beat[k] = data_beat[k];
        pair_accept[k] = pair_valid[k] && (data_htid[k] == HTID_W'(i));
      end
      for (int b = 0; b < 2; b++) begin
        buffer_commit[b] = commit_valid[b] && (commit_htid[b] == HTID_W'(i));
      end
      write_pending = (pending_valid[0] && (pending_htid[0] == HTID_W'(i)))
                    || (pending_valid[1] && (pending_htid[1] == HTID_W'(i)));
    end

    // Flag a memory beat 1 that completes a line with every snoop answered, from the entry's own flags
    assign memory_now[i] = memory_second & (data_htid[SOURCE_MEM] == HTID_W'(i)) & entry_memory_expect[i]
                         & entry_memory_expect_beat[i] & ~entry_forward_valid[i] & all_answered[i];

    ha_entry #(
      .INDEX (i)
    ) u_entry (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .alloc               (alloc_select[i]),
      .alloc_wait          (alloc_wait),
      .alloc_link          (alloc_link),
      .alloc_sibling       (alloc_sibling),
      .alloc_addr          (alloc_addr),
      .alloc_op            (alloc_op),
      .alloc_src           (alloc_src),
      .alloc_tag           (alloc_tag),
      .tail_clear          (link_select[i]),
      .sibling_set         (sibling_select[i]),
      .lookup_write        (lookup_valid && (lookup_htid == HTID_W'(i))),
      .lookup_hit          (lookup_hit),
      .lookup_bits         (lookup_bits),
      .lookup_way          (lookup_way),
      .lookup_invalidate   (lookup_invalidate),
      .lookup_targets      (lookup_targets),
      .wake_decide         (decision_valid && (decision_htid == HTID_W'(i))),
      .wake_targets        (decision_targets),
      .close_valid         (close_valid),
      .close_htid          (close_htid),
      .close_hit           (close_hit),
      .close_bits          (close_bits),
      .close_way           (close_way),
      .close_invalidate    (close_invalidate),
      .close_sibling       (close_sibling),
      .close_select        (close_select[i]),
      .memory_issue        (memory_issue_valid && (memory_issue_htid == HTID_W'(i))),
      .snoop_issue         (snoop_issue),
      .response_accept     (response_accept),
      .response_type       (response_type),
      .forward_accept      (forward_accept),
      .forward_beat        (forward_beat),
      .pair_accept         (pair_accept),
      .memory_accept       (data_valid[SOURCE_MEM] && (data_htid[SOURCE_MEM] == HTID_W'(i))),
      .memory_beat         (data_beat[SOURCE_MEM]),
      .buffer_commit       (buffer_commit),
      .buffer_forward      (commit_forward),
      .write_pending       (write_pending),
      .response_start      (response_start_valid && (response_start_htid == HTID_W'(i))),
      .response_done       (response_done_valid && (response_done_htid == HTID_W'(i))),
      .ack_accept          (ack_valid && (ack_htid == HTID_W'(i))),
      .hint_queue          (hint_pick[i]),
      .hint_commit         ((hint_commit_valid[0] && (hint_commit_htid[0] == HTID_W'(i)))
                            || (hint_commit_valid[1] && (hint_commit_htid[1] == HTID_W'(i)))),
      .write_queue         (write_queue_valid && (write_queue_htid == HTID_W'(i))),
      .write_data_start    (write_data_start_valid && (write_data_start_htid == HTID_W'(i))),
      .write_data_done     (write_data_done_valid && (write_data_done_htid == HTID_W'(i))),
      .write_ack_accept    (write_ack_valid && (write_ack_htid == HTID_W'(i))),
      .open                (open[i]),
      .tail                (tail[i]),
      .sibling             (sibling[i]),
      .addr                (entry_addr[i]),
      .op                  (op[i]),
      .src                 (src[i]),
      .tag                 (tag[i]),
      .hint_hit            (hint_hit[i]),
      .hint_bits           (hint_bits[i]),
      .hint_way            (hint_way[i]),
      .hint_invalidate     (hint_invalidate[i]),
      .hint_new_bits       (hint_new_bits[i]),
      .response_opcode     (response_opcode[i]),
      .wake                (wake[i]),
      .can_close           (can_close[i]),
      .is_writeback        (is_writeback[i]),
      .all_answered        (all_answered[i]),
      .forward_valid       (entry_forward_valid[i]),
      .memory_expect       (entry_memory_expect[i]),
      .memory_expect_beat  (entry_memory_expect_beat[i]),
      .forward_expect      ({entry_forward_expect[2][i], entry_forward_expect[1][i], entry_forward_expect[0][i]}),
      .forward_expect_beat (entry_forward_expect_beat[i]),
      .response_expect     ({entry_response_expect[2][i], entry_response_expect[1][i], entry_response_expect[0][i]}),
      .ack_expect          (entry_ack_expect[i]),
      .write_ack_expect    (entry_write_ack_expect[i]),
      .buffer_ready        (buffer_ready[i]),
      .pair_ready          (pair_ready[i]),
      .writeback_ack_ready (writeback_ack_ready[i]),
      .write_due           (write_due[i]),
      .write_data_ready    (write_data_ready[i]),
      .hint_request        (hint_request[i])
    );
  end

  assign entry_open = open;
  assign entry_tail = tail;
  assign entry_closing = close_select;
  assign line_ready = buffer_ready | pair_ready | writeback_ack_ready;
  assign line_paired = pair_ready;

  // Widen the flags that a port's htid selects, so that an htid beyond the tracker reads as closed
  assign memory_expect = 64'(entry_memory_expect);
  assign memory_expect_beat = 64'(entry_memory_expect_beat);
  assign forward_valid = 64'(entry_forward_valid);
  assign forward_expect_beat = 64'(entry_forward_expect_beat);
  assign writeback = 64'(is_writeback);
  assign ack_expect = 64'(entry_ack_expect);
  assign write_ack_expect = 64'(entry_write_ack_expect);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      forward_expect[k] = 64'(entry_forward_expect[k]);
      response_expect[k] = 64'(entry_response_expect[k]);
    end
  end

  // Pick one entry to close in each cycle, the first after the one closed last, else the first, so that none waits
  // for more than one round
  always_comb begin
    first_close = '0;
    later_close = '0;
    first_close_htid = '0;
    later_close_htid = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      later_can_close[i] = can_close[i] & (HTID_W'(i) > close_htid);
      if (can_close[i]) begin
        first_close = '0;
        first_close[i] = 1'b1;
        first_close_htid = HTID_W'(i);
      end
      if (later_can_close[i]) begin
        later_close = '0;
        later_close[i] = 1'b1;
        later_close_htid = HTID_W'(i);
      end
    end
    close_pick = (|later_can_close) ? later_close : first_close;
    close_pick_htid = (|later_can_close) ? later_close_htid : first_close_htid;
  end

  // Keep the last closed entry through idle cycles, since it marks where the next pick starts
  always_ff @(posedge clk) begin
    if (reset) begin
      close_select <= '0;
      close_valid <= 1'b0;
      close_htid <= '0;
    end else begin
      close_select <= close_pick;
      close_valid <= |can_close;
      if (|can_close) begin
        close_htid <= close_pick_htid;
      end
    end
  end

  // Show the closing entry's hint result to its successor
  always_comb begin
    close_hit = 1'b0;
    close_bits = '0;
    close_way = '0;
    close_invalidate = '0;
    close_sibling = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (close_select[i]) begin
        close_hit = close_hit | hint_hit[i];
        close_bits = close_bits | hint_bits[i];
        close_way = close_way | hint_way[i];
        close_invalidate = close_invalidate | hint_invalidate[i];
        close_sibling = close_sibling | sibling[i];
      end
    end
  end

  // Wake the successor, which activates at the next edge
  assign wake_valid = |wake;
  assign wake_read = |(wake & ~is_writeback);

  always_comb begin
    wake_htid = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (wake[i]) begin
        wake_htid = wake_htid | HTID_W'(i);
      end
    end
  end

  // Present the woken entry's inherited result for its snoop decision
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
      decide_htid <= '0;
    end else begin
      decide_valid <= wake_valid;
      decide_htid <= wake_htid;
    end
  end

  assign decide_op = op[decide_htid[INDEX_W-1:0]];
  assign decide_line = line_bit[decide_htid[INDEX_W-1:0]];
  assign decide_socket = socket[decide_htid[INDEX_W-1:0]];
  assign decide_hit = hint_hit[decide_htid[INDEX_W-1:0]];
  assign decide_bits = hint_bits[decide_htid[INDEX_W-1:0]];

  // Read the memory queue's head
  assign memory_next_addr = entry_addr[memory_next[INDEX_W-1:0]];
  assign memory_head_writeback = is_writeback[memory_head[INDEX_W-1:0]];

  // Read the address of each snoop queue's head
  for (genvar k = 0; k < 3; k++) begin : g_snoop_head
    assign snoop_head_addr[k] = entry_addr[snoop_head[k][INDEX_W-1:0]];
  end

  // Read the response header
  assign header_dst = src[header_htid[INDEX_W-1:0]];
  assign header_tag = tag[header_htid[INDEX_W-1:0]];
  assign header_opcode = response_opcode[header_htid[INDEX_W-1:0]];

  // Read the entry picked for a hint write
  always_comb begin
    hint_pick_addr = '0;
    hint_pick_way = '0;
    hint_pick_invalidate = '0;
    hint_pick_bits = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (hint_pick[i]) begin
        hint_pick_addr = hint_pick_addr | entry_addr[i];
        hint_pick_way = hint_pick_way | hint_way[i];
        hint_pick_invalidate = hint_pick_invalidate | hint_invalidate[i];
        hint_pick_bits = hint_pick_bits | hint_new_bits[i];
      end
    end
  end

  // Read the sibling flags of the queued hint writes
  assign hint_slot_sibling[0] = sibling[hint_slot_htid[0][INDEX_W-1:0]];
  assign hint_slot_sibling[1] = sibling[hint_slot_htid[1][INDEX_W-1:0]];

  // Start the checks at the first reset, since the state before it is arbitrary. The flag drives only
  // the assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that one entry at most wakes, and that the close picks an open entry
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert ((wake & (wake - 1'b1)) == '0) else $error("several entries woken by one close");
      assert ((close_select & ~open) == '0) else $error("closing an entry that is not open");
    end
  end

endmodule
