source [file dirname [file normalize [info script]]]/spare_regions.tcl
source [file dirname [file normalize [info script]]]/../common/spares.tcl
source [file dirname [file normalize [info script]]]/../common/scan_stitch.tcl
