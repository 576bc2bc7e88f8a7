Top: H-tree, routing and sign-off
=================================

Run ``top-route``: the top's flow with the H-tree and balance hooks on the
partition's final views, then a whole sign-off run, stopped after 84
minutes with DRC unfinished, and ``--only`` runs for the checks it had not
reached.

H-tree. The trunk's buffers sit at fixed, mirrored points, and the top's
registers hang from it in five groups. Before balancing, the top's mean
arrival was 0.58 ns ahead of the partitions' at the slow corner, with 1.29
ns of skew. Padding the group roots with 166 small buffers brought both
down::

  htree built slow:    mean arrival top 1.889, partitions 2.465, offset -0.576 ns; insertion 2.555, skew 1.286 ns
  htree balanced slow: mean arrival top 2.425, partitions 2.455, offset -0.029 ns; insertion 2.545, skew 0.194 ns
  htree balanced fast: mean arrival top 1.170, partitions 1.224, offset -0.054 ns; insertion 1.282, skew 0.155 ns

Extracted on the routed top, the four taps arrive at 0.912 to 0.916 ns
(slow) and 0.397 to 0.402 ns (fast), insertion over both levels is 2.36 and
1.05 ns, skew 0.242 and 0.140 ns, and the offset of mean arrivals +0.019
and -0.043 ns.

Three faults were found and fixed on the way: a VSS TopMetal1 strap lay on
the die centre where the trunk runs, a top scan chain ended in the APB
domain (which ``crossings`` failed), and tracks held back on Metal2 and
Metal3 made the global route overflow.

Sign-off on the final layout::

  PASS  slack        42 of 42 items passed
  PASS  clocks       13 of 13 items passed
  PASS  crossings    8 of 8 items passed
  PASS  routing      6 of 6 items passed
  FAIL  levels       dpm_beam: no run of its own has judged this GDS

Setup +0.366 ns, hold +0.054 ns, hold on the paths to and from the
partitions +0.50 ns, 1,462 hold buffers (3.4% of the top's cell area), IR
drop 0.063%. The kit's DRC deck runs flat over the whole die, partitions
and SRAMs included; after an hour it was still in the front-end rules at 21
GB and was stopped with the machine out of memory. The top's DRC is open.

After the partition signed off (run ``beam-signoff``), ``signoff run
signoff/dpm_top.toml --only levels,lvs`` passed both checks on the same
GDS, and their two pending rows were removed. The top's DRC and its record
stay open.
