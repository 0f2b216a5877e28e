# LANE INPUTS

set lane_inputs [get_ports {adc_a_data[*] adc_a_frame adc_b_data[*] adc_b_frame}]
set_input_delay -clock adc_clk -max 13.5 $lane_inputs
set_input_delay -clock adc_clk -min 2.0 $lane_inputs

# AFE CONTROL

set_output_delay -clock adc_clk -max 16.5 [get_ports {afe_ctrl[*]}]
set_output_delay -clock adc_clk -min 0.0 [get_ports {afe_ctrl[*]}]
