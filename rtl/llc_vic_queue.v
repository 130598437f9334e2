module llc_vic_queue #(
  parameter DEPTH = 24
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     scan_en,
  input  wire                     open_next,
  input  wire                     vic_valid,
  output wire                     vic_ready,
  input  wire [63:0]              vic_data,
  input  wire [DEPTH-1:0]         req_entry_valid,
  input  wire [DEPTH*10-1:0]      req_entry_set,
  input  wire [DEPTH-1:0]         req_write,
  input  wire [DEPTH-1:0]         req_hold,
  input  wire [15:0]              vic_hold,
  input  wire                     issue,
  output wire                     accept,
  output wire [15:0]              tail,
  output wire [15:0]              entry_valid,
  output wire [159:0]             entry_set,
  output wire [15:0]              head,
  output wire                     head_ready,
  output wire [9:0]               head_set,
  output wire [53:0]              issued_data,
  output wire                     urgent
);

  reg  [15:0]      valid_q;
  reg  [15:0]      head_q;
  reg  [15:0]      tail_q;
  reg  [4:0]       count_q;
  reg              ready_q;
  reg  [9:0]       last_set_q;
  reg  [15:0]      issued_q;

  wire [9:0]       in_set;
  wire             in_same_prev;
  wire [DEPTH-1:0] in_wait_req;
  wire [DEPTH-1:0] req_pending;
  wire [15:0]      write;
  wire [15:0]      entry_ready;
  wire             filling;
  wire [1023:0]    entry_data;
  reg  [9:0]       head_select;
  reg  [53:0]      issued_select;
  integer          k;

  assign vic_ready = ready_q & ~rst;
  assign accept = vic_valid & vic_ready;
  assign in_set = vic_data[9:0];

  assign tail = tail_q;
  assign head = head_q;
  assign write = tail & {16{accept}};

  // older same-set requests to wait for, while their slots are pending
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_wait_req
      assign in_wait_req[i] = req_entry_valid[i] & (req_entry_set[10*i +: 10] == in_set);
    end
  endgenerate

  assign req_pending = req_entry_valid | req_hold;

  // victims leave in order, so only the one ahead can be a same-set writer in the issue register
  assign in_same_prev = (last_set_q == in_set);

  // full after this edge unless the head leaves
  assign filling = (count_q == 5'd16) | ((count_q == 5'd15) & accept);

  always @(posedge clk) begin
    if (rst) begin
      valid_q <= 16'd0;
      head_q <= 16'd1;
      tail_q <= 16'd1;
      count_q <= 5'd0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= (valid_q | write) & ~(head & {16{issue}});
      if (issue) begin
        head_q <= {head_q[14:0], head_q[15]};
      end
      if (accept) begin
        tail_q <= {tail_q[14:0], tail_q[15]};
      end
      count_q <= count_q + {4'd0, accept} - {4'd0, issue};
      ready_q <= open_next & ~(filling & ~issue);
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      last_set_q <= in_set;
    end
  end

  assign entry_valid = valid_q;

  generate
    for (i = 0; i < 16; i = i + 1) begin : gen_entry
      wire             entry_clk;
      reg  [63:0]      data_q;
      reg              same_prev_q;
      reg  [DEPTH-1:0] wait_req_q;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write[i]),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= vic_data;
        same_prev_q <= in_same_prev;
      end

      always @(posedge clk) begin
        if (write[i]) begin
          wait_req_q <= in_wait_req;
        end else begin
          wait_req_q <= wait_req_q & ~req_write;
        end
      end

      assign entry_set[10*i +: 10] = data_q[9:0];
      assign entry_ready[i] = valid_q[i] & ~|(wait_req_q & req_pending) & ~(same_prev_q & |vic_hold);
      assign entry_data[64*i +: 64] = data_q;
    end
  endgenerate

  // head select
  assign head_ready = |(entry_ready & head);

  always @(*) begin
    head_select = 10'd0;
    for (k = 0; k < 16; k = k + 1) begin
      head_select = head_select | (entry_data[64*k +: 10] & {10{head[k]}});
    end
  end

  assign head_set = head_select;

  // the issued entry is read in the cycle after its pick, before the slot can be written again
  always @(posedge clk) begin
    issued_q <= head_q;
  end

  always @(*) begin
    issued_select = 54'd0;
    for (k = 0; k < 16; k = k + 1) begin
      issued_select = issued_select | (entry_data[64*k+10 +: 54] & {54{issued_q[k]}});
    end
  end

  assign issued_data = issued_select;

  // more than three quarters full
  assign urgent = (count_q > 5'd12);

endmodule
