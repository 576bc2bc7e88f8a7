# Hold margin of the global-route stage
# The tree stage pads hold with a margin that covers what routing changes, so
# the repairs at this stage mend only ends that the routes push below this
# smaller margin. With the tree's margin here too, every stage padded the
# ends that its own estimate happened to read low, and the cells added up.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
