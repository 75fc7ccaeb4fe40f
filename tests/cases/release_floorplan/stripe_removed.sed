# ----------------------------------------------------------------------------
# stripe_removed.sed
# Removes the easternmost M9 ground stripe
# ----------------------------------------------------------------------------
# expect: FAULT grid VSS stripe missing: M9 1600 271880 0 271880 135000

/^      NEW M9 1600 + SHAPE STRIPE ( 271880 0 ) ( 271880 135000 )$/d
