# A database after a case's edit.
read_db $::env(DB)
source $::env(CASE)
write_db $::env(DB_OUT)
