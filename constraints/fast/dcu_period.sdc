# clk of the 1 GHz grade
set clk_period 1000
