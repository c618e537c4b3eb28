# Row block ECO: extract the routed row and write its SPEF
# A session of its own, since extraction rewrites the wires of the database it reads (see eco_session.tcl).
set ::eco_db build/noc_row/route.odb
source flow/noc_row/eco_session.tcl
extract_to $build/route.spef
puts "eco_extract: wrote $build/route.spef"
