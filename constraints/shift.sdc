create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# every scan flip-flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
