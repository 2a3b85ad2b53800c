source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wire per um of the placement estimate's Steiner length, fitted to sign-off's extraction of
# the routed trunk nets of final-c4-16 (signoff-2); the M5 layer values read 10% low on R.
set_wire_rc -clock -resistance 2.15E-02 -capacitance 1.57E-01
