# Clock-crossing check test design, on SRAM and reference-clock pins of the LFE5U-85F

# Clocks
LOCATE COMP "clock_a" SITE "B3";
IOBUF PORT "clock_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_a" 150 MHz;
LOCATE COMP "clock_b" SITE "F9";
IOBUF PORT "clock_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_b" 90 MHz;

# Data
LOCATE COMP "reset" SITE "D9";
IOBUF PORT "reset" IO_TYPE=LVCMOS33;
LOCATE COMP "value[0]" SITE "C9";
IOBUF PORT "value[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[1]" SITE "A9";
IOBUF PORT "value[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[2]" SITE "F10";
IOBUF PORT "value[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[3]" SITE "E10";
IOBUF PORT "value[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "read_address[0]" SITE "D10";
IOBUF PORT "read_address[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "read_address[1]" SITE "C10";
IOBUF PORT "read_address[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "read_address[2]" SITE "B10";
IOBUF PORT "read_address[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "read_address[3]" SITE "A10";
IOBUF PORT "read_address[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "level_out[0]" SITE "F11";
IOBUF PORT "level_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "level_out[1]" SITE "E11";
IOBUF PORT "level_out[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "level_out[2]" SITE "D11";
IOBUF PORT "level_out[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "level_out[3]" SITE "C11";
IOBUF PORT "level_out[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "count_out[0]" SITE "B11";
IOBUF PORT "count_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "count_out[1]" SITE "A11";
IOBUF PORT "count_out[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "count_out[2]" SITE "F13";
IOBUF PORT "count_out[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "count_out[3]" SITE "D13";
IOBUF PORT "count_out[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity_out" SITE "A13";
IOBUF PORT "parity_out" IO_TYPE=LVCMOS33;
LOCATE COMP "memory_out[0]" SITE "F14";
IOBUF PORT "memory_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "memory_out[1]" SITE "E14";
IOBUF PORT "memory_out[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "memory_out[2]" SITE "D14";
IOBUF PORT "memory_out[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "memory_out[3]" SITE "C14";
IOBUF PORT "memory_out[3]" IO_TYPE=LVCMOS33;
