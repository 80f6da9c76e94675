# Runs the clock-pin check of clock_pins.tcl alone on the database RAST_DATABASE.
read_db $::env(RAST_DATABASE)
source [file join [file dirname [info script]] clock_pins.tcl]
