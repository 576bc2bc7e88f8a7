The top's hold-cell share
=========================

In ``release-5`` the top's hold buffers and delay cells took 12.68% of its
cell area, against the specification's 10%. These trials found where they
went and why, and led to commit 30ec582. Release 1.1 is run ``release-7``,
a clean build of 98fc59b, which also leaves the top without metal fill.

Where the cells went
--------------------

On the layout of ``release-5`` each chain of the 5,617 inserted cells was
traced to the register pin that it feeds:

.. list-table::
   :header-rows: 1

   * - Chains end at
     - Chains
     - Cells
   * - arbiter capture registers, from partition readout pins
     - 1,038
     - 2,380
   * - scan inputs of the top's registers (scan hops)
     - 958
     - 1,498
   * - lane input registers, straight from the west pins
     - 175
     - 253
   * - other data inputs, lane inputs behind a port buffer among them
     - 1,001
     - 1,486

The largest part went to the boundary. The repair session times each
partition pin as if the partition used exactly its own share, and the share
there was 0.25 ns plus a margin of 0.05 ns, with the repair's own hold
margin of 0.15 ns added on top of both: a target of 0.45 ns on the top's
side, where the budget asks for 0.25. Flat timing read 0.32 to 0.35 ns
there. The scan hops and other paths inside the top were padded to the
0.15 ns margin.

The margins had been raised for the kit's own Liberty (revision 0.1.4),
which integration uses. Its timing tables agree with the platform's copy
(0.1.3) to within 0.007 ns. What differs is that its pin capacitances are
ranges, so early paths come out faster and late ones slower. On a scan hop
behind the arbiter's clock gate (``u_moment.lag_im[1][4]`` to
``u_readout_arbiter.hold_sums[167]``) hold fell from +0.189 to +0.116 ns on
that alone, mostly from the capture clock's longer late branch.

The fix
-------

* The top's layout reads the kit's own cell Liberty, so its repairs see the
  capacitance ranges, and the blanket margins for them go: setup 0.5 to
  0.2 ns and hold 0.15 to 0.1 ns. Sign-off keeps the platform's copies.
* The boundary arcs count the repair's hold margin inside the share: the
  top's side is padded to 0.25 ns plus 0.08 ns for routing
  (``flow/dpm_top/partition_budgets.tcl``).
* The routed repair gets the same arcs, with 0.02 ns in hand
  (``flow/dpm_top/post_route.tcl``). Without them, a group of
  configuration registers whose clock came out 0.1 ns early after routing
  left ``beam_gates[7]`` into ``u_beam2`` 0.013 ns short of the share, and
  0.048 ns short with the kit's Liberty.
* The port buffers are marked dont_touch after global placement
  (``flow/dpm_top/keep_port_buffers.tcl``). In one trial, repair swapped
  two lane inputs' buffers for its own and a later pass removed them, and
  sign-off's ``electrical`` check failed on the bare ports.
* The routed repair keeps 25% of capacitance in hand, as placement does. A
  lane wire behind a one-fold port buffer read 317 fF against 300 fF once
  fill was in, after the repair had judged it with 10%.

Trials
------

Each trial rebuilt the top from its floorplan against the released
partition, then ran ``make check-hold-share``, sign-off's timing and
electrical checks, flat timing with both Liberty revisions and, for the
last ones, the hand-off and ``make check-view-timing``. "Top side" is the
least hold that flat timing found on the top's side of a boundary path at
the fast corner (budget 0.25 ns), platform Liberty / kit Liberty.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 18 24

   * - Trial
     - Settings against ``release-5``
     - Hold cells
     - Top side (ns)
     - Result
   * - h1
     - kit Liberty, margins 0.2 / 0.1 ns, boundary margin 0
     - 9.81%
     - 0.307 / 0.283
     - passes, share close to the limit
   * - h2
     - h1 with the repair margin counted in the share
     - 8.03%
     - 0.296 / 0.284
     - ``electrical``: two lane inputs without a port buffer
   * - h3
     - platform Liberty, margins as h1
     - 9.24%
     - 0.241 / 0.215
     - flat timing short on both revisions; kit hold +0.007 ns
   * - h4
     - h2 with port buffers kept (by name only)
     - 8.08%
     - 0.237 / 0.202
     - flat timing short at ``beam_gates[7]``; ``electrical``: 317 fF
   * - h5
     - h4, port buffers found by net, boundary margin 0.05, routed
       capacitance margin 25%
     - 12.14%
     - 0.259 / 0.239
     - routed repair inserted 2,233 buffers for 178 ends
   * - h6
     - h5 with boundary margin 0.08
     - 9.63%
     - 0.255 / 0.237
     - kit flat timing short at ``beam_gates[7]``
   * - h7
     - h5 with the arcs in the routed repair
     - 14.69%
     - not read
     - routed repair inserted 3,988 buffers
   * - h8, h9
     - h7 with two-fold port buffers and 10%, boundary margin 0.05 and 0.08
     - 14.90%, 15.25%
     - not read
     - routed repair inserted about 3,900 buffers each
   * - h10
     - h6 with the arcs in the routed repair (commit 30ec582)
     - 9.66%
     - 0.339 / 0.314
     - every check passes; taken
   * - h11
     - h6 with boundary margin 0.12, no arcs after routing
     - 13.11%
     - not read
     - routed repair inserted 2,545 buffers
   * - h12
     - h10 with a routed hold margin of 0.05 ns
     - 9.53%
     - 0.339 / 0.314
     - passes; sign-off hold +0.054 ns against +0.080 in h10

In h10, flat timing with the kit's Liberty keeps +0.065 ns of hold at the
fast corner (a scan hop into ``hold_sums``) and +0.054 ns in scan shift,
its slowest setup path has +0.366 ns, and the top's view timing keeps
+0.034 ns of hold at ``lane_data[112]`` with an ideal input edge.

Release 1.1
-----------

``release-6`` was ``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean clone
of 30ec582. The partition signed off, and its layout was the same as in
``release-5`` (same DEF), and the top's was the same as trial h10's. The
top's sign-off was killed when the machine ran out of memory, with the
kit's DRC runs beside it::

  Out of memory: Killed process 3656 (python3) total-vm:35362220kB, anon-rss:25039052kB

By then a density run on the filled top of ``release-5`` had found global
densities of Activ and of Metal1 to Metal5 under the kit's 35%: the
partitions hold no fill, and neither level has Activ or gate poly fill. A
partial metal fill only hides what the chip's fill has to do, so commit
98fc59b turns the top's fill off. A trial build of it gave the same timing,
electrical and hold-cell figures as h10.

``release-7`` is ``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean clone
of 98fc59b, 56 minutes with the kit's DRC runs beside it. Both levels gave
SIGNOFF PASS and every own check passed; ``make signoff`` exited 0
(``runs/excerpts/release-7-signoff.txt``)::

  SIGNOFF PASS dpm_beam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dpm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  dpm_top: 4087 hold cells (2691 of them delay cells), 53042.2 of 548993.9 um2, 9.66% (limit 10.0%)
  PASS: hold-buffer share of dpm_top

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-5``
     - ``release-7``
   * - Top hold cells
     - 12.68% (5,617 cells)
     - 9.66% (4,087 cells)
   * - Top cell area
     - 558,164 um2
     - 548,994 um2
   * - Top setup, sign-off (slow)
     - +0.714 ns
     - +0.396 ns
   * - Top hold, sign-off (fast)
     - +0.067 ns
     - +0.080 ns
   * - Flat setup / hold
     - +0.714 / +0.090 ns
     - +0.366 / +0.080 ns
   * - Kit Liberty, flat setup / hold
     - +0.298 / +0.024 ns
     - +0.173 / +0.054 ns
   * - Top's side of the boundary, least hold (fast)
     - 0.318 ns
     - 0.339 ns
   * - View timing, least input hold with an ideal edge
     - +0.073 ns
     - +0.033 ns
   * - Insertion delay, slow / fast
     - 3.009 / 1.302 ns
     - 2.957 / 1.276 ns
   * - Mean arrival, top minus partitions, slow / fast
     - +33 / -27 ps
     - +22 / -39 ps

Setup at the top gave up 0.32 ns of its margin, since the repair no longer
keeps 0.5 ns in hand for the other Liberty. It now reads that Liberty
itself, and flat timing with it keeps +0.173 ns, on ``scan_en`` into a
partition's scan-enable pins. The hand-off and ``make check-view-timing``
pass in all eight runs (``runs/excerpts/release-7-view-timing.txt``), and
the stricter antenna deck finds no marker on the top's GDS (2,424 s).

What stays weak
---------------

The routed repair's hold pass is erratic here. In five of the twelve trials
it inserted 2,200 to 4,000 buffers for 180 to 360 failing ends, mostly
one-fold buffers in strings on scan hops and capture paths, where the
other trials needed 100 to 150. No setting was found that explains it:
h5 and h6 differ only in a margin at the tree stage. The seven trials whose
logs were kept split cleanly, though: the routed repair stayed small in
every run where it judged the wiring crowded and kept each round's changes
few and local (h4, h6, h10, h12), and ran away in every run where it did
not (h8, h9, h11). The released layout
is reproducible, but a small change to the top's flow can push the share
over 10% through this step, so ``make check-hold-share`` has to be read
after every change. The share itself keeps 0.34 points below the limit.
