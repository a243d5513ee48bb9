# The 150 MHz grade's clocks. Every bound that follows from a period is taken
# from the clock (crossings.sdc, test.sdc), never written out.
create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# reg_clk is created on the test mux output, the first gate after the divider
# register, because a clock created on the register's own output stops the tree builder
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_reg_clock_mux.u_cell/X]
set_clock_uncertainty -setup 0.4 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# forwarded register clock for the register port master
create_generated_clock -name reg_clk_out -source [get_pins u_reg_clock_mux.u_cell/X] -divide_by 1 \
    [get_ports reg_clk_out]
set_clock_uncertainty -setup 0.4 [get_clocks reg_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk_out]

create_clock -name strip_clk -period 10.0 [get_ports strip_clk]
set_clock_uncertainty -setup 0.3 [get_clocks strip_clk]
set_clock_uncertainty -hold 0.05 [get_clocks strip_clk]
