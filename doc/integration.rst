QUIVER-DPM integration notes
============================

``dpm_top`` is handed to chip integration as a hard block: a 3,719.52 um
square, routed from Metal1 to TopMetal2, with the four ``dpm_beam``
partitions and their 20 SRAMs inside. ``make handoff`` writes its views to
``build/handoff/dpm_top`` and the partition's to ``build/handoff/dpm_beam``
(the partition's are needed only to rebuild or retime the top). What the
ports do is specified in the interface specification (*QUIVER-DPM
interface*), and the figures below come from run ``release-2``.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dpm_top.gds``
     - the whole layout, partitions and the kit's SRAM layouts merged, top
       cell ``dpm_top``
   * - ``dpm_top.lef``
     - abstract with pins, antenna areas, and obstructions on every layer
       that the block uses
   * - ``dpm_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the routed block, one corner each (slow 1.08 V
       125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), each written in a
       session with that corner alone
   * - ``dpm_top_slow.spef`` and the others
     - the block's own parasitics, as the timing models saw them
   * - ``dpm_top.v``
     - the routed netlist, with the partitions as ``dpm_beam`` instances
   * - ``dpm_top_func.sdc``, ``dpm_top_shift.sdc``
     - the block's constraints of both modes as plain SDC, with every port
       delay resolved against a register clock pin of the built tree

The timing models are written without the port drivers that the block's
own constraints assume (``sg13g2_buf_4``), since the level above drives the
ports itself. With ideal input slews the model reads -0.03 ns of hold at
the fast corner from ``lane_data`` and ``lane_tag`` into the lane input
registers; with the specified driver it reads +0.05 ns. The lane drivers
therefore need a slew no sharper than a ``sg13g2_buf_4``'s at the pin, or
0.03 ns of extra hold margin outside. The models and their SPEF come from
the kit's single, nominal RC rules, while sign-off scales them by 1.12 and
0.88 at the slow and fast corners.

Placement and power
-------------------

Pins sit on the edges that the plan gives: lanes on the west edge, the
moment stream on the east, APB on the north, and ``clk``, the resets and
the test ports on the south, ``clk`` at 1,859.76 um from the south-west
corner. Supplies ``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 4 um
wide, over the whole die, which the chip's grid joins from above or at the
block's edges. No TopMetal2 line of the block is wider than 5 um, so the
kit's spacing rule for wide TopMetal2 lines does not bind against it.

The block's static IR drop is 0.069% with ideal supplies on its TopMetal2
pins, and each partition's own is 0.126%, against budgets of 1% and 2% of
the 3% allowed per rail. Together the two levels drop under 0.2%. The workload run draws 224.5 mW at the
typical corner, 51.8 mW of it in each partition.

The block holds no metal fill. The kit's density rules have not been run on
it. Its main DRC rules pass without a marker at both levels. The extra
rules passed on the partition alone; on the top a run of them was stopped
unfinished and had found 14 minimum-area markers (M2.d, M3.d, M5.d), metal
islands of about 0.06 um2 at partition pins on the spine-facing edges,
which are not yet mended.

Clocks and timing
-----------------

The core clock runs from the ``clk`` pin through the block's H-tree to
every register. Its insertion delay is 2.48 ns at the slow corner and
1.09 ns at the fast corner, with 0.26 and 0.14 ns of skew over both levels.
Port budgets count from the mean clock arrival at the registers (2.35 ns
slow, 0.99 ns fast), so a chip-level clock that reaches ``clk`` at time T
sees each port timed from T plus that mean.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay, max / min (ns)
   * - ``lane_data``, ``lane_tag``, ``lane_valid``, ``lane_ready``
     - ``clk``
     - 6.3 / 0.0
   * - ``mom_data``, ``mom_valid``, ``mom_ready``
     - ``clk``
     - 4.4 / 0.0
   * - APB data and control
     - ``apb_clk``
     - 8.0 / 0.0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.88 / 0.0, idle in ``func``

``apb_clk`` is asynchronous to ``clk`` and reaches its registers through the
clock mux and a small tree of its own. Both
resets assert asynchronously and are bounded at one core period to their
synchronizers, with no hold check; each must stay low for at least 4
``apb_clk`` cycles with both clocks running.

Test
----

``test_mode`` high puts the APB domain on ``clk`` through the block's
clock mux and passes both resets straight through their synchronizers.
Scan then shifts at 25 MHz on the core tree (mode ``shift``) with
``scan_en`` high and both reset pins held high. There are 20 chains:
``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's own chains of 1,109 or
1,110 flops, and ``scan_in[4b+7:4b+4]`` the four chains of partition b, of
804 or 805 flops each. ``make check-scan`` shifts a random pattern through
all 20 on the routed netlists.
