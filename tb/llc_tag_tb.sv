`timescale 1ns/1ps

package llc_tag_tb_pkg;

  class op_record;
    bit        is_victim;
    bit [95:0] data;
    bit [9:0]  set;
    bit        writer;
    longint    accepted;
    longint    arrival;
    longint    stall_base;
    int        label;
    bit [63:0] expect_mask;
    bit [63:0] expect_value;
    bit        late;
  endclass

  typedef struct {
    bit [95:0] data;
    longint    at_edge;
    int        label;
    bit [63:0] expect_mask;
    bit [63:0] expect_value;
  } item_t;

  typedef struct {
    bit [23:0] command;
    int        label;
  } command_expect_t;

  typedef struct {
    bit [23:0] command;
    longint    first_seen;
  } command_seen_t;

  typedef struct {
    longint   low;
    longint   high;
    bit [3:0] old_value;
    bit [3:0] new_value;
    bit       confirmed;
  } control_change_t;

  typedef struct {
    bit [11:0] address;
    longint    accepted;
    bit [31:0] data;
  } read_check_t;

  typedef struct {
    longint   edge_index;
    bit [3:0] value;
  } control_log_t;

endpackage

module llc_tag_tb;

  import llc_ref_pkg::*;
  import llc_tag_tb_pkg::*;

  localparam int INIT_CYCLES = 256;
  localparam int LIVENESS_BOUND = 400;
  localparam int CONTROL_MARGIN = 12;
  localparam int REQ_QUEUE_DEPTH = 32;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        req_valid = 1'b0;
  wire         req_ready;
  logic [95:0] req_data = '0;
  wire         rsp_valid;
  logic        rsp_ready = 1'b0;
  wire  [63:0] rsp_data;
  logic        vic_valid = 1'b0;
  wire         vic_ready;
  logic [63:0] vic_data = '0;
  wire         dac_valid;
  logic        dac_ready = 1'b0;
  wire  [23:0] dac_data;
  logic        cfg_awvalid = 1'b0;
  wire         cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  wire         cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  wire         cfg_bvalid;
  logic        cfg_bready = 1'b0;
  wire  [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  wire         cfg_arready;
  logic [11:0] cfg_araddr = '0;
  wire         cfg_rvalid;
  logic        cfg_rready = 1'b0;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  llc_tag dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .vic_valid   (vic_valid),
    .vic_ready   (vic_ready),
    .vic_data    (vic_data),
    .dac_valid   (dac_valid),
    .dac_ready   (dac_ready),
    .dac_data    (dac_data),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string  test_name = "";
  real    period_ns = 1.25;
  longint edge_index = 0;
  int     error_count = 0;
  int     label_count = 1;

  // the run goes on after a mismatch, so that later ones are seen too
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL: edge %0d: %s", edge_index, message);
    if (error_count == 25)
      $fatal(1, "too many mismatches");
  endfunction

  // clocks: clk_cfg rises with every even clk_core edge
  initial begin : clocks
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    #(period_ns / 2.0);
    forever begin
      edge_index = edge_index + 1;
      clk_core = 1'b1;
      clk_cfg = !edge_index[0];
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // reset bookkeeping, in clk_core edge numbers
  longint core_fall = 1;
  longint core_rise = NEVER;
  longint cfg_fall = 2;
  longint cfg_rise = NEVER;
  longint core_ready_edge = NEVER;
  bit     core_ready_seen = 1'b0;
  bit     vic_ready_seen = 1'b0;
  bit     status_before_reset = 1'b0;

  function automatic bit core_gated(longint e);
    return e >= core_fall + 2 && e <= core_rise + 1;
  endfunction

  function automatic bit core_initializing(longint e);
    return e >= core_fall + 2 && e <= core_rise + 1 + INIT_CYCLES;
  endfunction

  function automatic bit cfg_gated(longint e);
    return e >= cfg_fall + 4 && e <= cfg_rise + 2;
  endfunction

  // the port sees the internal core reset one clk_cfg edge late, at assertion and at release
  function automatic longint port_close_edge();
    return next_cfg_edge(core_fall + 1);
  endfunction

  function automatic longint port_open_edge();
    return next_cfg_edge(core_rise + 1) + 2;
  endfunction

  function automatic bit axi_gated(longint e);
    return cfg_gated(e) || (e > port_close_edge() && e < port_open_edge());
  endfunction

  // edge at which a half first offered at clk_cfg edge e is taken, across the latest core reset
  function automatic longint port_accepts(longint e);
    if (e > port_close_edge() && e < port_open_edge())
      return port_open_edge();
    return e;
  endfunction

  // STATUS[0] as a read accepted at edge e returns it
  function automatic bit status_at(longint e);
    if (e <= core_fall + 2)
      return status_before_reset;
    return e > core_rise + 1 + INIT_CYCLES;
  endfunction

  function automatic longint next_cfg_edge(longint e);
    return e[0] ? e + 1 : e + 2;
  endfunction

  // scoreboard state
  llc_ref          model = new();
  op_record        outstanding [$];
  op_record        request_by_txn [int];
  op_record        victims_waiting [$];
  command_expect_t commands_expected [$];
  command_seen_t   commands_seen [$];
  bit              txn_busy [128];
  int              txn_cursor = 0;
  int              victim_id_count = 1;
  longint          arrival_count = 0;
  longint          stall_count = 0;
  longint          requests_accepted = 0;
  longint          victims_accepted = 0;
  longint          responses_taken = 0;
  longint          commands_taken = 0;
  longint          ops_dropped = 0;
  longint          dirty_evictions = 0;
  longint          dirty_draws = 0;
  longint          bypass_outcomes = 0;
  longint          back_to_back_same_set = 0;
  longint          victim_responses = 0;
  bit              exact_timing = 1'b1;
  longint          last_issue = -100;
  longint          bank_issue [4];
  longint          set_issue [1024];
  bit              set_writer [1024];

  bit              rsp_showing = 1'b0;
  longint          rsp_first = 0;
  bit              rsp_hold = 1'b0;
  bit [63:0]       rsp_held = '0;
  bit              dac_showing = 1'b0;
  longint          dac_first = 0;
  bit              dac_hold = 1'b0;
  bit [23:0]       dac_held = '0;

  bit [63:0]       result_response [int];
  longint          result_first [int];
  longint          result_accepted [int];
  longint          result_issue [int];
  bit              result_exact [int];
  bit              result_control_new [int];
  bit [3:0]        result_control [int];
  longint          result_command_first [int];
  bit [23:0]       result_command [int];

  // control as seen by ops, and as read back
  bit [3:0]        control_value = CONTROL_RESET[3:0];
  control_change_t control_changes [$];
  control_log_t    control_log [$];
  read_check_t     pending_reads [$];

  // port drivers
  item_t           req_items [$];
  item_t           vic_items [$];
  bit              req_busy = 1'b0;
  item_t           req_current;
  bit              vic_busy = 1'b0;
  item_t           vic_current;
  bit              next_req_valid = 1'b0;
  bit [95:0]       next_req_data = '0;
  bit              next_vic_valid = 1'b0;
  bit [63:0]       next_vic_data = '0;
  bit              next_rsp_ready = 1'b0;
  bit              next_dac_ready = 1'b0;
  int              rsp_mode = 0;
  int              dac_mode = 0;
  int              rsp_stretch = 0;
  int              dac_stretch = 0;
  bit              rsp_level = 1'b1;
  bit              dac_level = 1'b1;

  // random traffic
  int              traffic_request_rate = 0;
  int              traffic_victim_rate = 0;
  int              traffic_hit_percent = 40;
  int              traffic_update_percent = 20;
  int              traffic_dirty_percent = 50;
  int              traffic_tag_count = 32;
  int              traffic_tag_base = 1000;
  bit [9:0]        traffic_sets [$];
  bit [36:0]       recent_lines [$];

  function automatic string describe_response(bit [63:0] r);
    if (!r[0])
      return $sformatf("request hit=%0d state=%03b way=%0d perr=%0d txn=%0d requester=%0h offset=%0h context=%08h",
                       r[1], r[4:2], r[8:5], r[9], r[16:10], r[25:17], r[31:26], r[63:32]);
    return $sformatf("victim outcome=%0d writeback=%0d way=%0d perr=%0d address=%010h id=%0h",
                     r[2:1], r[3], r[7:4], r[8], r[45:9], r[63:46]);
  endfunction

  function automatic string describe_command(bit [23:0] c);
    return $sformatf("command set=%0d way=%0d op=%0d tag=%0d", c[9:0], c[13:10], c[16:14], c[23:17]);
  endfunction

  function automatic string describe_op(op_record op);
    if (op.is_victim)
      return $sformatf("victim line=%010h set=%0d dirty=%0d shared=%0d accepted at %0d",
                       op.data[36:0], op.set, op.data[37], op.data[38], op.accepted);
    return $sformatf("request opcode=%0d line=%010h set=%0d txn=%0d accepted at %0d",
                     op.data[4:0], op.data[47:11], op.set, op.data[54:48], op.accepted);
  endfunction

  // control value that an op issued in [low, high] may have sampled
  function automatic void control_for(longint low, longint high, output bit [3:0] first, output bit [3:0] second,
                                      output int index);
    first = CONTROL_RESET[3:0];
    second = CONTROL_RESET[3:0];
    index = -1;
    if (control_changes.size() > 0)
      first = control_changes[0].old_value;
    foreach (control_changes[i]) begin
      if (high <= control_changes[i].low)
        break;
      if (low >= control_changes[i].high || control_changes[i].confirmed) begin
        first = control_changes[i].new_value;
        continue;
      end
      second = control_changes[i].new_value;
      index = i;
      break;
    end
  endfunction

  function automatic void add_control_change(longint low, longint high, bit [3:0] old_value, bit [3:0] new_value);
    control_change_t change;
    if (old_value == new_value)
      return;
    change.low = low;
    change.high = high;
    change.old_value = old_value;
    change.new_value = new_value;
    change.confirmed = 1'b0;
    control_changes.push_back(change);
  endfunction

  function automatic bit [3:0] control_at(longint e);
    bit [3:0] value;
    longint   best;
    value = CONTROL_RESET[3:0];
    best = -1;
    foreach (control_log[i])
      if (control_log[i].edge_index < e && control_log[i].edge_index >= best) begin
        best = control_log[i].edge_index;
        value = control_log[i].value;
      end
    return value;
  endfunction

  // response of one op: find it, order it, time it, apply it
  function automatic void take_response(bit [63:0] data, longint first);
    op_record op;
    int       position;
    longint   issue;
    longint   update;
    bit [3:0] control_first;
    bit [3:0] control_second;
    int       change;
    llc_step  step;
    llc_step  other;
    bit       used_new;
    bit [1:0] bank;

    if (!data[0]) begin
      if (!request_by_txn.exists(int'(data[16:10]))) begin
        fail($sformatf("response for no outstanding request: %s", describe_response(data)));
        return;
      end
      op = request_by_txn[int'(data[16:10])];
    end else begin
      if (victims_waiting.size() == 0) begin
        fail($sformatf("victim response with no victim outstanding: %s", describe_response(data)));
        return;
      end
      op = victims_waiting[0];
    end

    position = -1;
    foreach (outstanding[i]) begin
      if (outstanding[i] == op)
        position = i;
      else if (position < 0 && outstanding[i].set == op.set)
        fail($sformatf("same-set order: %s answered before older %s", describe_op(op), describe_op(outstanding[i])));
    end

    // timing from the ports
    issue = first - 5;
    update = first - 2;
    if (first - op.accepted < 6)
      fail($sformatf("response %0d cycles after acceptance, before the pipeline can give it: %s",
                     first - op.accepted, describe_op(op)));
    if (exact_timing) begin
      bank = op.set[1:0];
      if (issue <= last_issue)
        fail($sformatf("two ops issued at edge %0d", issue));
      if (bank_issue[bank] == issue - 2)
        fail($sformatf("bank %0d took ops issued at %0d and %0d", bank, issue - 2, issue));
      if (set_issue[op.set] == issue - 1) begin
        if (set_writer[op.set])
          fail($sformatf("%s issued in the cycle after a tag writer to its set", describe_op(op)));
        else
          back_to_back_same_set++;
      end
      last_issue = issue;
      bank_issue[bank] = issue;
      set_issue[op.set] = issue;
      set_writer[op.set] = op.writer;
    end else begin
      set_issue[op.set] = -100;
      if (model.write_pending_near(op.accepted, first))
        fail("bench: a register write falls within a held response's window");
    end

    // reference model
    control_for(exact_timing ? issue : op.accepted + 1, issue, control_first, control_second, change);
    model.writes_before(update);
    step = model.compute(op.is_victim, op.data, control_first);
    used_new = 1'b0;
    if (change >= 0 && step.response != data) begin
      other = model.compute(op.is_victim, op.data, control_second);
      if (other.response == data) begin
        step = other;
        used_new = 1'b1;
        control_changes[change].confirmed = 1'b1;
      end
    end
    if (step.response != data)
      fail($sformatf("%s\n      seen     %s\n      expected %s", describe_op(op), describe_response(data),
                     describe_response(step.response)));
    if (((data ^ op.expect_value) & op.expect_mask) != 64'h0)
      fail($sformatf("%s\n      seen     %s\n      directed %s (mask %016h)", describe_op(op), describe_response(data),
                     describe_response(op.expect_value), op.expect_mask));
    model.commit(step, update);
    model.writes_at(update);

    if (step.command_valid) begin
      if (commands_seen.size() > 0) begin
        command_seen_t seen;
        seen = commands_seen.pop_front();
        if (seen.command != step.command)
          fail($sformatf("%s\n      seen     %s\n      expected %s", describe_op(op), describe_command(seen.command),
                         describe_command(step.command)));
        result_command_first[op.label] = seen.first_seen;
        result_command[op.label] = seen.command;
      end else begin
        command_expect_t wanted;
        wanted.command = step.command;
        wanted.label = op.label;
        commands_expected.push_back(wanted);
      end
    end

    if (op.is_victim) begin
      victim_responses++;
      if (data[2:1] == OUTCOME_INSERTED && data[3])
        dirty_evictions++;
      if (data[2:1] == OUTCOME_BYPASSED) begin
        bypass_outcomes++;
        if (op.data[37])
          fail($sformatf("dirty victim bypassed: %s", describe_response(data)));
      end
      if (op.data[37] && step.bypass_drawn)
        dirty_draws++;
    end

    result_response[op.label] = data;
    result_first[op.label] = first;
    result_issue[op.label] = issue;
    result_exact[op.label] = exact_timing;
    result_control_new[op.label] = used_new;
    result_control[op.label] = used_new ? control_second : control_first;

    outstanding.delete(position);
    if (op.is_victim)
      void'(victims_waiting.pop_front());
    else begin
      request_by_txn.delete(int'(op.data[54:48]));
      txn_busy[op.data[54:48]] = 1'b0;
    end
    responses_taken++;
  endfunction

  function automatic void take_command(bit [23:0] data, longint first);
    if (data[16:14] == CMD_BYPASS)
      fail($sformatf("%s sent", describe_command(data)));
    if (commands_expected.size() > 0) begin
      command_expect_t wanted;
      wanted = commands_expected.pop_front();
      if (wanted.command != data)
        fail($sformatf("command seen %s, expected %s", describe_command(data), describe_command(wanted.command)));
      result_command_first[wanted.label] = first;
      result_command[wanted.label] = data;
    end else if (outstanding.size() == 0) begin
      fail($sformatf("%s with no op outstanding", describe_command(data)));
    end else begin
      command_seen_t seen;
      seen.command = data;
      seen.first_seen = first;
      commands_seen.push_back(seen);
    end
    commands_taken++;
  endfunction

  function automatic void accept_op(bit is_victim, item_t item, longint e);
    op_record op;
    op = new();
    op.is_victim = is_victim;
    op.data = item.data;
    op.set = is_victim ? item.data[9:0] : item.data[20:11];
    op.writer = writes_tags(is_victim, item.data[4:0]);
    op.accepted = e;
    op.arrival = arrival_count++;
    op.stall_base = stall_count;
    op.label = item.label;
    op.expect_mask = item.expect_mask;
    op.expect_value = item.expect_value;
    op.late = 1'b0;
    outstanding.push_back(op);
    if (is_victim) begin
      victims_waiting.push_back(op);
      victims_accepted++;
      recent_lines.push_back(item.data[36:0]);
      if (recent_lines.size() > 64)
        void'(recent_lines.pop_front());
    end else begin
      request_by_txn[int'(item.data[54:48])] = op;
      requests_accepted++;
    end
    result_accepted[item.label] = e;
  endfunction

  // ops accepted before the internal reset rose go with it
  function automatic void drop_everything(longint e);
    foreach (outstanding[i])
      if (!outstanding[i].is_victim)
        txn_busy[outstanding[i].data[54:48]] = 1'b0;
    ops_dropped += outstanding.size();
    outstanding.delete();
    request_by_txn.delete();
    victims_waiting.delete();
    commands_expected.delete();
    commands_seen.delete();

    // the registers take their reset values one edge after the internal reset rises
    model.flush_writes(e);
    model.reset(e + 1);
    exact_timing = 1'b1;
    last_issue = -100;
    foreach (bank_issue[b])
      bank_issue[b] = -100;
    foreach (set_issue[s])
      set_issue[s] = -100;
    rsp_showing = 1'b0;
    dac_showing = 1'b0;
    rsp_hold = 1'b0;
    dac_hold = 1'b0;
  endfunction

  // request and victim items
  function automatic bit txn_available();
    foreach (txn_busy[t])
      if (!txn_busy[t])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [6:0] take_txn();
    for (int i = 0; i < 128; i++) begin
      int t;
      t = (txn_cursor + i) % 128;
      if (!txn_busy[t]) begin
        txn_busy[t] = 1'b1;
        txn_cursor = t + 1;
        return 7'(t);
      end
    end
    fail("bench: no free transaction id");
    return 7'h0;
  endfunction

  function automatic item_t request_item(bit [4:0] opcode, bit [36:0] line, longint at_edge,
                                         int hit, int way, int state, int perr);
    item_t item;
    item.data = {32'($urandom), 9'($urandom), take_txn(), line, 6'($urandom), opcode};
    item.at_edge = at_edge;
    item.label = label_count++;
    item.expect_mask = '0;
    item.expect_value = '0;
    if (hit >= 0) begin
      item.expect_mask[1] = 1'b1;
      item.expect_value[1] = hit[0];
    end
    if (state >= 0) begin
      item.expect_mask[4:2] = 3'h7;
      item.expect_value[4:2] = state[2:0];
    end
    if (way >= 0) begin
      item.expect_mask[8:5] = 4'hF;
      item.expect_value[8:5] = way[3:0];
    end
    if (perr >= 0) begin
      item.expect_mask[9] = 1'b1;
      item.expect_value[9] = perr[0];
    end
    return item;
  endfunction

  function automatic item_t victim_item(bit [36:0] line, bit dirty, bit shared, longint at_edge,
                                        int outcome, int way, int writeback, int perr);
    item_t item;
    item.data = {32'h0, 18'(victim_id_count), 7'($urandom), shared, dirty, line};
    victim_id_count++;
    item.at_edge = at_edge;
    item.label = label_count++;
    item.expect_mask = '0;
    item.expect_value = '0;
    if (outcome >= 0) begin
      item.expect_mask[2:1] = 2'h3;
      item.expect_value[2:1] = outcome[1:0];
    end
    if (writeback >= 0) begin
      item.expect_mask[3] = 1'b1;
      item.expect_value[3] = writeback[0];
    end
    if (way >= 0) begin
      item.expect_mask[7:4] = 4'hF;
      item.expect_value[7:4] = way[3:0];
    end
    if (perr >= 0) begin
      item.expect_mask[8] = 1'b1;
      item.expect_value[8] = perr[0];
    end
    return item;
  endfunction

  function automatic int offer_request(bit [4:0] opcode, bit [36:0] line, longint at_edge = 0,
                                       int hit = -1, int way = -1, int state = -1, int perr = -1);
    item_t item;
    item = request_item(opcode, line, at_edge, hit, way, state, perr);
    req_items.push_back(item);
    return item.label;
  endfunction

  function automatic int offer_victim(bit [36:0] line, bit dirty, bit shared, longint at_edge = 0,
                                      int outcome = -1, int way = -1, int writeback = -1, int perr = -1);
    item_t item;
    item = victim_item(line, dirty, shared, at_edge, outcome, way, writeback, perr);
    vic_items.push_back(item);
    return item.label;
  endfunction

  // the writeback address is checked only where a case names it
  function automatic int offer_eviction(bit [36:0] line, bit dirty, longint at_edge, int way, bit [36:0] old_line);
    item_t item;
    item = victim_item(line, dirty, 1'b0, at_edge, OUTCOME_INSERTED, way, 1, -1);
    item.expect_mask[45:9] = '1;
    item.expect_value[45:9] = old_line;
    vic_items.push_back(item);
    return item.label;
  endfunction

  // a fixed pattern per set spreads every tag over all 27 bits and keeps equal low bits equal
  function automatic bit [36:0] make_line(bit [9:0] set, int tag);
    bit [31:0] salt;
    salt = 32'(set) * 32'h9E37_79B1;
    return {27'(tag) ^ salt[31:5], set};
  endfunction

  function automatic bit [9:0] pick_set();
    if (traffic_sets.size() == 0)
      return 10'($urandom);
    return traffic_sets[$urandom_range(traffic_sets.size() - 1)];
  endfunction

  function automatic bit random_request(output item_t item);
    bit [36:0] line;
    int        pick;
    bit [4:0]  opcode;
    if (!txn_available())
      return 1'b0;
    if (recent_lines.size() > 0 && $urandom_range(99) < traffic_hit_percent)
      line = recent_lines[$urandom_range(recent_lines.size() - 1)];
    else
      line = make_line(pick_set(), traffic_tag_base + $urandom_range(traffic_tag_count - 1));
    pick = $urandom_range(99);
    if (pick < 30)
      opcode = OP_RD_SHARED;
    else if (pick < 45)
      opcode = OP_RD_UNIQUE;
    else if (pick < 55)
      opcode = OP_CLEAN_INVALID;
    else if (pick < 65)
      opcode = OP_MAKE_INVALID;
    else if (pick < 85)
      opcode = OP_LOOKUP;
    else
      opcode = 5'(5 + $urandom_range(26));
    item = request_item(opcode, line, 0, -1, -1, -1, -1);
    return 1'b1;
  endfunction

  function automatic void random_victim(output item_t item);
    bit [36:0] line;
    if (recent_lines.size() > 0 && $urandom_range(99) < traffic_update_percent)
      line = recent_lines[$urandom_range(recent_lines.size() - 1)];
    else
      line = make_line(pick_set(), traffic_tag_base + $urandom_range(traffic_tag_count - 1));
    item = victim_item(line, $urandom_range(99) < traffic_dirty_percent, $urandom_range(3) == 0, 0, -1, -1, -1, -1);
  endfunction

  function automatic bit next_level(int mode, inout int stretch, inout bit level);
    case (mode)
      0: return 1'b1;
      1: return 1'b0;
      2: begin
        if (stretch <= 0) begin
          level = !level;
          stretch = level ? 10 + $urandom_range(140) : 20 + $urandom_range(280);
        end
        stretch--;
        return level;
      end
      default: return $urandom_range(1) == 1;
    endcase
  endfunction

  // a held memory write in the command FIFO also holds the responses behind it
  function automatic bit memory_write_waiting();
    if (dac_data[16:14] inside {CMD_EVICT_FILL, CMD_BYPASS, CMD_WRITEBACK})
      return 1'b1;
    foreach (commands_expected[i])
      if (commands_expected[i].command[16:14] inside {CMD_EVICT_FILL, CMD_BYPASS, CMD_WRITEBACK})
        return 1'b1;
    return 1'b0;
  endfunction

  // clk_core side: checks, scoreboard and drivers
  always @(posedge clk_core) begin : core_side
    longint e;
    bit     checks_on;
    e = edge_index;
    checks_on = e >= core_fall + 2;

    if (checks_on && core_gated(e) && (req_ready || vic_ready || rsp_valid || dac_valid))
      fail($sformatf("core port active in reset: req_ready=%0d vic_ready=%0d rsp_valid=%0d dac_valid=%0d",
                     req_ready, vic_ready, rsp_valid, dac_valid));
    if (checks_on && core_initializing(e) && (req_ready || vic_ready))
      fail($sformatf("ready during initialization, %0d cycles after the reset ended", e - core_rise - 1));
    if (e > core_rise + 1 && !core_ready_seen && req_ready) begin
      core_ready_seen = 1'b1;
      core_ready_edge = e;
    end
    if (e > core_rise + 1 && !vic_ready_seen && vic_ready)
      vic_ready_seen = 1'b1;
    if (e == core_rise + 1 + INIT_CYCLES + 24 && !(core_ready_seen && vic_ready_seen))
      fail("initialization did not end within 280 cycles");

    if (checks_on && !core_gated(e)) begin
      if (rsp_hold && (!rsp_valid || rsp_data != rsp_held))
        fail($sformatf("response changed while held: %s became valid=%0d %s", describe_response(rsp_held), rsp_valid,
                       describe_response(rsp_data)));
      if (dac_hold && (!dac_valid || dac_data != dac_held))
        fail("command changed while held");
      if (rsp_valid && outstanding.size() == 0)
        fail($sformatf("rsp_valid with no op outstanding: %s", describe_response(rsp_data)));
      if (dac_valid && outstanding.size() == 0 && commands_expected.size() == 0)
        fail($sformatf("dac_valid with no command due: %s", describe_command(dac_data)));
      if (rsp_valid)
        foreach (commands_expected[i])
          if (commands_expected[i].command[16:14] inside {CMD_EVICT_FILL, CMD_BYPASS, CMD_WRITEBACK})
            fail($sformatf("response offered while an older %s is still in the command FIFO: %s",
                           describe_command(commands_expected[i].command), describe_response(rsp_data)));
    end
    rsp_hold = rsp_valid && !rsp_ready;
    rsp_held = rsp_data;
    dac_hold = dac_valid && !dac_ready;
    dac_held = dac_data;

    if (!rsp_ready || !dac_ready)
      stall_count++;
    if ((rsp_valid && !rsp_ready) || (dac_valid && !dac_ready && memory_write_waiting()))
      exact_timing = 1'b0;
    if (rsp_valid && !rsp_showing) begin
      rsp_showing = 1'b1;
      rsp_first = e;
    end
    if (dac_valid && !dac_showing) begin
      dac_showing = 1'b1;
      dac_first = e;
    end

    if (checks_on && rsp_valid && rsp_ready) begin
      take_response(rsp_data, rsp_first);
      rsp_showing = 1'b0;
    end
    if (checks_on && dac_valid && dac_ready) begin
      take_command(dac_data, dac_first);
      dac_showing = 1'b0;
    end
    if (!rsp_valid)
      rsp_showing = 1'b0;
    if (!dac_valid)
      dac_showing = 1'b0;
    if (outstanding.size() == 0 && commands_expected.size() == 0 && !rsp_valid && !dac_valid)
      exact_timing = 1'b1;

    // acceptance, victim first at one edge
    if (vic_valid && vic_ready) begin
      accept_op(1'b1, vic_current, e);
      vic_busy = 1'b0;
    end
    if (req_valid && req_ready) begin
      accept_op(1'b0, req_current, e);
      req_busy = 1'b0;
    end

    foreach (outstanding[i]) begin
      if (!outstanding[i].late && (e - outstanding[i].accepted) - (stall_count - outstanding[i].stall_base) > LIVENESS_BOUND) begin
        outstanding[i].late = 1'b1;
        fail($sformatf("no response after %0d cycles: %s", LIVENESS_BOUND, describe_op(outstanding[i])));
      end
    end

    if (e == core_fall + 1)
      drop_everything(e);

    // drivers
    if (!req_busy) begin
      if (req_items.size() > 0 && req_items[0].at_edge <= e) begin
        req_current = req_items.pop_front();
        req_busy = 1'b1;
      end else if (req_items.size() == 0 && traffic_request_rate > 0 && $urandom_range(99) < traffic_request_rate) begin
        req_busy = random_request(req_current);
      end
    end
    if (!vic_busy) begin
      if (vic_items.size() > 0 && vic_items[0].at_edge <= e) begin
        vic_current = vic_items.pop_front();
        vic_busy = 1'b1;
      end else if (vic_items.size() == 0 && traffic_victim_rate > 0 && $urandom_range(99) < traffic_victim_rate) begin
        random_victim(vic_current);
        vic_busy = 1'b1;
      end
    end
    next_req_valid = req_busy;
    next_req_data = req_busy ? req_current.data : 96'h0;
    next_vic_valid = vic_busy;
    next_vic_data = vic_busy ? vic_current.data[63:0] : 64'h0;
    next_rsp_ready = next_level(rsp_mode, rsp_stretch, rsp_level);
    next_dac_ready = next_level(dac_mode, dac_stretch, dac_level);
  end

  // inputs change a fifth of a cycle after the edge, so that no flop behind a gated clock can race them
  always @(posedge clk_core) begin : core_inputs
    #(period_ns * 0.2);
    req_valid = next_req_valid;
    req_data = next_req_data;
    vic_valid = next_vic_valid;
    vic_data = next_vic_data;
    rsp_ready = next_rsp_ready;
    dac_ready = next_dac_ready;
  end

  // clk_cfg side: AXI4-Lite master and its checks
  bit        wr_start = 1'b0;
  bit        wr_active = 1'b0;
  bit        wr_aw_done = 1'b0;
  bit        wr_w_done = 1'b0;
  bit        wr_accepted = 1'b0;
  bit        wr_done = 1'b1;
  bit [11:0] wr_address = '0;
  bit [31:0] wr_data = '0;
  bit [3:0]  wr_strobe = '0;
  int        wr_order = 0;
  longint    wr_at = 0;
  longint    wr_start_edge = 0;
  longint    wr_accept_edge = 0;
  int        wr_wait = 0;
  bit        rd_start = 1'b0;
  bit        rd_active = 1'b0;
  bit        rd_accepted = 1'b0;
  bit        rd_done = 1'b1;
  bit [11:0] rd_address = '0;
  longint    rd_at = 0;
  longint    rd_accept_edge = 0;
  bit [31:0] rd_data = '0;
  int        rd_wait = 0;
  int        axi_ready_delay = 0;
  int        axi_gap = 0;
  int        wr_gap_count = 0;
  bit        b_hold = 1'b0;
  bit [1:0]  b_held = '0;
  bit        r_hold = 1'b0;
  bit [33:0] r_held = '0;
  bit        next_awvalid = 1'b0;
  bit        next_wvalid = 1'b0;
  bit        next_bready = 1'b0;
  bit        next_arvalid = 1'b0;
  bit        next_rready = 1'b0;
  bit        hold_bready = 1'b0;
  bit        hold_rready = 1'b0;
  bit        hold_second = 1'b0;
  longint    wr_aw_edge = 0;
  longint    wr_w_edge = 0;
  bit        rd_status = 1'b0;
  longint    writes_accepted = 0;
  longint    writes_answered = 0;
  longint    reads_accepted = 0;
  longint    reads_answered = 0;
  longint    accesses_dropped = 0;

  // a write that would act while the core sees its reset is lost
  function automatic void config_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint e);
    if (is_core_register(address) && !(e + 1 >= core_fall + 2 && e + 1 <= core_rise + 1))
      model.post_write(address, data, strobe, e + 1);
    if (address == ADDR_CONTROL) begin
      bit [3:0]     new_value;
      control_log_t item;
      new_value = merge_write({28'h0, control_value}, data, strobe)[3:0];
      add_control_change(e, e + 1, control_value, new_value);
      control_value = new_value;
      item.edge_index = e;
      item.value = new_value;
      control_log.push_back(item);
    end
  endfunction

  function automatic void config_read_check(bit [11:0] address, bit [31:0] data, bit [1:0] resp, longint accepted,
                                            bit status);
    bit [1:0] wanted_resp;
    wanted_resp = is_mapped(address) ? 2'd0 : 2'd2;
    if (resp != wanted_resp)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, resp, wanted_resp));
    if (!is_mapped(address)) begin
      if (data != 32'h0)
        fail($sformatf("unmapped read of %03h returned %08h", address, data));
    end else if (address == ADDR_ID) begin
      if (data != ID_VALUE)
        fail($sformatf("ID read %08h", data));
    end else if (address == ADDR_CONTROL) begin
      if (data != {28'h0, control_at(accepted)})
        fail($sformatf("CONTROL read %08h, expected %08h", data, control_at(accepted)));
    end else if (address == ADDR_STATUS) begin
      if (data[31:1] != 31'h0)
        fail($sformatf("STATUS read %08h", data));
      if (data[0] != status)
        fail($sformatf("STATUS read %0d, accepted at edge %0d, expected %0d", data[0], accepted, status));
    end else begin
      read_check_t check;
      check.address = address;
      check.accepted = accepted;
      check.data = data;
      pending_reads.push_back(check);
    end
  endfunction

  always @(posedge clk_cfg) begin : cfg_side
    longint e;
    bit     checks_on;
    bit     aw_hs;
    bit     w_hs;
    bit     b_hs;
    bit     ar_hs;
    bit     r_hs;
    e = edge_index;
    checks_on = e >= 6;
    aw_hs = cfg_awvalid && cfg_awready;
    w_hs = cfg_wvalid && cfg_wready;
    b_hs = cfg_bvalid && cfg_bready;
    ar_hs = cfg_arvalid && cfg_arready;
    r_hs = cfg_rvalid && cfg_rready;

    if (checks_on && axi_gated(e) && (cfg_awready || cfg_wready || cfg_arready))
      fail($sformatf("AXI port ready in reset: awready=%0d wready=%0d arready=%0d", cfg_awready, cfg_wready,
                     cfg_arready));
    if (checks_on && cfg_gated(e) && (cfg_bvalid || cfg_rvalid))
      fail($sformatf("AXI response in the configuration reset: bvalid=%0d rvalid=%0d", cfg_bvalid, cfg_rvalid));

    // a core reset neither drops nor changes a response
    if (checks_on && !cfg_gated(e)) begin
      if (b_hold && (!cfg_bvalid || cfg_bresp != b_held))
        fail($sformatf("write response changed while held: bvalid=%0d bresp=%0d, held %0d", cfg_bvalid, cfg_bresp,
                       b_held));
      if (r_hold && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != r_held))
        fail($sformatf("read data changed while held: rvalid=%0d rresp=%0d rdata=%08h, held %0d %08h", cfg_rvalid,
                       cfg_rresp, cfg_rdata, r_held[33:32], r_held[31:0]));
      if (cfg_bvalid && !(wr_active && wr_accepted))
        fail("bvalid with no write accepted");
      if (cfg_rvalid && !(rd_active && rd_accepted))
        fail("rvalid with no read accepted");
    end
    b_hold = cfg_bvalid && !cfg_bready;
    b_held = cfg_bresp;
    r_hold = cfg_rvalid && !cfg_rready;
    r_held = {cfg_rresp, cfg_rdata};

    if (checks_on) begin
      if (aw_hs) begin
        wr_aw_done = 1'b1;
        wr_aw_edge = e;
      end
      if (w_hs) begin
        wr_w_done = 1'b1;
        wr_w_edge = e;
      end
      if (wr_active && !wr_accepted && wr_aw_done && wr_w_done) begin
        wr_accepted = 1'b1;
        wr_accept_edge = e;
        wr_wait = 0;
        writes_accepted++;
        config_write(wr_address, wr_data, wr_strobe, e);
      end
      if (b_hs && wr_active && wr_accepted) begin
        if (cfg_bresp != (is_mapped(wr_address) ? 2'd0 : 2'd2))
          fail($sformatf("write of %03h answered %0d", wr_address, cfg_bresp));
        wr_active = 1'b0;
        wr_done = 1'b1;
        writes_answered++;
      end
      if (ar_hs && rd_active && !rd_accepted) begin
        rd_accepted = 1'b1;
        rd_accept_edge = e;
        rd_wait = 0;
        rd_status = status_at(e);
        reads_accepted++;
      end
      if (r_hs && rd_active && rd_accepted) begin
        rd_data = cfg_rdata;
        config_read_check(rd_address, cfg_rdata, cfg_rresp, rd_accept_edge, rd_status);
        rd_active = 1'b0;
        rd_done = 1'b1;
        reads_answered++;
      end
      if (cfg_bvalid && !b_hs)
        wr_wait++;
      if (cfg_rvalid && !r_hs)
        rd_wait++;
    end

    if (!wr_active && wr_start && wr_at <= e) begin
      wr_start = 1'b0;
      wr_active = 1'b1;
      wr_aw_done = 1'b0;
      wr_w_done = 1'b0;
      wr_accepted = 1'b0;
      wr_start_edge = e;
      wr_wait = 0;
    end
    if (!rd_active && rd_start && rd_at <= e) begin
      rd_start = 1'b0;
      rd_active = 1'b1;
      rd_accepted = 1'b0;
      rd_wait = 0;
    end

    if (aw_hs || w_hs)
      wr_gap_count = 0;
    else
      wr_gap_count++;
    next_awvalid = wr_active && !wr_aw_done &&
                   (wr_order != 2 || (wr_w_done && wr_gap_count >= axi_gap && !hold_second));
    next_wvalid = wr_active && !wr_w_done &&
                  (wr_order != 1 || (wr_aw_done && wr_gap_count >= axi_gap && !hold_second));
    next_bready = !hold_bready && (axi_ready_delay == 0 || wr_wait >= axi_ready_delay);
    next_arvalid = rd_active && !rd_accepted;
    next_rready = !hold_rready && (axi_ready_delay == 0 || rd_wait >= axi_ready_delay);
  end

  always @(posedge clk_cfg) begin : cfg_inputs
    #(period_ns * 0.2);
    cfg_awvalid = next_awvalid;
    cfg_awaddr = wr_address;
    cfg_wvalid = next_wvalid;
    cfg_wdata = wr_data;
    cfg_wstrb = wr_strobe;
    cfg_bready = next_bready;
    cfg_arvalid = next_arvalid;
    cfg_araddr = rd_address;
    cfg_rready = next_rready;
  end

  // test-side helpers, called between clock edges
  function automatic void launch_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = 0,
                                       longint at_edge = 0);
    wr_address = address;
    wr_data = data;
    wr_strobe = strobe;
    wr_order = order;
    wr_at = at_edge;
    wr_done = 1'b0;
    wr_start = 1'b1;
  endfunction

  function automatic void launch_read(bit [11:0] address, longint at_edge = 0);
    rd_address = address;
    rd_at = at_edge;
    rd_done = 1'b0;
    rd_start = 1'b1;
  endfunction

  function automatic void abort_axi();
    if (wr_active && wr_accepted)
      accesses_dropped++;
    if (rd_active && rd_accepted)
      accesses_dropped++;
    wr_start = 1'b0;
    wr_active = 1'b0;
    rd_start = 1'b0;
    rd_active = 1'b0;
    wr_done = 1'b1;
    rd_done = 1'b1;
  endfunction

  // helper process: the waiting steps live here once, so that every call site stays small
  localparam int HELP_SETTLE = 1;
  localparam int HELP_WRITE = 2;
  localparam int HELP_READ = 3;
  localparam int HELP_EXPECT = 4;
  localparam int HELP_SET = 5;
  localparam int HELP_DRAIN = 6;
  localparam int HELP_LABEL = 7;
  localparam int HELP_WAIT_WRITE = 8;
  localparam int HELP_WAIT_READ = 9;
  localparam int HELP_FILL = 10;

  int        help_kind = 0;
  bit        help_start = 1'b0;
  bit [11:0] help_address = '0;
  bit [31:0] help_data = '0;
  bit [3:0]  help_strobe = '0;
  int        help_order = 0;
  int        help_label = 0;
  int        help_count = 0;
  int        help_mode = 0;
  bit [9:0]  help_set = '0;
  string     help_text = "";

  function automatic bit core_idle();
    return req_items.size() == 0 && vic_items.size() == 0 && !req_busy && !vic_busy && outstanding.size() == 0 &&
           commands_expected.size() == 0 && commands_seen.size() == 0 && !rsp_valid && !dac_valid;
  endfunction

  function automatic bit axi_idle();
    return !wr_start && !wr_active && !rd_start && !rd_active;
  endfunction

  function automatic void check_pending_reads();
    foreach (pending_reads[i]) begin
      bit [31:0] wanted;
      wanted = model.read_at(pending_reads[i].address, pending_reads[i].accepted);
      if (pending_reads[i].data != wanted)
        fail($sformatf("register %03h read %08h at edge %0d, model %08h", pending_reads[i].address,
                       pending_reads[i].data, pending_reads[i].accepted, wanted));
    end
    pending_reads.delete();
  endfunction

  task automatic help_wait_write();
    int waited;
    waited = 0;
    while (!wr_done) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail($sformatf("write of %03h never completed", wr_address));
        abort_axi();
      end
    end
  endtask

  task automatic help_wait_read();
    int waited;
    waited = 0;
    while (!rd_done) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail($sformatf("read of %03h never completed", rd_address));
        abort_axi();
      end
    end
  endtask

  task automatic help_settle();
    int waited;
    traffic_request_rate = 0;
    traffic_victim_rate = 0;
    waited = 0;
    while (!(core_idle() && axi_idle())) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail($sformatf("no quiet state after 4000 cycles: %0d ops outstanding, %0d commands due, rsp_ready=%0d dac_ready=%0d",
                       outstanding.size(), commands_expected.size(), rsp_ready, dac_ready));
        return;
      end
    end
    repeat (2) @(negedge clk_core);
    model.flush_writes(edge_index);
    check_pending_reads();
  endtask

  task automatic help_drain();
    int waited;
    waited = 0;
    while (!(req_items.size() == 0 && !req_busy && vic_items.size() == 0 && !vic_busy && outstanding.size() == 0)) begin
      @(negedge clk_core);
      if (++waited > 3000) begin
        fail("ops still outstanding after 3000 cycles");
        return;
      end
    end
  endtask

  // ops sample CONTROL at issue some cycles after the write, so none is offered in between
  task automatic help_write();
    help_wait_write();
    launch_write(help_address, help_data, help_strobe, help_order, 0);
    help_wait_write();
    if (help_address == ADDR_CONTROL)
      repeat (CONTROL_MARGIN) @(negedge clk_core);
  endtask

  task automatic help_read();
    help_wait_read();
    launch_read(help_address, 0);
    help_wait_read();
    help_data = rd_data;
  endtask

  initial forever begin : helper
    wait (help_start);
    case (help_kind)
      HELP_SETTLE: help_settle();
      HELP_WRITE: help_write();
      HELP_READ: help_read();
      HELP_EXPECT: begin
        bit [31:0] wanted;
        wanted = help_data;
        help_settle();
        help_read();
        if (help_data != wanted)
          fail($sformatf("%s: register %03h read %08h, expected %08h", help_text, help_address, help_data, wanted));
        help_settle();
      end
      HELP_SET: begin
        help_settle();
        help_write();
        help_settle();
      end
      HELP_DRAIN: help_drain();
      HELP_LABEL: begin
        int waited;
        waited = 0;
        while (!result_response.exists(help_label)) begin
          @(negedge clk_core);
          if (++waited > 3000) begin
            fail($sformatf("op %0d never answered", help_label));
            break;
          end
        end
      end
      HELP_WAIT_WRITE: help_wait_write();
      HELP_WAIT_READ: help_wait_read();
      HELP_FILL: begin
        for (int w = 0; w < help_count; w++) begin
          bit dirty;
          dirty = help_mode == 1 ? 1'b1 : help_mode == 2 ? w[0] : 1'b0;
          void'(offer_victim(make_line(help_set, help_data + w), dirty, 1'b0, 0, OUTCOME_INSERTED));
        end
        help_drain();
      end
      default: fail("bench: unknown helper step");
    endcase
    help_start = 1'b0;
  end

  task automatic call_helper(int kind);
    help_kind = kind;
    help_start = 1'b1;
    wait (!help_start);
  endtask

  task automatic settle();
    call_helper(HELP_SETTLE);
  endtask

  task automatic drain();
    call_helper(HELP_DRAIN);
  endtask

  task automatic wait_axi_write();
    call_helper(HELP_WAIT_WRITE);
  endtask

  task automatic wait_axi_read();
    call_helper(HELP_WAIT_READ);
  endtask

  task automatic wait_label(int label);
    help_label = label;
    call_helper(HELP_LABEL);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = 0);
    help_address = address;
    help_data = data;
    help_strobe = strobe;
    help_order = order;
    call_helper(HELP_WRITE);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    help_address = address;
    call_helper(HELP_READ);
    data = help_data;
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    axi_read(address, data);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, string what);
    help_address = address;
    help_data = value;
    help_text = what;
    call_helper(HELP_EXPECT);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    help_address = address;
    help_data = data;
    help_strobe = 4'hF;
    help_order = 0;
    call_helper(HELP_SET);
  endtask

  // fill a set with lines of tags base to base+count-1, from its first free way on
  task automatic fill_set(bit [9:0] set, int base, int count, int dirty_mode = 0);
    help_set = set;
    help_data = base;
    help_count = count;
    help_mode = dirty_mode;
    call_helper(HELP_FILL);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit [63:0] response_of(int label);
    if (!result_response.exists(label)) begin
      fail($sformatf("op %0d has no response", label));
      return 64'h0;
    end
    return result_response[label];
  endfunction

  function automatic bit follower(bit [9:0] set);
    return !static_leader(set) && !bimodal_leader(set);
  endfunction

  function automatic bit [9:0] bimodal_set(int low);
    return {~5'(low), 5'(low)};
  endfunction

  // first follower set of a bank, from a row on, that holds no line
  function automatic bit [9:0] empty_follower(int bank, int row);
    for (int r = row; r < row + 256; r++) begin
      bit [9:0] set;
      set = {8'(r), 2'(bank)};
      if (follower(set) && model.valid_ways(set) == 0)
        return set;
    end
    fail("bench: no empty set left");
    return 10'h0;
  endfunction

  function automatic bit [9:0] static_set(int low);
    return {5'(low), 5'(low)};
  endfunction

  task automatic read_all_registers();
    bit [31:0] data;
    settle();
    for (int n = 0; n < COUNTERS; n++)
      read_register(ADDR_COUNTERS + 12'(4 * n), data);
    read_register(ADDR_SELECTOR, data);
    read_register(ADDR_EXPONENT, data);
    read_register(ADDR_LFSR, data);
    read_register(ADDR_INJECT, data);
    read_register(ADDR_CONTROL, data);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_ID, data);
    settle();
  endtask

  // directed sequences shared by several runs
  task automatic traffic_start(int request_rate, int victim_rate);
    recent_lines.delete();
    traffic_request_rate = request_rate;
    traffic_victim_rate = victim_rate;
  endtask

  task automatic assert_core_reset();
    #(period_ns * 0.3);
    status_before_reset = status_at(edge_index + 1);
    rst_core_n = 1'b0;
    core_fall = edge_index + 1;
    core_rise = NEVER;
    core_ready_seen = 1'b0;
    vic_ready_seen = 1'b0;
    core_ready_edge = NEVER;
  endtask

  task automatic release_core_reset();
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    core_rise = edge_index + 1;
  endtask

  task automatic wait_initialization();
    int waited;
    waited = 0;
    while (!core_ready_seen) begin
      @(negedge clk_core);
      if (++waited > INIT_CYCLES + 100) begin
        fail("req_ready never rose after reset");
        return;
      end
    end
  endtask

  // workload: a request every cycle on uniformly random sets, with victims mixed in
  task automatic test_workload();
    longint start_edge;
    longint start_count;
    real    rate;
    traffic_tag_count = 48;
    traffic_hit_percent = 40;
    traffic_dirty_percent = 50;
    traffic_sets.delete();
    traffic_start(100, 35);
    wait_cycles(500);
    start_edge = edge_index;
    start_count = responses_taken;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_cycles(4000);
    rate = real'(responses_taken - start_count) / real'(edge_index - start_edge);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    settle();
    $display("FIGURE lookups_per_cycle %.3f", rate);
    if (rate < 0.85)
      fail($sformatf("lookup rate %.3f is below 0.85", rate));
  endtask

  // latency: one op at a time on an idle pipeline, to every bank
  task automatic test_latency();
    longint worst;
    int     label;
    worst = 0;
    for (int round = 0; round < 3; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bit [9:0]  set;
        bit [36:0] line;
        set = 10'(64 * (round + 1) + 4 * bank + bank + 8);
        set[1:0] = 2'(bank);
        line = make_line(set, 77 + round);
        for (int kind = 0; kind < 5; kind++) begin
          settle();
          case (kind)
            0: label = offer_request(OP_RD_SHARED, line, edge_index + 1, 0);
            1: label = offer_victim(line, 1'b1, 1'b0, edge_index + 1, OUTCOME_INSERTED);
            2: label = offer_request(OP_RD_SHARED, line, edge_index + 1, 1, -1, 3);
            3: label = offer_request(OP_LOOKUP, line, edge_index + 1, 1);
            default: label = offer_request(OP_CLEAN_INVALID, line, edge_index + 1, 1);
          endcase
          settle();
          if (result_first[label] - result_accepted[label] > worst)
            worst = result_first[label] - result_accepted[label];
          if (result_first[label] - result_accepted[label] != 6)
            fail($sformatf("bank %0d kind %0d: response %0d cycles after the request, expected 6", bank, kind,
                           result_first[label] - result_accepted[label]));
          if (kind == 0 || kind == 3)
            continue;
          if (!result_command_first.exists(label))
            fail($sformatf("bank %0d kind %0d: no command", bank, kind));
          else if (result_command_first[label] - result_accepted[label] != 6)
            fail($sformatf("bank %0d kind %0d: command %0d cycles after the request, expected 6", bank, kind,
                           result_command_first[label] - result_accepted[label]));
        end
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  function automatic int offer_kind(int kind, bit [36:0] line, longint at_edge);
    bit [4:0] reserved [3] = '{5'd5, 5'd17, 5'd31};
    if (kind == 6)
      return offer_victim(line, $urandom_range(1) == 1, $urandom_range(1) == 1, at_edge);
    if (kind == 5)
      return offer_request(reserved[$urandom_range(2)], line, at_edge);
    return offer_request(5'(kind), line, at_edge);
  endfunction

  // same set: every pair of op kinds back to back, hit and miss
  task automatic test_sameset();
    int        scenario;
    bit [9:0]  sets [$];
    int        kind_a [$];
    int        kind_b [$];
    int        gap [$];
    bit        hit [$];
    bit [9:0]  burst_sets [$];

    write_register(ADDR_EXPONENT, 2);
    scenario = 0;
    for (int a = 0; a < 7; a++)
      for (int b = 0; b < 7; b++)
        for (int g = 0; g < 3; g++)
          for (int h = 0; h < 2; h++) begin
            if (g == 0 && ((a == 6) == (b == 6)))
              continue;
            sets.push_back(10'((scenario * 37 + 5) % 1024));
            kind_a.push_back(a);
            kind_b.push_back(b);
            gap.push_back(g);
            hit.push_back(h == 1);
            scenario++;
          end

    // four lines in every set, full sets where a victim misses
    foreach (sets[i]) begin
      int count;
      count = (!hit[i] && (kind_a[i] == 6 || kind_b[i] == 6)) ? 16 : 4;
      for (int w = 0; w < count; w++)
        void'(offer_victim(make_line(sets[i], 100 + w), w[0], w % 3 == 0));
    end
    settle();

    foreach (sets[i]) begin
      bit [36:0] line;
      longint    start;
      line = make_line(sets[i], hit[i] ? 100 : 200);
      start = edge_index + 1;
      void'(offer_kind(kind_a[i], line, start));
      void'(offer_kind(kind_b[i], line, start + gap[i]));
      drain();
    end
    settle();
    $display("FIGURE sameset_pairs %0d", sets.size());

    // short random bursts on a few sets
    for (int candidate = 0; candidate < 1024 && burst_sets.size() < 8; candidate++) begin
      bit [9:0] set;
      set = 10'(candidate * 5 + 3);
      if (follower(set) && model.valid_ways(set) == 0)
        burst_sets.push_back(set);
    end
    for (int i = 9; i < 32 && burst_sets.size() < 12; i++) begin
      if (model.valid_ways(static_set(i)) == 0 && model.valid_ways(bimodal_set(i)) == 0) begin
        burst_sets.push_back(static_set(i));
        burst_sets.push_back(bimodal_set(i));
      end
    end
    foreach (burst_sets[i])
      fill_set(burst_sets[i], 300, i < 4 ? 8 : 16, 2);
    settle();
    for (int round = 0; round < 200; round++) begin
      bit [9:0] set;
      longint   at;
      int       count;
      set = burst_sets[$urandom_range(burst_sets.size() - 1)];
      at = edge_index + 1;
      count = 2 + $urandom_range(2);
      for (int k = 0; k < count; k++) begin
        bit [36:0] line;
        int        way;
        way = $urandom_range(15);
        if ($urandom_range(2) != 0 && model.entries[set][way][27])
          line = model.line_in_way(set, way);
        else
          line = make_line(set, 300 + $urandom_range(23));
        void'(offer_kind($urandom_range(6), line, at));
        at = at + $urandom_range(2);
      end
      drain();
    end
    settle();
    $display("FIGURE same_set_back_to_back %0d", back_to_back_same_set);
    if (back_to_back_same_set < 20)
      fail($sformatf("only %0d same-set ops issued in the cycle after a non-writer", back_to_back_same_set));
  endtask

  // order: request and victim of one line, queue order, full command FIFO, bank conflicts
  task automatic test_order();
    int        case_count;
    longint    start;
    longint    start_edge;
    longint    start_count;
    real       rate;

    // one line in both queues
    case_count = 0;
    for (int present = 0; present < 2; present++)
      for (int victim_first = 0; victim_first < 2; victim_first++)
        for (int g = 0; g < 4; g++) begin
          bit [9:0]  set;
          bit [36:0] line;
          int        read_hit;
          if (!victim_first && g == 0)
            continue;
          set = 10'(200 + 8 * case_count + (case_count % 4));
          line = make_line(set, 900);
          if (present)
            fill_set(set, 900, 2, 0);
          settle();
          start = edge_index + 1;
          read_hit = (present || victim_first) ? 1 : 0;
          if (victim_first) begin
            void'(offer_victim(line, 1'b1, 1'b0, start, present ? OUTCOME_UPDATED : OUTCOME_INSERTED));
            void'(offer_request(OP_RD_SHARED, line, start + g, read_hit, -1, read_hit ? 3 : 0));
          end else begin
            void'(offer_request(OP_RD_SHARED, line, start, read_hit, -1, read_hit ? 1 : 0));
            void'(offer_victim(line, 1'b1, 1'b0, start + g, present ? OUTCOME_UPDATED : OUTCOME_INSERTED));
          end
          settle();
          case_count++;
        end

    // a victim backlog in one bank, then a victim of X and a read of X
    for (int variant = 0; variant < 4; variant++) begin
      bit [9:0]  set;
      bit [36:0] line;
      set = 10'(801 + 8 * variant + (variant >= 2 ? 1 : 0));
      line = make_line(set, 950);
      settle();
      start = edge_index + 1;
      for (int i = 0; i < 10; i++)
        void'(offer_victim(make_line(10'(4 * (100 + 10 * variant + i) + 1), 951), 1'b1, 1'b0, start));
      if (variant[0] == 0) begin
        void'(offer_victim(line, 1'b1, 1'b0, start, OUTCOME_INSERTED));
        void'(offer_request(OP_RD_SHARED, line, start + 10, 1, 0, 3));
      end else begin
        void'(offer_request(OP_RD_SHARED, line, start + 9, 0));
        void'(offer_victim(line, 1'b1, 1'b0, start, OUTCOME_INSERTED));
      end
      settle();
    end

    // full command FIFO: a read that needs a credit keeps its set's order
    begin
      bit [36:0] x_line;
      bit [36:0] other_line;
      int        labels [$];
      int        a_label;
      int        b_label;
      int        c_label;
      int        d_label;
      int        blocked_label;
      x_line = make_line(10'd333, 960);
      other_line = make_line(10'd334, 961);
      fill_set(10'd333, 960, 1, 1);
      fill_set(10'd334, 961, 1, 0);
      settle();
      dac_mode = 1;
      wait_cycles(2);
      for (int i = 0; i < 8; i++)
        labels.push_back(offer_victim(make_line(10'(400 + i), 962), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
      foreach (labels[i])
        wait_label(labels[i]);
      wait_cycles(4);
      blocked_label = offer_victim(make_line(10'd420, 963), 1'b0, 1'b0, 0, OUTCOME_INSERTED);
      start = edge_index + 1;
      a_label = offer_request(OP_RD_SHARED, x_line, start, 1, 0, 3);
      b_label = offer_request(OP_MAKE_INVALID, x_line, start + 1, 1, 0, 3);
      c_label = offer_request(OP_LOOKUP, make_line(10'd335, 964), start + 2, 0);
      d_label = offer_request(OP_MAKE_INVALID, other_line, start + 3, 1);
      wait_cycles(40);

      // a request queue full of ops that send no command, freed by the response FIFO alone
      rsp_mode = 1;
      for (int i = 0; i < 40; i++) begin
        bit [4:0] opcode;
        opcode = i % 4 == 0 ? OP_LOOKUP : i % 4 == 1 ? OP_MAKE_INVALID : i % 4 == 2 ? 5'd5 + 5'(i % 27) : 5'd31;
        labels.push_back(offer_request(opcode, make_line(10'(500 + 3 * i), 965), 0, 0));
      end
      wait_cycles(60);
      if (req_ready)
        fail("request queue not full with the response FIFO held");
      rsp_mode = 0;
      wait_cycles(120);
      for (int i = 8; i < labels.size(); i++)
        if (!result_response.exists(labels[i]))
          fail("a request that sends no command waited for a command credit");
      if (result_response.exists(a_label) || result_response.exists(b_label))
        fail("an op that needs a command credit, or a younger op of its set, issued with the command FIFO full");
      if (result_response.exists(blocked_label))
        fail("a victim issued with the command FIFO full");
      if (!result_response.exists(c_label) || !result_response.exists(d_label))
        fail("ops that send no command did not issue while the command FIFO was full");
      dac_mode = 0;
      settle();
      if (result_response.exists(a_label) && result_response.exists(b_label) &&
          result_first[a_label] >= result_first[b_label])
        fail("MAKE_INVALID answered before the older RD_SHARED of its line");
    end

    // a response waits while an older memory write is in the command FIFO, and only then
    for (int kind = 0; kind < 5; kind++) begin
      bit [9:0]  set;
      bit [36:0] line;
      int        first;
      int        second;
      set = empty_follower(kind % 4, 400);
      fill_set(set, 980, 16, 1);
      write_register(ADDR_LFSR, kind == 1 ? 32'h1234_0000 : 32'h0000_0001);
      dac_mode = 1;
      wait_cycles(2);
      line = model.line_in_way(set, 5);
      case (kind)
        0: first = offer_victim(make_line(set, 1990), 1'b1, 1'b0, 0, OUTCOME_INSERTED, -1, 1);
        // a dirty victim that draws a bypass is inserted, so the memory write that holds the lookup is its
        // EVICT_FILL
        1: first = offer_victim(make_line(set, 1990), 1'b1, 1'b0, 0, OUTCOME_INSERTED, -1, 1);
        2: first = offer_request(OP_CLEAN_INVALID, line, 0, 1, 5, 3);
        3: first = offer_request(OP_RD_SHARED, line, 0, 1, 5, 3);
        default: first = offer_victim(line, 1'b1, 1'b0, 0, OUTCOME_UPDATED, 5);
      endcase
      wait_cycles(1);
      second = offer_request(OP_LOOKUP, make_line(10'(set + 1), 991), 0, 0);
      wait_cycles(30);
      if (!result_response.exists(first))
        fail("an op's own command held back its own response");
      if (kind < 3 && result_response.exists(second))
        fail($sformatf("response offered while an older memory write (case %0d) waited in the command FIFO", kind));
      if (kind >= 3 && !result_response.exists(second))
        fail($sformatf("response held back by an older READ or FILL (case %0d)", kind));
      dac_mode = 0;
      settle();
    end

    // both queues loaded while nothing issues, then released: grants alternate, over every victim slot
    for (int round = 0; round < 3; round++) begin
      int     requests [$];
      int     victims [$];
      longint issue_edges [$];
      rsp_mode = 1;
      wait_cycles(2);
      for (int i = 0; i < 8; i++)
        void'(offer_request(OP_LOOKUP, make_line(10'(4 * (130 + i)), 970 + 3 * round), 0, 0));
      wait_cycles(30);
      for (int i = 0; i < REQ_QUEUE_DEPTH; i++)
        requests.push_back(offer_request(OP_LOOKUP, make_line(10'(4 * (140 + i) + i % 2), 971 + 3 * round), 0, 0));
      wait_cycles(REQ_QUEUE_DEPTH + 8);
      if (req_ready)
        fail("request queue not full with the response FIFO held");
      for (int i = 0; i < 12; i++)
        victims.push_back(offer_victim(make_line(10'(4 * (180 + i) + 2 + i % 2), 972 + 3 * round), 1'b0, 1'b0, 0,
                                       OUTCOME_INSERTED));
      wait_cycles(24);
      rsp_mode = 0;
      settle();
      foreach (requests[i])
        issue_edges.push_back(result_issue[requests[i]]);
      foreach (victims[i])
        issue_edges.push_back(result_issue[victims[i]]);
      issue_edges.sort();
      for (int k = 1; k < 2 * victims.size(); k++) begin
        bit before_victim;
        bit this_victim;
        before_victim = 1'b0;
        this_victim = 1'b0;
        foreach (victims[i]) begin
          if (result_issue[victims[i]] == issue_edges[k - 1])
            before_victim = 1'b1;
          if (result_issue[victims[i]] == issue_edges[k])
            this_victim = 1'b1;
        end
        if (before_victim == this_victim)
          fail($sformatf("grants did not alternate: two %s in a row at edges %0d and %0d with both queues loaded",
                         this_victim ? "victims" : "requests", issue_edges[k - 1], issue_edges[k]));
      end
    end

    // victim and read of one line at one edge, in every request entry
    for (int depth = 0; depth < REQ_QUEUE_DEPTH; depth++) begin
      bit [9:0]  set;
      bit [36:0] line;
      longint    start;
      set = 10'(4 * (200 + depth) + 1);
      line = make_line(set, 4100 + depth);
      for (int pass = 0; pass < 2; pass++) begin
        rsp_mode = 1;
        wait_cycles(2);
        for (int i = 0; i < 8; i++)
          void'(offer_request(OP_LOOKUP, make_line(10'(4 * (130 + i)), 4098), 0, 0));
        wait_cycles(30);
        for (int i = 0; i < depth; i++)
          void'(offer_request(OP_LOOKUP, make_line(10'(4 * (100 + i) + 3), 4099), 0, 0));
        start = edge_index + depth + 3;
        if (pass == 0)
          void'(offer_request(OP_LOOKUP, line, start, 0));
        else begin
          void'(offer_victim(line, 1'b1, 1'b0, start, OUTCOME_INSERTED));
          void'(offer_request(OP_RD_SHARED, line, start, 1, -1, 3));
        end
        wait_cycles(depth + 12);
        if (pass == 1 && (!result_accepted.exists(label_count - 1) || !result_accepted.exists(label_count - 2) ||
                          result_accepted[label_count - 1] != result_accepted[label_count - 2]))
          fail("bench: the victim and the read were not accepted at the same edge");
        rsp_mode = 0;
        settle();
      end
    end

    // free bank beside a blocked one, from every request entry
    begin
      bit [9:0] held_set;
      int       row;
      held_set = 10'(4 * 60 + 1);
      row = 0;
      for (int depth = 0; depth < REQ_QUEUE_DEPTH - 1; depth++) begin
        // older entries are held behind a RD_SHARED that waits for a command credit, so each pass starts one entry up
        if (depth == 1) begin
          dac_mode = 1;
          wait_cycles(2);
          for (int i = 0; i < 8; i++)
            void'(offer_victim(make_line(10'(4 * (40 + i) + i % 4), 4200), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
          wait_cycles(40);
          void'(offer_request(OP_RD_SHARED, make_line(held_set, 4201), 0, 0));
          wait_cycles(4);
        end else if (depth > 1) begin
          void'(offer_request(OP_LOOKUP, make_line(held_set, 4201 + depth), 0, 0));
          wait_cycles(4);
        end
        for (int by_victim = 0; by_victim < (depth == 0 ? 2 : 1); by_victim++)
          for (int blocked = 0; blocked < 4; blocked++)
            for (int bank = 0; bank < 4; bank++) begin
              int       first;
              int       second;
              longint   begin_edge;
              bit [9:0] first_set;
              bit [9:0] second_set;
              if (bank == blocked)
                continue;
              first_set = {8'(64 + row), 2'(blocked)};
              second_set = {8'(65 + row), 2'(bank)};
              row = (row + 2) % 190;
              begin_edge = edge_index + 1;
              if (by_victim)
                first = offer_victim(make_line(first_set, 4301), 1'b0, 1'b0, begin_edge, OUTCOME_INSERTED);
              else
                first = offer_request(OP_LOOKUP, make_line(first_set, 4300), begin_edge, 0);
              second = offer_request(OP_LOOKUP, make_line(second_set, 4300), begin_edge + 2, 0);
              wait_label(second);
              wait_cycles(2);
              if (result_accepted[second] - result_accepted[first] != 2)
                fail("bench: ops of a bank pair not accepted two cycles apart");
              if (result_first[first] - result_accepted[first] != 6 || result_first[second] - result_accepted[second] != 6)
                fail($sformatf("op to bank %0d answered %0d cycles after acceptance while bank %0d was blocked, expected 6",
                               bank, result_first[second] - result_accepted[second], blocked));
            end
      end
      dac_mode = 0;
      settle();
    end

    // bank conflicts: every op to one bank
    traffic_sets.delete();
    for (int i = 0; i < 24; i++)
      traffic_sets.push_back(10'(4 * (32 + 5 * i) + 2));
    traffic_tag_count = 12;
    traffic_hit_percent = 50;
    traffic_start(100, 40);
    wait_cycles(100);
    start_edge = edge_index;
    start_count = responses_taken;
    wait_cycles(600);
    rate = real'(responses_taken - start_count) / real'(edge_index - start_edge);
    settle();
    $display("FIGURE one_bank_ops_per_cycle %.3f", rate);
    if (rate > 0.51)
      fail($sformatf("one bank issued %.3f ops per cycle, more than its slots allow", rate));
    if (rate < 0.3)
      fail($sformatf("one bank issued only %.3f ops per cycle", rate));
  endtask

  // an inserting victim, with a same-set lookup in the cycle before it when the forwarded word is under test
  function automatic void probe_victim(bit [36:0] line, bit forward, int way, int writeback);
    longint start;
    start = edge_index + 1;
    if (forward)
      void'(offer_request(OP_LOOKUP, {~line[36:10], line[9:0]}, start));
    void'(offer_victim(line, 1'b0, 1'b0, start + 1, OUTCOME_INSERTED, way, writeback));
  endfunction

  // insertion value seen through the next victim choice
  task automatic probe_insertion(bit [9:0] set, bit [3:0] control, int selector, bit [31:0] seed, int value,
                                 string what);
    int label;
    write_register(ADDR_CONTROL, 32'h9);
    for (int w = 0; w < 16; w++)
      void'(offer_victim(make_line(set, 300 + w), w[0], 1'b0, 0, OUTCOME_INSERTED, w, 0));
    settle();
    axi_write(ADDR_CONTROL, {28'h0, control});
    if (selector >= 0)
      axi_write(ADDR_SELECTOR, selector);
    axi_write(ADDR_LFSR, seed);
    settle();
    label = offer_victim(make_line(set, 400), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 0, 0);
    settle();
    if (value == 3)
      label = offer_victim(make_line(set, 401), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 0, 0);
    else
      label = offer_eviction(make_line(set, 401), 1'b0, 0, 1, make_line(set, 301));
    settle();
    if (response_of(label)[7:4] != (value == 3 ? 4'd0 : 4'd1))
      fail($sformatf("%s: the line inserted before was not given value %0d", what, value));
  endtask

  // replacement: leaders, selector, insertion values, aging, invalid ways, override
  task automatic test_replace();
    bit [9:0] set;
    write_register(ADDR_CONTROL, 32'h8);
    expect_register(ADDR_SELECTOR, 512, "selector after reset");

    for (int i = 0; i < 20; i++)
      void'(offer_request(i[0] ? OP_RD_UNIQUE : OP_RD_SHARED, make_line(static_set(i), 700 + i), 0, 0));
    expect_register(ADDR_SELECTOR, 532, "selector after 20 static-leader misses");
    for (int i = 0; i < 5; i++)
      void'(offer_request(5'(2 + i), make_line(static_set(i), 720), 0, 0));
    expect_register(ADDR_SELECTOR, 532, "selector after non-demand misses");
    for (int i = 0; i < 30; i++)
      void'(offer_request(i[0] ? OP_RD_UNIQUE : OP_RD_SHARED, make_line(bimodal_set(i), 730 + i), 0, 0));
    expect_register(ADDR_SELECTOR, 502, "selector after 30 bimodal-leader misses");
    for (int i = 0; i < 10; i++)
      void'(offer_request(OP_RD_SHARED, make_line(follower(10'(300 + 7 * i)) ? 10'(300 + 7 * i) : 10'(301 + 7 * i), 760), 0, 0));
    fill_set(static_set(5), 770, 1, 0);
    void'(offer_request(OP_RD_SHARED, make_line(static_set(5), 770), 0, 1, 0));
    fill_set(bimodal_set(6), 771, 1, 0);
    void'(offer_request(OP_RD_UNIQUE, make_line(bimodal_set(6), 771), 0, 1, 0));
    expect_register(ADDR_SELECTOR, 502, "selector after follower misses and leader hits");
    expect_register(ADDR_COUNTERS + 4 * CNT_STATIC_MISSES, 20, "static leader misses");
    expect_register(ADDR_COUNTERS + 4 * CNT_BIMODAL_MISSES, 30, "bimodal leader misses");

    write_register(ADDR_SELECTOR, 1022);
    for (int i = 0; i < 3; i++)
      void'(offer_request(OP_RD_SHARED, make_line(static_set(20 + i), 780), 0, 0));
    expect_register(ADDR_SELECTOR, 1023, "selector saturates high");
    write_register(ADDR_SELECTOR, 1);
    for (int i = 0; i < 3; i++)
      void'(offer_request(OP_RD_SHARED, make_line(bimodal_set(20 + i), 781), 0, 0));
    expect_register(ADDR_SELECTOR, 0, "selector saturates low");
    write_register(ADDR_CONTROL, 32'h9);
    for (int i = 0; i < 4; i++)
      void'(offer_request(OP_RD_SHARED, make_line(static_set(24 + i), 782), 0, 0));
    expect_register(ADDR_SELECTOR, 4, "selector counts under the policy override");

    probe_insertion(static_set(1), 4'h8, -1, 32'hF800_0001, 2, "static leader");
    probe_insertion(bimodal_set(1), 4'h8, -1, 32'hF800_0001, 3, "bimodal leader");
    probe_insertion(bimodal_set(2), 4'h8, -1, 32'h0000_0001, 2, "bimodal leader with LFSR[31:27] zero");
    probe_insertion(bimodal_set(3), 4'h8, -1, 32'h0800_0001, 3, "bimodal leader with LFSR[27] set");
    probe_insertion(10'h123, 4'h8, 512, 32'hF800_0001, 3, "follower, selector 512");
    probe_insertion(10'h124, 4'h8, 511, 32'hF800_0001, 2, "follower, selector 511");
    probe_insertion(10'h125, 4'h8, 1023, 32'h0000_0001, 2, "follower, bimodal with LFSR[31:27] zero");
    probe_insertion(10'h126, 4'hA, 0, 32'hF800_0001, 3, "follower, policy forced bimodal");
    probe_insertion(bimodal_set(4), 4'h9, -1, 32'hF800_0001, 2, "bimodal leader, policy forced static");
    probe_insertion(static_set(2), 4'hA, -1, 32'hF800_0001, 3, "static leader, policy forced bimodal");
    probe_insertion(10'h127, 4'hB, 600, 32'hF800_0001, 3, "follower, policy 3 is dynamic");
    probe_insertion(static_set(3), 4'hB, 1000, 32'hF800_0001, 2, "static leader, policy 3 is dynamic");

    // aging and invalid ways, all lines inserted with value 2
    set = 10'h200;
    write_register(ADDR_CONTROL, 32'h9);
    fill_set(set, 500, 16, 2);
    settle();
    void'(offer_request(OP_RD_SHARED, make_line(set, 500), 0, 1, 0));
    settle();
    void'(offer_eviction(make_line(set, 520), 1'b1, 0, 1, make_line(set, 501)));
    settle();
    void'(offer_victim(make_line(set, 521), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 2, 0));
    settle();
    void'(offer_request(OP_MAKE_INVALID, make_line(set, 509), 0, 1, 9, 3));
    void'(offer_request(OP_RD_UNIQUE, make_line(set, 504), 0, 1, 4, 1));
    void'(offer_request(OP_CLEAN_INVALID, make_line(set, 506), 0, 1, 6, 1));
    settle();
    void'(offer_victim(make_line(set, 522), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 4, 0));
    void'(offer_victim(make_line(set, 523), 1'b1, 1'b1, 0, OUTCOME_INSERTED, 6, 0));
    void'(offer_victim(make_line(set, 524), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 9, 0));
    settle();
    void'(offer_eviction(make_line(set, 525), 1'b0, 0, 3, make_line(set, 503)));
    void'(offer_victim(make_line(set, 523), 1'b0, 1'b0, 0, OUTCOME_UPDATED, 6, 0));
    settle();
    void'(offer_request(OP_LOOKUP, make_line(set, 523), 0, 1, 6, 3));
    void'(offer_request(OP_CLEAN_INVALID, make_line(set, 523), 0, 1, 6, 3));
    settle();

    // a single largest value, or two, in every bank, reached through both kinds of hit
    for (int bank = 0; bank < 4; bank++)
      for (int pick = 0; pick < 8; pick++) begin
        int first;
        int second;
        int value;
        first = pick == 0 ? 15 : pick == 1 ? 12 : pick == 2 ? 9 : pick == 3 ? 6 : pick == 4 ? 3 : pick == 5 ? 1 :
                pick == 6 ? 13 : 2;
        second = pick == 6 ? 14 : pick == 7 ? 10 : first;
        value = 1 + (pick + bank) % 3;
        set = empty_follower(bank, 640);
        write_register(ADDR_CONTROL, value == 3 ? 32'hA : 32'h9);
        write_register(ADDR_LFSR, 32'hF800_0001);
        fill_set(set, 1100, 16, 0);
        if (value == 1) begin
          for (int w = 1; w < 16; w++)
            void'(offer_request(OP_RD_SHARED, make_line(set, 1100 + w), 0, 1, w));
          drain();
          void'(offer_victim(make_line(set, 1120), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 0, 0));
          drain();
        end
        for (int w = 0; w < 16; w++) begin
          if (w == first || w == second)
            continue;
          if (w[0])
            void'(offer_victim(model.line_in_way(set, w), 1'b1, 1'b0, 0, OUTCOME_UPDATED, w));
          else
            void'(offer_request(OP_RD_SHARED, model.line_in_way(set, w), 0, 1, w));
        end
        drain();
        probe_victim(make_line(set, 1121), (pick + bank) % 2 == 1, first, 0);
        drain();
      end

    // every way as the only largest value 1, 2 or 3, in every bank, read and forwarded
    begin
      bit [9:0] sets [4];
      write_register(ADDR_CONTROL, 32'h9);
      for (int bank = 0; bank < 4; bank++) begin
        sets[bank] = empty_follower(bank, 760);
        fill_set(sets[bank], 1300, 16, 0);
      end
      for (int value = 1; value <= 3; value++) begin
        write_register(ADDR_CONTROL, value == 3 ? 32'hA : 32'h9);
        for (int bank = 0; bank < 4; bank++)
          for (int w = 0; w < 16; w++)
            for (int forward = 0; forward < 2; forward++) begin
              int tag;
              int other;
              set = sets[bank];
              tag = 1400 + 100 * value + 6 * w + 3 * forward;
              other = w == 0 ? 1 : 0;
              if (value == 3)
                axi_write(ADDR_LFSR, 32'hF800_0001);
              for (int k = 0; k < 16; k++)
                void'(offer_request(OP_RD_SHARED, model.line_in_way(set, k), 0, 1, k));
              if (value == 1) begin
                // one way at 2, then replaced, so every other way ages to 1
                void'(offer_request(OP_MAKE_INVALID, model.line_in_way(set, other), 0, 1, other));
                drain();
                void'(offer_victim(make_line(set, tag), 1'b0, 1'b0, 0, OUTCOME_INSERTED, other, 0));
                drain();
                void'(offer_victim(make_line(set, tag + 1), 1'b0, 1'b0, 0, OUTCOME_INSERTED, other, 0));
                drain();
                for (int k = 0; k < 16; k++)
                  if (k != w)
                    void'(offer_request(OP_RD_SHARED, model.line_in_way(set, k), 0, 1, k));
              end else begin
                void'(offer_request(OP_MAKE_INVALID, model.line_in_way(set, w), 0, 1, w));
                drain();
                void'(offer_victim(make_line(set, tag), 1'b0, 1'b0, 0, OUTCOME_INSERTED, w, 0));
              end
              drain();
              probe_victim(make_line(set, tag + 2), forward == 1, w, 0);
              drain();
            end
      end
    end

    // an insert into an invalid way ages nothing
    write_register(ADDR_CONTROL, 32'h9);
    for (int round = 0; round < 8; round++) begin
      int bank;
      bit forward;
      bank = round % 4;
      forward = round >= 4;
      set = empty_follower(bank, 700);
      fill_set(set, 1200, 16, 0);
      for (int w = 1; w < 16; w++)
        void'(offer_request(OP_RD_SHARED, make_line(set, 1200 + w), 0, 1, w));
      void'(offer_request(OP_MAKE_INVALID, make_line(set, 1200), 0, 1, 0));
      drain();
      probe_victim(make_line(set, 1220), forward, 0, 0);
      drain();
      void'(offer_request(OP_RD_SHARED, make_line(set, 1220), 0, 1, 0));
      drain();
      probe_victim(make_line(set, 1221), forward, 0, 0);
      drain();
      probe_victim(make_line(set, 1222), forward, 1, 0);
      drain();
    end

    // every value at zero: the victim is way 0 and all others age to 3
    set = empty_follower(1, 900);
    fill_set(set, 540, 16, 0);
    for (int w = 0; w < 16; w++)
      void'(offer_request(OP_RD_SHARED, make_line(set, 540 + w), 0, 1, w));
    settle();
    void'(offer_victim(make_line(set, 560), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 0, 0));
    void'(offer_victim(make_line(set, 561), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 1, 0));
    void'(offer_victim(make_line(set, 562), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 2, 0));
    settle();

    // largest value 1
    set = empty_follower(2, 900);
    fill_set(set, 540, 16, 0);
    for (int w = 1; w < 16; w++)
      void'(offer_request(OP_RD_SHARED, make_line(set, 540 + w), 0, 1, w));
    settle();
    void'(offer_victim(make_line(set, 560), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 0, 0));
    settle();
    void'(offer_request(OP_RD_SHARED, make_line(set, 560), 0, 1, 0));
    settle();
    void'(offer_victim(make_line(set, 561), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 1, 0));
    void'(offer_victim(make_line(set, 562), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 2, 0));
    settle();
    for (int w = 0; w < 16; w++)
      void'(offer_request(OP_RD_SHARED, model.line_in_way(set, w), 0, 1, w));
    settle();
    for (int w = 0; w < 16; w += 2)
      void'(offer_request(OP_RD_SHARED, model.line_in_way(set, w), 0, 1, w));
    settle();
    for (int k = 0; k < 4; k++)
      void'(offer_victim(make_line(set, 570 + k), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
    settle();
    write_register(ADDR_CONTROL, 32'hC);
  endtask

  // one bypass in a full follower set, returning the competitor way
  task automatic bypass_once(bit [9:0] set, int tag, bit dirty, output int way);
    write_register(ADDR_LFSR, 32'h1234_0000);
    void'(offer_victim(make_line(set, tag), dirty, 1'b0, 0, OUTCOME_BYPASSED, 0, dirty));
    settle();
    if (!model.tracker_armed[set])
      fail("bench: model did not arm the tracker");
    way = model.tracker_way[set];
  endtask

  // a demand op, with a same-set lookup in the cycle before it when the forwarded word is under test
  function automatic void demand(bit [4:0] opcode, bit [9:0] set, bit [36:0] line, bit forward, int hit = -1,
                                 int way = -1);
    longint start;
    start = edge_index + 1;
    if (forward)
      void'(offer_request(OP_LOOKUP, make_line(set, 999), start));
    void'(offer_request(opcode, line, start + 1, hit, way));
  endfunction

  // the tracker rules on one full follower set, ending with its competitor way invalidated
  task automatic bypass_tracker(bit [9:0] set, bit forward, output int way);
    longint start;
    int    twin;
    fill_set(set, 500, 15, 2);
    fill_set(set, 620 + (1 << 16), 1, 0);
    write_register(ADDR_EXPONENT, 6);
    write_register(ADDR_COUNTERS + 4 * CNT_BYPASS_EFFECTIVE, 0);
    write_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 0);

    // only a clean victim can be bypassed and arm the tracker
    bypass_once(set, 600, 1'b0, way);
    expect_register(ADDR_EXPONENT, 6, "exponent after a bypass");
    demand(OP_RD_SHARED, set, model.line_in_way(set, way), forward, 1, way);
    expect_register(ADDR_EXPONENT, 5, "effective bypass");
    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_EFFECTIVE, 1, "effective bypass count");

    bypass_once(set, 601, 1'b0, way);
    demand(OP_RD_SHARED, set, make_line(set, 601), forward, 0);
    expect_register(ADDR_EXPONENT, 6, "ineffective bypass");
    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 1, "ineffective bypass count");

    bypass_once(set, 602, 1'b0, way);
    demand(OP_RD_UNIQUE, set, make_line(set, 602 + (1 << 20)), forward, 0);
    expect_register(ADDR_EXPONENT, 7, "ineffective bypass on the partial tag");
    demand(OP_RD_SHARED, set, make_line(set, 602), forward, 0);
    expect_register(ADDR_EXPONENT, 7, "tracker cleared after an ineffective bypass");

    // a hit on a line that shares the low tag bits is neither
    bypass_once(set, 620, 1'b0, way);
    twin = model.find_way(make_line(set, 620 + (1 << 16)));
    if (twin != way) begin
      demand(OP_RD_SHARED, set, make_line(set, 620 + (1 << 16)), forward, 1, twin);
      expect_register(ADDR_EXPONENT, 7, "hit on the partial tag");
    end
    demand(OP_RD_SHARED, set, make_line(set, 620), forward, 0);
    expect_register(ADDR_EXPONENT, 8, "miss on the full tag after a hit on the partial one");
    write_register(ADDR_EXPONENT, 7);

    // two demand ops back to back: only the first counts
    bypass_once(set, 610, 1'b0, way);
    start = edge_index + 1;
    void'(offer_request(OP_LOOKUP, model.line_in_way(set, way), start, 1, way));
    void'(offer_request(OP_RD_SHARED, model.line_in_way(set, way), start + 1, 1, way));
    void'(offer_request(OP_RD_SHARED, model.line_in_way(set, way), start + 2, 1, way));
    expect_register(ADDR_EXPONENT, 6, "one effective bypass from two hits in a row");
    bypass_once(set, 611, 1'b0, way);
    start = edge_index + 1;
    void'(offer_request(OP_RD_SHARED, make_line(set, 611), start, 0));
    void'(offer_request(OP_RD_SHARED, make_line(set, 611), start + 1, 0));
    expect_register(ADDR_EXPONENT, 7, "one ineffective bypass from two misses in a row");

    // an invalidated competitor clears kept but stays armed
    bypass_once(set, 603, 1'b0, way);
    demand(OP_MAKE_INVALID, set, model.line_in_way(set, way), forward, 1, way);
    settle();
    void'(offer_victim(make_line(set, 604), 1'b0, 1'b0, 0, OUTCOME_INSERTED, way));
    settle();
    demand(OP_RD_SHARED, set, make_line(set, 604), forward, 1, way);
    expect_register(ADDR_EXPONENT, 7, "hit on a replaced competitor is not effective");
    demand(OP_RD_SHARED, set, make_line(set, 603), forward, 0);
    expect_register(ADDR_EXPONENT, 8, "tracker stays armed after its competitor left");

    // only demand hits count, and RD_UNIQUE is one
    bypass_once(set, 605, 1'b0, way);
    void'(offer_request(OP_LOOKUP, model.line_in_way(set, way), 0, 1, way));
    void'(offer_request(5'd9, model.line_in_way(set, way), 0, 1, way));
    expect_register(ADDR_EXPONENT, 8, "lookups do not count");
    demand(OP_RD_SHARED, set, model.line_in_way(set, way), forward, 1, way);
    expect_register(ADDR_EXPONENT, 7, "effective after lookups");
    bypass_once(set, 606, 1'b0, way);
    demand(OP_RD_UNIQUE, set, model.line_in_way(set, way), forward, 1, way);
    expect_register(ADDR_EXPONENT, 6, "RD_UNIQUE hit is effective");
    demand(OP_RD_SHARED, set, make_line(set, 606), forward, 0);
    expect_register(ADDR_EXPONENT, 6, "tracker cleared by an effective bypass");
    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_EFFECTIVE, 4, "effective bypasses in one set");
    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 5, "ineffective bypasses in one set");
  endtask

  // bypass predictor, tracker and exponent
  task automatic test_bypass();
    bit [9:0] set;
    int       way;
    bit [31:0] seed;
    expect_register(ADDR_EXPONENT, 6, "exponent after reset");
    for (int bank = 0; bank < 4; bank++) begin
      bypass_tracker(empty_follower(bank, 100), 1'b0, way);
      bypass_tracker(empty_follower(bank, 100), 1'b1, way);
    end
    set = 10'h1A3;
    bypass_tracker(set, 1'b0, way);

    // the competitor is every way in turn, as the only way with the largest value, in every bank
    write_register(ADDR_EXPONENT, 15);
    for (int bank = 0; bank < 4; bank++) begin
      bit [9:0] full;
      full = empty_follower(bank, 200);
      fill_set(full, 700, 16, 0);
      for (int w = 0; w < 16; w++)
        void'(offer_request(OP_RD_SHARED, make_line(full, 700 + w), 0, 1, w));
      drain();
      for (int w = 0; w < 16; w++) begin
        void'(offer_request(OP_MAKE_INVALID, model.line_in_way(full, w), 0, 1, w));
        drain();
        void'(offer_victim(make_line(full, 800 + w), 1'b0, 1'b0, 0, OUTCOME_INSERTED, w));
        drain();
        write_register(ADDR_LFSR, 32'h1234_0000);
        void'(offer_victim(make_line(full, 820 + w), 1'b0, 1'b0, 0, OUTCOME_BYPASSED));
        drain();
        if (model.tracker_way[full] != 4'(w))
          fail("bench: model chose another competitor way");
        demand(OP_RD_SHARED, full, make_line(full, 800 + w), (w + bank) % 2 == 1, 1, w);
        drain();
      end
    end
    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_EFFECTIVE, 64 + 4, "effective bypasses on every competitor way");
    expect_register(ADDR_EXPONENT, 1, "exponent after 64 effective bypasses");
    write_register(ADDR_EXPONENT, 6);

    // a set with an invalid way never bypasses
    write_register(ADDR_LFSR, 32'h0);
    expect_register(ADDR_LFSR, 32'h1, "LFSR write of zero");
    // clean, since a dirty victim is inserted whatever the draw
    write_register(ADDR_LFSR, 32'h5678_0000);
    void'(offer_victim(make_line(set, 607), 1'b0, 1'b0, 0, OUTCOME_INSERTED, way, 0));
    settle();

    // an insert into the competitor way clears kept
    bypass_once(set, 608, 1'b0, way);
    write_register(ADDR_LFSR, 32'h0000_0001);
    void'(offer_victim(make_line(set, 609), 1'b0, 1'b0, 0, OUTCOME_INSERTED, way));
    settle();
    void'(offer_request(OP_RD_SHARED, make_line(set, 609), 0, 1, way));
    expect_register(ADDR_EXPONENT, 6, "hit on a competitor way refilled by an insert");
    void'(offer_request(OP_CLEAN_INVALID, make_line(set, 608), 0, 0));
    void'(offer_request(OP_RD_SHARED, make_line(set, 608), 0, 0));
    expect_register(ADDR_EXPONENT, 7, "ineffective after a non-demand miss");

    // clamps
    write_register(ADDR_EXPONENT, 0);
    expect_register(ADDR_EXPONENT, 1, "exponent write of zero");
    bypass_once(set, 610, 1'b0, way);
    void'(offer_request(OP_RD_SHARED, model.line_in_way(set, way), 0, 1, way));
    expect_register(ADDR_EXPONENT, 1, "exponent stays at 1");
    write_register(ADDR_EXPONENT, 15);
    expect_register(ADDR_EXPONENT, 15, "exponent write of 15");
    write_register(ADDR_LFSR, 32'h0000_0000);
    write_register(ADDR_LFSR, 32'h0000_4000);
    void'(offer_victim(make_line(set, 611), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
    settle();
    write_register(ADDR_EXPONENT, 14);
    write_register(ADDR_LFSR, 32'h0000_4000);
    void'(offer_victim(make_line(set, 612), 1'b0, 1'b0, 0, OUTCOME_BYPASSED));
    settle();
    write_register(ADDR_EXPONENT, 15);
    void'(offer_request(OP_RD_SHARED, make_line(set, 612), 0, 0));
    expect_register(ADDR_EXPONENT, 15, "exponent stays at 15");
    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 7, "ineffective count at the clamp");

    // draw width follows the exponent
    write_register(ADDR_EXPONENT, 1);
    write_register(ADDR_LFSR, 32'h0000_0001);
    void'(offer_victim(make_line(set, 613), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
    settle();
    write_register(ADDR_LFSR, 32'h0000_0002);
    void'(offer_victim(make_line(set, 614), 1'b0, 1'b0, 0, OUTCOME_BYPASSED));
    settle();
    write_register(ADDR_EXPONENT, 6);
    write_register(ADDR_LFSR, 32'hFFFF_0020);
    void'(offer_victim(make_line(set, 615), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
    settle();
    // clean, since a dirty victim is inserted whatever the draw
    write_register(ADDR_LFSR, 32'hFFFF_0040);
    void'(offer_victim(make_line(set, 616), 1'b0, 1'b0, 0, OUTCOME_BYPASSED, 0, 0));
    settle();

    // enable bit, leaders
    write_register(ADDR_CONTROL, 32'h8);
    write_register(ADDR_LFSR, 32'h0001_0000);
    void'(offer_victim(make_line(set, 617), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
    settle();
    write_register(ADDR_CONTROL, 32'hC);
    fill_set(static_set(6), 500, 16, 0);
    fill_set(bimodal_set(25), 500, 16, 0);
    write_register(ADDR_LFSR, 32'h0001_0000);
    void'(offer_victim(make_line(static_set(6), 620), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
    settle();
    write_register(ADDR_LFSR, 32'h0001_0000);
    void'(offer_victim(make_line(bimodal_set(25), 620), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
    settle();

    // LFSR steps once per missing victim and never otherwise
    seed = 32'hACE1_2345;
    write_register(ADDR_LFSR, seed);
    void'(offer_victim(make_line(set, 609), 1'b1, 1'b0, 0, OUTCOME_UPDATED));
    void'(offer_request(OP_RD_SHARED, make_line(set, 999), 0, 0));
    expect_register(ADDR_LFSR, seed, "LFSR after a victim hit and a request miss");
    void'(offer_victim(make_line(10'h3F1, 630), 1'b0, 1'b0, 0, OUTCOME_INSERTED, 0));
    expect_register(ADDR_LFSR, lfsr_advance(seed), "LFSR after one inserted victim");

    // random mix on full follower sets with a high bypass rate
    write_register(ADDR_EXPONENT, 2);
    traffic_sets.delete();
    for (int i = 0; i < 8; i++) begin
      traffic_sets.push_back(10'('h2C0 + 9 * i));
      fill_set(traffic_sets[i], 1000, 16, 2);
    end
    settle();
    traffic_tag_count = 40;
    traffic_hit_percent = 50;
    traffic_update_percent = 10;
    traffic_start(60, 50);
    wait_cycles(900);
    settle();
    $display("FIGURE bypasses %0d", bypass_outcomes);
  endtask

  // the data-array command of an inserted victim, against its response
  function automatic void check_insert_command(int label, bit [9:0] set, bit [6:0] buffer);
    bit [63:0] response;
    bit [23:0] command;
    response = response_of(label);
    if (!result_command.exists(label)) begin
      fail($sformatf("inserted victim sent no command: %s", describe_response(response)));
      return;
    end
    command = result_command[label];
    if (command != {buffer, response[3] ? CMD_EVICT_FILL : CMD_FILL, response[7:4], set})
      fail($sformatf("inserted victim sent %s: %s", describe_command(command), describe_response(response)));
  endfunction

  // dirty and clean victims missing in full follower sets while the draw often bypasses
  task automatic test_dirty_victims();
    bit [9:0]  sets [4];
    bit [31:0] lfsr;
    int        labels [$];
    bit [6:0]  buffers [$];
    bit        dirty [$];
    bit        drawn [$];
    int        inserts;
    int        bypasses;
    int        writebacks;
    int        dirty_fills;
    int        dirty_evict_fills;

    expect_register(ADDR_ID, 32'h4C54_0102, "ID of release 1.2");
    write_register(ADDR_CONTROL, 32'hC);
    write_register(ADDR_EXPONENT, 1);
    for (int bank = 0; bank < 4; bank++) begin
      sets[bank] = empty_follower(bank, 20);
      fill_set(sets[bank], 2500, 16, 2);
    end
    lfsr = 32'h6A09_E667;
    write_register(ADDR_LFSR, lfsr);
    write_register(ADDR_COUNTERS + 4 * CNT_VIC_INSERTS, 0);
    write_register(ADDR_COUNTERS + 4 * CNT_VIC_BYPASSES, 0);
    write_register(ADDR_COUNTERS + 4 * CNT_WRITEBACKS, 0);
    write_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 0);

    // the first 48 one at a time, the rest back to back, and with e at 1 the draw bypasses when LFSR bit 0 is 0
    for (int i = 0; i < 160; i++) begin
      bit [9:0] set;
      bit       bypass;
      item_t    item;
      set = sets[i % 4];
      dirty.push_back($urandom_range(1) == 1);
      drawn.push_back(lfsr[0] == 1'b0);
      bypass = drawn[i] && !dirty[i];
      item = victim_item(make_line(set, 2600 + i), dirty[i], $urandom_range(3) == 0, 0,
                         bypass ? OUTCOME_BYPASSED : OUTCOME_INSERTED, bypass ? 0 : -1, bypass ? 0 : -1, -1);
      vic_items.push_back(item);
      labels.push_back(item.label);
      buffers.push_back(item.data[45:39]);
      lfsr = lfsr_advance(lfsr);
      if (i < 48) begin
        settle();

        // a miss on the partial tag would count as ineffective had the dirty victim armed the tracker
        if (dirty[i] && drawn[i])
          void'(offer_request(OP_RD_SHARED, make_line(set, 2600 + i + (1 << 16)), 0, 0));
      end
    end
    settle();

    inserts = 0;
    bypasses = 0;
    writebacks = 0;
    dirty_fills = 0;
    dirty_evict_fills = 0;
    foreach (labels[i]) begin
      bit [63:0] response;
      response = response_of(labels[i]);
      if (response[2:1] == OUTCOME_BYPASSED) begin
        bypasses++;
        if (result_command.exists(labels[i]))
          fail($sformatf("clean bypass sent %s", describe_command(result_command[labels[i]])));
      end else begin
        inserts++;
        check_insert_command(labels[i], sets[i % 4], buffers[i]);
      end
      writebacks += response[3];
      if (dirty[i] && drawn[i]) begin
        if (response[3])
          dirty_evict_fills++;
        else
          dirty_fills++;
      end
    end
    $display("FIGURE dirty_victims_filled_on_drawn_bypass %0d", dirty_fills);
    $display("FIGURE dirty_victims_evict_filled_on_drawn_bypass %0d", dirty_evict_fills);
    $display("FIGURE clean_victims_bypassed %0d", bypasses);
    if (dirty_fills < 4 || dirty_evict_fills < 4 || bypasses < 8)
      fail($sformatf("bench: too few cases (FILL %0d, EVICT_FILL %0d, clean bypasses %0d)", dirty_fills,
                     dirty_evict_fills, bypasses));

    expect_register(ADDR_COUNTERS + 4 * CNT_VIC_INSERTS, inserts, "VIC_INSERTS");
    expect_register(ADDR_COUNTERS + 4 * CNT_VIC_BYPASSES, bypasses, "VIC_BYPASSES");
    expect_register(ADDR_COUNTERS + 4 * CNT_WRITEBACKS, writebacks, "WRITEBACKS");
    expect_register(ADDR_LFSR, lfsr, "LFSR after one step for every victim that missed");
    expect_register(ADDR_EXPONENT, 1, "exponent after dirty victims on a drawn bypass");
    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 0, "no tracker armed by a dirty victim");
    write_register(ADDR_EXPONENT, 6);
  endtask

  // toggles CONTROL.parity between two back-to-back ops of one set, over a range of offsets
  task automatic parity_sweep(bit victim_second, int first_set, output bit covered);
    longint latency;
    bit     op1_new [int];
    bit     back_to_back [int];
    covered = 1'b0;
    write_register(ADDR_CONTROL, 32'h9);
    settle();
    launch_write(ADDR_CONTROL, 32'h9, 4'hF, 0, next_cfg_edge(edge_index + 2));
    wait_axi_write();
    latency = wr_accept_edge - wr_start_edge;
    for (int d = -4; d <= 6; d++) begin
      bit [9:0]  set;
      longint    start;
      longint    accept;
      int        first;
      int        second;
      set = 10'(first_set + 5 * (d + 4));
      if (!follower(set))
        set = set + 1;
      fill_set(set, 700, victim_second ? 16 : 3, 1);
      write_register(ADDR_INJECT, 1);
      void'(offer_victim(make_line(set, 700), 1'b1, 1'b0, 0, OUTCOME_UPDATED, 0));
      settle();
      start = next_cfg_edge(edge_index + 8);
      accept = start + latency + d;
      launch_write(ADDR_CONTROL, 32'h1, 4'hF, 0, start);
      first = offer_request(OP_LOOKUP, make_line(set, 700), accept - 1);
      if (victim_second)
        second = offer_victim(make_line(set, 750), 1'b0, 1'b0, accept);
      else
        second = offer_request(OP_LOOKUP, make_line(set, 700), accept);
      settle();
      op1_new[d] = result_control[first] == 4'h1;

      // once the first op repaired the way, the second sees it invalid and does not count it
      if (!op1_new[d]) begin
        bit [63:0] response;
        response = response_of(second);
        if (victim_second && (response[2:1] != OUTCOME_INSERTED || response[7:4] != 0 || response[3] || response[8]))
          fail($sformatf("insert after a same-set repair: %s", describe_response(response)));
        if (!victim_second && (response[1] || response[9]))
          fail($sformatf("lookup after a same-set repair: %s", describe_response(response)));
      end
      back_to_back[d] = result_exact[first] && result_exact[second] && result_issue[second] == result_issue[first] + 1;
      if (response_of(first)[9] == op1_new[d])
        fail("bench: first op's parity bit does not match the control value it sampled");
      write_register(ADDR_CONTROL, 32'h9);
    end
    for (int d = -4; d < 6; d++)
      if (!op1_new[d] && op1_new[d + 1] && back_to_back[d])
        covered = 1'b1;
  endtask

  // parity: injection, repairs, check switched off, forwarding with the toggle
  task automatic test_parity();
    bit [9:0] set;
    int       way;
    bit       covered;
    bit [31:0] data;
    write_register(ADDR_CONTROL, 32'h8);

    // a corrupt dirty way of a full set is the victim and is never written back
    set = 10'h2B1;
    fill_set(set, 800, 16, 1);
    write_register(ADDR_INJECT, 1);
    expect_register(ADDR_INJECT, 1, "inject armed");
    void'(offer_victim(make_line(set, 807), 1'b1, 1'b0, 0, OUTCOME_UPDATED, 7, 0, 0));
    expect_register(ADDR_INJECT, 0, "inject clears after one write");
    void'(offer_victim(make_line(set, 850), 1'b1, 1'b0, 0, OUTCOME_INSERTED, 7, 0, 1));
    settle();
    expect_register(ADDR_COUNTERS + 4 * CNT_PARITY_ERRORS, 1, "one parity error");
    void'(offer_request(OP_LOOKUP, make_line(set, 850), 0, 1, 7, 3, 0));
    void'(offer_request(OP_LOOKUP, make_line(set, 807), 0, 0, 0, 0, 0));
    settle();

    // a lookup finds the corrupt way once
    set = 10'h2B2;
    fill_set(set, 800, 2, 0);
    write_register(ADDR_INJECT, 1);
    fill_set(set, 802, 1, 0);
    void'(offer_request(OP_LOOKUP, make_line(set, 802), 0, 0, 0, 0, 1));
    void'(offer_request(OP_LOOKUP, make_line(set, 802), 0, 0, 0, 0, 0));
    void'(offer_request(OP_LOOKUP, make_line(set, 801), 0, 1, 1, 1, 0));
    settle();

    // what consumes the one-shot and what does not
    set = 10'h2B3;
    fill_set(set, 810, 4, 0);
    write_register(ADDR_INJECT, 1);
    void'(offer_request(OP_RD_SHARED, make_line(set, 810), 0, 1, 0));
    void'(offer_request(OP_LOOKUP, make_line(set, 811), 0, 1, 1));
    void'(offer_request(OP_RD_UNIQUE, make_line(set, 899), 0, 0));
    void'(offer_request(OP_MAKE_INVALID, make_line(set, 898), 0, 0));
    expect_register(ADDR_INJECT, 1, "inject kept by non-writing ops");
    void'(offer_victim(make_line(set, 811), 1'b1, 1'b0, 0, OUTCOME_UPDATED, 1));
    expect_register(ADDR_INJECT, 0, "inject taken by a victim update");
    void'(offer_request(OP_LOOKUP, make_line(set, 811), 0, 0, 0, 0, 1));
    settle();
    write_register(ADDR_INJECT, 1);
    void'(offer_request(OP_MAKE_INVALID, make_line(set, 812), 0, 1, 2));
    expect_register(ADDR_INJECT, 0, "inject taken by an invalidation");
    void'(offer_request(OP_LOOKUP, make_line(set, 810), 0, 1, 0, 1, 1));
    void'(offer_request(OP_LOOKUP, make_line(set, 810), 0, 1, 0, 1, 0));
    settle();
    write_register(ADDR_INJECT, 1);
    void'(offer_request(OP_RD_UNIQUE, make_line(set, 813), 0, 1, 3));
    void'(offer_request(OP_LOOKUP, make_line(set, 899), 0, 0, 0, 0, 1));
    settle();
    write_register(ADDR_INJECT, 1);
    void'(offer_request(OP_CLEAN_INVALID, make_line(set, 810), 0, 1, 0));
    void'(offer_request(OP_LOOKUP, make_line(set, 899), 0, 0, 0, 0, 1));
    settle();
    write_register(ADDR_INJECT, 1);
    write_register(ADDR_INJECT, 0);
    expect_register(ADDR_INJECT, 0, "inject disarmed");
    fill_set(set, 820, 1, 0);
    void'(offer_request(OP_LOOKUP, make_line(set, 820), 0, 1, 0, 1, 0));
    settle();

    // a bypass does not take the one-shot
    write_register(ADDR_CONTROL, 32'hC);
    set = 10'h2B8;
    fill_set(set, 830, 16, 0);
    write_register(ADDR_INJECT, 1);
    bypass_once(set, 860, 1'b0, way);
    expect_register(ADDR_INJECT, 1, "inject kept by a bypass");
    write_register(ADDR_INJECT, 0);
    write_register(ADDR_CONTROL, 32'h8);

    // three failed ways in one op, gathered with the check off
    set = 10'h2B6;
    write_register(ADDR_CONTROL, 32'h0);
    for (int w = 0; w < 6; w++) begin
      if (w[0])
        write_register(ADDR_INJECT, 1);
      fill_set(set, 870 + w, 1, 1);
      settle();
    end
    write_register(ADDR_CONTROL, 32'h8);
    write_register(ADDR_COUNTERS + 4 * CNT_PARITY_ERRORS, 0);
    void'(offer_request(OP_LOOKUP, make_line(set, 870), 0, 1, 0, 3, 1));
    void'(offer_request(OP_LOOKUP, make_line(set, 871), 0, 0, 0, 0, 0));
    settle();
    expect_register(ADDR_COUNTERS + 4 * CNT_PARITY_ERRORS, 3, "parity errors after three failed ways");

    // check switched off: the corrupt line hits
    set = 10'h2B7;
    fill_set(set, 880, 1, 0);
    write_register(ADDR_INJECT, 1);
    fill_set(set, 881, 1, 1);
    write_register(ADDR_CONTROL, 32'h0);
    void'(offer_request(OP_LOOKUP, make_line(set, 881), 0, 1, 1, 3, 0));
    void'(offer_request(OP_RD_SHARED, make_line(set, 881), 0, 1, 1, 3, 0));
    settle();
    write_register(ADDR_CONTROL, 32'h8);
    void'(offer_request(OP_LOOKUP, make_line(set, 881), 0, 0, 0, 0, 1));
    void'(offer_request(OP_LOOKUP, make_line(set, 881), 0, 0, 0, 0, 0));
    settle();

    // every way of every bank fails once, with a same-set lookup right behind
    for (int bank = 0; bank < 4; bank++) begin
      set = empty_follower(bank, 300);
      fill_set(set, 900, 16, 2);
      for (int w = 0; w < 16; w++) begin
        bit [36:0] line;
        longint    start;
        line = model.line_in_way(set, w);
        write_register(ADDR_INJECT, 1);
        void'(offer_victim(line, w[0], 1'b0, 0, OUTCOME_UPDATED, w));
        drain();
        start = edge_index + 1;
        void'(offer_request(OP_LOOKUP, line, start, 0, 0, 0, 1));
        void'(offer_request(OP_LOOKUP, line, start + 1, 0, 0, 0, 0));
        drain();
        void'(offer_victim(line, 1'b0, 1'b0, 0, OUTCOME_INSERTED, w, 0, 0));
        drain();
      end
    end

    // repair forwarded to the next op of the set, with the check toggled between them
    parity_sweep(1'b0, 500, covered);
    if (!covered)
      fail("no trial toggled CONTROL.parity between a lookup and a same-set lookup at the next cycle");
    parity_sweep(1'b1, 560, covered);
    if (!covered)
      fail("no trial toggled CONTROL.parity between a lookup and a same-set insert at the next cycle");
    write_register(ADDR_CONTROL, 32'hC);
    read_register(ADDR_COUNTERS + 4 * CNT_PARITY_ERRORS, data);
    settle();
    $display("FIGURE parity_errors %0d", data);
  endtask

  // backpressure: long random stalls on both outputs
  task automatic test_backpressure();
    write_register(ADDR_EXPONENT, 2);
    traffic_sets.delete();
    for (int i = 0; i < 16; i++)
      traffic_sets.push_back(10'(4 * (40 + 3 * i) + (i % 4)));
    traffic_sets[14] = static_set(13);
    traffic_sets[15] = bimodal_set(14);
    foreach (traffic_sets[i])
      fill_set(traffic_sets[i], 1000, 14, 1);
    settle();
    traffic_tag_count = 40;
    traffic_hit_percent = 40;
    traffic_dirty_percent = 70;
    traffic_update_percent = 10;
    rsp_mode = 2;
    dac_mode = 2;
    traffic_start(70, 50);
    wait_cycles(2200);
    rsp_mode = 3;
    dac_mode = 3;
    wait_cycles(800);
    traffic_request_rate = 0;
    traffic_victim_rate = 0;
    wait_cycles(20);
    rsp_mode = 0;
    dac_mode = 0;
    settle();
    $display("FIGURE dirty_evictions %0d", dirty_evictions);
    $display("FIGURE dirty_draws %0d", dirty_draws);
    $display("FIGURE bypasses %0d", bypass_outcomes);
    // dirty victims are never bypassed, so the floor of five is on dirty victims inserted against a drawn bypass
    if (dirty_evictions < 10 || dirty_draws < 5)
      fail($sformatf("too few dirty evictions (%0d) or dirty victims on a drawn bypass (%0d) under backpressure",
                     dirty_evictions, dirty_draws));
    if (requests_accepted + victims_accepted != responses_taken + ops_dropped)
      fail($sformatf("%0d ops accepted, %0d answered", requests_accepted + victims_accepted, responses_taken));

    // queue sizes, with the response FIFO full so that nothing issues
    begin
      longint requests_before;
      longint victims_before;
      rsp_mode = 1;
      wait_cycles(2);
      for (int i = 0; i < 8; i++)
        void'(offer_request(OP_LOOKUP, make_line(10'(700 + i), 4000), 0, 0));
      wait_cycles(30);
      requests_before = requests_accepted;
      victims_before = victims_accepted;
      for (int i = 0; i < 40; i++) begin
        void'(offer_request(OP_LOOKUP, make_line(10'(720 + i), 4001), 0, 0));
        void'(offer_victim(make_line(10'(780 + i), 4002), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
      end
      wait_cycles(80);
      if (requests_accepted - requests_before != REQ_QUEUE_DEPTH)
        fail($sformatf("request queue took %0d requests with nothing issuing, expected %0d",
                       requests_accepted - requests_before, REQ_QUEUE_DEPTH));
      if (victims_accepted - victims_before != 16)
        fail($sformatf("victim queue took %0d victims with nothing issuing, expected 16", victims_accepted - victims_before));
      rsp_mode = 0;
      settle();
      for (int i = 0; i < 40; i++)
        void'(offer_victim(make_line(10'(720 + i), 4003), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
      settle();
    end
  endtask

  bit [36:0] held_victim_line = '0;

  // register values before each trial, so that a read shows which side of the reset it saw
  localparam bit [31:0] TRIAL_SELECTOR = 32'h2A5;
  localparam bit [31:0] TRIAL_EXPONENT = 32'h9;
  localparam bit [31:0] TRIAL_LFSR = 32'h1357_2468;

  function automatic bit [31:0] trial_value(bit [11:0] address, bit after_reset);
    case (address)
      ADDR_SELECTOR: return after_reset ? 32'd512 : TRIAL_SELECTOR;
      ADDR_EXPONENT: return after_reset ? 32'd6 : TRIAL_EXPONENT;
      ADDR_LFSR: return after_reset ? LFSR_RESET : TRIAL_LFSR;
      default: return 32'h0;
    endcase
  endfunction

  // one core reset with a write and a read offered at clk_cfg edge port_close_edge() + 2 * offset
  task automatic reset_trial(bit [11:0] write_address, bit [31:0] value, int order, bit [11:0] read_address,
                             int offset, bit odd_fall, int length, bit [1:0] hold, bit late_second);
    longint    fall;
    longint    offered;
    longint    released;
    longint    aw_offered;
    longint    w_offered;
    longint    writes_before;
    longint    reads_before;
    bit [3:0]  control_before;
    bit        written;
    bit [31:0] wanted;
    bit [11:0] registers [4] = '{ADDR_SELECTOR, ADDR_EXPONENT, ADDR_LFSR, ADDR_INJECT};
    string     trial;

    settle();
    axi_write(ADDR_SELECTOR, TRIAL_SELECTOR);
    axi_write(ADDR_EXPONENT, TRIAL_EXPONENT);
    axi_write(ADDR_LFSR, TRIAL_LFSR);
    settle();
    writes_before = writes_answered;
    reads_before = reads_answered;
    control_before = control_value;

    // offers, then the reset input falls just before edge fall
    fall = next_cfg_edge(edge_index + 8) + odd_fall;
    offered = next_cfg_edge(fall + 1) + 2 * offset;
    trial = $sformatf("write of %03h (order %0d) and read of %03h offered at %0d, core reset from %0d for %0d cycles",
                      write_address, order, read_address, offered, fall, length);
    hold_bready = hold[0];
    hold_rready = hold[1];
    hold_second = order != 0;
    released = NEVER;
    launch_write(write_address, value, 4'hF, order, offered - 2);
    launch_read(read_address, offered - 2);
    while (edge_index < fall - 1)
      @(negedge clk_core);
    assert_core_reset();
    repeat (2) @(negedge clk_core);
    if (!late_second) begin
      hold_second = 1'b0;
      released = edge_index;
    end
    repeat (length - 2) @(negedge clk_core);
    release_core_reset();

    // second half and held answers well after the port opens again
    while (edge_index < core_rise + 20)
      @(negedge clk_core);
    if (hold_second) begin
      hold_second = 1'b0;
      released = edge_index;
    end
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    for (int waited = 0; waited < 100 && !(wr_done && rd_done); waited++)
      @(negedge clk_core);
    wait_cycles(8);
    if (writes_answered - writes_before != 1 || !wr_done)
      fail($sformatf("%s: write answered %0d times", trial, writes_answered - writes_before));
    if (reads_answered - reads_before != 1 || !rd_done)
      fail($sformatf("%s: read answered %0d times", trial, reads_answered - reads_before));

    // each half is taken where it is offered, or at the first edge that the port takes after the reset
    aw_offered = offered;
    w_offered = offered;
    if (order == 1)
      w_offered = next_cfg_edge(released) + 2 > wr_aw_edge + 2 ? next_cfg_edge(released) + 2 : wr_aw_edge + 2;
    if (order == 2)
      aw_offered = next_cfg_edge(released) + 2 > wr_w_edge + 2 ? next_cfg_edge(released) + 2 : wr_w_edge + 2;
    if (wr_aw_done && wr_aw_edge != port_accepts(aw_offered))
      fail($sformatf("%s: address offered at %0d taken at %0d, expected %0d (port closes at %0d, takes again at %0d)",
                     trial, aw_offered, wr_aw_edge, port_accepts(aw_offered), port_close_edge(), port_open_edge()));
    if (wr_w_done && wr_w_edge != port_accepts(w_offered))
      fail($sformatf("%s: data offered at %0d taken at %0d, expected %0d (port closes at %0d, takes again at %0d)",
                     trial, w_offered, wr_w_edge, port_accepts(w_offered), port_close_edge(), port_open_edge()));
    if (rd_accepted && rd_accept_edge != port_accepts(offered))
      fail($sformatf("%s: read taken at %0d, expected %0d (port closes at %0d, takes again at %0d)", trial,
                     rd_accept_edge, port_accepts(offered), port_close_edge(), port_open_edge()));
    if (rd_done && is_core_register(read_address)) begin
      wanted = trial_value(read_address, rd_accept_edge > core_fall + 2);
      if (rd_data != wanted)
        fail($sformatf("%s: read taken at %0d returned %08h, expected %08h", trial, rd_accept_edge, rd_data, wanted));
    end

    // a clk_core register keeps only a write that completes after the port opens again
    written = wr_done && (write_address == ADDR_CONTROL || wr_accept_edge > port_close_edge());
    if (!(wr_done && rd_done))
      abort_axi();
    wait_initialization();
    if (order != 0)
      axi_write(ADDR_EXPONENT, 3);
    foreach (registers[i]) begin
      wanted = trial_value(registers[i], 1'b1);
      if (registers[i] == write_address && written)
        wanted = value;
      if (registers[i] == ADDR_EXPONENT && order != 0)
        wanted = 3;
      expect_register(registers[i], wanted, trial);
    end
    expect_register(ADDR_CONTROL, write_address == ADDR_CONTROL && written ? value : {28'h0, control_before}, trial);
    expect_register(ADDR_STATUS, 1, trial);
    expect_register(ADDR_COUNTERS + 4 * CNT_OPS, 0, trial);
    if (write_address == ADDR_INJECT && written)
      write_register(ADDR_INJECT, 0);
    if (write_address == ADDR_CONTROL && written)
      write_register(ADDR_CONTROL, {28'h0, control_before});
  endtask

  // core resets alone across AXI4-Lite accesses, at both clk_cfg phases of the reset's fall
  task automatic reset_sweep();
    // an access held through the reset
    reset_trial(ADDR_INJECT, 32'h1, 0, ADDR_LFSR, 2, 1'b0, 6, 2'b00, 1'b0);

    // a response held when the reset comes
    reset_trial(ADDR_SELECTOR, 32'h155, 0, ADDR_LFSR, -2, 1'b1, 6, 2'b01, 1'b0);
    reset_trial(ADDR_SELECTOR, 32'h155, 0, ADDR_LFSR, -2, 1'b1, 6, 2'b10, 1'b0);

    // a write whose address was taken before its data
    reset_trial(ADDR_SELECTOR, 32'h77, 1, ADDR_EXPONENT, -2, 1'b1, 6, 2'b00, 1'b1);

    // offsets around the edge where the port closes
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -2; offset <= 1; offset++) begin
        int length;
        length = 4 + (offset + 2 + phase) % 4;
        reset_trial(ADDR_SELECTOR, 32'h155, 0, ADDR_LFSR, offset, phase[0], length, 2'(offset + 2), 1'b0);
        reset_trial(ADDR_SELECTOR, 32'h77, 1, ADDR_EXPONENT, offset, phase[0], length, 2'b00, offset[0]);
        reset_trial(ADDR_LFSR, 32'hC0DE_0001, 2, ADDR_SELECTOR, offset, phase[0], length, 2'b01, !offset[0]);
        reset_trial(ADDR_CONTROL, 32'h5, (offset + 2 + phase) % 3, ADDR_STATUS, offset, phase[0], length,
                    2'(1 - offset), phase[0]);
      end

    // held through the reset, up to the first edge after it
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 1; offset <= 4; offset++)
        reset_trial(ADDR_INJECT, 32'h1, 0, ADDR_LFSR, offset, phase[0], 6, 2'b00, 1'b0);
  endtask

  // core reset alone, across AXI4-Lite accesses and in mid-traffic
  task automatic test_reset_core();
    bit [31:0] data;
    bit [36:0] old_lines [$];
    int        held_request;
    int        held_victim;
    longint    after_reset;
    reset_sweep();

    traffic_sets.delete();
    for (int i = 0; i < 64; i++)
      traffic_sets.push_back(10'(16 * i + (i % 4)));
    traffic_tag_count = 16;
    traffic_start(100, 40);
    wait_cycles(150);
    axi_write(ADDR_SELECTOR, 700);
    axi_write(ADDR_EXPONENT, 9);
    axi_write(ADDR_LFSR, 32'hDEAD_BEEF);
    axi_write(ADDR_INJECT, 1);
    wait_cycles(100);
    axi_read(ADDR_COUNTERS + 4 * CNT_OPS, data);
    if (data == 0)
      fail("OPS counter is zero in mid-traffic");
    old_lines = recent_lines;

    // every input valid when the reset falls between edges
    traffic_victim_rate = 100;
    launch_write(12'h0F0, 32'h1);
    launch_read(ADDR_ID);
    while (!(req_valid && vic_valid && cfg_awvalid && cfg_wvalid && cfg_arvalid))
      @(negedge clk_core);
    assert_core_reset();
    wait_cycles(3);
    held_request = req_current.label;
    held_victim = vic_current.label;
    held_victim_line = vic_current.data[36:0];
    traffic_request_rate = 0;
    traffic_victim_rate = 0;

    // both were taken before the port closed, so both are answered through the reset
    wait_axi_write();
    wait_axi_read();
    while (edge_index <= port_close_edge())
      @(negedge clk_core);
    launch_write(ADDR_EXPONENT, 11, 4'hF, 0, 0);
    launch_read(ADDR_SELECTOR, 0);
    wait_cycles(6);
    if (wr_aw_done || wr_w_done || rd_accepted)
      fail("AXI access accepted while the core domain was in reset");
    release_core_reset();
    wait_axi_write();
    wait_axi_read();
    if (wr_aw_edge != port_open_edge() || wr_w_edge != port_open_edge() || rd_accept_edge != port_open_edge())
      fail($sformatf("accesses held through the core reset taken at %0d (address), %0d (data) and %0d (read), not %0d",
                     wr_aw_edge, wr_w_edge, rd_accept_edge, port_open_edge()));
    if (rd_data != 512)
      fail($sformatf("SELECTOR read %0d after the core reset", rd_data));
    wait_cycles(20);
    launch_read(ADDR_STATUS);
    wait_axi_read();
    if (rd_data[0])
      fail("STATUS shows initialization done during initialization");
    wait_initialization();
    wait_label(held_request);
    wait_label(held_victim);
    if (result_accepted[held_request] != core_ready_edge)
      fail($sformatf("request held through the reset accepted at %0d, ready rose at %0d", result_accepted[held_request],
                     core_ready_edge));
    after_reset = responses_taken;
    settle();
    expect_register(ADDR_STATUS, 1, "STATUS after initialization");
    expect_register(ADDR_INJECT, 0, "inject after the core reset");
    expect_register(ADDR_EXPONENT, 11, "exponent written during the reset");
    expect_register(ADDR_COUNTERS + 4 * CNT_OPS, 32'(responses_taken - after_reset + 2), "OPS after the core reset");
    foreach (old_lines[i])
      if (old_lines[i] != held_victim_line)
        void'(offer_request(OP_LOOKUP, old_lines[i], 0, 0, 0, 0, 0));
    settle();
    traffic_start(100, 40);
    wait_cycles(300);

    // a second core reset with a read and a write accepted and waiting for their answers
    hold_bready = 1'b1;
    hold_rready = 1'b1;
    launch_write(ADDR_LFSR, 32'h0BAD_F00D);
    launch_read(ADDR_SELECTOR);
    while (!(wr_accepted && rd_accepted && wr_active && rd_active))
      @(negedge clk_core);
    wait_cycles(4);
    assert_core_reset();
    traffic_request_rate = 0;
    traffic_victim_rate = 0;
    wait_cycles(8);
    release_core_reset();

    // bready and rready stay low past the reset, so that both answers must stand through it
    wait_cycles(16);
    if (!(cfg_bvalid && cfg_rvalid))
      fail($sformatf("answers held through the core reset were lost: bvalid=%0d rvalid=%0d", cfg_bvalid, cfg_rvalid));
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    wait_axi_write();
    wait_axi_read();
    wait_initialization();
    settle();
    // an op still offered when the reset came is taken after it and may draw or count, so the model's values
    expect_register(ADDR_LFSR, model.current_value(ADDR_LFSR), "LFSR after a reset that followed a write to it");
    expect_register(ADDR_SELECTOR, model.current_value(ADDR_SELECTOR), "SELECTOR after a reset with a read held");
    traffic_start(100, 40);
    wait_cycles(200);
    settle();
  endtask

  // configuration reset alone in mid-traffic
  task automatic test_reset_cfg();
    longint taken;
    longint bypasses;
    write_register(ADDR_EXPONENT, 1);
    write_register(ADDR_CONTROL, 32'h8);
    traffic_sets.delete();
    for (int i = 0; i < 8; i++) begin
      traffic_sets.push_back(10'('h140 + 13 * i));
      if (!follower(traffic_sets[i]))
        traffic_sets[i] = traffic_sets[i] + 1;
      fill_set(traffic_sets[i], 1000, 16, 2);
    end
    settle();
    traffic_tag_count = 64;
    traffic_hit_percent = 30;
    traffic_update_percent = 5;
    traffic_start(100, 60);
    wait_cycles(200);
    if (bypass_outcomes != 0)
      fail("bypass with CONTROL.bypass at 0");

    // a write and a read accepted and waiting for their answers when the reset falls
    axi_ready_delay = 100000;
    launch_write(ADDR_CONTROL, 32'h8);
    launch_read(ADDR_SELECTOR);
    while (!(wr_accepted && rd_accepted && wr_active && rd_active))
      @(negedge clk_core);
    wait_cycles(4);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    cfg_fall = next_cfg_edge(edge_index);
    cfg_rise = NEVER;
    add_control_change(cfg_fall, cfg_fall + 4 + CONTROL_MARGIN, control_value, CONTROL_RESET[3:0]);
    control_value = CONTROL_RESET[3:0];
    begin
      control_log_t item;
      item.edge_index = cfg_fall + 2;
      item.value = CONTROL_RESET[3:0];
      control_log.push_back(item);
    end
    taken = responses_taken;
    wait_cycles(6);
    abort_axi();
    wait_cycles(2);
    launch_read(ADDR_CONTROL, 0);
    wait_cycles(4);
    if (rd_accepted)
      fail("AXI read accepted during the configuration reset");
    if (responses_taken - taken < 8)
      fail("core traffic stopped during the configuration reset");
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;
    cfg_rise = next_cfg_edge(edge_index);

    // bready and rready stay low past the reset, so that a late answer to a dropped access is seen
    wait_cycles(16);
    axi_ready_delay = 0;
    wait_axi_read();
    $display("FIGURE cfg_reset_first_access_cycles %0d", rd_accept_edge - cfg_rise);
    if (rd_data != 32'hC)
      fail($sformatf("CONTROL read %08h after the configuration reset", rd_data));
    // internal reset low from cfg_rise + 2, arready from cfg_rise + 4, the waiting read taken at cfg_rise + 6
    if (rd_accept_edge != cfg_rise + 6)
      fail($sformatf("first AXI access after the configuration reset accepted %0d cycles after it ended, not 6",
                     rd_accept_edge - cfg_rise));
    bypasses = bypass_outcomes;
    wait_cycles(300);
    settle();
    if (bypass_outcomes == bypasses)
      fail("no bypass after CONTROL returned to its reset value");
    expect_register(ADDR_CONTROL, 32'hC, "CONTROL after the configuration reset");
    expect_register(ADDR_EXPONENT, model.exponent, "exponent kept through the configuration reset");
  endtask

  // one register write timed against one op's U stage
  task automatic collide(bit [11:0] address, bit [31:0] value, int kind, bit [36:0] line, int delta, longint latency,
                         output longint write_edge, output longint update_edge, input bit [3:0] strobe = 4'hF);
    longint start;
    longint accept;
    int     label;
    settle();
    start = next_cfg_edge(edge_index + 10);
    write_edge = start + latency + 1;
    accept = write_edge + delta - 4 - (is_counter_address(address) ? 1 : 0);
    launch_write(address, value, strobe, 0, start);
    if (kind == 0)
      label = offer_request(OP_RD_SHARED, line, accept - 1, 0);
    else
      label = offer_victim(line, 1'b0, 1'b0, accept - 1, OUTCOME_INSERTED);
    settle();
    write_edge = wr_accept_edge + 1;
    update_edge = result_first[label] - 2;
  endtask

  // one op of every counted kind, in a full follower set of dirty lines
  task automatic counter_events(bit [9:0] set, int round);
    // the bypass is clean, since a dirty victim is never bypassed
    write_register(ADDR_LFSR, 32'h1234_0000);
    void'(offer_victim(make_line(set, 3000 + round), 1'b0, 1'b0, 0, OUTCOME_BYPASSED, 0, 0));
    settle();
    void'(offer_request(OP_RD_SHARED, make_line(set, 3000 + round), 0, 0));
    write_register(ADDR_LFSR, 32'h1234_0000);
    void'(offer_victim(make_line(set, 3100 + round), 1'b0, 1'b0, 0, OUTCOME_BYPASSED, 0, 0));
    settle();
    void'(offer_request(OP_RD_SHARED, model.line_in_way(set, model.tracker_way[set]), 0, 1));
    write_register(ADDR_LFSR, 32'h0000_0001);
    void'(offer_victim(make_line(set, 3200 + round), 1'b1, 1'b0, 0, OUTCOME_INSERTED, -1, 1));
    void'(offer_victim(make_line(set, 3200 + round), 1'b1, 1'b0, 0, OUTCOME_UPDATED));
    void'(offer_request(OP_RD_UNIQUE, make_line(static_set(round % 32), 3300), 0, 0));
    void'(offer_request(OP_RD_SHARED, make_line(bimodal_set(round % 32), 3300), 0, 0));
    write_register(ADDR_INJECT, 1);
    void'(offer_victim(make_line(set, 3200 + round), 1'b1, 1'b0, 0, OUTCOME_UPDATED));
    void'(offer_request(OP_LOOKUP, make_line(set, 3200 + round), 0, 0, 0, 0, 1));
    void'(offer_victim(make_line(set, 3400 + round), 1'b1, 1'b0, 0, OUTCOME_INSERTED, -1, 0));
    settle();
  endtask

  // AXI4-Lite: every register, strobes, orders, phases, and a write against an op
  task automatic test_axi();
    bit [31:0] data;
    longint    latency;
    longint    write_edge;
    longint    update_edge;
    int        collisions;
    bit [11:0] unmapped [14] = '{12'h00C, 12'h020, 12'h0FC, 12'h130, 12'h200, 12'hFFC, 12'h005, 12'h006, 12'h007,
                                 12'h011, 12'h016, 12'h01B, 12'h101, 12'h12E};

    expect_register(ADDR_ID, 32'h4C54_0102, "ID");
    expect_register(ADDR_CONTROL, 32'hC, "CONTROL reset value");
    expect_register(ADDR_STATUS, 1, "STATUS");
    expect_register(ADDR_SELECTOR, 512, "SELECTOR reset value");
    expect_register(ADDR_EXPONENT, 6, "EXPONENT reset value");
    expect_register(ADDR_LFSR, LFSR_RESET, "LFSR reset value");
    expect_register(ADDR_INJECT, 0, "PARITY_INJECT reset value");
    for (int n = 0; n < COUNTERS; n++)
      expect_register(ADDR_COUNTERS + 12'(4 * n), 0, "counter reset value");
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data);
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    end
    begin
      bit [11:0] mapped [7] = '{ADDR_CONTROL, ADDR_SELECTOR, ADDR_EXPONENT, ADDR_LFSR, ADDR_INJECT, 12'h100, 12'h12C};
      foreach (mapped[i])
        for (int b = 2; b < 12; b++) begin
          bit [11:0] address;
          address = mapped[i] ^ 12'(1 << b);
          if (is_mapped(address))
            continue;
          axi_gap = 3;
          for (int order = 0; order < 3; order++)
            axi_write(address, 32'h0000_0155, 4'hF, order);
          axi_gap = 0;
          read_register(address, data);
        end
    end
    expect_register(ADDR_CONTROL, 32'hC, "CONTROL after writes to unmapped addresses");
    expect_register(ADDR_SELECTOR, 512, "SELECTOR after writes to unmapped addresses");
    expect_register(ADDR_EXPONENT, 6, "EXPONENT after writes to unmapped addresses");
    expect_register(ADDR_LFSR, LFSR_RESET, "LFSR after writes to unmapped addresses");
    expect_register(ADDR_INJECT, 0, "PARITY_INJECT after writes to unmapped addresses");
    settle();

    // write orders, strobes and slow ready
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, 1);
    expect_register(ADDR_CONTROL, 32'hF, "CONTROL written with address first");
    axi_write(ADDR_CONTROL, 32'h5, 4'hF, 2);
    expect_register(ADDR_CONTROL, 32'h5, "CONTROL written with data first");
    axi_write(ADDR_CONTROL, 32'hA, 4'h0);
    expect_register(ADDR_CONTROL, 32'h5, "CONTROL with no strobe");
    axi_write(ADDR_CONTROL, 32'hFFFF_FF0C, 4'h1);
    expect_register(ADDR_CONTROL, 32'hC, "CONTROL with the low strobe");
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    axi_ready_delay = 3;
    axi_write(ADDR_SELECTOR, 32'hFFFF_FFFF);
    expect_register(ADDR_SELECTOR, 1023, "SELECTOR all ones");
    axi_write(ADDR_SELECTOR, 32'h0000_0155, 4'h1);
    expect_register(ADDR_SELECTOR, 32'h355, "SELECTOR low byte");
    axi_write(ADDR_SELECTOR, 32'h0000_0055, 4'h2);
    expect_register(ADDR_SELECTOR, 32'h55, "SELECTOR high byte");
    axi_ready_delay = 0;
    axi_write(ADDR_EXPONENT, 0);
    expect_register(ADDR_EXPONENT, 1, "EXPONENT clamps 0 to 1");
    axi_write(ADDR_EXPONENT, 15);
    expect_register(ADDR_EXPONENT, 15, "EXPONENT 15");
    axi_write(ADDR_EXPONENT, 7, 4'hF, 1);
    expect_register(ADDR_EXPONENT, 7, "EXPONENT 7");
    axi_write(ADDR_LFSR, 32'hA5A5_A5A5, 4'hF, 2);
    expect_register(ADDR_LFSR, 32'hA5A5_A5A5, "LFSR");
    axi_write(ADDR_LFSR, 32'h0000_3C00, 4'h2);
    expect_register(ADDR_LFSR, 32'hA5A5_3CA5, "LFSR byte 1");
    axi_write(ADDR_LFSR, 32'h0);
    expect_register(ADDR_LFSR, 32'h1, "LFSR zero rule");
    for (int order = 0; order < 3; order++)
      for (int strobe = 0; strobe < 16; strobe++) begin
        axi_write(ADDR_LFSR, 32'h1122_3344);
        axi_write(ADDR_LFSR, 32'hAABB_CCDD, 4'(strobe), order);
        expect_register(ADDR_LFSR, merge_write(32'h1122_3344, 32'hAABB_CCDD, 4'(strobe)), "LFSR byte strobes");
      end
    axi_write(ADDR_INJECT, 32'hFFFF_FFFE);
    expect_register(ADDR_INJECT, 0, "PARITY_INJECT bit 0 only");
    axi_write(ADDR_INJECT, 1);
    expect_register(ADDR_INJECT, 1, "PARITY_INJECT armed");
    axi_write(ADDR_INJECT, 0);
    expect_register(ADDR_INJECT, 0, "PARITY_INJECT disarmed");
    axi_write(ADDR_SELECTOR, 512);
    axi_write(ADDR_EXPONENT, 6);

    // counters count, and a write clears the one addressed
    for (int i = 0; i < 6; i++)
      void'(offer_request(OP_LOOKUP, make_line(10'(i), 5), 0, 0));
    expect_register(ADDR_COUNTERS + 4 * CNT_OPS, 6, "OPS");
    expect_register(ADDR_COUNTERS + 4 * CNT_REQ_MISSES, 6, "REQ_MISSES");
    axi_write(ADDR_COUNTERS + 4 * CNT_OPS, 32'h0);
    expect_register(ADDR_COUNTERS + 4 * CNT_OPS, 0, "OPS cleared");
    expect_register(ADDR_COUNTERS + 4 * CNT_REQ_MISSES, 6, "REQ_MISSES kept when OPS is cleared");
    axi_write(ADDR_COUNTERS + 4 * CNT_REQ_MISSES, 32'h0);
    expect_register(ADDR_COUNTERS + 4 * CNT_REQ_MISSES, 0, "REQ_MISSES cleared");

    // each counter cleared on its own, between events of every kind
    begin
      bit [9:0] set;
      set = 10'h1C6;
      fill_set(set, 3500, 16, 1);
      counter_events(set, 0);
      for (int n = 0; n < COUNTERS; n++) begin
        write_register(ADDR_COUNTERS + 12'(4 * n), 32'hFFFF_FFFF);
        expect_register(ADDR_COUNTERS + 12'(4 * n), 0, "counter cleared by a write");

        // events with no other write in between
        void'(offer_request(OP_RD_SHARED, make_line(static_set(n), 3600), 0, 0));
        void'(offer_request(OP_RD_UNIQUE, make_line(bimodal_set(n), 3600), 0, 0));
        void'(offer_victim(make_line(10'(n + 16), 3600), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
        void'(offer_victim(make_line(10'(n + 16), 3600), 1'b1, 1'b0, 0, OUTCOME_UPDATED));
        void'(offer_request(OP_LOOKUP, make_line(10'(n + 16), 3600), 0, 1));
        read_all_registers();
        counter_events(set, n + 1);
        read_all_registers();
      end
    end

    // a read and a write at once
    launch_write(ADDR_SELECTOR, 600);
    launch_read(ADDR_LFSR);
    wait_axi_write();
    wait_axi_read();
    settle();

    // write latency on an idle port
    launch_write(ADDR_EXPONENT, 6, 4'hF, 0, next_cfg_edge(edge_index + 2));
    wait_axi_write();
    latency = wr_accept_edge - wr_start_edge;
    $display("FIGURE axi_write_accept_cycles %0d", latency);

    // writes against an op updating the same register
    collisions = 0;
    for (int delta = -2; delta <= 2; delta++) begin
      collide(ADDR_SELECTOR, 700, 0, make_line(static_set(delta + 8), 40), delta, latency, write_edge, update_edge);
      if (write_edge == update_edge)
        collisions++;
      expect_register(ADDR_SELECTOR, write_edge < update_edge ? 701 : 700, "SELECTOR write against a static-leader miss");
    end
    for (int delta = -2; delta <= 2; delta++) begin
      collide(ADDR_LFSR, 32'h1357_9BDF, 1, make_line(10'('h180 + delta), 41), delta, latency, write_edge, update_edge);
      if (write_edge == update_edge)
        collisions++;
      expect_register(ADDR_LFSR, write_edge < update_edge ? lfsr_advance(32'h1357_9BDF) : 32'h1357_9BDF,
                      "LFSR write against an inserting victim");
    end
    for (int delta = -2; delta <= 2; delta++) begin
      write_register(ADDR_INJECT, 0);
      collide(ADDR_INJECT, 1, 1, make_line(10'('h190 + delta), 42), delta, latency, write_edge, update_edge);
      if (write_edge == update_edge)
        collisions++;
      expect_register(ADDR_INJECT, write_edge < update_edge ? 0 : 1, "PARITY_INJECT write against an insert");
      void'(offer_request(OP_LOOKUP, make_line(10'('h190 + delta), 42), 0, write_edge < update_edge ? 0 : 1));
      write_register(ADDR_INJECT, 0);
    end
    for (int delta = -2; delta <= 2; delta++) begin
      write_register(ADDR_COUNTERS + 4 * CNT_OPS, 0);
      collide(ADDR_COUNTERS + 4 * CNT_OPS, 0, 0, make_line(10'('h1A0 + delta), 43), delta, latency, write_edge,
              update_edge);
      if (write_edge == update_edge + 1)
        collisions++;
      expect_register(ADDR_COUNTERS + 4 * CNT_OPS, write_edge <= update_edge ? 1 : 0, "OPS clear against an op");
    end
    begin
      bit [9:0] set;
      int       way;
      set = 10'h1B5;
      fill_set(set, 60, 16, 0);
      for (int delta = -2; delta <= 2; delta++) begin
        write_register(ADDR_EXPONENT, 6);
        bypass_once(set, 90 + delta, 1'b0, way);
        collide(ADDR_EXPONENT, 3, 0, make_line(set, 90 + delta), delta, latency, write_edge, update_edge);
        if (write_edge == update_edge)
          collisions++;
        expect_register(ADDR_EXPONENT, write_edge < update_edge ? 4 : 3, "EXPONENT write against an ineffective bypass");
      end
    end
    // a write that selects no byte still wins over the op at its edge
    for (int delta = -1; delta <= 1; delta++) begin
      write_register(ADDR_SELECTOR, 300);
      collide(ADDR_SELECTOR, 32'h3FF, 0, make_line(static_set(delta + 20), 45), delta, latency, write_edge, update_edge,
              4'h0);
      if (write_edge == update_edge)
        collisions++;
      expect_register(ADDR_SELECTOR, write_edge == update_edge ? 300 : 301, "SELECTOR write with no strobe against a miss");
    end
    for (int delta = -1; delta <= 1; delta++) begin
      write_register(ADDR_INJECT, 1);
      collide(ADDR_INJECT, 0, 1, make_line(10'('h1E0 + delta), 46), delta, latency, write_edge, update_edge, 4'h0);
      if (write_edge == update_edge)
        collisions++;
      expect_register(ADDR_INJECT, write_edge == update_edge ? 1 : 0, "PARITY_INJECT write with no strobe against an insert");
      write_register(ADDR_INJECT, 0);
      void'(offer_request(OP_LOOKUP, make_line(10'('h1E0 + delta), 46), 0, 0, 0, 0, 1));
    end
    $display("FIGURE axi_collisions %0d", collisions);
    if (collisions < 7)
      fail($sformatf("only %0d register writes met an op's update at the same edge", collisions));

    // reads at both clk_core phases around an op's update
    for (int delta = -3; delta <= 3; delta++) begin
      longint start;
      int     label;
      settle();
      write_register(ADDR_SELECTOR, 100);
      start = next_cfg_edge(edge_index + 10);
      launch_read(ADDR_SELECTOR, start);
      label = offer_request(OP_RD_SHARED, make_line(static_set(15 + delta), 44), start + latency + delta - 5, 0);
      wait_axi_read();
      settle();
      if (rd_data != (result_first[label] - 2 < rd_accept_edge ? 101 : 100))
        fail($sformatf("SELECTOR read %0d at edge %0d with the op's update at %0d", rd_data, rd_accept_edge,
                       result_first[label] - 2));
    end
  endtask



  // fairness: a full victim queue must let a waiting request through
  task automatic test_fairness();
    int worst;
    int least_occupancy;
    worst = 0;
    least_occupancy = 16;
    for (int trial = 0; trial < 8; trial++) begin
      int     victims [$];
      int     label;
      longint accepted;
      longint issued;
      int     occupancy;
      int     grants;
      settle();
      dac_mode = 1;
      for (int i = 0; i < 64; i++)
        victims.push_back(offer_victim(make_line(10'(4 * (200 + i + 40 * trial) + (i % 4)), 2000 + trial), 1'b0, 1'b0, 0));
      while (vic_ready || vic_items.size() > 40)
        @(negedge clk_core);
      dac_mode = 0;
      wait_cycles(12 + trial % 4);
      label = offer_request(trial[0] ? OP_LOOKUP : OP_RD_SHARED, make_line(10'(900 + trial), 3000), 0, 0);
      wait_label(label);
      settle();

      // queue depth and victim grants from the issue edges seen at the ports
      accepted = result_accepted[label];
      issued = result_issue[label];
      occupancy = 0;
      grants = 0;
      foreach (victims[i]) begin
        if (!result_exact[victims[i]])
          fail("bench: victim timing not exact");
        if (result_accepted[victims[i]] <= accepted && result_issue[victims[i]] > accepted)
          occupancy++;
        if (result_issue[victims[i]] > accepted && result_issue[victims[i]] < issued)
          grants++;
      end
      if (occupancy < least_occupancy)
        least_occupancy = occupancy;
      if (grants > worst)
        worst = grants;
      if (occupancy <= 12)
        fail($sformatf("bench: victim queue held only %0d entries when the request arrived", occupancy));
      if (grants > 5)
        fail($sformatf("request accepted at %0d issued at %0d, after %0d victim grants with %0d victims queued",
                       accepted, issued, grants, occupancy));
    end
    $display("FIGURE victim_queue_at_request %0d", least_occupancy);
    $display("FIGURE victim_grants_before_request %0d", worst);
  endtask

  // each run in its own process, to keep the generated code of each small
  int test_number = 0;
  bit test_done = 1'b0;

  initial begin : run_workload
    wait (test_number == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin : run_latency
    wait (test_number == 2);
    test_latency();
    test_done = 1'b1;
  end

  initial begin : run_sameset
    wait (test_number == 3);
    test_sameset();
    test_done = 1'b1;
  end

  initial begin : run_order
    wait (test_number == 4);
    test_order();
    test_done = 1'b1;
  end

  initial begin : run_replace
    wait (test_number == 5);
    test_replace();
    test_done = 1'b1;
  end

  initial begin : run_bypass
    wait (test_number == 6);
    test_dirty_victims();
    test_bypass();
    test_done = 1'b1;
  end

  initial begin : run_parity
    wait (test_number == 7);
    test_parity();
    test_done = 1'b1;
  end

  initial begin : run_backpressure
    wait (test_number == 8);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin : run_reset_core
    wait (test_number == 9);
    test_reset_core();
    test_done = 1'b1;
  end

  initial begin : run_reset_cfg
    wait (test_number == 10);
    test_reset_cfg();
    test_done = 1'b1;
  end

  initial begin : run_axi
    wait (test_number == 11);
    test_axi();
    test_done = 1'b1;
  end

  initial begin : run_fairness
    wait (test_number == 12);
    test_fairness();
    test_done = 1'b1;
  end

  // watchdog
  initial begin : watchdog
    #(period_ns * 120000.0);
    $display("BENCH FAIL: watchdog, the run did not finish");
    $fatal(1, "watchdog");
  end

  initial begin : main
    int     seed;
    longint start_edge;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    foreach (test_name[i])
      seed = seed * 31 + test_name[i];
    void'($urandom(seed));
    foreach (bank_issue[b])
      bank_issue[b] = -100;
    foreach (set_issue[s])
      set_issue[s] = -100;
    foreach (txn_busy[t])
      txn_busy[t] = 1'b0;

    // both resets from time zero, released between edges
    repeat (12) @(negedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_rise = edge_index + 1;
    cfg_rise = next_cfg_edge(edge_index);
    wait_initialization();
    start_edge = edge_index;
    settle();

    case (test_name)
      "workload": test_number = 1;
      "latency": test_number = 2;
      "sameset": test_number = 3;
      "order": test_number = 4;
      "replace": test_number = 5;
      "bypass": test_number = 6;
      "parity": test_number = 7;
      "backpressure": test_number = 8;
      "reset_core": test_number = 9;
      "reset_cfg": test_number = 10;
      "axi": test_number = 11;
      "fairness": test_number = 12;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
    wait (test_done);

    rsp_mode = 0;
    dac_mode = 0;
    settle();
    read_all_registers();
    if (requests_accepted + victims_accepted != responses_taken + ops_dropped)
      fail($sformatf("%0d ops accepted, %0d answered, %0d dropped by reset", requests_accepted + victims_accepted,
                     responses_taken, ops_dropped));
    if (commands_expected.size() != 0 || commands_seen.size() != 0)
      fail("commands left unmatched");
    if (writes_accepted + reads_accepted != writes_answered + reads_answered + accesses_dropped)
      fail($sformatf("AXI: %0d writes and %0d reads accepted, %0d and %0d answered, %0d dropped by reset",
                     writes_accepted, reads_accepted, writes_answered, reads_answered, accesses_dropped));
    $display("FIGURE cycles %0d", edge_index - start_edge);
    $display("FIGURE ops %0d", responses_taken);
    $display("FIGURE commands %0d", commands_taken);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
