# PORT BUDGETS
# Every port delay is given at the chip pin, against its clock at the clock pad, as the specification states it.

# SAMPLE BUS
# Double data rate: channel A is launched with the rising edge of smp_clk and channel B with the falling edge.
set_input_delay -clock smp_clk -max 4.0 $sample_inputs
set_input_delay -clock smp_clk -min 1.0 $sample_inputs
set_input_delay -clock smp_clk -max 4.0 -clock_fall -add_delay $sample_inputs
set_input_delay -clock smp_clk -min 1.0 -clock_fall -add_delay $sample_inputs

# RESULT, UPLINK AND STATUS OUTPUTS
set_output_delay -clock out_clk -max 7.5 $result_outputs
set_output_delay -clock out_clk -min 0.0 $result_outputs

# TEST ACCESS PORT
set_input_delay -clock tck -max 15.0 $jtag_inputs
set_input_delay -clock tck -min 1.0 $jtag_inputs
set_output_delay -clock tck -max 15.0 $jtag_outputs
set_output_delay -clock tck -min 0.0 $jtag_outputs

# SCAN PORTS
# Scan pins carry no function in this mode. They still get the core budget, so nothing is left unconstrained.
set_input_delay -clock clk_core -max 4.0 $scan_inputs
set_input_delay -clock clk_core -min 1.0 $scan_inputs
set_output_delay -clock clk_core -max 7.5 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs
