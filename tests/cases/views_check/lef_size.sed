# ----------------------------------------------------------------------------
# lef_size.sed
# Gives the abstract a height of 1 um
# ----------------------------------------------------------------------------
# view: binarizer.lef
# expect: is not the die of the DEF

s/^\(  SIZE [0-9.]*\) BY [0-9.]* ;/\1 BY 1 ;/
