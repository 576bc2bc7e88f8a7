# Wire and via parasitics for estimates and extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the vias a tenth of the technology LEF's resistance,
# which sign-off's extraction uses. With the platform's values the routed
# hold of the partition read up to 0.07 ns better than sign-off's, and every
# repair stage padded against that error.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
