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

# The final RTL lives in the patched copy under build/final/src, so each of
# these faults patches that copy rather than rtl/. The copy of the project
# leaves out built files over 1 MB unless they are named, and three files
# of the final cases are that large.
[[fault]]
name  = "shared_context_stale_final"
build = "patch -p1 -d build/final/src < tests/faults/shared_context_stale.patch"
fails = "bench"
needs = ["build/final/src/tests/cases/all_skip/coef.hex", "build/final/src/tests/cases/wavefront/coef.hex",
         "build/final/src/tests/cases/workload/beats.hex"]

[[fault]]
name  = "snapshot_one_beat_late_final"
build = "patch -p1 -d build/final/src < tests/faults/snapshot_one_beat_late_final.patch"
fails = "bench"
needs = ["build/final/src/tests/cases/all_skip/coef.hex", "build/final/src/tests/cases/wavefront/coef.hex",
         "build/final/src/tests/cases/workload/beats.hex"]

[[fault]]
name  = "rice_previous_group"
build = "patch -p1 -d build/final/src < tests/faults/rice_previous_group.patch"
fails = "bench"
needs = ["build/final/src/tests/cases/all_skip/coef.hex", "build/final/src/tests/cases/wavefront/coef.hex",
         "build/final/src/tests/cases/workload/beats.hex"]

# The layout faults damage the copy's built DEF or netlist. Make is told
# with -o to take the layout database as built, so that the copy runs the
# check alone and never a flow stage.
#
# The frozen check reads both routed DEFs, which takes about 200 s on the
# clean copy and again on the damaged one, so the swapped pins are planted
# at a release only.
[[fault]]
name    = "pins_swapped_frozen"
build   = "python3 tests/faults/swap_pins.py --def build/final/final/binarizer.def 'coef_data[0]' 'coef_data[1]'"
fails   = "frozen:pin_order"
needs   = ["build/base/final/binarizer.def", "build/final/final/binarizer.def"]
release = true

[[fault]]
name    = "snapshot_macro_moved"
build   = "sed -i.orig -f tests/faults/snapshot_macro_moved.sed build/final/floorplan/2_floorplan.def && ! cmp -s build/final/floorplan/2_floorplan.def.orig build/final/floorplan/2_floorplan.def"
command = "make REVISION=final -o build/final/floorplan/2_floorplan.odb check-frozen-floorplan"
says    = "FAULT macros"
needs   = ["build/base/floorplan/2_floorplan.def", "build/final/floorplan/2_floorplan.def"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run plays the base stream and then the range-extension stream;
# power and drop are taken over the second, whose first and last beats the
# bench prints.
[power]
from_ns = "phase2_from_ns"
to_ns   = "phase2_to_ns"
