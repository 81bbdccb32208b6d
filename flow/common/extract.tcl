# Parasitics of a routed database at the maximum RC rules

# OpenRCX orders the wires of the database that it extracts, and the detailed
# router then misreads some of those wires (DRT-1010). A repair stage that
# routes again takes its parasitics from this separate session.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(EXTRACT_SPEF)
