Hold cells at their causes (release 1.2)
========================================

Release 1.1 (run ``release-7``) signed off with 2,134 hold cells in the
partition (24,217 um2, 6.41% of its cell area) and 4,087 at the top
(53,042 um2, 9.66%, against the limit of 10%). Across the four partitions
and the top that was about 150,000 um2 of delay cells, switching every
cycle. In five of twelve trials for release 1.1 the top's routed repair
had added 2,200 to 4,000 cells. This record traces where the cells were,
fixes the causes and gives the figures of release 1.2 against
``release-7``.

Where the cells were
--------------------

Each chain of hold cells on the routed layouts of ``release-7`` was followed
from its driver to the first pin that is not a hold cell (a hold cell is an
instance named ``hold*`` or a ``sg13g2_dlygate*``):

.. list-table:: Hold cells of ``release-7`` by what they pad
   :header-rows: 1

   * - Chains end at
     - Partition
     - Top
   * - scan inputs (SCD)
     - 607
     - 1,095
   * - boundary: partition outputs to the arbiter's capture registers
     - 
     - 1,790
   * - boundary: lane distributor to the partition inputs
     - 
     - about 280
   * - boundary: the partition's output ports
     - 458
     - 
   * - boundary: the partition's input ports to registers
     - 239
     - 
   * - SRAM data and address inputs
     - 691
     - 
   * - the top's lane input ports to registers
     - 
     - 305
   * - other register to register
     - 139
     - about 620

The stage logs add a second view. In the partition the tree stage put in
950 hold cells, global routing 527 more and the routed repair 562: each
stage padded the ends that its own estimate read low, to the same margin.

Causes and fixes
----------------

Boundary counted twice (d31de20)
  The partition's constraints made each output change at least 0.25 ns
  after the partition's mean clock arrival, and the top's repair model
  assumed that the same output changed 0.25 ns *before* the top's mean.
  Inputs were treated alike the other way, so each boundary path carried
  about 0.5 ns more than the effects that it has to cover, and flat timing
  of ``release-7`` kept at least 0.780 ns (in) and 0.910 ns (out) of hold on
  the boundary at the fast corner. Both levels now state one contract from
  the partition's mean arrival, derived in ``flow/budgets.rst``: the sender
  guarantees that a boundary signal changes no earlier than 0.10 ns after
  it (the 0.08 ns of derate on unshared clock paths and 0.02 ns margin),
  and the receiver holds from it on. The partition's minimum delays were
  -0.10 ns (outputs) and 0.0 ns (inputs). The top's repair model places
  each partition's mean at its tap's arrival plus the view's insertion
  delay, so the offset between the levels (-0.07 ns at the fast corner in
  the first trial) is measured, not assumed. Flat timing now reports each
  side's part against the same contract.

  With the instants at 0 and 0.10 ns, 1,017 of the top's readout capture
  paths, which start at partition pins next to their capture registers,
  still took one cell each (trial ``missed-1``). Every boundary signal
  leaves a register through at least one buffer, about 0.2 ns at the fast
  corner, so the instants moved to 0.10 ns (receiver) and 0.20 ns (sender)
  with the same 0.10 ns between them (f26dab1): the partition's minimum
  delays are now +0.10 ns in and -0.20 ns out. That cost the partition 66
  cells and saved the top 2,800 um2 of hold cells.

The H-tree read late on estimated wires (db688a9)
  After that move the readout captures sat at the tree stage's margin, and
  after routing 736 ends fell under the routed margin together (trial
  ``contract-2``). At the fast corner the H-tree reached the taps 0.24 ns
  later on estimated wires than once extracted, and the top's register
  trees only 0.18 ns later, so the partitions' outputs came 0.07 ns earlier
  against the captures than the tree stage had assumed. A larger tree-stage
  margin for all ends did not help (trial C, 0.12 ns: 641 ends). The tree
  stage's model now takes the partitions' outputs to change 0.07 ns
  earlier, and the routed repair padded 356 ends.

Vias timed at a tenth of their resistance (d31de20)
  To find the margins, every end with less than 0.3 ns of hold was timed at
  each stage and compared with sign-off's fast corner. On the routed
  partition of ``release-7`` the flow's own extraction read up to 0.073 ns
  more hold than sign-off. The platform's RC settings give the vias 2 ohm
  (TopVia1 0.4, TopVia2 0.22), a tenth of the technology LEF's values, which
  sign-off's extraction uses; the clock trees and the long nets pass
  through many vias. With the LEF's values set in the same session, the
  difference fell to 0.050 ns at worst and 0.028 ns at the first
  percentile. The layout stages, the partition's timing views and the
  placement report now read ``flow/scripts/set_rc.tcl``, which keeps the
  platform's wire values and sets the LEF's via values.

One hold margin, applied once (d31de20, 1fbd046)
  With the vias right, the difference to sign-off was:

  .. list-table:: Hold at a stage less sign-off's, ends under 0.3 ns
     (trial ``contract-1``, ns)
     :header-rows: 1

     * - Stage
       - Level
       - 1st percentile
       - Worst
     * - after the tree, estimated wires
       - partition
       - -0.077
       - -0.163
     * -
       - top
       - -0.098
       - -0.161
     * - routed, extracted at nominal RC
       - partition
       - -0.041
       - -0.064
     * -
       - top
       - -0.040
       - -0.066

  The routed margin stays at 0.08 ns, which covers the worst routed
  difference and leaves sign-off's fast corner (minimum RC) at least
  0.03 ns at nearly every end. The tree's margin pads what routing takes
  from most ends on top of that; 0.12 ns and then 0.10 ns were tried, and
  0.10 ns gave fewer cells with the routed repair still small. Global
  routing used to repair with the tree's margin once more. It now mends
  only ends under zero: the margin is set just under zero (-0.001 ns),
  because at zero the router's repair also pads every end that it judges
  narrow, up to 3% of the cell area, and took 1,282 cells in trial A.

The routed repair kept hold in hand (aa8259b)
  With the scan stitch below and nothing else changed, the top's routed
  repair found 360 ends under its margin of 0.08 ns and added 2,433 buffers
  and resized 1,307 cells (trial ``scan-1``, 8.31%). The wiring was not
  judged crowded, so every round was allowed many changes, and the repair
  also kept hold in hand at ends that already met the margin. This is the
  same pattern as the runaway trials of release 1.1, which all ran in
  rounds that were not judged crowded. The routed repair now pads only the
  ends under its margin (``tools/routed_repair.tcl``). On the next build it
  padded 192 ends of the top with 144 cells, and 21 ends of the partition
  with 19.

Scan hops across clock-gate branches (04f6762)
  The stitch ordered each chain by clock source and then by place, so 1,759
  of the partition's 3,215 hops and 1,526 of the top's 4,433 launched on one
  gated branch and captured on another, and their skew was padded. The
  chains now keep the flops of each clock gate together (groups in
  serpentine order of their centroids, flops in serpentine order within a
  group). 15 hops of the partition and 29 of the top still cross between
  groups. Chain count, balance, ports and the single place where a chain
  passes from the core to the APB domain are unchanged, and ``make
  check-scan`` rebuilds the chain files from the netlists and passes. On the
  flow of release 1.1 this alone took the partition from 2,134 to 1,522 hold
  cells and the top from 4,087 to 3,298, with hold cells at scan inputs
  from 618 to 25 and from 1,083 to 5.

Two faults that the new order uncovered (1fbd046)
  The partition's corridor between S2 and S3 had held a few registers and
  many repeaters, 6% of its rows. With the chains stitched by clock gate
  those registers moved elsewhere and the corridor fell to 3.0%, a plain
  channel by the floorplan check, which failed. The 66 registers that hold
  the products' sample operand, which crosses the corridor from the north
  band, now have a region there (11.2% of its rows used).
  The hold cells on ``scan_in[0]`` were gone too, so the port met a flop
  directly and sign-off's port-buffer check failed. Each scan input now
  gets one buffer at its pin.


Trials
------

Each trial rebuilt the level named from its floorplan. The cells of each
repair stage are those that its log reports as inserted: tree stage /
global route / routed repair, with the ends that the routed repair found
under its margin. Later stages and sizing take some cells out again, so
the stages do not add up to the count on the layout. Top trials read the
partition of the trial above them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Hold cells (share)
     - Repair stages (cells); routed ends
     - Sign-off timing (setup, hold)
   * - ``contract-1`` partition
     - d31de20: contract 0 / 0.10 ns, vias, margins 0.12 / 0 / 0.08 ns
     - 1,634 (4.71%)
     - 1,090 / 224 / 304
     - +1.148, +0.114
   * - ``contract-1`` top
     - the same
     - 2,954 (6.85%)
     - 2,530 / 269 / 155; 181 ends
     - +0.846, +0.057
   * - A, top
     - tree margin 0.10 ns
     - 3,665 (7.68%)
     - 2,160 / 1,282 / 221; 258 ends
     - +0.851, +0.050
   * - B, top
     - A and global-route margin -0.001 ns
     - 2,611 (6.15%)
     - 2,160 / 180 / 271; 329 ends
     - +0.798, +0.049
   * - ``scan-1`` partition
     - B's margins at both levels, scan by clock gate
     - 1,315 (3.67%)
     - 771 / 55 / 485
     - port-buffer check failed, corridor 3.0%
   * - ``scan-1`` top
     - the same
     - 3,964 (8.31%)
     - 1,378 / 153 / 2,433; 360 ends
     - not run
   * - ``missed-1`` partition
     - 1fbd046: routed repair on missed ends, corridor region, scan input
       buffers
     - 720 (2.42%)
     - 669 / 30 / 19; 21 ends
     - +0.857, +0.060
   * - ``missed-1`` top
     - the same
     - 1,773 (4.88%)
     - 1,603 / 26 / 144; 192 ends
     - +0.604, +0.055
   * - ``missed-1`` top, tree margin 0.12 ns
     - one change
     - 1,821 (4.96%)
     - 1,691 / 25 / 105; 116 ends
     - +1.014, +0.047
   * - ``missed-1`` top, routed margin 0.10 ns
     - one change
     - 1,846 (5.10%)
     - 1,603 / 26 / 217; 414 ends
     - +0.602, +0.055
   * - ``contract-2`` partition
     - f26dab1: contract 0.10 / 0.20 ns
     - 786 (2.93%)
     - 745 / 35 / 3; 14 ends
     - +0.454, +0.056
   * - ``contract-2`` top
     - the same
     - 2,045 (4.33%)
     - 1,324 / 53 / 668; 736 ends
     - +0.751, +0.093
   * - C, top
     - tree margin 0.12 ns
     - 1,925 (4.35%)
     - 1,469 / 43 / 535; 641 ends
     - +0.679, +0.053
   * - ``final`` top
     - db688a9: tap estimate allowance 0.07 ns
     - 1,988 (4.63%)
     - 1,709 / 0 / 279; 356 ends
     - +0.661, +0.086

One small change each
~~~~~~~~~~~~~~~~~~~~~

Two trials at each level, each differing from the flow of db688a9 in one
margin by 0.02 ns, show how far the result moves. The routed repair stayed
at a few hundred ends or fewer, against 2,200 to 4,000 cells in five of the
twelve trials for release 1.1. Raising the routed margin to meet the tree's
margin brings more ends under it, as it should, and took the top to 5.10%,
over the target of 5%: the routed margin has to stay below the tree's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells (share)
     - Repair stages (cells); routed ends
     - Sign-off timing (setup, hold)
   * - top, as released
     - 1,988 (4.63%)
     - 1,709 / 0 / 279; 356 ends
     - +0.661, +0.086
   * - top, tree margin 0.12 ns
     - 1,965 (4.87%)
     - 1,864 / 0 / 101; 127 ends
     - +0.684, +0.087
   * - top, routed margin 0.10 ns
     - 2,195 (5.10%)
     - 1,709 / 0 / 486; 624 ends in the first round
     - +0.661, +0.091
   * - partition, as released
     - 786 (2.93%)
     - 745 / 35 / 3; 14 ends
     - +0.454, +0.056
   * - partition, tree margin 0.12 ns
     - 816 (3.02%)
     - 781 / 26 / 7; 8 ends
     - +0.238, +0.049
   * - partition, routed margin 0.10 ns
     - 792 (2.96%)
     - 745 / 35 / 6; 59 ends
     - +0.454, +0.070

The partition's placement repair also pads hold, on ideal clocks, and put
in 404 cells in each of these builds. It is the flow's own step and was
left as it is. Of the hold cells on its output, 308 pad the SRAMs' data
inputs, whose hold requirement is 0.3 to 0.4 ns at the fast corner, and
235 the output ports.

Release 1.2
-----------

Run ``release-8`` was ``make signoff SIGNOFF_RUN_ARGS=--record`` on a
clean checkout of db688a9, and renewed ``runs/signoff.csv`` (2acdf3c). Run
``release-9`` was ``make signoff SIGNOFF_RUN_ARGS=--release`` on a clean
checkout of 2acdf3c, the first under the command's release bar, but its
checkout lay where the lock check found nothing to compare, so the check
was not applicable. Run ``release-10`` repeated it with the lock compared,
and is release 1.2. All three rebuilt the same layouts as the final trials
(the DEF files of both levels are byte for byte the same)::

  SIGNOFF PASS dpm_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dpm_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check and flat timing passed in each (``runs/excerpts/``).

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - ``release-7``
     - ``release-10``
   * - Partition hold cells
     - 2,134, 24,217 um2 (6.41%)
     - 786, 10,652 um2 (2.93%)
   * - Top hold cells
     - 4,087, 53,042 um2 (9.66%)
     - 1,988, 23,662 um2 (4.63%)
   * - Hold-cell area, four partitions and the top
     - 149,910 um2
     - 66,270 um2
   * - Cell area, partition / top
     - 377,709 / 548,994 um2
     - 363,123 / 510,917 um2
   * - Power, partition / top with its partitions (``power_mw``)
     - 50.39 / 219.82 mW
     - 50.38 / 219.26 mW
   * - Power in hold cells, four partitions and the top
     - 2.15 mW
     - 1.30 mW
   * - Clock-tree power (``clock_power_mw``), partition / top's own
     - 2.48 / 4.92 mW
     - 2.38 / 4.56 mW
   * - Setup at the slow corner, partition / top / flat
     - +0.888 / +0.396 / +0.366 ns
     - +0.454 / +0.661 / +0.454 ns
   * - Hold at the fast corner, partition / top / flat
     - +0.094 / +0.080 / +0.080 ns
     - +0.056 / +0.086 / +0.056 ns
   * - Flat with the kit's Liberty, setup / hold
     - +0.173 / +0.065 ns
     - +0.271 / +0.034 ns
   * - Least boundary hold in flat timing, fast corner, in / out
     - 0.780 / 0.910 ns
     - 0.518 / 0.417 ns
   * - Insertion delay, slow / fast
     - 2.957 / 1.276 ns
     - 3.106 / 1.352 ns
   * - Skew over all registers, slow / fast
     - 0.294 / 0.141 ns
     - 0.508 / 0.212 ns
   * - Mean arrival, top less partitions, slow / fast
     - +22 / -39 ps
     - +103 / -26 ps
   * - Static IR drop, partition / top
     - 0.071% / 0.076%
     - 0.139% / 0.086%
   * - Partition global route, tightest area
     - 114%
     - 133%

The power that this job set out to recover was small to begin with. At the
workload's activity the hold cells drew 2.15 mW of the block's 219.8 mW and
now draw 1.30 mW; the clock trees' cells of the top and the four
partitions went from 14.83 to 14.10 mW. The block's power fell by 0.55 mW,
since the registers and logic draw a little more along longer scan and
operand wires. The hold-cell area fell by 56%.

Beside ``make signoff``, ``make handoff`` and ``make check-view-timing``
passed on the build of ``release-9``, with every top input meeting hold at
the fast corner with an ideal edge (least +0.056 ns, ``lane_data[231]``;
+0.033 ns in release 1.1). ``make check-flat-timing-kit`` passed on the
sign-off output of ``release-8`` (+0.271 ns setup, +0.034 ns hold), and
the stricter antenna deck (``make check-antenna-strict``) found no marker
on the top's GDS of ``release-8`` in 1,749 s.

Three figures moved the wrong way. The IR drop doubled because the
databases now carry the technology LEF's via resistance, which sign-off's
drop analysis reads from them; with the platform's tenfold smaller values
the earlier figures were too low. Skew and the offset of the mean arrivals
grew at the slow corner (limits 0.7 ns and 150 ps), since the top's trees
are balanced on estimated wires, which now price the vias as extraction
does. The partition's worst setup path is the read multiplexer from the
readout FIFO to the port registers at the pins, at +0.454 ns in the
released layout and +0.238 ns in one trial.

Missed: the partition's global route
  With the 66 operand registers in the corridor, the tightest area of the
  partition's global route is the corridor's north-east corner beside S3,
  at 133% against the 114% of release 1.1. Without them it was 113% at the
  same place, but the corridor then held 3.0% of its rows and the
  floorplan check failed. Five regions for the registers were tried at
  global route: the whole corridor 133% (released), its lower half 136%,
  its upper west quarter 125%, its west half 126% and its lower west
  quarter 129%; the corridor held 11% to 16% of its rows in each. The
  corner carries the readout beat on its way to the pins at the north-east
  corner, and any logic in the corridor adds to it. After the release was
  built, the 54 sequencing registers (``stage_*``) were tried in the
  operand registers' place: 118% in the whole corridor and 118% in its
  lower half (8.8% and 12.7% of its rows used), the best so far and the
  lead for a later release. The row stands in ``signoff/pending``; the
  released layout routes without a violation.

Extra DRC rules on the release GDS
----------------------------------

The kit's extra rules ran from scratch configurations (``extra_rules =
true``, patience 12, an output folder of their own) on the GDS of
``release-8``, which is the GDS of ``release-10``. Sign-off splits them
into parts; the main, wells and back-end parts run with them.

.. list-table::
   :header-rows: 1

   * - Part
     - Partition
     - Top
   * - main deck, wells, back end
     - 0 markers
     - 0 markers (its first start was stopped when these parts took 30 GB
       beside the top's sign-off of ``release-8``)
   * - extra part 0 (181 rules, NW.a onwards)
     - 0 markers, 64 minutes
     - 0 markers, 89 minutes
   * - extra parts 1, 2, 3 and 5
     - 0 markers
     - 0 markers
   * - extra part 4, latch-up (LU.c, LU.c1), one core
     - 0 markers, 2 h 30 min
     - not finished after 2 h 40 min

The partition passes the extra rules: its ``drc`` check with them passed in
9,203 s (``runs/excerpts/beam-extra-drc-4.txt``). The top has no verdict on
the latch-up rules: that part runs on one core, and it had not ended when
the work was landed, nor in earlier sessions (over three hours on the GDS
of release 1.1). Every other part of the extra rules found no marker on the
top.

