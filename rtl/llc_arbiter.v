module llc_arbiter #(
  parameter DEPTH = 24
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     scan_en,
  input  wire [3:0]               control,
  input  wire [DEPTH-1:0]         req_entry_ready,
  input  wire [DEPTH*10-1:0]      req_entry_set,
  input  wire [DEPTH*3-1:0]       req_entry_class,
  input  wire [DEPTH*DEPTH-1:0]   req_entry_older,
  input  wire [83:0]              req_issued_data,
  input  wire                     vic_head_ready,
  input  wire [9:0]               vic_head_set,
  input  wire [15:0]              vic_head,
  input  wire [53:0]              vic_issued_data,
  input  wire                     vic_urgent,
  input  wire                     rsp_pop,
  input  wire                     cmd_pop,
  input  wire                     cmd_release,
  output wire [DEPTH-1:0]         req_grant,
  output wire                     req_issue,
  output wire                     vic_issue,
  output wire [DEPTH-1:0]         req_hold,
  output wire [15:0]              vic_hold,
  output wire                     init_write,
  output wire [7:0]               init_row,
  output wire                     init_done,
  output wire                     open_next,
  output wire [3:0]               issue_bank,
  output wire [7:0]               issue_row,
  output wire [26:0]              issue_tag,
  output wire                     issue_victim,
  output wire [2:0]               issue_class,
  output wire                     issue_dirty,
  output wire                     issue_shared,
  output wire                     issue_parity,
  output wire                     u_valid,
  output wire                     u_victim,
  output wire                     u_demand,
  output wire [9:0]               r_set,
  output wire                     r_bypass_enable,
  output wire [1:0]               r_policy,
  output wire [3:0]               o_bank,
  output wire                     o_victim,
  output wire [9:0]               o_set,
  output wire [53:0]              o_payload,
  output wire                     o_command
);

  reg              init_active_q;
  reg  [7:0]       init_row_q;
  reg  [7:0]       rsp_credit_q;
  reg  [7:0]       cmd_credit_q;
  reg              vic_turn_q;
  reg  [1:0]       streak_q;
  reg  [DEPTH-1:0] req_hold_q;
  reg  [15:0]      vic_hold_q;

  reg  [3:0]       a_bank_q;
  reg              a_victim_q;
  reg  [9:0]       a_set_q;
  reg  [3:0]       a_control_q;
  reg              a_command_q;

  reg  [3:0]       r_bank_q;
  reg              r_victim_q;
  reg              r_demand_q;
  reg  [9:0]       r_set_q;
  reg  [53:0]      r_payload_q;
  reg  [2:0]       r_control_q;
  reg              r_command_q;

  reg  [3:0]       u_bank_q;
  reg              u_victim_q;
  reg  [9:0]       u_set_q;
  reg              u_demand_q;
  reg  [53:0]      u_payload_q;
  reg              u_command_q;

  reg  [3:0]       o_bank_q;
  reg              o_victim_q;
  reg  [9:0]       o_set_q;
  reg  [53:0]      o_payload_q;
  reg              o_command_q;

  wire             rsp_avail;
  wire             cmd_avail;
  wire [3:0]       bank_free;
  wire [DEPTH-1:0] elig;
  wire [DEPTH-1:0] pick;
  wire [DEPTH-1:0] writer;
  wire [DEPTH-1:0] needs_command;
  wire [DEPTH*4-1:0] entry_bank;
  wire             req_any;
  wire             vic_elig;
  wire             vic_first;
  wire             grant_vic;
  wire             grant_req;
  wire             issue;
  reg  [9:0]       req_set;
  reg  [3:0]       req_bank;
  wire [9:0]       next_set;
  wire             next_command;
  wire             take_command;
  wire [1:0]       cmd_return;
  wire [2:0]       issued_class;
  wire [26:0]      issued_tag;
  wire [53:0]      issued_payload;
  wire             a_valid;
  wire             r_valid;
  wire             o_valid;
  wire             a_clk;
  wire             r_clk;
  wire             u_clk;
  wire             o_clk;
  integer          k;

  // initialization sweep
  always @(posedge clk) begin
    if (rst) begin
      init_active_q <= 1'b1;
      init_row_q <= 8'd0;
    end else if (init_active_q) begin
      init_row_q <= init_row_q + 8'd1;
      if (&init_row_q) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_write = init_active_q & ~rst;
  assign init_row = init_row_q;
  assign init_done = ~init_active_q;
  assign open_next = ~rst & (~init_active_q | &init_row_q);

  // eligibility, with credits kept as thermometers (bit i set while more than i words are free)
  assign rsp_avail = rsp_credit_q[0];
  assign cmd_avail = cmd_credit_q[0];
  assign bank_free = ~r_bank_q;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_elig
      wire [2:0] entry_class;

      assign entry_class = req_entry_class[3*i +: 3];
      assign entry_bank[4*i +: 4] = 4'd1 << req_entry_set[10*i +: 2];
      assign needs_command[i] = ~entry_class[2] & ~(entry_class[1] & entry_class[0]);
      assign writer[i] = ~entry_class[2] & (entry_class[1] | entry_class[0]);
      assign elig[i] = req_entry_ready[i] & ~|(entry_bank[4*i +: 4] & r_bank_q) & rsp_avail & (cmd_avail | ~needs_command[i]);
      assign pick[i] = elig[i] & ~|(elig & req_entry_older[DEPTH*i +: DEPTH]);
    end
  endgenerate

  assign req_any = |elig;
  assign vic_elig = vic_head_ready & bank_free[vic_head_set[1:0]] & rsp_avail & cmd_avail;

  // queue arbitration
  assign vic_first = vic_urgent ? (streak_q != 2'd3) : vic_turn_q;
  assign grant_vic = vic_elig & (~req_any | vic_first);
  assign grant_req = req_any & ~grant_vic;
  assign issue = req_any | vic_elig;

  assign req_grant = pick & {DEPTH{grant_req}};
  assign req_issue = grant_req;
  assign vic_issue = grant_vic;

  // victim grants made over an eligible request count until a request is granted
  always @(posedge clk) begin
    if (rst) begin
      vic_turn_q <= 1'b0;
      streak_q <= 2'd0;
    end else if (grant_req) begin
      vic_turn_q <= 1'b1;
      streak_q <= 2'd0;
    end else if (grant_vic) begin
      vic_turn_q <= 1'b0;
      if (req_any & (streak_q != 2'd3)) begin
        streak_q <= streak_q + 2'd1;
      end
    end
  end

  // same-set ops wait one more cycle behind a tag writer
  always @(posedge clk) begin
    if (rst) begin
      req_hold_q <= {DEPTH{1'b0}};
      vic_hold_q <= 16'd0;
    end else begin
      req_hold_q <= req_grant & writer;
      vic_hold_q <= vic_head & {16{grant_vic}};
    end
  end

  assign req_hold = req_hold_q;
  assign vic_hold = vic_hold_q;

  // only the set is selected at the pick, and the rest of the op is read from its entry in the next cycle
  always @(*) begin
    req_set = 10'd0;
    req_bank = 4'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      req_set = req_set | (req_entry_set[10*k +: 10] & {10{pick[k]}});
      req_bank = req_bank | (entry_bank[4*k +: 4] & {4{pick[k]}});
    end
  end

  assign next_set = grant_vic ? vic_head_set : req_set;
  assign next_command = grant_vic | |(pick & needs_command);

  // response and command credits
  assign take_command = issue & next_command;
  assign cmd_return = {1'b0, cmd_pop} + {1'b0, cmd_release};

  always @(posedge clk) begin
    if (rst) begin
      rsp_credit_q <= 8'hFF;
    end else if (issue & ~rsp_pop) begin
      rsp_credit_q <= {1'b0, rsp_credit_q[7:1]};
    end else if (rsp_pop & ~issue) begin
      rsp_credit_q <= {rsp_credit_q[6:0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cmd_credit_q <= 8'hFF;
    end else if (take_command) begin
      cmd_credit_q <= (cmd_return == 2'd0) ? {1'b0, cmd_credit_q[7:1]} :
                      (cmd_return == 2'd2) ? {cmd_credit_q[6:0], 1'b1} :
                      cmd_credit_q;
    end else if (cmd_return == 2'd2) begin
      cmd_credit_q <= {cmd_credit_q[5:0], 2'b11};
    end else if (cmd_return == 2'd1) begin
      cmd_credit_q <= {cmd_credit_q[6:0], 1'b1};
    end
  end

  // pipeline valids
  assign a_valid = |a_bank_q;
  assign r_valid = |r_bank_q;
  assign u_valid = |u_bank_q;
  assign o_valid = |o_bank_q;

  always @(posedge clk) begin
    if (rst) begin
      a_bank_q <= 4'd0;
      r_bank_q <= 4'd0;
      u_bank_q <= 4'd0;
      o_bank_q <= 4'd0;
    end else begin
      a_bank_q <= grant_vic ? 4'd1 << vic_head_set[1:0] : req_bank;
      r_bank_q <= a_bank_q;
      u_bank_q <= r_bank_q;
      o_bank_q <= u_bank_q;
    end
  end

  // issue register
  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always @(posedge a_clk) begin
    a_victim_q <= grant_vic;
    a_set_q <= next_set;
    a_control_q <= control;
    a_command_q <= next_command;
  end

  // a victim carries its own tag in spare payload bits for a bypass writeback
  assign issued_class = a_victim_q ? 3'd0 : req_issued_data[2:0];
  assign issued_tag = a_victim_q ? vic_issued_data[26:0] : req_issued_data[29:3];
  assign issued_payload = a_victim_q ? {2'd0, vic_issued_data[26:0], vic_issued_data[53:29]} : req_issued_data[83:30];

  // stages behind the banks
  clock_gate u_gate_r (
    .clk         (clk),
    .enable      (a_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge r_clk) begin
    r_victim_q <= a_victim_q;
    r_demand_q <= ~a_victim_q & ~issued_class[2] & ~issued_class[1];
    r_set_q <= a_set_q;
    r_payload_q <= issued_payload;
    r_control_q <= a_control_q[2:0];
    r_command_q <= a_command_q;
  end

  clock_gate u_gate_u (
    .clk         (clk),
    .enable      (r_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always @(posedge u_clk) begin
    u_victim_q <= r_victim_q;
    u_set_q <= r_set_q;
    u_demand_q <= r_demand_q;
    u_payload_q <= r_payload_q;
    u_command_q <= r_command_q;
  end

  clock_gate u_gate_o (
    .clk         (clk),
    .enable      (u_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (o_clk)
  );

  always @(posedge o_clk) begin
    o_victim_q <= u_victim_q;
    o_set_q <= u_set_q;
    o_payload_q <= u_payload_q;
    o_command_q <= u_command_q;
  end

  assign issue_bank = a_bank_q;
  assign issue_row = a_set_q[9:2];
  assign issue_tag = issued_tag;
  assign issue_victim = a_victim_q;
  assign issue_class = issued_class;
  assign issue_dirty = vic_issued_data[27];
  assign issue_shared = vic_issued_data[28];
  assign issue_parity = a_control_q[3];

  assign u_victim = u_victim_q;
  assign u_demand = u_demand_q;
  assign r_set = r_set_q;
  assign r_bypass_enable = r_control_q[2];
  assign r_policy = r_control_q[1:0];

  assign o_bank = o_bank_q;
  assign o_victim = o_victim_q;
  assign o_set = o_set_q;
  assign o_payload = o_payload_q;
  assign o_command = o_command_q & o_valid;

endmodule
