# Timing after global placement

report_worst_slack -max -digits 1
report_tns -digits 1
