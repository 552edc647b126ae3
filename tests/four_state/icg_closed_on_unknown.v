// ICGx2_ASAP7_75t_R after the function in the ASAP7 cell model, but shut while its latch holds an unknown
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  // A cell with an unknown enable may hold 0 and pass no edge, while the cell model's x on GCLK counts
  // as an edge in simulation and lets a gated group take its reset anyway.
  reg latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & (latched === 1'b1);
endmodule
