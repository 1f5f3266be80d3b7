set clk_in_period 8.138
set clk_in_setup_uncertainty 0.245
source [file join [file dirname [info script]] ssl_chip_common.sdc]

# mode
# scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# the board ties the scan inputs low in the application, and the chains carry nothing outside shift
set_case_analysis 0 [get_ports {scan_in[*]}]
# test mode comes straight from an instruction flop of the tap, which stays cleared in functional operation
set_case_analysis 0 [get_pins {u_core.u_tap.scan_mode_q*/Q}]

source [file join [file dirname [info script]] ssl_chip_ports.sdc]
