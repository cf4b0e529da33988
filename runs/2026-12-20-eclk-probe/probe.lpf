LOCATE COMP "lclk[0]" SITE "R7";
IOBUF PORT "lclk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lclk[1]" SITE "P5";
IOBUF PORT "lclk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lclk[2]" SITE "R26";
IOBUF PORT "lclk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lclk[3]" SITE "P28";
IOBUF PORT "lclk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[0]" SITE "R6";
IOBUF PORT "ld[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[1]" SITE "U6";
IOBUF PORT "ld[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[2]" SITE "T4";
IOBUF PORT "ld[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[3]" SITE "V6";
IOBUF PORT "ld[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[4]" SITE "R3";
IOBUF PORT "ld[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[5]" SITE "U2";
IOBUF PORT "ld[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[6]" SITE "W3";
IOBUF PORT "ld[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[7]" SITE "V1";
IOBUF PORT "ld[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[8]" SITE "R27";
IOBUF PORT "ld[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[9]" SITE "U27";
IOBUF PORT "ld[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[10]" SITE "T29";
IOBUF PORT "ld[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[11]" SITE "V27";
IOBUF PORT "ld[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[12]" SITE "R30";
IOBUF PORT "ld[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[13]" SITE "U31";
IOBUF PORT "ld[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[14]" SITE "W30";
IOBUF PORT "ld[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ld[15]" SITE "V32";
IOBUF PORT "ld[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "r[0]" SITE "R4";
IOBUF PORT "r[0]" IO_TYPE=LVDS;
LOCATE COMP "r[1]" SITE "U4";
IOBUF PORT "r[1]" IO_TYPE=LVDS;
LOCATE COMP "r[2]" SITE "R29";
IOBUF PORT "r[2]" IO_TYPE=LVDS;
LOCATE COMP "r[3]" SITE "U29";
IOBUF PORT "r[3]" IO_TYPE=LVDS;
LOCATE COMP "osc" SITE "B29";
IOBUF PORT "osc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "lclk[0]" 250 MHZ;
LOCATE COMP "q[0]" SITE "K5"; IOBUF PORT "q[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[1]" SITE "J4"; IOBUF PORT "q[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[2]" SITE "K1"; IOBUF PORT "q[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[3]" SITE "J3"; IOBUF PORT "q[3]" IO_TYPE=LVCMOS25;
