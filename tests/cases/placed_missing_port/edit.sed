# An input delay on adc_c_frame, a port the chip does not have
$a\
set_input_delay -clock adc_clk -max 13.5 [get_ports adc_c_frame]
