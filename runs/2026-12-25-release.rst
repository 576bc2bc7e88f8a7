Sign-off from a clean checkout
==============================

Runs ``release-1`` and ``release-2``: ``make signoff SIGNOFF_RUN_ARGS=--record``
in a fresh clone with an empty ``build/``, which synthesizes and lays out
both levels, runs the sign-off command on the partition and then on the
top, and the project's own checks with flat timing. Both levels' layouts
came out identical to the working build's (same DEF checksums), and the
flow took about 6 minutes of the run; the sign-off of the partition took
about 12 minutes and that of the top about 35.

Top DRC. The kit's deck now runs partly in tiles on a die this size. An
``--only drc`` run on the routed top finished in 1,150 s with every rule
clean, the partition judged by its own run, so its pending row and the
top's record row were removed before ``release-1``
(``runs/excerpts/dpm_top-drc.txt``).

release-1 (commit a5ff67a, top's pending rows cleared in 4a49bee)
-----------------------------------------------------------------

Both levels gave SIGNOFF PASS::

  SIGNOFF PASS dpm_beam: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dpm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable because a clone outside the working tree has no
locked copy to compare with; the working tree's ``signoff lock`` passes.
Scan shift through all 20 chains, the four-state run, hold share, TopMetal2
spacing, utilization, clock measurements and flat timing in all four
sessions passed.

Flat timing had failed before this run at the slow corner, -0.150 ns on
``u_accumulate.stored[2]`` to the SRAM ``u_sum0`` pin ``A_DIN[37]`` in every
partition, where the partition's own sign-off reads +0.090 ns. Timing the
partition alone with the same files showed the cause: the check read the
kit's Liberty (revision 0.1.4), while synthesis, the flow and sign-off read
the platform's copies (0.1.3), and every cell on that path was about 2%
slower in the later one. With the platform's files flat timing reads
+0.075 ns, the partition's own worst path.

Flat timing also printed the boundary budgets, and the top's side missed
them, which the check did not then fail on:

.. list-table::
   :header-rows: 1

   * - Top's side (func)
     - Budget
     - release-1 slow
     - release-1 fast
   * - Setup used, reset into the partitions
     - 4.5 ns
     - 4.500 (over by under 1 ps)
     - 1.766
   * - Hold kept, lane words into the partitions
     - 0.25 ns
     - 0.187
     - 0.081
   * - Hold kept, readout words out of the partitions
     - 0.25 ns
     - 0.003
     - 0.002

The top's hold repair saw each partition through its timing view, with
the partition's real margin (0.36 ns and more at the fast corner), and so
added nothing on the top's side. Raising the hold uncertainty at the
capturing registers, as the flow did, padded their scan inputs as well and
still left the top's side leaning on the partition's margin.

Fix. The repair session after the clock tree now replaces each partition
view's boundary arcs, corner by corner, with the partition's budget
(``flow/dpm_top/post_cts.tcl``): outputs change 0.25 ns before the top's
mean clock arrival, inputs hold until 0.25 ns after it and set up within
4.4 ns of it. A first try that also modelled the scan pins gave the scan
ports a setup miss of -0.70 ns, because their paths start at the top's port
budget, and it kept the uncertainty at the capturing registers, which took
hold cells to 9.51% of the top's cell area. Without either, the repair
inserted 2,577 hold buffers and left hold cells at 7.38%. The flat check
now fails where a side misses its budget.

release-2 (commit 23110bb)
--------------------------

Both levels gave SIGNOFF PASS again, and every own check passed, flat timing
now with its budget failures in place::

  SIGNOFF PASS dpm_beam: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dpm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  PASS: scan shift, 27407 bits compared over 20 chains
  PASS: hold-buffer share of dpm_top         (7.38%, limit 10%)
  PASS: clock measurements                   (slow: insertion 2.480 ns, skew 0.262 ns, taps within 5 ps)
  PASS: flat timing func slow                (and func fast, shift slow, shift fast)
  make exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - Top setup / hold slack (ns)
     - +0.366 / +0.054
     - +0.317 / +0.056
   * - Top's side of the boundary, least hold kept (ns, fast)
     - 0.002
     - 0.270
   * - Top's side, most setup used (ns, slow)
     - 4.500
     - 3.862
   * - Top hold cells, share of cell area
     - 3.46%
     - 7.38%
   * - Top cell area (um2)
     - 503,748
     - 525,311
   * - Top IR drop
     - 0.063%
     - 0.069%

The partition is the same in both runs. ``runs/signoff.csv`` holds the
figures of ``release-2`` for both levels.

RTL freeze is declared with this run, at commit 23110bb; the RTL has not
changed since f20eca6, and no report of either run asked for a change. The
outline at freeze is the one this run's floorplan drew: ``dpm_beam`` 1,725.60
x 1,731.24 um (die_area_um2 2,987,428), ``dpm_top`` 3,719.52 um square
(13,834,829).

Partition congestion at global route
------------------------------------

The partition reaches detailed routing at -0.95 ns of setup slack by the
global route's estimate and is closed by the repair after detailed routing
(+0.075 ns at sign-off). Its global route starts with 23,000 tracks of
overflow and needs 25 extra passes; the tightest area, at (806, 850) um,
asks for 135% of the tracks, in the 20 um gap between the two upper sum
SRAMs through which the wires from the north band reach the product
channel. Each incremental route after a repair moves some nets round it,
and the worst of them is an SRAM read net (``u_sum0`` ``A_DOUT[39]`` to
``u_accumulate.stored[39]``), whose 0.32 pF detour the repair had not seen.

One more round of repair on the final routes left the slack at -0.93 ns,
since its own incremental route detoured again. Widening the gap to 36 um,
still a plain channel under 40 um, took the slack to -0.57 ns, but the
route then needed all 30 passes and the tightest area (137%) moved to the
east mouth of the product channel (run ``beam-grt-gap36``). Neither was
kept. The remedy is a floorplan that gives the north band's wires a wider
way into the channel than a plain channel under 40 um gives, which the
frozen outline does not leave room for.

Extra DRC rules on the top
--------------------------

Run ``top-extra-drc``: ``signoff run --only drc`` on the top of
``release-2`` from a scratch copy of the configuration with
``extra_rules = true``. The deck ran the extra rules in six parts side by
side. After three hours five had finished and one had used 182 minutes of
one core; the run was stopped there and gave no verdict. The finished parts
hold 14 markers, all minimum area (0.144 um2)::

  M2.d  1   (1995.255, 2826.875) to (1995.465, 2827.165)
  M3.d  7   e.g. (1723.535, 926.84) to (1723.825, 927.04)
  M5.d  6   e.g. (1995.40, 939.86) to (1995.69, 940.06)

Each is an island of about 0.06 um2, 2 um inside a partition's
spine-facing edge (the western partitions end at x = 1,725.60 um, the
eastern begin at 1,993.92 um), where the top's wires land on partition
pins. The partition alone passed the extra rules, so they most likely come from the
top's side of those connections. They are not mended; the release bar of
the sign-off command leaves the extra rules out at this size, and the
README lists them.
