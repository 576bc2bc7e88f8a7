# Nets that the ECO never reroutes, besides those with TopMetal1 or TopMetal2
# wire and those that reach a partition pin: with its wire taken off, the
# router found no access point on a pin of the net. Net, then the pin.
net7394 max_cap7398/X, beside the TopMetal1 wire of _00944_
net5643 rebuffer6153/A, beside the TopMetal1 wire of u_readout_arbiter.g_bank[3].capture_data[159]
net7641 _27700_/A2, walled in once the net's wire is taken off
