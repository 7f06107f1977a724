# =============================================================================
# timer.tcl
# Router's timer set to read gates as sign-off does
# =============================================================================

# laypnr times the inputs of a gate that carry one net as switching together,
# and sign-off's OpenSTA times them one by one. On the release 1.1 tile one
# hold buffer drives A2 and A3 of an OA332x1, whose early delay then read
# 11.0 ps against 17.6 ps, and that hold path 6.7 ps under sign-off.
set_joint_inputs 0
