// Descriptor capture and check, and the fill of the two ingress banks.
module pucch_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [191:0] ing_data,
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  input  logic [1:0]   bank_release,
  output logic [1:0]   bank_full,
  output logic [63:0]  bank_desc_a,
  output logic [63:0]  bank_desc_b,
  output logic [1:0]   bank_ok,
  output logic         bank_a_ce,
  output logic         bank_a_we,
  output logic [7:0]   bank_a_addr,
  output logic [191:0] bank_a_wdata,
  output logic         bank_b_ce,
  output logic         bank_b_we,
  output logic [7:0]   bank_b_addr,
  output logic [191:0] bank_b_wdata
);

  function automatic logic descriptor_ok(input logic [32:1] desc);
    logic slot_ok;
    logic sequence_ok;
    logic rb_ok;
    logic symbol_ok;
    slot_ok = desc[5:1] <= 5'd19;
    sequence_ok = (desc[28:24] <= 5'd29) && (desc[32:29] <= 4'd11);
    rb_ok = !((desc[22:18] == 5'd31) && desc[23]);
    symbol_ok = (desc[13:10] <= desc[9:6]) && (desc[9:6] <= desc[17:14]) && (desc[17:14] <= 4'd13);
    descriptor_ok = slot_ok && sequence_ok && rb_ok && symbol_ok;
  endfunction

  // RESET COPY
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // LOAD STATE
  logic       fill_bank_q;    // bank that takes the next descriptor
  logic       load_active_q;
  logic       load_bank_q;
  logic       load_two_q;
  logic [7:0] beat_count_q;
  logic       at_last_q;      // beat_count_q is the last beat of the load
  logic [1:0] bank_full_q;
  logic       desc_ready_q;
  logic       ing_ready_q;

  logic       desc_take;
  logic       beat_take;
  logic       beat_last;
  logic       load_active_next;
  logic       load_bank_next;
  logic       fill_bank_next;
  logic [1:0] bank_full_next;
  logic [1:0] bank_free_next;
  logic       desc_ready_next;
  logic       ing_ready_next;

  assign desc_take = desc_valid && desc_ready_q;
  assign beat_take = ing_valid && ing_ready_q;
  assign beat_last = beat_take && at_last_q;

  assign load_active_next = desc_take || (load_active_q && !beat_last);
  assign load_bank_next = desc_take ? fill_bank_q : load_bank_q;
  assign fill_bank_next = fill_bank_q ^ desc_take;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_full_next[bank] = (bank_full_q[bank] && !bank_release[bank]) || (beat_last && (load_bank_q == bank[0]));
      bank_free_next[bank] = !bank_full_next[bank] && !(load_active_next && (load_bank_next == bank[0]));
    end
  end

  // Both ready flops also look at the raw reset so that they fall at the first edge of a reset.
  assign desc_ready_next = enable && !rst && !load_active_next && bank_free_next[fill_bank_next];
  assign ing_ready_next = load_active_next && !rst;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill_bank_q <= 1'b0;
      load_active_q <= 1'b0;
      load_bank_q <= 1'b0;
      load_two_q <= 1'b0;
      beat_count_q <= 8'd0;
      at_last_q <= 1'b0;
      bank_full_q <= 2'b00;
      desc_ready_q <= 1'b0;
      ing_ready_q <= 1'b0;
    end else begin
      fill_bank_q <= fill_bank_next;
      load_active_q <= load_active_next;
      load_bank_q <= load_bank_next;
      if (desc_take) begin
        load_two_q <= desc_data[23];
      end
      // The last-beat flag is registered so that ing_valid meets it late in the cycle.
      if (desc_take) begin
        beat_count_q <= 8'd0;
        at_last_q <= 1'b0;
      end else if (beat_take) begin
        beat_count_q <= beat_count_q + 8'd1;
        at_last_q <= beat_count_q == {load_two_q, 7'h7e};
      end
      bank_full_q <= bank_full_next;
      desc_ready_q <= desc_ready_next;
      ing_ready_q <= ing_ready_next;
    end
  end

  assign desc_ready = desc_ready_q;
  assign ing_ready = ing_ready_q;
  assign bank_full = bank_full_q;

  // DESCRIPTOR REGISTERS
  // A bank's descriptor register follows desc_data while that bank is offered and holds from the
  // accepting edge on, so it needs no load mux.
  logic [63:0] desc_q [2];

  for (genvar bank = 0; bank < 2; bank++) begin : descriptors
    logic        enable_q;
    logic        gated_clk;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      enable_q <= desc_ready_next && (fill_bank_next == 1'(bank));
    end

    pucch_icg u_icg (
      .clk         (clk),
      .enable      (enable_q),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= desc_data;
    end

    // The check result lags the descriptor by a cycle, long before the bank can be full.
    logic ok_q;

    always_ff @(posedge clk) begin
      ok_q <= descriptor_ok(data_q[32:1]);
    end

    assign desc_q[bank] = data_q;
    assign bank_ok[bank] = ok_q;
  end

  assign bank_desc_a = desc_q[0];
  assign bank_desc_b = desc_q[1];

  // BEAT REGISTER
  logic       write_a_q;
  logic       write_b_q;
  logic [7:0] write_addr_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_a_q <= 1'b0;
      write_b_q <= 1'b0;
    end else begin
      write_a_q <= beat_take && !load_bank_q;
      write_b_q <= beat_take && load_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= beat_count_q;
  end

  // The beat register is open for the whole load and takes every cycle's data, since only a
  // taken beat raises a write strobe.
  logic [191:0] beat_q;

  for (genvar slice = 0; slice < 3; slice++) begin : beat_slices
    logic        enable_q;
    logic        gated_clk;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      enable_q <= ing_ready_next;
    end

    pucch_icg u_icg (
      .clk         (clk),
      .enable      (enable_q),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= ing_data[64*slice +: 64];
    end

    assign beat_q[64*slice +: 64] = data_q;
  end

  // MACRO PORTS
  assign bank_a_we = write_a_q;
  assign bank_a_ce = write_a_q || (rd_en && !rd_bank);
  assign bank_a_addr = write_a_q ? write_addr_q : rd_addr;
  assign bank_a_wdata = beat_q;

  assign bank_b_we = write_b_q;
  assign bank_b_ce = write_b_q || (rd_en && rd_bank);
  assign bank_b_addr = write_b_q ? write_addr_q : rd_addr;
  assign bank_b_wdata = beat_q;

endmodule
