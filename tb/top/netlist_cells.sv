`timescale 1ps / 1ps
// Simulation-only models of the ECP5 block RAM and multiplier for the netlist run

// Yosys ships DP16KD as a black box and MULT18X18D not at all, so the netlist
// run needs these two. They cover what synth_ecp5 instantiates: both ports 18
// bits wide with byte enables on AD[1:0], both ports 9 bits wide on AD[13:3]
// with an all-zero initial value, or 36-bit words written on port A and read
// on port B with byte enables on ADA[3:0]. The output registers, chip selects,
// cascading and GSR are not modelled.
module DP16KD (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
              DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
              DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
              DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
              DOB2, DOB1, DOB0
);

  parameter int DATA_WIDTH_A = 18;
  parameter int DATA_WIDTH_B = 18;
  parameter string REGMODE_A = "NOREG";
  parameter string REGMODE_B = "NOREG";
  parameter string RESETMODE = "SYNC";
  parameter string ASYNC_RESET_RELEASE = "SYNC";
  parameter string CSDECODE_A = "0b000";
  parameter string CSDECODE_B = "0b000";
  parameter string WRITEMODE_A = "NORMAL";
  parameter string WRITEMODE_B = "NORMAL";
  parameter string CLKAMUX = "CLKA";
  parameter string CLKBMUX = "CLKB";
  parameter string GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;
  localparam bit NARROW = DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9;

  // 1,024 rows of 18 bits; a 36-bit word is rows 2w (low half) and 2w + 1
  logic [17:0] row [1024];

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  initial begin
    if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) && !NARROW
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
        || RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: configuration not modelled");
    for (int r = 0; r < 64; r++)
      if (NARROW && INITVAL[r] != '0)
        $fatal(1, "DP16KD %m: initial value of a 9-bit memory not modelled");
  end

  initial
    for (int r = 0; r < 1024; r++) row[r] = INITVAL[r / 16][20 * (r % 16) +: 18];

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;
  logic [17:0] out_low = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = WIDE ? out_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = out_b;

  function automatic logic [17:0] merge(logic [17:0] old, logic [17:0] data, logic [1:0] enable);
    return {enable[1] ? data[17:9] : old[17:9], enable[0] ? data[8:0] : old[8:0]};
  endfunction

  // A 9-bit word is one half of an 18-bit row, the high half for odd words.
  function automatic logic [17:0] half(logic [17:0] word, logic high);
    return {9'b0, high ? word[17:9] : word[8:0]};
  endfunction

  // port A: 18-bit read and write, or the write port of 36-bit words
  always @(posedge CLKA or posedge RSTA) begin
    if (RSTA && RESETMODE == "ASYNC") out_a <= '0;
    else if (CEA) begin
      if (WIDE) begin
        if (WEA) begin
          row[2 * address_a[13:5]]     <= merge(row[2 * address_a[13:5]], data_a, address_a[1:0]);
          row[2 * address_a[13:5] + 1] <= merge(row[2 * address_a[13:5] + 1], data_b, address_a[3:2]);
        end
      end else if (NARROW) begin
        if (WEA) row[address_a[13:4]] <= merge(row[address_a[13:4]], {2{data_a[8:0]}},
                                               {address_a[3], !address_a[3]});
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE") out_a <= half(row[address_a[13:4]], address_a[3]);
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= {9'b0, data_a[8:0]};
      end else begin
        if (WEA) row[address_a[13:4]] <= merge(row[address_a[13:4]], data_a, address_a[1:0]);
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE") out_a <= row[address_a[13:4]];
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= merge(row[address_a[13:4]], data_a, address_a[1:0]);
      end
    end
  end

  // port B: 18-bit read and write, or the read port of 36-bit words
  always @(posedge CLKB or posedge RSTB) begin
    if (RSTB && RESETMODE == "ASYNC") begin
      out_b <= '0;
      out_low <= '0;
    end else if (CEB) begin
      if (WIDE) begin
        out_low <= row[2 * address_b[13:5]];
        out_b <= row[2 * address_b[13:5] + 1];
      end else if (NARROW) begin
        if (WEB) row[address_b[13:4]] <= merge(row[address_b[13:4]], {2{data_b[8:0]}},
                                               {address_b[3], !address_b[3]});
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE") out_b <= half(row[address_b[13:4]], address_b[3]);
        else if (WRITEMODE_B == "WRITETHROUGH") out_b <= {9'b0, data_b[8:0]};
      end else begin
        if (WEB) row[address_b[13:4]] <= merge(row[address_b[13:4]], data_b, address_b[1:0]);
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE") out_b <= row[address_b[13:4]];
        else if (WRITEMODE_B == "WRITETHROUGH") out_b <= merge(row[address_b[13:4]], data_b, address_b[1:0]);
      end
    end
  end

endmodule

// Only the unregistered multiplier that synth_ecp5 maps $mul onto is modelled.
module MULT18X18D (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5,
              SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5,
              SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
              SROA4, SROA3, SROA2, SROA1, SROA0,
  output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
              SROB4, SROB3, SROB2, SROB1, SROB0,
  output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
              ROA2, ROA1, ROA0,
  output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
              ROB2, ROB1, ROB0,
  output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
              ROC2, ROC1, ROC0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
              P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output wire SIGNEDP
);

  parameter string REG_INPUTA_CLK = "NONE";
  parameter string REG_INPUTB_CLK = "NONE";
  parameter string REG_PIPELINE_CLK = "NONE";
  parameter string REG_OUTPUT_CLK = "NONE";
  parameter string SOURCEB_MODE = "B_SHIFT";
  parameter string GSR = "ENABLED";

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE"
        || REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: registered configuration not modelled");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [18:0] a_extended = {SIGNEDA & a[17], a};
  wire signed [18:0] b_extended = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_extended * b_extended;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15,
          P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2,
          ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2,
          ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2,
          ROC1, ROC0} = '0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4,
          SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4,
          SROB3, SROB2, SROB1, SROB0} = b;

endmodule
