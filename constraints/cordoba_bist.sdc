# Memory BIST mode, entered by a configuration command with the pins as in func

# Test pins held at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cordoba_functional.tcl]
