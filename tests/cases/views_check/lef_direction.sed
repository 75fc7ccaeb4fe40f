# ----------------------------------------------------------------------------
# lef_direction.sed
# Turns the first output pin of the abstract into an input
# ----------------------------------------------------------------------------
# view: binarizer.lef
# expect: is input, the netlist's port is output

0,/DIRECTION OUTPUT ;/s//DIRECTION INPUT ;/
