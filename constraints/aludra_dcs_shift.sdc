# SCAN ENABLE
# Shift mode leaves scan_en free, so that its change from shift to capture is timed at the shift
# clock with the 4,000 ps port budget. The net reaches every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
