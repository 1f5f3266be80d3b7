set clk_in_period 8.138
set clk_in_setup_uncertainty 0.245
source [file join [file dirname [info script]] ssl_chip_common.sdc]

# mode
# scan enable is low while memory bist runs
set_case_analysis 0 [get_ports scan_en]
# the board ties the scan inputs low in the application, and the chains carry nothing outside shift
set_case_analysis 0 [get_ports {scan_in[*]}]
# test mode comes straight from an instruction flop of the tap, which stays cleared while memory bist runs
set_case_analysis 0 [get_pins {u_core.u_tap.scan_mode_q*/Q}]
# bist_active stays 1 while memory bist runs; its rise and fall are timed in the func mode, which leaves it free
set_case_analysis 1 [get_pins {u_core.u_mbist.bist_active*/Q}]

source [file join [file dirname [info script]] ssl_chip_ports.sdc]
