// Configuration and status registers with shadow and active copies of the cell settings.
module pucch_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic [1:0]   commit_apply,
  input  logic         desc_error,
  input  logic         orphan,
  input  logic [1:0]   profile_sat,
  input  logic         idle,
  input  logic         snap_done,
  input  logic [251:0] snap_data,
  output logic         enable,
  output logic [1:0]   commit_pending,
  output logic [1:0]   cfg_bypass,
  output logic [575:0] cfg_coef_a,
  output logic [575:0] cfg_coef_b,
  output logic [31:0]  cfg_threshold,
  output logic [35:0]  cfg_noise_floor,
  output logic [1:0]   profile_clear,
  output logic         snap_req,
  output logic         snap_cell,
  output logic [5:0]   snap_antenna
);

  localparam logic [31:0] BLOCK_ID = 32'h5055_4330;

  // RESET COPY
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  logic [1:0] commit_pending_q;

  // ADDRESS DECODE
  // Bits 1 and 0 of the byte address are ignored.
  logic [3:0] page;
  logic [5:0] offset;
  logic [3:0] index;
  logic       index_ok;
  logic       global_page;
  logic       cell_page;
  logic       page_cell;

  assign page = reg_addr[11:8];
  assign offset = reg_addr[7:2];
  assign index = reg_addr[5:2];
  assign index_ok = index < 4'd12;
  assign global_page = page == 4'd0;
  assign cell_page = (page == 4'd1) || (page == 4'd2);
  assign page_cell = page[1];

  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_error;
  logic hit_commit;
  logic hit_clear;
  logic hit_sel;
  logic hit_tap;
  logic hit_cfg;
  logic hit_threshold;
  logic hit_noise_floor;
  logic hit_coef_a;
  logic hit_coef_b;
  logic hit_cell_reg;
  logic listed;
  logic read_only;
  logic access_error;
  logic write_ok;

  assign hit_id = global_page && (offset == 6'h00);
  assign hit_ctrl = global_page && (offset == 6'h01);
  assign hit_status = global_page && (offset == 6'h02);
  assign hit_error = global_page && (offset == 6'h03);
  assign hit_commit = global_page && (offset == 6'h04);
  assign hit_clear = global_page && (offset == 6'h05);
  assign hit_sel = global_page && (offset == 6'h06);
  assign hit_tap = global_page && (offset[5:4] == 2'b01) && index_ok;
  assign hit_cfg = cell_page && (offset == 6'h00);
  assign hit_threshold = cell_page && (offset == 6'h01);
  assign hit_noise_floor = cell_page && (offset == 6'h02);
  assign hit_coef_a = cell_page && (offset[5:4] == 2'b01) && index_ok;
  assign hit_coef_b = cell_page && (offset[5:4] == 2'b10) && index_ok;
  assign hit_cell_reg = hit_cfg || hit_threshold || hit_noise_floor || hit_coef_a || hit_coef_b;

  assign listed = hit_id || hit_ctrl || hit_status || hit_error || hit_commit || hit_clear || hit_sel || hit_tap
                  || hit_cell_reg;
  assign read_only = hit_id || hit_status || hit_tap;
  assign access_error = !listed || (reg_write && read_only) || (reg_write && hit_cell_reg && commit_pending_q[page_cell]);
  assign write_ok = reg_req && reg_write && !access_error;

  // ACCESS STAGE
  // The bridge holds address and write data until the acknowledge, so the second cycle of an
  // access reads them directly.
  logic stage_q;
  logic stage_error_q;
  logic stage_write_q;
  logic ctrl_write_q;
  logic error_write_q;
  logic commit_write_q;
  logic clear_write_q;
  logic sel_write_q;
  logic cfg_write_q;
  logic threshold_write_q;
  logic noise_floor_write_q;
  logic snap_wait_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_q <= 1'b0;
      stage_error_q <= 1'b0;
      stage_write_q <= 1'b0;
      ctrl_write_q <= 1'b0;
      error_write_q <= 1'b0;
      commit_write_q <= 1'b0;
      clear_write_q <= 1'b0;
      sel_write_q <= 1'b0;
    end else begin
      stage_q <= reg_req;
      stage_error_q <= access_error;
      stage_write_q <= reg_write;
      ctrl_write_q <= write_ok && hit_ctrl;
      error_write_q <= write_ok && hit_error;
      commit_write_q <= write_ok && hit_commit;
      clear_write_q <= write_ok && hit_clear;
      sel_write_q <= write_ok && hit_sel;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= write_ok && hit_cfg;
    threshold_write_q <= write_ok && hit_threshold;
    noise_floor_write_q <= write_ok && hit_noise_floor;
  end

  // GLOBAL REGISTERS
  logic       enable_q;
  logic [3:0] error_q;           // PROFILE_SAT, ORPHAN, DESC
  logic [1:0] profile_clear_q;
  logic       snap_req_q;
  logic       sel_cell_q;
  logic [5:0] sel_antenna_q;
  logic       ack_q;
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic [1:0] commit_set;

  assign error_set = {profile_sat, orphan, desc_error};
  assign error_clear = error_write_q ? reg_wdata[3:0] : 4'd0;
  assign commit_set = commit_write_q ? reg_wdata[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      enable_q <= 1'b0;
      commit_pending_q <= 2'b00;
      error_q <= 4'd0;
      profile_clear_q <= 2'b00;
      snap_req_q <= 1'b0;
      snap_wait_q <= 1'b0;
      sel_cell_q <= 1'b0;
      sel_antenna_q <= 6'd0;
      ack_q <= 1'b0;
    end else begin
      if (ctrl_write_q) begin
        enable_q <= reg_wdata[0];
      end
      // A request that meets the commit of its page_cell merges into it.
      commit_pending_q <= (commit_pending_q | commit_set) & ~commit_apply;
      error_q <= (error_q & ~error_clear) | error_set;
      profile_clear_q <= clear_write_q ? reg_wdata[1:0] : 2'b00;
      snap_req_q <= sel_write_q;
      if (sel_write_q) begin
        sel_cell_q <= reg_wdata[8];
        sel_antenna_q <= reg_wdata[5:0];
      end
      if (sel_write_q) begin
        snap_wait_q <= 1'b1;
      end else if (snap_done) begin
        snap_wait_q <= 1'b0;
      end
      ack_q <= (stage_q && !sel_write_q) || (snap_wait_q && snap_done);
    end
  end

  assign enable = enable_q;
  assign commit_pending = commit_pending_q;
  assign profile_clear = profile_clear_q;
  assign snap_req = snap_req_q;
  assign snap_cell = sel_cell_q;
  assign snap_antenna = sel_antenna_q;
  assign reg_ack = ack_q;

  // CELL REGISTERS
  logic [1:0]  shadow_bypass;
  logic [15:0] shadow_threshold [2];
  logic [17:0] shadow_noise_floor [2];
  logic [23:0] shadow_coef_a [2][12];   // imaginary part in the upper half
  logic [23:0] shadow_coef_b [2][12];
  logic [23:0] write_coef;

  assign write_coef = {reg_wdata[27:16], reg_wdata[11:0]};

  for (genvar c = 0; c < 2; c++) begin : cells
    // Shadow settings
    logic        settings_enable_q;
    logic        settings_clk;
    logic        bypass_q;
    logic [15:0] threshold_q;
    logic [17:0] noise_floor_q;

    // The gate enables also follow the reset, so that the gated registers see the reset copy.
    always_ff @(posedge clk) begin
      settings_enable_q <= rst || (write_ok && (page_cell == 1'(c)) && (hit_cfg || hit_threshold || hit_noise_floor));
    end

    pucch_icg u_icg_settings (
      .clk         (clk),
      .enable      (settings_enable_q),
      .test_enable (scan_en),
      .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      if (rst_q) begin
        bypass_q <= 1'b0;
        threshold_q <= 16'd0;
        noise_floor_q <= 18'd0;
      end else begin
        if (cfg_write_q) begin
          bypass_q <= reg_wdata[0];
        end
        if (threshold_write_q) begin
          threshold_q <= reg_wdata[15:0];
        end
        if (noise_floor_write_q) begin
          noise_floor_q <= reg_wdata[17:0];
        end
      end
    end

    assign shadow_bypass[c] = bypass_q;
    assign shadow_threshold[c] = threshold_q;
    assign shadow_noise_floor[c] = noise_floor_q;

    // Shadow coefficients
    for (genvar k = 0; k < 12; k++) begin : coefs
      logic        a_enable_q;
      logic        b_enable_q;
      logic        a_clk;
      logic        b_clk;
      logic [23:0] a_q;
      logic [23:0] b_q;

      always_ff @(posedge clk) begin
        a_enable_q <= rst || (write_ok && hit_coef_a && (page_cell == 1'(c)) && (index == 4'(k)));
        b_enable_q <= rst || (write_ok && hit_coef_b && (page_cell == 1'(c)) && (index == 4'(k)));
      end

      pucch_icg u_icg_a (
        .clk         (clk),
        .enable      (a_enable_q),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
      );

      pucch_icg u_icg_b (
        .clk         (clk),
        .enable      (b_enable_q),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
      );

      always_ff @(posedge a_clk) begin
        if (rst_q) begin
          a_q <= 24'd0;
        end else begin
          a_q <= write_coef;
        end
      end

      always_ff @(posedge b_clk) begin
        if (rst_q) begin
          b_q <= 24'd0;
        end else begin
          b_q <= write_coef;
        end
      end

      assign shadow_coef_a[c][k] = a_q;
      assign shadow_coef_b[c][k] = b_q;
    end

    // Active copies
    logic        active_settings_enable_q;
    logic        active_a_enable_q;
    logic        active_b_enable_q;
    logic        active_settings_clk;
    logic        active_a_clk;
    logic        active_b_clk;
    logic        active_bypass_q;
    logic [15:0] active_threshold_q;
    logic [17:0] active_noise_floor_q;
    logic [287:0] active_a_q;
    logic [287:0] active_b_q;

    always_ff @(posedge clk) begin
      active_settings_enable_q <= rst || commit_apply[c];
      active_a_enable_q <= rst || commit_apply[c];
      active_b_enable_q <= rst || commit_apply[c];
    end

    pucch_icg u_icg_active_settings (
      .clk         (clk),
      .enable      (active_settings_enable_q),
      .test_enable (scan_en),
      .gated_clk   (active_settings_clk)
    );

    pucch_icg u_icg_active_a (
      .clk         (clk),
      .enable      (active_a_enable_q),
      .test_enable (scan_en),
      .gated_clk   (active_a_clk)
    );

    pucch_icg u_icg_active_b (
      .clk         (clk),
      .enable      (active_b_enable_q),
      .test_enable (scan_en),
      .gated_clk   (active_b_clk)
    );

    always_ff @(posedge active_settings_clk) begin
      if (rst_q) begin
        active_bypass_q <= 1'b0;
        active_threshold_q <= 16'd0;
        active_noise_floor_q <= 18'd0;
      end else begin
        active_bypass_q <= bypass_q;
        active_threshold_q <= threshold_q;
        active_noise_floor_q <= noise_floor_q;
      end
    end

    always_ff @(posedge active_a_clk) begin
      for (int j = 0; j < 12; j++) begin
        if (rst_q) begin
          active_a_q[24*j +: 24] <= 24'd0;
        end else begin
          active_a_q[24*j +: 24] <= shadow_coef_a[c][j];
        end
      end
    end

    always_ff @(posedge active_b_clk) begin
      for (int j = 0; j < 12; j++) begin
        if (rst_q) begin
          active_b_q[24*j +: 24] <= 24'd0;
        end else begin
          active_b_q[24*j +: 24] <= shadow_coef_b[c][j];
        end
      end
    end

    assign cfg_bypass[c] = active_bypass_q;
    assign cfg_threshold[16*c +: 16] = active_threshold_q;
    assign cfg_noise_floor[18*c +: 18] = active_noise_floor_q;
    assign cfg_coef_a[288*c +: 288] = active_a_q;
    assign cfg_coef_b[288*c +: 288] = active_b_q;
  end

  // READ DATA
  logic [31:0] global_value;
  logic [31:0] cell_value;
  logic [31:0] read_value;
  logic [23:0] read_coef;

  always_comb begin
    case (offset)
      6'h00:   global_value = BLOCK_ID;
      6'h01:   global_value = {31'd0, enable_q};
      6'h02:   global_value = {23'd0, idle, 6'd0, commit_pending_q};
      6'h03:   global_value = {28'd0, error_q};
      6'h06:   global_value = {23'd0, sel_cell_q, 2'd0, sel_antenna_q};
      default: global_value = {11'd0, snap_data[21*index +: 21]};
    endcase
  end

  assign read_coef = offset[5] ? shadow_coef_b[page_cell][index] : shadow_coef_a[page_cell][index];

  always_comb begin
    case (offset)
      6'h00:   cell_value = {31'd0, shadow_bypass[page_cell]};
      6'h01:   cell_value = {16'd0, shadow_threshold[page_cell]};
      6'h02:   cell_value = {14'd0, shadow_noise_floor[page_cell]};
      default: cell_value = {4'd0, read_coef[23:12], 4'd0, read_coef[11:0]};
    endcase
  end

  // Write-only registers, writes and failed accesses read as zero.
  assign read_value = (stage_error_q || stage_write_q || hit_commit || hit_clear) ? 32'd0
                      : (global_page ? global_value : cell_value);

  logic        read_enable_q;
  logic        read_clk;
  logic [31:0] rdata_q;
  logic        rerror_q;

  always_ff @(posedge clk) begin
    read_enable_q <= reg_req;
  end

  pucch_icg u_icg_read (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= read_value;
    rerror_q <= stage_error_q;
  end

  assign reg_rdata = rdata_q;
  assign reg_error = rerror_q;

endmodule
