# Faulty partition constraints

source constraints/sed_shank.sdc

# Name a port that does not exist
set_input_delay 1.0 -clock clk [get_ports adc_strobe]

# Leave one output without a delay
unset_output_delay -clock clk [get_ports {hist_e_valid[0]}]
