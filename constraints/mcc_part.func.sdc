# Partition in function
set period 943
create_clock -name clk_core -period $period [get_ports clk_core]

# Test mode and scan enable are low in function
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mcc_part.common.sdc
