module m91_miter #(
  parameter int NUM_LANES = 2
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 scan_en,
  input logic [1:0]           bank_full,
  input logic [63:0]          bank_desc_a,
  input logic [63:0]          bank_desc_b,
  input logic [1:0]           bank_ok,
  input logic [191:0]         bank_rdata_a,
  input logic [191:0]         bank_rdata_b,
  input logic                 slot_free,
  input logic                 detect_busy,
  input logic [NUM_LANES-1:0] lane_busy,
  input logic [1:0]           commit_pending
);

  // UNITS
  logic                 good_rd_en, mutant_rd_en;
  logic                 good_rd_bank, mutant_rd_bank;
  logic [7:0]           good_rd_addr, mutant_rd_addr;
  logic [1:0]           good_bank_release, mutant_bank_release;
  logic [NUM_LANES-1:0] good_issue_valid, mutant_issue_valid;
  logic                 good_issue_cell, mutant_issue_cell;
  logic [4:0]           good_issue_rb, mutant_issue_rb;
  logic [5:0]           good_issue_antenna, mutant_issue_antenna;
  logic [4:0]           good_issue_u, mutant_issue_u;
  logic [3:0]           good_issue_ncs, mutant_issue_ncs;
  logic                 good_issue_first, mutant_issue_first;
  logic                 good_issue_last, mutant_issue_last;
  logic [191:0]         good_bank_rdata, mutant_bank_rdata;
  logic                 good_rb_start, mutant_rb_start;
  logic                 good_rb_cell, mutant_rb_cell;
  logic [4:0]           good_rb_num, mutant_rb_num;
  logic [11:0]          good_rb_mask, mutant_rb_mask;
  logic                 good_rb_first_symbol, mutant_rb_first_symbol;
  logic                 good_rb_last_symbol, mutant_rb_last_symbol;
  logic                 good_reject, mutant_reject;
  logic                 good_reject_cell, mutant_reject_cell;
  logic [4:0]           good_reject_rb, mutant_reject_rb;
  logic                 good_reject_two, mutant_reject_two;
  logic [1:0]           good_commit_apply, mutant_commit_apply;
  logic                 good_desc_error, mutant_desc_error;
  logic                 good_idle, mutant_idle;

  sched_good u_good (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bank_full       (bank_full),
    .bank_desc_a     (bank_desc_a),
    .bank_desc_b     (bank_desc_b),
    .bank_ok         (bank_ok),
    .bank_rdata_a    (bank_rdata_a),
    .bank_rdata_b    (bank_rdata_b),
    .slot_free       (slot_free),
    .detect_busy     (detect_busy),
    .lane_busy       (lane_busy),
    .commit_pending  (commit_pending),
    .rd_en           (good_rd_en),
    .rd_bank         (good_rd_bank),
    .rd_addr         (good_rd_addr),
    .bank_release    (good_bank_release),
    .issue_valid     (good_issue_valid),
    .issue_cell      (good_issue_cell),
    .issue_rb        (good_issue_rb),
    .issue_antenna   (good_issue_antenna),
    .issue_u         (good_issue_u),
    .issue_ncs       (good_issue_ncs),
    .issue_first     (good_issue_first),
    .issue_last      (good_issue_last),
    .bank_rdata      (good_bank_rdata),
    .rb_start        (good_rb_start),
    .rb_cell         (good_rb_cell),
    .rb_num          (good_rb_num),
    .rb_mask         (good_rb_mask),
    .rb_first_symbol (good_rb_first_symbol),
    .rb_last_symbol  (good_rb_last_symbol),
    .reject          (good_reject),
    .reject_cell     (good_reject_cell),
    .reject_rb       (good_reject_rb),
    .reject_two      (good_reject_two),
    .commit_apply    (good_commit_apply),
    .desc_error      (good_desc_error),
    .idle            (good_idle)
  );

  sched_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bank_full       (bank_full),
    .bank_desc_a     (bank_desc_a),
    .bank_desc_b     (bank_desc_b),
    .bank_ok         (bank_ok),
    .bank_rdata_a    (bank_rdata_a),
    .bank_rdata_b    (bank_rdata_b),
    .slot_free       (slot_free),
    .detect_busy     (detect_busy),
    .lane_busy       (lane_busy),
    .commit_pending  (commit_pending),
    .rd_en           (mutant_rd_en),
    .rd_bank         (mutant_rd_bank),
    .rd_addr         (mutant_rd_addr),
    .bank_release    (mutant_bank_release),
    .issue_valid     (mutant_issue_valid),
    .issue_cell      (mutant_issue_cell),
    .issue_rb        (mutant_issue_rb),
    .issue_antenna   (mutant_issue_antenna),
    .issue_u         (mutant_issue_u),
    .issue_ncs       (mutant_issue_ncs),
    .issue_first     (mutant_issue_first),
    .issue_last      (mutant_issue_last),
    .bank_rdata      (mutant_bank_rdata),
    .rb_start        (mutant_rb_start),
    .rb_cell         (mutant_rb_cell),
    .rb_num          (mutant_rb_num),
    .rb_mask         (mutant_rb_mask),
    .rb_first_symbol (mutant_rb_first_symbol),
    .rb_last_symbol  (mutant_rb_last_symbol),
    .reject          (mutant_reject),
    .reject_cell     (mutant_reject_cell),
    .reject_rb       (mutant_reject_rb),
    .reject_two      (mutant_reject_two),
    .commit_apply    (mutant_commit_apply),
    .desc_error      (mutant_desc_error),
    .idle            (mutant_idle)
  );

  // OUTPUTS
  always_comb begin
    same_rd_en: assert (good_rd_en == mutant_rd_en);
    same_rd_bank: assert (good_rd_bank == mutant_rd_bank);
    same_rd_addr: assert (good_rd_addr == mutant_rd_addr);
    same_bank_release: assert (good_bank_release == mutant_bank_release);
    same_issue_valid: assert (good_issue_valid == mutant_issue_valid);
    same_issue_cell: assert (good_issue_cell == mutant_issue_cell);
    same_issue_rb: assert (good_issue_rb == mutant_issue_rb);
    same_issue_antenna: assert (good_issue_antenna == mutant_issue_antenna);
    same_issue_u: assert (good_issue_u == mutant_issue_u);
    same_issue_ncs: assert (good_issue_ncs == mutant_issue_ncs);
    same_issue_first: assert (good_issue_first == mutant_issue_first);
    same_issue_last: assert (good_issue_last == mutant_issue_last);
    same_bank_rdata: assert (good_bank_rdata == mutant_bank_rdata);
    same_rb_start: assert (good_rb_start == mutant_rb_start);
    same_rb_cell: assert (good_rb_cell == mutant_rb_cell);
    same_rb_num: assert (good_rb_num == mutant_rb_num);
    same_rb_mask: assert (good_rb_mask == mutant_rb_mask);
    same_rb_first_symbol: assert (good_rb_first_symbol == mutant_rb_first_symbol);
    same_rb_last_symbol: assert (good_rb_last_symbol == mutant_rb_last_symbol);
    same_reject: assert (good_reject == mutant_reject);
    same_reject_cell: assert (good_reject_cell == mutant_reject_cell);
    same_reject_rb: assert (good_reject_rb == mutant_reject_rb);
    same_reject_two: assert (good_reject_two == mutant_reject_two);
    same_commit_apply: assert (good_commit_apply == mutant_commit_apply);
    same_desc_error: assert (good_desc_error == mutant_desc_error);
    same_idle: assert (good_idle == mutant_idle);
  end

endmodule
