# Synthesis of release 3.0: rst_n and test_mode timed as inputs
# Synthesis takes no enable as a clock gate where the registers' asynchronous clear comes from an untimed input
# or through an exception, and every core register's clear passes the test_mode bypass from rst_n. For
# synthesis alone, rst_n keeps its bound (reset_bound of the functional constraints) as an input delay against
# core_clk in place of the two lines dropped above, and test_mode, held at 0 by case analysis, gets an input
# delay too. The layout and sign-off read the functional constraints unchanged.
set_input_delay [expr {$core_period - $reset_bound}] -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock core_clk [get_ports test_mode]
