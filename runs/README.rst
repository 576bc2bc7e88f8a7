Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty. Placement figures use ideal clocks and
placement parasitics; routed and sign-off figures use extracted parasitics.
Each run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 9 9 16 10 19

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``beam-place``
     - placed
     - +0.64
     - 0
     - +0.09
     - 599 edges by one track (trial global route)
     - not run
     - 1,538,793 um2, 53%
   * - ``beam-place-region``
     - placed
     - -0.65
     - -27.4
     - not read
     - over the upper SRAM row
     - not run
     - as above
   * - ``top-place``
     - placed
     - +0.87
     - 0
     - +0.35
     - 44 edges (trial global route)
     - not run
     - top cells 0.45 mm2
   * - ``beam-route``
     - signed off except structure, mutants, record
     - +0.075
     - 0
     - +0.132
     - 0
     - 0 (router, kit deck with extra rules)
     - 1,574,814 um2, 54%
   * - ``beam-signoff``
     - SIGNOFF PASS
     - +0.075
     - 0
     - +0.132
     - 0
     - 0 (kit deck without extra rules)
     - 368,927 um2 of cells, 54%
   * - ``top-route``
     - routed, GDS, sign-off without DRC
     - +0.366
     - 0
     - +0.054
     - 0
     - 0 (router); kit deck not finished
     - top cells 503,748 um2, die 13.83 mm2

   * - ``release-1``
     - SIGNOFF PASS at both levels, from a clean checkout
     - +0.075 / +0.366
     - 0
     - +0.132 / +0.054
     - 0
     - 0 at both levels (extra rules off)
     - partition 368,927 um2 of cells; top 503,748 um2, die 13.83 mm2
   * - ``release-2``
     - SIGNOFF PASS at both levels and every own check, from a clean
       checkout
     - +0.075 / +0.317
     - 0
     - +0.132 / +0.056
     - 0
     - 0 at both levels (extra rules off)
     - partition 368,927 um2 of cells; top 525,311 um2, die 13.83 mm2

   * - ``beam-grt-gap36``
     - global route, dropped
     - -0.57
     - not read
     - +0.10
     - 0 at the end, after all 30 extra passes
     - not run
     - as ``release-2``, upper SRAMs 36 um apart

   * - ``top-extra-drc``
     - the kit's extra DRC rules on the top of ``release-2``, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 14 markers in the finished parts (M2.d, M3.d, M5.d); no verdict
     - as ``release-2``

   * - ``beam-corridor-trials``
     - eleven floorplans of the partition to global route, four of them
       to sign-off's slack and electrical checks; dropped
     - -0.95 to +1.22 at global route
     - not read
     - +0.10 at global route
     - tightest area 111% to 144%
     - not run
     - as ``release-2``, SRAMs and fences as in the record
   * - ``beam-corridor``
     - partition with the corridor floorplan, signed off in the working
       tree (all but ``record``)
     - +0.888 (+1.02 at global route)
     - 0
     - +0.094
     - 0; tightest global-route area 114%, 0.9% of the die over 100%
     - 0 (kit deck without extra rules)
     - 377,710 um2 of cells

   * - ``top-extra-drc-2``
     - the kit's extra DRC rules on the top of ``release-2``, from a
       scratch configuration, run to a verdict (3 hours)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted; the 14 minimum-area markers of one part lie inside the
       partition's black box and were not counted
     - as ``release-2``
   * - ``release-3``
     - ``make signoff`` from a clean checkout; partition SIGNOFF PASS, top
       failed ``electrical`` (39 inputs without a port buffer); stopped
     - n/a / not read
     - 0
     - n/a
     - 0
     - not reached at the top
     - as ``release-4`` but for the top's port buffers
   * - ``release-4``
     - ``make signoff`` from a clean checkout; partition SIGNOFF PASS, the
       top's sign-off held in the density rules; replaced by ``release-5``
     - +0.888 / not read
     - 0
     - +0.094 / not read
     - 0
     - partition 0; top main deck finished, density unfinished
     - same layouts as ``release-5``
   * - ``release-5``
     - ``make signoff`` from a clean checkout of 12cd964: SIGNOFF PASS at both
       levels, flat timing passes; the top's hold-buffer share misses
       (12.68%)
     - +0.888 / +0.714
     - 0
     - +0.094 / +0.067
     - 0
     - 0 at both levels (extra and density rules off)
     - partition 377,709 um2 of cells; top 558,164 um2, die 13.83 mm2

   * - ``top-hold-trials``
     - twelve layouts of the top against the released partition, to
       sign-off's timing and electrical checks and flat timing; h10 taken
     - +0.396 (h10)
     - 0
     - +0.080 (h10)
     - 0
     - not run
     - top hold cells 8.03% to 15.25% of cell area; h10 9.66%
   * - ``top-density``
     - the kit's density rules on the top of ``release-5``, from a scratch
       configuration; stopped after 98 minutes to free memory
     - n/a
     - n/a
     - n/a
     - n/a
     - global Activ and Metal1 to Metal5 density under 35%; Metal1 under
       25% in 46 windows of 800 um; Metal2 not finished
     - as ``release-5``
   * - ``top-extra-drc-3``
     - the kit's extra rules on the top of ``release-5``; stopped after 116
       minutes to free memory
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the eight parts that finished; the latch-up part unfinished
     - as ``release-5``
   * - ``beam-extra-drc``
     - the kit's extra rules on the partition of ``release-5`` (the same GDS
       as ``release-7``), from a scratch configuration; stopped by sign-off
       when the extra part ran past its 180 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the main, wells and back-end parts; the extra part no verdict
     - as ``release-5``
   * - ``release-6``
     - ``make signoff`` from a clean checkout of 30ec582; partition SIGNOFF
       PASS, the top's sign-off killed when the machine ran out of memory;
       replaced by ``release-7``
     - +0.888 / not read
     - 0
     - +0.094 / not read
     - 0
     - partition 0
     - partition as ``release-5``; top as trial h10, with metal fill
   * - ``release-7``
     - ``make signoff`` from a clean checkout of 98fc59b: SIGNOFF PASS at
       both levels, every own check and flat timing pass (release 1.1)
     - +0.888 / +0.396
     - 0
     - +0.094 / +0.080
     - 0
     - 0 at both levels (extra rules off; no fill, density rules the
       chip's)
     - partition 377,709 um2 of cells; top 548,994 um2, die 13.83 mm2
   * - ``top-extra-drc-4``
     - the kit's extra rules on the top of ``release-7``, from a scratch
       configuration; no verdict when the work was landed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in eight of nine parts; the latch-up part still running after
       three hours on one core
     - as ``release-7``
   * - ``beam-extra-drc-2``
     - the same on the partition of ``release-7``, with more time allowed;
       no verdict when the work was landed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the main, wells and back-end parts; the extra part still
       running after two hours
     - as ``release-7``
   * - ``beam-extra-drc-3``
     - the kit's extra rules on the partition of ``release-7`` again, with
       patience 12; stopped after 67 minutes in the latch-up part to move
       to the GDS of ``release-8``
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every part but the latch-up part, which had not finished
     - as ``release-7``
   * - ``top-extra-drc-5``
     - the same on the top of ``release-7``; stopped after 98 minutes in the
       latch-up part to move to the GDS of ``release-8``
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every part but the latch-up part, which had not finished
     - as ``release-7``
   * - ``hold-trials``
     - layouts of both levels while the hold cells were traced to their
       causes (``contract-1``, A, B, ``scan-1``, ``missed-1``,
       ``contract-2``, C, ``final`` and one-margin trials), to sign-off's
       timing checks and flat timing
     - +0.238 to +1.148 / +0.602 to +1.014
     - 0
     - +0.049 to +0.121 / +0.047 to +0.093
     - partition tightest area 113% to 136%
     - not run
     - hold cells 2.42% to 4.71% / 4.33% to 8.31%
   * - ``release-8``
     - ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
       db688a9: SIGNOFF PASS at both levels, every own check and flat
       timing pass; renewed ``runs/signoff.csv``
     - +0.454 / +0.661
     - 0
     - +0.056 / +0.086
     - partition tightest area 133%
     - 0 at both levels (extra rules off)
     - partition 363,123 um2 of cells; top 510,917 um2
   * - ``release-9``
     - ``make signoff SIGNOFF_RUN_ARGS=--release`` from a clean checkout of
       2acdf3c, in a folder where the lock check found nothing to compare
       (not applicable); SIGNOFF PASS otherwise, every own check and flat
       timing pass; ``make handoff`` and ``make check-view-timing`` pass on
       its build
     - +0.454 / +0.661
     - 0
     - +0.056 / +0.086
     - partition tightest area 133%
     - 0 at both levels (extra rules off)
     - as ``release-8``, the same DEF files
   * - ``release-10``
     - the same run again with the lock compared: SIGNOFF PASS at both
       levels under the release bar, every own check and flat timing pass
       (release 1.2)
     - +0.454 / +0.661
     - 0
     - +0.056 / +0.086
     - partition tightest area 133%
     - 0 at both levels (extra rules off)
     - as ``release-8``, the same DEF files
   * - ``beam-extra-drc-4``
     - the kit's extra rules on the partition of ``release-8`` (the GDS of
       release 1.2), from a scratch configuration with patience 12, started
       at the start of the release runs
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every part, the latch-up part included (2 h 30 min);
       ``drc`` passes with the extra rules in 9,203 s
     - as ``release-8``
   * - ``top-extra-drc-6``
     - the same on the top of ``release-8``; an earlier start was stopped
       when its main parts took 30 GB beside the top's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every part but the latch-up part, unfinished after 2 h 40 min
     - as ``release-8``
   * - ``top-forecast``, ``top-dual``, ``top-dual-buf4``, ``top-mean``,
       ``top-ndr``, ``top-coarse``, ``top-routed-balance``
     - the top routed from the placement of ``release-10`` while its clock
       was balanced on delays that agree with extraction, to ``make
       check-clock``, the hold share and sign-off's timing checks
     - top +0.501 to +0.809
     - 0
     - top +0.035 to +0.079
     - top tightest area 133% to 137%
     - not run
     - offset +0.043 to +0.127 ns slow, -0.014 to -0.051 ns fast; skew
       0.309 to 0.508 ns slow; top hold cells 3.53% to 4.85%
   * - ``beam-corridor-ports``
     - seven partition layouts with different logic held in the corridor,
       to sign-off's timing checks
     - +0.251 to +1.193
     - 0
     - +0.052 to +0.064
     - tightest area 117% to 137%
     - not run
     - hold cells 1.61% to 4.68%; one layout failed sign-off's
       ``port_buffers`` check (14 readout ports without a buffer)
   * - ``release-11``
     - ``make signoff SIGNOFF_RUN_ARGS=--record`` on the layouts of
       0888687: SIGNOFF PASS at both levels, every own check and flat
       timing pass; renewed ``runs/signoff.csv``
     - +1.181 / +0.898
     - 0
     - +0.063 / +0.082
     - partition tightest area 119%, top 118%
     - 0 at both levels (extra rules off)
     - partition 356,891 um2 of cells; top 501,270 um2
   * - ``release-12``
     - ``make signoff SIGNOFF_RUN_ARGS=--release`` from a clean checkout of
       10c29a2 with the lock compared: SIGNOFF PASS at both levels under the
       release bar, every own check and flat timing pass (release 1.3)
     - +1.181 / +0.898
     - 0
     - +0.063 / +0.082
     - partition tightest area 119%, top 118%
     - 0 at both levels (extra rules off)
     - as ``release-11``, the same DEF files
   * - ``latchup-release-10``, ``latchup-release-12``
     - a stand-in while ``top-extra-drc-7`` was unfinished: the kit's
       latch-up rules on 149 windows of the top's GDS over the spine and
       the partition edges, four at a time (the script lived from aa7b72a
       to 9692d4b)
     - n/a
     - n/a
     - n/a
     - n/a
     - no marker in the windows' cores on the GDS of release 1.2 (57 min)
       and of release 1.3 (60 min); fails on a window with one over-long
       abutted tie
     - the GDS of release 1.2 and of release 1.3
   * - ``top-extra-drc-7``
     - the kit's extra rules on the top of ``release-10`` (the GDS of
       release 1.2), from a scratch configuration with patience 60,
       started at the start of the session and alone at first
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every part, the latch-up part included (10,300 s on one core);
       ``drc`` passes with the extra rules in 10,904 s
     - as ``release-10``
   * - ``beam-extra-drc-5``, ``top-extra-drc-8``
     - the same on the partition and the top of ``release-12`` (the GDS of
       release 1.3)
     - n/a
     - n/a
     - n/a
     - n/a
     - partition: 0 in every part, the latch-up part included (10,607 s),
       ``drc`` passes in 10,810 s; top: 0 in every finished part, the
       latch-up part unfinished after 2 h 10 min at landing
     - as ``release-12``
   * - ``top-tracks``, ``beam-pin-span``
     - after the release: the top with the partition's tracks on the
       cells' grid; the partition with its readout pins over 700 um of the
       east edge
     - top +0.435; partition +0.706
     - 0
     - top +0.044; partition +0.055
     - top tightest area 122%; partition 118%
     - not run
     - the partition failed sign-off's capacitance check (306 fF against
       300 fF); neither taken
   * - ``top-extra-drc-9``
     - the kit's extra rules on the top of ``release-12`` (the GDS of
       release 1.3), ``top-extra-drc-8`` started again
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every part; the latch-up part (LU.c, LU.c1) in 10,188 s, ``drc``
       passes in 11,028 s
     - as ``release-12``
   * - ``eco-held``
     - the calibration ECO on release 1.3's routed top, every other net
       held as special wiring, in some twenty placements
     - not reached
     - not reached
     - not reached
     - tightest area 141% to 517%
     - twice 0; else 14 to 38 walled-in pins or 64 to 373 pins without
       access, and 8,000 to 60,000 violations left
     - not taken
   * - ``eco-1``
     - the ECO routed with held nets near the new pins free to move aside
       (1,594 moved), hold at 35 touched ends; sign-off of ``dpm_top-cal``
     - -1.586
     - not read
     - -0.060
     - the route closed
     - 0 (route); sign-off's drc and lvs not read
     - not read
   * - ``eco-2``
     - clocks hooked up on the flops' final places, two new sinks a net at
       most; 1,529 held nets moved aside
     - -2.236
     - -64.44 (131 ends)
     - +0.014
     - the route closed
     - 0; sign-off's drc and lvs pass
     - 538,380 um2 of cells
   * - ``eco-3``
     - cones copied down to registers (1,874 cells), timing repair with
       the routed clock, own trees for signals with many new pins, gated
       flops among their gate's flops, a band beside the arms; 1,043 held
       nets moved aside; sign-off of ``dpm_top-cal``
     - +0.290
     - 0
     - +0.036
     - the route closed at the first attempt
     - 0; sign-off's drc and lvs pass
     - 548,690 um2 of cells
   * - ``eco-3-record``
     - ``signoff run signoff/dpm_top-cal.toml --record`` on ``eco-3``:
       SIGNOFF PASS, 31 checks
     - +0.290
     - 0
     - +0.036
     - as ``eco-3``
     - 0; drc and lvs pass
     - 548,690 um2 of cells
   * - ``release-13``
     - ``make signoff SIGNOFF_RUN_ARGS=--release`` from a clean checkout of
       9e9774b with the lock compared: SIGNOFF PASS for ``dpm_beam``,
       ``dpm_top`` and ``dpm_top-cal`` under the release bar, every own
       check and flat timing pass on both tops (release 1.4)
     - +1.181 / +0.898 / +0.290
     - 0
     - +0.063 / +0.082 / +0.036
     - as ``release-12`` and ``eco-3``
     - 0 at every level (extra rules off)
     - the DEF files of ``release-12`` and ``eco-3``
   * - ``eco-extra-drc-1``
     - the kit's extra rules on the GDS of ``eco-3`` (release 1.4's ECO
       top), ``--only drc`` from a scratch configuration
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every part; the latch-up part (LU.c, LU.c1) in 9,247 s,
       ``drc`` passes in 9,877 s
     - as ``eco-3``
   * - ``eco-4``
     - as ``eco-3``, clock copies at the driver's size, none on a clock
       gate's output, a buffer one level down where a gate's tree is full
       (scratch build, own checks only)
     - not read
     - not read
     - not read
     - the route closed
     - 0 (route)
     - not read; skew 0.807 ns at the slow corner, not taken
   * - ``eco-5``
     - as ``eco-3``, clock copies at the driver's size and beside it
       (scratch build, own checks only)
     - +0.290 (flat)
     - not read
     - not read
     - the route closed
     - 0 (route)
     - not read; skew 0.430 ns, taps 22 ps late, not taken
   * - ``eco-6``
     - as ``eco-3``, clock copies at the driver's size, those that drive
       buffers beside their parent's driver (scratch build, own checks
       only)
     - not read
     - not read
     - not read
     - the route closed
     - 0 (route)
     - not read; skew 0.390 ns, taps 26 ps late, not taken
   * - ``eco-7``
     - as ``eco-6``, with the copies that drive flops one size up (scratch
       build, own checks only)
     - not read
     - not read
     - not read
     - the route closed
     - 0 (route)
     - not read; skew 0.388 ns, taps 24 ps late, not taken

In the ``release`` rows the figures are partition / top.

Records
-------

* ``2026-12-25-beam-place.rst``: the partition's first placement, and the
  placement region for the products that was tried and dropped.
* ``2026-12-25-beam-route.rst``: the partition from placement to sign-off.
* ``2026-12-25-beam-signoff.rst``: the partition's sign-off.
* ``2026-12-25-top-route.rst``: the H-tree, the top's routing and its
  sign-off run.
* ``2026-12-25-release.rst``: ``make signoff`` on a clean checkout, the
  top's DRC in tiles, the Liberty of flat timing, the top's repair against
  partitions at their budgets, and the partition's congestion at global
  route.
* ``2026-12-26-beam-corridor.rst``: the partition's floorplan redrawn from
  its data flow, the trials and the result.
* ``2026-12-26-release.rst``: closure of the layout's open faults and
  release 1.0 (runs ``release-3`` to ``release-5`` and the checks beside
  them).
* ``2026-12-26-top-hold-share.rst``: the top's hold-cell share, its
  causes, twelve trial layouts and release 1.1 (runs ``release-6`` and
  ``release-7``).
* ``2026-12-26-hold-cells.rst``: the hold cells of both levels at their
  causes, the trials and release 1.2 (runs ``release-8`` to
  ``release-10``), with the extra-rule runs on its GDS.
* ``2026-12-26-release-1.3.rst``: the top's clock balanced on delays that
  agree with extraction, the partition's corridor held by its port
  registers, the wire off the tracks, the top's latch-up windows and
  release 1.3 (runs ``release-11`` and ``release-12``).
* ``2026-12-25-bench-verilator.rst``: the reset runs that failed in
  Verilator only.
* ``2026-12-27-release-1.4-eco.rst``: the calibration offsets, their tests,
  the ECO on release 1.3's routed top and its route, the sign-off of the
  ECO top, and release 1.3's latch-up verdict (runs ``eco-held``,
  ``eco-1`` to ``eco-7``, ``eco-3-record``, ``release-13``,
  ``eco-extra-drc-1``, ``top-extra-drc-9``).
