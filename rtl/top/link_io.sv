// Link input pairs: one DELAYF and one IDDRX2F per pair.
// Links 0 to 2 use the left edge clock and link_clk_left, links 3 to 5 the
// right ones. Each IDDRX2F gives four bits per link cycle with Q0 the earliest,
// and we present them most significant bit first, so pair p of a link fills
// bits 4p+3 (earliest) to 4p (latest) of that link's word.
module link_io #(
  parameter int LINKS      = 6,
  parameter int LEFT_LINKS = 3
) (
  input  logic [4*LINKS-1:0]       link_pad,

  input  logic                     eclk_left,
  input  logic                     eclk_right,
  input  logic                     link_clk_left,
  input  logic                     link_clk_right,
  input  logic                     gearbox_reset,

  input  logic [4*LINKS-1:0]       delay_load_n,
  input  logic [4*LINKS-1:0]       delay_move,
  input  logic [4*LINKS-1:0]       delay_direction,
  output logic [4*LINKS-1:0]       delay_limit,

  output logic [LINKS-1:0][15:0]   link_data
);

  // The words are put together flat because Icarus rejects a part select of
  // link_data indexed by the outer genvar.
  logic [16*LINKS-1:0] words;

  assign link_data = words;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      localparam int INDEX = 4 * link + pair;

      logic delayed;
      logic [3:0] samples;

      DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
      ) delay (
        .A         (link_pad[INDEX]),
        .LOADN     (delay_load_n[INDEX]),
        .MOVE      (delay_move[INDEX]),
        .DIRECTION (delay_direction[INDEX]),
        .Z         (delayed),
        .CFLAG     (delay_limit[INDEX])
      );

      // ALIGNWD is tied low because word alignment is done in fabric.
      IDDRX2F #(
        .GSR ("DISABLED")
      ) gearbox (
        .D       (delayed),
        .SCLK    (link < LEFT_LINKS ? link_clk_left : link_clk_right),
        .ECLK    (link < LEFT_LINKS ? eclk_left : eclk_right),
        .RST     (gearbox_reset),
        .ALIGNWD (1'b0),
        .Q3      (samples[3]),
        .Q2      (samples[2]),
        .Q1      (samples[1]),
        .Q0      (samples[0])
      );

      assign words[4*INDEX +: 4] = {samples[0], samples[1], samples[2], samples[3]};
    end
  end

endmodule
