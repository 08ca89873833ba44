# RESETS
# rst_n and trst_n assert asynchronously. In func the release is resynchronized in every domain, and in the
# test modes it comes with the clocks stopped, so only the delay to the synchronizers and flops is bounded,
# and there is no hold relation to any clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
