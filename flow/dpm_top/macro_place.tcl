# Four partitions mirrored around the spine, each with its north-east corner at the die centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set partition [[ord::get_db] findMaster $::env(PARTITION)]
set width [expr {double([$partition getWidth]) / $dbu}]
set height [expr {double([$partition getHeight]) / $dbu}]
set east_x [expr {$die_width - $width}]
set north_y [expr {$die_height - $height}]

# Beam b sits where lane b leaves the distributor: 0 and 1 west, 2 and 3 east.
foreach {name x y orientation} [list \
    u_beam0 0.0 0.0 R0 \
    u_beam1 0.0 $north_y MX \
    u_beam2 $east_x 0.0 MY \
    u_beam3 $east_x $north_y R180] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
