# Harness pins; the eMMC pins are appended from constraints/adamello.lpf (device 0)
FREQUENCY PORT "clk_mem" 100 MHZ;
LOCATE COMP "clk_mem" SITE "A12";
IOBUF PORT "clk_mem" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_mem_n" SITE "A16";
IOBUF PORT "rst_mem_n" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_in" SITE "A17";
IOBUF PORT "scan_in" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_out" SITE "A18";
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;
