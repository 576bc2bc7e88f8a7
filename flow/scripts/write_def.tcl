# A saved database as DEF, for the open viewers and signoff
read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
