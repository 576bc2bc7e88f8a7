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
     - timing models of the routed block in ``func``, one corner each (slow
       1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), each written
       in a session with that corner alone
   * - ``dpm_top_shift_slow.lib`` and the others
     - the same for scan shift, in which the APB registers run on ``clk``
       through the clock mux; the ``func`` models time the APB ports
       against ``apb_clk`` only
   * - ``dpm_top_slow.spef`` and the others
     - the block's own parasitics, as the timing models saw them
   * - ``dpm_top.v``
     - the routed netlist, with the partitions as ``dpm_beam`` instances
   * - ``dpm_top_lvs.v``
     - the routed netlist for LVS: every cell of the layout, fill and
       antenna cells included, with its ``VDD`` and ``VSS`` pins on the
       block's supply nets, which are ports; the partitions are
       ``dpm_beam`` instances, whose own netlist for LVS is
       ``dpm_beam_lvs.v`` in the partition's hand-off, with the SRAMs'
       ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!`` on ``VSS``
   * - ``dpm_top_func_slow.sdc``, ``dpm_top_shift_fast.sdc`` and the others
     - the block's constraints, one file for each mode and corner, as plain
       SDC: no sourced file, no inner pin, and every port delay a number
       counted from the clock edge at ``clk`` or ``apb_clk``

The timing models are written without the port drivers that the block's
own constraints assume (``sg13g2_buf_4``), since the level above drives the
ports itself. The models and their SPEF come from the kit's single, nominal
RC rules, while sign-off scales them by 1.12 and 0.88 at the slow and fast
corners.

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
Port budgets count from the mean clock arrival at the registers, midway
between early and late: 2.23 ns at the slow corner and 0.95 ns at the fast
one, the register nearest it being reached between 2.12 and 2.35 ns, and
between 0.90 and 0.99 ns. A chip-level clock that reaches ``clk`` at time T
thus sees each port timed from T plus that arrival, and the hand-off SDC has
it folded into its numbers (*Port budgets*, *From a budget to an SDC line*).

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

Timing from the views
~~~~~~~~~~~~~~~~~~~~~

``make check-view-timing`` times the block as a chip integrator would, from
``dpm_top.lef``, the corner's timing model and the mode's hand-off SDC
alone, with the block as a black box in a small harness netlist and the
kit's cell Liberty for the driver. Each mode runs at the slow and the fast
corner twice: once with an ideal edge at every data input, and once with
every input behind an ``sg13g2_buf_4``; the clock pins are behind the
buffer in both runs, and every output sees 10 fF. It fails on a port that
misses setup or hold, on a port left without a check that the constraints
do not explain, and on a file that is missing or does not read. On the
views of ``release-2`` all eight runs pass (slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner, inputs
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
   * - ``func`` slow, ideal
     - 0.762 (``scan_en``)
     - 1.222 (``scan_out[8]``)
     - 0.102 (``lane_data[93]``)
     - 0.370 (``mom_data[67]``)
   * - ``func`` slow, buffer
     - 0.666 (``scan_en``)
     - 1.222
     - 0.233 (``lane_data[70]``)
     - 0.370
   * - ``func`` fast, ideal
     - 2.515 (``lane_data[35]``)
     - 2.544 (``lane_ready[0]``)
     - 0.008 (``lane_data[70]``)
     - 0.115 (``mom_data[88]``)
   * - ``func`` fast, buffer
     - 2.412 (``lane_data[54]``)
     - 2.544
     - 0.055 (``lane_data[70]``)
     - 0.115
   * - ``shift`` slow, ideal
     - 20.136 (``scan_in[14]``)
     - 19.394 (``scan_out[8]``)
     - 0.100 (``lane_data[93]``)
     - 0.350 (``apb_prdata[9]``)
   * - ``shift`` slow, buffer
     - 19.809 (``scan_in[5]``)
     - 19.394
     - 0.231 (``lane_data[70]``)
     - 0.350
   * - ``shift`` fast, ideal
     - 22.231 (``scan_in[9]``)
     - 21.890 (``scan_out[8]``)
     - 0.007 (``lane_data[70]``)
     - 0.116 (``mom_data[88]``)
   * - ``shift`` fast, buffer
     - 22.098 (``scan_in[5]``)
     - 21.890
     - 0.054 (``lane_data[70]``)
     - 0.116

The least margin is hold at the lane inputs at the fast corner: 0.008 ns
with an ideal edge and 0.055 ns behind the buffer, so the lane drivers get
no credit beyond the minimum delay of 0.0 ns. The least setup is at
``scan_en``, on its way into the partitions, at the slow corner. An earlier reading of
-0.03 ns there came from a session that chose the reference register before
it had read the parasitics, a register 0.04 ns below the mean; the hand-off
SDC takes the register nearest the mean on the extracted tree, as sign-off
does. Timed from the same plain constraints, the block's own netlist and
parasitics give the least lane holds within 2 ps and every port's hold
within 15 ps.

What the views do not show:

* The bounds of one core period without clock latency, on both resets and
  on the crossings between the clocks, do not survive in a model whose arcs
  hold the clock latency. The views read 7.0 ns of slack on ``rst_n`` at
  the slow corner where the block's netlist reads 4.9 ns, and 0.55 ns too
  much on ``apb_rst_n``. Of the crossings only those from ``scan_en`` into
  the APB registers start at a port, and ``scan_en`` has a worse path into
  the partitions. Hold the resets to their bound as the budget table gives
  it, not to the model's slack.
* A port delay given as a plain number loses the common-path credit between
  the reference register and a launching register, so the outputs read up
  to 0.22 ns (slow) and 0.10 ns (fast) less slack than the block's own
  constraints give.
* The models time ``func`` and ``shift`` apart: with the ``func`` model in
  ``shift`` the 156 checks at the 78 APB ports have no clock.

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
