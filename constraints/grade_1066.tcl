# clock period and port budgets of the 1066 MHz grade, in ps
# the shader-core and L2 budgets are the same shares of the period in both grades
set clock_period 938
set sc_budget 375
set l2_budget 470
