module llc_tag #(
  parameter REQ_QUEUE_DEPTH = 32
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_cfg,
  input  wire         rst_cfg_n,
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [95:0]  req_data,
  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire [63:0]  rsp_data,
  input  wire         vic_valid,
  output wire         vic_ready,
  input  wire [63:0]  vic_data,
  output wire         dac_valid,
  input  wire         dac_ready,
  output wire [23:0]  dac_data,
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
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  localparam DEPTH = REQ_QUEUE_DEPTH;

  wire                   rst_core;
  wire                   rst_cfg;

  wire [DEPTH-1:0]       req_entry_write;
  wire [DEPTH-1:0]       req_entry_valid;
  wire [DEPTH*10-1:0]    req_entry_set;
  wire [DEPTH-1:0]       req_entry_ready;
  wire [DEPTH*DEPTH-1:0] req_entry_older;
  wire [DEPTH*3-1:0]     req_entry_class;
  wire [83:0]            req_issued_data;

  wire                   vic_accept;
  wire [15:0]            vic_tail;
  wire [15:0]            vic_entry_valid;
  wire [159:0]           vic_entry_set;
  wire [15:0]            vic_head;
  wire                   vic_head_ready;
  wire [9:0]             vic_head_set;
  wire [53:0]            vic_issued_data;
  wire                   vic_urgent;

  wire [DEPTH-1:0]       req_grant;
  wire                   req_issue;
  wire                   vic_issue;
  wire [DEPTH-1:0]       req_hold;
  wire [15:0]            vic_hold;
  wire                   init_write;
  wire [7:0]             init_row;
  wire                   init_done;
  wire                   open_next;
  wire [3:0]             issue_bank;
  wire [7:0]             issue_row;
  wire [26:0]            issue_tag;
  wire                   issue_victim;
  wire [2:0]             issue_class;
  wire                   issue_dirty;
  wire                   issue_shared;
  wire                   issue_parity;
  wire                   u_valid;
  wire                   u_victim;
  wire                   u_demand;
  wire [9:0]             r_set;
  wire [1:0]             r_policy;
  wire                   r_bypass_enable;
  wire [3:0]             o_bank;
  wire                   o_victim;
  wire [9:0]             o_set;
  wire [53:0]            o_payload;
  wire                   o_command;

  wire [1:0]             insert_value;
  wire                   next_follower;
  wire [9:0]             selector;
  wire                   static_miss;
  wire                   bimodal_miss;
  wire                   bypass_ok;
  wire                   next_bimodal_two;
  wire [3:0]             exponent;
  wire [31:0]            lfsr;
  wire                   inject;

  wire [3:0]             bank_hit;
  wire [3:0]             bank_effective;
  wire [3:0]             bank_ineffective;
  wire [3:0]             bank_target_write;
  wire [3:0]             result_hit;
  wire [15:0]            result_way;
  wire [11:0]            result_state;
  wire [3:0]             result_parity;
  wire [19:0]            result_fail_count;
  wire [7:0]             result_outcome;
  wire [3:0]             result_writeback;
  wire [107:0]           result_tag;
  wire [11:0]            result_command;
  wire [3:0]             result_effective;
  wire [3:0]             result_ineffective;

  wire                   rsp_pop;
  wire                   cmd_pop;
  wire                   cmd_release;
  wire [9:0]             out_events;
  wire [4:0]             parity_count;

  wire [3:0]             control;
  wire                   cfg_phase;
  wire                   write_valid;
  wire [15:0]            write_select;
  wire [31:0]            write_data;
  wire [3:0]             write_strb;
  wire [2:0]             register_write;
  wire [383:0]           counters;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  reset_sync u_reset_sync_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  reset_sync u_reset_sync_cfg (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  llc_req_queue #(
    .DEPTH           (DEPTH)
  ) u_req_queue (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .open_next       (open_next),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .vic_accept      (vic_accept),
    .vic_set         (vic_data[9:0]),
    .vic_tail        (vic_tail),
    .vic_entry_valid (vic_entry_valid),
    .vic_entry_set   (vic_entry_set),
    .grant           (req_grant),
    .granted         (req_issue),
    .req_hold        (req_hold),
    .vic_hold        (vic_hold),
    .entry_write     (req_entry_write),
    .entry_valid     (req_entry_valid),
    .entry_set       (req_entry_set),
    .entry_ready     (req_entry_ready),
    .entry_class     (req_entry_class),
    .entry_older     (req_entry_older),
    .issued_data     (req_issued_data)
  );

  llc_vic_queue #(
    .DEPTH (DEPTH)
  ) u_vic_queue (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .open_next       (open_next),
    .vic_valid       (vic_valid),
    .vic_ready       (vic_ready),
    .vic_data        (vic_data),
    .req_entry_valid (req_entry_valid),
    .req_entry_set   (req_entry_set),
    .req_write       (req_entry_write),
    .req_hold        (req_hold),
    .vic_hold        (vic_hold),
    .issue           (vic_issue),
    .accept          (vic_accept),
    .tail            (vic_tail),
    .entry_valid     (vic_entry_valid),
    .entry_set       (vic_entry_set),
    .head            (vic_head),
    .head_ready      (vic_head_ready),
    .head_set        (vic_head_set),
    .issued_data     (vic_issued_data),
    .urgent          (vic_urgent)
  );

  llc_arbiter #(
    .DEPTH           (DEPTH)
  ) u_arbiter (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .control         (control),
    .req_entry_ready (req_entry_ready),
    .req_entry_set   (req_entry_set),
    .req_entry_class (req_entry_class),
    .req_entry_older (req_entry_older),
    .req_issued_data (req_issued_data),
    .vic_head_ready  (vic_head_ready),
    .vic_head_set    (vic_head_set),
    .vic_head        (vic_head),
    .vic_issued_data (vic_issued_data),
    .vic_urgent      (vic_urgent),
    .rsp_pop         (rsp_pop),
    .cmd_pop         (cmd_pop),
    .cmd_release     (cmd_release),
    .req_grant       (req_grant),
    .req_issue       (req_issue),
    .vic_issue       (vic_issue),
    .req_hold        (req_hold),
    .vic_hold        (vic_hold),
    .init_write      (init_write),
    .init_row        (init_row),
    .init_done       (init_done),
    .open_next       (open_next),
    .issue_bank      (issue_bank),
    .issue_row       (issue_row),
    .issue_tag       (issue_tag),
    .issue_victim    (issue_victim),
    .issue_class     (issue_class),
    .issue_dirty     (issue_dirty),
    .issue_shared    (issue_shared),
    .issue_parity    (issue_parity),
    .u_valid         (u_valid),
    .u_victim        (u_victim),
    .u_demand        (u_demand),
    .r_set           (r_set),
    .r_policy        (r_policy),
    .r_bypass_enable (r_bypass_enable),
    .o_bank          (o_bank),
    .o_victim        (o_victim),
    .o_set           (o_set),
    .o_payload       (o_payload),
    .o_command       (o_command)
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      llc_bank u_bank (
        .clk                (clk_core),
        .rst                (rst_core),
        .scan_en            (scan_en),
        .init_write         (init_write),
        .init_row           (init_row),
        .issue_valid        (issue_bank[b]),
        .issue_row          (issue_row),
        .issue_tag          (issue_tag),
        .issue_victim       (issue_victim),
        .issue_class        (issue_class),
        .issue_dirty        (issue_dirty),
        .issue_shared       (issue_shared),
        .issue_parity       (issue_parity),
        .insert_value       (insert_value),
        .bypass_ok          (bypass_ok),
        .inject             (inject),
        .u_hit              (bank_hit[b]),
        .u_effective        (bank_effective[b]),
        .u_ineffective      (bank_ineffective[b]),
        .u_target_write     (bank_target_write[b]),
        .result_hit         (result_hit[b]),
        .result_way         (result_way[4*b +: 4]),
        .result_state       (result_state[3*b +: 3]),
        .result_parity      (result_parity[b]),
        .result_fail_count  (result_fail_count[5*b +: 5]),
        .result_outcome     (result_outcome[2*b +: 2]),
        .result_writeback   (result_writeback[b]),
        .result_tag         (result_tag[27*b +: 27]),
        .result_command     (result_command[3*b +: 3]),
        .result_effective   (result_effective[b]),
        .result_ineffective (result_ineffective[b])
      );
    end
  endgenerate

  llc_repl_select u_repl_select (
    .clk              (clk_core),
    .rst              (rst_core),
    .u_valid          (u_valid),
    .u_demand         (u_demand),
    .r_set            (r_set),
    .r_policy         (r_policy),
    .bank_hit         (bank_hit),
    .next_bimodal_two (next_bimodal_two),
    .write_enable     (register_write[0]),
    .write_data       (write_data[9:0]),
    .write_strb       (write_strb[1:0]),
    .insert_value     (insert_value),
    .next_follower    (next_follower),
    .selector         (selector),
    .static_miss      (static_miss),
    .bimodal_miss     (bimodal_miss)
  );

  llc_bypass u_bypass (
    .clk                (clk_core),
    .rst                (rst_core),
    .u_valid            (u_valid),
    .u_victim           (u_victim),
    .next_bypass_enable (r_bypass_enable),
    .next_follower      (next_follower),
    .bank_hit           (bank_hit),
    .bank_effective     (bank_effective),
    .bank_ineffective   (bank_ineffective),
    .exponent_write     (register_write[1]),
    .lfsr_write         (register_write[2]),
    .write_data         (write_data),
    .write_strb         (write_strb),
    .bypass_ok          (bypass_ok),
    .next_bimodal_two   (next_bimodal_two),
    .exponent           (exponent),
    .lfsr               (lfsr)
  );

  llc_out u_out (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .o_bank             (o_bank),
    .o_victim           (o_victim),
    .o_set              (o_set),
    .o_payload          (o_payload),
    .o_command          (o_command),
    .result_hit         (result_hit),
    .result_way         (result_way),
    .result_state       (result_state),
    .result_parity      (result_parity),
    .result_fail_count  (result_fail_count),
    .result_outcome     (result_outcome),
    .result_writeback   (result_writeback),
    .result_tag         (result_tag),
    .result_command     (result_command),
    .result_effective   (result_effective),
    .result_ineffective (result_ineffective),
    .rsp_ready          (rsp_ready),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .dac_ready          (dac_ready),
    .dac_valid          (dac_valid),
    .dac_data           (dac_data),
    .rsp_pop            (rsp_pop),
    .cmd_pop            (cmd_pop),
    .cmd_release        (cmd_release),
    .events             (out_events),
    .parity_count       (parity_count)
  );

  llc_counters u_counters (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .cfg_phase         (cfg_phase),
    .write_valid       (write_valid),
    .write_select      (write_select),
    .write_data        (write_data[0]),
    .write_strb        (write_strb[0]),
    .events            ({bimodal_miss, static_miss, out_events}),
    .parity_count      (parity_count),
    .bank_target_write (bank_target_write),
    .register_write    (register_write),
    .inject            (inject),
    .counters          (counters)
  );

  llc_cfg u_cfg (
    .clk          (clk_cfg),
    .rst          (rst_cfg),
    .core_rst     (rst_core),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   (cfg_awaddr),
    .cfg_wvalid   (cfg_wvalid),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (cfg_bready),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (cfg_arvalid),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   (cfg_araddr),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (cfg_rready),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .init_done    (init_done),
    .selector     (selector),
    .exponent     (exponent),
    .lfsr         (lfsr),
    .inject       (inject),
    .counters     (counters),
    .control      (control),
    .phase        (cfg_phase),
    .write_valid  (write_valid),
    .write_select (write_select),
    .write_data   (write_data),
    .write_strb   (write_strb)
  );

endmodule
