# Before global placement the reduced outline stitches its scan chains in the
# base's order and lays out the far read queues in their channels.
source [file dirname [info script]]/../scan_stitch.tcl
source [file dirname [info script]]/far_queue_place.tcl
