// One copy of a reset synchronizer, asserted asynchronously and released after STAGES edges
(* keep_hierarchy *)
module tmr_reset_chain #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_request,
  output logic reset
);

  (* async_reg = "true" *) logic [STAGES-1:0] stage;

  initial stage = '1;

  always_ff @(posedge clk or posedge reset_request)
    if (reset_request) stage <= '1;
    else               stage <= stage << 1;

  assign reset = stage[STAGES-1];

endmodule
