// Knapweed-HA reference model

package ha_ref_model_pkg;

  typedef bit [39:0]  addr_t;
  typedef bit [255:0] beat_t;
  typedef bit [95:0]  flit_t;

  // Depth of the block as the bench builds it
  localparam int TRACKER_DEPTH = ha_pkg::TRACKER_DEPTH_DEFAULT;
  localparam int AGENTS = 4;

  // request opcodes
  localparam bit [3:0] OP_RD_SHARED = 4'd1;
  localparam bit [3:0] OP_RD_OWN = 4'd2;
  localparam bit [3:0] OP_WB_DIRTY = 4'd3;

  // response opcodes to the mesh
  localparam bit [1:0] DATA_S = 2'd0;
  localparam bit [1:0] DATA_E = 2'd1;
  localparam bit [1:0] DATA_M = 2'd2;
  localparam bit [1:0] WB_ACK = 2'd3;

  // snoop types
  localparam bit [1:0] SNP_SHARED = 2'd0;
  localparam bit [1:0] SNP_INV = 2'd1;
  localparam bit [1:0] SNP_PULL = 2'd2;

  // snoop responses
  localparam bit [1:0] RSP_I = 2'd0;
  localparam bit [1:0] RSP_S = 2'd1;
  localparam bit [1:0] RSP_FWD_I = 2'd2;
  localparam bit [1:0] RSP_CNFLT = 2'd3;

  // cache states of the peers
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_E = 2;
  localparam int ST_M = 3;

  // rejection kinds in ERR_INFO
  localparam int KIND_GOOD = 0;
  localparam int KIND_PARITY = 1;
  localparam int KIND_OPCODE = 2;
  localparam int KIND_LOCAL_WB = 3;

  // APB register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ACCEPTED = 12'h100;
  localparam bit [11:0] REG_REJECTED = 12'h104;
  localparam bit [11:0] REG_BROADCAST = 12'h108;
  localparam bit [11:0] REG_SUPPRESSED = 12'h10C;
  localparam bit [11:0] REG_FORWARDED = 12'h110;
  localparam bit [11:0] REG_CONFLICT = 12'h114;
  localparam bit [11:0] REG_DROPPED = 12'h118;
  localparam bit [11:0] REG_ERR_ADDR_LO = 12'h120;
  localparam bit [11:0] REG_ERR_INFO = 12'h124;
  localparam bit [31:0] ID_VALUE = 32'h4B48_0001;

  function automatic string op_name(bit [3:0] opcode);
    case (opcode)
      OP_RD_SHARED: return "RdShared";
      OP_RD_OWN: return "RdOwn";
      OP_WB_DIRTY: return "WbDirty";
      default: return $sformatf("op%0d", opcode);
    endcase
  endfunction

  function automatic string rsp_name(bit [1:0] opcode);
    case (opcode)
      DATA_S: return "DataS";
      DATA_E: return "DataE";
      DATA_M: return "DataM";
      default: return "WbAck";
    endcase
  endfunction

  function automatic string snp_name(bit [1:0] kind);
    case (kind)
      SNP_SHARED: return "SnpShared";
      SNP_INV: return "SnpInv";
      SNP_PULL: return "SnpPull";
      default: return "Snp3";
    endcase
  endfunction

  function automatic string answer_name(bit [1:0] kind);
    case (kind)
      RSP_I: return "RspI";
      RSP_S: return "RspS";
      RSP_FWD_I: return "RspFwdI";
      default: return "RspCnflt";
    endcase
  endfunction

  // Flit encoding

  function automatic bit [11:0] flit_parity(bit [83:0] payload);
    bit [11:0] parity;
    for (int i = 0; i < 12; i++)
      parity[i] = ^payload[7 * i +: 7];
    return parity;
  endfunction

  function automatic flit_t make_flit(addr_t addr, bit [3:0] opcode, bit [9:0] source, bit [29:0] tag);
    bit [83:0] payload;
    payload = {tag, source, opcode, addr};
    return {flit_parity(payload), payload};
  endfunction

  // Classify a flit in the order parity, opcode, local writeback
  function automatic int flit_kind(flit_t flit);
    bit [3:0] opcode;
    opcode = flit[43:40];
    if (flit[95:84] != flit_parity(flit[83:0]))
      return KIND_PARITY;
    if (opcode != OP_RD_SHARED && opcode != OP_RD_OWN && opcode != OP_WB_DIRTY)
      return KIND_OPCODE;
    if (opcode == OP_WB_DIRTY && flit[53:52] == 2'd0)
      return KIND_LOCAL_WB;
    return KIND_GOOD;
  endfunction

  // Line contents

  // Carry the address and version in the low 64 bits so that a wrong line can be named.
  function automatic beat_t line_data(addr_t addr, int version, bit beat);
    beat_t data;
    bit [31:0] x;
    x = addr[31:0] ^ {addr[39:32], 24'h5A5A5A} ^ (version * 32'h9E37_79B9) ^ (beat ? 32'h85EB_CA6B : 32'h0);
    for (int i = 0; i < 8; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      x = x + 32'h6D2B_79F5 + i;
      data[32 * i +: 32] = x;
    end
    data[63:0] = {beat, version[22:0], addr};
    return data;
  endfunction

  function automatic string describe_data(beat_t data);
    return $sformatf("line %h version %0d beat %0d", data[39:0], data[62:40], data[63]);
  endfunction

  // Hint cache

  typedef struct packed {
    bit [30:0] tag;
    bit r1;
    bit r0;
  } hint_word_t;

  function automatic bit [7:0] hint_set(addr_t addr);
    return addr[8:1];
  endfunction

  function automatic bit [30:0] hint_tag(addr_t addr);
    return addr[39:9];
  endfunction

  class ha_hint_set;
    bit exact = 1;
    hint_word_t words[$];
    int pending[$];
  endclass

  // One request as the model follows it
  class ha_txn;
    int id;
    addr_t addr;
    bit [3:0] opcode;
    bit [9:0] source;
    bit [29:0] tag;
    longint accept_cycle;
    longint activate_cycle = -1;
    int htid = -1;
    int ack_delay = -1;
    int expect_snoop = -1;
    string case_name = "";
    bit write_after;

    // snoops, as seen and as answered
    bit [3:1] snoop_expected;
    bit [3:1] snooped;
    bit [3:1] answered;
    bit [1:0] answer_kind[4];
    int fwd_agent = 0;
    int fwd_version;
    int fwd_beats_sent;
    bit any_rsp_s;

    // memory
    int mem_reads;
    int mem_beats_sent;
    int mem_writes;
    int wdat_beats;
    bit wack_sent;
    bit committed;

    // mesh response
    int rsp_beats;
    bit decided;
    bit broadcast;
    bit ack_sent;
    bit wb_ack_seen;
    bit complete;
    bit closed;
    longint complete_cycle = -1;

    // cycles of the transfers, and the response starts counted at each input
    longint mem_cycle = -1;
    longint write_cycle = -1;
    longint snoop_cycle[4] = '{-1, -1, -1, -1};
    longint answer_cycle = -1;
    longint fwd_cycle = -1;
    longint mem_data_cycle = -1;
    longint wack_cycle = -1;
    longint start_cycle = -1;
    longint end_cycle = -1;
    int answer_mark;
    int fwd_mark;
    int mem_data_mark;
    int wack_mark;
    int overtaken = -1;
    int waited = -1;

    // hint
    bit sibling;
    bit sibling_unsure;
    bit write_sibling;
    bit write_sibling_unsure;
    ha_txn predecessor;
    bit lookup_exact;
    bit lookup_hit;
    bit lookup_r0;
    bit lookup_r1;
    bit lookup_sibling;
    bit hint_en_sure;
    bit hint_en_value;

    function int agent();
      return source[9:8];
    endfunction

    function bit is_read();
      return opcode != OP_WB_DIRTY;
    endfunction

    function string name();
      return $sformatf("%s #%0d line %h from socket %0d htid %0d%s", op_name(opcode), id, addr, agent(), htid,
                       case_name == "" ? "" : {" (", case_name, ")"});
    endfunction
  endclass

  // Coherent state of one line across memory and the four sockets
  class ha_line;
    addr_t addr;
    int latest;
    int mem_version;
    int next_version;
    int state[AGENTS];
    int own_inflight[AGENTS];
    bit wb_pending[AGENTS];
    ha_txn order[$];
  endclass

  class ha_model;
    longint cycle;
    realtime now_ns;
    int errors;
    int checks;
    int next_id;
    bit verbose;

    ha_line lines[addr_t];
    ha_txn bound[int];
    ha_txn open_txns[$];
    ha_hint_set sets[256];

    // counters as the model expects them
    int accepted;
    int rejected;
    int broadcasts;
    int suppressed;
    int forwarded;
    int conflicts;
    int dropped;
    bit err_valid;
    int err_kind;
    addr_t err_addr;

    // Memory writes sent before both pulled beats
    int early_writes;

    // response order: starts on mesh_rsp, htids seen, and the most responses started ahead of a ready one
    int starts;
    bit htid_seen[64];
    int htids_seen;
    int overtaken_max;
    int waited_max;
    string overtaken_worst;

    // prediction statistics
    int hint_predicted;
    int hint_free;
    int suppress_seen;
    int lines_delivered;

    // HINT_EN as written, and the spans of cycles in which the core can see it change
    bit hint_en = 1;
    bit hint_en_known = 1;
    longint hint_en_from[$];
    longint hint_en_to[$];

    function new();
      foreach (sets[i])
        sets[i] = new();
    endfunction

    function void fail(string text);
      errors++;
      $display("MISMATCH at %0.3f ns, cycle %0d: %s", now_ns, cycle, text);
    endfunction

    function void note(string text);
      if (verbose)
        $display("[%0d] %s", cycle, text);
    endfunction

    function ha_line line(addr_t addr);
      if (!lines.exists(addr)) begin
        ha_line entry = new();
        entry.addr = addr;
        entry.latest = 0;
        entry.mem_version = 0;
        entry.next_version = 1;
        lines[addr] = entry;
      end
      return lines[addr];
    endfunction

    // Peers lose their copies and the hint walks, so memory becomes the only copy.
    function void core_reset();
      foreach (lines[addr]) begin
        ha_line entry = lines[addr];
        entry.latest = entry.mem_version;
        for (int a = 0; a < AGENTS; a++) begin
          entry.state[a] = ST_I;
          entry.own_inflight[a] = 0;
          entry.wb_pending[a] = 0;
        end
        entry.order.delete();
      end
      bound.delete();
      open_txns.delete();
      foreach (sets[i])
        sets[i] = new();
      accepted = 0;
      rejected = 0;
      broadcasts = 0;
      suppressed = 0;
      forwarded = 0;
      conflicts = 0;
      dropped = 0;
      err_valid = 0;
      err_kind = 0;
      err_addr = '0;
    endfunction

    function void set_hint_en(bit value, int settle = 0);
      if (value != hint_en || !hint_en_known) begin
        hint_en_from.push_back(cycle);
        hint_en_to.push_back(cycle + settle);
      end
      hint_en = value;
      hint_en_known = 1;
    endfunction

    // HINT_EN is taken as settled when no change span meets the cycles from 8 before first till last
    function bit hint_en_stable(longint first, longint last);
      foreach (hint_en_from[i])
        if (hint_en_to[i] >= first - 8 && hint_en_from[i] <= last)
          return 0;
      return 1;
    endfunction

    // Writes and versions

    function void agent_write(addr_t addr, int agent);
      ha_line entry = line(addr);
      if (entry.state[agent] != ST_E && entry.state[agent] != ST_M)
        fail($sformatf("bench: socket %0d writes line %h without ownership", agent, addr));
      entry.latest = entry.next_version++;
      entry.state[agent] = ST_M;
    endfunction

    function void local_writeback(addr_t addr);
      ha_line entry = line(addr);
      if (entry.state[0] == ST_M)
        entry.mem_version = entry.latest;
    endfunction

    // The LLC settles its own copy before it forwards a remote request.
    function void llc_resolve(addr_t addr, bit [3:0] opcode);
      ha_line entry = line(addr);
      if (entry.state[0] == ST_M)
        entry.mem_version = entry.latest;
      if (opcode == OP_RD_OWN)
        entry.state[0] = ST_I;
      else if (entry.state[0] != ST_I)
        entry.state[0] = ST_S;
    endfunction

    function void silent_evict(addr_t addr, int agent);
      ha_line entry = line(addr);
      if (entry.state[agent] == ST_M)
        fail("bench: silent eviction of a dirty line");
      entry.state[agent] = ST_I;
    endfunction

    // Intake

    function ha_txn accept_flit(flit_t flit, int ack_delay, int expect_snoop, string case_name);
      int kind;
      ha_txn t;
      ha_line entry;
      kind = flit_kind(flit);
      if (kind != KIND_GOOD) begin
        rejected++;
        err_valid = 1;
        err_kind = kind;
        err_addr = flit[39:0];
        note($sformatf("rejected flit kind %0d line %h", kind, flit[39:0]));
        return null;
      end
      t = new();
      t.id = next_id++;
      t.addr = flit[39:0];
      t.opcode = flit[43:40];
      t.source = flit[53:44];
      t.tag = flit[83:54];
      t.accept_cycle = cycle;
      t.ack_delay = ack_delay;
      t.expect_snoop = expect_snoop;
      t.case_name = case_name;
      if (t.is_read())
        for (int s = 1; s <= 3; s++)
          t.snoop_expected[s] = (s != t.agent());
      else
        for (int s = 1; s <= 3; s++)
          t.snoop_expected[s] = (s == t.agent());
      accepted++;
      entry = line(t.addr);
      hint_accept(t, entry);
      entry.order.push_back(t);
      open_txns.push_back(t);
      note($sformatf("accepted %s", t.name()));
      return t;
    endfunction

    // Record sibling overlap and take the lookup, or the predecessor's result
    function void hint_accept(ha_txn t, ha_line entry);
      addr_t sibling_addr;
      ha_hint_set set;
      bit others;
      sibling_addr = t.addr ^ 40'h1;
      if (lines.exists(sibling_addr)) begin
        ha_line sibling_line = lines[sibling_addr];
        foreach (sibling_line.order[i]) begin
          ha_txn s = sibling_line.order[i];
          if (s.closed)
            continue;
          if (s.complete) begin
            s.sibling_unsure = 1;
            s.write_sibling_unsure = 1;
            t.sibling_unsure = 1;
            t.write_sibling_unsure = 1;
          end
          else begin
            s.sibling = 1;
            t.sibling = 1;
            t.write_sibling = 1;
            if (before_write(s))
              s.write_sibling = 1;
            else
              s.write_sibling_unsure = 1;
          end
        end
      end
      t.predecessor = null;
      for (int i = entry.order.size() - 1; i >= 0; i--)
        if (!entry.order[i].closed) begin
          t.predecessor = entry.order[i];
          break;
        end
      set = sets[hint_set(t.addr)];
      others = 0;
      foreach (set.pending[i]) begin
        bit chain = 0;
        foreach (entry.order[j])
          if (entry.order[j].id == set.pending[i])
            chain = 1;
        if (!chain)
          others = 1;
      end
      if (t.predecessor == null) begin
        t.lookup_exact = set.exact && !others;
        if (t.lookup_exact)
          lookup(set, t);
      end
      else
        t.lookup_exact = set.exact && !others;
      set.pending.push_back(t.id);
    endfunction

    // The flag counts in the word only while the entry has surely not written its hint
    function bit before_write(ha_txn s);
      if (s.htid < 0)
        return 1;
      if (s.is_read())
        return s.snooped != 0 && s.answered != s.snoop_expected;
      return !s.answered[s.agent()] && s.fwd_beats_sent < 2;
    endfunction

    function void lookup(ha_hint_set set, ha_txn t);
      t.lookup_hit = 0;
      t.lookup_r0 = 0;
      t.lookup_r1 = 0;
      foreach (set.words[i])
        if (set.words[i].tag == hint_tag(t.addr)) begin
          t.lookup_hit = 1;
          t.lookup_r0 |= set.words[i].r0;
          t.lookup_r1 |= set.words[i].r1;
        end
    endfunction

    // The hint result that an entry hands on: its written word, or its lookup if it writes nothing
    function void resolve_inherited(ha_txn t);
      ha_txn p;
      bit writes;
      bit [1:0] word;
      p = t.predecessor;
      if (p == null)
        return;
      resolve_inherited(p);
      writes = p.is_read() || p.fwd_agent != 0;
      t.lookup_exact = t.lookup_exact && p.lookup_exact;
      if (writes) begin
        word = written_bits(p);
        if (!word[!p.addr[0]] && p.write_sibling_unsure)
          t.lookup_exact = 0;
        t.lookup_hit = 1;
      end
      else begin
        word = {p.lookup_r1, p.lookup_r0};
        t.lookup_hit = p.lookup_hit;
      end

      // The sibling's bit also takes the predecessor's flag as it stands at its close
      if (t.lookup_hit) begin
        if (!word[!p.addr[0]] && !p.sibling && p.sibling_unsure)
          t.lookup_exact = 0;
        word[!p.addr[0]] |= p.sibling;
      end
      t.lookup_r0 = word[0];
      t.lookup_r1 = word[1];
      t.sibling |= p.sibling;
      t.write_sibling |= p.sibling;
      t.sibling_unsure |= p.sibling_unsure;
      t.write_sibling_unsure |= p.sibling_unsure;
      t.predecessor = null;
    endfunction

    // {R1, R0} that an entry writes
    function bit [1:0] written_bits(ha_txn t);
      bit own;
      bit sibling_bit;
      bit [1:0] word;
      if (t.is_read())
        own = t.agent() != 0 || t.any_rsp_s;
      else
        own = 0;
      if (t.write_sibling || !t.lookup_hit)
        sibling_bit = 1;
      else
        sibling_bit = t.addr[0] ? t.lookup_r0 : t.lookup_r1;
      word[t.addr[0]] = own;
      word[!t.addr[0]] = sibling_bit;
      return word;
    endfunction

    function void hint_close(ha_txn t);
      ha_hint_set set;
      hint_word_t word;
      bit [1:0] bits;
      int kept[$];
      set = sets[hint_set(t.addr)];
      foreach (set.pending[i])
        if (set.pending[i] != t.id)
          kept.push_back(set.pending[i]);
      set.pending = kept;
      resolve_inherited(t);
      if (!t.is_read() && t.fwd_agent == 0)
        return;
      if (!set.exact)
        return;
      bits = written_bits(t);
      if (!t.lookup_exact || (t.write_sibling_unsure && !bits[!t.addr[0]])) begin
        set.exact = 0;
        return;
      end
      word.tag = hint_tag(t.addr);
      word.r1 = bits[1];
      word.r0 = bits[0];
      if (t.lookup_hit) begin
        hint_word_t rest[$];
        bit present = 0;
        foreach (set.words[i])
          if (set.words[i].tag != word.tag)
            rest.push_back(set.words[i]);
          else
            present = 1;
        if (!present) begin
          set.exact = 0;
          return;
        end
        rest.push_back(word);
        set.words = rest;
      end
      else if (set.words.size() < 8)
        set.words.push_back(word);
      else
        set.exact = 0;
    endfunction

    // Broadcast or suppress as the hint must decide, or -1 where the outcome is free
    function int hint_prediction(ha_txn t);
      bit own_bit;
      resolve_inherited(t);
      if (!hint_en_known || !hint_en_stable(t.accept_cycle, cycle))
        return -1;
      if (!hint_en)
        return 1;
      if (!t.lookup_exact)
        return -1;
      if (!t.lookup_hit)
        return 1;
      own_bit = t.addr[0] ? t.lookup_r1 : t.lookup_r0;
      return own_bit ? 1 : 0;
    endfunction

    // Closing and completion

    function void update_complete(ha_txn t);
      bit done;
      if (t.complete)
        return;
      if (t.is_read())
        done = t.ack_sent && t.mem_beats_sent == 2 && t.rsp_beats == 2 && t.decided
               && (t.broadcast ? t.answered == t.snoop_expected : 1)
               && (t.fwd_agent == 0 || t.fwd_beats_sent == 2);
      else
        done = t.wb_ack_seen;
      if (done) begin
        t.complete = 1;
        t.complete_cycle = cycle;
        note($sformatf("complete %s", t.name()));
      end
    endfunction

    function void mark_closed(ha_txn t);
      ha_txn kept[$];
      if (t.closed)
        return;
      if (!t.complete)
        fail($sformatf("%s is taken as closed before the bench delivered everything it owes", t.name()));
      t.closed = 1;
      hint_close(t);
      foreach (open_txns[i])
        if (open_txns[i] != t)
          kept.push_back(open_txns[i]);
      open_txns = kept;
    endfunction

    // Every entry that the bench has finished with is closed once the block has been idle
    function void settle();
      ha_txn todo[$];
      foreach (open_txns[i])
        if (open_txns[i].complete)
          todo.push_back(open_txns[i]);
      foreach (todo[i])
        mark_closed(todo[i]);
      foreach (lines[addr]) begin
        ha_line entry;
        ha_txn kept[$];
        entry = lines[addr];
        foreach (entry.order[i])
          if (!entry.order[i].closed)
            kept.push_back(entry.order[i]);
        entry.order = kept;
      end
    endfunction

    function int incomplete();
      int count = 0;
      foreach (open_txns[i])
        if (!open_txns[i].complete)
          count++;
      return count;
    endfunction

    // Binding an htid at the entry's first output

    function ha_txn activate(addr_t addr, int htid, bit read_kind, string what);
      ha_line entry;
      ha_txn t;
      if (htid >= TRACKER_DEPTH)
        fail($sformatf("%s for line %h uses htid %0d beyond the tracker depth", what, addr, htid));
      entry = line(addr);
      t = null;
      foreach (entry.order[i])
        if (entry.order[i].htid < 0 && !entry.order[i].closed) begin
          t = entry.order[i];
          break;
        end
      if (t == null) begin
        fail($sformatf("%s for line %h htid %0d matches no waiting request", what, addr, htid));
        return null;
      end
      if (t.is_read() != read_kind)
        fail($sformatf("%s for line %h htid %0d, but the oldest request for the line is %s", what, addr, htid, t.name()));
      foreach (entry.order[i]) begin
        if (entry.order[i] == t)
          break;
        if (!entry.order[i].complete)
          fail($sformatf("%s activates htid %0d for %s while the earlier %s is still open (strict order)", what, htid,
                         t.name(), entry.order[i].name()));
        else
          mark_closed(entry.order[i]);
      end
      if (bound.exists(htid) && bound[htid] != t) begin
        ha_txn old = bound[htid];
        if (!old.complete)
          fail($sformatf("htid %0d reused by %s while %s still owes transfers", htid, t.name(), old.name()));
        else
          mark_closed(old);
      end
      t.htid = htid;
      t.activate_cycle = cycle;
      if (!htid_seen[htid[5:0]]) begin
        htid_seen[htid[5:0]] = 1;
        htids_seen++;
      end
      bound[htid] = t;
      note($sformatf("activated %s", t.name()));
      return t;
    endfunction

    function ha_txn find(int htid, string what);
      if (!bound.exists(htid) || bound[htid].closed) begin
        fail($sformatf("%s with htid %0d, which no open request holds", what, htid));
        return null;
      end
      return bound[htid];
    endfunction

    // Outputs of the block

    function ha_txn mem_request(bit write, addr_t addr, int htid);
      ha_txn t;
      if (!write) begin
        if (bound.exists(htid) && !bound[htid].closed && bound[htid].addr == addr && bound[htid].is_read()
            && !bound[htid].complete) begin
          t = bound[htid];
          if (t.mem_reads > 0)
            fail($sformatf("second memory read for %s", t.name()));
        end
        else
          t = activate(addr, htid, 1, "memory read");
        if (t != null) begin
          t.mem_reads++;
          if (t.mem_cycle < 0)
            t.mem_cycle = cycle;
        end
        return t;
      end
      t = find(htid, $sformatf("memory write for line %h", addr));
      if (t == null)
        return null;
      if (t.is_read())
        fail($sformatf("memory write for the read %s", t.name()));
      else if (t.fwd_agent == 0)
        fail($sformatf("memory write for %s, whose pull found no data", t.name()));
      if (addr != t.addr)
        fail($sformatf("memory write to line %h for %s", addr, t.name()));
      if (t.mem_writes++ > 0)
        fail($sformatf("second memory write for %s", t.name()));
      if (t.fwd_beats_sent < 2) begin
        early_writes++;
        fail($sformatf("memory write for %s before both of its pulled beats", t.name()));
      end
      t.write_cycle = cycle;
      note($sformatf("memory write command for %s", t.name()));
      return t;
    endfunction

    function ha_txn mem_write_data(int htid, bit beat, beat_t data);
      ha_txn t;
      t = find(htid, "memory write data");
      if (t == null)
        return null;
      checks++;
      if (t.is_read() || t.fwd_agent == 0)
        fail($sformatf("memory write data for %s, which writes nothing", t.name()));
      if (beat != t.wdat_beats[0] || t.wdat_beats >= 2)
        fail($sformatf("memory write beat %0d out of order for %s", beat, t.name()));
      if (data != line_data(t.addr, t.fwd_version, beat))
        fail($sformatf("memory write data for %s: got %s", t.name(), describe_data(data)));
      t.wdat_beats++;
      note($sformatf("memory write beat %0d for %s", beat, t.name()));
      return t;
    endfunction

    // Memory commits a write once the command and both beats are in
    function bit write_ready(ha_txn t);
      return t.mem_writes == 1 && t.wdat_beats == 2;
    endfunction

    function void write_commit(ha_txn t);
      line(t.addr).mem_version = t.fwd_version;
    endfunction

    function ha_txn snoop(int socket, bit [1:0] kind, addr_t addr, int htid);
      ha_txn t;
      int agent;
      agent = socket + 1;
      if (kind == SNP_PULL || !bound.exists(htid) || bound[htid].closed || bound[htid].complete
          || bound[htid].addr != addr)
        t = activate(addr, htid, kind != SNP_PULL, $sformatf("%s to socket %0d", snp_name(kind), agent));
      else
        t = bound[htid];
      if (t == null)
        return null;
      checks++;
      if (t.addr != addr)
        fail($sformatf("%s to socket %0d for line %h, but htid %0d holds %s", snp_name(kind), agent, addr, htid,
                       t.name()));
      case (t.opcode)
        OP_RD_SHARED: if (kind != SNP_SHARED) fail($sformatf("%s for %s", snp_name(kind), t.name()));
        OP_RD_OWN: if (kind != SNP_INV) fail($sformatf("%s for %s", snp_name(kind), t.name()));
        default: if (kind != SNP_PULL) fail($sformatf("%s for %s", snp_name(kind), t.name()));
      endcase
      if (!t.snoop_expected[agent])
        fail($sformatf("%s sent to socket %0d for %s", snp_name(kind), agent, t.name()));
      if (t.snooped[agent])
        fail($sformatf("second %s to socket %0d for %s", snp_name(kind), agent, t.name()));
      if (t.decided && !t.broadcast)
        fail($sformatf("%s to socket %0d after %s was answered without snoops", snp_name(kind), agent, t.name()));
      t.snooped[agent] = 1;
      t.snoop_cycle[agent] = cycle;
      return t;
    endfunction

    // A remote socket answers from its own state
    function bit [1:0] socket_answer(ha_txn t, int agent);
      ha_line entry;
      bit [1:0] kind;
      entry = line(t.addr);
      case (entry.state[agent])
        ST_M: kind = RSP_FWD_I;
        ST_E, ST_S: kind = t.opcode == OP_RD_SHARED ? RSP_S : RSP_I;
        default: kind = entry.own_inflight[agent] > 0 ? RSP_CNFLT : RSP_I;
      endcase
      if (t.opcode == OP_WB_DIRTY && kind != RSP_FWD_I)
        kind = RSP_I;
      if (kind == RSP_FWD_I) begin
        t.fwd_agent = agent;
        t.fwd_version = entry.latest;
        entry.state[agent] = ST_I;
      end
      else if (kind == RSP_S)
        entry.state[agent] = ST_S;
      else if (entry.state[agent] != ST_I)
        entry.state[agent] = ST_I;
      t.answer_kind[agent] = kind;
      note($sformatf("socket %0d answers %s for %s", agent, answer_name(kind), t.name()));
      return kind;
    endfunction

    // Inputs that the bench delivered

    function void response_delivered(ha_txn t, int agent);
      bit [1:0] kind;
      kind = t.answer_kind[agent];
      t.answered[agent] = 1;
      t.answer_cycle = cycle;
      t.answer_mark = starts;
      if (kind == RSP_S)
        t.any_rsp_s = 1;
      if (kind == RSP_FWD_I)
        forwarded++;
      if (kind == RSP_CNFLT)
        conflicts++;
      update_complete(t);
    endfunction

    function void data_delivered(ha_txn t);
      t.fwd_beats_sent++;
      if (t.fwd_beats_sent == 2) begin
        t.fwd_cycle = cycle;
        t.fwd_mark = starts;
      end
      update_complete(t);
    endfunction

    function void mem_data_delivered(ha_txn t);
      t.mem_beats_sent++;
      if (t.mem_beats_sent == 2) begin
        t.mem_data_cycle = cycle;
        t.mem_data_mark = starts;
      end
      update_complete(t);
    endfunction

    function void ack_delivered(ha_txn t);
      t.ack_sent = 1;
      update_complete(t);
    endfunction

    function void wack_delivered(ha_txn t);
      t.wack_sent = 1;
      t.wack_cycle = cycle;
      t.wack_mark = starts;
    endfunction

    function void drop_delivered();
      dropped++;
    endfunction

    // Responses to the mesh

    function ha_txn mesh_response(bit [1:0] opcode, bit [9:0] dst, bit [29:0] tag, int htid, bit beat, beat_t data);
      ha_txn t;
      ha_line entry;
      bit [1:0] expected;
      t = find(htid, $sformatf("%s beat %0d to %h", rsp_name(opcode), beat, dst));
      if (t == null)
        return null;
      entry = line(t.addr);
      checks++;
      if (dst != t.source || tag != t.tag)
        fail($sformatf("%s for %s carries destination %h tag %h, expected %h %h", rsp_name(opcode), t.name(), dst, tag,
                       t.source, t.tag));

      // writeback acknowledge
      if (!t.is_read()) begin
        if (opcode != WB_ACK)
          fail($sformatf("%s for %s", rsp_name(opcode), t.name()));
        if (beat != 0 || data != '0)
          fail($sformatf("WbAck for %s with beat %0d and nonzero data", t.name(), beat));
        if (t.fwd_agent != 0 && !t.wack_sent)
          fail($sformatf("WbAck for %s before memory acknowledged the write", t.name()));
        if (!t.answered[t.agent()])
          fail($sformatf("WbAck for %s before the pull was answered", t.name()));
        if (t.wb_ack_seen)
          fail($sformatf("second WbAck for %s", t.name()));
        response_started(t);
        t.wb_ack_seen = 1;
        update_complete(t);
        return t;
      end

      // read data
      if (beat != t.rsp_beats[0] || t.rsp_beats >= 2)
        fail($sformatf("response beat %0d out of order for %s", beat, t.name()));
      if (t.rsp_beats == 0) begin
        decide(t);
        response_started(t);
      end
      if (t.fwd_agent != 0)
        expected = DATA_M;
      else
        expected = t.opcode == OP_RD_OWN ? DATA_E : DATA_S;
      if (opcode != expected)
        fail($sformatf("%s for %s, expected %s", rsp_name(opcode), t.name(), rsp_name(expected)));
      if (data != line_data(t.addr, entry.latest, beat))
        fail($sformatf("data for %s: got %s, expected version %0d", t.name(), describe_data(data), entry.latest));
      t.rsp_beats++;
      if (t.rsp_beats == 2) begin
        t.end_cycle = cycle;
        grant(t, opcode);
        lines_delivered++;
      end
      update_complete(t);
      return t;
    endfunction

    // Count the responses that started after the last input that this one needs. A response whose inputs are not
    // all in yet is not judged.
    function void response_started(ha_txn t);
      longint ready;
      int mark;
      bit known;
      ready = -1;
      mark = 0;
      known = 1;
      if (!t.is_read() || t.broadcast) begin
        known &= t.answered == t.snoop_expected && t.answer_cycle >= 0;
        ready = t.answer_cycle;
        mark = t.answer_mark;
      end
      if (t.fwd_agent != 0) begin
        known &= t.fwd_cycle >= 0;
        if (t.fwd_cycle > ready) begin
          ready = t.fwd_cycle;
          mark = t.fwd_mark;
        end
      end
      else if (t.is_read()) begin
        known &= t.mem_data_cycle >= 0;
        if (t.mem_data_cycle > ready) begin
          ready = t.mem_data_cycle;
          mark = t.mem_data_mark;
        end
      end
      if (!t.is_read() && t.fwd_agent != 0) begin
        known &= t.wack_cycle >= 0;
        if (t.wack_cycle > ready) begin
          ready = t.wack_cycle;
          mark = t.wack_mark;
        end
      end
      t.start_cycle = cycle;
      if (known && ready >= 0) begin
        t.overtaken = starts - mark;
        t.waited = int'(cycle - ready);
        if (t.overtaken > overtaken_max) begin
          overtaken_max = t.overtaken;
          overtaken_worst = t.name();
        end
        if (t.waited > waited_max)
          waited_max = t.waited;
      end
      starts++;
    endfunction

    // Broadcast or suppression is known at the first beat, since memory data needs every answer first.
    function void decide(ha_txn t);
      ha_line entry;
      int prediction;
      entry = line(t.addr);
      t.decided = 1;
      t.broadcast = t.snooped != 0;
      if (t.broadcast)
        broadcasts++;
      else begin
        suppressed++;
        suppress_seen++;
      end
      if (t.broadcast && t.fwd_agent == 0 && t.answered != t.snoop_expected)
        fail($sformatf("%s answered from memory before every snoop was answered (snooped %b, answered %b)", t.name(),
                       t.snooped, t.answered));
      if (!t.broadcast)
        for (int a = 1; a < AGENTS; a++)
          if (a != t.agent() && entry.state[a] != ST_I)
            fail($sformatf("snoop suppressed for %s while socket %0d holds the line in state %0d", t.name(), a,
                           entry.state[a]));
      prediction = hint_prediction(t);
      if (prediction < 0)
        hint_free++;
      else begin
        hint_predicted++;
        if (prediction != t.broadcast)
          fail($sformatf("%s was %s, but the hint state calls for %s", t.name(),
                         t.broadcast ? "broadcast" : "suppressed", prediction ? "a broadcast" : "suppression"));
      end
      if (t.expect_snoop >= 0 && t.expect_snoop != t.broadcast)
        fail($sformatf("%s was %s, the case expects %s", t.name(), t.broadcast ? "broadcast" : "suppressed",
                       t.expect_snoop ? "a broadcast" : "suppression"));
    endfunction

    // Requester takes the line, and no other socket may keep a copy that conflicts
    function void grant(ha_txn t, bit [1:0] opcode);
      ha_line entry;
      int agent;
      entry = line(t.addr);
      agent = t.agent();
      for (int a = 0; a < AGENTS; a++) begin
        if (a == agent)
          continue;
        if (opcode != DATA_S && entry.state[a] != ST_I)
          fail($sformatf("%s granted %s while socket %0d holds the line in state %0d", t.name(), rsp_name(opcode), a,
                         entry.state[a]));
        if (opcode == DATA_S && entry.state[a] >= ST_E)
          fail($sformatf("%s granted DataS while socket %0d holds the line in state %0d", t.name(), a,
                         entry.state[a]));
      end
      case (opcode)
        DATA_S: entry.state[agent] = ST_S;
        DATA_E: entry.state[agent] = ST_E;
        default: entry.state[agent] = ST_M;
      endcase
    endfunction

    // Checks at the end of a run

    function void final_checks();
      foreach (open_txns[i]) begin
        ha_txn t = open_txns[i];
        if (!t.complete)
          fail($sformatf("%s never completed (snooped %b answered %b memory beats %0d response beats %0d ack %0d)",
                         t.name(), t.snooped, t.answered, t.mem_beats_sent, t.rsp_beats, t.ack_sent));
        else if (t.is_read() && t.broadcast && t.snooped != t.snoop_expected)
          fail($sformatf("%s snooped sockets %b, expected %b", t.name(), t.snooped, t.snoop_expected));
        else if (t.is_read() && t.mem_reads != 1)
          fail($sformatf("%s sent %0d memory reads", t.name(), t.mem_reads));
      end
    endfunction
  endclass

endpackage
