# ============================================================================
# counter.lpf : pins of the small flash image design
# ============================================================================

LOCATE COMP "clock" SITE "A6";
IOBUF  PORT "clock" IO_TYPE=LVCMOS25;
LOCATE COMP "led"   SITE "B12";
IOBUF  PORT "led"   IO_TYPE=LVCMOS25;
