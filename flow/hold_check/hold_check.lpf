FREQUENCY PORT "clk" 100 MHZ;

LOCATE COMP "clk" SITE "A18";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "A20";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "late_capture_q" SITE "C20";
IOBUF PORT "late_capture_q" IO_TYPE=LVCMOS33;
LOCATE COMP "late_launch_q" SITE "D20";
IOBUF PORT "late_launch_q" IO_TYPE=LVCMOS33;
