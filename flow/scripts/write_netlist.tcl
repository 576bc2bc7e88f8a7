# Netlist of a saved database, without the ports that an equivalence check leaves out
read_db $::env(DB_IN)
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog $::env(NETLIST_OUT)
