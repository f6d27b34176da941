module m9_spacing (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic [1:0]   bank_full,
  input logic [63:0]  bank_desc_a,
  input logic [63:0]  bank_desc_b,
  input logic [1:0]   bank_ok,
  input logic [191:0] bank_rdata_a,
  input logic [191:0] bank_rdata_b,
  input logic         slot_free,
  input logic         detect_busy,
  input logic [1:0]   commit_pending,
  input logic [1:0]   cfg_bypass,
  input logic [575:0] cfg_coef_a,
  input logic [575:0] cfg_coef_b
);

  // SCHEDULER
  logic [1:0]   lane_busy;
  logic [1:0]   issue_valid;
  logic         issue_cell;
  logic [4:0]   issue_rb;
  logic [5:0]   issue_antenna;
  logic [4:0]   issue_u;
  logic [3:0]   issue_ncs;
  logic         issue_first;
  logic         issue_last;
  logic [191:0] bank_rdata;

  sched_unit u_sched (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bank_full      (bank_full),
    .bank_desc_a    (bank_desc_a),
    .bank_desc_b    (bank_desc_b),
    .bank_ok        (bank_ok),
    .bank_rdata_a   (bank_rdata_a),
    .bank_rdata_b   (bank_rdata_b),
    .slot_free      (slot_free),
    .detect_busy    (detect_busy),
    .lane_busy      (lane_busy),
    .commit_pending (commit_pending),
    .issue_valid    (issue_valid),
    .issue_cell     (issue_cell),
    .issue_rb       (issue_rb),
    .issue_antenna  (issue_antenna),
    .issue_u        (issue_u),
    .issue_ncs      (issue_ncs),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .bank_rdata     (bank_rdata)
  );

  // LANES
  logic [1:0] prof_valid;

  lane0_unit u_lane0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid[0]),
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
    .prof_valid    (prof_valid[0]),
    .busy          (lane_busy[0])
  );

  lane1_unit u_lane1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid[1]),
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
    .prof_valid    (prof_valid[1]),
    .busy          (lane_busy[1])
  );

  // LANE UPDATE HISTORY
  logic       lane_valid;
  logic [3:1] valid_q;              // lane update 1 to 3 edges ago
  logic [2:1] rst_q;                // rst at the last two edges

  assign lane_valid = prof_valid != 2'b00;

  always_ff @(posedge clk) begin
    valid_q <= {valid_q[2:1], lane_valid};
    rst_q <= {rst_q[1], rst};
  end

  // POWER-ON RESET
  // Without POWER_ON every flop starts at zero, as in the profile miter, and the check holds
  // from the first cycle. With it the flops start at any value, rst is high at the first two
  // edges, and the check starts after the second.
  logic checked;

`ifdef POWER_ON
  logic [1:0] edges_q = 2'd0;       // edges since power-on, up to 2

  always_ff @(posedge clk) begin
    if (edges_q != 2'd2)
      edges_q <= edges_q + 2'd1;
  end

  assign checked = edges_q == 2'd2;
`else
  assign checked = 1'b1;
`endif

  // ENVIRONMENT
  always_comb begin
    functional_mode: assume (!scan_en);
    reset_length: assume (!(rst_q[1] && !rst_q[2]) || rst);
`ifdef POWER_ON
    power_on_reset: assume (checked || rst);
`endif
  end

  // LANE UPDATES
  // The profile miter assumes both, the first as the profile's own one_lane assertion.
  always_comb begin
    one_lane: assert (!checked || (prof_valid & (prof_valid - 2'b01)) == 2'b00);
    lane_spacing: assert (!checked || !(lane_valid && valid_q != 3'b000));
  end

endmodule
