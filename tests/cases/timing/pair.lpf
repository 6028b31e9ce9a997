LOCATE COMP "clk_a" SITE "G2";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;
LOCATE COMP "clk_b" SITE "R1";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_b" 80 MHZ;
LOCATE COMP "step" SITE "T1";
IOBUF PORT "step" IO_TYPE=LVCMOS33;
LOCATE COMP "result[0]" SITE "B2";
LOCATE COMP "result[1]" SITE "C2";
LOCATE COMP "result[2]" SITE "C1";
LOCATE COMP "result[3]" SITE "D2";
LOCATE COMP "result[4]" SITE "D1";
LOCATE COMP "result[5]" SITE "E2";
LOCATE COMP "result[6]" SITE "E1";
LOCATE COMP "result[7]" SITE "H3";
IOBUF PORT "result[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[7]" IO_TYPE=LVCMOS33;
