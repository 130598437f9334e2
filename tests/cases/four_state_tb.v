`timescale 1ns/1ps

module four_state_tb;

  // A stitched netlist drives scan_out from the last flop of each chain, which may hold payload, so a netlist
  // run counts its unknown samples without failing on them.
  parameter SCAN_OUT_KNOWN = 1;

  localparam RESET_CFG_CYCLES = 6;
  localparam CHECK_CYCLES = 600;

  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg checking = 1'b0;

  wire        req_ready;
  wire        rsp_valid;
  wire [63:0] rsp_data;
  wire        vic_ready;
  wire        dac_valid;
  wire [23:0] dac_data;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire [1:0]  cfg_bresp;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire [15:0] scan_out;

  wire [8:0] control = {req_ready, vic_ready, rsp_valid, dac_valid, cfg_awready, cfg_wready, cfg_bvalid,
                        cfg_arready, cfg_rvalid};

  integer cycle = 0;
  integer failures = 0;
  integer scan_out_unknown = 0;

  // clk_cfg rises with every other clk_core rising edge
  always #0.625 clk_core = ~clk_core;

  initial begin
    #0.625;
    forever begin
      clk_cfg = ~clk_cfg;
      #1.25;
    end
  end

  llc_tag dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_data    (96'd0),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (1'b1),
    .rsp_data    (rsp_data),
    .vic_valid   (1'b0),
    .vic_ready   (vic_ready),
    .vic_data    (64'd0),
    .dac_valid   (dac_valid),
    .dac_ready   (1'b1),
    .dac_data    (dac_data),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (12'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (12'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // the two-flop synchronizers need two edges before their output is known
  initial begin
    repeat (2) @(posedge clk_cfg);
    @(negedge clk_core);
    checking = 1'b1;
    repeat (RESET_CFG_CYCLES - 2) @(posedge clk_cfg);
    rst_core_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);
  end

  // sampled between edges of both clocks
  always @(negedge clk_core) begin
    if (checking) begin
      if (^control === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("four_state: cycle %0d rst_n %b%b: unknown control output req_ready=%b vic_ready=%b rsp_valid=%b dac_valid=%b cfg_awready=%b cfg_wready=%b cfg_bvalid=%b cfg_arready=%b cfg_rvalid=%b",
                   cycle, rst_core_n, rst_cfg_n, req_ready, vic_ready, rsp_valid, dac_valid, cfg_awready,
                   cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid);
      end
      if (^scan_out === 1'bx) begin
        scan_out_unknown = scan_out_unknown + 1;
        if (SCAN_OUT_KNOWN) begin
          failures = failures + 1;
          if (failures <= 10)
            $display("four_state: cycle %0d: unknown scan_out %b", cycle, scan_out);
        end
      end
      cycle = cycle + 1;
    end
  end

  initial begin
    wait (rst_core_n);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    if (!SCAN_OUT_KNOWN)
      $display("four_state: note, scan_out unknown in %0d of %0d samples (last value %b), not judged",
               scan_out_unknown, cycle, scan_out);
    if (failures == 0) begin
      if (SCAN_OUT_KNOWN)
        $display("four_state: PASS, control outputs and scan_out known over %0d clk_core cycles", cycle);
      else
        $display("four_state: PASS, control outputs known over %0d clk_core cycles", cycle);
      $finish;
    end
    $display("four_state: FAIL, %0d unknown samples over %0d clk_core cycles", failures, cycle);
    $fatal(1);
  end

endmodule
