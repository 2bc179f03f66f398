# Hold check test design, on management port pins of the LFE5U-85F

# Clock
LOCATE COMP "clock" SITE "AK31";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock" 100 MHz;

# Data
LOCATE COMP "data_in" SITE "AJ31";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "late_out" SITE "AM31";
IOBUF PORT "late_out" IO_TYPE=LVCMOS33;
LOCATE COMP "early_out" SITE "AL32";
IOBUF PORT "early_out" IO_TYPE=LVCMOS33;
