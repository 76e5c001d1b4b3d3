// Response combiner

module ha_combiner
  import ha_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // Socket responses
  input  logic [2:0]                       rsp_valid,
  output logic [2:0]                       rsp_ready,
  input  logic [2:0][1:0]                  rsp_type,
  input  logic [2:0][HTID_W-1:0]           rsp_htid,

  // Socket data, then memory data
  input  logic [SOURCES-1:0]               dat_valid,
  output logic [SOURCES-1:0]               dat_ready,
  input  logic [SOURCES-1:0][HTID_W-1:0]   dat_htid,
  input  logic [SOURCES-1:0]               dat_beat,
  input  logic [SOURCES-1:0][DATA_W-1:0]   dat_data,

  // Entry flags
  input  logic [2:0][63:0]                 response_expect,
  input  logic [2:0][63:0]                 forward_expect,
  input  logic [63:0]                      forward_expect_beat,
  input  logic [63:0]                      memory_expect,
  input  logic [63:0]                      memory_expect_beat,
  input  logic [63:0]                      forward_valid,
  input  logic [63:0]                      writeback,

  // Accepted responses and beats
  output logic [2:0]                       response_valid,
  output logic [2:0][HTID_W-1:0]           response_htid,
  output logic [2:0][1:0]                  response_type,
  output logic [SOURCES-1:0]               data_valid,
  output logic [SOURCES-1:0][HTID_W-1:0]   data_htid,
  output logic [SOURCES-1:0]               data_beat,
  output logic [2:0]                       pair_valid,
  output logic                             memory_second,

  // Socket heads for lines sent straight to the mesh
  output logic [2:0]                       socket_useful,
  output logic [2:0][HTID_W-1:0]           socket_htid,
  output logic [2:0]                       socket_beat,
  output logic [2:0][DATA_W-1:0]           socket_data,
  input  logic [2:0]                       socket_take,
  input  logic [2:0]                       socket_hold,

  // Buffer write registers
  input  logic [1:0]                       write_free,
  output logic [1:0]                       write_load,
  output logic [1:0][HTID_W-1:0]           write_slot,
  output logic [1:0]                       write_forward,
  output logic [1:0][DATA_W-1:0]           write_data,

  // Events
  output logic [1:0]                       forwarded_count,
  output logic [1:0]                       conflict_count,
  output logic [2:0]                       dropped_count
);

  localparam int BEAT_W = HTID_W + 1 + DATA_W;

  // Arbitrate the write registers with memory first, then sockets 0 to 2
  function automatic int order(input int rank);
    return (rank == 0) ? SOURCE_MEM : rank - 1;
  endfunction

  logic [2:0]                      response_head_valid;
  logic [2:0][HTID_W+1:0]          response_head;
  logic [2:0]                      response_drop;
  logic [SOURCES-1:0]              data_head_valid;
  logic [SOURCES-1:0][BEAT_W-1:0]  data_head;
  logic [SOURCES-1:0]              data_spare_valid;
  logic [SOURCES-1:0][BEAT_W-1:0]  data_spare;
  logic [SOURCES-1:0][HTID_W-1:0]  head_htid;
  logic [SOURCES-1:0]              head_beat;
  logic [SOURCES-1:0][DATA_W-1:0]  head_data;
  logic [SOURCES-1:0]              head_useful;
  logic [SOURCES-1:0]              hold;
  logic [SOURCES-1:0]              take;
  logic [SOURCES-1:0]              expected;
  logic [SOURCES-1:0]              discard;
  logic [SOURCES-1:0]              data_drop;
  logic [SOURCES-1:0]              write_want;
  logic [SOURCES-1:0]              write_win;
  logic [SOURCES-1:0]              pop;

  // Stage the snoop responses, which never wait
  for (genvar k = 0; k < 3; k++) begin : g_response
    ha_skid #(
      .WIDTH (HTID_W + 2)
    ) u_skid (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .allow      (1'b1),
      .in_valid   (rsp_valid[k]),
      .in_data    ({rsp_type[k], rsp_htid[k]}),
      .in_ready   (rsp_ready[k]),
      .head_valid (response_head_valid[k]),
      .head_data  (response_head[k]),
      .pop        (response_head_valid[k])
    );

    assign response_htid[k] = response_head[k][HTID_W-1:0];
    assign response_type[k] = response_head[k][HTID_W+1:HTID_W];
    assign response_valid[k] = response_head_valid[k] & response_expect[k][response_htid[k]];
    assign response_drop[k] = response_head_valid[k] & ~response_expect[k][response_htid[k]];
  end

  // Stage the data beats
  for (genvar s = 0; s < SOURCES; s++) begin : g_data
    ha_skid #(
      .WIDTH (BEAT_W)
    ) u_skid (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .allow      (1'b1),
      .in_valid   (dat_valid[s]),
      .in_data    ({dat_data[s], dat_beat[s], dat_htid[s]}),
      .in_ready   (dat_ready[s]),
      .head_valid  (data_head_valid[s]),
      .head_data   (data_head[s]),
      .spare_valid (data_spare_valid[s]),
      .spare_data  (data_spare[s]),
      .pop         (pop[s])
    );

    assign head_htid[s] = data_head[s][HTID_W-1:0];
    assign head_beat[s] = data_head[s][HTID_W];
    assign head_data[s] = data_head[s][BEAT_W-1:HTID_W+1];
  end

  // Classify each head against its entry
  for (genvar s = 0; s < SOURCES; s++) begin : g_classify
    logic [HTID_W-1:0] htid;
    logic [63:0]       expect_vector;
    logic              expect_beat;
    logic              forwarded;

    assign htid = head_htid[s];

    if (s == SOURCE_MEM) begin : g_memory
      assign expect_vector = memory_expect;
      assign expect_beat = memory_expect_beat[htid];
      assign forwarded = forward_valid[htid];
    end else begin : g_socket
      assign expect_vector = forward_expect[s];
      assign expect_beat = forward_expect_beat[htid];
      assign forwarded = 1'b0;
    end

    assign expected[s] = expect_vector[htid] & (head_beat[s] == expect_beat);
    assign data_drop[s] = data_head_valid[s] & ~expected[s];
    assign discard[s] = data_head_valid[s] & expected[s] & forwarded;
    assign head_useful[s] = data_head_valid[s] & expected[s] & ~forwarded;
  end

  // Keep a forwarded line for a read in its socket's skid buffer until both beats are in, and then until the mesh
  // takes them. A source sends nothing between the two beats of a line, so a wait for beat 1 holds back no other
  // line. Should the spare entry hold any other beat, beat 0 goes to the data buffer instead.
  for (genvar k = 0; k < 3; k++) begin : g_pair
    logic first;
    logic matched;

    assign first = head_useful[k] & ~head_beat[k] & ~writeback[head_htid[k]];
    assign matched = data_spare_valid[k] & (data_spare[k][HTID_W-1:0] == head_htid[k]) & data_spare[k][HTID_W];
    assign pair_valid[k] = first & matched;
    assign hold[k] = socket_hold[k] | (first & (~data_spare_valid[k] | matched));
    assign take[k] = socket_take[k];
    assign socket_useful[k] = head_useful[k];
    assign socket_htid[k] = head_htid[k];
    assign socket_beat[k] = head_beat[k];
    assign socket_data[k] = head_data[k];
  end

  // Flag a memory beat 1 that loads its write register in this cycle, since memory wins the registers first
  assign memory_second = data_head_valid[SOURCE_MEM] & head_beat[SOURCE_MEM] & write_free[1];

  assign hold[SOURCE_MEM] = 1'b0;
  assign take[SOURCE_MEM] = 1'b0;

  // Write what the mesh does not take or hold, memory first
  assign write_want = head_useful & ~hold;

  always_comb begin
    write_win = '0;
    write_load = '0;
    write_slot = '0;
    write_forward = '0;
    write_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < SOURCES; n++) begin
        if (write_want[order(n)] && (head_beat[order(n)] == 1'(b)) && write_free[b] && !write_load[b]) begin
          write_win[order(n)] = 1'b1;
          write_load[b] = 1'b1;
          write_slot[b] = head_htid[order(n)];
          write_forward[b] = (order(n) != SOURCE_MEM);
          write_data[b] = head_data[order(n)];
        end
      end
    end
  end

  // Pop what was taken, written, discarded or dropped
  assign pop = data_drop | discard | take | write_win;
  assign data_valid = discard | take | write_win;
  assign data_htid = head_htid;
  assign data_beat = head_beat;

  // Count responses and drops
  always_comb begin
    forwarded_count = '0;
    conflict_count = '0;
    dropped_count = '0;
    for (int k = 0; k < 3; k++) begin
      forwarded_count = forwarded_count + 2'(response_valid[k] && (response_type[k] == SRSP_FWD_I));
      conflict_count = conflict_count + 2'(response_valid[k] && (response_type[k] == SRSP_CNFLT));
      dropped_count = dropped_count + 3'(response_drop[k]);
    end
    for (int s = 0; s < SOURCES; s++) begin
      dropped_count = dropped_count + 3'(data_drop[s]);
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

  // Check that the mesh takes only what it was offered
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert ((socket_take & ~socket_useful) == '0) else $error("mesh took a beat that was not offered");
      assert ((take & write_win) == '0) else $error("beat both sent and written");
    end
  end

endmodule
