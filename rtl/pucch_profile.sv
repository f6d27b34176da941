// Delay profile unit: lane read-modify-writes of the two per-cell profile memories and the register snapshot.
module pucch_profile #(
  parameter int NUM_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [NUM_LANES-1:0]       prof_valid,
  input  logic [NUM_LANES-1:0]       prof_cell,
  input  logic [6*NUM_LANES-1:0]     prof_antenna,
  input  logic [168*NUM_LANES-1:0]   prof_incr,
  input  logic [1:0]                 clear,
  input  logic                       snap_req,
  input  logic                       snap_cell,
  input  logic [5:0]                 snap_antenna,
  output logic                       snap_done,
  output logic [251:0]               snap_data,
  output logic [1:0]                 sat
);

  // RESET COPY
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // LANE SELECT
  logic [1:0]   clear_q;
  logic [127:0] cleared;            // words marked cleared, cell-major
  logic         lane_valid;
  logic         lane_cell;
  logic [5:0]   lane_antenna;
  logic [167:0] lane_incr;

  always_comb begin
    lane_cell = 1'b0;
    lane_antenna = 6'd0;
    lane_incr = 168'd0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_cell = lane_cell | (prof_valid[l] & prof_cell[l]);
      lane_antenna = lane_antenna | ({6{prof_valid[l]}} & prof_antenna[6*l +: 6]);
      lane_incr = lane_incr | ({168{prof_valid[l]}} & prof_incr[168*l +: 168]);
    end
  end

  assign lane_valid = prof_valid != '0;

  // INCREMENT CAPTURE
  logic         capture_clk;
  logic         capture_cell_q;
  logic [5:0]   capture_antenna_q;
  logic [167:0] capture_incr_q;
  logic         valid1_q;
  logic         valid2_q;

  // The increments are valid only in their pulse cycle, so this gate takes the lane valids directly
  // instead of an enable flop. They come straight from lane flops, which leaves the gate setup easy.
  pucch_icg u_gate_capture (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_cell_q <= lane_cell;
    capture_antenna_q <= lane_antenna;
    capture_incr_q <= lane_incr;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid1_q <= lane_valid;
      valid2_q <= valid1_q;
    end
  end

  // CLEARED WORDS
  logic [1:0]  en_cleared_q;
  logic [1:0]  cleared_clk;
  logic        write_valid_q;
  logic        write_cell_q;
  logic [5:0]  write_addr_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clear_q <= 2'b0;
    end else begin
      clear_q <= clear;
    end
  end

  // A clear lands one cycle after its pulse, so that the gate enable can be registered. A write-back
  // in that same cycle loses its bit to the clear, because it belongs to the old window.
  for (genvar m = 0; m < 2; m++) begin : cleared_words
    always_ff @(posedge clk) begin
      en_cleared_q[m] <= rst | clear[m] | (valid2_q & (capture_cell_q == m[0]));
    end

    pucch_icg u_gate_cleared (
      .clk         (clk),
      .enable      (en_cleared_q[m]),
      .test_enable (scan_en),
      .gated_clk   (cleared_clk[m])
    );

    logic [63:0] bits_q;

    always_ff @(posedge cleared_clk[m]) begin
      if (rst_q || clear_q[m]) begin
        bits_q <= '1;
      end else if (write_valid_q && write_cell_q == m[0]) begin
        bits_q[write_addr_q] <= 1'b0;
      end
    end

    assign cleared[64*m +: 64] = bits_q;
  end

  // MEMORY ACCESS
  logic         snap_pending_q;
  logic         snap_cell_q;
  logic [5:0]   snap_antenna_q;
  logic [1:0]   read_req;
  logic [1:0]   write_req;
  logic [1:0]   snap_take;
  logic [1:0]   mem_ce;
  logic [1:0]   mem_we;
  logic [5:0]   mem_addr [2];
  logic [255:0] mem_rdata [2];
  logic [251:0] sum_q;

  for (genvar m = 0; m < 2; m++) begin : access
    assign read_req[m] = lane_valid & (lane_cell == m[0]);
    assign write_req[m] = write_valid_q & (write_cell_q == m[0]);
    assign snap_take[m] = snap_pending_q & (snap_cell_q == m[0]) & ~read_req[m] & ~write_req[m];
    assign mem_ce[m] = read_req[m] | write_req[m] | snap_take[m];
    assign mem_we[m] = write_req[m] & ~read_req[m];

    // The lane read request arrives late in the cycle, so it drives the last stage of the select.
    always_comb begin
      if (read_req[m]) begin
        mem_addr[m] = lane_antenna;
      end else if (write_req[m]) begin
        mem_addr[m] = write_addr_q;
      end else begin
        mem_addr[m] = snap_antenna_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        single_access: assert (!(read_req[m] && write_req[m]) && !(snap_take[m] && (read_req[m] || write_req[m])));
      end
    end
  end

  pucch_sram_64x256 u_mem0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata ({4'b0, sum_q}),
    .rdata (mem_rdata[0])
  );

  pucch_sram_64x256 u_mem1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata ({4'b0, sum_q}),
    .rdata (mem_rdata[1])
  );

  // READ DATA
  logic         en_read_q;
  logic         read_clk;
  logic [251:0] read_q;
  logic         base_zero_q;        // the update adds to zero

  always_ff @(posedge clk) begin
    en_read_q <= lane_valid;
  end

  pucch_icg u_gate_read (
    .clk         (clk),
    .enable      (en_read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // A clear up to the cycle after the read still zeroes the base, so that an update in flight
  // across a clear lands in the new window.
  always_ff @(posedge read_clk) begin
    read_q <= capture_cell_q ? mem_rdata[1][251:0] : mem_rdata[0][251:0];
    base_zero_q <= cleared[{capture_cell_q, capture_antenna_q}] | clear_q[capture_cell_q] | clear[capture_cell_q];
  end

  // PROFILE ADD
  logic         en_sum_q;
  logic         sum_clk;
  logic [21:0]  tap_total [12];
  logic [11:0]  tap_saturated;
  logic [251:0] tap_sum;
  logic [1:0]   sat_q;

  // The zero base is selected after the add, which keeps its wide fanout off the adder path.
  always_comb begin
    for (int t = 0; t < 12; t++) begin
      tap_total[t] = {1'b0, read_q[21*t +: 21]} + {8'b0, capture_incr_q[14*t +: 14]};
      tap_saturated[t] = tap_total[t][21] & ~base_zero_q;
      if (base_zero_q) begin
        tap_sum[21*t +: 21] = {7'b0, capture_incr_q[14*t +: 14]};
      end else if (tap_total[t][21]) begin
        tap_sum[21*t +: 21] = 21'h1fffff;
      end else begin
        tap_sum[21*t +: 21] = tap_total[t][20:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    en_sum_q <= valid1_q;
  end

  pucch_icg u_gate_sum (
    .clk         (clk),
    .enable      (en_sum_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= tap_sum;
    write_cell_q <= capture_cell_q;
    write_addr_q <= capture_antenna_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid_q <= 1'b0;
      sat_q <= 2'b0;
    end else begin
      write_valid_q <= valid2_q;
      sat_q[0] <= valid2_q & ~capture_cell_q & (tap_saturated != 12'd0);
      sat_q[1] <= valid2_q & capture_cell_q & (tap_saturated != 12'd0);
    end
  end

  assign sat = sat_q;

  // SNAPSHOT
  logic snap_issue;
  logic snap_read_q;
  logic snap_zero_q;
  logic en_snap_q;
  logic snap_clk;
  logic snap_done_q;

  assign snap_issue = snap_take != 2'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      snap_pending_q <= 1'b0;
      snap_read_q <= 1'b0;
      snap_done_q <= 1'b0;
    end else begin
      snap_pending_q <= snap_req | (snap_pending_q & ~snap_issue);
      snap_read_q <= snap_issue;
      snap_done_q <= snap_read_q;
    end
  end

  // The word reads as zero when it is cleared at the end of the read cycle.
  always_ff @(posedge clk) begin
    snap_zero_q <= cleared[{snap_cell_q, snap_antenna_q}] | clear_q[snap_cell_q];
  end

  always_ff @(posedge clk) begin
    if (snap_req) begin
      snap_cell_q <= snap_cell;
      snap_antenna_q <= snap_antenna;
    end
  end

  always_ff @(posedge clk) begin
    en_snap_q <= rst | snap_issue;
  end

  pucch_icg u_gate_snap (
    .clk         (clk),
    .enable      (en_snap_q),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst_q || snap_zero_q) begin
      snap_data <= '0;
    end else begin
      snap_data <= snap_cell_q ? mem_rdata[1][251:0] : mem_rdata[0][251:0];
    end
  end

  assign snap_done = snap_done_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      one_lane: assert ((prof_valid & (prof_valid - 1'b1)) == '0);
    end
  end

endmodule
