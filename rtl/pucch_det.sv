// PUCCH format 0 detector for two cells with 64 antennas each.
module pucch_det #(
  parameter int NUM_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [191:0] ing_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [287:0] eg_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst;
  logic apb_rst;

  pucch_rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (scan_mode),
    .rst_out   (rst)
  );

  pucch_rst_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (scan_mode),
    .rst_out   (apb_rst)
  );

  // REGISTER ACCESS
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  pucch_apb_bridge u_bridge (
    .pclk        (pclk),
    .apb_rst     (apb_rst),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  logic         enable;
  logic [1:0]   commit_pending;
  logic [1:0]   commit_apply;
  logic         desc_error;
  logic         orphan;
  logic [1:0]   profile_sat;
  logic         idle;
  logic [1:0]   cfg_bypass;
  logic [575:0] cfg_coef_a;
  logic [575:0] cfg_coef_b;
  logic [31:0]  cfg_threshold;
  logic [35:0]  cfg_noise_floor;
  logic [1:0]   profile_clear;
  logic         snap_req;
  logic         snap_cell;
  logic [5:0]   snap_antenna;
  logic         snap_done;
  logic [251:0] snap_data;

  pucch_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .commit_apply    (commit_apply),
    .desc_error      (desc_error),
    .orphan          (orphan),
    .profile_sat     (profile_sat),
    .idle            (idle),
    .snap_done       (snap_done),
    .snap_data       (snap_data),
    .enable          (enable),
    .commit_pending  (commit_pending),
    .cfg_bypass      (cfg_bypass),
    .cfg_coef_a      (cfg_coef_a),
    .cfg_coef_b      (cfg_coef_b),
    .cfg_threshold   (cfg_threshold),
    .cfg_noise_floor (cfg_noise_floor),
    .profile_clear   (profile_clear),
    .snap_req        (snap_req),
    .snap_cell       (snap_cell),
    .snap_antenna    (snap_antenna)
  );

  // INGRESS BANKS
  logic         rd_en;
  logic         rd_bank;
  logic [7:0]   rd_addr;
  logic [1:0]   bank_release;
  logic [1:0]   bank_full;
  logic [63:0]  bank_desc_a;
  logic [63:0]  bank_desc_b;
  logic [1:0]   bank_ok;
  logic         bank_a_ce;
  logic         bank_a_we;
  logic [7:0]   bank_a_addr;
  logic [191:0] bank_a_wdata;
  logic [191:0] bank_a_rdata;
  logic         bank_b_ce;
  logic         bank_b_we;
  logic [7:0]   bank_b_addr;
  logic [191:0] bank_b_wdata;
  logic [191:0] bank_b_rdata;

  pucch_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .enable       (enable),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .bank_release (bank_release),
    .bank_full    (bank_full),
    .bank_desc_a  (bank_desc_a),
    .bank_desc_b  (bank_desc_b),
    .bank_ok      (bank_ok),
    .bank_a_ce    (bank_a_ce),
    .bank_a_we    (bank_a_we),
    .bank_a_addr  (bank_a_addr),
    .bank_a_wdata (bank_a_wdata),
    .bank_b_ce    (bank_b_ce),
    .bank_b_we    (bank_b_we),
    .bank_b_addr  (bank_b_addr),
    .bank_b_wdata (bank_b_wdata)
  );

  pucch_sram_256x64 u_bank_a0 (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (bank_a_wdata[63:0]),
    .rdata (bank_a_rdata[63:0])
  );

  pucch_sram_256x64 u_bank_a1 (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (bank_a_wdata[127:64]),
    .rdata (bank_a_rdata[127:64])
  );

  pucch_sram_256x64 u_bank_a2 (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (bank_a_wdata[191:128]),
    .rdata (bank_a_rdata[191:128])
  );

  pucch_sram_256x64 u_bank_b0 (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (bank_b_wdata[63:0]),
    .rdata (bank_b_rdata[63:0])
  );

  pucch_sram_256x64 u_bank_b1 (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (bank_b_wdata[127:64]),
    .rdata (bank_b_rdata[127:64])
  );

  pucch_sram_256x64 u_bank_b2 (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (bank_b_wdata[191:128]),
    .rdata (bank_b_rdata[191:128])
  );

  // SCHEDULER
  logic                 slot_free;
  logic                 detect_busy;
  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES-1:0] issue_valid;
  logic                 issue_cell;
  logic [4:0]           issue_rb;
  logic [5:0]           issue_antenna;
  logic [4:0]           issue_u;
  logic [3:0]           issue_ncs;
  logic                 issue_first;
  logic                 issue_last;
  logic [191:0]         bank_rdata;
  logic                 rb_start;
  logic                 rb_cell;
  logic [4:0]           rb_num;
  logic [11:0]          rb_mask;
  logic                 rb_first_symbol;
  logic                 rb_last_symbol;
  logic                 reject;
  logic                 reject_cell;
  logic [4:0]           reject_rb;
  logic                 reject_two;

  pucch_sched #(
    .NUM_LANES (NUM_LANES)
  ) u_sched (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bank_full       (bank_full),
    .bank_desc_a     (bank_desc_a),
    .bank_desc_b     (bank_desc_b),
    .bank_ok         (bank_ok),
    .bank_rdata_a    (bank_a_rdata),
    .bank_rdata_b    (bank_b_rdata),
    .slot_free       (slot_free),
    .detect_busy     (detect_busy),
    .lane_busy       (lane_busy),
    .commit_pending  (commit_pending),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .bank_release    (bank_release),
    .issue_valid     (issue_valid),
    .issue_cell      (issue_cell),
    .issue_rb        (issue_rb),
    .issue_antenna   (issue_antenna),
    .issue_u         (issue_u),
    .issue_ncs       (issue_ncs),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .bank_rdata      (bank_rdata),
    .rb_start        (rb_start),
    .rb_cell         (rb_cell),
    .rb_num          (rb_num),
    .rb_mask         (rb_mask),
    .rb_first_symbol (rb_first_symbol),
    .rb_last_symbol  (rb_last_symbol),
    .reject          (reject),
    .reject_cell     (reject_cell),
    .reject_rb       (reject_rb),
    .reject_two      (reject_two),
    .commit_apply    (commit_apply),
    .desc_error      (desc_error),
    .idle            (idle)
  );

  // LANES
  logic [NUM_LANES-1:0]     prof_valid;
  logic [NUM_LANES-1:0]     prof_cell;
  logic [6*NUM_LANES-1:0]   prof_antenna;
  logic [168*NUM_LANES-1:0] prof_incr;
  logic [NUM_LANES-1:0]     sum_valid;
  logic [NUM_LANES-1:0]     sum_cell;
  logic [5*NUM_LANES-1:0]   sum_rb;
  logic [252*NUM_LANES-1:0] sum_data;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lanes
    pucch_lane #(
      .LANE      (l),
      .NUM_LANES (NUM_LANES)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid[l]),
      .issue_cell    (issue_cell),
      .issue_rb      (issue_rb),
      .issue_antenna (issue_antenna),
      .issue_u       (issue_u),
      .issue_ncs     (issue_ncs),
      .issue_first   (issue_first),
      .issue_last    (issue_last),
      .bank_rdata    (bank_rdata),
      .cfg_bypass    (cfg_bypass),
      .cfg_coef_a    (cfg_coef_a),
      .cfg_coef_b    (cfg_coef_b),
      .prof_valid    (prof_valid[l]),
      .prof_cell     (prof_cell[l]),
      .prof_antenna  (prof_antenna[6*l +: 6]),
      .prof_incr     (prof_incr[168*l +: 168]),
      .sum_valid     (sum_valid[l]),
      .sum_cell      (sum_cell[l]),
      .sum_rb        (sum_rb[5*l +: 5]),
      .sum_data      (sum_data[252*l +: 252]),
      .busy          (lane_busy[l])
    );
  end

  // DELAY PROFILE
  pucch_profile #(
    .NUM_LANES (NUM_LANES)
  ) u_profile (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .prof_valid   (prof_valid),
    .prof_cell    (prof_cell),
    .prof_antenna (prof_antenna),
    .prof_incr    (prof_incr),
    .clear        (profile_clear),
    .snap_req     (snap_req),
    .snap_cell    (snap_cell),
    .snap_antenna (snap_antenna),
    .snap_done    (snap_done),
    .snap_data    (snap_data),
    .sat          (profile_sat)
  );

  // DETECTION
  pucch_detect #(
    .NUM_LANES (NUM_LANES)
  ) u_detect (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sum_valid       (sum_valid),
    .sum_cell        (sum_cell),
    .sum_rb          (sum_rb),
    .sum_data        (sum_data),
    .rb_start        (rb_start),
    .rb_cell         (rb_cell),
    .rb_num          (rb_num),
    .rb_mask         (rb_mask),
    .rb_first_symbol (rb_first_symbol),
    .rb_last_symbol  (rb_last_symbol),
    .reject          (reject),
    .reject_cell     (reject_cell),
    .reject_rb       (reject_rb),
    .reject_two      (reject_two),
    .cfg_threshold   (cfg_threshold),
    .cfg_noise_floor (cfg_noise_floor),
    .eg_ready        (eg_ready),
    .slot_free       (slot_free),
    .busy            (detect_busy),
    .orphan          (orphan),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data)
  );

  // SCAN
  // Chains are stitched after synthesis, so the chain outputs stand low here.
  assign scan_out = 8'd0;

endmodule
