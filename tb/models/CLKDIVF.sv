`timescale 1ps / 1ps
// Simulation-only model of the ECP5 edge-clock divider (CLKDIVF), divide by 2 only

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire  CLKI,
  input  wire  RST,
  input  wire  ALIGNWD,
  output logic CDIVX
);

  // Bench option +clkdivf_phase=1 lets the first CLKI rising edge after RST
  // pass, so CDIVX starts on the next one. The device fixes no phase between
  // the divided clock and anything but its own CLKI, and a deterministic start
  // sequence in simulation always picks the same one of the two.
  int skip_edges = 0;
  int skipped;

  initial begin : phase_option
    string text;

    if (DIV != "2.0") $fatal(1, "%m: DIV %s is not modelled", DIV);
    CDIVX = 1'b0;
    skipped = 0;
    if ($value$plusargs("clkdivf_phase=%s", text)) begin
      if (text != "0" && text != "1") $fatal(1, "%m: +clkdivf_phase=%s must be 0 or 1", text);
      skip_edges = text.atoi();
      $display("clkdivf_phase: %m starts on CLKI rising edge %0d after RST", skip_edges + 1);
    end
  end

  // The first CLKI rising edge after RST is released drives CDIVX high,
  // unless the option holds it off.
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX   <= 1'b0;
      skipped <= 0;
    end else if (skipped < skip_edges)
      skipped <= skipped + 1;
    else
      CDIVX <= !CDIVX;

  always @(posedge ALIGNWD)
    if ($time > 0) $fatal(1, "%m: ALIGNWD slip is not modelled");

endmodule
