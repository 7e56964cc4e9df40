# ============================================================================
# spare_image.tcl : spare islands drawn over the placement
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/route_settings.tcl

load_stage $::env(STAGE_IN) SS $repair_vts

# The whole die at 0.12 um a pixel, with routing, supplies and the upper
# straps hidden, so that scripts/spare_overlay.py can mark the spares by
# their coordinates.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.12 \
    -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(STAGE_OUT)
