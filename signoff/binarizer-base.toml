# ----------------------------------------------------------------------------
# binarizer-base.toml
# Sign-off entries of the base revision alone
# ----------------------------------------------------------------------------

# The base revision is the first implementation, so it has no [frozen] start.

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The placed pins of a revision with a placement of its own
[[fault]]
name    = "pins_swapped_placed"
build   = "python3 tests/faults/swap_pins.py --def build/$revision/place/3_3_place.def 'coef_data[0]' 'coef_data[1]'"
command = "make REVISION=$revision -o build/$revision/place/3_3_place.odb check-floorplan"
says    = "pin order: coef_data[1] stands before coef_data[0]"
needs   = ["build/$revision/floorplan/2_floorplan.def", "build/$revision/place/3_3_place.def"]

[[fault]]
patch = "tests/faults/shared_context_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/snapshot_one_beat_late.patch"
fails = "bench"
