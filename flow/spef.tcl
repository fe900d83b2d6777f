# Extraction of a routed database in a session of its own
#
# extract_parasitics drops the router's patches from the database that it reads (signoff's routing
# check found none left in r12's ECO database), so the routing session that must keep its design for
# the ECO's route has its wires extracted here, from the database that it wrote, and reads the SPEF.

set stage_input $::env(STAGE_DB)
source flow/load.tcl
source flow/extract.tcl
extract_routed $::env(SPEF)
puts "Extraction: [file tail $stage_input] to [file tail $::env(SPEF)]"
