// KIT CELL MODELS

// Clock gate of the kit as a latch and an AND, which is how the formal runs see the gate.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// The profile memories are cut, so the macro is left empty. The scripts turn its pins into
// ports of the unit and the miter compares them.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
