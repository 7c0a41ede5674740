LOCATE COMP "receive_clock"    SITE "B12";
LOCATE COMP "receive_data[1]"  SITE "A12";
LOCATE COMP "receive_data[0]"  SITE "E12";
LOCATE COMP "transmit_clock"   SITE "B13";
LOCATE COMP "transmit_data[1]" SITE "C14";
LOCATE COMP "transmit_data[0]" SITE "A14";
LOCATE COMP "forwarded_clock"  SITE "H2";
LOCATE COMP "lane"             SITE "K4";
LOCATE COMP "bus"              SITE "A4";
IOBUF  PORT "receive_clock"    IO_TYPE=LVCMOS25;
IOBUF  PORT "forwarded_clock"  IO_TYPE=LVDS;
IOBUF  PORT "lane"             IO_TYPE=LVDS;
FREQUENCY PORT "receive_clock"   125 MHZ;
FREQUENCY PORT "forwarded_clock" 300 MHZ;
