# parasitics by corner
# Each corner gets its own copy of the final SPEF for the hand-off views. ASAP7 has one set of extraction
# rules, so the copies are equal. Timing of the final database is left to sign-off, one corner a session:
# reading the constraints of func here with every corner loaded stopped OpenSTA with an abort in its
# reference-pin input delays on the routed run 27 database, before the GDS was written.
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
