LOCATE COMP "reference_clock" SITE "A6";
IOBUF  PORT "reference_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "reference_clock" 25 MHZ;
