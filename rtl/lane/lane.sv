// Associator and helix-fitter lane.
//
// The lane takes the A10 peak of engine j and the A7 peak of engine j + 4 of
// every pass, reads the expected phi of each superlayer ahead of the matching
// lane-bus pass, associates both seeds during that pass and fits them at fixed
// latency. Its seven tables are SECDED block RAMs loaded from the generated
// images and scrubbed by one shared agent.
module lane
  import trigger_pkg::*;
  import lane_pkg::*;
#(
  parameter string TABLE_DIRECTORY = "build/generated"
) (
  input  logic       clk,
  input  logic [2:0] reset,

  input  logic       peak_a10_valid,
  input  peak_t      peak_a10,
  input  logic       peak_a7_valid,
  input  peak_t      peak_a7,

  input  logic       lane_bus_valid,
  input  logic       lane_bus_first,
  input  bus_word_t  lane_bus_a10,
  input  bus_word_t  lane_bus_a7,

  output logic       track_valid,
  output track_t     track,

  input  logic       scrub_step,
  output logic [6:0] scrub_corrected,
  output logic [6:0] scrub_uncorrectable,
  output logic [6:0] scrub_pass_done,
  output logic       read_uncorrectable,
  output logic [9:0] mismatch
);

  localparam int EXPA_0 = 0;
  localparam int EXPA_1 = 1;
  localparam int EXPB = 2;
  localparam int ARCW = 3;
  localparam int ZW0 = 4;
  localparam int ZW1 = 5;
  localparam int ZC = 6;
  localparam int TABLES = 7;

  logic reset_vote;

  assign reset_vote = (reset[0] & reset[1]) | (reset[0] & reset[2]) | (reset[1] & reset[2]);

  // tables
  localparam int CODE_BITS = secded_pkg::code_width(TABLE_DATA_BITS);

  logic [TABLES-1:0]                      table_read;
  logic [TABLES-1:0][9:0]                 table_address;
  logic [TABLES-1:0][TABLE_DATA_BITS-1:0] table_data;
  logic [TABLES-1:0]                      table_uncorrectable;

  logic [TABLES-1:0]                      scrub_read;
  logic [TABLES-1:0]                      scrub_write;
  logic [9:0]                             scrub_address;
  logic [CODE_BITS-1:0]                   scrub_data;
  logic [TABLES-1:0]                      scrub_written;
  logic [TABLES-1:0][CODE_BITS-1:0]       scrub_word;
  logic [TABLES-1:0]                      scrub_odd;

  // Each seed type has its own copy of EXPA and reads only its half of it.
  localparam string TABLE_FILE [TABLES] = '{"expa.hex", "expa.hex", "expb.hex", "arcw.hex",
                                             "zw0.hex", "zw1.hex", "zc.hex"};
  localparam int TABLE_DEPTH [TABLES] = '{1024, 1024, 128, 512, 256, 256, 128};

  for (genvar n = 0; n < TABLES; n++) begin : g_table
    localparam int ADDRESS_BITS = $clog2(TABLE_DEPTH[n]);

    /* verilator lint_off PINCONNECTEMPTY */
    table_bank_ram #(
      .DATA_WIDTH(TABLE_DATA_BITS),
      .DEPTH     (TABLE_DEPTH[n]),
      .INIT_FILE ({TABLE_DIRECTORY, "/", TABLE_FILE[n]})
    ) table_ram (
      .clk,
      .a_enable       (table_read[n]),
      .a_address      (table_address[n][ADDRESS_BITS-1:0]),
      .a_read_valid   (),
      .a_read_data    (table_data[n]),
      .a_corrected    (),
      .a_uncorrectable(table_uncorrectable[n]),
      .b_read         (scrub_read[n]),
      .b_write        (scrub_write[n]),
      .b_address      (scrub_address[ADDRESS_BITS-1:0]),
      .b_write_data   (scrub_data),
      .b_written      (scrub_written[n]),
      .b_word         (scrub_word[n]),
      .b_odd          (scrub_odd[n])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  function automatic logic [32*TABLES-1:0] bank_depths();
    for (int n = 0; n < TABLES; n++) bank_depths[32*n +: 32] = 32'(TABLE_DEPTH[n]);
  endfunction

  table_bank #(
    .TABLES       (TABLES),
    .DEPTH        (bank_depths()),
    .DATA_WIDTH   (TABLE_DATA_BITS),
    .ADDRESS_WIDTH(10)
  ) scrub_bank (
    .clk,
    .reset,
    .scrub_step,
    .scrub_corrected,
    .scrub_uncorrectable,
    .scrub_pass_done,
    .mismatch       (mismatch[3]),
    .b_read         (scrub_read),
    .b_write        (scrub_write),
    .b_address      (scrub_address),
    .b_write_data   (scrub_data),
    .b_written      (scrub_written),
    .b_word         (scrub_word),
    .b_odd          (scrub_odd)
  );

  // one agent for all seven tables
  assign mismatch[9:4] = '0;

  always_ff @(posedge clk)
    read_uncorrectable <= |table_uncorrectable && !reset_vote;

  // expected phi from the peaks
  logic [1:0]                  expect_write;
  logic [1:0][3:0]             expect_slot;
  logic [1:0][EXPECT_BITS-1:0] expect_phi;
  logic [1:0]                  seed_write;
  seed_t [1:0]                 seed;
  logic [1:0][9:0]             expa_address;
  logic [6:0]                  expb_address;

  lane_expect expect_unit (
    .clk,
    .reset,
    .reset_vote,
    .peak_strobe (peak_a10_valid || peak_a7_valid),
    .peak_valid  ({peak_a7_valid, peak_a10_valid}),
    .peak        ({peak_a7, peak_a10}),
    .expa_read   (table_read[EXPA_1:EXPA_0]),
    .expa_address,
    .expa_data   (table_data[EXPA_1:EXPA_0]),
    .expb_read   (table_read[EXPB]),
    .expb_address,
    .expb_data   (table_data[EXPB]),
    .expect_write,
    .expect_slot,
    .expect_phi,
    .seed_write,
    .seed,
    .mismatch    (mismatch[0])
  );

  assign table_address[EXPA_0] = expa_address[0];
  assign table_address[EXPA_1] = expa_address[1];
  assign table_address[EXPB]   = {3'b000, expb_address};

  // lane-bus slot
  logic       bus_start;
  logic       bus_running;
  logic [3:0] bus_step;
  logic       bus_active;
  logic [3:0] bus_slot;

  assign bus_start = lane_bus_valid && lane_bus_first;

  /* verilator lint_off PINCONNECTEMPTY */
  lane_sequence #(.LENGTH(SLOTS - 1)) bus_sequence (
    .clk,
    .reset,
    .start       (bus_start),
    .running     (bus_running),
    .step        (bus_step),
    .next_running(),
    .next_step   (),
    .mismatch    (mismatch[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign bus_active = bus_start || bus_running;
  assign bus_slot   = bus_start ? 4'd0 : bus_step + 4'd1;

  // association
  logic [1:0]                               pass_done;
  seed_t [1:0]                              pass_seed;
  logic [1:0][SLOTS-1:0]                    found;
  logic [1:0][SLOTS-1:0][RESIDUAL_BITS-1:0] residual;

  for (genvar t = 0; t < 2; t++) begin : g_associate
    lane_associate #(.SEED_TYPE(t)) associate_unit (
      .clk,
      .reset       (reset_vote),
      .expect_write(expect_write[t]),
      .expect_slot (expect_slot[t]),
      .expect_phi  (expect_phi[t]),
      .seed_write  (seed_write[t]),
      .seed        (seed[t]),
      .bus_start,
      .bus_active,
      .bus_slot,
      .bus_word    (t == 0 ? lane_bus_a10 : lane_bus_a7),
      .pass_done   (pass_done[t]),
      .pass_seed   (pass_seed[t]),
      .found       (found[t]),
      .residual    (residual[t])
    );
  end

  // fit
  logic [8:0] arcw_address;
  logic [7:0] zw0_address;
  logic [7:0] zw1_address;
  logic [6:0] zc_address;
  logic       weight_read;

  lane_fit fit_unit (
    .clk,
    .reset,
    .reset_vote,
    .pass_done   (pass_done[0] && pass_done[1]),
    .pass_seed,
    .found,
    .residual,
    .weight_read,
    .arcw_address,
    .arcw_data   (table_data[ARCW]),
    .zw0_address,
    .zw0_data    (table_data[ZW0]),
    .zw1_address,
    .zw1_data    (table_data[ZW1]),
    .zc_read     (table_read[ZC]),
    .zc_address,
    .zc_data     (table_data[ZC]),
    .track_valid,
    .track,
    .mismatch    (mismatch[2])
  );

  assign table_read[ARCW]    = weight_read;
  assign table_read[ZW0]     = weight_read;
  assign table_read[ZW1]     = weight_read;
  assign table_address[ARCW] = {1'b0, arcw_address};
  assign table_address[ZW0]  = {2'b00, zw0_address};
  assign table_address[ZW1]  = {2'b00, zw1_address};
  assign table_address[ZC]   = {3'b000, zc_address};

`ifndef SYNTHESIS
  // Peaks and passes pair up in order. Every pass must start between
  // PEAK_LEAD_MIN and PEAK_LEAD_MAX cycles after its own peak strobe and
  // after the previous pass has left the bus, and the A10 and A7 strobes
  // come in the same cycle.
  localparam int PEAK_LEAD_MIN = 6;
  localparam int PEAK_LEAD_MAX = 14;

  longint now;
  longint peak_times [$];

  always_ff @(posedge clk) begin
    if (reset_vote) begin
      now <= 0;
      peak_times.delete();
    end else begin
      now <= now + 1;
      assert (peak_a10_valid == peak_a7_valid)
        else $error("lane: A10 and A7 peak strobes apart");
      if (peak_a10_valid || peak_a7_valid)
        peak_times.push_back(now);
      assert (!(bus_start && bus_running))
        else $error("lane: pass started before the previous pass left the bus");
      if (bus_start) begin
        assert (peak_times.size() > 0)
          else $error("lane: pass started without a peak");
        if (peak_times.size() > 0) begin
          int lead;
          lead = int'(now - peak_times.pop_front());
          assert (lead >= PEAK_LEAD_MIN && lead <= PEAK_LEAD_MAX)
            else $error("lane: pass started %0d cycles after its peak, needs %0d to %0d",
                        lead, PEAK_LEAD_MIN, PEAK_LEAD_MAX);
        end
      end
    end
  end
`endif

endmodule
