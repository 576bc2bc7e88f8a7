QUIVER-DPM integration notes
============================

``dpm_top`` is handed to chip integration as a hard block: a 3,719.52 um
square, routed from Metal1 to TopMetal2, with the four ``dpm_beam``
partitions and their 20 SRAMs inside. ``make handoff`` writes its views to
``build/handoff/dpm_top`` and the partition's to ``build/handoff/dpm_beam``
(the partition's are needed only to rebuild or retime the top). What the
ports do is specified in the interface specification (*QUIVER-DPM
interface*), and the figures below come from run ``release-12``, a clean
checkout of commit 10c29a2.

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
     - the routed netlist for LVS: every cell of the layout, filler and
       antenna cells included, with its ``VDD`` and ``VSS`` pins on the
       block's supply nets, which are ports; the partitions are
       ``dpm_beam`` instances, whose own netlist for LVS is
       ``dpm_beam_lvs.v`` in the partition's hand-off, with the SRAMs'
       ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!`` on ``VSS``
   * - ``dpm_top_func_slow.sdc``, ``dpm_top_shift_fast.sdc`` and the others
     - the block's constraints, one file for each mode and corner, as plain
       SDC: no sourced file, no inner pin, and every port delay a number
       counted from the clock edge at ``clk`` or ``apb_clk``

The partition's hand-off also holds ``dpm_beam_slow.clock`` and the others:
the clock insertion at its registers and SRAMs at each corner, earliest and
latest as in its timing model's clock tree paths, and the mean, which lies
0.024 ns (slow) and 0.008 ns (fast) below the middle of the two. The top's
balance reads the mean from these files.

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

The block's static IR drop is 0.086% with ideal supplies on its TopMetal2
pins, and each partition's own is 0.139%, against budgets of 1% and 2% of
the 3% allowed per rail. Together the two levels drop under 0.23%. The
workload run draws 219.3 mW at the typical corner, 50.4 mW of it in each
partition.

Neither the top nor the partitions hold fill. The kit's density rules ask
for at least 35% of Activ and of each metal over the whole die and 25% in
every window of 800 um, which takes Activ and gate poly fill as well as
metal, so the chip's own fill has to cover the block, and the chip's density
run with it. On the top of ``release-5``, which held the flow's metal fill
over the spine, the density rules found the global densities of Activ and of
Metal1 to Metal5 under 35%, and Metal1 under 25% in 46 windows (run
``top-density``). The timing views and parasitics leave fill out. Fill added
up to 18% to the capacitance of a long net at the top, so the top's repairs
keep 25% of capacitance in hand. The main DRC rules pass without a marker at both levels. The kit's extra rules
are left out of both sign-off configurations, as the command's release bar
allows at this size. On the top of ``release-2`` a scratch run of them gave
no counted marker in three hours. On the released layouts, every part of
the top's run but one latch-up rule, and the main, wells and back-end parts
of the partition's, found no marker; those two parts had not finished after
two to three hours on one core, so neither level has an extra-rule verdict
(``runs/README.rst``).

Antennas across a partition's edge are seen neither by sign-off nor by the
kit's antenna deck, which credits a diode joined only through a higher
metal. ``make check-antenna-strict`` runs a stricter copy of the deck on the
top's GDS: it finds no marker on the released top. The partition's abstract carries, for each pin, the gate
area of its loads and the diffusion area of its driver on the layer through
which the partition joins them; only the unused input ``cfg_gates[9]`` has
neither. A top wire on a lower metal still meets neither until the
partition's higher metal is made, so the top keeps its diodes beside the
partition pins and beside the gates that partitions drive.

Clocks and timing
-----------------

The core clock runs from the ``clk`` pin through the block's H-tree to
every register. Its insertion delay is 2.57 ns at the slow corner and
1.17 ns at the fast corner, with 0.31 and 0.16 ns of skew over both levels
(late arrivals, ``make check-clock``). Port budgets count from the mean
clock arrival at the registers, midway between early and late: 2.34 ns at
the slow corner and 1.03 ns at the fast one, the register nearest it being
reached between 2.23 and 2.46 ns, and between 0.98 and 1.08 ns. A
chip-level clock that reaches ``clk`` at time T
thus sees each port timed from T plus that arrival, and the hand-off SDC has
it folded into its numbers (*Port budgets*, *From a budget to an SDC line*).

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay, max / min (ns)
   * - ``lane_data``, ``lane_tag``, ``lane_valid``, ``lane_ready``
     - ``clk``
     - 6.3 / -0.05 at inputs, 0.0 at outputs
   * - ``mom_data``, ``mom_valid``, ``mom_ready``
     - ``clk``
     - 4.4 / -0.05 at inputs, 0.0 at outputs
   * - APB data and control
     - ``apb_clk``
     - 8.0 / -0.05 at inputs, 0.0 at outputs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.88 / -0.05 at inputs, 0.0 at outputs, idle in ``func``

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
views of ``release-12`` (``make handoff`` on the same layouts), all eight
runs pass (slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner, inputs
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
   * - ``func`` slow, ideal
     - 1.042 (``scan_en``)
     - 0.812 (``lane_ready[3]``)
     - 0.184 (``lane_data[134]``)
     - 0.266 (``mom_data[30]``)
   * - ``func`` slow, buffer
     - 1.002 (``scan_en``)
     - 0.812 (``lane_ready[3]``)
     - 0.411 (``scan_in[1]``)
     - 0.266 (``mom_data[30]``)
   * - ``func`` fast, ideal
     - 2.540 (``lane_data[8]``)
     - 2.076 (``lane_ready[3]``)
     - 0.047 (``lane_data[219]``)
     - 0.105 (``mom_data[30]``)
   * - ``func`` fast, buffer
     - 2.440 (``lane_tag[42]``)
     - 2.076 (``lane_ready[3]``)
     - 0.131 (``lane_data[62]``)
     - 0.105 (``mom_data[30]``)
   * - ``shift`` slow, ideal
     - 20.082 (``scan_in[8]``)
     - 19.160 (``scan_out[5]``)
     - 0.183 (``lane_data[134]``)
     - 0.267 (``mom_data[30]``)
   * - ``shift`` slow, buffer
     - 19.756 (``scan_in[8]``)
     - 19.160 (``scan_out[5]``)
     - 0.381 (``apb_paddr[11]``)
     - 0.267 (``mom_data[30]``)
   * - ``shift`` fast, ideal
     - 22.245 (``scan_in[8]``)
     - 21.805 (``scan_out[5]``)
     - 0.035 (``apb_paddr[11]``)
     - 0.105 (``mom_data[30]``)
   * - ``shift`` fast, buffer
     - 22.124 (``scan_in[8]``)
     - 21.805 (``scan_out[5]``)
     - 0.093 (``apb_pwdata[31]``)
     - 0.105 (``mom_data[30]``)

The least margin is hold at the fast corner with an ideal edge: 0.047 ns at
the lane inputs in functional mode and 0.035 ns at ``apb_paddr[11]`` in
scan shift. The top's minimum input delays keep 0.05 ns for an ideal edge,
so a chip-level driver of any strength is covered. The least setup is at
``lane_ready[3]`` and at ``scan_en``, on its way into the partitions, at
the slow corner.

What the views do not show:

* The bounds of one core period without clock latency, on both resets and
  on the crossings between the clocks, do not survive in a model whose arcs
  hold the clock latency. On the views of ``release-7`` they read 7.0 ns of
  slack on ``rst_n`` at the slow corner where the block's netlist read
  4.9 ns, and 0.55 ns too much on ``apb_rst_n``. Of the crossings only those from ``scan_en`` into
  the APB registers start at a port, and ``scan_en`` has a worse path into
  the partitions. Hold the resets to their bound as the budget table gives
  it, not to the model's slack.
* A port delay given as a plain number loses the common-path credit between
  the reference register and a launching register, so the outputs of
  ``release-7`` read up to 0.22 ns (slow) and 0.10 ns (fast) less slack
  than the block's own constraints give.
* The models time ``func`` and ``shift`` apart: with the ``func`` model in
  ``shift`` the 156 checks at the 78 APB ports have no clock.

Calibration offsets (release 1.4)
---------------------------------

Release 1.4 adds two registers per beam to the APB map, by a functional ECO
on the routed top of release 1.3. The partitions, the pins and the outline
do not change. ``make eco`` builds the ECO top from the release's database
into ``build/eco``, and ``make eco-handoff`` writes its views to
``build/eco/handoff``, apart from those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x180 + 0x10 b
     - ``ZDR_OFFSET``
     - RW
     - 0
     - 15:0 ZDR calibration offset of beam b, signed, 0.01 dB
   * - 0x184 + 0x10 b
     - ``PHIDP_OFFSET``
     - RW
     - 0
     - 15:0 PhiDP calibration offset of beam b, signed, 360/65536 degrees

Bits 31:16 read 0, every value is legal, and 0x188 and 0x18C + 0x10 b stay
unmapped. The offsets are taken per beam with ``NOISE_H``, ``NOISE_V`` and
``SNR_THRESHOLD``, under the same rule for when a write takes effect. ZDR
leaves as ZDR less its offset, saturated to -32767 .. +32767, and PhiDP as
PhiDP less its offset, folded into -90 .. +90 degrees; a weak gate still
carries 0x8000 in all six fields. With both offsets at 0 every moment word
is the same as in release 1.3. The interface specification of release 1.4
is ``doc/interface.rst`` with ``eco/test.patch`` applied
(``build/eco/src/doc/interface.rst`` after ``make eco-source``).

The ECO top's scan chains ``scan_in[3:0]`` hold 1,184 flops each (1,109 or
1,110 in release 1.3), so a shift takes 75 cycles more; the partitions'
chains are unchanged.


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
