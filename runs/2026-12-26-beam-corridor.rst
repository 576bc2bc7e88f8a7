Partition floorplan from the data flow
======================================

Run ``beam-corridor``: the partition with its new floorplan, built from the
frozen RTL to GDS and signed off, and the trials that led to it. Every
trial ran the partition from the synthesized netlist to global route (about
three minutes) in a scratch copy of the tree; those that looked right went
on to detailed routing and to sign-off's ``slack`` and ``electrical``
checks. Global-route figures are the router's own: the setup slack by its
estimate, and the tightest area and share of the die that ask for more
than detailed routing can fill (``GRT-9011`` in the log).

Cause
-----

In ``release-2`` the partition reached detailed routing at -0.95 ns. The
worst path was an SRAM read::

  u_accumulate.u_sum0.u_macro/A_DOUT[39]   7.68 ns clock to output
  rebuffer9651/X                           1.56 ns into 0.33 pF
  u_accumulate.stored[39]/D                slack -1.00 ns

``stored[39]`` sat at (515, 900) um, above the upper SRAM row, 550 um from
its pin, pulled there by its other load, the readout FIFO in the north band.
An SRAM read has about 1.5 ns after its clock-to-output, so its register has
to sit at the pin whatever else it feeds. The congestion came from the same
FIFO: its inputs are the 480 bits of two sums from the channel and its
outputs the 262 readout pins at the north-east corner, so it spread from
the channel through the 20 um gap between S2 and S3 to the pins, and about
600 wires crossed the upper row, most of them through that gap and the east
strip (135% at (806, 850) um). The crossing offers about 570 vertical tracks
on Metal2 and Metal4 in all, however the row is arranged.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12

   * - Floorplan
     - Setup at global route (ns)
     - Tightest area
     - Die above 100%
   * - ``release-2``: S2 and S3 side by side, 20 um gap
     - -0.95
     - 135%
     - 2.0%
   * - read-data registers fixed at their pins, SRAMs as before
     - +0.20
     - 134%
     - 1.7%
   * - and S2, S3 on the core's edges, a 136 um corridor between them
     - +1.22
     - 144%
     - 2.1%
   * - and a 300 um product channel
     - +0.77
     - 137%
     - 2.0%
   * - and a 30% density limit over the corridor
     - +0.95
     - 122%
     - 2.1%
   * - and a placement density of 0.40
     - +1.11
     - 120%
     - 2.2%
   * - corridor open, readout FIFO fenced in a 150 um band across the channel
     - +1.05
     - 134%
     - 1.3%
   * - band moved 60 um above the lower row, 340 um channel
     - +1.18
     - 111%
     - 0.8%
   * - same at a placement density of 0.50
     - +1.21
     - 113%
     - 0.7%
   * - S3 20 um inside the east edge for the readout wires
     - +1.12
     - 117%
     - 0.7%
   * - review findings: port registers at the pins, FIFO also in the strip
       east of S1
     - +0.15
     - 114%
     - 1.0%
   * - ``beam-corridor``: lower row on the core's edges too, FIFO in the
       pocket between S0 and S1
     - +1.02
     - 114%
     - 0.9%

The corridor alone fixed timing, since the wires that cross the upper row
run under the middle of the north band, but the FIFO then filled the
corridor and the crossing grew worse. The density limit over the corridor
was read by the placer as a full blockage: no cell at all went there, at
30% or at 60%, which left a plain channel of 136 um, so it was dropped.
Fencing the FIFO in the channel took the crossing from about 600 to about
420 wires. With the strip east of S1 in the fence the reset and scan-enable
paths to the FIFO's far corner fell to +0.15 ns, so S1 went to the east edge
as well and the fence took the pocket under the corridor instead.

Two electrical misses came out of sign-off's ``electrical`` check on the
trials, not from timing: a scan-out net of 306 fF and a scan-in net of
324 fF (limit 300 fF), and then a readout port net of 304 fF. Each was a
port net driven by the buffer that the flow puts on every port, which no
later repair touches, and which the placer had left beside the register
instead of at the pin. A wider load allowance in the routed repair did not
reach them. The readout port registers are now held at the readout pins,
and the scan ports have no port buffer, so their nets are repaired like
any other.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-2``
     - ``beam-corridor``
   * - Setup slack at global route
     - -0.95 ns
     - +1.02 ns
   * - Setup slack after detailed routing, before its repair
     - -0.421 ns
     - +1.072 ns
   * - Setup slack at sign-off (slow)
     - +0.075 ns
     - +0.888 ns
   * - Hold slack at sign-off (fast)
     - +0.132 ns
     - +0.094 ns
   * - Tightest global-route area
     - 135%
     - 114%
   * - Share of the die above 100%
     - 2.0%
     - 0.9%
   * - Cell area
     - 368,930 um2
     - 377,710 um2
   * - Wire length
     - 2.38 m
     - 1.98 m

The routed repair no longer repairs setup: it only pads hold, from -0.141 ns
on one scan hop to +0.117 ns. The global route still asks for up to 114%
at the corridor's west mouth. That misses the aim of no area over 100%; the
cause is the corridor's width, which two SRAMs of 784.48 um in a core of
1,705.44 um leave at 136 um, with about 420 wires to cross it.

Sign-off of ``dpm_beam`` in the working tree passed every check but
``record``, whose figures were those of ``release-2``.
