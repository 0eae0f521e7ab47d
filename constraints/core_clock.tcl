# Core clock of the speed grade

# Period of clk in ps. Every SDC, the design files and the hand-off's power views take it from here.
set core_period 909
