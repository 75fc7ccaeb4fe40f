# ----------------------------------------------------------------------------
# spef_net_dropped.sed
# Takes the first net's name out of the name map
# ----------------------------------------------------------------------------
# view: binarizer.spef
# expect: nets of the netlist not in the SPEF

0,/^\*1 /s/^\*1 .*/*1 dropped_net/
