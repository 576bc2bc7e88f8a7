# Hold margin of the global-route stage
# The tree stage pads hold with a margin that covers what routing changes, so
# the repairs at this stage mend only ends that the routes push below zero.
# The margin is set just under zero: at zero the repair also pads every end
# that it judges narrow, up to 3% of the cell area, and with the tree's
# margin here too each stage padded the ends that its own estimate read low.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
