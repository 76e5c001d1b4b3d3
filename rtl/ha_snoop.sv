// Snoop issue

module ha_snoop
  import ha_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH_DEFAULT
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Decisions in activation order, port 0 first
  input  logic [1:0]                push_valid,
  input  logic [1:0][HTID_W-1:0]    push_htid,
  input  logic [1:0][2:0]           push_targets,
  input  logic [1:0][1:0]           push_type,
  input  logic [ADDR_W-1:0]         lookup_addr,

  // Tracker
  output logic [2:0][HTID_W-1:0]    head_htid,
  input  logic [2:0][ADDR_W-1:0]    head_addr,
  output logic [2:0]                issue_valid,
  output logic [2:0][HTID_W-1:0]    issue_htid,

  // Socket links
  output logic [2:0]                snp_valid,
  input  logic [2:0]                snp_ready,
  output logic [2:0][1:0]           snp_type,
  output logic [2:0][ADDR_W-1:0]    snp_addr,
  output logic [2:0][HTID_W-1:0]    snp_htid
);

  localparam int ITEM_W = HTID_W + 2;

  logic [1:0][ITEM_W-1:0] push_item;
  logic                   decision_clk;
  logic [1:0][ITEM_W-1:0] decision_item;
  logic [ADDR_W-1:0]      decision_addr;
  logic [2:0]             fast_valid;
  logic [2:0][1:0]        queue_push;

  // Hold the decisions for a cycle. Port 0 is a new lookup, whose address the hint stage still holds.
  assign push_item[0] = {push_type[0], push_htid[0]};
  assign push_item[1] = {push_type[1], push_htid[1]};

  ha_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      ((|push_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_item <= push_item;
    decision_addr <= lookup_addr;
  end

  // Start the checks at the first reset, since the state before it is arbitrary. The flag drives only
  // the assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Queue, skid and port register for each link
  for (genvar k = 0; k < 3; k++) begin : g_link
    logic [1:0]        kept;
    logic              quiet;
    logic              queue_valid;
    logic [ITEM_W-1:0] queue_item;
    logic              queue_pop;
    logic              upstream_valid;
    logic [ITEM_W-1:0] upstream_item;
    logic [ADDR_W-1:0] upstream_addr;
    logic              deliver;
    logic              skid_valid;
    logic              skid_next;
    logic              skid_clk;
    logic [ITEM_W-1:0] skid_item;
    logic [ADDR_W-1:0] skid_addr;
    logic              link_valid;
    logic              link_free;
    logic              link_load;
    logic              link_clk;
    logic [ITEM_W-1:0] link_item;
    logic [ADDR_W-1:0] link_addr;

    // Keep the decisions that target this link
    assign kept[0] = push_valid[0] & push_targets[0][k];
    assign kept[1] = push_valid[1] & push_targets[1][k];

    // Send a new lookup straight on when nothing older waits for this link and the skid will be empty. Every
    // other kept decision enters the queue a cycle later, so that the tag compare reaches no queue pointer.
    assign quiet = ~queue_valid & (queue_push[k] == 2'b00);
    assign skid_next = (skid_valid | deliver) & ~link_free;

    always_ff @(posedge clk) begin
      if (reset) begin
        fast_valid[k] <= 1'b0;
        queue_push[k] <= '0;
      end else begin
        fast_valid[k] <= kept[0] & quiet & ~skid_next;
        queue_push[k] <= {kept[1], kept[0] & ~(quiet & ~skid_next)};
      end
    end

    // Hold the snoops that wait for this link in activation order. Each item belongs to an open entry that owes
    // the link a snoop, and an entry cannot close before that snoop is answered, so DEPTH items always fit.
    ha_queue #(
      .WIDTH (ITEM_W),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .push_valid (queue_push[k]),
      .push_data  (decision_item),
      .head_valid (queue_valid),
      .head_data  (queue_item),
      .next_load  (),
      .next_data  (),
      .next_port1 (),
      .head_free  (),
      .pop        (queue_pop)
    );

    assign head_htid[k] = queue_item[HTID_W-1:0];

    // Offer the fast snoop, else the queue head with its address from the tracker
    assign upstream_valid = fast_valid[k] | queue_valid;
    assign upstream_item = fast_valid[k] ? decision_item[0] : queue_item;
    assign upstream_addr = fast_valid[k] ? decision_addr : head_addr[k];

    // Move a snoop on only while the skid is empty, which keeps the late link ready out of the queue. The skid
    // copies every snoop that moves on, and holds it as valid when the port register cannot take it.
    assign deliver = upstream_valid & ~skid_valid;
    assign queue_pop = queue_valid & ~skid_valid;
    assign link_free = ~link_valid | snp_ready[k];
    assign link_load = link_free & (skid_valid | deliver);

    always_ff @(posedge clk) begin
      if (reset) begin
        skid_valid <= 1'b0;
        link_valid <= 1'b0;
      end else begin
        skid_valid <= skid_next;
        if (link_free) begin
          link_valid <= skid_valid | deliver;
        end
      end
    end

    ha_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (deliver | reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (deliver) begin
        skid_item <= upstream_item;
        skid_addr <= upstream_addr;
      end
    end

    // Load the port register, from the skid first
    ha_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (skid_valid | deliver | reset),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (link_load) begin
        link_item <= skid_valid ? skid_item : upstream_item;
        link_addr <= skid_valid ? skid_addr : upstream_addr;
      end
    end

    assign {snp_type[k], snp_htid[k]} = link_item;
    assign snp_addr[k] = link_addr;
    assign snp_valid[k] = link_valid & ~reset;

    // Report each snoop as it moves into the skid or the port register, from which it always leaves. Reporting
    // it at the port register load would carry the late link ready on to every tracker entry.
    assign issue_valid[k] = deliver;
    assign issue_htid[k] = upstream_item[HTID_W-1:0];

    // Check that a fast snoop never passes an older one
    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(fast_valid[k] && (queue_valid || skid_valid))) else $error("fast snoop to link %0d passed a waiting one", k);
      end
    end
  end

endmodule
