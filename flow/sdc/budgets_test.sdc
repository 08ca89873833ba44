# PORT BUDGETS
# Every port delay is given at the chip pin, against its clock at the clock pad, as the specification states it.

# SAMPLE BUS
set_input_delay -clock smp_clk -max 10.0 $sample_inputs
set_input_delay -clock smp_clk -min 1.0 $sample_inputs
set_input_delay -clock smp_clk -max 10.0 -clock_fall -add_delay $sample_inputs
set_input_delay -clock smp_clk -min 1.0 -clock_fall -add_delay $sample_inputs

# RESULT, UPLINK AND STATUS OUTPUTS
set_output_delay -clock out_clk -max 10.0 $result_outputs
set_output_delay -clock out_clk -min 0.0 $result_outputs

# TEST ACCESS PORT
set_input_delay -clock tck -max 10.0 $jtag_inputs
set_input_delay -clock tck -min 1.0 $jtag_inputs
set_output_delay -clock tck -max 10.0 $jtag_outputs
set_output_delay -clock tck -min 0.0 $jtag_outputs

# SCAN PORTS
set_input_delay -clock clk_core -max 10.0 $scan_inputs
set_input_delay -clock clk_core -min 1.0 $scan_inputs
set_output_delay -clock clk_core -max 10.0 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs
