# Apply the scan chains' second order to a placed database for the
# equivalence proof (laypnr reads and writes the database)
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] .. .. flow scan_restitch.tcl]
write_db $::env(OUT_ODB)
