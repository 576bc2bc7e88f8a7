# Share of standard-cell area taken by the hold buffers and delay cells that repair inserted
set limit 10.0
set prefixes [expr {[info exists ::env(HOLD_PREFIXES)] ? $::env(HOLD_PREFIXES) : "hold"}]

if {![file readable $::env(DEF_IN)]} {
    puts "FAIL: missing layout $::env(DEF_IN)"
    exit 1
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Standard cells only: hardened blocks, SRAMs and fill are left out
set total 0.0
set hold 0.0
set hold_count 0
set delay_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set total [expr {$total + $area}]
    set name [$inst getName]
    set inserted 0
    foreach prefix $prefixes {
        if {[string match ${prefix}* $name]} {
            set inserted 1
        }
    }
    if {[string match sg13g2_dlygate* [$master getName]]} {
        incr delay_count
        set inserted 1
    }
    if {$inserted} {
        incr hold_count
        set hold [expr {$hold + $area}]
    }
}
if {$total <= 0.0} {
    puts "FAIL: no standard cells in $::env(DEF_IN)"
    exit 1
}

set share [expr {100.0 * $hold / $total}]
puts [format "%s: %d hold cells (%d of them delay cells), %.1f of %.1f um2, %.2f%% (limit %.1f%%)" \
    [$block getName] $hold_count $delay_count $hold $total $share $limit]
if {$share >= $limit} {
    puts "FAIL: hold cells take [format %.2f $share]% of the standard-cell area"
    exit 1
}
puts "PASS: hold-buffer share of [$block getName]"
