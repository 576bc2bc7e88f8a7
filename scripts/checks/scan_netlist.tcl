# Netlist of a placed DEF and the length of each of its scan chains
proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

set block_chains [expr {[info exists ::env(BLOCK_CHAINS)] ? $::env(BLOCK_CHAINS) : ""}]
foreach file [concat $::env(DEF_IN) $block_chains] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Chains that pass through a hardened block: the block's master and the
# length and inversion of each of its own chains
set block_lengths {}
set block_inversions {}
if {$block_chains ne ""} {
    set file [open $block_chains]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([01])$} $line -> master chain length flip]} {
            dict set block_lengths $master $chain $length
            dict set block_inversions $master $chain $flip
        }
    }
    close $file
}

# Next element of a chain on a net: a scan flop's SCD pin, a hardened
# block's scan input, or the chain's port. Buffers and inverters are
# followed, and an inverter flips the expected data.
proc next_on_net {net output_name depth} {
    if {$depth > 32} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $output_name} {
            return [list port $bterm 0 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
            return [list flop $inst 0 0]
        }
        if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            return [list block $inst 0 $bit]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master_name -> kind]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [next_on_net [$out getNet] $output_name [expr {$depth + 1}]]
                if {$found ne {}} {
                    if {$kind eq "inv"} {
                        lset found 2 [expr {![lindex $found 2]}]
                    }
                    return $found
                }
            }
        }
    }
    return {}
}

set report [open $::env(CHAINS_OUT) w]
set lengths {}
set inversions {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output_name "scan_out\[$chain\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "chain $chain: no net on scan_in\[$chain\]"
    }
    set net [$input getNet]
    set length 0
    set inverted 0
    set seen {}
    while 1 {
        set found [next_on_net $net $output_name 0]
        if {$found eq {}} {
            fail "chain $chain: broken after $length flops, at net [$net getName]"
        }
        lassign $found kind object flip bit
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $seen [$object getName]] && $kind eq "flop"} {
            fail "chain $chain: loops at [$object getName]"
        }
        dict set seen [$object getName] 1
        if {$kind eq "flop"} {
            incr length
            set next [[$object findITerm Q] getNet]
        } else {
            set master_name [[$object getMaster] getName]
            if {![dict exists $block_lengths $master_name $bit]} {
                fail "chain $chain: no length known for $master_name chain $bit"
            }
            incr length [dict get $block_lengths $master_name $bit]
            set inverted [expr {$inverted ^ [dict get $block_inversions $master_name $bit]}]
            set next [[$object findITerm "scan_out\[$bit\]"] getNet]
        }
        if {$next eq "NULL"} {
            fail "chain $chain: [$object getName] drives no net"
        }
        set net $next
    }
    if {$length == 0} {
        fail "chain $chain: no flop between scan_in and scan_out"
    }
    puts $report "[$block getName] $chain $length $inverted"
    lappend lengths $length
    lappend inversions $inverted
    incr total $length
    puts "chain $chain: $length flops[expr {$inverted ? ", inverted" : ""}]"
}
close $report

# Every scan flop of this level sits on a chain
set own 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr own
    }
}
set through_blocks 0
dict for {master chain_lengths} $block_lengths {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            foreach {bit length} $chain_lengths {
                incr through_blocks $length
            }
        }
    }
}
if {$total != $own + $through_blocks} {
    fail "$total flops on chains, but $own scan flops here and $through_blocks in blocks"
}
puts "scan flops: $own here, $through_blocks in hardened blocks, all on chains"

# Lengths and inversions for the testbench
set header [open $::env(HEADER_OUT) w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $header

write_verilog $::env(NETLIST_OUT)
