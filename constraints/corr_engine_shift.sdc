# Correlator engine, scan shift (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# Hold the scan enable high, so the scan flops are timed from the chain.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tester ports
# The tester drives the inputs and strobes the outputs at half the shift
# period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {core_rst_n samp_valid samp_data[*] slot_start slot_end group_start blank
                       corr_load corr_data[*] ld_valid ld_beat[*] ld_data[*] xfer_sel[*] scan_in test_mode}]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {xfer_data[*] dump_due scan_out}]
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0 $outputs
