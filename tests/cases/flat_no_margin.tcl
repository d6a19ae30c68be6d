# A setup margin of one whole period on clk leaves every path of that clock short of time,
# much as a clock of zero period would, while the port budgets stay as the SDC set them.
set_clock_uncertainty -setup 833 [get_clocks clk]
puts "FLAT case setup uncertainty of clk 833"
