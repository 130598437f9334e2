module llc_repl_update (
  input  wire [31:0] macro_values,
  output wire [15:0] macro_first_max,
  output wire [1:0]  macro_age,
  input  wire        forward,
  input  wire [31:0] read_values,
  input  wire [21:0] read_tracker,
  input  wire [15:0] read_first_max,
  input  wire [1:0]  read_age,
  input  wire [31:0] forward_values,
  input  wire [21:0] forward_tracker,
  input  wire [15:0] forward_first_max,
  input  wire [1:0]  forward_age,
  input  wire [15:0] forward_repair,
  input  wire [15:0] match,
  input  wire [15:0] fail,
  input  wire [15:0] valid_ways,
  input  wire        victim,
  input  wire [2:0]  op_class,
  input  wire [15:0] tag_low,
  input  wire        bypass_ok,
  input  wire [1:0]  insert_value,
  output wire [31:0] values,
  output wire [21:0] tracker,
  output wire [15:0] first_max,
  output wire [1:0]  age,
  output wire [15:0] repair,
  output wire [15:0] new_fail,
  output wire        hit,
  output wire [15:0] hit_way,
  output wire [15:0] victim_way,
  output wire [15:0] max_way,
  output wire [15:0] target,
  output wire        insert,
  output wire        bypass,
  output wire        any_invalid,
  output wire        effective,
  output wire        ineffective,
  output wire        word_write
);

  // lowest set bit, with a log-depth prefix or
  function [15:0] lowest;
    input [15:0] bits;
    reg   [15:0] below;
    begin
      below = {bits[14:0], 1'b0};
      below = below | {below[14:0], 1'b0};
      below = below | {below[13:0], 2'b0};
      below = below | {below[11:0], 4'b0};
      below = below | {below[7:0], 8'b0};
      lowest = bits & ~below;
    end
  endfunction

  // lowest way at the largest value m, and 3 - m, the step that ages every way
  function [17:0] search;
    input [31:0] word;
    reg   [15:0] at3;
    reg   [15:0] at2;
    reg   [15:0] at1;
    reg   [15:0] way;
    integer      w;
    begin
      for (w = 0; w < 16; w = w + 1) begin
        at3[w] = &word[2*w +: 2];
        at2[w] = word[2*w+1];
        at1[w] = |word[2*w +: 2];
      end
      way = |at3 ? lowest(at3) : |at2 ? lowest(at2) : |at1 ? lowest(at1) : 16'd1;
      search = {~{|at2, |at3 | (|at1 & ~|at2)}, way};
    end
  endfunction

  wire        demand;
  wire        invalidate;
  wire        shared_read;
  wire [17:0] new_search;
  wire [17:0] macro_search;
  wire [31:0] repair_in;
  wire [63:0] values_in;
  wire [43:0] tracker_in;
  wire [31:0] first_max_in;
  wire [3:0]  age_in;

  wire [63:0] c_values;
  wire [43:0] c_tracker;
  wire [31:0] c_repair;
  wire [31:0] c_new_fail;
  wire [31:0] c_hit_way;
  wire [31:0] c_victim_way;
  wire [31:0] c_target;
  wire [1:0]  c_hit;
  wire [1:0]  c_insert;
  wire [1:0]  c_bypass;
  wire [1:0]  c_any_invalid;
  wire [1:0]  c_effective;
  wire [1:0]  c_ineffective;
  wire [1:0]  c_word_write;

  // search of the word read from the macro, ahead of U
  assign macro_search = search(macro_values);
  assign macro_first_max = macro_search[15:0];
  assign macro_age = macro_search[17:16];

  assign demand = ~victim & ~op_class[2] & ~op_class[1];
  assign invalidate = ~victim & ~op_class[2] & (op_class[1] | op_class[0]);
  assign shared_read = ~victim & (op_class == 3'd0);

  // candidate 0 uses the word read from the macro, candidate 1 the previous op's result
  assign repair_in = {forward_repair, 16'd0};
  assign values_in = {forward_values, read_values};
  assign tracker_in = {forward_tracker, read_tracker};
  assign first_max_in = {forward_first_max, read_first_max};
  assign age_in = {forward_age, read_age};

  genvar c;
  genvar w;
  generate
    for (c = 0; c < 2; c = c + 1) begin : gen_candidate
      wire [15:0] earlier;
      wire [31:0] old_values;
      wire [21:0] old_tracker;
      wire [15:0] old_first_max;
      wire [1:0]  old_age;
      wire [3:0]  max_index;
      wire [15:0] hits;
      wire        hit_any;
      wire [15:0] invalid;
      wire        invalid_any;
      wire [15:0] chosen;
      wire        miss_victim;
      wire        bypass_c;
      wire        insert_c;
      wire        zero_value;
      wire [15:0] competitor;
      wire        armed;
      wire        kept;
      wire        effective_c;
      wire        ineffective_c;
      wire [15:0] gone;
      wire        drop_kept;
      wire [21:0] new_tracker;

      assign earlier = repair_in[16*c +: 16];
      assign old_values = values_in[32*c +: 32];
      assign old_tracker = tracker_in[22*c +: 22];
      assign old_first_max = first_max_in[16*c +: 16];
      assign old_age = age_in[2*c +: 2];

      // hits on ways the previous op repaired do not count
      assign hits = match & ~earlier;
      assign hit_any = |hits;
      assign invalid = ~valid_ways | fail | earlier;
      assign invalid_any = |invalid;

      // victim is the first invalid way, else the first way at the largest value
      assign chosen = invalid_any ? lowest(invalid) : old_first_max;
      assign max_index = {|(old_first_max & 16'hFF00), |(old_first_max & 16'hF0F0), |(old_first_max & 16'hCCCC), |(old_first_max & 16'hAAAA)};

      assign miss_victim = victim & ~hit_any;
      assign bypass_c = miss_victim & ~invalid_any & bypass_ok;
      assign insert_c = miss_victim & ~bypass_c;
      assign zero_value = hit_any & (victim | shared_read);

      // aging and insertion
      for (w = 0; w < 16; w = w + 1) begin : gen_value
        wire [1:0] old_value;

        assign old_value = old_values[2*w +: 2];
        assign c_values[32*c+2*w +: 2] = (insert_c & chosen[w]) ? insert_value :
                                         (insert_c & ~invalid_any) ? old_value + old_age :
                                         (zero_value & hits[w]) ? 2'd0 :
                                         old_value;
      end

      // bypass tracker is {kept, armed, way, tag}
      assign kept = old_tracker[21];
      assign armed = old_tracker[20];
      assign competitor = 16'd1 << old_tracker[19:16];
      assign effective_c = demand & armed & kept & |(hits & competitor);
      assign ineffective_c = demand & ~hit_any & armed & (old_tracker[15:0] == tag_low);
      assign gone = fail | (hits & {16{invalidate}}) | (chosen & {16{insert_c}});
      assign drop_kept = armed & |(gone & competitor);
      assign new_tracker = (effective_c | ineffective_c) ? 22'd0 :
                           bypass_c ? {2'b11, max_index, tag_low} :
                           {kept & ~drop_kept, old_tracker[20:0]};

      assign c_tracker[22*c +: 22] = new_tracker;
      assign c_repair[16*c +: 16] = fail | earlier;
      assign c_new_fail[16*c +: 16] = fail & ~earlier;
      assign c_hit_way[16*c +: 16] = hits;
      assign c_victim_way[16*c +: 16] = chosen;
      assign c_target[16*c +: 16] = (chosen & {16{insert_c}}) | (hits & {16{victim | invalidate}});
      assign c_hit[c] = hit_any;
      assign c_insert[c] = insert_c;
      assign c_bypass[c] = bypass_c;
      assign c_any_invalid[c] = invalid_any;
      assign c_effective[c] = effective_c;
      assign c_ineffective[c] = ineffective_c;
      assign c_word_write[c] = insert_c | bypass_c | zero_value | effective_c | ineffective_c | drop_kept;
    end
  endgenerate

  // forwarding select comes last
  assign values = forward ? c_values[63:32] : c_values[31:0];
  assign tracker = forward ? c_tracker[43:22] : c_tracker[21:0];
  assign repair = forward ? c_repair[31:16] : c_repair[15:0];
  assign new_fail = forward ? c_new_fail[31:16] : c_new_fail[15:0];
  assign hit_way = forward ? c_hit_way[31:16] : c_hit_way[15:0];
  assign victim_way = forward ? c_victim_way[31:16] : c_victim_way[15:0];
  assign max_way = forward ? forward_first_max : read_first_max;
  assign target = forward ? c_target[31:16] : c_target[15:0];
  assign hit = forward ? c_hit[1] : c_hit[0];
  assign insert = forward ? c_insert[1] : c_insert[0];
  assign bypass = forward ? c_bypass[1] : c_bypass[0];
  assign any_invalid = forward ? c_any_invalid[1] : c_any_invalid[0];
  assign effective = forward ? c_effective[1] : c_effective[0];
  assign ineffective = forward ? c_ineffective[1] : c_ineffective[0];
  assign word_write = forward ? c_word_write[1] : c_word_write[0];

  // search of the new word for an op that follows in the same set
  assign new_search = search(values);
  assign first_max = new_search[15:0];
  assign age = new_search[17:16];

endmodule
