# Extraction of one routed database in a session of its own, for a stage that routes more than once: the
# extraction keeps its adjusted values in the block and drops the router's patches, so a second extraction
# in one session read -1.03 ns where a fresh session read -0.09 ns on the same wires, and a detailed route
# after an extraction stopped on non-orthogonal wires (DRT-1010). Reads EXTRACT_DB and writes the
# corners' spefs under EXTRACT_NAME, as extract_corners in load.tcl does.
source [file dirname [info script]]/load.tcl
read_db $::env(EXTRACT_DB)
extract_corners $::env(EXTRACT_NAME)
