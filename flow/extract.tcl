source flow/load.tcl
load_stage 5_4_antenna_fix.odb

# extraction in a session of its own: detailed routing after it in the same session stopped on
# wires at port pins that it reads as non-orthogonal (DRT-1010)
extract_routed $out/5_4_antenna_fix.spef
