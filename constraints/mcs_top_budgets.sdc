# Top budgets in the functional modes

# Set the outside delays of each interface
set link_budget 560
set xbar_budget 690
set ahb_budget 560
set control_budget 560
set test_budget 560
