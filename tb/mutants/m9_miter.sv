module m9_miter (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic [1:0]   prof_valid,
  input logic [1:0]   prof_cell,
  input logic [11:0]  prof_antenna,
  input logic [335:0] prof_incr,
  input logic [1:0]   clear,
  input logic         snap_req,
  input logic         snap_cell,
  input logic [5:0]   snap_antenna,
  input logic [255:0] rdata0,
  input logic [255:0] rdata1
);

  // UNITS
  logic         good_snap_done, mutant_snap_done;
  logic [251:0] good_snap_data, mutant_snap_data;
  logic [1:0]   good_sat, mutant_sat;
  logic [1:0]   good_ce, mutant_ce;
  logic [1:0]   good_we, mutant_we;
  logic [5:0]   good_addr0, good_addr1, mutant_addr0, mutant_addr1;
  logic [255:0] good_wdata0, good_wdata1, mutant_wdata0, mutant_wdata1;

  // Both units read the same word from the cut memories.
  profile_good u_good (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .prof_valid   (prof_valid),
    .prof_cell    (prof_cell),
    .prof_antenna (prof_antenna),
    .prof_incr    (prof_incr),
    .clear        (clear),
    .snap_req     (snap_req),
    .snap_cell    (snap_cell),
    .snap_antenna (snap_antenna),
    .snap_done    (good_snap_done),
    .snap_data    (good_snap_data),
    .sat          (good_sat),
    .mem0_rd_out  (rdata0),
    .mem0_ce_in   (good_ce[0]),
    .mem0_we_in   (good_we[0]),
    .mem0_addr_in (good_addr0),
    .mem0_wd_in   (good_wdata0),
    .mem1_rd_out  (rdata1),
    .mem1_ce_in   (good_ce[1]),
    .mem1_we_in   (good_we[1]),
    .mem1_addr_in (good_addr1),
    .mem1_wd_in   (good_wdata1)
  );

  profile_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .prof_valid   (prof_valid),
    .prof_cell    (prof_cell),
    .prof_antenna (prof_antenna),
    .prof_incr    (prof_incr),
    .clear        (clear),
    .snap_req     (snap_req),
    .snap_cell    (snap_cell),
    .snap_antenna (snap_antenna),
    .snap_done    (mutant_snap_done),
    .snap_data    (mutant_snap_data),
    .sat          (mutant_sat),
    .mem0_rd_out  (rdata0),
    .mem0_ce_in   (mutant_ce[0]),
    .mem0_we_in   (mutant_we[0]),
    .mem0_addr_in (mutant_addr0),
    .mem0_wd_in   (mutant_wdata0),
    .mem1_rd_out  (rdata1),
    .mem1_ce_in   (mutant_ce[1]),
    .mem1_we_in   (mutant_we[1]),
    .mem1_addr_in (mutant_addr1),
    .mem1_wd_in   (mutant_wdata1)
  );

  // INPUT HISTORY
  logic lane_valid;
  logic [3:1] valid_q;              // lane update 1 to 3 edges ago
  logic [2:1] rst_q;                // rst at the last two edges

  assign lane_valid = prof_valid != 2'b00;

  always_ff @(posedge clk) begin
    valid_q <= {valid_q[2:1], lane_valid};
    rst_q <= {rst_q[1], rst};
  end

  // ENVIRONMENT
  always_comb begin
    functional_mode: assume (!scan_en);
    // The reset synchronizer holds its output for at least two edges.
    reset_length: assume (!(rst_q[1] && !rst_q[2]) || rst);
`ifndef UNSPACED_LANES
    // Lane reads come at distinct phases 12/L apart, which is 4 cycles or more.
    lane_spacing: assume (!(lane_valid && valid_q != 3'b000));
`endif
  end

  // OUTPUTS AND MEMORY PINS
  always_comb begin
    same_snap_done: assert (good_snap_done == mutant_snap_done);
    same_snap_data: assert (good_snap_data == mutant_snap_data);
    same_sat: assert (good_sat == mutant_sat);
    same_ce: assert (good_ce == mutant_ce);
    same_we: assert (good_we == mutant_we);
    same_addr0: assert (!good_ce[0] || good_addr0 == mutant_addr0);
    same_addr1: assert (!good_ce[1] || good_addr1 == mutant_addr1);
    same_wdata0: assert (!good_we[0] || good_wdata0 == mutant_wdata0);
    same_wdata1: assert (!good_we[1] || good_wdata1 == mutant_wdata1);
  end

endmodule
