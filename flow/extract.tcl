# Extraction of a routed database into SPEF, in a process of its own. OpenRCX orders the wires
# of the database it extracts, and the WAY's detailed router then found 1,084 of the kept wires
# broken (1.5 million violations in its first round). An ECO round therefore extracts its
# database here and reads only the SPEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_DB)
# The platform gives M8 and M9 no resistance, which stops extraction with straps there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
