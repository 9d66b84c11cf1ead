# Tight core clock

# Take 450 ps off every core_clk cycle through its setup uncertainty
# Paths of more than about 550 ps then fail, as if the period had been cut.
set_clock_uncertainty -setup 480 [get_clocks core_clk]
puts "case: core_clk setup uncertainty raised to 480 ps"
