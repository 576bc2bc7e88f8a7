Closure and release 1.0
=======================

Release 1.0 is run ``release-5``: ``make signoff SIGNOFF_RUN_ARGS=--record``
in a fresh clone of commit 12cd964 with an empty ``build/``, after the
partition's floorplan was redrawn (``2026-12-26-beam-corridor.rst``) and the
faults below were mended. It took 51 minutes. Its layouts are the
same as those of ``release-4`` (same DEF checksums; the GDS files differ
only in their dates). The checks outside ``make signoff`` ran on
``release-4``'s build: the kit-Liberty flat timing, the strict antenna
deck, and the hand-off with its view timing; the kit's extra rules ran
from scratch configurations on a working copy of the same layouts, and the
density rules inside ``release-4``'s sign-off.

Both levels gave SIGNOFF PASS (``runs/excerpts/release-5-signoff.txt``)::

  SIGNOFF PASS dpm_beam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dpm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Scan shift through all 20 chains, the four-state run, TopMetal2 spacing,
utilization, the clock measurements and flat timing in all four sessions
passed. The top's hold-buffer share did not::

  dpm_beam: 2134 hold cells (1004 of them delay cells), 24216.8 of 377709.1 um2, 6.41% (limit 10.0%)
  dpm_top: 5617 hold cells (3429 of them delay cells), 70761.6 of 558163.9 um2, 12.68% (limit 10.0%)
  FAIL: hold cells take 12.68% of the standard-cell area

so ``make signoff`` ended with an error and the design is not signed off.
In ``release-2`` the top's share was 7.38%. Since then the top's hold repair
keeps 0.15 ns instead of 0.1 ns, for the kit's own Liberty, 0.05 ns more on
the partition shares and 0.05 ns for an ideal input edge, and it repairs
again after routing. At the fast corner the top's side now keeps 0.32 to
0.35 ns of hold on the boundary paths against its share of 0.25 ns.
How much each margin adds was not measured; the next step is to bring the
margins back one at a time, with the kit-Liberty flat timing and the view
timing rerun after each. The row stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-2``
     - ``release-5``
   * - Setup, partition / top / flat (slow)
     - +0.075 / +0.317 / +0.075 ns
     - +0.888 / +0.714 / +0.714 ns
   * - Hold, partition / top / flat (fast)
     - +0.132 / +0.056 / +0.082 ns
     - +0.094 / +0.067 / +0.090 ns
   * - Insertion delay, slow / fast
     - 2.480 / 1.092 ns
     - 3.009 / 1.302 ns
   * - Skew over both levels, slow / fast
     - 0.262 / 0.142 ns
     - 0.283 / 0.129 ns
   * - Mean arrival, top minus partitions, slow / fast
     - +1 / -29 ps
     - +33 / -27 ps
   * - Hold cells, partition / top
     - 4.30% / 7.38%
     - 6.41% / 12.68%
   * - Static IR drop, partition / top
     - 0.126% / 0.069%
     - 0.071% / 0.072%
   * - Cell area, partition / top
     - 368,927 / 525,311 um2
     - 377,709 / 558,164 um2

The partition's insertion grew by about 0.5 ns, since its tree now reaches
the pocket and the far ends of the channel from the clock pin, and the top's
groups were padded to match it.

Two runs came before it. ``release-3`` (commit 29e9fcb) left the top's data
inputs without port buffers, so that hold repair could pad them; the
partition signed off, but the top failed sign-off's ``electrical`` check,
which wants a buffer at every port that switches (39 inputs met logic
directly). The buffers came back in 8798cb0, and with the routed repair
every top input keeps at least 0.134 ns of hold at the fast corner.
``release-4`` (8798cb0) signed off the partition, and the top's sign-off
then spent over 25 minutes in the first of the density deck's ten window
rules, on one core. Density went to a scratch configuration
(``Metal fill and density`` below), and ``release-5`` ran with it off.

Flat timing with the kit's own Liberty
--------------------------------------

``make check-flat-timing-kit`` times both levels flat with the kit's own
Liberty of cells and SRAMs (revision 0.1.4), while synthesis, layout and
sign-off read the platform's copies (0.1.3). On ``release-2`` it read
-0.150 ns at the slow corner on the partition's ``u_accumulate.stored[2]``
to ``u_sum0`` ``A_DIN[37]``, and -0.002 ns of hold at a lane input at the
fast corner. The first cause was the read-data registers' place, 550 um
from their SRAM pins in part, and went with the new floorplan; the
partition's slowest path is now 0.9 ns inside the period. The new
partitions then showed the rest at the top: -0.200 ns in the moment unit's
CORDIC stages, a scan hop at 0.000 ns and 0.215 ns of the top's 0.25 ns
hold share. The top's repair now keeps 0.5 ns of setup and 0.15 ns of hold
in hand and pads the partition shares by 0.05 ns more.

On the released layouts all four sessions pass
(``runs/excerpts/release-4-flat-kit.txt``)::

  func slow   worst setup +0.298 ns (top: arbiter capture to the moment unit)
  func fast   worst hold  +0.070 ns (partition: a FIFO scan hop)
  shift slow  worst hold  +0.218 ns
  shift fast  worst hold  +0.024 ns (top: APB acknowledge into its synchronizer)

and every boundary path keeps its budget on both sides.


Minimum-area markers of the extra DRC rules
-------------------------------------------

The 14 markers of run ``top-extra-drc`` (M2.d, M3.d, M5.d) were via pads of
the partition's own wires, 1.5 to 2.1 um inside its spine-facing edges and
44 um or more from any pin. In the top's real GDS each pad overlaps a wire
of 2.3 um2 or more. They appeared only in the layout that the sign-off
command checks, where the partition is a black box of which only the metal
within 3 um of the top's own is kept: the partition's stream put net names
on wires but not on via cells, a merge keeps differently named shapes
apart, and the top's fill, 2.99 to 3.00 um away, kept the pads' tips but
not the wire ends. Rebuilding that view by hand gave exactly the 14
markers, and none with the net names dropped. The partition's GDS is now
written without net names (same geometry; a layout comparison that ignores
properties finds them identical).

Run ``top-extra-drc-2`` took the top of ``release-2`` through the extra
rules from a scratch configuration in three hours and counted no marker:
the 14 islands, which one part still drew, lie inside the partition's black
box and were not counted (``runs/excerpts/top-extra-drc-2.txt``). The
latch-up part alone took 10,028 s on one core. On the released top (the
layout of ``release-4`` and ``release-5``) the same run had finished five of
its six parts without a marker when this release was cut, the part that
draws the islands among them (0, against 14 before); the latch-up part was
still running. The partition's extra rules on its released GDS, one part on
one core, had run for almost three hours and not finished. Neither has a
verdict.

Antennas across the partition edges
-----------------------------------

``make check-antenna-strict`` runs the stricter copy of the kit's antenna
deck that the sign-off command's notes give, derived at run time. On
``release-2`` it found no marker; with its limits lowered to 50 for a
margin run, the worst crossing nets read 198.4 (a partition's ``rst_n``
input) and 197.8 (a top net into ``in_data[0]``), under the limit of 200.
The partition's abstract already carries antenna gate and diffusion areas
on its pins, so the top keeps its diodes only where the stricter deck
needs them.

On the top of ``release-4`` (the released layout) the check found no
marker either::

  klayout ran 1774 s, exit 0
  markers: 0 on 0 gate shapes, worst ratios none
  PASS: no antenna ratio over 220 in dpm_top


Metal fill and density
----------------------

The top's flow sets ``USE_FILL = 1`` and its GDS holds 265,334 fill shapes
on every routing layer (6.35 mm2), in the cell ``dpm_top_DEF_FILL``, while
the documents said that neither level was filled. The top's sign-off
configuration now runs the kit's density rules.

The density rules ran inside the top's sign-off of ``release-4``, on one
core in the kit's deep mode. The whole-die rules passed quickly, and the
first of the ten window rules (``M1Fil.h``, 800 um windows) had run for over
an hour when this release was cut, with no end in sight. There is no
density verdict; ``release-5`` ran with the density rules off, and its
configuration says why.

Hold at the top's inputs with an ideal driver
---------------------------------------------

The top's timing model read -0.03 ns of hold at the lane inputs with ideal
edges. Part of that came from the session that wrote the model, which chose
its reference register before reading the parasitics. The rest was real:
each lane pin's port buffer sat beside its register, 500 um from the pin,
and no repair touches a port buffer, so nothing padded these paths. The
top's data inputs now have no port buffer, their minimum input delays keep
0.05 ns for an ideal edge, and the top's routed layout gets the same
repair on extracted parasitics as the partition (a lane input went from
+0.149 ns by the tree's estimate to -0.014 ns once extracted, and the
routed repair padded it).

``make check-view-timing`` on the hand-off of ``release-4`` passes in all
eight runs. The least input hold is 0.073 ns at ``lane_data[145]`` in
``func`` at the fast corner with ideal edges (it was -0.03 ns on
``release-2``'s views, and -0.026 ns on a trial layout whose lane inputs had
lost their port buffers before the routed repair was added), and 0.053 ns
at ``apb_paddr[11]`` in ``shift``.


The APB crossing bounds
-----------------------

The comment over the bounds between ``clk`` and ``apb_clk`` in the top's
constraints said that every such path ends in a synchronizer. The held
address, write data and response buses end in plain registers; the comment
now gives the real reason, that each bus is held from the request until the
acknowledge returns, and names the bench's ``reset_sweep`` test.

Clock
-----

The H-tree stage finds the clock port and the four partitions' clock pins
by query and reports the tap arrivals at both corners as built: 1.154 to
1.158 ns at the slow corner and 0.638 to 0.640 ns at the fast one, a spread
of 3 ps. It then pads the top's groups to the partitions' mean arrival.
On the routed layouts ``make check-clock`` reads an insertion delay of
3.009 / 1.302 ns, a skew over both levels of 0.283 / 0.129 ns, tap arrivals
within 7 ps, and a mean-arrival offset of +33 / -27 ps
(``runs/excerpts/release-5-htree.txt``).
