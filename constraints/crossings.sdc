# ------------------------------------------------------------------------------
# crossings.sdc  Asynchronous paths in functional and memory test modes
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# clk and reg_clk
# ------------------------------------------------------------------------------

# The register handshake crosses through two-flop synchronizers while address
# and data are held. Its paths are bounded to one core period, so the held
# words settle before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Acknowledge and read data return through the same handshake, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The clocks have no phase relation, so hold between them is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold is not checked on the return direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and release through reset synchronizers,
# so only their wire to the synchronizers is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# A reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register port reset drops reg_ack at once, through the clear of its
# synchronizer, which the bound above cannot meet against the port's 2.5 ns
# budget. The requester drives reg_rst_n and ignores reg_ack while it holds it,
# so this one path is not timed for setup.
set_false_path -setup -from [get_ports reg_rst_n] -to [get_ports reg_ack]
