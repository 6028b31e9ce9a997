`timescale 1ps / 1ps
// Simulation-only model of the ECP5 PLL (EHXPLLL), never synthesized

module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  wire  CLKI,
  input  wire  CLKFB,
  input  wire  PHASESEL1,
  input  wire  PHASESEL0,
  input  wire  PHASEDIR,
  input  wire  PHASESTEP,
  input  wire  PHASELOADREG,
  input  wire  STDBY,
  input  wire  PLLWAKESYNC,
  input  wire  RST,
  input  wire  ENCLKOP,
  input  wire  ENCLKOS,
  input  wire  ENCLKOS2,
  input  wire  ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // The VCO is divided into eighths of its period (the FPHASE step), and
  // every output edge falls on that grid. The grid is re-anchored at every
  // phase-detector edge with the measured input period, so the outputs stay
  // locked to CLKI. FEEDBK_PATH picks the output whose rising edges line up
  // with CLKI, and CPHASE = DIV - 1 with FPHASE = 0 is zero phase.
  localparam int DIVIDER [4]   = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
  localparam int CPHASE [4]    = '{CLKOP_CPHASE, CLKOS_CPHASE, CLKOS2_CPHASE, CLKOS3_CPHASE};
  localparam int FPHASE [4]    = '{CLKOP_FPHASE, CLKOS_FPHASE, CLKOS2_FPHASE, CLKOS3_FPHASE};
  localparam bit ENABLED [4]   = '{CLKOP_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                                   CLKOS2_ENABLE == "ENABLED", CLKOS3_ENABLE == "ENABLED"};
  localparam int FEEDBACK      = FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS" ? 1
                               : FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? 2
                               : FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? 3 : 0;
  localparam int UNITS         = 8 * CLKFB_DIV * DIVIDER[FEEDBACK];
  localparam int FEEDBACK_PHASE = 8 * (CPHASE[FEEDBACK] - DIVIDER[FEEDBACK] + 1) + FPHASE[FEEDBACK];

  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "CLKOS2"
        && FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "INT_OS"
        && FEEDBK_PATH != "INT_OS2" && FEEDBK_PATH != "INT_OS3")
      $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE != "DISABLED")
      $fatal(1, "%m: dynamic phase shift is not modelled");
    if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC"
        || OUTDIVIDER_MUXD != "DIVD")
      $fatal(1, "%m: only the DIVA to DIVD output muxes are modelled");
  end

  // reference tracking
  int     lock_cycles;
  int     input_count;
  int     stable;
  bit     running;
  longint edge_time;
  longint period;
  longint edge_index;
  event   phase_edge;

  wire hold = (PLLRST_ENA == "ENABLED" && RST) || (STDBY_ENABLE == "ENABLED" && STDBY);

  initial begin
    lock_cycles = 64;
    void'($value$plusargs("pll_lock_cycles=%d", lock_cycles));
    input_count = 0;
    stable      = 0;
    running     = 1'b0;
    edge_time   = -1;
    period      = 0;
    edge_index  = 0;
    LOCK        = 1'b0;
  end

  function automatic void lose_lock();
    running   = 1'b0;
    LOCK      = 1'b0;
    stable    = 0;
    edge_time = -1;
  endfunction

  function automatic void check_ranges();
    real vco_ps;
    vco_ps = real'(period) / (CLKFB_DIV * DIVIDER[FEEDBACK]);
    if (vco_ps < 1250.0 || vco_ps > 2500.0)
      $error("%m: VCO at %0.1f MHz is outside 400 to 800 MHz", 1.0e6 / vco_ps);
    for (int o = 0; o < 4; o++)
      if (ENABLED[o] && vco_ps * DIVIDER[o] < 2500.0)
        $error("%m: output %0d at %0.1f MHz is above 400 MHz", o, 1.0e6 / (vco_ps * DIVIDER[o]));
  endfunction

  always @(posedge CLKI or posedge hold) begin
    if (hold) begin
      lose_lock();
      input_count = 0;
    end else begin
      input_count++;
      if (input_count >= CLKI_DIV) begin
        input_count = 0;
        if (edge_time < 0) begin
          edge_time = $time;
        end else if (!running) begin
          period     = $time - edge_time;
          edge_time  = $time;
          edge_index = 0;
          running    = 1'b1;
          -> phase_edge;
        end else begin
          if ($time - edge_time > period + period / 256 || $time - edge_time < period - period / 256) begin
            LOCK   = 1'b0;
            stable = 0;
          end else if (stable < lock_cycles) begin
            stable++;
            if (stable == lock_cycles) begin
              check_ranges();
              LOCK = 1'b1;
            end
          end
          period     = $time - edge_time;
          edge_time  = $time;
          edge_index = edge_index + 1;
          -> phase_edge;
        end
      end
    end
  end

  // A missing input edge stops the outputs low and drops LOCK.
  initial forever begin
    wait (running);
    #(2 * period);
    if (running && $time - edge_time > period + period / 2) lose_lock();
  end

  // Bench option +pll_late=INSTANCE:OUTPUT:PS moves every rising edge of one
  // output (0 to 3 for CLKOP to CLKOS3) of the instances whose name contains
  // INSTANCE by 0 or PS ps, drawn afresh for each edge from +pll_late_seed.
  // The falling edge moves with its rising edge, so the high time is kept.
  int          late_output = -1;
  longint      late_ps = 0;
  int unsigned late_state;

  function automatic bit all_digits(string text);
    if (text.len() == 0 || text.len() > 9) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : late_option
    string text;
    string instance_name;
    string output_text;
    string ps_text;
    int    first;
    int    second;
    int    seed;

    seed = 1;
    void'($value$plusargs("pll_late_seed=%d", seed));
    late_state = 32'h6c8e9cf5 ^ seed;
    if ($value$plusargs("pll_late=%s", text)) begin
      first = -1;
      second = -1;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == ":") begin
          if (first < 0) first = i;
          else if (second < 0) second = i;
          else second = text.len();
        end
      if (first < 1 || second < first + 2 || second >= text.len() - 1)
        $fatal(1, "%m: +pll_late=%s must be INSTANCE:OUTPUT:PS", text);
      instance_name = text.substr(0, first - 1);
      output_text = text.substr(first + 1, second - 1);
      ps_text = text.substr(second + 1, text.len() - 1);
      if (!all_digits(output_text) || output_text.atoi() > 3 || !all_digits(ps_text) || ps_text.atoi() == 0)
        $fatal(1, "%m: +pll_late=%s needs an output of 0 to 3 and a delay of at least 1 ps", text);
      if (contains($sformatf("%m"), instance_name)) begin
        late_output = output_text.atoi();
        late_ps = ps_text.atoi();
        if (!ENABLED[late_output]) $fatal(1, "%m: +pll_late=%s names a disabled output", text);
        $display("pll_late: %m output %0d rising edges 0 or %0d ps late, seed %0d", late_output, late_ps, seed);
      end
    end
  end

  function automatic longint late_draw();
    late_state ^= late_state << 13;
    late_state ^= late_state >> 17;
    late_state ^= late_state << 5;
    return late_state[16] ? late_ps : 0;
  endfunction

  // output dividers
  logic [3:0] level;

  for (genvar o = 0; o < 4; o++) begin : g_output
    localparam longint HALF  = 4 * DIVIDER[o];
    localparam longint PHASE = 8 * (CPHASE[o] - DIVIDER[o] + 1) + FPHASE[o] - FEEDBACK_PHASE;

    initial begin
      longint late;

      late = 0;
      level[o] = 1'b0;
      if (ENABLED[o]) forever begin
        longint first;
        longint start;
        longint length;
        longint unit;
        longint due;
        bit     rising;

        @(phase_edge);
        first  = edge_index * UNITS;
        start  = edge_time;
        length = period;
        unit   = first + (((PHASE - first) % HALF) + HALF) % HALF;
        while (running && unit < first + UNITS) begin
          rising = ((((unit - PHASE) % (2 * HALF)) + 2 * HALF) % (2 * HALF)) == 0;
          if (o == late_output && rising) late = late_draw();
          due = start + ((unit - first) * length) / UNITS + late;

          // A delayed edge past the next phase-detector edge would miss it.
          if (late > 0 && due >= start + length)
            $fatal(1, "%m: +pll_late of %0d ps moves an edge of output %0d past the next reference edge", late, o);
          if (due > $time) #(due - $time);
          if (!running) break;
          level[o] = rising;
          unit += HALF;
        end
      end
    end
  end

  assign CLKOP    = level[0] & running;
  assign CLKOS    = level[1] & running;
  assign CLKOS2   = level[2] & running;
  assign CLKOS3   = level[3] & running;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = level[FEEDBACK] & running;

endmodule
