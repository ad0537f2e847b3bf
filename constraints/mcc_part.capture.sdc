# Partition in scan capture
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]

# Capture holds test mode high and scan enable low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mcc_part.common.sdc
