source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is an average over all layers (51 ohm/um); the tree runs on M4 to M6
set_wire_rc -clock -layer M5
