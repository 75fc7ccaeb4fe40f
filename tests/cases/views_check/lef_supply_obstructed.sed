# ----------------------------------------------------------------------------
# lef_supply_obstructed.sed
# Obstructs M9 over the supply pins
# ----------------------------------------------------------------------------
# view: binarizer.lef
# expect: obstructions on M1 M2 M3 M4 M5 M6 M7 M9

/^  OBS$/a\    LAYER M9 ;\n     RECT  0 0 1 1 ;
