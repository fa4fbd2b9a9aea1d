// Clock gate model for equivalence

// The enable latch is left out, since both sides of a proof share the gate.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
