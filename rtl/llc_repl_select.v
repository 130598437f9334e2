module llc_repl_select (
  input  wire        clk,
  input  wire        rst,
  input  wire        u_valid,
  input  wire        u_demand,
  input  wire [9:0]  r_set,
  input  wire [1:0]  r_policy,
  input  wire [3:0]  bank_hit,
  input  wire        next_bimodal_two,
  input  wire        write_enable,
  input  wire [9:0]  write_data,
  input  wire [1:0]  write_strb,
  output wire [1:0]  insert_value,
  output wire        next_follower,
  output wire [9:0]  selector,
  output reg         static_miss,
  output reg         bimodal_miss
);

  reg  [9:0] selector_q;
  reg  [9:0] selector_next;
  reg  [1:0] insert_value_q;
  reg        static_leader;
  reg        bimodal_leader;

  wire       next_static;
  wire       next_bimodal;
  wire       use_bimodal;
  wire       demand_miss;
  wire [9:0] written;

  // leader sets of the op entering U
  assign next_static = (r_set[9:5] == r_set[4:0]);
  assign next_bimodal = (r_set[9:5] == ~r_set[4:0]);
  assign next_follower = ~next_static & ~next_bimodal;

  // selector, moved by demand misses in leader sets
  assign demand_miss = u_valid & u_demand & ~|bank_hit;
  assign written = {write_strb[1] ? write_data[9:8] : selector_q[9:8], write_strb[0] ? write_data[7:0] : selector_q[7:0]};

  always @(*) begin
    if (rst) begin
      selector_next = 10'd512;
    end else if (write_enable) begin
      selector_next = written;
    end else if (demand_miss & static_leader & ~&selector_q) begin
      selector_next = selector_q + 10'd1;
    end else if (demand_miss & bimodal_leader & |selector_q) begin
      selector_next = selector_q - 10'd1;
    end else begin
      selector_next = selector_q;
    end
  end

  // insertion value for the op entering U, where policy 1 forces static, 2 bimodal, and the others follow the selector
  assign use_bimodal = (r_policy == 2'd2) | ((r_policy != 2'd1) & (next_bimodal | (next_follower & selector_next[9])));

  always @(posedge clk) begin
    selector_q <= selector_next;
    insert_value_q <= (use_bimodal & ~next_bimodal_two) ? 2'd3 : 2'd2;
    static_leader <= next_static;
    bimodal_leader <= next_bimodal;
  end

  assign insert_value = insert_value_q;
  assign selector = selector_q;

  // leader misses are counted with the response
  always @(posedge clk) begin
    if (rst) begin
      static_miss <= 1'b0;
      bimodal_miss <= 1'b0;
    end else begin
      static_miss <= demand_miss & static_leader;
      bimodal_miss <= demand_miss & bimodal_leader;
    end
  end

endmodule
