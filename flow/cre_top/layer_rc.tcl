# Wire RC for the top's estimates before global routing
# The platform's layer values stand. Its signal value (32.3 ohm and
# 0.173 fF a um) is that of M2 and M3, while the routed top carries its nets
# of 50 um and more on M4 to M7 (flow/scripts/net_layers.py on the routed
# top), so placement and the repairs on its estimate priced long wires at
# about 1.7 times their resistance. Signals take the length-weighted values
# of those nets on the routed top; estimates on global routes take each
# layer's own values, as before.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -resistance $::env(TOP_SIGNAL_WIRE_R) -capacitance $::env(TOP_SIGNAL_WIRE_C)
