# Tile budgets in the functional mode

# Take the top's 560 ps outside the block and about 40 ps of top wiring to a link output's pin.
# A link input also meets the hold buffers that the top puts ahead of the tile pin, up to two
# of about 30 ps at SS, so its budget counts them.
set link_budget 600
set link_input_budget 660

# Give the tile a fixed share of the loop beats and of the inputs from the top's registers, so that one
# layout serves both grades. The rest of the period goes to the hop, the pair node and the center merge.
set loop_out_share 350
set loop_in_share 650
set loop_out_budget [expr {$sclk_period - $loop_out_share}]
set loop_in_budget [expr {$sclk_period - $loop_in_share}]
set control_budget $loop_in_budget
set test_budget $loop_in_budget
