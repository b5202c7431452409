source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry the mesh, and the platform gives them no resistance, which
# stops the supply analysis (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
