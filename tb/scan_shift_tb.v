`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_lengths.vh"

  localparam CHAINS = 16;
  localparam CYCLES = LONGEST + 64;
  localparam PERIOD = 10.0;

  reg         clock = 1'b0;
  reg  [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;

  // Both clocks come from one source because the shift runs them in phase.
  // No flop has an asynchronous reset, so the resets are simply held off.
  llc_tag dut (
    .clk_core    (clock),
    .rst_core_n  (1'b1),
    .clk_cfg     (clock),
    .rst_cfg_n   (1'b1),
    .req_valid   (1'b0),
    .req_data    (96'b0),
    .rsp_ready   (1'b0),
    .vic_valid   (1'b0),
    .vic_data    (64'b0),
    .dac_ready   (1'b0),
    .cfg_awvalid (1'b0),
    .cfg_awaddr  (12'b0),
    .cfg_wvalid  (1'b0),
    .cfg_wdata   (32'b0),
    .cfg_wstrb   (4'b0),
    .cfg_bready  (1'b0),
    .cfg_arvalid (1'b0),
    .cfg_araddr  (12'b0),
    .cfg_rready  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  reg [15:0] stream [0:CYCLES-1];
  integer    out_mismatch [0:CHAINS-1];
  integer    flop_mismatch [0:CHAINS-1];
  integer    flop_cycle [0:CHAINS-1];
  integer    cycle;
  integer    chain;
  integer    seed;
  integer    failures;

  // the flop at a position holds the bit that entered that many edges ago, inverted once per stage
  task flop(input integer index, input integer position, input value);
    if (value !== (stream[cycle - position][index] ^ position[0])
        && (flop_mismatch[index] == 0 || position < flop_mismatch[index])) begin
      flop_mismatch[index] = position;
      flop_cycle[index] = cycle;
    end
  endtask

  task check_flops;
    begin
`include "scan_flops.vh"
    end
  endtask

  initial begin
    seed = 1009;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
      stream[cycle] = $random(seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      out_mismatch[chain] = -1;
      flop_mismatch[chain] = 0;
    end

    // inputs change while the clock is low, outputs are sampled just before the rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stream[cycle];
      #(0.4 * PERIOD);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= chain_length(chain) && out_mismatch[chain] < 0
            && scan_out[chain] !== (stream[cycle - chain_length(chain)][chain] ^ (chain_length(chain) % 2)))
          out_mismatch[chain] = cycle;
      if (cycle >= LONGEST)
        check_flops;
      #(0.1 * PERIOD) clock = 1'b1;
      #(0.5 * PERIOD) clock = 1'b0;
    end

    // one line a chain
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (out_mismatch[chain] < 0 && flop_mismatch[chain] == 0) begin
        $display("scan_shift: PASS chain %0d length %0d", chain, chain_length(chain));
      end else begin
        failures = failures + 1;
        $write("scan_shift: FAIL chain %0d length %0d", chain, chain_length(chain));
        if (out_mismatch[chain] >= 0)
          $write(" first mismatch at cycle %0d", out_mismatch[chain]);
        else
          $write(" scan_out matches");
        if (flop_mismatch[chain] > 0)
          $write(", flop %0d of the chain file wrong from cycle %0d", flop_mismatch[chain], flop_cycle[chain]);
        $write("\n");
      end
    end

    if (failures == 0)
      $display("scan_shift: PASS, %0d chains over %0d cycles", CHAINS, CYCLES);
    else
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
