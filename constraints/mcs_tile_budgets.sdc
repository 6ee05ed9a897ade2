# Tile budgets in the functional mode

# Take the top's 560 ps outside the block and about 40 ps of top wiring to the tile pin
set link_budget 600

# Leave the rest of the cycle to the hop, the pair node and the center merge
set loop_out_budget 900

# Set the inputs that come from registers of the top
set loop_in_budget 600
set control_budget 600
set test_budget 600
