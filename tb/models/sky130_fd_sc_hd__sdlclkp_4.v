module sky130_fd_sc_hd__sdlclkp_4 (
  GCLK,
  SCE,
  GATE,
  CLK
);

  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  reg enable_latched;

  // latch is transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
