# Faults planted in a copy of the hand-off abstract for make handoff-abstract-rejects
# req_valid moves from M5 to M6, VDD drops from its M9 straps to M8, and the M3 obstruction goes.
/^  PIN req_valid$/,/^  END req_valid$/ s/LAYER M5 ;/LAYER M6 ;/
/^  PIN VDD$/,/^  END VDD$/ s/LAYER M9 ;/LAYER M8 ;/
/^  OBS$/,/^  END$/ {
  /^    LAYER M3 ;$/ {
    N
    d
  }
}
