`timescale 1ps/1ps

`ifndef DUTY_DUT
`define DUTY_DUT bench.dut
`endif

module macro_duty_top;

  llc_tag_tb bench ();

  // gate state per bank, as the ICG latch sees it before each rising edge
  logic [3:0] tag_open [4];
  logic       repl_open [4];
  wire [63:0] tag_pulses [4][4];
  wire [63:0] repl_pulses [4];

  genvar b;
  genvar m;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      for (m = 0; m < 4; m = m + 1) begin : gen_tag
        longint pulses = 0;

        assign tag_open[b][m] = `DUTY_DUT.gen_bank[b].u_bank.gen_tag_macro[m].u_gate_macro.enable
                              | `DUTY_DUT.gen_bank[b].u_bank.gen_tag_macro[m].u_gate_macro.reset
                              | `DUTY_DUT.gen_bank[b].u_bank.gen_tag_macro[m].u_gate_macro.test_enable;

        always @(posedge `DUTY_DUT.gen_bank[b].u_bank.gen_tag_macro[m].u_gate_macro.gated_clk)
          pulses++;

        assign tag_pulses[b][m] = pulses;
      end

      longint pulses = 0;

      assign repl_open[b] = `DUTY_DUT.gen_bank[b].u_bank.u_gate_repl.enable
                          | `DUTY_DUT.gen_bank[b].u_bank.u_gate_repl.reset
                          | `DUTY_DUT.gen_bank[b].u_bank.u_gate_repl.test_enable;

      always @(posedge `DUTY_DUT.gen_bank[b].u_bank.u_gate_repl.gated_clk)
        pulses++;

      assign repl_pulses[b] = pulses;
    end
  endgenerate

  // counts for the whole run and for the part after the init sweep
  longint edges [2] = '{default: 0};
  longint tag_edges [2][4] = '{default: '{default: 0}};
  longint repl_edges [2][4] = '{default: '{default: 0}};
  longint init_edges = 0;
  bit     init_seen = 1'b0;
  bit     init_done = 1'b0;
  int     trace = 0;

  initial begin : open_trace
    string name;
    if ($value$plusargs("duty_trace=%s", name)) begin
      trace = $fopen(name, "w");
      if (trace == 0)
        $display("macro_duty: FAIL, cannot write %s", name);
    end
  end

  always @(posedge bench.clk_core) begin : count
    if (init_seen && !`DUTY_DUT.init_write)
      init_done = 1'b1;
    if (`DUTY_DUT.init_write) begin
      init_seen = 1'b1;
      init_edges++;
    end

    for (int window = 0; window < 2; window++) begin
      if (window == 0 || init_done) begin
        edges[window]++;
        for (int bank = 0; bank < 4; bank++) begin
          tag_edges[window][bank] += $countones(tag_open[bank]);
          repl_edges[window][bank] += repl_open[bank];
        end
      end
    end

    // edge time in ps and the open gates of each bank
    if (trace != 0) begin
      $fwrite(trace, "%0d", $time);
      for (int bank = 0; bank < 4; bank++)
        $fwrite(trace, " %0d %0d", $countones(tag_open[bank]), repl_open[bank]);
      $fwrite(trace, "\n");
    end
  end

  function automatic string duty(longint count, longint total);
    return $sformatf("%.4f", real'(count) / real'(total));
  endfunction

  final begin : report
    string window_name [2];
    longint tag_sum;
    longint repl_sum;
    int mismatches;
    window_name[0] = "";
    window_name[1] = "after init ";

    if (trace != 0)
      $fclose(trace);

    // the gated clocks themselves must agree with the sampled enables
    mismatches = 0;
    for (int bank = 0; bank < 4; bank++) begin
      tag_sum = 0;
      for (int macro = 0; macro < 4; macro++)
        tag_sum += tag_pulses[bank][macro];
      if (tag_sum != tag_edges[0][bank] || repl_pulses[bank] != repl_edges[0][bank]) begin
        $display("macro_duty: FAIL, bank %0d gated clocks pulse %0d tag and %0d repl times, enables give %0d and %0d",
                 bank, tag_sum, repl_pulses[bank], tag_edges[0][bank], repl_edges[0][bank]);
        mismatches++;
      end
    end
    if (mismatches == 0)
      $display("macro_duty: gated clock pulses match the enables");
    $display("macro_duty: init edges %0d", init_edges);

    // tag duty is over the four macros of a bank
    for (int window = 0; window < 2; window++) begin
      if (edges[window] == 0) begin
        $display("macro_duty: FAIL, no %sedges counted", window_name[window]);
        continue;
      end
      tag_sum = 0;
      repl_sum = 0;
      for (int bank = 0; bank < 4; bank++) begin
        $display("macro_duty: %sbank %0d tag %s repl %s edges %0d", window_name[window], bank,
                 duty(tag_edges[window][bank], 4 * edges[window]), duty(repl_edges[window][bank], edges[window]),
                 edges[window]);
        tag_sum += tag_edges[window][bank];
        repl_sum += repl_edges[window][bank];
      end
      $display("macro_duty: %sblock tag %s repl %s edges %0d", window_name[window], duty(tag_sum, 16 * edges[window]),
               duty(repl_sum, 4 * edges[window]), edges[window]);
    end
  end

endmodule
