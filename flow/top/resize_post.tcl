# ==========================================================================
# resize_post.tcl : top-level setup repair after placement repair
# ==========================================================================

# The spine and band wires leave the merger's register paths about 100 ps
# short before the tree, so setup is repaired here, ahead of legalization.
# SKIP_PIN_SWAP and SKIP_GATE_CLONING do not reach the placement stage, so
# their options are given here.
estimate_parasitics -placement
repair_timing_helper -setup -skip_pin_swap -skip_gate_cloning
