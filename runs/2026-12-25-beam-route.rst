Partition from placement to sign-off
====================================

Run ``beam-route``: ``make dpm_beam-final dpm_beam-views`` on commit
30a9508's RTL, then ``signoff run signoff/dpm_beam.toml -j 8``.

Congestion. The SRAMs block Metal4 over nearly their whole area (71 um of
784 um free, in gaps too narrow for a wire), so about 540 nets that cross
the upper SRAM row pass through the west strip, the column channel and the
east strip. The platform's 5% cut on every layer made those passes
overflow, and the platform's tracks miss the cells' grid. With tracks on
the cell grid (0.48 x 0.42 um), full capacity on Metal2 and Metal4 and cuts
of 0.25 on Metal3 and 0.1 on Metal5, a trial global route had no overflow::

  trk     Total  2305950  307320  13.33%   1 /  3 / 908
  a1      Total  2011506  309440  15.38%   0 /  0 /   0

Clock tree. 3,224 sinks (registers and the five SRAMs) on 567 buffers in 9
levels, fanout 8 at most, latency 1.40 to 1.53 ns, skew 134 ps.

Timing. Setup read -0.95 ns at global route, because the placer does not
know that the SRAM rows cannot be crossed on Metal4. Repair on the routed
database with extracted parasitics closed it::

  Routed: setup slack -0.421, total -2.602, hold slack 0.004
  Round 3 kept: setup slack 0.245, total 0.000, hold slack 0.140

The flow extracts at nominal RC, so the routed repair keeps a setup margin
of 0.35 ns; without it sign-off read -0.25 ns where the flow read +0.11.

Sign-off. The whole run took 146 minutes, 8,796 s of them in DRC with the
kit's extra rules::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed, 8796 s
  PASS  lvs          11 of 11 items passed
  FAIL  structure    5 of 6 items passed
        fail unread_input: cfg_gates[9]
  FAIL  mutants      22 of 30 caught (at least 26)
  ERROR record       runs/signoff.csv has no row for dpm_beam

Setup +0.075 ns, hold +0.132 ns, clock latency 1.47 ns, skew 0.151 ns, port
skew 0.087 ns, clock slew 51 ps, IR drop 0.13%, power 51.9 mW. The unread
``cfg_gates[9]`` is listed under ``[[allow]]``: the partition keeps G - 1 in
nine bits, which bit 9 does not change for G from 16 to 512. The mutant
shortfall was closed by the bench's later runs (26 or more of 30 at both
levels, in the CI run of the bench). Later whole runs leave out the kit's
extra DRC rules, which passed here but took over two hours on one core.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - global route, before the track and layer changes
     - not read
     - not read
     - not read
     - 568 edges
   * - after the tree and repair
     - +0.33
     - 0
     - +0.10
     - not run
   * - global route
     - -0.95
     - not read
     - +0.10
     - 2 edges, 0 after repair
   * - routed, before repair
     - -0.42
     - -2.60
     - +0.004
     - 0
   * - routed, after repair
     - +0.27
     - 0
     - +0.14
     - 0
   * - sign-off
     - +0.075
     - 0
     - +0.132
     - 0
