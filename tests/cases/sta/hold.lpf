LOCATE COMP "clock" SITE "B12";
IOBUF  PORT "clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clock" 125 MHZ;
