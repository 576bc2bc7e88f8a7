Calibration offsets by a functional ECO (release 1.4)
=====================================================

Release 1.4 adds a ZDR and a PhiDP calibration offset per beam to the routed
top of release 1.3 (run ``release-12``) by a functional ECO. This record
gives the function and its tests, the ECO, the layouts it made and their
sign-off: layout ``eco-3`` gives SIGNOFF PASS for ``dpm_top-cal`` (run
``eco-3-record``). The latch-up verdict of release 1.3's top, which the
extra-rule run gave during this work, is at the end.

The function and its tests
--------------------------

The specification rows (register map, write timing, the ZDR and PhiDP rows
of the moment arithmetic), the Python and SystemVerilog models and the
testbench change in ``eco/test.patch``; the RTL changes in
``eco/rtl.patch``. ``make eco-source`` applies both to a copy in
``build/eco/src``, and ``eco/dpm_top-cal.json`` describes that copy to the
sign-off command. The released ``rtl/`` and ``tb/`` are untouched, and the
lock compares them.

* ``ZDR_OFFSET`` at 0x180 + 0x10 b and ``PHIDP_OFFSET`` at 0x184 + 0x10 b,
  RW, reset 0, 15:0 signed. They are held per beam with the noise and
  threshold copies (copy clock gates of the moment unit), read at step 3
  with the threshold, and carried with the gate (review finding E1).
* PhiDP takes its offset on the H rotation at step 5, so the difference of
  the rotations comes out corrected and folded in one subtraction, as
  before. ZDR is corrected in step 9 from the word written in step 8:
  subtracted after the dB scaler in step 8 it missed the clock by 2.3 ns on
  the first placed ECO. Both come before the weak-gate fill, which replaces
  them.
* 299 new flip-flops; the registers whose inputs change are the 16 read
  data bits and the error bit of the register file's response, ZDR's word,
  the H rotation, and the enable of the step-8 word gate (49 in all).

The patched bench has twelve runs, the ten released ones unchanged and
``calibration`` and ``calibration_write`` (the bench's page, in the patched
copy, lists what they check). Sign-off's design, bench and coverage checks
pass on the patched copy (16 of 16 bench items; coverage 100% of lines and
branches), with latency 27 cycles and gate intervals 2 and 4. On release
1.3's RTL the ten released runs pass and both new runs fail at their first
offset access. The SystemVerilog model matched the Python model on 600
vectors with offsets, the saturation and fold ends among them.

Mutants of the patched design: 30 of 30 and 20 of 20 caught at the default
seed. Over nine draws 18 mutants fell in the new logic and all were caught;
none fell in the subtraction, saturation or fold, which the edge tests
alone cover. Two draws (seeds 5 and 9) miss the 26-of-30 bar by one, every
survivor in release 1.3's logic.

The released testbench, unchanged, runs on the patched RTL in the simulator
(``make eco-released-bench``): all ten runs pass. It probes no address that
the ECO now maps (its unmapped probes are 0x00C, 0x010, 0x0F0, 0x0FC,
0x140, 0x14C, 0x200, 0x7FC and 0xFFC).

The ECO
-------

``make eco`` runs these stages on the release's routed database
(``6_final.odb``), whose DEF must have the md5 of run ``release-12``
(e0700755):

1. Synthesis of the patched RTL with the release's script.
2. ``flow/eco/cone_diff.py`` simulates the release's routed netlist and the
   new netlist on 65,536 random patterns over the registers, ports and
   partition pins, finds the added and changed registers, and writes the
   cones to copy, down to registers, ports and partition pins. Up to
   layout ``eco-2`` it also took over start nets of the same function on
   those patterns (987 cells copied, 169 nets reused); see below why it no
   longer does.
3. ``flow/eco/patch.tcl`` copies the cones in, sweeps the dead gates, hooks
   the new flip-flops' clocks onto the existing trees (the held copies on
   the copy gates' trees, the others on leaves near them), appends them to
   the top's chains (1,109 or 1,110 flops each before, 1,184 after),
   spreads the new sinks on existing nets over the copies behind buffers
   that have room and slack, places the new cells by a global placement
   among the locked start cells, repairs slew and setup of the new logic
   alone, adds the spare clusters, legalizes and puts the fillers back. No
   start cell moves.
4. ``flow/eco/route_changed.tcl`` routes the new and changed nets on Metal2
   to Metal5 in a scratch session. The patched netlist that routed is then
   proved equal to the synthesis of the patched RTL, and a hold stage adds
   delay cells at the ends that the patch touched and routes their nets
   the same way.
5. The flow's final report extracts the layout, and the GDS merges the
   partitions' GDS unchanged.

Every leaf of the copy gates' trees already drives eight flip-flops, the
fanout limit that sign-off holds on clocks too. The held copies could not go
on those trees without a new leaf, so the patch copies an existing leaf
buffer on the same parent net, one drive strength up, next to its flops
(49 copies in ``eco-2``, 47 in ``eco-3``). No clock gate is added; the
plan's "no tree cell" (review finding E3) is not kept, and the README says
so.

The route
~~~~~~~~~

The plan routes only the new and changed nets, with every other net held
as special wiring. In this layout that did not close:

.. list-table:: Route attempts of the same patch, whole top, 4 to 8 threads
   :header-rows: 1
   :widths: 42 58

   * - What was held
     - Result
   * - Every other net special; held nets whose wire covers a new cell's
       pin (about 1,100) rerouted with the patch's nets
     - Twice clean after one round of freeing the held nets next to the
       last 20 violations. In most placements the router then found start
       cells' pins of the rerouted held nets walled in (14 to 38 pins a
       try) and gave up with 8,000 to 60,000 violations.
   * - As above, with the new cells moved round by round off any held wire
     - 74 to 195 cells never found a free place; the moved cells crowded
       the north arm's east edge, where global routing asked 331% to 486%
   * - Every other net special, no held net rerouted, new cells moved off
       places where held Metal2 walls a pin in
     - 64 to 373 pins of new cells without an access point (the router
       names 20 at a time, so attempts that move those 20 did not converge)
   * - Held nets with wire within 1 um of a pin of the patch's nets free
       for the router to move aside, every other net special
     - Clean in one round (77 s): 2,506 nets of the patch routed, 1,529
       held nets moved aside, no violation, wiring and antenna checks clean

The last is what ``make eco`` does now. Nets with TopMetal1 or TopMetal2
wire, nets to a partition pin and nets with a non-default rule are never
moved; ``flow/eco/moved_nets.py`` checks that the DEF changes nowhere but in
the listed and moved nets, and lists the moved ones. Three nets whose pins
the router could not reach once their wire was taken off are held by name
(``eco/held_nets.txt``).

The figures above are those of layouts ``eco-1`` and ``eco-2``; the route
of ``eco-3`` is below.

Sign-off of the ECO tops
------------------------

Sign-off of layout ``eco-2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dpm_top-cal.toml -j 6`` on ``eco-2`` took 28 minutes
and failed (``runs/excerpts/dpm_top-cal-eco-2.txt``)::

  SIGNOFF FAIL dpm_top-cal (not signed off): 26 passed; failed: gatesim,
  rtl, slack, clocks, electrical, record

``drc``, ``lvs``, ``ir``, ``antenna``, ``routing``, ``frozen`` and
``crossings`` pass. The failures and their causes:

* ``rtl``: "u_moment.zdr_word[15]" differs from the RTL, and ``gatesim``
  fails the released ``long`` run at every seed: the N = 5 dwell of beam 1
  leaves with ZDR 0x8001 instead of 0 on all 16 gates. Traced in the
  simulator, the dB scaler's input at step 8 is -1 there (the two power
  logs differ by one); the RTL gives 0 dB and the patched netlist 0x8000.
  ``cone_diff.py`` had taken a start net in place of a net of the copied
  scaler because the two agreed on all 65,536 random patterns; they differ
  only where the level is -1, which random patterns do not reach.
  ``equiv`` passed because it compares the final netlist with the
  patched one.
* ``slack``, setup -2.236 ns at 131 ends: the APB request's address and
  data into the new offset registers and the response, bounded by the
  one-period crossing bound, through the copied decode. Single-drive
  cells drove 60 to 185 fF across the north arm. The patch's timing repair
  had read the SDC before the clock tree counted as built, so every output
  port seemed 2 ns late against an ideal clock; it could touch none of
  those paths and undid its own changes.
* ``slack``, recovery -1.700 ns at 37 ends: the new flip-flops' resets hung
  on the release's reset buffers, two to a net, and the load added along
  one chain of 25 buffers moved the reset's arrival at the readout
  arbiter from 8.28 ns to 13.23 ns.
* ``clocks``, port skew 0.514 ns: a held copy of beam 2 arrives at 2.925 ns
  against the mean of 2.411 ns. The global placement put the held copies
  between the register file and the moment unit, and the copy gates' leaf
  nets grew from 16 to 199 fF.
* ``electrical``: slew 2.80 ns at a new offset register's input, a
  single-drive gate 436 um from it when placed, 802 um of wire routed.
* Tap arrivals 28 ps later than release 1.3's at the slow corner
  (``make check-clock`` on the ECO top): the coupling of the H-tree's
  centre net went from 16 to 120 fF, since new nets ran along the Metal5
  arms.

The fixes that followed are in ``make eco`` now:

* ``cone_diff.py`` copies every cone down to registers, ports and partition
  pins (1,874 cells instead of 987), and ``make eco`` proves the patched
  netlist equal to the patched RTL before the route.
* The patch reads the SDC with the tree counted as built and the release's
  parasitics read, repairs slew and setup on the final places with a
  1.0 ns margin (the routed new nets came out 1.3 to 1.4 times their
  placed length), and does so before the rounds that move cells off held
  wire, so that cells the repair adds get their pins checked too.
* A signal that more than 16 new pins take gets a tree of its own from its
  root instead of the existing buffers (the scan enable: 299 pins, 51
  buffers). The new flip-flops' reset now comes from a copy of the
  synchronizer's bypass multiplexer, with a tree of its own.
* New flip-flops behind a clock gate start among that gate's flip-flops and
  stay there through the global placement.
* The route keeps new wire 2 um clear of the arms' Metal4 and Metal5
  segments longer than 20 um, and holds every net with wire in those bands.

Layout ``eco-3``
~~~~~~~~~~~~~~~~

``make eco`` with those fixes (commit 3d355b5) routed at its first attempt:

* 299 registers and 1,874 copied cells added, 49 registers changed, 230
  gates swept; 171 new flip-flops started among their clock gate's flops;
  the scan enable took its 299 new pins through 51 buffers of its own; the
  timing repair added or resized cells among the new ones only, and 456
  spare cells went in 48 clusters (every top register within 159 um of a
  spare flip-flop). 13,862 fillers came out for new cells; no start cell
  moved or changed size.
* The route: 3,531 nets of the patch on Metal2 to Metal5 (445 mm), 1,043
  held nets moved aside, no violation, in 12 s. The hold stage found no
  touched end under its margin.
* The equivalence checker found the patched netlist equal to the synthesis
  of the patched RTL in seconds. The step was seen to fail twice on the
  way: an earlier patch hung a sink of a start register on an inverter
  pair of the copied logic, whose input was that sink's own output, and
  the checker rejected the loop (exit 3); against the RTL itself it left
  39 points of the moment unit's arithmetic undecided in 30 minutes
  (exit 2). Both times ``make eco`` stopped. The patch now leaves new
  cells out of the nets a new sink may take.

The project's own checks on it (``make eco-checks``) all pass: scan shift
through all 20 top chains (1,184 flops each), the four-state run, the hold
shares, TopMetal2 spacing, utilization (spine 29.1%) and flat timing in
both modes at both corners (worst setup +0.290 ns, from the APB request
address to the response, worst hold +0.036 ns at the fast corner).

.. list-table:: Clock of the ECO top, ``make check-clock``, against release 1.3
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.3
     - ``eco-2``
     - ``eco-3``
   * - Tap arrivals, slow (ns)
     - 0.969, 0.969, 0.958, 0.960
     - 0.997, 0.997, 0.987, 0.989
     - 0.985, 0.985, 0.974, 0.975
   * - Tap arrivals, fast (ns)
     - 0.443, 0.443, 0.432, 0.433
     - 0.455, 0.455, 0.443, 0.446
     - 0.450, 0.450, 0.438, 0.440
   * - Skew over all sinks, slow / fast (ns)
     - 0.309 / 0.155
     - 0.728 / 0.374
     - 0.458 / 0.203
   * - Offset of mean arrivals, slow / fast (ns)
     - +0.006 / -0.023
     - +0.052 / -0.001
     - +0.038 / -0.009

The taps still come 16 ps (slow) and 7 ps (fast) later than release 1.3's,
where the plan asks for them unchanged. The keep-out band halved the
centre net's coupling but did not remove it (64 fF, against 16 fF in
release 1.3 and 120 fF in ``eco-2``): new nets still pass it on the other
layers and just outside the band. The skew is within the specification's 0.7 ns but
above the ECO's own target of 0.35 ns: the latest sinks are the step-4
registers of the moment unit, 0.277 ns later than in release 1.3, because
the 31 new flip-flops behind the step-4 clock gate hang on two copied leaf
buffers on the gate's own output, whose load slows every flop behind it.

Layout ``eco-4`` tried the obvious fix in a scratch build: copies at the
driver's size, none on a clock gate's output, and where the gate's tree
has no room, a buffer one level below a leaf. The step-4 registers kept
their arrival, but the flops one level down came 0.35 ns after the latest
sink of ``eco-3``: skew 0.807 ns at the slow corner, over the
specification's limit. It was not taken.

Three more scratch builds kept ``eco-3``'s hook-up and changed only where the
copies go. With every copy at its driver's size and beside it (``eco-5``)
the skew came to 0.430 ns and the taps 22 ps late; with copies that drive
buffers beside their parent's driver and those that drive flops among them
(``eco-6``), 0.390 ns and 26 ps; with those that drive flops one size up
as well (``eco-7``), 0.388 ns and 24 ps. In ``eco-6`` the latest sinks are
new offset registers and held copies on copied leaves and existing
registers next to them, spread within 10 ps, so no single copy sets the
skew any more. All three gain on the skew but lose on the taps, which
move by 16 to 26 ps from one build to the next with the new nets that pass
the centre net in the north arm, where a keep-out band walled in the
register file's new cells. None meets the 0.35 ns target,
and ``eco-3`` is the layout that the rest of this record signs off; the
miss stands in ``signoff/pending`` (``eco-clock``).

Sign-off of layout ``eco-3``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off of ``eco-3`` (``runs/excerpts/dpm_top-cal-eco-3.txt``)
passed every check of the layout: ``rtl`` and ``gatesim`` now pass, and so
do ``slack``, ``clocks`` and ``electrical``, which failed only because
``signoff/pending`` still held their rows from ``eco-2``. With those rows
gone, ``signoff run signoff/dpm_top-cal.toml -j 6 --record`` on the same
layout (run ``eco-3-record``, 25 minutes) wrote the configuration's row of
``runs/signoff.csv`` and gave::

  SIGNOFF PASS dpm_top-cal: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Sign-off figures of the ECO top against release 1.3's top
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.3 (``dpm_top``)
     - ``eco-3`` (``dpm_top-cal``)
   * - Setup slack, slow corner (ns)
     - +0.898
     - +0.290
   * - Hold slack, fast corner (ns)
     - +0.082
     - +0.036
   * - Cell area (um2)
     - 501,270
     - 548,690
   * - Cells of the netlist that sign-off takes as synthesized (the
       ECO's is the patched layout's, with the release's buffers)
     - 20,232
     - 29,493
   * - Power, the workload's activity (mW)
     - 217.4
     - 218.7
   * - Latency, gate intervals (cycles)
     - 27, 2 and 4
     - 27, 2 and 4

The [frozen] table of ``eco/frozen.toml`` lists what the ECO may change
against the start DEF: the 230 swept gates, the 13,862 fillers taken out
for new cells (placement), and the added flip-flops, spares and copied
clock buffers (clock tree); pins, pin order, outline and the TopMetal1 and
TopMetal2 wiring are kept exactly, and sign-off's ``frozen`` check passes.

Beside sign-off, on ``eco-3``: ``make eco-handoff`` wrote its views, and
``make eco-check-view-timing`` times the top from them alone and passes in
every mode and corner (least input hold +0.060 ns, ``func`` fast, ideal
edge). ``make eco-check-flat-timing-kit``, flat timing with the kit's
second Liberty revision, passes in both modes at both corners (worst setup
+0.158 ns, worst hold +0.012 ns at the fast corner, from the moment unit's
gate capture to its step-4 register). ``make eco-check-antenna-strict``,
the stricter antenna deck on its GDS, found no marker in 1,838 s. The command's extra-rule run on its GDS, from a scratch
copy of ``dpm_top-cal``'s configuration with ``extra_rules = true`` and
``--only drc`` (run ``eco-extra-drc-1``), passes ``drc`` in 9,877 s; its
latch-up part (LU.c, LU.c1) ran 9,247 s on one core and found no marker,
and no other part found one (``runs/excerpts/eco-extra-drc-1.txt``).

Release run
-----------

Run ``release-13`` is ``make signoff SIGNOFF_RUN_ARGS=--release`` on a
clean checkout of commit 9e9774b, with the lock beside it, in 1 h 24 min.
It rebuilt the partition and release 1.3's top from the RTL into the same
DEF files as ``release-12`` (partition 555090f8, top e0700755), built the
ECO on them into the DEF of ``eco-3`` (ddc63e99), and gave
(``runs/excerpts/release-13.txt``)::

  SIGNOFF PASS dpm_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dpm_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS dpm_top-cal: 32 passed; not applicable: rebuilt, faults

Every check of the project's own passed on release 1.3's top and on the ECO
top, with the same clock figures as above. This is release 1.4. Later
commits add a make target for the ECO's kit-Liberty flat timing and change
documents only.

Release 1.3's latch-up verdict
------------------------------

The command's extra-rule run of the top on the GDS of release 1.3 (run
``top-extra-drc-9``, the scratch configuration of ``top-extra-drc-8``,
patience 60, started at the beginning of this work) finished: ``drc``
passes with the kit's extra rules in 11,028 s, and the latch-up part (rules
LU.c and LU.c1) ran 10,188 s on one core and found no marker; every other
part found none either (``runs/excerpts/top-extra-drc-9.txt``). The same run
fails ``lock``, since its checkout predates the ECO's locked limits file,
and ``record``, since a scratch configuration has no row in
``runs/signoff.csv``; neither concerns the layout.
