module llc_fifo #(
  parameter WIDTH = 64,
  parameter HOLD = 0
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire [4:0]       release_count,
  input  wire             out_ready,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  output wire             pop
);

  reg              head_valid_q;
  reg              offer_q;
  reg  [WIDTH-1:0] head_q;
  reg  [6:0]       read_q;
  reg  [6:0]       write_q;
  reg  [2:0]       count_q;

  wire             head_clk;
  wire             buffer_empty;
  wire             from_buffer;
  wire             from_push;
  wire             buffer_write;
  wire             head_load;
  wire [7*WIDTH-1:0] buffer_data;
  wire             head_valid_next;
  wire [WIDTH-1:0] head_next;
  wire             allow_next;
  reg  [WIDTH-1:0] buffer_out;
  integer          k;

  // the head register drives the port, seven more words wait behind it
  assign out_valid = offer_q & ~rst;
  assign out_data = head_q;
  assign pop = out_valid & out_ready;

  assign buffer_empty = (count_q == 3'd0);
  assign from_buffer = pop & ~buffer_empty;
  assign from_push = push & buffer_empty & (pop | ~head_valid_q);
  assign buffer_write = push & ~from_push;
  assign head_load = from_buffer | from_push;
  assign head_valid_next = head_load | (head_valid_q & ~pop);
  assign head_next = head_load ? (from_buffer ? buffer_out : push_data) : head_q;

  // with HOLD, the top five bits of a word hold the release count that it waits for
  generate
    if (HOLD) begin : gen_hold
      wire [4:0] distance;

      assign distance = release_count - head_next[WIDTH-1 -: 5];
      assign allow_next = ~distance[4];
    end else begin : gen_free
      assign allow_next = 1'b1;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      offer_q <= 1'b0;
      read_q <= 7'd1;
      write_q <= 7'd1;
      count_q <= 3'd0;
    end else begin
      head_valid_q <= head_valid_next;
      offer_q <= head_valid_next & allow_next;
      if (from_buffer) begin
        read_q <= {read_q[5:0], read_q[6]};
      end
      if (buffer_write) begin
        write_q <= {write_q[5:0], write_q[6]};
      end
      count_q <= count_q + {2'd0, buffer_write} - {2'd0, from_buffer};
    end
  end

  always @(*) begin
    buffer_out = {WIDTH{1'b0}};
    for (k = 0; k < 7; k = k + 1) begin
      buffer_out = buffer_out | (buffer_data[WIDTH*k +: WIDTH] & {WIDTH{read_q[k]}});
    end
  end

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_q <= head_next;
  end

  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : gen_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data_q;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (buffer_write & write_q[i]),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= push_data;
      end

      assign buffer_data[WIDTH*i +: WIDTH] = data_q;
    end
  endgenerate

endmodule
