create_clock -name clk -period 1087 -waveform {0 543.5} [get_ports clk]
create_clock -name axi_clk -period 2174 -waveform {0 1087} [get_ports axi_clk]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
