# Partition in scan shift
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]

# Shift holds test mode and scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mcc_part.common.sdc
