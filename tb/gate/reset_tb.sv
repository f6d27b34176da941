`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam real CORE_RESET_NS = 32.0;     // 8 pclk cycles, longer than 16 clk cycles
  localparam real APB_RESET_NS = 16.0;      // 4 pclk cycles, longer than 4 clk cycles
  localparam real SETTLE_NS = 16.0;         // both synchronizers and the registered reset copies
  localparam int IDLE_PCLK_CYCLES = 100;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic watching = 1'b0;
  int unknown_samples = 0;
  int failures = 0;

  wire ing_ready;
  wire desc_ready;
  wire eg_valid;
  wire apb_pready;
  wire apb_pslverr;
  wire [287:0] eg_data;
  wire [31:0] apb_prdata;
  wire [7:0] scan_out;

  pucch_det dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ing_valid   (1'b0),
    .ing_ready   (ing_ready),
    .ing_data    (192'd0),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (64'd0),
    .eg_valid    (eg_valid),
    .eg_ready    (1'b1),
    .eg_data     (eg_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  wire [4:0] controls = {ing_ready, desc_ready, eg_valid, apb_pready, apb_pslverr};
  string names [5] = '{"ing_ready", "desc_ready", "eg_valid", "apb_pready", "apb_pslverr"};

  function automatic string unknown_names();
    string found = "";
    for (int index = 0; index < 5; index++) begin
      if (controls[4 - index] !== 1'b0 && controls[4 - index] !== 1'b1) found = {found, " ", names[index]};
    end
    return found;
  endfunction

  function automatic int unknown_bits(input logic [287:0] value);
    int count = 0;
    for (int index = 0; index < 288; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) count++;
    end
    return count;
  endfunction

  task automatic report(input string point, input bit judged);
    $display("%-12s %9.3f ns  ing_ready=%b desc_ready=%b eg_valid=%b apb_pready=%b apb_pslverr=%b",
             point, $realtime, ing_ready, desc_ready, eg_valid, apb_pready, apb_pslverr);
    if (judged && ^controls === 1'bx) begin
      $display("RESET FAIL: unknown at %s:%s", point, unknown_names());
      failures++;
    end
  endtask

  // CONTINUOUS WATCH
  // Once the resets have settled, every falling edge of either clock samples the control outputs.
  always @(negedge clk or negedge pclk) begin
    if (watching && ^controls === 1'bx) begin
      if (unknown_samples == 0) $display("RESET FAIL: first unknown sample at %0.3f ns:%s", $realtime, unknown_names());
      unknown_samples++;
    end
  end

  initial begin
    #0.1 report("start", 1'b0);

    // RESETS
    #(APB_RESET_NS - 0.1);
    presetn = 1'b1;
    #(CORE_RESET_NS - APB_RESET_NS - 0.1);
    report("in reset", 1'b1);
    #0.1;
    rst_n = 1'b1;

    // RELEASE AND IDLE
    #(SETTLE_NS);
    report("released", 1'b1);
    watching = 1'b1;
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD_NS / 4);
    report("idle", 1'b1);
    watching = 1'b0;
    $display("data         unknown bits: eg_data %0d of 288, apb_prdata %0d of 32, scan_out %0d of 8 (not judged)",
             unknown_bits(eg_data), unknown_bits(apb_prdata), unknown_bits(scan_out));

    if (unknown_samples > 0) begin
      $display("RESET FAIL: %0d samples with an unknown control output after release", unknown_samples);
      failures++;
    end
    $display("RESET %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
