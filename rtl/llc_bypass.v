module llc_bypass (
  input  wire        clk,
  input  wire        rst,
  input  wire        u_valid,
  input  wire        u_victim,
  input  wire        next_bypass_enable,
  input  wire        next_follower,
  input  wire [3:0]  bank_hit,
  input  wire [3:0]  bank_effective,
  input  wire [3:0]  bank_ineffective,
  input  wire        exponent_write,
  input  wire        lfsr_write,
  input  wire [31:0] write_data,
  input  wire [3:0]  write_strb,
  output wire        bypass_ok,
  output wire        next_bimodal_two,
  output wire [3:0]  exponent,
  output wire [31:0] lfsr
);

  // state bits feeding bit index after 32 steps of next = {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]}
  function [31:0] taps;
    input integer index;
    reg   [1023:0] columns;
    integer        n;
    begin
      for (n = 0; n < 32; n = n + 1) begin
        columns[32*n +: 32] = 32'd1 << n;
      end
      for (n = 0; n < 32; n = n + 1) begin
        columns = {columns[991:0], columns[1023:992] ^ columns[703:672] ^ columns[63:32] ^ columns[31:0]};
      end
      taps = columns[32*index +: 32];
    end
  endfunction

  // the exponent is kept as a thermometer (bit i set while e > i), so the draw is a single and-or
  reg  [14:0] draw_mask_q;
  reg  [31:0] lfsr_q;
  reg         bypass_ok_q;
  reg  [14:0] mask_next;
  reg  [31:0] lfsr_next;

  wire        victim_miss;
  wire [3:0]  exponent_written;
  wire [14:0] mask_written;
  wire [31:0] lfsr_written;
  wire [31:0] lfsr_advanced;

  genvar i;

  // one xor tree for each bit of the 32-step advance
  generate
    for (i = 0; i < 32; i = i + 1) begin : gen_advance
      localparam [31:0] TAPS = taps(i);

      assign lfsr_advanced[i] = ^(lfsr_q & TAPS);
    end
  endgenerate

  // bypass with probability 2^-e, drawn ahead for the op entering U from the values it will see
  assign bypass_ok = bypass_ok_q;

  // bimodal insertion uses 2 when bits 31:27 are zero
  assign next_bimodal_two = (lfsr_next[31:27] == 5'd0);

  assign victim_miss = u_valid & u_victim & ~|bank_hit;

  assign exponent_written = (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];

  generate
    for (i = 0; i < 15; i = i + 1) begin : gen_mask
      assign mask_written[i] = write_strb[0] ? (exponent_written > i) : draw_mask_q[i];
    end
  endgenerate
  assign lfsr_written = {write_strb[3] ? write_data[31:24] : lfsr_q[31:24],
                         write_strb[2] ? write_data[23:16] : lfsr_q[23:16],
                         write_strb[1] ? write_data[15:8] : lfsr_q[15:8],
                         write_strb[0] ? write_data[7:0] : lfsr_q[7:0]};

  always @(*) begin
    if (rst) begin
      mask_next = 15'h003F;
    end else if (exponent_write) begin
      mask_next = mask_written;
    end else if (|bank_effective & draw_mask_q[1]) begin
      mask_next = {1'b0, draw_mask_q[14:1]};
    end else if (|bank_ineffective & ~draw_mask_q[14]) begin
      mask_next = {draw_mask_q[13:0], 1'b1};
    end else begin
      mask_next = draw_mask_q;
    end
  end

  always @(*) begin
    if (rst) begin
      lfsr_next = 32'h1D87_2B41;
    end else if (lfsr_write) begin
      lfsr_next = (lfsr_written == 32'd0) ? 32'd1 : lfsr_written;
    end else if (victim_miss) begin
      lfsr_next = lfsr_advanced;
    end else begin
      lfsr_next = lfsr_q;
    end
  end

  always @(posedge clk) begin
    draw_mask_q <= mask_next;
    lfsr_q <= lfsr_next;
    bypass_ok_q <= next_bypass_enable & next_follower & ~|(lfsr_next[14:0] & mask_next);
  end

  // count of ones in the thermometer
  assign exponent = {draw_mask_q[7], ^(draw_mask_q & 15'h0888), ^(draw_mask_q & 15'h2AAA), ^draw_mask_q};
  assign lfsr = lfsr_q;

endmodule
