// Knapweed-HA home-agent slice

module knapweed_ha
  import ha_pkg::*;
#(
  parameter int TRACKER_DEPTH = TRACKER_DEPTH_DEFAULT
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Mesh stop
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [95:0]  mesh_req_flit,
  input  logic         mesh_ack_valid,
  output logic         mesh_ack_ready,
  input  logic [5:0]   mesh_ack_htid,
  output logic         mesh_rsp_valid,
  input  logic         mesh_rsp_ready,
  output logic [1:0]   mesh_rsp_opcode,
  output logic [9:0]   mesh_rsp_dst,
  output logic [29:0]  mesh_rsp_tag,
  output logic [5:0]   mesh_rsp_htid,
  output logic         mesh_rsp_beat,
  output logic [255:0] mesh_rsp_data,

  // Socket link 0
  output logic         sock0_snp_valid,
  input  logic         sock0_snp_ready,
  output logic [1:0]   sock0_snp_type,
  output logic [39:0]  sock0_snp_addr,
  output logic [5:0]   sock0_snp_htid,
  input  logic         sock0_rsp_valid,
  output logic         sock0_rsp_ready,
  input  logic [1:0]   sock0_rsp_type,
  input  logic [5:0]   sock0_rsp_htid,
  input  logic         sock0_dat_valid,
  output logic         sock0_dat_ready,
  input  logic [5:0]   sock0_dat_htid,
  input  logic         sock0_dat_beat,
  input  logic [255:0] sock0_dat_data,

  // Socket link 1
  output logic         sock1_snp_valid,
  input  logic         sock1_snp_ready,
  output logic [1:0]   sock1_snp_type,
  output logic [39:0]  sock1_snp_addr,
  output logic [5:0]   sock1_snp_htid,
  input  logic         sock1_rsp_valid,
  output logic         sock1_rsp_ready,
  input  logic [1:0]   sock1_rsp_type,
  input  logic [5:0]   sock1_rsp_htid,
  input  logic         sock1_dat_valid,
  output logic         sock1_dat_ready,
  input  logic [5:0]   sock1_dat_htid,
  input  logic         sock1_dat_beat,
  input  logic [255:0] sock1_dat_data,

  // Socket link 2
  output logic         sock2_snp_valid,
  input  logic         sock2_snp_ready,
  output logic [1:0]   sock2_snp_type,
  output logic [39:0]  sock2_snp_addr,
  output logic [5:0]   sock2_snp_htid,
  input  logic         sock2_rsp_valid,
  output logic         sock2_rsp_ready,
  input  logic [1:0]   sock2_rsp_type,
  input  logic [5:0]   sock2_rsp_htid,
  input  logic         sock2_dat_valid,
  output logic         sock2_dat_ready,
  input  logic [5:0]   sock2_dat_htid,
  input  logic         sock2_dat_beat,
  input  logic [255:0] sock2_dat_data,

  // Memory controller
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [39:0]  mem_req_addr,
  output logic [5:0]   mem_req_htid,
  input  logic         mem_rdat_valid,
  output logic         mem_rdat_ready,
  input  logic [5:0]   mem_rdat_htid,
  input  logic         mem_rdat_beat,
  input  logic [255:0] mem_rdat_data,
  output logic         mem_wdat_valid,
  input  logic         mem_wdat_ready,
  output logic [5:0]   mem_wdat_htid,
  output logic         mem_wdat_beat,
  output logic [255:0] mem_wdat_data,
  input  logic         mem_wack_valid,
  output logic         mem_wack_ready,
  input  logic [5:0]   mem_wack_htid,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int DEPTH = TRACKER_DEPTH;

  // Resets and configuration
  logic                                core_reset;
  logic                                apb_reset;
  logic                                hint_enable_apb;
  logic                                hint_enable;

  // Allocation
  logic                                alloc_valid;
  logic [DEPTH-1:0]                    alloc_select;
  logic [HTID_W-1:0]                   alloc_htid;
  logic                                alloc_wait;
  logic [HTID_W-1:0]                   alloc_link;
  logic [DEPTH-1:0]                    link_select;
  logic                                alloc_sibling;
  logic [DEPTH-1:0]                    sibling_select;
  logic [ADDR_W-1:0]                   alloc_addr;
  logic [1:0]                          alloc_op;
  logic [SRC_W-1:0]                    alloc_src;
  logic [TAG_W-1:0]                    alloc_tag;
  logic                                reject_valid;
  logic [1:0]                          reject_kind;
  logic [DEPTH-1:0]                    entry_open;
  logic [DEPTH-1:0]                    entry_closing;
  logic [DEPTH-1:0]                    entry_tail;
  logic [DEPTH-1:0][ADDR_W-1:0]        entry_addr;

  // Hint
  logic                                hint_busy;
  logic                                lookup_valid;
  logic [HTID_W-1:0]                   lookup_htid;
  logic                                lookup_hit;
  logic [1:0]                          lookup_bits;
  logic [2:0]                          lookup_way;
  logic [7:0]                          lookup_invalidate;
  logic [2:0]                          lookup_targets;
  logic                                wake_valid;
  logic                                wake_read;
  logic [HTID_W-1:0]                   wake_htid;
  logic                                decide_valid;
  logic [HTID_W-1:0]                   decide_htid;
  logic [1:0]                          decide_op;
  logic                                decide_line;
  logic [1:0]                          decide_socket;
  logic                                decide_hit;
  logic [1:0]                          decide_bits;
  logic                                decision_valid;
  logic [HTID_W-1:0]                   decision_htid;
  logic [2:0]                          decision_targets;
  logic [1:0]                          snoop_push_valid;
  logic [1:0][HTID_W-1:0]              snoop_push_htid;
  logic [1:0][2:0]                     snoop_push_targets;
  logic [1:0][1:0]                     snoop_push_type;
  logic [DEPTH-1:0]                    hint_request;
  logic [DEPTH-1:0]                    hint_pick;
  logic [ADDR_W-1:0]                   hint_pick_addr;
  logic [2:0]                          hint_pick_way;
  logic [7:0]                          hint_pick_invalidate;
  logic [1:0]                          hint_pick_bits;
  logic [1:0][HTID_W-1:0]              hint_slot_htid;
  logic [1:0]                          hint_slot_sibling;
  logic [1:0]                          hint_commit_valid;
  logic [1:0][HTID_W-1:0]              hint_commit_htid;
  logic [1:0]                          broadcast_count;
  logic [1:0]                          suppressed_count;

  // Memory and snoop queues
  logic [HTID_W-1:0]                   memory_head;
  logic [HTID_W-1:0]                   memory_next;
  logic [ADDR_W-1:0]                   memory_next_addr;
  logic                                memory_head_writeback;
  logic                                memory_issue_valid;
  logic [HTID_W-1:0]                   memory_issue_htid;
  logic [ADDR_W-1:0]                   snoop_lookup_addr;
  logic [2:0][HTID_W-1:0]              snoop_head;
  logic [2:0][ADDR_W-1:0]              snoop_head_addr;
  logic [2:0]                          snoop_issue_valid;
  logic [2:0][HTID_W-1:0]              snoop_issue_htid;
  logic [2:0]                          snp_valid;
  logic [2:0]                          snp_ready;
  logic [2:0][1:0]                     snp_type;
  logic [2:0][ADDR_W-1:0]              snp_addr;
  logic [2:0][HTID_W-1:0]              snp_htid;

  // Responses and data
  logic [2:0]                          rsp_valid;
  logic [2:0]                          rsp_ready;
  logic [2:0][1:0]                     rsp_type;
  logic [2:0][HTID_W-1:0]              rsp_htid;
  logic [SOURCES-1:0]                  dat_valid;
  logic [SOURCES-1:0]                  dat_ready;
  logic [SOURCES-1:0][HTID_W-1:0]      dat_htid;
  logic [SOURCES-1:0]                  dat_beat;
  logic [SOURCES-1:0][DATA_W-1:0]      dat_data;
  logic [2:0]                          response_valid;
  logic [2:0][HTID_W-1:0]              response_htid;
  logic [2:0][1:0]                     response_type;
  logic [SOURCES-1:0]                  data_valid;
  logic [SOURCES-1:0][HTID_W-1:0]      data_htid;
  logic [SOURCES-1:0]                  data_beat;
  logic [2:0]                          pair_valid;
  logic                                memory_second;
  logic [2:0]                          socket_useful;
  logic [2:0][HTID_W-1:0]              socket_htid;
  logic [2:0]                          socket_beat;
  logic [2:0][DATA_W-1:0]              socket_data;
  logic [2:0]                          socket_take;
  logic [2:0]                          socket_hold;
  logic [1:0]                          forwarded_count;
  logic [1:0]                          conflict_count;
  logic [2:0]                          dropped_count;

  // Data buffer
  logic [1:0]                          write_free;
  logic [1:0]                          write_load;
  logic [1:0][HTID_W-1:0]              write_slot;
  logic [1:0]                          write_forward;
  logic [1:0][DATA_W-1:0]              write_data;
  logic [1:0]                          pending_valid;
  logic [1:0][HTID_W-1:0]              pending_slot;
  logic [1:0][DATA_W-1:0]              pending_data;
  logic [1:0]                          commit_valid;
  logic [1:0][HTID_W-1:0]              commit_slot;
  logic [1:0]                          commit_forward;
  logic [1:0]                          mesh_read;
  logic [HTID_W-1:0]                   mesh_slot;
  logic [1:0]                          mesh_grant;
  logic                                writeback_read;
  logic                                writeback_beat;
  logic [HTID_W-1:0]                   writeback_slot;
  logic                                writeback_grant;
  logic [1:0][DATA_W-1:0]              buffer_data;

  // Mesh responses and acknowledges
  logic [HTID_W-1:0]                   header_htid;
  logic [SRC_W-1:0]                    header_dst;
  logic [TAG_W-1:0]                    header_tag;
  logic [1:0]                          header_opcode;
  logic                                response_start_valid;
  logic [HTID_W-1:0]                   response_start_htid;
  logic                                response_done_valid;
  logic [HTID_W-1:0]                   response_done_htid;
  logic                                ack_valid;
  logic [HTID_W-1:0]                   ack_htid;
  logic                                ack_drop;

  // Writebacks
  logic [DEPTH-1:0]                    write_due;
  logic                                write_queue_valid;
  logic [HTID_W-1:0]                   write_queue_htid;
  logic                                write_data_start_valid;
  logic [HTID_W-1:0]                   write_data_start_htid;
  logic                                write_data_done_valid;
  logic [HTID_W-1:0]                   write_data_done_htid;
  logic                                write_ack_valid;
  logic [HTID_W-1:0]                   write_ack_htid;
  logic                                write_ack_drop;

  // Entry flags
  logic [63:0]                         memory_expect;
  logic [63:0]                         memory_expect_beat;
  logic [63:0]                         forward_valid;
  logic [2:0][63:0]                    forward_expect;
  logic [63:0]                         forward_expect_beat;
  logic [2:0][63:0]                    response_expect;
  logic [63:0]                         writeback;
  logic [63:0]                         ack_expect;
  logic [63:0]                         write_ack_expect;
  logic [DEPTH-1:0]                    line_ready;
  logic [DEPTH-1:0]                    line_paired;
  logic [DEPTH-1:0]                    memory_now;
  logic [DEPTH-1:0]                    write_data_ready;

  // APB crossing
  logic                                counter_request;
  logic [3:0]                          counter_index;
  logic                                counter_ack;
  logic [31:0]                         counter_data;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Synchronize the resets and the hint enable
  ha_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  ha_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  ha_sync u_hint_enable_sync (
    .clk (core_clk),
    .d   (hint_enable_apb),
    .q   (hint_enable)
  );

  // Gather the socket links
  assign snp_ready = {sock2_snp_ready, sock1_snp_ready, sock0_snp_ready};
  assign {sock2_snp_valid, sock1_snp_valid, sock0_snp_valid} = snp_valid;
  assign sock0_snp_type = snp_type[0];
  assign sock1_snp_type = snp_type[1];
  assign sock2_snp_type = snp_type[2];
  assign sock0_snp_addr = snp_addr[0];
  assign sock1_snp_addr = snp_addr[1];
  assign sock2_snp_addr = snp_addr[2];
  assign sock0_snp_htid = snp_htid[0];
  assign sock1_snp_htid = snp_htid[1];
  assign sock2_snp_htid = snp_htid[2];

  assign rsp_valid = {sock2_rsp_valid, sock1_rsp_valid, sock0_rsp_valid};
  assign rsp_type = {sock2_rsp_type, sock1_rsp_type, sock0_rsp_type};
  assign rsp_htid = {sock2_rsp_htid, sock1_rsp_htid, sock0_rsp_htid};
  assign {sock2_rsp_ready, sock1_rsp_ready, sock0_rsp_ready} = rsp_ready;

  assign dat_valid = {mem_rdat_valid, sock2_dat_valid, sock1_dat_valid, sock0_dat_valid};
  assign dat_htid = {mem_rdat_htid, sock2_dat_htid, sock1_dat_htid, sock0_dat_htid};
  assign dat_beat = {mem_rdat_beat, sock2_dat_beat, sock1_dat_beat, sock0_dat_beat};
  assign dat_data = {mem_rdat_data, sock2_dat_data, sock1_dat_data, sock0_dat_data};
  assign {mem_rdat_ready, sock2_dat_ready, sock1_dat_ready, sock0_dat_ready} = dat_ready;

  // Intake
  ha_intake #(
    .DEPTH (DEPTH)
  ) u_intake (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_flit  (mesh_req_flit),
    .mesh_req_ready (mesh_req_ready),
    .hint_busy      (hint_busy),
    .entry_open     (entry_open),
    .entry_closing  (entry_closing),
    .entry_tail     (entry_tail),
    .entry_addr     (entry_addr),
    .alloc_valid    (alloc_valid),
    .alloc_select   (alloc_select),
    .alloc_htid     (alloc_htid),
    .alloc_wait     (alloc_wait),
    .alloc_link     (alloc_link),
    .link_select    (link_select),
    .alloc_sibling  (alloc_sibling),
    .sibling_select (sibling_select),
    .alloc_addr     (alloc_addr),
    .alloc_op       (alloc_op),
    .alloc_src      (alloc_src),
    .alloc_tag      (alloc_tag),
    .reject_valid   (reject_valid),
    .reject_kind    (reject_kind)
  );

  // Tracker
  ha_tracker #(
    .DEPTH (DEPTH)
  ) u_tracker (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .alloc_select           (alloc_select),
    .alloc_wait             (alloc_wait),
    .alloc_link             (alloc_link),
    .link_select            (link_select),
    .alloc_sibling          (alloc_sibling),
    .sibling_select         (sibling_select),
    .alloc_addr             (alloc_addr),
    .alloc_op               (alloc_op),
    .alloc_src              (alloc_src),
    .alloc_tag              (alloc_tag),
    .entry_open             (entry_open),
    .entry_closing          (entry_closing),
    .entry_tail             (entry_tail),
    .entry_addr             (entry_addr),
    .lookup_valid           (lookup_valid),
    .lookup_htid            (lookup_htid),
    .lookup_hit             (lookup_hit),
    .lookup_bits            (lookup_bits),
    .lookup_way             (lookup_way),
    .lookup_invalidate      (lookup_invalidate),
    .lookup_targets         (lookup_targets),
    .wake_valid             (wake_valid),
    .wake_read              (wake_read),
    .wake_htid              (wake_htid),
    .decide_valid           (decide_valid),
    .decide_htid            (decide_htid),
    .decide_op              (decide_op),
    .decide_line            (decide_line),
    .decide_socket          (decide_socket),
    .decide_hit             (decide_hit),
    .decide_bits            (decide_bits),
    .decision_valid         (decision_valid),
    .decision_htid          (decision_htid),
    .decision_targets       (decision_targets),
    .memory_head            (memory_head),
    .memory_next            (memory_next),
    .memory_next_addr       (memory_next_addr),
    .memory_head_writeback  (memory_head_writeback),
    .memory_issue_valid     (memory_issue_valid),
    .memory_issue_htid      (memory_issue_htid),
    .snoop_head             (snoop_head),
    .snoop_head_addr        (snoop_head_addr),
    .snoop_issue_valid      (snoop_issue_valid),
    .snoop_issue_htid       (snoop_issue_htid),
    .response_valid         (response_valid),
    .response_htid          (response_htid),
    .response_type          (response_type),
    .data_valid             (data_valid),
    .data_htid              (data_htid),
    .data_beat              (data_beat),
    .pair_valid             (pair_valid),
    .memory_second          (memory_second),
    .commit_valid           (commit_valid),
    .commit_htid            (commit_slot),
    .commit_forward         (commit_forward),
    .pending_valid          (pending_valid),
    .pending_htid           (pending_slot),
    .header_htid            (header_htid),
    .header_dst             (header_dst),
    .header_tag             (header_tag),
    .header_opcode          (header_opcode),
    .response_start_valid   (response_start_valid),
    .response_start_htid    (response_start_htid),
    .response_done_valid    (response_done_valid),
    .response_done_htid     (response_done_htid),
    .ack_valid              (ack_valid),
    .ack_htid               (ack_htid),
    .hint_request           (hint_request),
    .hint_pick              (hint_pick),
    .hint_pick_addr         (hint_pick_addr),
    .hint_pick_way          (hint_pick_way),
    .hint_pick_invalidate   (hint_pick_invalidate),
    .hint_pick_bits         (hint_pick_bits),
    .hint_slot_htid         (hint_slot_htid),
    .hint_slot_sibling      (hint_slot_sibling),
    .hint_commit_valid      (hint_commit_valid),
    .hint_commit_htid       (hint_commit_htid),
    .write_due              (write_due),
    .write_queue_valid      (write_queue_valid),
    .write_queue_htid       (write_queue_htid),
    .write_data_start_valid (write_data_start_valid),
    .write_data_start_htid  (write_data_start_htid),
    .write_data_done_valid  (write_data_done_valid),
    .write_data_done_htid   (write_data_done_htid),
    .write_ack_valid        (write_ack_valid),
    .write_ack_htid         (write_ack_htid),
    .memory_expect          (memory_expect),
    .memory_expect_beat     (memory_expect_beat),
    .forward_valid          (forward_valid),
    .forward_expect         (forward_expect),
    .forward_expect_beat    (forward_expect_beat),
    .response_expect        (response_expect),
    .writeback              (writeback),
    .ack_expect             (ack_expect),
    .write_ack_expect       (write_ack_expect),
    .line_ready             (line_ready),
    .line_paired            (line_paired),
    .memory_now             (memory_now),
    .write_data_ready       (write_data_ready)
  );

  // Hint cache
  ha_hint #(
    .DEPTH (DEPTH)
  ) u_hint (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .hint_enable          (hint_enable),
    .busy                 (hint_busy),
    .request_valid        (alloc_valid),
    .request_htid         (alloc_htid),
    .request_addr         (alloc_addr),
    .request_op           (alloc_op),
    .request_socket       (alloc_src[9:8]),
    .request_active       (~alloc_wait),
    .lookup_valid         (lookup_valid),
    .lookup_htid          (lookup_htid),
    .lookup_hit           (lookup_hit),
    .lookup_bits          (lookup_bits),
    .lookup_way           (lookup_way),
    .lookup_invalidate    (lookup_invalidate),
    .lookup_targets       (lookup_targets),
    .decide_valid         (decide_valid),
    .decide_htid          (decide_htid),
    .decide_op            (decide_op),
    .decide_line          (decide_line),
    .decide_socket        (decide_socket),
    .decide_hit           (decide_hit),
    .decide_bits          (decide_bits),
    .decision_valid       (decision_valid),
    .decision_htid        (decision_htid),
    .decision_targets     (decision_targets),
    .snoop_push_valid     (snoop_push_valid),
    .snoop_push_htid      (snoop_push_htid),
    .snoop_push_targets   (snoop_push_targets),
    .snoop_push_type      (snoop_push_type),
    .snoop_lookup_addr    (snoop_lookup_addr),
    .hint_request         (hint_request),
    .hint_pick            (hint_pick),
    .hint_pick_addr       (hint_pick_addr),
    .hint_pick_way        (hint_pick_way),
    .hint_pick_invalidate (hint_pick_invalidate),
    .hint_pick_bits       (hint_pick_bits),
    .slot_htid            (hint_slot_htid),
    .slot_sibling         (hint_slot_sibling),
    .commit_valid         (hint_commit_valid),
    .commit_htid          (hint_commit_htid),
    .broadcast_count      (broadcast_count),
    .suppressed_count     (suppressed_count)
  );

  // Snoops
  ha_snoop #(
    .DEPTH (DEPTH)
  ) u_snoop (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .push_valid   (snoop_push_valid),
    .push_htid    (snoop_push_htid),
    .push_targets (snoop_push_targets),
    .push_type    (snoop_push_type),
    .lookup_addr  (snoop_lookup_addr),
    .head_htid    (snoop_head),
    .head_addr    (snoop_head_addr),
    .issue_valid  (snoop_issue_valid),
    .issue_htid   (snoop_issue_htid),
    .snp_valid    (snp_valid),
    .snp_ready    (snp_ready),
    .snp_type     (snp_type),
    .snp_addr     (snp_addr),
    .snp_htid     (snp_htid)
  );

  // Memory commands, with woken reads ahead of the new one
  ha_mem_if #(
    .DEPTH (DEPTH)
  ) u_mem_if (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .push_valid             ({alloc_valid & ~alloc_wait & (alloc_op != OP_WB_DIRTY), wake_read}),
    .push_htid              ({alloc_htid, wake_htid}),
    .head_htid              (memory_head),
    .next_htid              (memory_next),
    .next_addr              (memory_next_addr),
    .alloc_addr             (alloc_addr),
    .alloc_read             (alloc_valid & (alloc_op != OP_WB_DIRTY)),
    .head_writeback         (memory_head_writeback),
    .issue_valid            (memory_issue_valid),
    .issue_htid             (memory_issue_htid),
    .write_due              (write_due),
    .write_queue_valid      (write_queue_valid),
    .write_queue_htid       (write_queue_htid),
    .write_data_ready       (write_data_ready),
    .write_data_start_valid (write_data_start_valid),
    .write_data_start_htid  (write_data_start_htid),
    .write_data_done_valid  (write_data_done_valid),
    .write_data_done_htid   (write_data_done_htid),
    .write_ack_expect       (write_ack_expect),
    .write_ack_valid        (write_ack_valid),
    .write_ack_htid         (write_ack_htid),
    .write_ack_drop         (write_ack_drop),
    .read_request           (writeback_read),
    .read_beat              (writeback_beat),
    .read_slot              (writeback_slot),
    .read_grant             (writeback_grant),
    .read_data              (buffer_data),
    .mem_req_valid          (mem_req_valid),
    .mem_req_ready          (mem_req_ready),
    .mem_req_write          (mem_req_write),
    .mem_req_addr           (mem_req_addr),
    .mem_req_htid           (mem_req_htid),
    .mem_wdat_valid         (mem_wdat_valid),
    .mem_wdat_ready         (mem_wdat_ready),
    .mem_wdat_htid          (mem_wdat_htid),
    .mem_wdat_beat          (mem_wdat_beat),
    .mem_wdat_data          (mem_wdat_data),
    .mem_wack_valid         (mem_wack_valid),
    .mem_wack_ready         (mem_wack_ready),
    .mem_wack_htid          (mem_wack_htid)
  );

  // Response combiner
  ha_combiner u_combiner (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_type            (rsp_type),
    .rsp_htid            (rsp_htid),
    .dat_valid           (dat_valid),
    .dat_ready           (dat_ready),
    .dat_htid            (dat_htid),
    .dat_beat            (dat_beat),
    .dat_data            (dat_data),
    .response_expect     (response_expect),
    .forward_expect      (forward_expect),
    .forward_expect_beat (forward_expect_beat),
    .memory_expect       (memory_expect),
    .memory_expect_beat  (memory_expect_beat),
    .forward_valid       (forward_valid),
    .writeback           (writeback),
    .response_valid      (response_valid),
    .response_htid       (response_htid),
    .response_type       (response_type),
    .data_valid          (data_valid),
    .data_htid           (data_htid),
    .data_beat           (data_beat),
    .pair_valid          (pair_valid),
    .memory_second       (memory_second),
    .socket_useful       (socket_useful),
    .socket_htid         (socket_htid),
    .socket_beat         (socket_beat),
    .socket_data         (socket_data),
    .socket_take         (socket_take),
    .socket_hold         (socket_hold),
    .write_free          (write_free),
    .write_load          (write_load),
    .write_slot          (write_slot),
    .write_forward       (write_forward),
    .write_data          (write_data),
    .forwarded_count     (forwarded_count),
    .conflict_count      (conflict_count),
    .dropped_count       (dropped_count)
  );

  // Data buffer
  ha_databuf u_databuf (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .write_load      (write_load),
    .write_slot      (write_slot),
    .write_forward   (write_forward),
    .write_data      (write_data),
    .write_free      (write_free),
    .pending_valid   (pending_valid),
    .pending_slot    (pending_slot),
    .pending_data    (pending_data),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .commit_forward  (commit_forward),
    .mesh_read       (mesh_read),
    .mesh_slot       (mesh_slot),
    .mesh_grant      (mesh_grant),
    .writeback_read  (writeback_read),
    .writeback_beat  (writeback_beat),
    .writeback_slot  (writeback_slot),
    .writeback_grant (writeback_grant),
    .read_data       (buffer_data)
  );

  // Mesh responses
  ha_mesh_out #(
    .DEPTH (DEPTH)
  ) u_mesh_out (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .socket_useful        (socket_useful),
    .socket_htid          (socket_htid),
    .socket_beat          (socket_beat),
    .socket_data          (socket_data),
    .socket_take          (socket_take),
    .socket_hold          (socket_hold),
    .line_ready           (line_ready),
    .line_paired          (line_paired),
    .pair_valid           (pair_valid),
    .memory_now           (memory_now),
    .memory_htid          (data_htid[SOURCE_MEM]),
    .writeback            (writeback),
    .header_htid          (header_htid),
    .header_dst           (header_dst),
    .header_tag           (header_tag),
    .header_opcode        (header_opcode),
    .response_start_valid (response_start_valid),
    .response_start_htid  (response_start_htid),
    .response_done_valid  (response_done_valid),
    .response_done_htid   (response_done_htid),
    .read_request         (mesh_read),
    .read_slot            (mesh_slot),
    .read_grant           (mesh_grant),
    .read_data            (buffer_data),
    .held_valid           (pending_valid),
    .held_slot            (pending_slot),
    .held_data            (pending_data),
    .mesh_ack_valid       (mesh_ack_valid),
    .mesh_ack_ready       (mesh_ack_ready),
    .mesh_ack_htid        (mesh_ack_htid),
    .ack_expect           (ack_expect),
    .ack_valid            (ack_valid),
    .ack_htid             (ack_htid),
    .ack_drop             (ack_drop),
    .mesh_rsp_valid       (mesh_rsp_valid),
    .mesh_rsp_ready       (mesh_rsp_ready),
    .mesh_rsp_opcode      (mesh_rsp_opcode),
    .mesh_rsp_dst         (mesh_rsp_dst),
    .mesh_rsp_tag         (mesh_rsp_tag),
    .mesh_rsp_htid        (mesh_rsp_htid),
    .mesh_rsp_beat        (mesh_rsp_beat),
    .mesh_rsp_data        (mesh_rsp_data)
  );

  // Counters
  ha_counters u_counters (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .accepted           (alloc_valid),
    .rejected           (reject_valid),
    .reject_kind        (reject_kind),
    .reject_addr        (alloc_addr),
    .broadcast_count    (broadcast_count),
    .suppressed_count   (suppressed_count),
    .forwarded_count    (forwarded_count),
    .conflict_count     (conflict_count),
    .dropped_data_count (dropped_count),
    .dropped_ack        (ack_drop),
    .dropped_write_ack  (write_ack_drop),
    .read_request       (counter_request),
    .read_index         (counter_index),
    .read_ack           (counter_ack),
    .read_data          (counter_data)
  );

  // APB slave
  ha_apb u_apb (
    .pclk         (pclk),
    .reset        (apb_reset),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_reset   (core_reset),
    .hint_enable  (hint_enable_apb),
    .read_request (counter_request),
    .read_index   (counter_index),
    .read_ack     (counter_ack),
    .read_data    (counter_data)
  );

endmodule
