// The kit's clock gate for formal runs: enable latched while CLK is low
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
