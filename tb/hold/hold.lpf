# Hold check test design pins

FREQUENCY PORT "clk" 100.0 MHz;

# Bank 6, next to the registers
LOCATE COMP "clk" SITE "H2";
LOCATE COMP "tap" SITE "G2";
LOCATE COMP "d" SITE "J5";
LOCATE COMP "q" SITE "J3";
