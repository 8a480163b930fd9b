# clock period and port budgets of the 1200 MHz grade, in ps
# the shader-core and L2 budgets are the same shares of the period in both grades
set clock_period 833
set sc_budget 333
set l2_budget 417
