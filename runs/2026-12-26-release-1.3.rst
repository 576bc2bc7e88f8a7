Clock balance, corridor and latch-up (release 1.3)
==================================================

Release 1.2 (run ``release-10``) signed off with three figures that had
moved the wrong way: the top's registers sat 103 ps after the partitions'
at the slow corner (limit 150 ps), the skew over all registers had grown to
0.508 ns, and the partition's global route asked for 133% at its corridor.
The top also had no latch-up verdict. This record finds the causes, gives
the trials and the figures of release 1.3 against ``release-10``.

The top's clock
---------------

Where the error was
~~~~~~~~~~~~~~~~~~~

On the H-tree stage's database of ``release-10`` we read the clock arrival
at every node of the trunk, once on the flow's estimate and once on the
routed database with its extraction:

.. list-table:: Slow corner, ``release-10`` (ns)
   :header-rows: 1

   * - Node
     - Estimate
     - Routed
   * - trunk buffer input (end of 925 um on TopMetal1)
     - 0.235
     - 0.163
   * - centre buffer input
     - 0.506
     - 0.325
   * - arm buffer input (end of about 1 mm on Metal5)
     - 0.847
     - 0.604
   * - partition clock pin
     - 1.181
     - 0.919

The flow priced every clock net with the platform's one generic clock wire
(2.5 ohm/um), where the trunk runs on TopMetal1 and the arms on Metal5. The
router's layer settings for those nets were not read by the estimate. The
stated reason of release 1.2, that the estimate now priced vias as
extraction does, accounts for none of this.

Most of the 0.26 ns (0.22 ns) lay on the trunk and the centre buffer, which
the top's registers share, so it cancelled in the offset. The arms added
0.046 ns that only the partitions see. Two effects found below set the
partitions later still against the top: their mean was taken as the middle
of their view's extremes, 0.03 ns above their registers' mean, and the
top's register trees read 0.03 to 0.05 ns later routed than estimated.
Together they put the top 0.10 ns late.

Fixes
~~~~~

Estimates from the extraction rules (1c1f7fb, 88da646)
  From the tree stage on, the top's estimates come from the extraction
  rules, which price each net on the layers it will take
  (``tools/estimate_rules.tcl``). On the same database the taps then read
  0.961 ns against 0.931 to 0.942 ns routed.

The partitions' mean register arrival (88da646)
  The balance took a partition's mean as the middle of the earliest and
  latest insertion delay in its timing view. The registers' mean lies
  0.024 ns below that middle at the slow corner and 0.008 ns at the fast
  one. The partition's abstract stage now writes both beside the views
  (``dpm_beam_<corner>.clock``) and the balance reads the mean.

Both corners at once (88da646)
  The partitions' clock path holds the arm wire from the centre, whose
  delay is about the same at both corners, and the top's branches are
  padded with buffers, which are 2.4 times slower at the slow corner than
  at the fast one. A top balanced at the slow corner alone therefore came
  out early at the fast corner (trial ``top-forecast``: +43 ps slow,
  -51 ps fast). Each branch is now padded until its offsets at the two
  corners sum to about zero, and the arms run at four times Metal5's width
  (trial ``top-ndr``), which brought the two corners' offsets from 0.10 to
  0.076 ns apart on the routed layout.

A balance stage on the routed layout (1c1f7fb, 88da646)
  After detailed routing the top is extracted, and whole pads are added to
  early branches or taken from late ones until the top's mean less the
  partitions', summed over the corners, is nearest -0.02 ns
  (``CLOCK_OFFSET_AIM``). The aim is below zero because flat over both
  levels the partitions' registers arrive about 0.010 ns earlier at each
  corner than their views and mean give (trials ``top-ndr`` and
  ``top-routed-balance``). The edited nets are routed again in place before
  the routed repair. In this layout it added four pads.

The tree stage's hold repair had carried an allowance of 0.07 ns for the
late taps (``TAP_ESTIMATE_MARGIN``, db688a9). With the estimate right it is
gone.

Trials
~~~~~~

Each trial is the top routed from the placement of ``release-10`` on the
partition views of ``release-10``, with ``make check-clock``, the hold
share and the sign-off command's timing checks. The offset is the top's
mean late arrival less the partitions' over all registers and SRAM clock
pins, as ``make check-clock`` reads it.

.. list-table:: Top trials (check-clock figures, ns)
   :header-rows: 1

   * - Trial
     - Change
     - Offset slow, fast
     - Skew slow
     - Top hold share
     - Hold, sign-off
   * - ``release-10``
     - as released
     - +0.103, -0.026
     - 0.508
     - 4.63%
     - +0.086
   * - ``top-forecast``
     - estimates from the rules, no tap allowance
     - +0.043, -0.051
     - 0.309
     - 3.53%
     - +0.035
   * - ``top-dual``
     - and each branch balanced over both corners
     - +0.122, -0.014
     - 0.446
     - 4.72%
     - +0.065
   * - ``top-dual-buf4``
     - the same with ``sg13g2_buf_4`` pads
     - +0.127, -0.017
     - 0.477
     - 4.85%
     - +0.073
   * - ``top-mean``
     - partitions' mean register arrival, a first routed balance branch by
       branch
     - +0.095, -0.027
     - 0.361
     - 4.84%
     - +0.051
   * - ``top-ndr``
     - arms at four times Metal5's width
     - +0.064, -0.027
     - 0.335
     - 4.03%
     - +0.079
   * - ``top-coarse``
     - a delay cell as first pad of each branch
     - +0.053, -0.030
     - 0.508
     - 4.53%
     - +0.067
   * - ``top-routed-balance``
     - routed balance on the top's mean
     - +0.053, -0.032
     - 0.335
     - 4.00%
     - +0.074

``top-dual`` and ``top-mean`` show what the estimate still missed: the
routed layout read the top's groups 0.055 ns later at the slow corner and
0.036 ns later at the fast one than the tree stage did, so a balance on the
estimate alone leaves the top late. The branch-by-branch routed balance of
``top-mean`` padded two large groups and moved the mean the wrong way;
the routed balance now aims at the mean. The delay cell of ``top-coarse``
changes less between the corners than a buffer does, but its gates' branches
came out 0.3 ns late and the skew grew, so it was dropped.

Release 1.3's top, on the partition of the next section, came out at:

.. list-table:: Release 1.3, clock of the top (ns)
   :header-rows: 1

   * - Figure
     - Tree stage, estimate
     - Routed, the balance's reading
     - ``make check-clock``
   * - Taps, slow
     - 0.891 to 0.893
     - 0.915 to 0.926
     - 0.958 to 0.969
   * - Partitions' mean, slow
     - 2.315
     - 2.343
     - 2.455
   * - Top's mean less partitions', slow
     - -0.009
     - 0.000
     - +0.006
   * - Taps, fast
     - 0.427 to 0.430
     - 0.412 to 0.423
     - 0.432 to 0.443
   * - Partitions' mean, fast
     - 1.067
     - 1.056
     - 1.106
   * - Top's mean less partitions', fast
     - -0.025
     - -0.025
     - -0.023
   * - Skew over all registers, slow and fast
     - 
     - 
     - 0.309, 0.155
   * - Insertion delay, slow and fast
     - 
     - 
     - 2.570, 1.166
   * - Tap spread
     - 
     - 
     - 0.011 at both corners

The tree stage and the balance read each level's mean midway between early
and late. ``make check-clock`` reads the late arrival, which carries the 5%
derate, so its arrivals run about 5% higher; over the same registers, and
at nominal delay, it reads the taps and the partitions' mean within 0.01 ns
of the balance. What the tree is balanced on thus reads the taps and the
partitions' mean within 0.034 ns of the routed layout at the slow corner
and 0.011 ns at the fast one. On sign-off's parasitics, whose capacitance
is the nominal times 1.12 at the slow corner and 0.88 at the fast one, the
top's mean lies 0.032 ns (slow) and 0.041 ns (fast) before the
partitions'. Flat timing reads the same, -0.035 and -0.043 ns, midway
between early and late.

Flat timing had quoted this offset from a different set of registers: in
``func`` the APB registers behind the clock mux see ``apb_clk`` only, and
their early arrival pulled the top's mean down by 0.03 ns (-0.066 and
-0.056 ns in ``release-11`` before the fix, bc501c9). It now takes the
registers that ``clk`` reaches, as the clock check does.

The partition's corridor
------------------------

The corridor between S2 and S3 must hold logic, since a plain channel of
40 um or more is not allowed, while about 400 wires cross it. In release
1.2 the 66 sample operand registers of the products held it. At the
corridor's north-east corner the route guides of ``release-10`` held 183
nets, 76 of them the readout beat on its way from the FIFO's read
multiplexer to the port registers at the readout pins. The operand
registers added their own inputs and outputs there.

Run ``beam-corridor-ports`` tried seven holdings at global route, each a
whole partition flow (the table is in ``flow/floorplan.rst``). The readout
port registers, which sit on the beat's path and add no crossing wire,
gave the least, 117% (119% in the released layout, whose output ports keep
their nets' names). Opening a second passage by moving both SRAM columns
36 um in from the east edge gave 137% and 119%. No holding reached the
114% of release 1.1, so ``signoff/pending`` keeps the row with the best
figure. After the release, trial ``beam-pin-span`` spread the readout pins
over 700 um of the east edge instead of 560 um: 118%, with one readout
register driving 306 fF against the limit of 300 fF, so it was not taken.

With the port registers in the corridor each readout port gets a buffer at
its pin. The first trial of it left 14 ports without one, which sign-off's
``port_buffers`` check failed, and the next gave the new output net the
port's name while the register's net kept it, which the scan shift
simulation caught as unknown values at every scan output. Both are fixed in
``flow/scripts/port_buffers.tcl``.

Wire off the tracks
~~~~~~~~~~~~~~~~~~~

The router's log of ``release-10`` put 27.1% of the partition's wire off
its tracks and 26.0% of the top's (DRT-9921). We compared each routed
segment in the DEF with the tracks it names:

* the partition's tracks lie on the cells' grid (0.48 um across, 0.42 um
  along the rows, from the origin; the rows start on both). Its Metal2 and
  Metal3 wire lies on the tracks, while 96% of the Metal4 wire and the
  Metal5 jogs lie between them;
* the top uses the platform's tracks, whose pitches are transposed against
  the LEF (0.42 um on the vertical layers, 0.48 um on the horizontal ones).
  Its off-track wire was on Metal5, 96% of it.

In both logs the first global route overflowed by 10,000 to 13,000 tracks,
and the router then routed the upper layers off the tracks at the least
pitch their rules allow (GRT-9013). The off-track wire is that packing, not
a grid that misses the pins. The released partition still packs (25.6%);
the released top's first routes overflowed by less and did not, and 0.1%
of its wire lies off the tracks. How the global router's figure of what
detailed routing can fill counts the packed pitch was not determined.

After the release, trial ``top-tracks`` gave the top the partition's
tracks, on the cells' grid. Its first global routes then overflowed enough
for the packing (GRT-9013): 122% at the tightest area, 29.4% of the wire
off the tracks, and setup +0.435 ns in sign-off's timing checks against
+0.898 ns. The platform's tracks stay.

The top's own global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

``release-10`` asked for 137% at the spine crossing, (1701.0, 1839.6) to
(1726.2, 1864.8) um, on 0.6% of the die. Release 1.3 asks for up to 118%, at (1638.0, 1713.6) to (1663.2, 1738.8) um, on
0.6% of the die.

Latch-up verdict of the top
---------------------------

The command's extra-rule run of the top (a scratch configuration with
patience 60 and its own ``--out``) was started on the GDS of release 1.2 at
the start of the session, alone for its first half hour, while its main
parts took most of the memory (run ``top-extra-drc-7``). This time it
ended::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  KLayout DRC run for maximum ruleSet completed in 10299.81 seconds
  PASS  drc          3 of 3 items passed, 10904 s
        note: black boxes, not checked inside: dpm_beam (passed in build/signoff/dpm_beam/report.json)

The latch-up part took 2 h 52 min on one core, longer than the 2 h 40 min
and three hours after which earlier runs had been stopped. The command
therefore serves this die, and the top of release 1.2 has its verdict. The
partitions inside are black boxes to it and rest on the partition's own
run (``beam-extra-drc-4``).

While that run was unfinished, a stand-in was written (aa7b72a to
762fb17): the kit's latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1), run by
KLayout from the kit's deck on 149 windows of the top's GDS that covered
the spine and a 25 um band inside every partition edge, four at a time. It
found no marker on the GDS of release 1.2 (57 min) nor on that of release
1.3 (60 min), and failed on a window with one over-long abutted substrate
tie (LU.c1). With the command's verdict in, it was taken out of the project
again (9692d4b), since the project's own checks cover only what the
command does not.

On the GDS of release 1.3 the command's runs of both levels were started
during this release, the partition's at 21:43 (``beam-extra-drc-5``) and
the top's at 22:27 (``top-extra-drc-8``). The partition's passed, the
latch-up part in 10,607 s::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  PASS  drc          3 of 3 items passed, 10810 s

The top's main and extra parts but the latch-up part found no marker. Its
latch-up part had run 2 h 10 min when the work was landed, against 2 h
52 min on release 1.2, so the top of release 1.3 has no extra-rule verdict.

Release 1.3
-----------

``make signoff SIGNOFF_RUN_ARGS=--record`` on the layouts of 0888687
(run ``release-11``) renewed ``runs/signoff.csv``, committed as 10c29a2.
``make signoff SIGNOFF_RUN_ARGS=--release`` on a clean checkout of 10c29a2,
with the lock compared, is run ``release-12``. It rebuilt both levels from
the RTL into the same DEF files as ``release-11`` (partition ``555090f8``,
top ``e0700755``), and ended::

  SIGNOFF PASS dpm_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dpm_top: 31 passed; not applicable: frozen, rebuilt, faults

with every own check and the four flat timing runs passing
(``runs/excerpts/release-12-signoff.txt``, ``release-12-htree.txt``).

``make handoff``, ``make check-view-timing``, ``make check-flat-timing-kit``
and ``make check-antenna-strict`` (no marker, 1,795 s) ran on the layouts
of ``release-11``, which are those of ``release-12``, and passed.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - ``release-10``
     - ``release-12``
   * - Setup, sign-off, partition / top
     - +0.454 / +0.661 ns
     - +1.181 / +0.898 ns
   * - Hold, sign-off, partition / top
     - +0.056 / +0.086 ns
     - +0.063 / +0.082 ns
   * - Flat timing, setup / hold
     - +0.454 / +0.056 ns
     - +0.775 / +0.063 ns
   * - Flat timing with the kit's Liberty, setup / hold
     - +0.271 / +0.034 ns
     - +0.581 / +0.043 ns
   * - Least top input hold, ideal edge (view timing)
     - +0.056 ns
     - +0.035 ns (scan shift), +0.047 ns (func)
   * - Hold cells, partition
     - 786, 10,652 um2, 2.93%
     - 503, 6,590 um2, 1.85%
   * - Hold cells, top
     - 1,988, 23,662 um2, 4.63%
     - 1,511, 14,165 um2, 2.83%
   * - Hold cells, four partitions and the top
     - 66,270 um2
     - 40,525 um2
   * - Routed repair, hold ends, partition / top
     - 14 / 356
     - 18 / 134
   * - Cell area, partition / top
     - 363,123 / 510,917 um2
     - 356,891 / 501,270 um2
   * - Power (``power_mw``), partition / top
     - 50.38 / 219.26 mW
     - 50.05 / 217.40 mW
   * - Power of hold cells, four partitions and the top
     - 1.30 mW
     - 1.05 mW
   * - Power of clock-tree cells, four partitions and the top
     - 14.10 mW
     - 13.17 mW
   * - Offset of mean clock arrivals, slow / fast (check-clock)
     - +0.103 / -0.026 ns
     - +0.006 / -0.023 ns
   * - Skew over all registers, slow / fast
     - 0.508 / 0.212 ns
     - 0.309 / 0.155 ns
   * - Insertion delay, slow / fast
     - 3.106 / 1.352 ns
     - 2.570 / 1.166 ns
   * - Tap spread
     - 14 ps
     - 11 ps
   * - Static IR drop, partition / top
     - 0.139% / 0.086%
     - 0.082% / 0.084%
   * - Global route, tightest area, partition / top
     - 133% / 137%
     - 119% / 118%

The power figures by kind of cell come from sign-off's instance power
report; the four partitions count four times the partition's. The
partition's power fell with its hold cells and the shorter readout nets,
the top's with fewer pads on its branches and fewer hold cells.

What was not met or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's global route asks for 119%, over the 114% of release
  1.1 (``signoff/pending``).
* The top of release 1.3 has no verdict under the kit's extra rules: its
  latch-up part was still running at landing.
* The aim of the routed balance (-0.02 ns) is a figure read off trials,
  not derived.
* The top keeps the platform's routing tracks, whose pitches are
  transposed against the LEF's; the partition's tracks gave the top a
  worse route (trial ``top-tracks``).
