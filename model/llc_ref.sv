package llc_ref_pkg;

  localparam int SETS = 1024;
  localparam int WAYS = 16;
  localparam int COUNTERS = 12;

  localparam bit [31:0] ID_VALUE = 32'h4C54_0102;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_000C;
  localparam bit [31:0] LFSR_RESET = 32'h1D87_2B41;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_SELECTOR = 12'h010;
  localparam bit [11:0] ADDR_EXPONENT = 12'h014;
  localparam bit [11:0] ADDR_LFSR = 12'h018;
  localparam bit [11:0] ADDR_INJECT = 12'h01C;
  localparam bit [11:0] ADDR_COUNTERS = 12'h100;

  localparam int CNT_OPS = 0;
  localparam int CNT_REQ_HITS = 1;
  localparam int CNT_REQ_MISSES = 2;
  localparam int CNT_VIC_UPDATES = 3;
  localparam int CNT_VIC_INSERTS = 4;
  localparam int CNT_VIC_BYPASSES = 5;
  localparam int CNT_WRITEBACKS = 6;
  localparam int CNT_PARITY_ERRORS = 7;
  localparam int CNT_BYPASS_EFFECTIVE = 8;
  localparam int CNT_BYPASS_INEFFECTIVE = 9;
  localparam int CNT_STATIC_MISSES = 10;
  localparam int CNT_BIMODAL_MISSES = 11;

  localparam bit [4:0] OP_RD_SHARED = 5'd0;
  localparam bit [4:0] OP_RD_UNIQUE = 5'd1;
  localparam bit [4:0] OP_CLEAN_INVALID = 5'd2;
  localparam bit [4:0] OP_MAKE_INVALID = 5'd3;
  localparam bit [4:0] OP_LOOKUP = 5'd4;

  localparam bit [2:0] CMD_READ = 3'd1;
  localparam bit [2:0] CMD_FILL = 3'd2;
  localparam bit [2:0] CMD_EVICT_FILL = 3'd3;
  localparam bit [2:0] CMD_BYPASS = 3'd4;
  localparam bit [2:0] CMD_WRITEBACK = 3'd5;

  localparam bit [1:0] OUTCOME_UPDATED = 2'd0;
  localparam bit [1:0] OUTCOME_INSERTED = 2'd1;
  localparam bit [1:0] OUTCOME_BYPASSED = 2'd2;

  function automatic bit [31:0] lfsr_advance(bit [31:0] state);
    for (int i = 0; i < 32; i++)
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state;
  endfunction

  function automatic bit [31:0] make_entry(bit [2:0] state, bit [26:0] tag, bit flip);
    bit low;
    bit high;
    low = (^tag[13:0]) ^ flip;
    high = ^{state, tag[26:14]};
    return {high, low, state, tag};
  endfunction

  function automatic bit entry_good(bit [31:0] entry);
    return ((^entry[13:0]) ^ entry[30]) == 1'b0 && ((^entry[29:14]) ^ entry[31]) == 1'b0;
  endfunction

  function automatic bit static_leader(bit [9:0] set);
    return set[9:5] == set[4:0];
  endfunction

  function automatic bit bimodal_leader(bit [9:0] set);
    return set[9:5] == ~set[4:0];
  endfunction

  function automatic bit is_counter_address(bit [11:0] address);
    return address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 4 * COUNTERS && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_core_register(bit [11:0] address);
    return address == ADDR_SELECTOR || address == ADDR_EXPONENT || address == ADDR_LFSR ||
           address == ADDR_INJECT || is_counter_address(address);
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    return address == ADDR_ID || address == ADDR_CONTROL || address == ADDR_STATUS || is_core_register(address);
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic bit [31:0] merge_write(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    return (old_value & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
  endfunction

  function automatic bit writes_tags(bit is_victim, bit [4:0] opcode);
    return is_victim || opcode == OP_RD_UNIQUE || opcode == OP_CLEAN_INVALID || opcode == OP_MAKE_INVALID;
  endfunction

  // one op's effect, computed against the current state and committed separately
  class llc_step;
    bit [63:0] response;
    bit        command_valid;
    bit [23:0] command;
    bit [9:0]  set;
    bit [31:0] entries [WAYS];
    bit [1:0]  values [WAYS];
    bit [15:0] tracker_tag;
    bit [3:0]  tracker_way;
    bit        tracker_armed;
    bit        tracker_kept;
    bit [9:0]  selector;
    bit [3:0]  exponent;
    bit [31:0] lfsr;
    bit        inject;
    int        events [COUNTERS];
    bit        hit;
    bit [1:0]  outcome;
    bit        bypass_drawn;
    int        failed_ways;
  endclass

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    longint    edge_index;
  } write_t;

  typedef struct {
    bit [11:0] address;
    bit [31:0] value;
    longint    edge_index;
  } history_t;

  class llc_ref;
    bit [31:0] entries [SETS][WAYS];
    bit [1:0]  values [SETS][WAYS];
    bit [15:0] tracker_tag [SETS];
    bit [3:0]  tracker_way [SETS];
    bit        tracker_armed [SETS];
    bit        tracker_kept [SETS];
    bit [9:0]  selector;
    bit [3:0]  exponent;
    bit [31:0] lfsr;
    bit        inject;
    bit [31:0] counters [COUNTERS];
    write_t    pending [$];
    history_t  history [$];
    bit [31:0] before_op [bit [11:0]];

    function new();
      reset(0);
    endfunction

    function void reset(longint edge_index);
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          entries[s][w] = 32'h0;
          values[s][w] = 2'd3;
        end
        tracker_tag[s] = 16'h0;
        tracker_way[s] = 4'h0;
        tracker_armed[s] = 1'b0;
        tracker_kept[s] = 1'b0;
      end
      selector = 10'd512;
      exponent = 4'd6;
      lfsr = LFSR_RESET;
      inject = 1'b0;
      foreach (counters[n])
        counters[n] = 32'h0;
      pending.delete();
      log_all(edge_index);
    endfunction

    // register history, so that a read can be judged at the edge that accepted it
    function void log_value(bit [11:0] address, bit [31:0] value, longint edge_index);
      history_t item;
      item.address = address;
      item.value = value;
      item.edge_index = edge_index;
      history.push_back(item);
    endfunction

    function void log_all(longint edge_index);
      log_value(ADDR_SELECTOR, {22'h0, selector}, edge_index);
      log_value(ADDR_EXPONENT, {28'h0, exponent}, edge_index);
      log_value(ADDR_LFSR, lfsr, edge_index);
      log_value(ADDR_INJECT, {31'h0, inject}, edge_index);
      for (int n = 0; n < COUNTERS; n++)
        log_value(ADDR_COUNTERS + 12'(4 * n), counters[n], edge_index);
    endfunction

    function bit [31:0] current_value(bit [11:0] address);
      case (address)
        ADDR_SELECTOR: return {22'h0, selector};
        ADDR_EXPONENT: return {28'h0, exponent};
        ADDR_LFSR: return lfsr;
        ADDR_INJECT: return {31'h0, inject};
        default: begin
          if (is_counter_address(address))
            return counters[(address - ADDR_COUNTERS) >> 2];
          return 32'h0;
        end
      endcase
    endfunction

    function bit [31:0] read_at(bit [11:0] address, longint edge_index);
      bit [31:0] value;
      longint best;
      best = -1;
      value = 32'h0;
      foreach (history[i]) begin
        if (history[i].address == address && history[i].edge_index < edge_index && history[i].edge_index >= best) begin
          best = history[i].edge_index;
          value = history[i].value;
        end
      end
      return value;
    endfunction

    // register writes from the configuration port
    function void post_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint edge_index);
      write_t item;
      item.address = address;
      item.data = data;
      item.strobe = strobe;
      item.edge_index = edge_index;
      pending.push_back(item);
    endfunction

    // a write at an op's own update edge merges into the value the op started from
    function void apply_write(write_t item, bit [31:0] base);
      bit [31:0] merged;
      merged = merge_write(base, item.data, item.strobe);
      case (item.address)
        ADDR_SELECTOR: selector = merged[9:0];
        ADDR_EXPONENT: exponent = merged[3:0] == 4'd0 ? 4'd1 : merged[3:0];
        ADDR_LFSR: lfsr = merged == 32'h0 ? 32'h1 : merged;
        ADDR_INJECT: inject = merged[0];
        default: begin
          if (is_counter_address(item.address))
            counters[(item.address - ADDR_COUNTERS) >> 2] = 32'h0;
        end
      endcase
      log_value(item.address, current_value(item.address), item.edge_index);
    endfunction

    // counters take an op at the edge after its U stage, the other registers at U
    function longint register_edge(bit [11:0] address, longint update_edge);
      return is_counter_address(address) ? update_edge + 1 : update_edge;
    endfunction

    function void writes_before(longint update_edge);
      write_t rest [$];
      foreach (pending[i]) begin
        if (pending[i].edge_index < register_edge(pending[i].address, update_edge))
          apply_write(pending[i], current_value(pending[i].address));
        else
          rest.push_back(pending[i]);
      end
      pending = rest;
      foreach (pending[i])
        before_op[pending[i].address] = current_value(pending[i].address);
    endfunction

    function void writes_at(longint update_edge);
      write_t rest [$];
      foreach (pending[i]) begin
        if (pending[i].edge_index == register_edge(pending[i].address, update_edge))
          apply_write(pending[i], before_op[pending[i].address]);
        else
          rest.push_back(pending[i]);
      end
      pending = rest;
    endfunction

    function void flush_writes(longint now_edge);
      write_t rest [$];
      foreach (pending[i]) begin
        if (pending[i].edge_index <= now_edge)
          apply_write(pending[i], current_value(pending[i].address));
        else
          rest.push_back(pending[i]);
      end
      pending = rest;
    endfunction

    function bit write_pending_near(longint first_edge, longint last_edge);
      foreach (pending[i])
        if (pending[i].edge_index >= first_edge && pending[i].edge_index <= last_edge)
          return 1'b1;
      return 1'b0;
    endfunction

    // queries for building directed cases
    function int find_way(bit [36:0] line);
      bit [9:0] set;
      set = line[9:0];
      for (int w = 0; w < WAYS; w++)
        if (entries[set][w][27] && entries[set][w][26:0] == line[36:10] && entry_good(entries[set][w]))
          return w;
      return -1;
    endfunction

    function bit [36:0] line_in_way(bit [9:0] set, int way);
      return {entries[set][way][26:0], set};
    endfunction

    function int valid_ways(bit [9:0] set);
      int count;
      count = 0;
      for (int w = 0; w < WAYS; w++)
        if (entries[set][w][27])
          count++;
      return count;
    endfunction

    // one op applied against the current state
    function llc_step compute(bit is_victim, bit [95:0] data, bit [3:0] control);
      llc_step step;
      bit [36:0] line;
      bit [9:0]  set;
      bit [26:0] tag;
      bit [15:0] failed;
      bit [15:0] valid;
      int        hit_way;
      bit        parity_check;
      bit        perr;

      step = new();
      line = is_victim ? data[36:0] : data[47:11];
      set = line[9:0];
      tag = line[36:10];
      step.set = set;
      for (int w = 0; w < WAYS; w++) begin
        step.entries[w] = entries[set][w];
        step.values[w] = values[set][w];
      end
      step.tracker_tag = tracker_tag[set];
      step.tracker_way = tracker_way[set];
      step.tracker_armed = tracker_armed[set];
      step.tracker_kept = tracker_kept[set];
      step.selector = selector;
      step.exponent = exponent;
      step.lfsr = lfsr;
      step.inject = inject;
      foreach (step.events[n])
        step.events[n] = 0;
      step.command_valid = 1'b0;
      step.command = 24'h0;
      step.bypass_drawn = 1'b0;

      // parity check and hit search
      parity_check = control[3];
      failed = 16'h0;
      step.failed_ways = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (parity_check && !entry_good(entries[set][w])) begin
          failed[w] = 1'b1;
          step.failed_ways++;
        end
        valid[w] = entries[set][w][27] && !failed[w];
      end
      perr = failed != 16'h0;
      hit_way = -1;
      for (int w = 0; w < WAYS; w++)
        if (valid[w] && entries[set][w][26:0] == tag)
          hit_way = w;
      step.hit = hit_way >= 0;

      // failed ways are written invalid with good parity
      for (int w = 0; w < WAYS; w++) begin
        if (failed[w]) begin
          step.entries[w] = make_entry(3'b000, 27'h0, 1'b0);
          if (step.tracker_armed && step.tracker_way == 4'(w))
            step.tracker_kept = 1'b0;
        end
      end

      step.events[CNT_OPS] = 1;
      step.events[CNT_PARITY_ERRORS] = step.failed_ways;

      if (!is_victim) begin
        bit [4:0] opcode;
        bit       demand;
        bit [2:0] old_state;
        bit [3:0] way;
        opcode = data[4:0];
        demand = opcode == OP_RD_SHARED || opcode == OP_RD_UNIQUE;
        old_state = 3'b000;
        way = 4'h0;
        if (step.hit) begin
          way = 4'(hit_way);
          old_state = entries[set][hit_way][29:27];
          step.events[CNT_REQ_HITS] = 1;
          if (demand && step.tracker_armed && step.tracker_kept && step.tracker_way == way) begin
            step.exponent = step.exponent == 4'd1 ? 4'd1 : step.exponent - 4'd1;
            step.tracker_tag = 16'h0;
            step.tracker_way = 4'h0;
            step.tracker_armed = 1'b0;
            step.tracker_kept = 1'b0;
            step.events[CNT_BYPASS_EFFECTIVE] = 1;
          end
          case (opcode)
            OP_RD_SHARED: begin
              step.values[hit_way] = 2'd0;
              step.command_valid = 1'b1;
              step.command = {data[54:48], CMD_READ, way, set};
            end
            OP_RD_UNIQUE, OP_CLEAN_INVALID, OP_MAKE_INVALID: begin
              step.entries[hit_way] = make_entry(3'b000, 27'h0, step.inject);
              step.inject = 1'b0;
              if (step.tracker_armed && step.tracker_way == way)
                step.tracker_kept = 1'b0;
              if (opcode == OP_RD_UNIQUE) begin
                step.command_valid = 1'b1;
                step.command = {data[54:48], CMD_READ, way, set};
              end else if (opcode == OP_CLEAN_INVALID && old_state[1]) begin
                step.command_valid = 1'b1;
                step.command = {data[54:48], CMD_WRITEBACK, way, set};
              end
            end
            default: ;
          endcase
        end else begin
          step.events[CNT_REQ_MISSES] = 1;
          if (demand) begin
            if (static_leader(set)) begin
              step.events[CNT_STATIC_MISSES] = 1;
              if (step.selector != 10'd1023)
                step.selector = step.selector + 10'd1;
            end
            if (bimodal_leader(set)) begin
              step.events[CNT_BIMODAL_MISSES] = 1;
              if (step.selector != 10'd0)
                step.selector = step.selector - 10'd1;
            end
            if (step.tracker_armed && step.tracker_tag == tag[15:0]) begin
              step.exponent = step.exponent == 4'd15 ? 4'd15 : step.exponent + 4'd1;
              step.tracker_tag = 16'h0;
              step.tracker_way = 4'h0;
              step.tracker_armed = 1'b0;
              step.tracker_kept = 1'b0;
              step.events[CNT_BYPASS_INEFFECTIVE] = 1;
            end
          end
        end
        step.response = {data[95:64], data[10:5], data[63:55], data[54:48], perr, way, old_state, step.hit, 1'b0};
      end else begin
        bit        dirty;
        bit        shared;
        bit [6:0]  buffer;
        bit [3:0]  way;
        bit        writeback;
        bit [36:0] writeback_line;
        dirty = data[37];
        shared = data[38];
        buffer = data[45:39];
        writeback = 1'b0;
        writeback_line = 37'h0;
        if (step.hit) begin
          bit [2:0] old_state;
          way = 4'(hit_way);
          old_state = entries[set][hit_way][29:27];
          step.entries[hit_way] = make_entry({shared, old_state[1] | dirty, 1'b1}, tag, step.inject);
          step.inject = 1'b0;
          step.values[hit_way] = 2'd0;
          step.outcome = OUTCOME_UPDATED;
          step.events[CNT_VIC_UPDATES] = 1;
          if (dirty) begin
            step.command_valid = 1'b1;
            step.command = {buffer, CMD_FILL, way, set};
          end
        end else begin
          int  victim_way;
          bit  any_invalid;
          bit  follower;
          bit  drawn;
          bit  bimodal;
          bit [1:0] largest;
          bit [14:0] draw_mask;
          any_invalid = 1'b0;
          victim_way = 0;
          for (int w = WAYS - 1; w >= 0; w--)
            if (!valid[w]) begin
              any_invalid = 1'b1;
              victim_way = w;
            end
          largest = 2'd0;
          if (!any_invalid) begin
            for (int w = 0; w < WAYS; w++)
              if (step.values[w] > largest)
                largest = step.values[w];
            for (int w = WAYS - 1; w >= 0; w--)
              if (step.values[w] == largest)
                victim_way = w;
          end
          follower = !static_leader(set) && !bimodal_leader(set);
          draw_mask = 15'((32'h1 << step.exponent) - 1);
          drawn = control[2] && (step.lfsr[14:0] & draw_mask) == 15'h0;
          step.bypass_drawn = follower && !any_invalid && drawn;

          // a dirty victim is inserted whatever the draw, so only a clean one is bypassed
          if (step.bypass_drawn && !dirty) begin
            way = 4'h0;
            step.outcome = OUTCOME_BYPASSED;
            step.events[CNT_VIC_BYPASSES] = 1;
            step.tracker_tag = tag[15:0];
            step.tracker_way = 4'(victim_way);
            step.tracker_armed = 1'b1;
            step.tracker_kept = 1'b1;
          end else begin
            way = 4'(victim_way);
            step.outcome = OUTCOME_INSERTED;
            step.events[CNT_VIC_INSERTS] = 1;
            if (valid[victim_way] && entries[set][victim_way][28]) begin
              writeback = 1'b1;
              writeback_line = {entries[set][victim_way][26:0], set};
            end
            if (!any_invalid)
              for (int w = 0; w < WAYS; w++)
                step.values[w] = step.values[w] + (2'd3 - largest);
            case (control[1:0])
              2'd1: bimodal = 1'b0;
              2'd2: bimodal = 1'b1;
              default: begin
                if (static_leader(set))
                  bimodal = 1'b0;
                else if (bimodal_leader(set))
                  bimodal = 1'b1;
                else
                  bimodal = step.selector[9];
              end
            endcase
            step.values[victim_way] = (bimodal && step.lfsr[31:27] != 5'h0) ? 2'd3 : 2'd2;
            step.entries[victim_way] = make_entry({shared, dirty, 1'b1}, tag, step.inject);
            step.inject = 1'b0;
            if (step.tracker_armed && step.tracker_way == way)
              step.tracker_kept = 1'b0;
            step.command_valid = 1'b1;
            step.command = {buffer, writeback ? CMD_EVICT_FILL : CMD_FILL, way, set};
          end
          step.lfsr = lfsr_advance(step.lfsr);
        end
        if (writeback)
          step.events[CNT_WRITEBACKS] = 1;
        step.response = {data[63:46], writeback ? writeback_line : 37'h0, perr, way, writeback, step.outcome, 1'b1};
      end
      return step;
    endfunction

    function void commit(llc_step step, longint update_edge);
      for (int w = 0; w < WAYS; w++) begin
        entries[step.set][w] = step.entries[w];
        values[step.set][w] = step.values[w];
      end
      tracker_tag[step.set] = step.tracker_tag;
      tracker_way[step.set] = step.tracker_way;
      tracker_armed[step.set] = step.tracker_armed;
      tracker_kept[step.set] = step.tracker_kept;
      if (selector != step.selector)
        log_value(ADDR_SELECTOR, {22'h0, step.selector}, update_edge);
      if (exponent != step.exponent)
        log_value(ADDR_EXPONENT, {28'h0, step.exponent}, update_edge);
      if (lfsr != step.lfsr)
        log_value(ADDR_LFSR, step.lfsr, update_edge);
      if (inject != step.inject)
        log_value(ADDR_INJECT, {31'h0, step.inject}, update_edge);
      selector = step.selector;
      exponent = step.exponent;
      lfsr = step.lfsr;
      inject = step.inject;
      for (int n = 0; n < COUNTERS; n++) begin
        if (step.events[n] != 0) begin
          counters[n] = counters[n] + 32'(step.events[n]);
          log_value(ADDR_COUNTERS + 12'(4 * n), counters[n], update_edge + 1);
        end
      end
    endfunction

  endclass

endpackage
