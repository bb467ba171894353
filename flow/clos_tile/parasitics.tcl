source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, the average of the lower layers. The trunks are routed on
# M5 and M6, and M5 has 19 ohm/um, so the clock is estimated with that layer's values.
set_wire_rc -clock -layer M5
