// Bank read schedule in fixed lane slots, entry issue, and commit and reject draining.
module pucch_sched #(
  parameter int NUM_LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           bank_full,
  input  logic [63:0]          bank_desc_a,
  input  logic [63:0]          bank_desc_b,
  input  logic [1:0]           bank_ok,
  input  logic [191:0]         bank_rdata_a,
  input  logic [191:0]         bank_rdata_b,
  input  logic                 slot_free,
  input  logic                 detect_busy,
  input  logic [NUM_LANES-1:0] lane_busy,
  input  logic [1:0]           commit_pending,
  output logic                 rd_en,
  output logic                 rd_bank,
  output logic [7:0]           rd_addr,
  output logic [1:0]           bank_release,
  output logic [NUM_LANES-1:0] issue_valid,
  output logic                 issue_cell,
  output logic [4:0]           issue_rb,
  output logic [5:0]           issue_antenna,
  output logic [4:0]           issue_u,
  output logic [3:0]           issue_ncs,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic [191:0]         bank_rdata,
  output logic                 rb_start,
  output logic                 rb_cell,
  output logic [4:0]           rb_num,
  output logic [11:0]          rb_mask,
  output logic                 rb_first_symbol,
  output logic                 rb_last_symbol,
  output logic                 reject,
  output logic                 reject_cell,
  output logic [4:0]           reject_rb,
  output logic                 reject_two,
  output logic [1:0]           commit_apply,
  output logic                 desc_error,
  output logic                 idle
);

  localparam int SLOT_STEP = 12 / NUM_LANES;
  // Long enough for an issued entry to show up in lane_busy or detect_busy.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  function automatic logic [3:0] slot_phase(input logic [1:0] lane);
    slot_phase = 4'(int'(lane) * SLOT_STEP);
  endfunction

  function automatic logic [1:0] lane_after(input logic [1:0] lane);
    lane_after = (int'(lane) == NUM_LANES - 1) ? 2'd0 : lane + 2'd1;
  endfunction

  // RESET COPY
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // FRAME PHASE
  logic [3:0] phase_q;
  logic [3:0] phase_next;

  assign phase_next = (phase_q == 4'd11) ? 4'd0 : phase_q + 4'd1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase_q <= 4'd0;
    end else begin
      phase_q <= phase_next;
    end
  end

  // HEAD BANK
  logic        head_q;        // oldest full bank, in fill order
  logic [63:0] head_desc;
  logic        head_full;
  logic        head_ok;
  logic        head_cell;

  assign head_desc = head_q ? bank_desc_b : bank_desc_a;
  assign head_full = head_q ? bank_full[1] : bank_full[0];
  assign head_ok = head_q ? bank_ok[1] : bank_ok[0];
  assign head_cell = head_desc[0];

  // DRAIN CONDITIONS
  logic       active_q;       // head bank is being issued
  logic [1:0] loaded_q;       // cell had a valid load since reset
  logic [1:0] commit_apply_q;
  logic [2:0] quiet_q;
  logic       drained;
  logic       waiting;
  logic       commit_wanted;
  logic       reject_now;
  logic       commit_now;

  assign drained = !(|lane_busy) && !detect_busy && (quiet_q == 3'd0);
  assign waiting = !active_q && head_full;
  assign commit_wanted = head_ok && commit_pending[head_cell] && (head_desc[57] || !loaded_q[head_cell]);

  // A commit restarts the quiet count, so it cannot repeat before its pending bit has fallen, and
  // the bank waits for that fall before it starts.
  assign reject_now = waiting && !head_ok && drained;
  assign commit_now = waiting && commit_wanted && drained;

  // ENTRY ISSUE
  logic [6:0] entry_q;        // next entry of the head bank
  logic [1:0] lane_q;         // lane of that entry
  logic       issue_ready;
  logic       slot_hit;
  logic       rb_entry;
  logic       entry_last;
  logic       issue_now;

  assign issue_ready = active_q || (waiting && head_ok && !commit_wanted);
  assign slot_hit = phase_next == slot_phase(lane_q);
  assign rb_entry = entry_q[5:0] == 6'd0;
  assign entry_last = entry_q == {head_desc[23], 6'h3f};
  assign issue_now = issue_ready && slot_hit && (!rb_entry || slot_free);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_q <= 1'b0;
      active_q <= 1'b0;
      entry_q <= 7'd0;
      lane_q <= 2'd0;
      loaded_q <= 2'b00;
    end else begin
      if (issue_now && entry_last) begin
        head_q <= !head_q;
        active_q <= 1'b0;
        entry_q <= 7'd0;
        lane_q <= 2'd0;
      end else if (issue_now) begin
        active_q <= 1'b1;
        entry_q <= entry_q + 7'd1;
        lane_q <= lane_after(lane_q);
      end else if (reject_now) begin
        head_q <= !head_q;
      end
      if (issue_now && !active_q) begin
        loaded_q[head_cell] <= 1'b1;
      end
    end
  end

  // ISSUE REGISTERS
  logic [NUM_LANES-1:0] issue_valid_q;
  logic                 rb_start_q;
  logic                 rd_en_q;
  logic                 second_q;
  logic [7:0]           rd_addr_q;
  logic                 context_bank_q;   // bank of the issued entry or of the rejected load
  logic [6:0]           issue_entry_q;
  logic                 last_q;
  logic [1:0]           bank_release_q;
  logic                 reject_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      issue_valid_q <= '0;
      rb_start_q <= 1'b0;
      rd_en_q <= 1'b0;
      second_q <= 1'b0;
      rd_addr_q <= 8'd0;
      context_bank_q <= 1'b0;
      issue_entry_q <= 7'd0;
      last_q <= 1'b0;
      bank_release_q <= 2'b00;
      reject_q <= 1'b0;
      commit_apply_q <= 2'b00;
      quiet_q <= 3'd0;
    end else begin
      issue_valid_q <= issue_now ? (NUM_LANES'(1) << lane_q) : '0;
      rb_start_q <= issue_now && rb_entry;
      rd_en_q <= issue_now || second_q;
      second_q <= issue_now;
      if (issue_now) begin
        rd_addr_q <= {entry_q, 1'b0};
      end else if (second_q) begin
        rd_addr_q[0] <= 1'b1;
      end
      if (issue_now || reject_now) begin
        context_bank_q <= head_q;
      end
      if (issue_now) begin
        issue_entry_q <= entry_q;
      end
      last_q <= issue_now && entry_last;
      bank_release_q[0] <= (last_q && !context_bank_q) || (reject_now && !head_q);
      bank_release_q[1] <= (last_q && context_bank_q) || (reject_now && head_q);
      reject_q <= reject_now;
      commit_apply_q[0] <= commit_now && !head_cell;
      commit_apply_q[1] <= commit_now && head_cell;
      if (issue_now || reject_now || commit_now) begin
        quiet_q <= QUIET_CYCLES;
      end else if (quiet_q != 3'd0) begin
        quiet_q <= quiet_q - 3'd1;
      end
    end
  end

  assign rd_en = rd_en_q;
  assign rd_bank = context_bank_q;
  assign rd_addr = rd_addr_q;
  assign bank_release = bank_release_q;
  assign issue_valid = issue_valid_q;
  assign rb_start = rb_start_q;
  assign reject = reject_q;
  assign desc_error = reject_q;
  assign commit_apply = commit_apply_q;
  assign idle = (bank_full == 2'b00) && !active_q && drained;

  // ENTRY CONTEXT
  // The issued bank keeps its descriptor until two cycles after its release, so the fields are
  // taken from it directly.
  logic [63:0] context_desc;

  assign context_desc = context_bank_q ? bank_desc_b : bank_desc_a;

  assign issue_cell = context_desc[0];
  assign issue_rb = context_desc[22:18] + {4'd0, issue_entry_q[6]};
  assign issue_antenna = issue_entry_q[5:0];
  assign issue_u = context_desc[28:24];
  assign issue_ncs = context_desc[32:29];
  assign issue_first = int'(issue_entry_q[5:0]) < NUM_LANES;
  assign issue_last = int'(issue_entry_q[5:0]) >= 64 - NUM_LANES;

  assign rb_cell = context_desc[0];
  assign rb_num = issue_rb;
  assign rb_mask = issue_entry_q[6] ? context_desc[56:45] : context_desc[44:33];
  assign rb_first_symbol = context_desc[9:6] == context_desc[13:10];
  assign rb_last_symbol = context_desc[9:6] == context_desc[17:14];

  assign reject_cell = context_desc[0];
  assign reject_rb = context_desc[22:18];
  assign reject_two = context_desc[23] && (context_desc[22:18] != 5'd31);

  // BANK READ DATA
  logic rdata_bank_q;

  always_ff @(posedge clk) begin
    rdata_bank_q <= context_bank_q;
  end

  for (genvar slice = 0; slice < 3; slice++) begin : rdata_slices
    logic        enable_q;
    logic        gated_clk;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      enable_q <= rd_en_q;
    end

    pucch_icg u_icg (
      .clk         (clk),
      .enable      (enable_q),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= rdata_bank_q ? bank_rdata_b[64*slice +: 64] : bank_rdata_a[64*slice +: 64];
    end

    assign bank_rdata[64*slice +: 64] = data_q;
  end

endmodule
