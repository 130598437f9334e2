module llc_bank (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        init_write,
  input  wire [7:0]  init_row,
  input  wire        issue_valid,
  input  wire [7:0]  issue_row,
  input  wire [26:0] issue_tag,
  input  wire        issue_victim,
  input  wire [2:0]  issue_class,
  input  wire        issue_dirty,
  input  wire        issue_shared,
  input  wire        issue_parity,
  input  wire [1:0]  insert_value,
  input  wire        bypass_ok,
  input  wire        inject,
  output wire        u_hit,
  output wire        u_effective,
  output wire        u_ineffective,
  output wire        u_target_write,
  output reg         result_hit,
  output reg  [3:0]  result_way,
  output reg  [2:0]  result_state,
  output reg         result_parity,
  output reg  [4:0]  result_fail_count,
  output reg  [1:0]  result_outcome,
  output reg         result_writeback,
  output reg  [26:0] result_tag,
  output reg  [2:0]  result_command,
  output reg         result_effective,
  output reg         result_ineffective
);

  function [3:0] encode;
    input [15:0] onehot;
    begin
      encode[0] = |(onehot & 16'hAAAA);
      encode[1] = |(onehot & 16'hCCCC);
      encode[2] = |(onehot & 16'hF0F0);
      encode[3] = |(onehot & 16'hFF00);
    end
  endfunction

  function [4:0] count_ones;
    input [15:0] bits;
    reg   [15:0] pairs;
    reg   [11:0] quads;
    reg   [7:0]  octets;
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1) begin
        pairs[2*n +: 2] = {1'b0, bits[2*n]} + {1'b0, bits[2*n+1]};
      end
      for (n = 0; n < 4; n = n + 1) begin
        quads[3*n +: 3] = {1'b0, pairs[4*n +: 2]} + {1'b0, pairs[4*n+2 +: 2]};
      end
      for (n = 0; n < 2; n = n + 1) begin
        octets[4*n +: 4] = {1'b0, quads[6*n +: 3]} + {1'b0, quads[6*n+3 +: 3]};
      end
      count_ones = {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
    end
  endfunction

  reg          r_valid_q;
  reg  [7:0]   r_row_q;
  reg  [26:0]  r_tag_q;
  reg          r_victim_q;
  reg  [2:0]   r_class_q;
  reg          r_dirty_q;
  reg          r_shared_q;
  reg          r_parity_q;
  reg          r_forward_q;

  reg          u_valid_q;
  reg  [7:0]   u_row_q;
  reg  [26:0]  u_tag_q;
  reg          u_victim_q;
  reg  [2:0]   u_class_q;
  reg          u_dirty_q;
  reg          u_shared_q;
  reg          u_forward_q;
  reg  [15:0]  u_match_q;
  reg  [15:0]  u_fail_q;
  reg  [511:0] u_entries_q;
  reg  [53:0]  u_word_q;
  reg  [15:0]  u_first_max_q;
  reg  [1:0]   u_age_q;

  reg  [31:0]  f_values_q;
  reg  [21:0]  f_tracker_q;
  reg  [15:0]  f_first_max_q;
  reg  [1:0]   f_age_q;
  reg  [15:0]  f_repair_q;

  wire         r_clk;
  wire         u_clk;
  wire         o_clk;
  wire [7:0]   address;
  wire [511:0] read_entries;
  wire [53:0]  read_word;
  wire [511:0] write_entries;
  wire [53:0]  write_word;
  wire [3:0]   tag_write;
  wire         write_enable;
  wire [3:0]   tag_clk;
  wire         repl_clk;
  wire         tag_write_slot;
  wire         tag_clock_enable;
  wire         repl_clock_enable;

  wire [15:0]  match;
  wire [15:0]  fail;
  wire [15:0]  macro_first_max;
  wire [1:0]   macro_age;

  wire [15:0]  valid_ways;
  wire [15:0]  dirty_ways;
  wire [15:0]  shared_ways;
  reg  [2:0]   hit_state;
  wire [31:0]  values;
  wire [21:0]  tracker;
  wire [15:0]  first_max;
  wire [1:0]   age;
  wire [15:0]  repair;
  wire [15:0]  new_fail;
  wire         hit;
  wire [15:0]  hit_way;
  wire [15:0]  victim_way;
  wire [15:0]  max_way;
  wire         insert;
  wire         bypass;
  wire         any_invalid;
  wire         effective;
  wire         ineffective;
  wire         word_write;

  wire         demand;
  wire         invalidate;
  wire [15:0]  target;
  wire [15:0]  target_way;
  wire [15:0]  clear;
  wire [2:0]   new_state;
  wire [31:0]  target_entry;
  wire         evict_dirty;
  wire         bypass_allowed;
  reg  [26:0]  evict_tag;
  wire [2:0]   command;
  integer      k;

  // macro port shared by the init sweep, U writes and T reads
  assign address = init_write ? init_row : (u_valid_q ? u_row_q : issue_row);
  assign write_enable = init_write | u_valid_q;

  // Macro clocks run only in the bank's read slot, its write slot and the init sweep. The tag macros
  // skip a write slot whose op can write no tag, which is known from U registers before the victim way.
  assign tag_write_slot = u_victim_q | invalidate | (|u_fail_q) | (u_forward_q & (|f_repair_q));
  assign tag_clock_enable = init_write | issue_valid | (u_valid_q & tag_write_slot);
  assign repl_clock_enable = init_write | issue_valid | u_valid_q;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : gen_tag_macro
      clock_gate u_gate_macro (
        .clk         (clk),
        .enable      (tag_clock_enable),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (tag_clk[m])
      );

      sram_tag u_sram_tag (
        .clk          (tag_clk[m]),
        .chip_enable  (init_write | issue_valid | (u_valid_q & tag_write[m])),
        .write_enable (write_enable),
        .test_enable  (scan_en),
        .address      (address),
        .write_data   (write_entries[128*m +: 128]),
        .read_data    (read_entries[128*m +: 128])
      );

      assign tag_write[m] = |(target[4*m +: 4] | clear[4*m +: 4]);
    end
  endgenerate

  clock_gate u_gate_repl (
    .clk         (clk),
    .enable      (repl_clock_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (repl_clk)
  );

  sram_repl u_sram_repl (
    .clk          (repl_clk),
    .chip_enable  (init_write | issue_valid | (u_valid_q & word_write)),
    .write_enable (write_enable),
    .test_enable  (scan_en),
    .address      (address),
    .write_data   (write_word),
    .read_data    (read_word)
  );

  // T stage capture
  clock_gate u_gate_r (
    .clk         (clk),
    .enable      (issue_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge r_clk) begin
    r_row_q <= issue_row;
    r_tag_q <= issue_tag;
    r_victim_q <= issue_victim;
    r_class_q <= issue_class;
    r_dirty_q <= issue_dirty;
    r_shared_q <= issue_shared;
    r_parity_q <= issue_parity;
    r_forward_q <= r_valid_q & (issue_row == r_row_q);
  end

  // R stage compare and capture
  llc_tag_compare u_tag_compare (
    .row           (read_entries),
    .tag           (r_tag_q),
    .parity_enable (r_parity_q),
    .hit_way       (match),
    .fail          (fail)
  );

  clock_gate u_gate_u (
    .clk         (clk),
    .enable      (r_valid_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always @(posedge u_clk) begin
    u_row_q <= r_row_q;
    u_tag_q <= r_tag_q;
    u_victim_q <= r_victim_q;
    u_class_q <= r_class_q;
    u_dirty_q <= r_dirty_q;
    u_shared_q <= r_shared_q;
    u_forward_q <= r_forward_q;
    u_match_q <= match;
    u_fail_q <= fail;
    u_entries_q <= read_entries;
    u_word_q <= read_word;
    u_first_max_q <= macro_first_max;
    u_age_q <= macro_age;
  end

  always @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      u_valid_q <= 1'b0;
    end else begin
      r_valid_q <= issue_valid;
      u_valid_q <= r_valid_q;
    end
  end

  // U stage replacement, tracker and merge
  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : gen_way
      assign valid_ways[w] = u_entries_q[32*w+27];
      assign dirty_ways[w] = u_entries_q[32*w+28];
      assign shared_ways[w] = u_entries_q[32*w+29];
      assign write_entries[32*w +: 32] = target[w] ? target_entry :
                                         clear[w] ? 32'd0 :
                                         u_entries_q[32*w +: 32];
    end
  endgenerate

  // a dirty victim is always inserted, so only clean victims are bypassed
  assign bypass_allowed = bypass_ok & ~u_dirty_q;

  llc_repl_update u_repl_update (
    .macro_values      (read_word[31:0]),
    .macro_first_max   (macro_first_max),
    .macro_age         (macro_age),
    .forward           (u_forward_q),
    .read_values       (u_word_q[31:0]),
    .read_tracker      (u_word_q[53:32]),
    .read_first_max    (u_first_max_q),
    .read_age          (u_age_q),
    .forward_values    (f_values_q),
    .forward_tracker   (f_tracker_q),
    .forward_first_max (f_first_max_q),
    .forward_age       (f_age_q),
    .forward_repair    (f_repair_q),
    .match             (u_match_q),
    .fail              (u_fail_q),
    .valid_ways        (valid_ways),
    .victim            (u_victim_q),
    .op_class          (u_class_q),
    .tag_low           (u_tag_q[15:0]),
    .bypass_ok         (bypass_allowed),
    .insert_value      (insert_value),
    .values            (values),
    .tracker           (tracker),
    .first_max         (first_max),
    .age               (age),
    .repair            (repair),
    .new_fail          (new_fail),
    .hit               (hit),
    .hit_way           (hit_way),
    .victim_way        (victim_way),
    .max_way           (max_way),
    .target            (target_way),
    .insert            (insert),
    .bypass            (bypass),
    .any_invalid       (any_invalid),
    .effective         (effective),
    .ineffective       (ineffective),
    .word_write        (word_write)
  );

  assign demand = ~u_victim_q & ~u_class_q[2] & ~u_class_q[1];
  assign invalidate = ~u_victim_q & ~u_class_q[2] & (u_class_q[1] | u_class_q[0]);

  // target way of an insert, a victim update or an invalidation by a request
  assign target = target_way & {16{u_valid_q}};
  assign clear = repair | {16{init_write}};

  // state of the matching way
  always @(*) begin
    hit_state = 3'd0;
    for (k = 0; k < 16; k = k + 1) begin
      hit_state = hit_state | ({shared_ways[k], dirty_ways[k], valid_ways[k]} & {3{u_match_q[k]}});
    end
  end

  assign new_state = {u_shared_q, u_dirty_q | (hit & hit_state[1]), 1'b1};
  assign target_entry = u_victim_q ? {^{new_state, u_tag_q[26:14]}, inject ^ ^u_tag_q[13:0], new_state, u_tag_q} :
                                     {1'b0, inject, 30'd0};

  assign write_word = init_write ? {22'd0, 32'hFFFF_FFFF} : {tracker, values};

  // a valid line is evicted only when no way is invalid, so its way is the first at the largest value
  assign evict_dirty = insert & ~any_invalid & |(max_way & dirty_ways);

  always @(*) begin
    evict_tag = 27'd0;
    for (k = 0; k < 16; k = k + 1) begin
      evict_tag = evict_tag | (u_entries_q[32*k +: 27] & {27{max_way[k]}});
    end
  end

  assign command = u_victim_q ? (hit ? (u_dirty_q ? 3'd2 : 3'd0) :
                                 insert ? (evict_dirty ? 3'd3 : 3'd2) :
                                 3'd0) :
                   (hit & demand) ? 3'd1 :
                   (hit & (u_class_q == 3'd2) & hit_state[1]) ? 3'd5 :
                   3'd0;

  clock_gate u_gate_o (
    .clk         (clk),
    .enable      (u_valid_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (o_clk)
  );

  always @(posedge o_clk) begin
    f_values_q <= values;
    f_tracker_q <= tracker;
    f_first_max_q <= first_max;
    f_age_q <= age;
    f_repair_q <= repair;
    result_hit <= hit;
    result_way <= encode(hit_way | (victim_way & {16{insert}}));
    result_state <= hit_state & {3{hit}};
    result_parity <= |new_fail;
    result_fail_count <= count_ones(new_fail);
    result_outcome <= {bypass, insert};
    result_writeback <= evict_dirty;
    result_tag <= evict_tag;
    result_command <= command;
    result_effective <= effective;
    result_ineffective <= ineffective;
  end

  assign u_hit = u_valid_q & hit;
  assign u_effective = u_valid_q & effective;
  assign u_ineffective = u_valid_q & ineffective;
  assign u_target_write = u_valid_q & (insert | (hit & (u_victim_q | invalidate)));

endmodule
