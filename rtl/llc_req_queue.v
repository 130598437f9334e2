module llc_req_queue #(
  parameter DEPTH = 24
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     scan_en,
  input  wire                     open_next,
  input  wire                     req_valid,
  output wire                     req_ready,
  input  wire [95:0]              req_data,
  input  wire                     vic_accept,
  input  wire [9:0]               vic_set,
  input  wire [15:0]              vic_tail,
  input  wire [15:0]              vic_entry_valid,
  input  wire [159:0]             vic_entry_set,
  input  wire [DEPTH-1:0]         grant,
  input  wire                     granted,
  input  wire [DEPTH-1:0]         req_hold,
  input  wire [15:0]              vic_hold,
  output wire [DEPTH-1:0]         entry_write,
  output wire [DEPTH-1:0]         entry_valid,
  output wire [DEPTH*10-1:0]      entry_set,
  output wire [DEPTH*3-1:0]       entry_class,
  output wire [DEPTH-1:0]         entry_ready,
  output wire [DEPTH*DEPTH-1:0]   entry_older,
  output wire [83:0]              issued_data
);

  localparam [DEPTH-1:0] ONE = {{(DEPTH-1){1'b0}}, 1'b1};

  // lowest set bit, with a log-depth prefix or
  function [DEPTH-1:0] lowest;
    input [DEPTH-1:0] bits;
    reg   [DEPTH-1:0] below;
    integer           span;
    begin
      below = bits << 1;
      for (span = 1; span < DEPTH; span = span * 2) begin
        below = below | (below << span);
      end
      lowest = bits & ~below;
    end
  endfunction

  reg  [DEPTH-1:0] valid_q;
  reg  [DEPTH-1:0] alloc_q;
  reg              ready_q;
  reg  [DEPTH-1:0] issued_q;
  reg  [83:0]      issued_select;
  integer          k;

  wire             accept;
  wire [2:0]       op_class;
  wire [9:0]       in_set;
  wire [93:0]      incoming;
  wire [DEPTH-1:0] in_wait_req;
  wire [15:0]      in_wait_vic;
  wire             vic_same;
  wire [15:0]      vic_write;
  wire [DEPTH-1:0] req_pending;
  wire [15:0]      vic_pending;

  wire [DEPTH-1:0] free_now;
  wire [DEPTH-1:0] free_after;
  wire [DEPTH-1:0] first_now;
  wire [DEPTH-1:0] first_after;
  wire [DEPTH-1:0] candidate;
  wire             candidate_any;
  wire [DEPTH-1:0] alloc_next;
  wire [DEPTH-1:0] write;
  wire [DEPTH*94-1:0] entry_data;

  assign req_ready = ready_q & ~rst;
  assign accept = req_valid & req_ready;

  // entry is {payload, tag, set, class}
  assign op_class = (req_data[4:2] == 3'd0) ? {1'b0, req_data[1:0]} : 3'd4;
  assign in_set = req_data[20:11];
  assign incoming = {req_data[95:64], req_data[10:5], req_data[63:55], req_data[54:48], req_data[47:21], in_set, op_class};

  // older same-set ops to wait for, each bit counting while its slot is pending and dropped when the slot is reused
  genvar i;
  genvar j;
  generate
    for (j = 0; j < DEPTH; j = j + 1) begin : gen_wait_req
      assign in_wait_req[j] = valid_q[j] & (entry_set[10*j +: 10] == in_set);
    end
    for (j = 0; j < 16; j = j + 1) begin : gen_wait_vic
      assign in_wait_vic[j] = (vic_entry_valid[j] & (vic_entry_set[10*j +: 10] == in_set)) | (vic_same & vic_tail[j]);
    end
  endgenerate

  // a victim accepted at the same edge is older
  assign vic_same = vic_accept & (vic_set == in_set);
  assign vic_write = vic_tail & {16{vic_accept}};

  // a tag writer stays pending for the cycle after its issue
  assign req_pending = valid_q | req_hold;
  assign vic_pending = vic_entry_valid | vic_hold;

  // slot allocation
  assign free_now = ~valid_q;
  assign free_after = ~valid_q & ~alloc_q;
  assign first_now = lowest(free_now);
  assign first_after = lowest(free_after);
  assign candidate = accept ? first_after : first_now;
  assign candidate_any = accept ? |free_after : |free_now;
  assign alloc_next = candidate_any ? candidate : grant;
  assign write = alloc_q & {DEPTH{accept}};

  always @(posedge clk) begin
    if (rst) begin
      valid_q <= {DEPTH{1'b0}};
      alloc_q <= ONE;
      ready_q <= 1'b0;
    end else begin
      valid_q <= (valid_q | write) & ~grant;
      alloc_q <= alloc_next;
      ready_q <= open_next & (candidate_any | granted);
    end
  end

  assign entry_valid = valid_q;
  assign entry_write = write;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
      wire             entry_clk;
      reg  [93:0]      data_q;
      reg  [DEPTH-1:0] wait_req_q;
      reg  [15:0]      wait_vic_q;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write[i]),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= incoming;
      end

      always @(posedge clk) begin
        if (write[i]) begin
          wait_req_q <= in_wait_req;
          wait_vic_q <= in_wait_vic;
        end else begin
          wait_req_q <= wait_req_q & ~write;
          wait_vic_q <= wait_vic_q & ~vic_write;
        end
      end

      assign entry_data[94*i +: 94] = data_q;
      assign entry_set[10*i +: 10] = data_q[12:3];
      assign entry_class[3*i +: 3] = data_q[2:0];
      assign entry_ready[i] = valid_q[i] & ~|(wait_req_q & req_pending) & ~|(wait_vic_q & vic_pending);
      assign entry_older[DEPTH*i + i] = 1'b0;

      // age matrix with one flop per pair, set when j is older than i
      for (j = i + 1; j < DEPTH; j = j + 1) begin : gen_age
        reg older_q;

        always @(posedge clk) begin
          if (write[i]) begin
            older_q <= 1'b1;
          end else if (write[j]) begin
            older_q <= 1'b0;
          end
        end

        assign entry_older[DEPTH*i + j] = older_q;
        assign entry_older[DEPTH*j + i] = ~older_q;
      end
    end
  endgenerate

  // the issued entry is read in the cycle after its pick, before the slot can be written again
  always @(posedge clk) begin
    issued_q <= grant;
  end

  always @(*) begin
    issued_select = 84'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      issued_select = issued_select | ({entry_data[94*k+13 +: 81], entry_data[94*k +: 3]} & {84{issued_q[k]}});
    end
  end

  assign issued_data = issued_select;

endmodule
