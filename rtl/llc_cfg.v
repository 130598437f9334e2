module llc_cfg (
  input  wire         clk,
  input  wire         rst,
  input  wire         core_rst,
  input  wire         cfg_awvalid,
  output wire         cfg_awready,
  input  wire [11:0]  cfg_awaddr,
  input  wire         cfg_wvalid,
  output wire         cfg_wready,
  input  wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_wstrb,
  output wire         cfg_bvalid,
  input  wire         cfg_bready,
  output wire [1:0]   cfg_bresp,
  input  wire         cfg_arvalid,
  output wire         cfg_arready,
  input  wire [11:0]  cfg_araddr,
  output wire         cfg_rvalid,
  input  wire         cfg_rready,
  output wire [31:0]  cfg_rdata,
  output wire [1:0]   cfg_rresp,
  input  wire         init_done,
  input  wire [9:0]   selector,
  input  wire [3:0]   exponent,
  input  wire [31:0]  lfsr,
  input  wire         inject,
  input  wire [383:0] counters,
  output wire [3:0]   control,
  output wire         phase,
  output wire         write_valid,
  output wire [15:0]  write_select,
  output wire [31:0]  write_data,
  output wire [3:0]   write_strb
);

  reg         core_rst_q;
  reg         phase_q;
  reg  [3:0]  control_q;

  reg         aw_ready_q;
  reg         w_ready_q;
  reg         aw_held_q;
  reg         w_held_q;
  reg  [11:0] aw_addr_q;
  reg  [31:0] w_data_q;
  reg  [3:0]  w_strb_q;
  reg         b_valid_q;
  reg  [1:0]  b_resp_q;
  reg         ar_ready_q;
  reg         r_valid_q;
  reg  [31:0] r_data_q;
  reg  [1:0]  r_resp_q;

  reg         write_valid_q;
  reg  [15:0] write_select_q;
  reg  [31:0] write_data_q;
  reg  [3:0]  write_strb_q;

  wire        port_closed;
  wire        aw_take;
  wire        w_take;
  wire        fire;
  wire        aw_held_next;
  wire        w_held_next;
  wire        b_valid_next;
  wire [11:0] write_address;
  wire [31:0] data;
  wire [3:0]  strb;
  wire [15:0] core_select;
  wire        write_known;
  wire        ar_take;
  wire        r_valid_next;

  reg  [31:0] read_value;
  reg         read_known;

  // The registers live in both domains, so either reset closes the port. An access that was accepted before a
  // core reset still gets its response, so only the configuration reset clears the channels.
  always @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  assign port_closed = rst | core_rst_q;

  // clk_cfg phase for the core side
  always @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign phase = phase_q;

  // write channel, address and data in either order, one write at a time
  assign cfg_awready = aw_ready_q & ~port_closed;
  assign cfg_wready = w_ready_q & ~port_closed;
  assign cfg_bvalid = b_valid_q & ~rst;
  assign cfg_bresp = b_resp_q;

  assign aw_take = cfg_awvalid & cfg_awready;
  assign w_take = cfg_wvalid & cfg_wready;
  assign fire = (aw_held_q | aw_take) & (w_held_q | w_take);
  assign aw_held_next = (aw_held_q | aw_take) & ~fire;
  assign w_held_next = (w_held_q | w_take) & ~fire;
  assign b_valid_next = fire | (b_valid_q & ~cfg_bready);

  assign write_address = aw_held_q ? aw_addr_q : cfg_awaddr;
  assign data = w_held_q ? w_data_q : cfg_wdata;
  assign strb = w_held_q ? w_strb_q : cfg_wstrb;

  // SELECTOR, EXPONENT, LFSR, PARITY_INJECT, then the counters
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : gen_core_select
      assign core_select[n] = (write_address == 12'h010 + 12'd4 * n);
    end
    for (n = 0; n < 12; n = n + 1) begin : gen_counter_select
      assign core_select[4+n] = (write_address == 12'h100 + 12'd4 * n);
    end
  endgenerate

  assign write_known = |core_select | (write_address == 12'h000) | (write_address == 12'h004) | (write_address == 12'h008);

  always @(posedge clk) begin
    if (rst) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      b_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      aw_ready_q <= ~aw_held_next & ~b_valid_next;
      w_ready_q <= ~w_held_next & ~b_valid_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      b_valid_q <= b_valid_next;
      write_valid_q <= fire & |core_select;
    end
  end

  always @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= cfg_awaddr;
    end
    if (w_take) begin
      w_data_q <= cfg_wdata;
      w_strb_q <= cfg_wstrb;
    end
    if (fire) begin
      b_resp_q <= write_known ? 2'b00 : 2'b10;
      write_select_q <= core_select;
      write_data_q <= data;
      write_strb_q <= strb;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      control_q <= 4'hC;
    end else if (fire & (write_address == 12'h004) & strb[0]) begin
      control_q <= data[3:0];
    end
  end

  assign control = control_q;
  assign write_valid = write_valid_q;
  assign write_select = write_select_q;
  assign write_data = write_data_q;
  assign write_strb = write_strb_q;

  // read channel
  assign cfg_arready = ar_ready_q & ~port_closed;
  assign cfg_rvalid = r_valid_q & ~rst;
  assign cfg_rdata = r_data_q;
  assign cfg_rresp = r_resp_q;

  assign ar_take = cfg_arvalid & cfg_arready;
  assign r_valid_next = ar_take | (r_valid_q & ~cfg_rready);

  always @(*) begin
    read_known = 1'b1;
    case (cfg_araddr)
      12'h000: read_value = 32'h4C54_0102;
      12'h004: read_value = {28'd0, control_q};
      12'h008: read_value = {31'd0, init_done};
      12'h010: read_value = {22'd0, selector};
      12'h014: read_value = {28'd0, exponent};
      12'h018: read_value = lfsr;
      12'h01C: read_value = {31'd0, inject};
      12'h100: read_value = counters[31:0];
      12'h104: read_value = counters[63:32];
      12'h108: read_value = counters[95:64];
      12'h10C: read_value = counters[127:96];
      12'h110: read_value = counters[159:128];
      12'h114: read_value = counters[191:160];
      12'h118: read_value = counters[223:192];
      12'h11C: read_value = counters[255:224];
      12'h120: read_value = counters[287:256];
      12'h124: read_value = counters[319:288];
      12'h128: read_value = counters[351:320];
      12'h12C: read_value = counters[383:352];
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      ar_ready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      ar_ready_q <= ~r_valid_next;
      r_valid_q <= r_valid_next;
    end
  end

  always @(posedge clk) begin
    if (ar_take) begin
      r_data_q <= read_value;
      r_resp_q <= read_known ? 2'b00 : 2'b10;
    end
  end

endmodule
