// APB slave and its four-phase request and acknowledge crossing into the core clock domain.
module pucch_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [9:0] RESET_STATUS_WORD = 10'h007;

  localparam logic [1:0] APB_IDLE  = 2'd0;
  localparam logic [1:0] APB_CHECK = 2'd1;
  localparam logic [1:0] APB_WAIT  = 2'd2;
  localparam logic [1:0] APB_DONE  = 2'd3;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_LOAD = 2'd1;
  localparam logic [1:0] CORE_BUSY = 2'd2;
  localparam logic [1:0] CORE_ACK  = 2'd3;

  // RESET COPIES
  logic apb_rst_q;
  logic core_rst_q;

  always_ff @(posedge pclk) begin
    apb_rst_q <= apb_rst;
  end

  always_ff @(posedge clk) begin
    core_rst_q <= rst;
  end

  // CROSSING SIGNALS
  logic        req_q;            // pclk
  logic        ack_q;            // clk
  logic [9:0]  hold_word_q;      // pclk, held while req is high
  logic [31:0] hold_wdata_q;
  logic        hold_write_q;
  logic [31:0] core_rdata_q;     // clk, held while ack is high
  logic        core_error_q;
  logic        ack_level;
  logic        core_reset_level;
  logic        req_level;

  // The acknowledge synchronizer resets to 1, so that after an APB reset no request is raised
  // before the core half has really lowered an acknowledge left from the old access.
  pucch_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst      (apb_rst_q),
    .async_in (ack_q),
    .sync_out (ack_level)
  );

  pucch_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (pclk),
    .rst      (apb_rst_q),
    .async_in (core_rst_q),
    .sync_out (core_reset_level)
  );

  pucch_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst      (core_rst_q),
    .async_in (req_q),
    .sync_out (req_level)
  );

  // APB HALF
  logic [1:0]  apb_state_q;
  logic [1:0]  apb_state_next;
  logic        pready_q;
  logic        pslverr_q;
  logic        reset_status_q;
  logic        local_access;
  logic        finish_reset;
  logic        finish_local;
  logic        finish_core;
  logic        finish;
  logic        req_next;
  logic        finish_error;
  logic [31:0] finish_rdata;

  assign local_access = hold_word_q == RESET_STATUS_WORD;

  // A core reset fails the access before req is raised and while the acknowledge is awaited.
  assign finish_reset = ((apb_state_q == APB_CHECK) || ((apb_state_q == APB_WAIT) && !ack_level)) && core_reset_level;
  assign finish_local = (apb_state_q == APB_CHECK) && !core_reset_level && local_access;
  assign finish_core = (apb_state_q == APB_WAIT) && ack_level;
  assign finish = finish_reset || finish_local || finish_core;
  assign finish_error = finish_reset || (finish_core && core_error_q);

  always_comb begin
    finish_rdata = 32'd0;
    if (finish_local && !hold_write_q) begin
      finish_rdata = {31'd0, reset_status_q};
    end else if (finish_core && !hold_write_q && !core_error_q) begin
      finish_rdata = core_rdata_q;
    end
  end

  always_comb begin
    apb_state_next = apb_state_q;
    req_next = req_q;
    case (apb_state_q)
      APB_IDLE: begin
        if (apb_psel && apb_penable) begin
          apb_state_next = APB_CHECK;
        end
      end
      APB_CHECK: begin
        if (finish) begin
          apb_state_next = APB_DONE;
        end else if (!ack_level) begin
          apb_state_next = APB_WAIT;
          req_next = 1'b1;
        end
      end
      APB_WAIT: begin
        if (finish) begin
          apb_state_next = APB_DONE;
          req_next = 1'b0;
        end
      end
      default: begin
        apb_state_next = APB_IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_rst_q) begin
      apb_state_q <= APB_IDLE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      reset_status_q <= 1'b1;
    end else begin
      apb_state_q <= apb_state_next;
      req_q <= req_next;
      pready_q <= finish;
      pslverr_q <= finish_error;
      // A core reset seen in the same cycle as the clearing write keeps the bit set.
      reset_status_q <= (reset_status_q && !(finish_local && hold_write_q && hold_wdata_q[0])) || core_reset_level;
    end
  end

  // The hold registers follow the bus while the APB half is idle and freeze when an access starts.
  // They stay open through a reset, for an access phase that is already on the bus when it ends.
  logic hold_enable_q;
  logic hold_clk;

  always_ff @(posedge pclk) begin
    hold_enable_q <= apb_rst_q || (apb_state_next == APB_IDLE);
  end

  pucch_icg u_icg_hold (
    .clk         (pclk),
    .enable      (hold_enable_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word_q <= apb_paddr[11:2];
    hold_wdata_q <= apb_pwdata;
    hold_write_q <= apb_pwrite;
  end

  // Read data is zero outside the completing cycle of a successful read.
  logic        prdata_enable_q;
  logic        prdata_clk;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    prdata_enable_q <= apb_rst || (apb_state_next != APB_IDLE);
  end

  pucch_icg u_icg_prdata (
    .clk         (pclk),
    .enable      (prdata_enable_q),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (apb_rst_q) begin
      prdata_q <= 32'd0;
    end else begin
      prdata_q <= finish_rdata;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // CORE HALF
  logic [1:0] core_state_q;
  logic [1:0] core_state_next;
  logic       reg_req_q;

  always_comb begin
    core_state_next = core_state_q;
    case (core_state_q)
      CORE_IDLE: begin
        if (req_level) begin
          core_state_next = CORE_LOAD;
        end
      end
      CORE_LOAD: begin
        core_state_next = CORE_BUSY;
      end
      CORE_BUSY: begin
        // An access whose request fell early, through an APB reset, is finished without an
        // acknowledge.
        if (reg_ack) begin
          core_state_next = req_level ? CORE_ACK : CORE_IDLE;
        end
      end
      default: begin
        if (!req_level) begin
          core_state_next = CORE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      core_state_q <= CORE_IDLE;
      reg_req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      core_state_q <= core_state_next;
      reg_req_q <= core_state_q == CORE_LOAD;
      ack_q <= core_state_next == CORE_ACK;
    end
  end

  // The request registers take the held APB bus one cycle after the synchronized request rises.
  logic        capture_enable_q;
  logic        capture_clk;
  logic [9:0]  core_word_q;
  logic [31:0] core_wdata_q;
  logic        core_write_q;

  always_ff @(posedge clk) begin
    capture_enable_q <= core_state_next == CORE_LOAD;
  end

  pucch_icg u_icg_capture (
    .clk         (clk),
    .enable      (capture_enable_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_word_q <= hold_word_q;
    core_wdata_q <= hold_wdata_q;
    core_write_q <= hold_write_q;
  end

  assign reg_req = reg_req_q;
  assign reg_write = core_write_q;
  assign reg_addr = {core_word_q, 2'b00};
  assign reg_wdata = core_wdata_q;

  // The response registers stay open while the access is in the register file and close with
  // its acknowledge.
  logic response_enable_q;
  logic response_clk;

  always_ff @(posedge clk) begin
    response_enable_q <= core_state_next == CORE_BUSY;
  end

  pucch_icg u_icg_response (
    .clk         (clk),
    .enable      (response_enable_q),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_rdata_q <= reg_rdata;
    core_error_q <= reg_error;
  end

endmodule
