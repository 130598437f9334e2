module llc_out (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [3:0]   o_bank,
  input  wire         o_victim,
  input  wire [9:0]   o_set,
  input  wire [53:0]  o_payload,
  input  wire         o_command,
  input  wire [3:0]   result_hit,
  input  wire [15:0]  result_way,
  input  wire [11:0]  result_state,
  input  wire [3:0]   result_parity,
  input  wire [19:0]  result_fail_count,
  input  wire [7:0]   result_outcome,
  input  wire [3:0]   result_writeback,
  input  wire [107:0] result_tag,
  input  wire [11:0]  result_command,
  input  wire [3:0]   result_effective,
  input  wire [3:0]   result_ineffective,
  input  wire         rsp_ready,
  output wire         rsp_valid,
  output wire [63:0]  rsp_data,
  input  wire         dac_ready,
  output wire         dac_valid,
  output wire [23:0]  dac_data,
  output wire         rsp_pop,
  output wire         cmd_pop,
  output wire         cmd_release,
  output wire [9:0]   events,
  output wire [4:0]   parity_count
);

  reg         hit;
  reg  [3:0]  way;
  reg  [2:0]  state;
  reg         parity;
  reg  [4:0]  fail_count;
  reg  [1:0]  outcome;
  reg         writeback;
  reg  [26:0] tag;
  reg  [2:0]  command;
  reg         effective;
  reg         ineffective;
  integer     b;

  wire        o_valid;
  wire [36:0] writeback_line;
  wire [63:0] response;
  wire [23:0] command_word;
  wire        command_push;
  wire        memory_push;
  wire        memory_pop;
  wire [4:0]  memory_popped;
  wire [68:0] rsp_word;
  reg  [4:0]  memory_pushed_q;
  reg  [4:0]  memory_popped_q;

  // result of the bank that held the op
  always @(*) begin
    hit = 1'b0;
    way = 4'd0;
    state = 3'd0;
    parity = 1'b0;
    fail_count = 5'd0;
    outcome = 2'd0;
    writeback = 1'b0;
    tag = 27'd0;
    command = 3'd0;
    effective = 1'b0;
    ineffective = 1'b0;
    for (b = 0; b < 4; b = b + 1) begin
      hit = hit | (result_hit[b] & o_bank[b]);
      way = way | (result_way[4*b +: 4] & {4{o_bank[b]}});
      state = state | (result_state[3*b +: 3] & {3{o_bank[b]}});
      parity = parity | (result_parity[b] & o_bank[b]);
      fail_count = fail_count | (result_fail_count[5*b +: 5] & {5{o_bank[b]}});
      outcome = outcome | (result_outcome[2*b +: 2] & {2{o_bank[b]}});
      writeback = writeback | (result_writeback[b] & o_bank[b]);
      tag = tag | (result_tag[27*b +: 27] & {27{o_bank[b]}});
      command = command | (result_command[3*b +: 3] & {3{o_bank[b]}});
      effective = effective | (result_effective[b] & o_bank[b]);
      ineffective = ineffective | (result_ineffective[b] & o_bank[b]);
    end
  end

  assign o_valid = |o_bank;

  // response and command words
  assign writeback_line = {outcome[1] ? o_payload[51:25] : tag, o_set} & {37{writeback}};
  assign response = o_victim ? {o_payload[24:7], writeback_line, parity, way, writeback, outcome, 1'b1} :
                               {o_payload[53:22], o_payload[21:16], o_payload[15:7], o_payload[6:0], parity, way, state, hit, 1'b0};
  assign command_word = {o_payload[6:0], command, way, o_set};
  assign command_push = |command;

  // memory writes ordered ahead of a response
  // a response waits until every EVICT_FILL, BYPASS and WRITEBACK of an earlier op has left, so that a
  // requester that misses and then reads memory cannot overtake the write
  assign memory_push = command_push & (command >= 3'd3);
  assign memory_pop = cmd_pop & (dac_data[16:14] >= 3'd3);
  assign memory_popped = memory_popped_q + {4'd0, memory_pop};

  always @(posedge clk) begin
    if (rst) begin
      memory_pushed_q <= 5'd0;
      memory_popped_q <= 5'd0;
    end else begin
      memory_pushed_q <= memory_pushed_q + {4'd0, memory_push};
      memory_popped_q <= memory_popped;
    end
  end

  llc_fifo #(
    .WIDTH (69),
    .HOLD  (1)
  ) u_rsp_fifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (o_valid),
    .push_data     ({memory_pushed_q, response}),
    .release_count (memory_popped),
    .out_ready     (rsp_ready),
    .out_valid     (rsp_valid),
    .out_data      (rsp_word),
    .pop           (rsp_pop)
  );

  assign rsp_data = rsp_word[63:0];

  llc_fifo #(
    .WIDTH (24)
  ) u_cmd_fifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (command_push),
    .push_data     (command_word),
    .release_count (5'd0),
    .out_ready     (dac_ready),
    .out_valid     (dac_valid),
    .out_data      (dac_data),
    .pop           (cmd_pop)
  );

  // a command credit taken at issue comes back when no command was sent
  assign cmd_release = o_command & ~command_push;

  assign events[0] = o_valid;
  assign events[1] = o_valid & ~o_victim & hit;
  assign events[2] = o_valid & ~o_victim & ~hit;
  assign events[3] = o_valid & o_victim & hit;
  assign events[4] = o_valid & o_victim & outcome[0];
  assign events[5] = o_valid & o_victim & outcome[1];
  assign events[6] = o_valid & o_victim & writeback;
  assign events[7] = parity;
  assign events[8] = effective;
  assign events[9] = ineffective;
  assign parity_count = fail_count;

endmodule
