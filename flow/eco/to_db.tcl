# Database of a spliced DEF, for the flow's final report and GDS
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
