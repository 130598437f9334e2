module llc_tag_compare (
  input  wire [511:0] row,
  input  wire [26:0]  tag,
  input  wire         parity_enable,
  output wire [15:0]  hit_way,
  output wire [15:0]  fail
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

  wire [15:0] match;

  // entry is {parity, state, tag}
  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : gen_way
      wire [31:0] entry;
      wire        low_bad;
      wire        high_bad;

      assign entry = row[32*w +: 32];
      assign low_bad = ^{entry[30], entry[13:0]};
      assign high_bad = ^{entry[31], entry[29:14]};
      assign fail[w] = parity_enable & (low_bad | high_bad);
      assign match[w] = entry[27] & ~fail[w] & (entry[26:0] == tag);
    end
  endgenerate

  assign hit_way = lowest(match);

endmodule
