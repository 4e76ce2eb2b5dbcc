# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5, far below the platform's clock estimate
set_wire_rc -clock -layer M5
