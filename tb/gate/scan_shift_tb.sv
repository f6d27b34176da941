`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_path;
  int cycles;

  wire [7:0] scan_out;
  wire [287:0] eg_data;
  wire [31:0] apb_prdata;
  wire ing_ready;
  wire desc_ready;
  wire eg_valid;
  wire apb_pready;
  wire apb_pslverr;

  pucch_det dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .ing_valid   (1'b0),
    .ing_ready   (ing_ready),
    .ing_data    (192'd0),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (64'd0),
    .eg_valid    (eg_valid),
    .eg_ready    (1'b0),
    .eg_data     (eg_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run at the 10 ns shift period in phase, because no chain crosses between them.
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) pclk = ~pclk;

  // SHIFT
  // The scan inputs change on the falling edge, and scan_out is sampled there, after the rising edge of
  // the same cycle.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR: +stimulus= and +cycles= are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SO %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles) scan_in = stimulus[cycle + 1];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
