`timescale 1ps / 1ps
// Checks that a clock's rising edges repeat after a fixed span

module clock_monitor #(
  parameter string  NAME         = "clock",
  parameter int     CYCLES       = 1,
  parameter longint SPAN_PS      = 1,
  parameter longint TOLERANCE_PS = 0
) (
  input  wire    clock,
  input  wire    enable,
  input  longint late_ps,
  output int     edges,
  output int     errors
);

  longint times [$];

  initial begin
    edges  = 0;
    errors = 0;
  end

  always @(posedge clock) begin
    if (!enable) begin
      times.delete();
    end else begin
      times.push_back($time);
      if (times.size() > CYCLES) begin
        longint span;
        span = times[CYCLES] - times[0];
        void'(times.pop_front());
        edges++;
        if (span > SPAN_PS + TOLERANCE_PS + late_ps || span < SPAN_PS - TOLERANCE_PS - late_ps) begin
          errors++;
          if (errors <= 5)
            $display("FAIL clock %s: %0d periods took %0d ps at %0t ps, expected %0d +- %0d",
                     NAME, CYCLES, span, $time, SPAN_PS, TOLERANCE_PS + late_ps);
        end
      end
    end
  end

  always @(negedge enable) times.delete();

endmodule
