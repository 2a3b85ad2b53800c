# SCAN ENABLE
# Sign-off's shift mode reads this file after aludra_dcs.sdc and leaves scan_en free again, so
# that its change from shift to capture is timed at the shift clock with the 4,000 ps port budget.
# The net reaches every scan flop and clock gate, and no other mode times it.
unset_case_analysis [get_ports scan_en]
