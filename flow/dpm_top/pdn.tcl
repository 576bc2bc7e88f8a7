# Top power grid: rails and TopMetal1 in the spine, TopMetal2 over the die onto the partitions' TopMetal1 pins

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps in the spine, placed so that the die centre, where the
# clock trunk runs north, falls midway between two of them. VDD and VSS
# straps alternate every half pitch, so a quarter pitch of offset puts the
# centre midway between one of each.
set block [ord::get_db_block]
set centre [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron] / 2}]
set pitch 75.6
set offset [expr {fmod($centre + $pitch / 4, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $pitch -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: TopMetal2 straps onto their TopMetal1 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PARTITION)
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
