# Extraction of the routed database that the ECO pass repairs (ECO_IN), in a
# session of its own
source flow/setup.tcl
read_db $::env(ECO_IN)
source flow/extract.tcl
extract_routed_to $::env(BUILD)/10_eco_in.spef
