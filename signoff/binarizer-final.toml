# ----------------------------------------------------------------------------
# binarizer-final.toml
# Sign-off entries of the final revision alone
# ----------------------------------------------------------------------------

# The final revision keeps the base revision's outline and pins; its macros
# and power grid are compared by the project's own frozen floorplan check.
[frozen]
start  = "build/base/final/binarizer.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is implemented in the outline, pins, macro placement and power grid of the base revision"
