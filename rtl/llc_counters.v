module llc_counters (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         cfg_phase,
  input  wire         write_valid,
  input  wire [15:0]  write_select,
  input  wire         write_data,
  input  wire         write_strb,
  input  wire [11:0]  events,
  input  wire [4:0]   parity_count,
  input  wire [3:0]   bank_target_write,
  output wire [2:0]   register_write,
  output wire         inject,
  output wire [383:0] counters
);

  reg  phase_q;
  reg  inject_q;
  wire write_apply;

  // a clk_cfg write acts on the first clk_core edge after the clk_cfg edge that took it
  always @(posedge clk) begin
    phase_q <= cfg_phase;
  end

  assign write_apply = write_valid & (phase_q ^ cfg_phase);
  assign register_write = write_select[2:0] & {3{write_apply}};

  // one-shot parity injection
  always @(posedge clk) begin
    if (rst) begin
      inject_q <= 1'b0;
    end else if (write_apply & write_select[3]) begin
      inject_q <= write_strb ? write_data : inject_q;
    end else if (|bank_target_write) begin
      inject_q <= 1'b0;
    end
  end

  assign inject = inject_q;

  // event counters
  genvar n;
  generate
    for (n = 0; n < 12; n = n + 1) begin : gen_counter
      wire        counter_clk;
      wire        clear;
      wire [31:0] count_next;
      reg  [31:0] count_q;

      assign clear = write_apply & write_select[4+n];

      // the gate opens only for an event or a clear, so the event is not in the adder
      if (n == 7) begin : gen_parity
        wire [5:0] low;

        assign low = {1'b0, count_q[4:0]} + {1'b0, parity_count};
        assign count_next = {low[5] ? count_q[31:5] + 27'd1 : count_q[31:5], low[4:0]};
      end else begin : gen_single
        assign count_next = count_q + 32'd1;
      end

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (events[n] | clear),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (rst | clear) begin
          count_q <= 32'd0;
        end else begin
          count_q <= count_next;
        end
      end

      assign counters[32*n +: 32] = count_q;
    end
  endgenerate

endmodule
