// Knapweed-HA top-level testbench

`timescale 1ns/1ps

module knapweed_ha_tb;
  import ha_ref_model_pkg::*;

  // Design review findings and protocol model counterexamples, by run and case
  //   R1  duplicate hint ways            test=races, hint_round_robin (last steps), r1_duplicate_ways (Murphi P2);
  //                                      test=hint_slots, merge written from the second write slot
  //   R2  dropped data after a forward   test=races, r2_late_memory_data (also Murphi M5)
  //   R3  WbDirty closes on WbAck        test=races, r3_writeback_closes and r3_writeback_flood
  //   R4  acknowledge and request meet   test=races, r4_ack_meets_request (also Murphi P1)
  //   R5  ready drives the load enable   test=workload (cycles_per_line), test=backpressure
  //   R6  ports closed in reset          test=resets, test=reset_start, test=reset_sweep (reset window checks)
  //   R7  late forwarded line            test=workload, test=races, order_response_before_data
  //   R8  spare hint cycles              test=workload (cycles_per_line with hint hits), Murphi P5 in test=races
  //   R9  WbDirty from socket 0          test=errors, local_writeback (also Murphi M6)
  //   R10 gated registers reset          test=reset_start, test=resets, counters_after_reset
  //   R11 late responses after reset     test=resets, core_reset_mid_traffic (also Murphi M7), test=errors
  //   M1 to M4, M8, P4, P5               test=races, murphi_* cases and order_data_before_response (M4)

  class in_item;
    ha_txn t;
    int htid;
    bit [1:0] kind;
    beat_t data[2];
    int beats = 1;
    int first_beat;
    longint due;
    bit inject;
  endclass

  // Items waiting on one input channel. Every access goes through a handle, because this Verilator empties the
  // whole queue on delete(index) when the queue is reached through an array with a variable index.
  class channel_queue;
    in_item items[$];

    function void add(in_item item);
      items.push_back(item);
    endfunction

    function void take(int index);
      items.delete(index);
    endfunction

    function int first_due(longint now);
      foreach (items[i])
        if (items[i].due <= now)
          return i;
      return -1;
    endfunction
  endclass

  class req_item;
    flit_t flit;
    int ack_delay = -1;
    int expect_snoop = -1;
    bit write_after;
    bit expect_reject;
    string case_name = "";
    ha_txn t;
    bit accepted;
    longint accept_cycle;
  endclass

  localparam int CH_ACK = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 4;
  localparam int CH_RDAT = 7;
  localparam int CH_WACK = 8;
  localparam int CHANNELS = 9;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic mesh_req_valid;
  wire mesh_req_ready;
  logic [95:0] mesh_req_flit;
  wire mesh_ack_valid;
  wire mesh_ack_ready;
  wire [5:0] mesh_ack_htid;
  wire mesh_rsp_valid;
  logic mesh_rsp_ready;
  wire [1:0] mesh_rsp_opcode;
  wire [9:0] mesh_rsp_dst;
  wire [29:0] mesh_rsp_tag;
  wire [5:0] mesh_rsp_htid;
  wire mesh_rsp_beat;
  wire [255:0] mesh_rsp_data;

  wire sock0_snp_valid, sock1_snp_valid, sock2_snp_valid;
  wire sock0_snp_ready, sock1_snp_ready, sock2_snp_ready;
  wire [1:0] sock0_snp_type, sock1_snp_type, sock2_snp_type;
  wire [39:0] sock0_snp_addr, sock1_snp_addr, sock2_snp_addr;
  wire [5:0] sock0_snp_htid, sock1_snp_htid, sock2_snp_htid;
  wire sock0_rsp_valid, sock1_rsp_valid, sock2_rsp_valid;
  wire sock0_rsp_ready, sock1_rsp_ready, sock2_rsp_ready;
  wire [1:0] sock0_rsp_type, sock1_rsp_type, sock2_rsp_type;
  wire [5:0] sock0_rsp_htid, sock1_rsp_htid, sock2_rsp_htid;
  wire sock0_dat_valid, sock1_dat_valid, sock2_dat_valid;
  wire sock0_dat_ready, sock1_dat_ready, sock2_dat_ready;
  wire [5:0] sock0_dat_htid, sock1_dat_htid, sock2_dat_htid;
  wire sock0_dat_beat, sock1_dat_beat, sock2_dat_beat;
  wire [255:0] sock0_dat_data, sock1_dat_data, sock2_dat_data;

  wire mem_req_valid;
  logic mem_req_ready;
  wire mem_req_write;
  wire [39:0] mem_req_addr;
  wire [5:0] mem_req_htid;
  wire mem_rdat_valid;
  wire mem_rdat_ready;
  wire [5:0] mem_rdat_htid;
  wire mem_rdat_beat;
  wire [255:0] mem_rdat_data;
  wire mem_wdat_valid;
  logic mem_wdat_ready;
  wire [5:0] mem_wdat_htid;
  wire mem_wdat_beat;
  wire [255:0] mem_wdat_data;
  wire mem_wack_valid;
  wire mem_wack_ready;
  wire [5:0] mem_wack_htid;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  knapweed_ha dut (.*);

  // Input channels as arrays
  logic in_valid [CHANNELS];
  logic [5:0] in_htid [CHANNELS];
  logic [1:0] in_kind [CHANNELS];
  logic in_beat [CHANNELS];
  logic [255:0] in_data [CHANNELS];
  wire in_ready [CHANNELS];

  assign mesh_ack_valid = in_valid[CH_ACK];
  assign mesh_ack_htid = in_htid[CH_ACK];
  assign in_ready[CH_ACK] = mesh_ack_ready;
  assign sock0_rsp_valid = in_valid[CH_RSP];
  assign sock1_rsp_valid = in_valid[CH_RSP + 1];
  assign sock2_rsp_valid = in_valid[CH_RSP + 2];
  assign sock0_rsp_type = in_kind[CH_RSP];
  assign sock1_rsp_type = in_kind[CH_RSP + 1];
  assign sock2_rsp_type = in_kind[CH_RSP + 2];
  assign sock0_rsp_htid = in_htid[CH_RSP];
  assign sock1_rsp_htid = in_htid[CH_RSP + 1];
  assign sock2_rsp_htid = in_htid[CH_RSP + 2];
  assign in_ready[CH_RSP] = sock0_rsp_ready;
  assign in_ready[CH_RSP + 1] = sock1_rsp_ready;
  assign in_ready[CH_RSP + 2] = sock2_rsp_ready;
  assign sock0_dat_valid = in_valid[CH_DAT];
  assign sock1_dat_valid = in_valid[CH_DAT + 1];
  assign sock2_dat_valid = in_valid[CH_DAT + 2];
  assign sock0_dat_htid = in_htid[CH_DAT];
  assign sock1_dat_htid = in_htid[CH_DAT + 1];
  assign sock2_dat_htid = in_htid[CH_DAT + 2];
  assign sock0_dat_beat = in_beat[CH_DAT];
  assign sock1_dat_beat = in_beat[CH_DAT + 1];
  assign sock2_dat_beat = in_beat[CH_DAT + 2];
  assign sock0_dat_data = in_data[CH_DAT];
  assign sock1_dat_data = in_data[CH_DAT + 1];
  assign sock2_dat_data = in_data[CH_DAT + 2];
  assign in_ready[CH_DAT] = sock0_dat_ready;
  assign in_ready[CH_DAT + 1] = sock1_dat_ready;
  assign in_ready[CH_DAT + 2] = sock2_dat_ready;
  assign mem_rdat_valid = in_valid[CH_RDAT];
  assign mem_rdat_htid = in_htid[CH_RDAT];
  assign mem_rdat_beat = in_beat[CH_RDAT];
  assign mem_rdat_data = in_data[CH_RDAT];
  assign in_ready[CH_RDAT] = mem_rdat_ready;
  assign mem_wack_valid = in_valid[CH_WACK];
  assign mem_wack_htid = in_htid[CH_WACK];
  assign in_ready[CH_WACK] = mem_wack_ready;

  // Snoop outputs as arrays
  wire snp_valid [3];
  wire [1:0] snp_type [3];
  wire [39:0] snp_addr [3];
  wire [5:0] snp_htid [3];
  logic snp_ready [3];
  bit snp_hold [3];
  int snoop_transfers [3];

  assign snp_valid[0] = sock0_snp_valid;
  assign snp_valid[1] = sock1_snp_valid;
  assign snp_valid[2] = sock2_snp_valid;
  assign snp_type[0] = sock0_snp_type;
  assign snp_type[1] = sock1_snp_type;
  assign snp_type[2] = sock2_snp_type;
  assign snp_addr[0] = sock0_snp_addr;
  assign snp_addr[1] = sock1_snp_addr;
  assign snp_addr[2] = sock2_snp_addr;
  assign snp_htid[0] = sock0_snp_htid;
  assign snp_htid[1] = sock1_snp_htid;
  assign snp_htid[2] = sock2_snp_htid;
  assign sock0_snp_ready = snp_ready[0];
  assign sock1_snp_ready = snp_ready[1];
  assign sock2_snp_ready = snp_ready[2];

  // Bench state
  ha_model m;
  string test_name;
  string tests[$];
  int seed;
  real core_period;
  real pclk_period;
  longint cycle;
  longint pclk_cycle;
  longint max_cycles;
  longint last_progress;
  bit finished;
  string current_case;

  channel_queue queue [CHANNELS];
  in_item current [CHANNELS];
  int current_beat [CHANNELS];
  int gap_pct [CHANNELS];
  int stall_cycles [CHANNELS];
  int transfers [CHANNELS];
  req_item requests[$];
  int request_gap_pct;
  int request_stalls;

  // Output readies, in percent
  int rsp_ready_pct;
  int snp_ready_pct;
  int mem_req_ready_pct;
  int wdat_ready_pct;

  // Peer latencies, in cycles
  int mem_latency_min;
  int mem_latency_max;
  int wack_latency_min;
  int wack_latency_max;
  int rsp_latency_min [4];
  int rsp_latency_max [4];
  int dat_latency_min [4];
  int dat_latency_max [4];
  int ack_latency_min;
  int ack_latency_max;
  int mem_latency_once[addr_t];
  int write_pct;

  // Peer timing for chosen lines: answer and data latency of every snoop, and the channel whose beat 1 waits
  // (CH_DAT for any socket)
  int answer_latency[addr_t];
  int data_latency[addr_t];
  int hold_second[addr_t];

  // Random traffic
  bit traffic_on;
  int traffic_depth;
  int traffic_rate;
  int traffic_local_pct;
  int traffic_own_pct;
  bit traffic_writebacks;
  bit traffic_same_line;
  addr_t pool[$];
  bit [29:0] next_tag;
  bit [30:0] next_sector;

  // Peers follow the block only while this is set
  bit peers_live;
  bit core_checked;
  longint core_fall;
  longint core_rise;
  longint apb_fall;
  longint apb_rise;
  bit check_ready_rise;
  int walk_cycles;
  bit walk_seen;

  // Output channel history for the hold rule
  bit prev_rsp_pending;
  logic [304:0] prev_rsp_payload;
  bit prev_mem_pending;
  logic [47:0] prev_mem_payload;
  bit prev_wdat_pending;
  logic [263:0] prev_wdat_payload;
  bit prev_snp_pending [3];
  logic [47:0] prev_snp_payload [3];
  int beat1_htid;

  // Measurements
  bit probe_on;
  addr_t probe_addr;
  longint probe_accept;
  int probe_mem;
  int probe_snp;
  bit measure_lines;
  longint line_cycles[$];
  int output_idle;

  // Clocks and plusargs
  initial begin
    real phase;
    core_clk = 0;
    pclk = 0;
    core_rst_n = 1;
    presetn = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    void'($urandom(seed));

    // Let pclk drift by 6 ps a period so that crossings meet every phase of core_clk
    pclk_period = 10.006;
    phase = 0.001 * $urandom_range(9999);
    $display("BENCH start test=%s seed=%0d core_clk %0.3f ns pclk %0.3f ns phase %0.3f ns", test_name, seed,
             core_period, pclk_period, phase);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // Sample the APB outputs here and let the master read the copies. A task resumed by the clock edge can see this
  // simulator's values from after the edge, which would hide one wait state.
  event pclk_sampled;
  logic apb_ready_seen;
  logic apb_error_seen;
  logic [31:0] apb_data_seen;
  logic presetn_seen;

  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    apb_ready_seen = apb_pready;
    apb_error_seen = apb_pslverr;
    apb_data_seen = apb_prdata;
    presetn_seen = presetn;
    -> pclk_sampled;
  end

  // Helpers

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + $urandom_range(high - low);
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic void bench_error(string text);
    m.fail(text);
  endfunction

  function automatic addr_t fresh_sector(int set = -1);
    addr_t addr;
    next_sector++;
    addr[39:9] = next_sector;
    addr[8:1] = set < 0 ? 8'($urandom_range(255)) : 8'(set);
    addr[0] = 0;
    return addr;
  endfunction

  function automatic addr_t fresh_line();
    addr_t addr;
    addr = fresh_sector();
    addr[0] = $urandom_range(1);
    return addr;
  endfunction

  // Requests from the LLC and the remote sockets, with the port rules applied
  function automatic req_item send(int agent, bit [3:0] opcode, addr_t addr, int ack_delay = -1, int expect_snoop = -1,
                                   bit write_after = 0, string case_name = "");
    req_item item;
    ha_line entry;
    bit [9:0] source;
    entry = m.line(addr);
    if (agent != 0 && opcode != OP_WB_DIRTY)
      m.llc_resolve(addr, opcode);
    if (opcode == OP_WB_DIRTY)
      entry.wb_pending[agent] = 1;
    entry.own_inflight[agent]++;
    source = {2'(agent), 8'($urandom_range(255))};
    item = new();
    item.flit = make_flit(addr, opcode, source, next_tag++);
    item.ack_delay = ack_delay;
    item.expect_snoop = expect_snoop;
    item.write_after = write_after;
    item.case_name = case_name == "" ? current_case : case_name;
    requests.push_back(item);
    return item;
  endfunction

  function automatic req_item send_flit(flit_t flit, bit expect_reject);
    req_item item;
    item = new();
    item.flit = flit;
    item.expect_reject = expect_reject;
    item.case_name = current_case;
    requests.push_back(item);
    return item;
  endfunction

  function automatic in_item make_item(ha_txn t, int htid, bit [1:0] kind, int beats, longint due, bit unexpected = 0);
    in_item item;
    item = new();
    item.t = t;
    item.htid = htid;
    item.kind = kind;
    item.beats = beats;
    item.due = due;
    item.inject = unexpected;
    item.data[0] = '0;
    item.data[1] = '0;
    return item;
  endfunction

  // Queue an unexpected transfer on an input channel
  function automatic void inject(int channel, int htid, bit [1:0] kind = RSP_I, int beat = 0);
    in_item item;
    item = make_item(null, htid, kind, 1, cycle, 1);
    item.first_beat = beat;
    item.data[0] = {8{32'hDEAD_BEEF}};
    add_item(channel, item);
  endfunction

  function automatic void send_ack(ha_txn t, int delay = 0);
    add_item(CH_ACK, make_item(t, t.htid, 0, 1, cycle + delay));
  endfunction

  function automatic void clear_peers();
    for (int c = 0; c < CHANNELS; c++) begin
      queue[c] = new();
      current[c] = null;
      current_beat[c] = 0;
    end
    requests.delete();
    mesh_req_valid <= 0;
    for (int c = 0; c < CHANNELS; c++)
      in_valid[c] <= 0;
    beat1_htid = -1;
    prev_rsp_pending = 0;
    prev_mem_pending = 0;
    prev_wdat_pending = 0;
    for (int k = 0; k < 3; k++)
      prev_snp_pending[k] = 0;
  endfunction

  // Random traffic

  function automatic void traffic_one();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int agent;
      addr_t addr;
      ha_line entry;
      bit busy;
      bit [3:0] opcode;
      agent = chance(traffic_local_pct) ? 0 : pick(1, 3);
      addr = pool[$urandom_range(pool.size() - 1)];
      entry = m.line(addr);
      if (entry.own_inflight[agent] > 0)
        continue;
      if (agent != 0 && entry.own_inflight[0] > 0)
        continue;
      busy = 0;
      for (int a = 0; a < AGENTS; a++)
        busy |= entry.own_inflight[a] > 0;
      if (busy && !traffic_same_line)
        continue;
      if (!traffic_same_line)
        foreach (entry.order[i])
          busy |= !entry.order[i].complete;
      if (busy && !traffic_same_line)
        continue;
      opcode = chance(traffic_own_pct) ? OP_RD_OWN : OP_RD_SHARED;
      case (entry.state[agent])
        ST_S: begin
          if (opcode == OP_RD_SHARED)
            m.silent_evict(addr, agent);
        end
        ST_E: begin
          if (chance(50)) begin
            m.agent_write(addr, agent);
            continue;
          end
          m.silent_evict(addr, agent);
        end
        ST_M: begin
          if (entry.wb_pending[agent])
            continue;
          if (agent == 0) begin
            m.local_writeback(addr);
            entry.state[0] = ST_I;
          end
          else if (traffic_writebacks && chance(60))
            opcode = OP_WB_DIRTY;
          else begin
            m.agent_write(addr, agent);
            continue;
          end
        end
        default: ;
      endcase
      void'(send(agent, opcode, addr));
      return;
    end
  endfunction

  function automatic void make_pool(int size, int tags);
    bit [30:0] base;
    pool.delete();
    base = 31'($urandom) & 31'h7FFF_0000;
    for (int i = 0; i < size; i++) begin
      addr_t addr;
      addr[39:9] = base + 31'($urandom_range(tags - 1));
      addr[8:0] = 9'($urandom_range(511));
      pool.push_back(addr);
    end
  endfunction

  // Peer reactions to the block's outputs

  function automatic void memory_read(ha_txn t, addr_t addr, int htid);
    in_item item;
    int latency;
    ha_line entry;
    entry = m.line(addr);
    latency = pick(mem_latency_min, mem_latency_max);
    if (mem_latency_once.exists(addr)) begin
      latency = mem_latency_once[addr];
      mem_latency_once.delete(addr);
    end
    item = make_item(t, htid, 0, 2, cycle + latency);
    item.data[0] = line_data(addr, entry.mem_version, 0);
    item.data[1] = line_data(addr, entry.mem_version, 1);
    add_item(CH_RDAT, item);
  endfunction

  function automatic void memory_write_done(ha_txn t);
    if (t == null || t.committed || !m.write_ready(t))
      return;
    m.write_commit(t);
    t.committed = 1;
    add_item(CH_WACK, make_item(t, t.htid, 0, 1, cycle + pick(wack_latency_min, wack_latency_max)));
  endfunction

  function automatic void socket_snooped(int socket, ha_txn t);
    bit [1:0] kind;
    int agent;
    in_item item;
    int latency;
    agent = socket + 1;
    kind = m.socket_answer(t, agent);
    latency = pick(rsp_latency_min[agent], rsp_latency_max[agent]);
    if (answer_latency.exists(t.addr))
      latency = answer_latency[t.addr];
    add_item(CH_RSP + socket, make_item(t, t.htid, kind, 1, cycle + latency));
    if (kind == RSP_FWD_I) begin
      latency = pick(dat_latency_min[agent], dat_latency_max[agent]);
      if (data_latency.exists(t.addr))
        latency = data_latency[t.addr];
      item = make_item(t, t.htid, 0, 2, cycle + latency);
      item.data[0] = line_data(t.addr, t.fwd_version, 0);
      item.data[1] = line_data(t.addr, t.fwd_version, 1);
      add_item(CH_DAT + socket, item);
    end
  endfunction

  function automatic void requester_done(ha_txn t, bit [1:0] opcode);
    ha_line entry;
    int agent;
    entry = m.line(t.addr);
    agent = t.agent();
    entry.own_inflight[agent]--;
    if (!t.is_read()) begin
      entry.wb_pending[agent] = 0;
      return;
    end
    if (opcode != DATA_S && (t.write_after || chance(write_pct)))
      m.agent_write(t.addr, agent);
    if (t.ack_delay != -2)
      send_ack(t, t.ack_delay >= 0 ? t.ack_delay : pick(ack_latency_min, ack_latency_max));
  endfunction

  // Beat 1 of a line held back by the case that set hold_second
  function automatic bit second_held(int channel);
    in_item item;
    int held;
    item = current[channel];
    if (current_beat[channel] != 1 || item.t == null || !hold_second.exists(item.t.addr))
      return 0;
    held = hold_second[item.t.addr];
    if (held == CH_DAT)
      return channel >= CH_DAT && channel < CH_RDAT;
    return channel == held;
  endfunction

  function automatic void add_item(int channel, in_item item);
    channel_queue pending;
    pending = queue[channel];
    pending.add(item);
  endfunction

  function automatic void delivered(int channel, in_item item);
    m.note($sformatf("channel %0d delivers htid %0d kind %0d%s", channel, item.htid, item.kind,
                     item.inject ? " (unexpected)" : ""));
    if (item.inject) begin
      m.drop_delivered();
      return;
    end
    if (channel == CH_ACK)
      m.ack_delivered(item.t);
    else if (channel < CH_DAT)
      m.response_delivered(item.t, channel - CH_RSP + 1);
    else if (channel < CH_RDAT)
      m.data_delivered(item.t);
    else if (channel == CH_RDAT)
      m.mem_data_delivered(item.t);
    else
      m.wack_delivered(item.t);
  endfunction

  // Bench clock process: sample, check, react, drive

  always @(posedge core_clk) begin
    bit in_reset;
    bit moved;
    cycle = cycle + 1;
    m.cycle = cycle;
    m.now_ns = $realtime;
    moved = 0;

    // Check the reset window of the core ports
    in_reset = core_fall >= 0 && cycle >= core_fall + 4
               && (core_rise <= core_fall || cycle <= core_rise + (test_mode ? 0 : 2));
    if (in_reset) begin
      if (mesh_req_ready || mesh_ack_ready || sock0_rsp_ready || sock1_rsp_ready || sock2_rsp_ready || sock0_dat_ready
          || sock1_dat_ready || sock2_dat_ready || mem_rdat_ready || mem_wack_ready)
        bench_error("a ready output is high while the core is in reset");
      if (mesh_rsp_valid || sock0_snp_valid || sock1_snp_valid || sock2_snp_valid || mem_req_valid || mem_wdat_valid)
        bench_error("a valid output is high while the core is in reset");
      for (int c = 0; c < CHANNELS; c++)
        if (in_valid[c] && in_ready[c])
          bench_error($sformatf("input channel %0d took a transfer while the core is in reset", c));
    end
    if (core_rise > core_fall && core_fall >= 0) begin
      if (cycle == core_rise + 5 && check_ready_rise)
        if (!(mesh_ack_ready && sock0_rsp_ready && sock1_rsp_ready && sock2_rsp_ready && sock0_dat_ready && sock1_dat_ready
              && sock2_dat_ready && mem_rdat_ready && mem_wack_ready))
          bench_error("a ready output did not rise in the first cycle after the core reset");
      if (!walk_seen && cycle > core_rise + 2) begin
        if (mesh_req_ready) begin
          walk_seen = 1;
          walk_cycles = int'(cycle - core_rise);
          $display("[%0d] mesh_req_ready rose %0d cycles after core_rst_n", cycle, walk_cycles);
          if (walk_cycles < 256)
            bench_error($sformatf("mesh_req_ready rose %0d cycles after reset, before the 256-set hint walk", walk_cycles));
        end
        else if (cycle > core_rise + 320) begin
          walk_seen = 1;
          bench_error("mesh_req_ready still low 320 cycles after the core reset");
        end
      end
    end

    // Latency probe
    if (probe_on) begin
      if (probe_accept >= 0 && probe_mem < 0 && mem_req_valid && mem_req_addr == probe_addr && !mem_req_write)
        probe_mem = int'(cycle - probe_accept);
      for (int k = 0; k < 3; k++)
        if (probe_accept >= 0 && probe_snp < 0 && snp_valid[k] && snp_addr[k] == probe_addr)
          probe_snp = int'(cycle - probe_accept);
    end

    if (peers_live) begin
      // Hold rule on outputs
      if (prev_rsp_pending && (!mesh_rsp_valid || prev_rsp_payload != {mesh_rsp_opcode, mesh_rsp_dst, mesh_rsp_tag,
                                                                        mesh_rsp_htid, mesh_rsp_beat, mesh_rsp_data}))
        bench_error($sformatf("mesh_rsp dropped or changed before its transfer: htid %0d beat %0d %s became valid %0d htid %0d beat %0d %s%s",
                              prev_rsp_payload[262:257], prev_rsp_payload[256], rsp_name(prev_rsp_payload[304:303]),
                              mesh_rsp_valid, mesh_rsp_htid, mesh_rsp_beat, rsp_name(mesh_rsp_opcode),
                              prev_rsp_payload[255:0] != mesh_rsp_data ? ", data changed" : ""));
      if (prev_mem_pending && (!mem_req_valid || prev_mem_payload != {1'b0, mem_req_write, mem_req_addr, mem_req_htid}))
        bench_error("mem_req dropped or changed before its transfer");
      if (prev_wdat_pending && (!mem_wdat_valid || prev_wdat_payload != {1'b0, mem_wdat_htid, mem_wdat_beat,
                                                                          mem_wdat_data}))
        bench_error("mem_wdat dropped or changed before its transfer");
      for (int k = 0; k < 3; k++)
        if (prev_snp_pending[k] && (!snp_valid[k] || prev_snp_payload[k] != {snp_type[k], snp_addr[k], snp_htid[k]}))
          bench_error($sformatf("sock%0d_snp dropped or changed before its transfer", k));
      prev_rsp_pending = mesh_rsp_valid && !mesh_rsp_ready;
      prev_rsp_payload = {mesh_rsp_opcode, mesh_rsp_dst, mesh_rsp_tag, mesh_rsp_htid, mesh_rsp_beat, mesh_rsp_data};
      prev_mem_pending = mem_req_valid && !mem_req_ready;
      prev_mem_payload = {1'b0, mem_req_write, mem_req_addr, mem_req_htid};
      prev_wdat_pending = mem_wdat_valid && !mem_wdat_ready;
      prev_wdat_payload = {1'b0, mem_wdat_htid, mem_wdat_beat, mem_wdat_data};
      for (int k = 0; k < 3; k++) begin
        prev_snp_pending[k] = snp_valid[k] && !snp_ready[k];
        prev_snp_payload[k] = {snp_type[k], snp_addr[k], snp_htid[k]};
      end

      // Memory commands and write data
      if (mem_req_valid && mem_req_ready) begin
        ha_txn t;
        moved = 1;
        t = m.mem_request(mem_req_write, mem_req_addr, int'(mem_req_htid));
        if (t != null && !mem_req_write)
          memory_read(t, mem_req_addr, int'(mem_req_htid));
        if (t != null && mem_req_write)
          memory_write_done(t);
      end
      if (mem_wdat_valid && mem_wdat_ready) begin
        moved = 1;
        memory_write_done(m.mem_write_data(int'(mem_wdat_htid), mem_wdat_beat, mem_wdat_data));
      end

      // Snoops
      for (int k = 0; k < 3; k++)
        if (snp_valid[k] && snp_ready[k]) begin
          ha_txn t;
          moved = 1;
          snoop_transfers[k]++;
          t = m.snoop(k, snp_type[k], snp_addr[k], int'(snp_htid[k]));
          if (t != null)
            socket_snooped(k, t);
        end

      // Responses to the mesh
      if (mesh_rsp_valid && mesh_rsp_ready) begin
        ha_txn t;
        moved = 1;
        if (beat1_htid >= 0 && (mesh_rsp_beat != 1 || int'(mesh_rsp_htid) != beat1_htid))
          bench_error($sformatf("beat 1 of htid %0d does not follow its beat 0 (got htid %0d beat %0d)", beat1_htid,
                                mesh_rsp_htid, mesh_rsp_beat));
        beat1_htid = -1;
        t = m.mesh_response(mesh_rsp_opcode, mesh_rsp_dst, mesh_rsp_tag, int'(mesh_rsp_htid), mesh_rsp_beat,
                            mesh_rsp_data);
        if (t != null && t.is_read() && mesh_rsp_beat == 0)
          beat1_htid = int'(mesh_rsp_htid);
        if (t != null && (!t.is_read() || mesh_rsp_beat == 1)) begin
          requester_done(t, mesh_rsp_opcode);
          if (t.is_read() && measure_lines)
            line_cycles.push_back(cycle);
        end
      end
    end

    // Input transfers
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_valid[c] && !in_ready[c])
        stall_cycles[c]++;
      if (in_valid[c] && in_ready[c] && current[c] != null) begin
        transfers[c]++;
        delivered(c, current[c]);
        current_beat[c]++;
        if (current_beat[c] >= current[c].beats)
          current[c] = null;
        moved = 1;
      end
    end
    if (mesh_req_valid && !mesh_req_ready)
      request_stalls++;
    if (mesh_req_valid && mesh_req_ready && requests.size() > 0) begin
      req_item item;
      item = requests.pop_front();
      item.accepted = 1;
      item.accept_cycle = cycle;
      item.t = m.accept_flit(item.flit, item.ack_delay, item.expect_snoop, item.case_name);
      if (item.t != null)
        item.t.write_after = item.write_after;
      if (item.expect_reject && item.t != null)
        bench_error($sformatf("flit for line %h with a fault was accepted as good by the model", item.flit[39:0]));
      if (!item.expect_reject && item.t == null)
        bench_error("bench sent a faulty flit by mistake");
      if (probe_on && item.flit[39:0] == probe_addr)
        probe_accept = cycle;
    end

    // New random traffic
    if (traffic_on && peers_live && requests.size() < traffic_depth && chance(traffic_rate))
      traffic_one();

    // Drive input channels
    for (int c = 0; c < CHANNELS; c++) begin
      if (!(in_valid[c] && !in_ready[c])) begin
        if (current[c] == null) begin
          channel_queue pending;
          int index;
          pending = queue[c];
          index = pending.first_due(cycle);
          if (index >= 0 && !chance(gap_pct[c])) begin
            current[c] = pending.items[index];
            pending.take(index);
            m.note($sformatf("channel %0d presents htid %0d", c, current[c].htid));
            current_beat[c] = 0;
          end
        end
        if (current[c] != null && (current_beat[c] == 0 || !chance(gap_pct[c])) && !second_held(c)) begin
          in_valid[c] <= 1;
          in_htid[c] <= 6'(current[c].htid);
          in_kind[c] <= current[c].kind;
          in_beat[c] <= 1'(current[c].first_beat + current_beat[c]);
          in_data[c] <= current[c].data[current_beat[c]];
        end
        else
          in_valid[c] <= 0;
      end
    end
    if (!(mesh_req_valid && !mesh_req_ready)) begin
      if (requests.size() > 0 && !chance(request_gap_pct)) begin
        mesh_req_valid <= 1;
        mesh_req_flit <= requests[0].flit;
      end
      else
        mesh_req_valid <= 0;
    end

    // Drive output readies
    mesh_rsp_ready <= chance(rsp_ready_pct);
    mem_req_ready <= chance(mem_req_ready_pct);
    mem_wdat_ready <= chance(wdat_ready_pct);
    for (int k = 0; k < 3; k++)
      snp_ready[k] <= chance(snp_ready_pct) && !snp_hold[k];

    // Watchdogs
    if (moved || m.incomplete() == 0)
      last_progress = cycle;
    if (peers_live && cycle - last_progress > 4000)
      finish_fail($sformatf("no transfer for 4000 cycles with %0d requests open", m.incomplete()));
    if (cycle > max_cycles)
      finish_fail($sformatf("watchdog: test still running after %0d cycles", max_cycles));
    if (m.errors > 40)
      finish_fail("too many mismatches");
    if (cycle % 5000 == 0)
      $display("[%0d] progress: accepted %0d, lines %0d, open %0d, checks %0d, mismatches %0d", cycle, m.accepted,
               m.lines_delivered, m.incomplete(), m.checks, m.errors);
  end

  // APB master

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error, output int waits, output bit aborted);
    aborted = 0;
    waits = 0;
    rdata = '0;
    error = 0;
    @(pclk_sampled);
    while (!presetn_seen || !presetn)
      @(pclk_sampled);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(pclk_sampled);
    apb_penable <= 1;
    forever begin
      @(pclk_sampled);
      if (!presetn_seen) begin
        aborted = 1;
        break;
      end
      if (apb_ready_seen)
        break;
      waits++;
      if (waits > 40) begin
        bench_error($sformatf("APB access to 0x%03h did not complete in 40 pclk cycles", addr));
        aborted = 1;
        break;
      end
    end
    rdata = apb_data_seen;
    error = apb_error_seen;
    apb_psel <= 0;
    apb_penable <= 0;
    if (write && !error && !aborted && addr[11:2] == REG_CTRL[11:2])
      m.set_hint_en(wdata[0]);
  endtask

  function automatic bit pclk_register(bit [11:0] addr);
    return addr[11:2] == REG_ID[11:2] || addr[11:2] == REG_CTRL[11:2] || addr[11:2] == REG_STATUS[11:2];
  endfunction

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    int waits;
    bit aborted;
    apb_access(0, addr, 0, data, error, waits, aborted);
    if (pclk_register(addr) && waits != 1)
      bench_error($sformatf("APB read of pclk register 0x%03h took %0d wait states, not one", addr, waits));
    if (error && data != 0)
      bench_error($sformatf("APB read of 0x%03h with pslverr returned 0x%08h, not zero", addr, data));
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, output bit error);
    int waits;
    bit aborted;
    bit [31:0] unused;
    apb_access(1, addr, data, unused, error, waits, aborted);
    if (pclk_register(addr) && waits != 1)
      bench_error($sformatf("APB write of pclk register 0x%03h took %0d wait states, not one", addr, waits));
  endtask

  task automatic apb_expect(input bit [11:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error)
      bench_error($sformatf("APB read of %s (0x%03h) gave pslverr", name, addr));
    else if (data != expected)
      bench_error($sformatf("APB %s (0x%03h) reads 0x%08h, the bench expects 0x%08h", name, addr, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input bit [11:0] addr, input string name);
    bit [31:0] data;
    bit error;
    if (write)
      apb_write(addr, 32'hFFFF_FFFF, error);
    else
      apb_read(addr, data, error);
    if (!error)
      bench_error($sformatf("APB %s of %s (0x%03h) completed without pslverr", write ? "write" : "read", name, addr));
  endtask

  // The first access after presetn may wait while the APB logic leaves reset
  task automatic apb_first_access(string when);
    bit [31:0] data;
    bit error;
    int waits;
    bit aborted;
    apb_access(0, REG_ID, 0, data, error, waits, aborted);
    $display("[%0d] first APB access %s: %0d wait states", cycle, when, waits);
    if (error || aborted || data != ID_VALUE)
      bench_error($sformatf("first APB access %s: pslverr %0d data 0x%08h", when, error, data));
  endtask

  task automatic check_counters(string when);
    $display("[%0d] counters %s: accepted %0d rejected %0d broadcast %0d suppressed %0d forwarded %0d conflict %0d dropped %0d",
             cycle, when, m.accepted, m.rejected, m.broadcasts, m.suppressed, m.forwarded, m.conflicts, m.dropped);
    apb_expect(REG_ACCEPTED, m.accepted, "ACCEPTED");
    apb_expect(REG_REJECTED, m.rejected, "REJECTED");
    apb_expect(REG_BROADCAST, m.broadcasts, "BROADCAST");
    apb_expect(REG_SUPPRESSED, m.suppressed, "SUPPRESSED");
    apb_expect(REG_FORWARDED, m.forwarded, "FORWARDED");
    apb_expect(REG_CONFLICT, m.conflicts, "CONFLICT");
    apb_expect(REG_DROPPED, m.dropped, "DROPPED");
    check_error_capture();
  endtask

  task automatic check_error_capture();
    bit [31:0] info;
    info = m.err_valid ? {1'b1, 21'b0, 2'(m.err_kind), m.err_addr[39:32]} : 32'b0;
    apb_expect(REG_ERR_ADDR_LO, m.err_valid ? m.err_addr[31:0] : 32'b0, "ERR_ADDR_LO");
    apb_expect(REG_ERR_INFO, info, "ERR_INFO");
  endtask

  // Sequence helpers

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic begin_case(string name);
    current_case = name;
    $display("[%0d] CASE %s", cycle, name);
  endtask

  function automatic bit channels_empty();
    bit empty;
    empty = requests.size() == 0;
    for (int c = 0; c < CHANNELS; c++)
      empty &= queue[c].items.size() == 0 && current[c] == null && !in_valid[c];
    return empty;
  endfunction

  // Wait until every request is finished and the block has been idle long enough to close every entry
  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    while (m.incomplete() != 0 || !channels_empty()) begin
      cycles(1);
      if (cycle - start > limit) begin
        bench_error($sformatf("drain: %0d requests still open after %0d cycles", m.incomplete(), limit));
        foreach (m.open_txns[i])
          if (!m.open_txns[i].complete)
            $display("  open: %s snooped %b answered %b mem beats %0d rsp beats %0d ack %0d", m.open_txns[i].name(),
                     m.open_txns[i].snooped, m.open_txns[i].answered, m.open_txns[i].mem_beats_sent,
                     m.open_txns[i].rsp_beats, m.open_txns[i].ack_sent);
        finish_fail("drain timed out");
      end
    end
    cycles(64);
    m.settle();
  endtask

  task automatic wait_active(req_item item, int limit = 2000);
    longint start;
    start = cycle;
    while (item.t == null || item.t.htid < 0) begin
      cycles(1);
      if (cycle - start > limit)
        finish_fail($sformatf("request for line %h never became active", item.flit[39:0]));
    end
  endtask

  task automatic wait_until_answered(req_item item, int limit = 2000);
    longint start;
    start = cycle;
    wait_active(item, limit);
    while (item.t.answered != item.t.snooped || item.t.snooped == 0) begin
      cycles(1);
      if (cycle - start > limit)
        finish_fail($sformatf("snoops of %s never answered", item.t.name()));
    end
  endtask

  task automatic wait_for_ack_point(req_item item, int limit = 3000);
    longint start;
    start = cycle;
    wait_active(item, limit);
    while (!(item.t.rsp_beats == 2 && item.t.mem_beats_sent == 2 && item.t.answered == item.t.snooped
             && (item.t.fwd_agent == 0 || item.t.fwd_beats_sent == 2))) begin
      cycles(1);
      if (cycle - start > limit)
        finish_fail($sformatf("%s never reached its acknowledge", item.t.name()));
    end
  endtask

  function automatic void default_peers();
    rsp_ready_pct = 100;
    snp_ready_pct = 100;
    mem_req_ready_pct = 100;
    wdat_ready_pct = 100;
    mem_latency_min = 8;
    mem_latency_max = 20;
    wack_latency_min = 4;
    wack_latency_max = 12;
    for (int a = 0; a < 4; a++) begin
      rsp_latency_min[a] = 3;
      rsp_latency_max[a] = 20;
      dat_latency_min[a] = 3;
      dat_latency_max[a] = 24;
    end
    ack_latency_min = 1;
    ack_latency_max = 6;
    write_pct = 60;
    for (int c = 0; c < CHANNELS; c++)
      gap_pct[c] = 0;
    request_gap_pct = 0;
  endfunction

  // Core reset at its minimum length, with the peers reset alongside
  task automatic core_pulse(real length_ns, bit access_after, bit exact = 0);
    realtime start;
    real minimum;
    minimum = 40.0 > 16 * core_period ? 40.0 : 16 * core_period;
    if (length_ns < minimum)
      length_ns = minimum;
    if (!exact)
      #(0.001 * $urandom_range(int'(core_period * 1000.0) - 1));
    start = $realtime;
    core_rst_n = 0;
    core_fall = cycle;
    peers_live = 0;
    traffic_on = 0;
    walk_seen = 0;
    clear_peers();
    m.core_reset();
    if (access_after) begin
      cycles(4);
      inject(CH_ACK, pick(0, 39));
      for (int k = 0; k < 3; k++) begin
        inject(CH_RSP + k, pick(0, 39), RSP_I);
        inject(CH_DAT + k, pick(0, 39), 0, 0);
      end
      inject(CH_RDAT, pick(0, 39), 0, 0);
      inject(CH_WACK, pick(0, 39));
      void'(send(0, OP_RD_SHARED, fresh_line()));
    end
    #(length_ns - ($realtime - start));
    core_rst_n = 1;
    core_rise = cycle;
    peers_live = 1;
    last_progress = cycle;
    $display("[%0d] core_rst_n released after %0.3f ns", cycle, $realtime - start);
  endtask

  task automatic apb_pulse();
    realtime start;
    start = $realtime;
    presetn = 0;
    apb_fall = pclk_cycle;
    apb_psel <= 0;
    apb_penable <= 0;

    // The default can reach the core in any cycle until the APB logic has entered reset, reloaded CTRL and passed
    // it through the core synchronizer, so no read is judged on HINT_EN over that span
    m.set_hint_en(1, int'($ceil(4.0 * pclk_period / core_period)) + 4);
    #(4 * pclk_period);
    presetn = 1;
    apb_rise = pclk_cycle;
    $display("[%0d] presetn released after %0.3f ns", cycle, $realtime - start);
  endtask

  // Bring the core out of reset and wait for the hint walk
  task automatic start_core();
    longint start;
    start = cycle;
    while (!mesh_req_ready) begin
      @(posedge core_clk);
      if (cycle - start > 400)
        finish_fail("mesh_req_ready never rose after reset");
    end
    peers_live = 1;
    last_progress = cycle;
  endtask

  // Print what is open, to locate a hang
  function automatic void show_state();
    int shown;
    $display("[%0d] stalls: ack %0d rsp %0d/%0d/%0d dat %0d/%0d/%0d rdat %0d wack %0d", cycle, stall_cycles[0],
             stall_cycles[1], stall_cycles[2], stall_cycles[3], stall_cycles[4], stall_cycles[5], stall_cycles[6],
             stall_cycles[7], stall_cycles[8]);
    $display("[%0d] transfers: ack %0d rsp %0d/%0d/%0d dat %0d/%0d/%0d rdat %0d wack %0d; queued rdat %0d ack %0d",
             cycle, transfers[0], transfers[1], transfers[2], transfers[3], transfers[4], transfers[5], transfers[6],
             transfers[7], transfers[8], queue[CH_RDAT].items.size(), queue[CH_ACK].items.size());
    $display("  outputs: mesh_rsp valid %0d ready %0d, mem_req valid %0d ready %0d, mem_wdat valid %0d ready %0d",
             mesh_rsp_valid, mesh_rsp_ready, mem_req_valid, mem_req_ready, mem_wdat_valid, mem_wdat_ready);
    for (int c = 0; c < CHANNELS; c++)
      if (queue[c].items.size() > 0 || current[c] != null)
        $display("  channel %0d: %0d queued, first due %0d, current %s, valid %0d ready %0d", c, queue[c].items.size(),
                 queue[c].items.size() > 0 ? queue[c].items[0].due : -1, current[c] == null ? "none" : "held", in_valid[c],
                 in_ready[c]);
    shown = 0;
    foreach (m.open_txns[i])
      if (!m.open_txns[i].complete && shown < 8) begin
        shown++;
        $display("  open: %s snooped %b answered %b forwarded beats %0d memory reads %0d beats %0d writes %0d write beats %0d wack %0d response beats %0d ack %0d",
                 m.open_txns[i].name(), m.open_txns[i].snooped, m.open_txns[i].answered, m.open_txns[i].fwd_beats_sent,
                 m.open_txns[i].mem_reads, m.open_txns[i].mem_beats_sent, m.open_txns[i].mem_writes,
                 m.open_txns[i].wdat_beats, m.open_txns[i].wack_sent, m.open_txns[i].rsp_beats, m.open_txns[i].ack_sent);
      end
  endfunction

  task automatic finish_fail(string reason);
    if (finished)
      return;
    finished = 1;
    show_state();
    $display("BENCH FAIL %s at cycle %0d (%0.3f ns)", reason, cycle, $realtime);
    $finish;
  endtask

  task automatic finish_test();
    if (finished)
      return;
    m.final_checks();
    $display("[%0d] summary: %0d checks, %0d accepted, %0d lines, hint predictions %0d checked %0d free, suppressed %0d",
             cycle, m.checks, m.accepted, m.lines_delivered, m.hint_predicted, m.hint_free, m.suppress_seen);
    $display("[%0d] input stalls: ack %0d rsp %0d/%0d/%0d dat %0d/%0d/%0d rdat %0d wack %0d req %0d", cycle,
             stall_cycles[0], stall_cycles[1], stall_cycles[2], stall_cycles[3], stall_cycles[4], stall_cycles[5],
             stall_cycles[6], stall_cycles[7], stall_cycles[8], request_stalls);
    finished = 1;
    if (m.errors != 0)
      $display("BENCH FAIL %0d mismatches", m.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Make a remote socket own a line in M
  task automatic make_dirty(int agent, addr_t addr);
    void'(send(agent, OP_RD_OWN, addr, -1, -1, 1));
    drain();
  endtask

  // Tests

  task automatic test_workload();
    int window_start;
    int window_end;
    real per_line;
    begin_case("workload");
    make_pool(1024, 64);
    traffic_local_pct = 55;
    traffic_own_pct = 35;
    traffic_writebacks = 0;
    traffic_same_line = 0;
    traffic_depth = 3;
    traffic_rate = 100;
    mem_latency_min = 8;
    mem_latency_max = 16;
    for (int a = 1; a < 4; a++) begin
      rsp_latency_min[a] = 4;
      rsp_latency_max[a] = 28;
      dat_latency_min[a] = 4;
      dat_latency_max[a] = 32;
    end
    ack_latency_min = 1;
    ack_latency_max = 4;
    write_pct = 70;
    measure_lines = 1;
    traffic_on = 1;
    cycles(14000);
    traffic_on = 0;
    measure_lines = 0;
    drain();
    window_start = 1000;
    window_end = line_cycles.size() - 200;
    if (window_end - window_start < 1000)
      bench_error($sformatf("workload delivered only %0d lines", line_cycles.size()));
    else begin
      per_line = real'(line_cycles[window_end] - line_cycles[window_start]) / real'(window_end - window_start);
      $display("[%0d] workload: %0d lines, window of %0d lines over %0d cycles", cycle, line_cycles.size(),
               window_end - window_start, line_cycles[window_end] - line_cycles[window_start]);
      $display("FIGURE cycles_per_line %0.3f", per_line);
      if (per_line > 2.0)
        bench_error($sformatf("workload needs %0.3f cycles per line, above 2.0", per_line));
    end
    if (m.suppressed == 0 || m.forwarded == 0)
      bench_error($sformatf("workload had %0d suppressions and %0d forwarded lines", m.suppressed, m.forwarded));
    check_counters("after the workload");
  endtask

  task automatic test_burst();
    req_item items[$];
    real per_request;
    begin_case("burst");
    for (int round = 0; round < 3; round++) begin
      items.delete();
      for (int i = 0; i < 32; i++)
        items.push_back(send(i % 4, i % 3 == 0 ? OP_RD_OWN : OP_RD_SHARED, fresh_line()));
      while (!items[31].accepted)
        cycles(1);
      per_request = real'(items[31].accept_cycle - items[0].accept_cycle + 1) / 32.0;
      $display("[%0d] burst %0d: 32 requests accepted in %0d cycles", cycle, round,
               items[31].accept_cycle - items[0].accept_cycle + 1);
      if (round == 0)
        $display("FIGURE cycles_per_request_peak %0.3f", per_request);
      if (per_request > 1.0)
        bench_error($sformatf("burst took %0.3f cycles per request, above 1.0", per_request));
      drain();
    end
    check_counters("after the bursts");
  endtask

  task automatic test_latency();
    int worst_mem;
    int worst_snp;
    begin_case("latency");
    worst_mem = 0;
    worst_snp = 0;
    for (int i = 0; i < 12; i++) begin
      req_item item;
      probe_addr = fresh_line();
      probe_accept = -1;
      probe_mem = -1;
      probe_snp = -1;
      probe_on = 1;
      item = send(i % 4, i % 2 ? OP_RD_OWN : OP_RD_SHARED, probe_addr, -1, 1);
      drain();
      probe_on = 0;
      $display("[%0d] single read %0d: memory latency %0d, snoop latency %0d", cycle, i, probe_mem, probe_snp);
      if (probe_mem < 0 || probe_snp < 0)
        bench_error("single read without a memory command or snoop");
      if (probe_mem > worst_mem)
        worst_mem = probe_mem;
      if (probe_snp > worst_snp)
        worst_snp = probe_snp;

      // Repeat the line from the LLC, which hits the hint and is suppressed
      if (i % 4 == 0) begin
        probe_accept = -1;
        probe_mem = -1;
        probe_on = 1;
        void'(send(0, OP_RD_SHARED, probe_addr, -1, i % 8 == 0 ? 0 : -1));
        drain();
        probe_on = 0;
        $display("[%0d] repeated read %0d: memory latency %0d", cycle, i, probe_mem);
        if (probe_mem > worst_mem)
          worst_mem = probe_mem;
      end
    end
    $display("FIGURE mem_latency_cycles %0d", worst_mem);
    $display("FIGURE snoop_latency_cycles %0d", worst_snp);
    if (worst_mem > 4)
      bench_error($sformatf("memory latency %0d above 4", worst_mem));
    if (worst_snp > 5)
      bench_error($sformatf("snoop latency %0d above 5", worst_snp));
    check_counters("after the latency run");
  endtask

  task automatic case_same_line();
    addr_t addr;
    begin_case("same_line_order");
    for (int round = 0; round < 4; round++) begin
      addr = fresh_line();
      void'(send(1, OP_RD_OWN, addr, -1, -1, 1));
      void'(send(2, OP_RD_SHARED, addr));
      void'(send(3, OP_RD_OWN, addr, -1, -1, 1));
      void'(send(0, OP_RD_OWN, addr, 30));
      cycles(pick(0, 20));
    end
    drain();
  endtask

  task automatic case_siblings();
    req_item first;
    req_item second;
    addr_t line0;
    begin_case("sector_siblings");
    line0 = fresh_sector();
    first = send(0, OP_RD_SHARED, line0, 150, 1);
    second = send(0, OP_RD_SHARED, line0 | 40'h1, 2, 1);
    wait_active(second);
    if (first.t == null || first.t.complete)
      bench_error("the second line of a sector did not become active while the first was open");
    drain();

    // Either order of the two hint writes is allowed, so only the last read has a fixed outcome
    void'(send(0, OP_RD_SHARED, line0, -1, -1, 0, "sector_siblings_bit0"));
    drain();
    void'(send(0, OP_RD_SHARED, line0 | 40'h1, -1, -1, 0, "sector_siblings_bit1"));
    drain();
    void'(send(0, OP_RD_SHARED, line0, -1, 0, 0, "sector_siblings_clear"));
    drain();
    void'(send(0, OP_RD_SHARED, line0 | 40'h1, -1, 0, 0, "sector_siblings_clear_line1"));
    drain();
  endtask

  // Replacement in a full hint set, then two ways that hold one sector
  task automatic case_hint_ways();
    bit [7:0] sets[2];
    addr_t first[8];
    addr_t second[8];
    addr_t sector;
    addr_t step_addr[$];
    int step_agent[$];
    int step_expect[$];
    bit step_overlap[$];
    sets = '{8'h5A, 8'hA5};
    foreach (sets[s]) begin
      begin_case($sformatf("hint_round_robin set=%02h", sets[s]));
      for (int i = 0; i < 8; i++) begin
        first[i] = fresh_sector(sets[s]);
        second[i] = fresh_sector(sets[s]);
      end
      sector = fresh_sector(sets[s]);
      step_addr.delete();
      step_agent.delete();
      step_expect.delete();
      step_overlap.delete();

      // Fill the invalid ways, then hit each of them
      for (int i = 0; i < 16; i++) begin
        step_addr.push_back(first[i % 8]);
        step_agent.push_back(0);
        step_expect.push_back(i < 8);
        step_overlap.push_back(0);
      end

      // Replace every way through eight more misses, then hit the new sectors and miss the old ones
      for (int i = 0; i < 24; i++) begin
        step_addr.push_back(i < 16 ? second[i % 8] : first[i % 8]);
        step_agent.push_back(0);
        step_expect.push_back(i < 8 || i >= 16);
        step_overlap.push_back(0);
      end

      // Two misses for one sector in flight together take two ways, and a hit on both merges them into the
      // lower way and frees the other, which the next miss then takes
      step_addr = {step_addr, sector, sector | 40'h1, sector | 40'h1, fresh_sector(sets[s])};
      step_agent = {step_agent, 0, 0, 1, 0};
      step_expect = {step_expect, 1, 1, 1, 1};
      step_overlap = {step_overlap, 1, 0, 0, 0};
      for (int i = 2; i < 8; i++) begin
        step_addr.push_back(first[i]);
        step_agent.push_back(0);
        step_expect.push_back(0);
        step_overlap.push_back(0);
      end

      // Run the steps one request at a time, except where two must overlap
      foreach (step_addr[i]) begin
        void'(send(step_agent[i], OP_RD_SHARED, step_addr[i], -1, step_expect[i], 0,
                   $sformatf("hint set=%02h step %0d", sets[s], i)));
        if (!step_overlap[i])
          drain();
      end
    end
  endtask

  task automatic case_r1();
    for (int fillers = 6; fillers <= 14; fillers++) begin
      addr_t line0;
      addr_t line1;
      int set;
      set = 32 + fillers * 7;
      begin_case($sformatf("r1_duplicate_ways (Murphi P2) fillers=%0d", fillers));
      line0 = fresh_sector(set);
      line1 = line0 | 40'h1;
      void'(send(0, OP_RD_SHARED, line0, 60, 1));
      void'(send(0, OP_RD_SHARED, line1, 2, 1));
      drain();
      void'(send(1, OP_RD_SHARED, line1));
      drain();
      for (int i = 0; i < fillers; i++)
        void'(send(0, OP_RD_SHARED, fresh_sector(set)));
      drain();
      void'(send(0, OP_RD_OWN, line1, -1, 1));
      drain();
    end
  endtask

  task automatic case_writeback_race();
    addr_t addr;
    req_item writeback;
    begin_case("writeback_race");
    addr = fresh_line();
    make_dirty(1, addr);
    void'(send(2, OP_RD_SHARED, addr, 40));
    writeback = send(1, OP_WB_DIRTY, addr);
    drain();
    if (writeback.t.fwd_agent != 0 || writeback.t.mem_writes != 0)
      bench_error("writeback race: the pull found data or memory was written");
  endtask

  task automatic case_conflict();
    addr_t addr;
    int earlier;
    begin_case("conflict_race");
    earlier = m.conflicts;
    for (int i = 0; i < 3; i++) begin
      addr = fresh_line();
      void'(send(1 + i % 3, OP_RD_OWN, addr, 30, -1, 1));
      void'(send(1 + (i + 1) % 3, OP_RD_SHARED, addr));
      drain();
    end
    if (m.conflicts - earlier < 3)
      bench_error($sformatf("conflict race produced %0d RspCnflt", m.conflicts - earlier));
  endtask

  task automatic case_r4();
    for (int offset = -3; offset <= 8; offset++) begin
      addr_t addr;
      req_item first;
      begin_case($sformatf("r4_ack_meets_request (Murphi P1) offset=%0d", offset));
      addr = fresh_line();
      first = send(1, OP_RD_SHARED, addr, -2);
      wait_for_ack_point(first);
      cycles(4);
      if (offset < 0) begin
        void'(send(2, OP_RD_SHARED, addr));
        cycles(-offset);
        send_ack(first.t);
      end
      else begin
        send_ack(first.t);
        cycles(offset);
        void'(send(2, OP_RD_SHARED, addr));
      end
      drain();
    end
  endtask

  task automatic case_r2();
    addr_t addr;
    req_item forwarded;
    begin_case("r2_late_memory_data (Murphi M5)");
    addr = fresh_line();
    make_dirty(1, addr);
    mem_latency_once[addr] = 300;
    forwarded = send(2, OP_RD_SHARED, addr, 1);
    for (int i = 0; i < 90; i++) begin
      void'(send(0, OP_RD_SHARED, fresh_line()));
      cycles(pick(1, 4));
    end
    drain();
    if (forwarded.t.fwd_agent == 0)
      bench_error("r2: the line was not forwarded");
  endtask

  task automatic case_r3();
    addr_t addrs[$];
    begin_case("r3_writeback_closes");
    for (int i = 0; i < 3; i++) begin
      addr_t addr;
      addr = fresh_line();
      make_dirty(1 + i, addr);
      void'(send(1 + i, OP_WB_DIRTY, addr));
      void'(send(1 + (i + 1) % 3, OP_RD_OWN, addr));
      void'(send(0, OP_RD_SHARED, addr));
      drain();
    end
    begin_case("r3_writeback_flood");
    for (int i = 0; i < 48; i++) begin
      addr_t addr;
      addr = fresh_line();
      addrs.push_back(addr);
      void'(send(1 + i % 3, OP_RD_OWN, addr, -1, -1, 1));
    end
    drain();
    for (int i = 0; i < 48; i++)
      void'(send(1 + i % 3, OP_WB_DIRTY, addrs[i]));
    drain();
    for (int i = 0; i < 40; i++)
      void'(send(0, OP_RD_SHARED, addrs[i]));
    drain();
  endtask

  task automatic case_inherited_hint();
    addr_t line0;
    addr_t line1;
    req_item first;
    req_item writeback;
    begin_case("inherited_hint");
    line0 = fresh_sector();
    line1 = line0 | 40'h1;
    void'(send(1, OP_RD_OWN, line0, -1, 1, 1));
    drain();
    void'(send(0, OP_RD_SHARED, line1, -1, 1));
    drain();
    first = send(3, OP_RD_SHARED, line0, 100);
    writeback = send(1, OP_WB_DIRTY, line0);
    void'(send(0, OP_RD_SHARED, line0, -1, 1, 0, "inherited_hint_waiter"));
    wait_until_answered(first);
    rsp_latency_min[1] = 300;
    rsp_latency_max[1] = 300;
    wait_active(writeback);
    cycles(10);
    void'(send(2, OP_RD_SHARED, line1, 1));
    drain();
    rsp_latency_min[1] = 3;
    rsp_latency_max[1] = 20;
    void'(send(0, OP_RD_OWN, line1, -1, 1, 0, "inherited_hint_sibling_read"));
    drain();
  endtask

  task automatic case_order();
    addr_t addr;
    begin_case("order_data_before_response (Murphi M4)");
    addr = fresh_line();
    make_dirty(2, addr);
    rsp_latency_min[2] = 150;
    rsp_latency_max[2] = 150;
    dat_latency_min[2] = 1;
    dat_latency_max[2] = 1;
    void'(send(0, OP_RD_SHARED, addr));
    drain();
    begin_case("order_response_before_data");
    addr = fresh_line();
    make_dirty(2, addr);
    rsp_latency_min[2] = 1;
    rsp_latency_max[2] = 1;
    dat_latency_min[2] = 150;
    dat_latency_max[2] = 150;
    void'(send(3, OP_RD_OWN, addr));
    drain();
    default_peers();
  endtask

  // Counterexamples of the protocol models, replayed with every rule in force
  task automatic case_murphi();
    addr_t addr;
    addr_t line0;
    addr_t line1;
    req_item first;
    req_item waiter;
    req_item writeback;
    req_item reader;

    begin_case("murphi_m1_remote_behind_local");
    addr = fresh_line();
    first = send(0, OP_RD_SHARED, addr);
    drain();
    void'(send(1, OP_RD_OWN, addr, -1, -1, 1));
    drain();
    if (m.line(addr).state[0] != ST_I)
      bench_error("m1: the LLC kept its copy after a remote RdOwn");

    begin_case("murphi_m2_local_eviction");
    addr = fresh_line();
    void'(send(0, OP_RD_OWN, addr, -1, -1, 1));
    drain();
    m.local_writeback(addr);
    m.line(addr).state[0] = ST_I;
    void'(send(2, OP_RD_SHARED, addr));
    drain();

    begin_case("murphi_m3_inherited_sibling");
    line0 = fresh_sector();
    line1 = line0 | 40'h1;
    void'(send(0, OP_RD_SHARED, line1, -1, 1));
    drain();
    first = send(1, OP_RD_SHARED, line0, 150);
    wait_for_ack_point(first);
    waiter = send(2, OP_RD_SHARED, line1, 2);
    while (waiter.t == null || !waiter.t.complete)
      cycles(1);
    void'(send(0, OP_RD_OWN, line0));
    drain();
    void'(send(1, OP_RD_SHARED, line1, -1, 1, 0, "murphi_m3_final_read"));
    drain();

    // The LLC read waits behind a WbDirty whose pull finds no data, and must still snoop the new owner
    begin_case("murphi_m8_empty_pull");
    addr = fresh_sector() | 40'h1;
    first = send(1, OP_RD_OWN, addr, 80, -1, 1);
    waiter = send(2, OP_RD_SHARED, addr, 40);
    wait_for_ack_point(first);
    writeback = send(1, OP_WB_DIRTY, addr);
    wait_until_answered(waiter);
    rsp_latency_min[1] = 150;
    rsp_latency_max[1] = 150;
    wait_active(writeback);
    reader = send(0, OP_RD_SHARED, addr, -1, 1, 0, "murphi_m8_local_read");
    drain();
    rsp_latency_min[1] = 3;
    rsp_latency_max[1] = 20;
    if (waiter.t.fwd_agent != 1 || writeback.t.fwd_agent != 0 || reader.t.fwd_agent != 2)
      bench_error($sformatf("m8: forwarded by socket %0d, %0d and %0d, expected 1, none and 2", waiter.t.fwd_agent,
                            writeback.t.fwd_agent, reader.t.fwd_agent));
    if (reader.t.accept_cycle >= writeback.t.complete_cycle)
      bench_error("m8: the LLC read was accepted after the WbDirty had finished");

    for (int offset = 0; offset <= 12; offset += 2) begin
      begin_case($sformatf("murphi_p4_word_at_write offset=%0d", offset));
      line0 = fresh_sector();
      line1 = line0 | 40'h1;
      first = send(1, OP_RD_SHARED, line1, 40);
      waiter = send(0, OP_RD_OWN, line1);
      wait_active(waiter);
      cycles(offset);
      void'(send(2, OP_RD_SHARED, line0, 1));
      drain();
      void'(send(0, OP_RD_OWN, line0, -1, 1, 0, "murphi_p4_final_read"));
      drain();
    end

    begin_case("murphi_p5_full_tracker");
    addr = fresh_line();
    for (int i = 0; i < 46; i++)
      void'(send(1 + i % 3, OP_RD_SHARED, addr));
    drain(30000);
  endtask

  task automatic test_races();
    case_hint_ways();
    case_same_line();
    case_siblings();
    case_writeback_race();
    case_conflict();
    case_r4();
    case_r2();
    case_r3();
    case_inherited_hint();
    case_order();
    case_r1();
    case_murphi();
    check_counters("after the races");
  endtask

  // Duplicate ways merged by a hint write from the second write slot. A write picked in the cycle after another
  // finds slot 0 still full and takes slot 1.
  task automatic test_hint_slots();
    // Start from a walked hint, so that every round fills invalid ways from way 0
    begin_case("hint_slots_reset");
    core_pulse(0.0, 0);
    start_core();
    for (int round = 0; round < 4; round++) begin
      int set;
      int gap;
      addr_t line0;
      addr_t line1;
      set = 17 + 60 * round;
      gap = round % 2;
      begin_case($sformatf("hint_slot_one set=%02h gap=%0d", set, gap));

      // Fill the eight ways of the set, one miss at a time
      for (int i = 0; i < 8; i++) begin
        void'(send(0, OP_RD_SHARED, fresh_sector(set)));
        drain();
      end

      // Take ways 0 and 1 for one sector with two misses in flight together
      line0 = fresh_sector(set);
      line1 = line0 | 40'h1;
      void'(send(0, OP_RD_SHARED, line0));
      void'(send(0, OP_RD_SHARED, line1));
      drain();

      // Answer a read of another set and the merging read after one fixed delay, so that their hint writes fall
      // due a cycle or two apart
      for (int a = 1; a < 4; a++) begin
        rsp_latency_min[a] = 12;
        rsp_latency_max[a] = 12;
      end
      void'(send(0, OP_RD_SHARED, fresh_sector(set ^ 8'h80)));
      cycles(gap);
      void'(send(1, OP_RD_SHARED, line1, -1, 1, 0, "hint_slot_one_merge"));
      drain();
      default_peers();

      // Miss seven times. With way 1 invalidated they fill ways 1 to 7, but with way 1 left valid they evict the
      // merged way 0 and leave way 1 with line 1's bit clear.
      for (int i = 0; i < 7; i++) begin
        void'(send(0, OP_RD_SHARED, fresh_sector(set)));
        drain();
      end

      // Socket 1 holds line 1, so the LLC's read must snoop it
      void'(send(0, OP_RD_OWN, line1, -1, 1, 0, "hint_slot_one_final_read"));
      drain();
    end
    check_counters("after the hint slot cases");
    case_waiter_ways();
    check_counters("after the waiter way cases");
  endtask

  // Hold a read of a set other than the given one open, until the case sends its acknowledge
  function automatic req_item hold_entry(bit [7:0] avoid, ref int count);
    count++;
    return send(0, OP_RD_SHARED, fresh_sector(8'(avoid + 1 + count % 255)), -2);
  endfunction

  // A read that waits behind a read of its line takes over that entry's invalidate vector with its word, and its
  // hint write must clear no other way of the set. Every entry is held open but the two that a round frees, so the
  // waiter of round k can only take entry k, whatever the pick order.
  task automatic case_waiter_ways();
    bit [7:0] set;
    addr_t others[7];
    addr_t line0;
    req_item held[TRACKER_DEPTH];
    req_item fresh[$];
    req_item first;
    req_item waiter;
    int count;
    int other;
    fresh_core("waiter_ways_reset");
    max_cycles = cycle + 30000;
    write_pct = 0;
    set = 8'h3C;

    // Fill ways 0 to 6 of the set, one miss at a time, so that the waiters' line takes way 7
    begin_case("waiter_ways_fill");
    foreach (others[i]) begin
      others[i] = fresh_sector(set);
      void'(send(0, OP_RD_SHARED, others[i]));
      drain();
    end
    line0 = fresh_sector(set);

    // Fill the tracker with reads of other sets
    count = 0;
    for (int i = 0; i < TRACKER_DEPTH; i++)
      fresh.push_back(hold_entry(set, count));
    foreach (fresh[i]) begin
      wait_active(fresh[i]);
      held[fresh[i].t.htid] = fresh[i];
    end

    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      begin_case($sformatf("waiter_ways htid=%0d", k));
      other = (k + 1) % TRACKER_DEPTH;

      // Drop every clean copy, so that each round starts from the same peer state
      for (int a = 0; a < AGENTS; a++)
        if (m.line(line0).state[a] != ST_I)
          m.silent_evict(line0, a);

      // Free one entry for a remote read, then entry k for the LLC's read of the same line
      wait_for_ack_point(held[other]);
      send_ack(held[other].t);
      first = send(1 + k % 3, OP_RD_SHARED, line0, -2);
      wait_active(first);
      wait_for_ack_point(held[k]);
      send_ack(held[k].t);
      waiter = send(0, OP_RD_SHARED, line0);
      while (!waiter.accepted)
        cycles(1);

      // Let the freed entry close and the waiter take it before the first read may close
      cycles(32);
      wait_for_ack_point(first);
      send_ack(first.t);
      wait_active(waiter);
      if (first.t.htid != other || waiter.t.htid != k)
        bench_error($sformatf("waiter ways: the reads took htids %0d and %0d, the only free entries were %0d and %0d",
                              first.t.htid, waiter.t.htid, other, k));
      while (!waiter.t.complete)
        cycles(1);

      // Hold the two entries again once they close
      fresh.delete();
      fresh.push_back(hold_entry(set, count));
      fresh.push_back(hold_entry(set, count));
      foreach (fresh[i]) begin
        wait_active(fresh[i]);
        held[fresh[i].t.htid] = fresh[i];
      end
    end

    // Release the tracker, then every other way must still hit with its line's bit clear
    foreach (held[i]) begin
      wait_for_ack_point(held[i]);
      send_ack(held[i].t);
    end
    drain();
    begin_case("waiter_ways_check");
    foreach (others[i]) begin
      for (int a = 0; a < AGENTS; a++)
        if (m.line(others[i]).state[a] != ST_I)
          m.silent_evict(others[i], a);
      void'(send(0, OP_RD_SHARED, others[i], -1, 0, 0, $sformatf("waiter_ways_way%0d", i)));
      drain();
    end
    default_peers();
  endtask

  task automatic test_errors();
    addr_t addr;
    req_item item;
    flit_t flit;
    begin_case("parity");
    for (int group = 0; group < 12; group++) begin
      int bit_index;
      flit = make_flit(fresh_line(), OP_RD_SHARED, {2'(pick(0, 3)), 8'($urandom_range(255))}, next_tag++);
      bit_index = 7 * group + pick(0, 6);
      flit[bit_index] = !flit[bit_index];
      void'(send_flit(flit, 1));
      drain();
      check_error_capture();
    end
    flit = make_flit(fresh_line(), OP_RD_OWN, 10'h155, next_tag++);
    flit[95] ^= 1'b1;
    void'(send_flit(flit, 1));

    begin_case("undefined_opcodes");
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 3)
        continue;
      void'(send_flit(make_flit(fresh_line(), 4'(opcode), {2'(pick(0, 3)), 8'h11}, next_tag++), 1));
      if (opcode % 5 == 0) begin
        drain();
        check_error_capture();
      end
    end

    begin_case("local_writeback (R9, Murphi M6)");
    void'(send_flit(make_flit(fresh_line(), OP_WB_DIRTY, 10'h023, next_tag++), 1));
    drain();
    check_error_capture();

    begin_case("fault_order");
    flit = make_flit(fresh_line(), 4'd9, 10'h001, next_tag++);
    flit[84] ^= 1'b1;
    void'(send_flit(flit, 1));
    drain();
    check_error_capture();
    flit = make_flit(fresh_line(), OP_WB_DIRTY, 10'h001, next_tag++);
    flit[90] ^= 1'b1;
    void'(send_flit(flit, 1));
    drain();
    check_error_capture();

    // Good traffic around the rejected flits must be unaffected
    begin_case("rejects_between_requests");
    for (int i = 0; i < 20; i++) begin
      void'(send(pick(0, 3), OP_RD_SHARED, fresh_line()));
      flit = make_flit(fresh_line(), 4'(pick(4, 15)), 10'h0AA, next_tag++);
      void'(send_flit(flit, 1));
    end
    drain();

    begin_case("unexpected_idle");
    inject(CH_ACK, 3);
    inject(CH_ACK, 39);
    for (int k = 0; k < 3; k++) begin
      inject(CH_RSP + k, pick(0, 39), 2'(pick(0, 1)));
      inject(CH_DAT + k, pick(0, 39), 0, 0);
      inject(CH_DAT + k, pick(0, 39), 0, 1);
    end
    inject(CH_RDAT, 7, 0, 0);
    inject(CH_RDAT, 7, 0, 1);
    inject(CH_WACK, 12);
    drain();

    begin_case("unexpected_second_response");
    addr = fresh_line();
    item = send(0, OP_RD_SHARED, addr, 200, 1);
    wait_until_answered(item);
    inject(CH_RSP, item.t.htid, RSP_I);
    inject(CH_RSP + 1, item.t.htid, RSP_S);
    cycles(20);
    drain();

    begin_case("unexpected_data_from_unsnooped_socket");
    addr = fresh_line();
    rsp_latency_min[3] = 100;
    rsp_latency_max[3] = 100;
    item = send(2, OP_RD_OWN, addr, 200, 1);
    wait_active(item);
    inject(CH_DAT + 1, item.t.htid, 0, 0);
    inject(CH_DAT + 1, item.t.htid, 0, 1);
    cycles(40);
    default_peers();
    drain();

    begin_case("unexpected_data_after_rspi");
    addr = fresh_line();
    item = send(0, OP_RD_SHARED, addr, 200, 1);
    wait_until_answered(item);
    inject(CH_DAT, item.t.htid, 0, 0);
    inject(CH_DAT + 2, item.t.htid, 0, 0);
    inject(CH_DAT + 2, item.t.htid, 0, 1);
    drain();

    begin_case("unexpected_memory_data_for_writeback");
    addr = fresh_line();
    make_dirty(1, addr);
    rsp_latency_min[1] = 120;
    rsp_latency_max[1] = 120;
    item = send(1, OP_WB_DIRTY, addr);
    wait_active(item);
    inject(CH_RDAT, item.t.htid, 0, 0);
    inject(CH_RDAT, item.t.htid, 0, 1);
    inject(CH_WACK, item.t.htid);
    default_peers();
    drain();

    begin_case("unexpected_early_ack");
    addr = fresh_line();
    rsp_ready_pct = 0;
    item = send(0, OP_RD_SHARED, addr);
    wait_active(item);
    cycles(60);
    inject(CH_ACK, item.t.htid);
    inject(CH_WACK, item.t.htid);
    cycles(20);
    rsp_ready_pct = 100;
    drain();

    begin_case("unexpected_after_close");
    addr = fresh_line();
    item = send(3, OP_RD_SHARED, addr);
    drain();
    inject(CH_ACK, item.t.htid);
    inject(CH_RSP, item.t.htid, RSP_I);
    drain();
    check_counters("after the error injection");
  endtask

  task automatic test_backpressure();
    begin_case("backpressure");
    make_pool(96, 8);
    traffic_local_pct = 40;
    traffic_own_pct = 45;
    traffic_writebacks = 1;
    traffic_same_line = 1;
    traffic_depth = 6;
    traffic_rate = 70;
    mem_latency_min = 2;
    mem_latency_max = 40;
    for (int a = 1; a < 4; a++) begin
      rsp_latency_min[a] = 1;
      rsp_latency_max[a] = 40;
      dat_latency_min[a] = 1;
      dat_latency_max[a] = 40;
    end
    ack_latency_min = 0;
    ack_latency_max = 10;
    for (int phase = 0; phase < 4; phase++) begin
      rsp_ready_pct = phase == 0 ? 30 : pick(40, 90);
      snp_ready_pct = phase == 1 ? 25 : pick(40, 90);
      mem_req_ready_pct = phase == 2 ? 20 : pick(40, 90);
      wdat_ready_pct = phase == 3 ? 20 : pick(40, 90);
      $display("[%0d] back-pressure phase %0d: ready rsp %0d%% snp %0d%% mem %0d%% wdat %0d%%", cycle, phase,
               rsp_ready_pct, snp_ready_pct, mem_req_ready_pct, wdat_ready_pct);
      traffic_on = 1;
      cycles(2500);
      traffic_on = 0;
      drain();
    end
    default_peers();
    check_counters("after back-pressure");
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit error;
    addr_t addr;
    bit [11:0] unmapped[$];
    begin_case("apb_registers");
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(12'h002, ID_VALUE, "ID with byte offset 2");
    apb_expect(REG_CTRL, 32'h1, "CTRL after reset");
    apb_expect(REG_STATUS, 32'h0, "STATUS");
    apb_write(REG_CTRL, 32'hFFFF_FFFE, error);
    if (error)
      bench_error("CTRL write gave pslverr");
    apb_expect(REG_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
    apb_write(REG_CTRL, 32'hFFFF_FFFF, error);
    apb_expect(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFF");

    begin_case("apb_read_only");
    apb_expect_error(1, REG_ID, "ID");
    apb_expect_error(1, REG_STATUS, "STATUS");
    apb_expect_error(1, REG_ACCEPTED, "ACCEPTED");
    apb_expect_error(1, REG_REJECTED, "REJECTED");
    apb_expect_error(1, REG_BROADCAST, "BROADCAST");
    apb_expect_error(1, REG_SUPPRESSED, "SUPPRESSED");
    apb_expect_error(1, REG_FORWARDED, "FORWARDED");
    apb_expect_error(1, REG_CONFLICT, "CONFLICT");
    apb_expect_error(1, REG_DROPPED, "DROPPED");
    apb_expect_error(1, REG_ERR_ADDR_LO, "ERR_ADDR_LO");
    apb_expect_error(1, REG_ERR_INFO, "ERR_INFO");
    apb_expect(REG_ID, ID_VALUE, "ID after a write");

    begin_case("apb_unmapped");
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h11C, 12'h128, 12'h200, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i], "an unmapped address");
      apb_expect_error(1, unmapped[i], "an unmapped address");
    end
    apb_expect(REG_CTRL, 32'h1, "CTRL after unmapped writes");

    // Lines that nobody remote holds are suppressed on a repeat, unless HINT_EN is clear
    begin_case("apb_hint_disable");
    apb_write(REG_CTRL, 32'h0, error);
    cycles(16);
    for (int i = 0; i < 8; i++) begin
      addr = fresh_line();
      void'(send(0, OP_RD_SHARED, addr, -1, 1));
      drain();
      void'(send(0, OP_RD_SHARED, addr, -1, 1));
      void'(send(0, OP_RD_OWN, addr, -1, 1));
      drain();
    end
    apb_expect(REG_SUPPRESSED, 32'h0, "SUPPRESSED with HINT_EN clear");
    begin_case("apb_hint_enable");
    apb_write(REG_CTRL, 32'h1, error);
    cycles(16);
    for (int i = 0; i < 8; i++) begin
      addr = fresh_line();
      void'(send(0, OP_RD_SHARED, addr, -1, 1));
      drain();
      void'(send(0, OP_RD_SHARED, addr, -1, 0));
      drain();
      void'(send(i % 3 + 1, OP_RD_SHARED, addr, -1, 0));
      drain();
      void'(send(0, OP_RD_SHARED, addr, -1, 1));
      drain();
    end

    begin_case("apb_counters");
    make_pool(64, 4);
    traffic_local_pct = 50;
    traffic_own_pct = 40;
    traffic_writebacks = 1;
    traffic_same_line = 1;
    traffic_depth = 4;
    traffic_rate = 50;
    traffic_on = 1;
    cycles(3000);
    traffic_on = 0;
    drain();
    check_counters("after APB traffic");
  endtask

  // Traffic in the background of a reset case
  task automatic background(int count);
    make_pool(128, 8);
    traffic_local_pct = 50;
    traffic_own_pct = 40;
    traffic_writebacks = 1;
    traffic_same_line = 1;
    traffic_depth = 4;
    traffic_rate = 60;
    traffic_on = 1;
    cycles(count);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit error;
    begin_case("core_reset_mid_traffic (R11, Murphi M7)");
    background(1500);
    check_ready_rise = 1;
    core_pulse(0.0, 1);
    start_core();
    drain();
    check_counters("after the core reset with first-cycle accesses");
    background(1000);
    traffic_on = 0;
    drain();
    check_counters("counters_after_reset");

    begin_case("apb_reset_mid_traffic");
    apb_write(REG_CTRL, 32'h0, error);
    background(600);
    apb_pulse();
    apb_first_access("after presetn alone");
    apb_expect(REG_CTRL, 32'h1, "CTRL after presetn");
    cycles(800);
    traffic_on = 0;
    drain();
    check_counters("after the APB reset");

    begin_case("both_resets");
    background(1000);
    fork
      core_pulse(0.0, 1);
      apb_pulse();
    join
    apb_first_access("after both resets");
    start_core();
    background(1000);
    traffic_on = 0;
    drain();
    check_counters("after both resets");

    // A long core reset, so that the APB side can see it
    begin_case("apb_during_core_reset");
    background(500);
    fork
      core_pulse(800.0, 0);
      begin
        int waits;
        bit aborted;
        #(200.0);
        apb_expect(REG_STATUS, 32'h1, "STATUS during a core reset");
        apb_access(0, REG_ACCEPTED, 0, data, error, waits, aborted);
        if (!error || waits != 1 || data != 0)
          bench_error($sformatf("core register read in core reset: pslverr %0d after %0d wait states, data 0x%08h", error,
                                waits, data));
      end
    join
    start_core();
    apb_expect(REG_STATUS, 32'h0, "STATUS after the core reset");
    check_counters("after the long core reset");
    background(800);
    traffic_on = 0;
    drain();
    check_counters("at the end");

    // In test mode the pin drives the core reset itself, so the readies follow it at the next edge
    begin_case("test_mode_core_reset");
    test_mode = 1;
    cycles(4);
    fork
      core_pulse(0.0, 0);
      begin
        @(negedge core_rst_n);
        @(posedge core_clk);
        if (mesh_req_ready || mesh_ack_ready || sock0_rsp_ready || sock1_rsp_ready || sock2_rsp_ready || sock0_dat_ready
            || sock1_dat_ready || sock2_dat_ready || mem_rdat_ready || mem_wack_ready)
          bench_error("test mode: a ready output is still high at the first edge after core_rst_n falls");
        @(posedge core_rst_n);
        @(posedge core_clk);
        if (!(mesh_ack_ready && sock0_rsp_ready && sock1_rsp_ready && sock2_rsp_ready && sock0_dat_ready
              && sock1_dat_ready && sock2_dat_ready && mem_rdat_ready && mem_wack_ready))
          bench_error("test mode: a ready output is still low at the first edge after core_rst_n rises");
      end
    join
    start_core();
    test_mode = 0;
    background(800);
    traffic_on = 0;
    drain();
    check_counters("after the test-mode reset");
  endtask

  task automatic test_reset_start();
    string start;
    bit error;
    bit [31:0] data;
    if (!$value$plusargs("start=%s", start))
      start = "core";
    begin_case({"random_start_", start});
    if (start == "apb") begin
      // The core is left as it powered up, and only the APB side is reset
      apb_pulse();
      apb_first_access("after presetn from a random start");
      apb_expect(REG_CTRL, 32'h1, "CTRL");
      apb_write(REG_CTRL, 32'h0, error);
      apb_expect(REG_CTRL, 32'h0, "CTRL");
      apb_write(REG_CTRL, 32'h1, error);
      check_ready_rise = 1;
      core_pulse(0.0, 1);
      start_core();
      core_checked = 1;
      drain();
      check_counters("after the core reset");
    end
    else begin
      // APB registers hold whatever they powered up with, so HINT_EN is unknown until presetn
      m.hint_en_known = 0;
      check_ready_rise = 1;
      core_pulse(0.0, 1);
      start_core();
      core_checked = 1;
      background(1500);
      traffic_on = 0;
      drain();
      apb_pulse();
      apb_first_access("after presetn from a random start");
      apb_expect(REG_CTRL, 32'h1, "CTRL");
      check_counters("after presetn");
    end
    background(1500);
    traffic_on = 0;
    drain();
    check_counters("at the end");
  endtask

  // A reset in each cycle of an APB read of a core register
  task automatic test_reset_sweep();
    bit [31:0] data;
    bit error;
    begin_case("reset_sweep_core");
    for (int offset = 0; offset < 56; offset++) begin
      int waits;
      bit aborted;
      bit [31:0] earlier;
      for (int i = 0; i < 2; i++)
        void'(send_flit(make_flit(fresh_line(), 4'd0, 10'h0, next_tag++), 1));
      cycles(8);
      earlier = m.rejected;
      fork
        apb_access(0, REG_REJECTED, 0, data, error, waits, aborted);
        begin
          @(posedge pclk);
          cycles(offset);
          core_pulse(0.0, 0);
        end
      join
      if (aborted)
        bench_error($sformatf("offset %0d: APB read aborted by a core reset", offset));
      else if (error && data != 0)
        bench_error($sformatf("offset %0d: pslverr with data 0x%08h", offset, data));
      else if (!error && data != earlier && data != 0)
        bench_error($sformatf("offset %0d: REJECTED read 0x%08h during a core reset, expected %0d or 0", offset, data,
                              earlier));
      if (offset % 8 == 0)
        $display("[%0d] core reset at offset %0d: pslverr %0d data %0d waits %0d", cycle, offset, error, data, waits);
      start_core();
      apb_expect(REG_REJECTED, 32'h0, "REJECTED after the core reset");
    end

    begin_case("reset_sweep_apb");
    for (int offset = 0; offset < 56; offset++) begin
      int waits;
      bit aborted;
      void'(send_flit(make_flit(fresh_line(), 4'd15, 10'h0, next_tag++), 1));
      cycles(4);
      fork
        apb_access(0, REG_REJECTED, 0, data, error, waits, aborted);
        begin
          @(posedge pclk);
          cycles(offset);
          apb_pulse();
        end
      join
      if (offset % 8 == 0)
        $display("[%0d] APB reset at offset %0d: aborted %0d pslverr %0d data %0d", cycle, offset, aborted, error, data);
      if (!aborted && !error && data != m.rejected)
        bench_error($sformatf("offset %0d: REJECTED read %0d, expected %0d", offset, data, m.rejected));
      apb_expect(REG_REJECTED, m.rejected, "REJECTED after presetn");
      apb_expect(REG_CTRL, 32'h1, "CTRL after presetn");
      if (offset % 2 == 1)
        apb_write(REG_CTRL, 32'h0, error);
    end
    drain();
    check_counters("after the sweep");
  endtask

  // Start a test from a walked hint and an empty tracker
  task automatic fresh_core(string name);
    begin_case(name);
    core_pulse(0.0, 0);
    start_core();
  endtask

  function automatic longint edge_of(ha_txn t, longint at);
    return at < 0 ? -1 : at - t.accept_cycle;
  endfunction

  function automatic string edge_text(ha_txn t, longint at);
    return at < 0 ? "none" : $sformatf("%0d", at - t.accept_cycle);
  endfunction

  // A write command waits for both pulled beats, whether they come late or apart
  task automatic case_write_after_pull(int beat_gap);
    addr_t addr;
    req_item writeback;
    longint start;
    begin_case($sformatf("write_after_pull beat_gap=%0d", beat_gap));
    addr = fresh_line();
    make_dirty(1, addr);
    answer_latency[addr] = 1;
    data_latency[addr] = beat_gap > 0 ? 1 : 20;
    if (beat_gap > 0)
      hold_second[addr] = CH_DAT;
    writeback = send(1, OP_WB_DIRTY, addr);

    // Release beat 1 the gap after beat 0
    if (beat_gap > 0) begin
      wait_active(writeback);
      start = cycle;
      while (writeback.t.fwd_beats_sent < 1 && cycle - start < 500)
        cycles(1);
      cycles(beat_gap);
      hold_second.delete(addr);
    end
    drain();
    answer_latency.delete(addr);
    data_latency.delete(addr);
    $display("[%0d] write_after_pull: pull at edge %0d, RspFwdI at edge %0d, beat 1 in at edge %0d, write command at edge %0d",
             cycle, edge_of(writeback.t, writeback.t.snoop_cycle[1]), edge_of(writeback.t, writeback.t.answer_cycle),
             edge_of(writeback.t, writeback.t.fwd_cycle), edge_of(writeback.t, writeback.t.write_cycle));
    if (writeback.t.write_cycle <= writeback.t.fwd_cycle)
      bench_error($sformatf("write command at edge %0d, before beat 1 of the pull came in at edge %0d",
                            edge_of(writeback.t, writeback.t.write_cycle), edge_of(writeback.t, writeback.t.fwd_cycle)));
  endtask

  // A read of another line keeps its memory latency while a writeback's pull is unanswered
  task automatic case_read_beside_pull(bit with_data);
    addr_t line;
    req_item writeback;
    req_item reader;
    longint latency;
    begin_case(with_data ? "read_beside_pull answer=RspFwdI" : "read_beside_pull answer=RspI");
    line = fresh_line();
    if (with_data)
      make_dirty(1, line);
    answer_latency[line] = 40;
    data_latency[line] = 40;
    writeback = send(1, OP_WB_DIRTY, line);
    wait_active(writeback);
    cycles(12);
    reader = send(2, OP_RD_OWN, fresh_line());
    drain();
    answer_latency.delete(line);
    data_latency.delete(line);
    latency = edge_of(reader.t, reader.t.mem_cycle);
    $display("[%0d] read_beside_pull: pull answered at edge %0d and read accepted at edge %0d of the writeback, read's memory command at the read's edge %0d",
             cycle, edge_of(writeback.t, writeback.t.answer_cycle), edge_of(writeback.t, reader.t.accept_cycle), latency);
    if (latency < 0 || latency > 4)
      bench_error($sformatf("read beside an unanswered pull: memory command at edge %0d, limit 4", latency));
  endtask

  // A pull answered without data is acknowledged while reads wait for the memory command channel. The interface
  // gives no figure, so the case allows 10 cycles from the RspI to the WbAck.
  task automatic case_ack_beside_reads();
    addr_t line;
    req_item writeback;
    longint start;
    begin_case("ack_beside_waiting_reads");
    mem_req_ready_pct = 0;
    void'(send(0, OP_RD_SHARED, fresh_line()));
    void'(send(0, OP_RD_SHARED, fresh_line()));
    cycles(8);
    line = fresh_line();
    answer_latency[line] = 8;
    writeback = send(3, OP_WB_DIRTY, line);
    wait_active(writeback);
    start = cycle;
    while (!writeback.t.wb_ack_seen && cycle - start < 300)
      cycles(1);
    if (!writeback.t.wb_ack_seen)
      bench_error($sformatf("no WbAck %0d cycles after the pull's RspI, with mem_req_ready low and two reads waiting",
                            cycle - writeback.t.answer_cycle));
    else if (writeback.t.start_cycle - writeback.t.answer_cycle > 10)
      bench_error($sformatf("WbAck %0d cycles after the pull's RspI, above 10",
                            writeback.t.start_cycle - writeback.t.answer_cycle));
    mem_req_ready_pct = 100;
    drain();
    answer_latency.delete(line);
    $display("[%0d] ack_beside_waiting_reads: RspI at edge %0d, WbAck at edge %0d", cycle,
             edge_of(writeback.t, writeback.t.answer_cycle), edge_of(writeback.t, writeback.t.start_cycle));
  endtask

  // Reads accepted one per cycle keep their memory latency while pulled lines complete beside them. The pulls leave a
  // cycle apart and beat 0 of line i is due delay + i cycles after its SnpPull, so the lines complete two cycles apart.
  task automatic case_reads_beside_writes(int delay);
    addr_t lines[6];
    req_item writebacks[$];
    req_item reads[$];
    longint first_read;
    longint last_read;
    longint worst;
    int during;
    string read_edges;
    string pull_edges;
    begin_case($sformatf("reads_beside_writes delay=%0d", delay));

    // Make each line dirty in a remote socket
    foreach (lines[i]) begin
      lines[i] = fresh_line();
      void'(send(1 + i % 3, OP_RD_OWN, lines[i], -1, -1, 1));
    end
    drain();

    // Send the writebacks, then the reads back to back
    foreach (lines[i]) begin
      answer_latency[lines[i]] = 1;
      data_latency[lines[i]] = delay + i;
      writebacks.push_back(send(1 + i % 3, OP_WB_DIRTY, lines[i]));
    end
    for (int i = 0; i < 12; i++)
      reads.push_back(send(0, i % 2 ? OP_RD_OWN : OP_RD_SHARED, fresh_line()));
    drain();
    foreach (lines[i]) begin
      answer_latency.delete(lines[i]);
      data_latency.delete(lines[i]);
    end

    // Measure every read and place every pulled line against the burst
    first_read = reads[0].t.accept_cycle;
    last_read = reads[$].t.accept_cycle;
    worst = 0;
    during = 0;
    read_edges = "";
    pull_edges = "";
    foreach (reads[i]) begin
      longint latency;
      latency = edge_of(reads[i].t, reads[i].t.mem_cycle);
      read_edges = {read_edges, $sformatf(" %0d", latency)};
      if (latency < 0)
        bench_error($sformatf("reads beside writes: no memory command for %s", reads[i].t.name()));
      else if (latency > worst)
        worst = latency;
    end
    foreach (writebacks[i]) begin
      ha_txn t;
      t = writebacks[i].t;
      pull_edges = {pull_edges, $sformatf(" %0d/%0d", t.fwd_cycle - first_read, t.write_cycle - first_read)};
      if (t.fwd_cycle >= first_read && t.fwd_cycle <= last_read)
        during++;
      if (t.write_cycle < 0)
        bench_error($sformatf("reads beside writes: no memory write for %s", t.name()));
    end
    $display("[%0d] reads_beside_writes: %0d reads over %0d cycles, memory commands at edges%s, largest %0d", cycle,
             reads.size(), last_read - first_read + 1, read_edges, worst);
    $display("[%0d] reads_beside_writes: pulled line in and write command, in cycles after the first read:%s", cycle,
             pull_edges);
    if (worst > 4)
      bench_error($sformatf("reads beside writes: memory command at edge %0d, limit 4", worst));
    if (during < 4)
      bench_error($sformatf("reads beside writes: only %0d of %0d pulled lines completed during the reads", during,
                            writebacks.size()));
  endtask

  task automatic test_writeback_queue();
    max_cycles = cycle + 20000;
    fresh_core("writeback_queue_reset");
    case_write_after_pull(0);
    case_write_after_pull(20);
    case_read_beside_pull(1);
    case_read_beside_pull(0);
    case_ack_beside_reads();
    case_reads_beside_writes(0);
    case_reads_beside_writes(1);
    check_counters("after the writeback queue cases");
  endtask

  // Every snoop of a burst into free entries leaves at the uncontended latency
  task automatic case_snoop_burst();
    req_item items[$];
    longint worst_snoop;
    longint worst_memory;
    string edges;
    begin_case("snoop_burst");
    for (int i = 0; i < 32; i++)
      items.push_back(send(0, i % 2 ? OP_RD_OWN : OP_RD_SHARED, fresh_line(), -1, 1));
    drain();
    worst_snoop = 0;
    worst_memory = 0;
    edges = "";
    foreach (items[i]) begin
      longint last;
      last = -1;
      for (int a = 1; a < AGENTS; a++)
        if (edge_of(items[i].t, items[i].t.snoop_cycle[a]) > last)
          last = edge_of(items[i].t, items[i].t.snoop_cycle[a]);
      edges = {edges, $sformatf(" %0d", last)};
      if (last > worst_snoop)
        worst_snoop = last;
      if (edge_of(items[i].t, items[i].t.mem_cycle) > worst_memory)
        worst_memory = edge_of(items[i].t, items[i].t.mem_cycle);
    end
    $display("[%0d] snoop_burst: 32 reads accepted over %0d cycles, memory commands by edge %0d, snoops at edges%s", cycle,
             items[31].accept_cycle - items[0].accept_cycle + 1, worst_memory, edges);
    if (worst_snoop > 5)
      bench_error($sformatf("snoop burst: snoops at edge %0d, limit 5", worst_snoop));
    if (worst_memory > 4)
      bench_error($sformatf("snoop burst: memory command at edge %0d, limit 4", worst_memory));
  endtask

  // A socket that holds its snoop link until its own read is answered must still get the answer
  task automatic case_own_read_beside_held_link();
    req_item own;
    longint start;
    begin_case("own_read_beside_held_link");
    snp_hold[0] = 1;
    void'(send(0, OP_RD_SHARED, fresh_line(), -1, 1));
    void'(send(0, OP_RD_OWN, fresh_line(), -1, 1));
    cycles(10);
    own = send(1, OP_RD_SHARED, fresh_line());
    wait_active(own);
    start = cycle;
    while (own.t.rsp_beats < 2 && cycle - start < 1000)
      cycles(1);
    if (own.t.rsp_beats < 2)
      bench_error($sformatf("socket 1's read is not answered %0d cycles after its acceptance while sock0_snp_ready waits for it (snoops to sockets 2 and 3 at edges %s and %s)",
                            cycle - own.t.accept_cycle, edge_text(own.t, own.t.snoop_cycle[2]),
                            edge_text(own.t, own.t.snoop_cycle[3])));
    else
      $display("[%0d] own_read_beside_held_link: socket 1's read answered at edge %0d", cycle,
               edge_of(own.t, own.t.start_cycle));
    snp_hold[0] = 0;
    drain();
  endtask

  // Snoops held on one link stay queued, in order, while suppressed reads come and go
  task automatic case_held_link_suppressed_reads(int held_count);
    addr_t clean[$];
    req_item held[$];
    int earlier;
    int sent;
    longint opened;
    longint last;
    string times;
    begin_case($sformatf("held_link_suppressed_reads held=%0d", held_count));

    // Reads of these lines from the LLC find the hint bit clear afterwards
    for (int i = 0; i < 40; i++) begin
      clean.push_back(fresh_sector(i * 6));
      void'(send(0, OP_RD_SHARED, clean[i], -1, 1));
    end
    drain();

    snp_hold[0] = 1;
    for (int i = 0; i < held_count; i++)
      held.push_back(send(0, i % 2 ? OP_RD_OWN : OP_RD_SHARED, fresh_sector(i * 6 + 3), -1, 1));
    wait_active(held[held_count - 1]);

    // One suppressed read every 30 cycles, each answered before the next
    foreach (clean[i]) begin
      req_item item;
      longint start;
      item = send(0, OP_RD_SHARED, clean[i], -1, 0);
      start = cycle;
      while ((item.t == null || !item.t.complete) && cycle - start < 200)
        cycles(1);
      if (item.t == null || !item.t.complete) begin
        bench_error($sformatf("suppressed read %0d not answered in 200 cycles while sock0_snp_ready is low", i));
        break;
      end
      if (cycle - start < 30)
        cycles(int'(30 - (cycle - start)));
    end
    $display("[%0d] %s: %0d suppressed reads answered with sock0_snp_ready low", cycle, current_case, clean.size());

    earlier = snoop_transfers[0];
    opened = cycle;
    snp_hold[0] = 0;
    cycles(100);
    sent = snoop_transfers[0] - earlier;
    times = "";
    foreach (held[i])
      times = {times, $sformatf(" htid %0d at %s", held[i].t.htid,
                                held[i].t.snoop_cycle[1] < 0 ? "none" : $sformatf("%0d", held[i].t.snoop_cycle[1] - opened))};
    $display("[%0d] %s: %0d snoops to sock0 after the release,%s", cycle, current_case, sent, times);
    if (sent != held_count)
      bench_error($sformatf("%0d snoops to sock0 after the release, expected the %0d held ones", sent, held_count));

    // Held reads were activated in the order sent
    last = opened - 1;
    foreach (held[i]) begin
      if (held[i].t.snoop_cycle[1] <= last) begin
        bench_error($sformatf("the held snoop of htid %0d to sock0 is missing or out of activation order", held[i].t.htid));
        break;
      end
      last = held[i].t.snoop_cycle[1];
    end
    drain();
  endtask

  task automatic test_snoop_issue();
    max_cycles = cycle + 20000;
    fresh_core("snoop_issue_reset");
    case_snoop_burst();
    case_own_read_beside_held_link();
    case_held_link_suppressed_reads(2);
    case_held_link_suppressed_reads(4);
    check_counters("after the snoop issue cases");
  endtask

  // A forwarded line whose beat 1 waits for the socket's own read must not hold that read's response
  task automatic case_beat_after_own_read();
    addr_t line;
    req_item reader;
    req_item own;
    longint start;
    begin_case("forwarded_beat_after_own_read");
    line = fresh_line();
    make_dirty(1, line);
    hold_second[line] = CH_DAT;
    reader = send(0, OP_RD_SHARED, line);
    wait_active(reader);
    start = cycle;
    while (reader.t.fwd_beats_sent < 1 && cycle - start < 500)
      cycles(1);
    own = send(1, OP_RD_SHARED, fresh_line());
    wait_active(own);
    start = cycle;
    while (own.t.rsp_beats < 2 && cycle - start < 1000)
      cycles(1);
    if (own.t.rsp_beats < 2)
      bench_error($sformatf("socket 1's read is not answered %0d cycles after its acceptance, with beat 1 of line %h held for it",
                            cycle - own.t.accept_cycle, line));
    else
      $display("[%0d] forwarded_beat_after_own_read: socket 1's read answered at edge %0d", cycle,
               edge_of(own.t, own.t.start_cycle));
    hold_second.delete(line);
    drain();
  endtask

  // A source that idles between the beats of one line holds no other response
  task automatic case_idle_between_beats(bit memory);
    addr_t line;
    req_item reader;
    req_item others[$];
    longint start;
    longint resume;
    begin_case(memory ? "memory_idle_between_beats" : "socket_idle_between_beats");
    line = fresh_line();
    if (memory) begin
      answer_latency[line] = 2;
      mem_latency_once[line] = 30;
      hold_second[line] = CH_RDAT;
    end
    else begin
      make_dirty(2, line);
      hold_second[line] = CH_DAT;
    end
    reader = send(0, OP_RD_SHARED, line);
    wait_active(reader);
    start = cycle;
    while ((memory ? reader.t.mem_beats_sent : reader.t.fwd_beats_sent) < 1 && cycle - start < 500)
      cycles(1);
    resume = cycle + 300;

    // Memory is busy with the held line, so only the socket case adds a read from memory
    others.push_back(send(3, OP_WB_DIRTY, fresh_line()));
    if (!memory)
      others.push_back(send(0, OP_RD_OWN, fresh_line()));
    while (cycle < resume)
      cycles(1);
    hold_second.delete(line);
    answer_latency.delete(line);
    foreach (others[i])
      if (others[i].t.start_cycle < 0)
        bench_error($sformatf("%s did not start on mesh_rsp in the 300 cycles between the beats of line %h",
                              others[i].t.name(), line));
      else
        $display("[%0d] %s started %0d cycles after its last input", cycle, others[i].t.name(), others[i].t.waited);
    drain();
  endtask

  task automatic test_response_start();
    max_cycles = cycle + 20000;
    fresh_core("response_start_reset");
    case_beat_after_own_read();
    case_idle_between_beats(0);
    case_idle_between_beats(1);
    check_counters("after the response start cases");
  endtask

  // Sustained reads with forwarded lines and late answers, alone or with writebacks. Each response is timed from the
  // last input that it needs, and the responses that start on mesh_rsp in the meantime are counted.
  localparam int NO_WRITEBACKS = 0;
  localparam int WRITEBACKS_WITHOUT_DATA = 1;
  localparam int WRITEBACKS_WITH_DATA = 2;

  task automatic fairness_stream(string name, int reads, int writebacks);
    addr_t dirty[$];
    addr_t evicted[$];
    int owner[$];
    int lines_before;
    int early_before;
    real per_line;
    begin_case(name);

    // Lines that the remote sockets hold dirty, for forwarding and for writebacks with data
    for (int i = 0; i < reads / 4; i++) begin
      addr_t addr;
      addr = fresh_line();
      void'(send(1 + i % 3, OP_RD_OWN, addr, -1, -1, 1));
      dirty.push_back(addr);
      addr = fresh_line();
      if (writebacks == WRITEBACKS_WITH_DATA)
        void'(send(1 + i % 3, OP_RD_OWN, addr, -1, -1, 1));
      evicted.push_back(addr);
      owner.push_back(1 + i % 3);
    end
    drain();

    // Answer in fixed times, so that every seed meets the same steady pattern of ready lines
    mem_latency_min = 18;
    mem_latency_max = 18;
    for (int a = 1; a < AGENTS; a++) begin
      rsp_latency_min[a] = 6;
      rsp_latency_max[a] = 6;
      dat_latency_min[a] = 6;
      dat_latency_max[a] = 6;
    end
    ack_latency_min = 1;
    ack_latency_max = 4;
    m.overtaken_max = 0;
    m.waited_max = 0;
    m.overtaken_worst = "";
    lines_before = m.lines_delivered;
    early_before = m.early_writes;
    line_cycles.delete();
    measure_lines = 1;

    // Forwarded, late and plain reads in turn, back to back. A socket writes back a line that it no longer holds
    // when the case asks for writebacks without data.
    for (int i = 0; i < reads; i++) begin
      addr_t addr;
      case (i % 4)
        0: void'(send(0, OP_RD_SHARED, dirty[i / 4]));
        1: begin
          addr = fresh_line();
          answer_latency[addr] = 34;
          void'(send(0, OP_RD_OWN, addr));
        end
        default: void'(send(0, i % 4 == 2 ? OP_RD_SHARED : OP_RD_OWN, fresh_line()));
      endcase
      if (writebacks != NO_WRITEBACKS && i % 4 == 2)
        void'(send(owner[i / 4], OP_WB_DIRTY, evicted[i / 4]));
    end
    while (requests.size() > 0)
      cycles(100);
    drain();
    measure_lines = 0;
    answer_latency.delete();
    default_peers();

    per_line = line_cycles.size() > 1 ? real'(line_cycles[$] - line_cycles[0]) / real'(line_cycles.size() - 1) : 0.0;
    $display("[%0d] %s: %0d lines at %0.3f cycles per line, %0d entries seen", cycle, name,
             m.lines_delivered - lines_before, per_line, m.htids_seen);
    $display("[%0d] %s: at most %0d responses started ahead of a ready one (%s), longest wait %0d cycles", cycle, name,
             m.overtaken_max, m.overtaken_worst, m.waited_max);
    // Allow the two responses that the output register and the engine may already hold
    if (m.overtaken_max > m.htids_seen + 2)
      bench_error($sformatf("%s: %0d responses started ahead of a ready one, more than the %0d entries and two", name,
                            m.overtaken_max, m.htids_seen));
    if (m.early_writes > early_before)
      bench_error($sformatf("%s: %0d memory writes sent before both of their pulled beats", name,
                            m.early_writes - early_before));
  endtask

  task automatic test_fairness();
    max_cycles = cycle + 40000;
    fresh_core("fairness_reset");
    fairness_stream("fairness_reads", 2000, NO_WRITEBACKS);
    fairness_stream("fairness_writebacks_without_data", 1600, WRITEBACKS_WITHOUT_DATA);
    fairness_stream("fairness_writebacks_with_data", 1600, WRITEBACKS_WITH_DATA);
    check_counters("after the fairness streams");
  endtask

  // A core reset at each point of an APB read of ACCEPTED, which holds 3
  task automatic test_core_reset_read();
    bit [31:0] data;
    bit error;
    int waits;
    bit aborted;
    realtime setup;
    real length;
    real step;
    int with_count;
    int with_error;
    int wrong;
    string wrong_at;
    max_cycles = cycle + 60000;
    fresh_core("core_reset_read");
    for (int i = 0; i < 3; i++)
      void'(send(0, OP_RD_SHARED, fresh_line()));
    drain();

    // Time the access without a reset
    fork
      apb_access(0, REG_ACCEPTED, 0, data, error, waits, aborted);
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        setup = $realtime;
      end
    join
    length = $realtime - setup;
    step = length / 64.0;
    $display("[%0d] ACCEPTED reads %0d after %0d wait states, %0.1f ns from the setup edge; falls every %0.3f ns", cycle,
             data, waits, length, step);
    if (error || data != 3)
      bench_error($sformatf("ACCEPTED reads %0d with pslverr %0d before the sweep, expected 3", data, error));

    with_count = 0;
    with_error = 0;
    wrong = 0;
    wrong_at = "";
    for (int point = 0; point < 64; point++) begin
      if (point > 0) begin
        start_core();
        for (int i = 0; i < 3; i++)
          void'(send(0, OP_RD_SHARED, fresh_line()));
        drain();
      end
      fork
        apb_access(0, REG_ACCEPTED, 0, data, error, waits, aborted);
        begin
          wait (apb_psel === 1'b1);
          @(posedge pclk);
          #(point * step);
          core_pulse(40.0, 0, 1);
        end
      join
      if (!error && data == 3)
        with_count++;
      else if (error && data == 0)
        with_error++;
      else begin
        wrong++;
        wrong_at = {wrong_at, $sformatf(" %0.1f", point * step)};
      end
      if (point % 8 == 0 || !((!error && data == 3) || (error && data == 0)))
        $display("[%0d] core reset %0.1f ns after the setup edge: pslverr %0d data %0d after %0d wait states", cycle,
                 point * step, error, data, waits);
    end
    start_core();
    $display("[%0d] core_reset_read: %0d reads gave the count, %0d pslverr with zero, %0d neither", cycle, with_count,
             with_error, wrong);
    if (wrong > 0)
      bench_error($sformatf("%0d of 64 reads of ACCEPTED gave neither the count nor pslverr with zero, the reset falling at%s ns",
                            wrong, wrong_at));
    check_counters("after the reset sweep of ACCEPTED");
  endtask

  // One read from the LLC whose snoops are answered at edge 7 and whose line comes in at edges 24 and 25 from memory,
  // or at 25 and 26 from the socket behind sock1. Every peer latency here counts to the edge at which the bench drives
  // the input, which transfers one edge later, so each is one less than the edge gap that it gives.
  task automatic case_response_edges(bit forwarded, bit ready_gaps);
    addr_t line;
    req_item reader;
    ha_txn t;
    longint start;
    longint last_data;
    longint gap;
    string source;
    string name;
    source = forwarded ? "forwarded" : "memory";
    name = {source, "_line_edges"};
    if (ready_gaps)
      name = {name, " with mesh_rsp_ready gaps"};
    begin_case(name);
    line = fresh_line();
    if (forwarded)
      make_dirty(2, line);
    answer_latency[line] = 2;
    mem_latency_once[line] = 20;
    if (forwarded)
      data_latency[line] = 20;
    reader = send(0, OP_RD_SHARED, line, -1, 1);
    wait_active(reader);
    t = reader.t;

    // Hold mesh_rsp_ready low at edges 22 to 29 and 31 to 32. The value set at a falling edge is driven at the next
    // rising edge and sampled at the one after.
    start = cycle;
    while (t.end_cycle < 0 && cycle - start < 500) begin
      if (ready_gaps)
        rsp_ready_pct = edge_of(t, cycle + 2) inside {[22:29], [31:32]} ? 0 : 100;
      cycles(1);
    end
    rsp_ready_pct = 100;
    drain();
    answer_latency.delete(line);
    data_latency.delete(line);

    // Report the edges
    last_data = forwarded ? t.fwd_cycle : t.mem_data_cycle;
    $display("[%0d] %s: mem_req at edge %s, snoops at %s %s %s, answers by %s, last memory beat at %s, last forwarded beat at %s",
             cycle, name, edge_text(t, t.mem_cycle), edge_text(t, t.snoop_cycle[1]), edge_text(t, t.snoop_cycle[2]),
             edge_text(t, t.snoop_cycle[3]), edge_text(t, t.answer_cycle), edge_text(t, t.mem_data_cycle),
             edge_text(t, t.fwd_cycle));
    $display("[%0d] %s: response beats at edges %s and %s", cycle, name, edge_text(t, t.start_cycle),
             edge_text(t, t.end_cycle));
    if (t.end_cycle < 0 || last_data < 0) begin
      bench_error($sformatf("%s: %s has no second response beat or no last data beat", name, t.name()));
      return;
    end
    if (ready_gaps)
      return;

    // Check the second beat
    gap = t.end_cycle - last_data;
    $display("FIGURE response_edges_after_%s_data %0d", source, gap);
    if (gap > 3)
      bench_error($sformatf("%s: second response beat at edge %0d, %0d edges after the last %s data beat at edge %0d, limit 3",
                            name, edge_of(t, t.end_cycle), gap, source, edge_of(t, last_data)));
  endtask

  // One memory line whose beat 1 comes 10 cycles after beat 0, or whose snoop answers come 20 cycles after its data.
  // Beat 0 is then in its macro, or the line completes through the entry's flags, so the limits are 4 and 5 edges.
  task automatic case_response_edges_late(bit answer_last);
    addr_t line;
    req_item reader;
    ha_txn t;
    longint start;
    longint last_input;
    int limit;
    string name;
    name = answer_last ? "answer_last_edges" : "memory_beats_apart_edges";
    limit = answer_last ? 5 : 4;
    begin_case(name);
    line = fresh_line();
    answer_latency[line] = answer_last ? 40 : 2;
    mem_latency_once[line] = 20;
    if (!answer_last)
      hold_second[line] = CH_RDAT;
    reader = send(0, OP_RD_SHARED, line, -1, 1);
    wait_active(reader);
    t = reader.t;

    // Release beat 1 of memory 10 cycles after beat 0
    start = cycle;
    if (!answer_last) begin
      while (t.mem_beats_sent < 1 && cycle - start < 500)
        cycles(1);
      cycles(10);
      hold_second.delete(line);
    end
    while (t.end_cycle < 0 && cycle - start < 500)
      cycles(1);
    drain();
    answer_latency.delete(line);

    // Check the second beat against the last input
    last_input = answer_last ? t.answer_cycle : t.mem_data_cycle;
    $display("[%0d] %s: answers by %s, last memory beat at %s, response beats at edges %s and %s", cycle, name,
             edge_text(t, t.answer_cycle), edge_text(t, t.mem_data_cycle), edge_text(t, t.start_cycle),
             edge_text(t, t.end_cycle));
    if (t.end_cycle < 0 || last_input < 0) begin
      bench_error($sformatf("%s: %s has no second response beat or no last input", name, t.name()));
      return;
    end
    if (answer_last)
      $display("FIGURE response_edges_after_last_answer %0d", t.end_cycle - last_input);
    else
      $display("FIGURE response_edges_after_memory_beats_apart %0d", t.end_cycle - last_input);
    if (t.end_cycle - last_input > limit)
      bench_error($sformatf("%s: second response beat %0d edges after the last input, limit %0d", name,
                            t.end_cycle - last_input, limit));
  endtask

  // Reads of fresh lines from the LLC, back to back, with memory answering in order after a fixed latency L. L is the
  // bench's memory latency, which ends at the edge where the bench drives beat 0, so beat 0 transfers at edge L + 1
  // after mem_req. The acknowledge is driven 2 cycles after the second response beat and transfers one edge later.
  task automatic response_rate(int latency, int reads);
    int first;
    real per_line;
    begin_case($sformatf("response_rate_L%0d", latency));
    mem_latency_min = latency;
    mem_latency_max = latency;
    for (int a = 1; a < AGENTS; a++) begin
      rsp_latency_min[a] = 2;
      rsp_latency_max[a] = 8;
    end
    ack_latency_min = 2;
    ack_latency_max = 2;
    line_cycles.delete();
    measure_lines = 1;

    // Send the reads back to back
    for (int i = 0; i < reads; i++)
      void'(send(0, OP_RD_SHARED, fresh_line()));
    while (requests.size() > 0)
      cycles(100);
    drain();
    measure_lines = 0;
    default_peers();

    // Count the lines
    if (line_cycles.size() != reads) begin
      bench_error($sformatf("response rate at L = %0d: %0d of %0d lines delivered", latency, line_cycles.size(), reads));
      return;
    end

    // Time the lines after the first TRACKER_DEPTH. The first round fills the tracker at one request per cycle, and
    // its hint writes wait behind those lookups and are then picked round-robin from the first entry answered, so
    // with answers out of order an early entry can close a few cycles late.
    first = TRACKER_DEPTH;
    per_line = real'(line_cycles[$] - line_cycles[first]) / real'(reads - 1 - first);
    $display("[%0d] response_rate_L%0d: lines %0d to %0d over %0d cycles, all %0d lines over %0d cycles", cycle, latency,
             first, reads - 1, line_cycles[$] - line_cycles[first], reads, line_cycles[$] - line_cycles[0]);
    $display("FIGURE response_rate_L%0d %0.3f", latency, per_line);
    if (per_line > 2.0)
      bench_error($sformatf("response rate at L = %0d: %0.3f cycles per line, above 2.000", latency, per_line));
  endtask

  task automatic test_response_edges();
    max_cycles = cycle + 20000;
    fresh_core("response_edges_reset");
    default_peers();
    case_response_edges(0, 0);
    case_response_edges(1, 0);
    case_response_edges(0, 1);
    case_response_edges(1, 1);
    case_response_edges_late(0);
    case_response_edges_late(1);
    response_rate(48, 400);
    response_rate(50, 400);
    check_counters("after the response edge cases");
  endtask

  // Each test runs in an initial block of its own, which the main sequence starts by run_go and waits for by
  // run_done, both within one time step. Verilator then compiles each test, with the tasks that it calls, into a
  // function of its own: one process for every test made a single function of some 128,000 lines of C++, which took
  // half an hour to compile. A test now runs after the other processes of the time step in which it starts, and draws
  // its random numbers in its own process, so a seed gives other stimulus than it did with one process.
  string run_test = "";
  event run_go;
  event run_done;
  initial forever begin : run_workload
    @(run_go);
    if (run_test == "workload") begin
      test_workload();
      -> run_done;
    end
  end
  initial forever begin : run_burst
    @(run_go);
    if (run_test == "burst") begin
      test_burst();
      -> run_done;
    end
  end
  initial forever begin : run_latency
    @(run_go);
    if (run_test == "latency") begin
      test_latency();
      -> run_done;
    end
  end
  initial forever begin : run_races
    @(run_go);
    if (run_test == "races") begin
      test_races();
      -> run_done;
    end
  end
  initial forever begin : run_hint_slots
    @(run_go);
    if (run_test == "hint_slots") begin
      test_hint_slots();
      -> run_done;
    end
  end
  initial forever begin : run_errors
    @(run_go);
    if (run_test == "errors") begin
      test_errors();
      -> run_done;
    end
  end
  initial forever begin : run_backpressure
    @(run_go);
    if (run_test == "backpressure") begin
      test_backpressure();
      -> run_done;
    end
  end
  initial forever begin : run_apb
    @(run_go);
    if (run_test == "apb") begin
      test_apb();
      -> run_done;
    end
  end
  initial forever begin : run_resets
    @(run_go);
    if (run_test == "resets") begin
      test_resets();
      -> run_done;
    end
  end
  initial forever begin : run_reset_start
    @(run_go);
    if (run_test == "reset_start") begin
      test_reset_start();
      -> run_done;
    end
  end
  initial forever begin : run_reset_sweep
    @(run_go);
    if (run_test == "reset_sweep") begin
      test_reset_sweep();
      -> run_done;
    end
  end
  initial forever begin : run_writeback_queue
    @(run_go);
    if (run_test == "writeback_queue") begin
      test_writeback_queue();
      -> run_done;
    end
  end
  initial forever begin : run_snoop_issue
    @(run_go);
    if (run_test == "snoop_issue") begin
      test_snoop_issue();
      -> run_done;
    end
  end
  initial forever begin : run_response_start
    @(run_go);
    if (run_test == "response_start") begin
      test_response_start();
      -> run_done;
    end
  end
  initial forever begin : run_fairness
    @(run_go);
    if (run_test == "fairness") begin
      test_fairness();
      -> run_done;
    end
  end
  initial forever begin : run_core_reset_read
    @(run_go);
    if (run_test == "core_reset_read") begin
      test_core_reset_read();
      -> run_done;
    end
  end
  initial forever begin : run_response_edges
    @(run_go);
    if (run_test == "response_edges") begin
      test_response_edges();
      -> run_done;
    end
  end

  // Main sequence
  initial begin
    m = new();
    m.verbose = $test$plusargs("verbose");
    cycle = 0;
    pclk_cycle = 0;
    finished = 0;
    current_case = "";
    core_fall = -1;
    core_rise = -1;
    apb_fall = -1;
    apb_rise = -1;
    peers_live = 0;
    core_checked = 0;
    check_ready_rise = 1;
    walk_seen = 0;
    walk_cycles = 0;
    probe_on = 0;
    measure_lines = 0;
    traffic_on = 0;
    traffic_depth = 2;
    traffic_rate = 50;
    traffic_local_pct = 50;
    traffic_own_pct = 40;
    traffic_writebacks = 0;
    traffic_same_line = 0;
    output_idle = 0;
    last_progress = 0;
    beat1_htid = -1;
    request_stalls = 0;
    next_tag = 30'($urandom);
    next_sector = 31'($urandom) & 31'h3FFF_FFFF;
    max_cycles = 60000;
    default_peers();
    for (int c = 0; c < CHANNELS; c++) begin
      queue[c] = new();
      in_valid[c] = 0;
      in_htid[c] = '0;
      in_kind[c] = '0;
      in_beat[c] = 0;
      in_data[c] = '0;
      current[c] = null;
      current_beat[c] = 0;
      stall_cycles[c] = 0;
      transfers[c] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      snp_ready[k] = 0;
      snp_hold[k] = 0;
      snoop_transfers[k] = 0;
      prev_snp_pending[k] = 0;
    end
    mesh_req_valid = 0;
    mesh_req_flit = '0;
    mesh_rsp_ready = 0;
    mem_req_ready = 0;
    mem_wdat_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    prev_rsp_pending = 0;
    prev_mem_pending = 0;
    prev_wdat_pending = 0;
    #0;

    // Split the test list, whose tests run one after another in one simulation
    for (int i = 0, start = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end

    // Reset both domains at their minimum lengths, unless the test starts from a random state
    if (tests[0] != "reset_start") begin
      fork
        core_pulse(0.0, 0);
        apb_pulse();
      join
      start_core();
      core_checked = 1;
    end

    // Run the tests one after another, each in its own process below
    foreach (tests[i]) begin
      if (!(tests[i] inside {"workload", "burst", "latency", "races", "hint_slots", "errors", "backpressure", "apb", "resets", "reset_start", "reset_sweep",
                          "writeback_queue", "snoop_issue", "response_start", "fairness", "core_reset_read",
                          "response_edges"}))
        finish_fail({"unknown test ", tests[i]});
      run_test = tests[i];
      -> run_go;
      @(run_done);
    end
    finish_test();
  end

endmodule
