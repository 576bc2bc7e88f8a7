# Layers of the top's clock trunk and arms, by laypnr's set_net_routing
set_net_routing -layers TopMetal1 [get_nets clk_htree_trunk_*]
set_net_routing -layers Metal5 [get_nets {clk_htree_centre clk_htree_west clk_htree_east}]
