Partition placement and the product channel
===========================================

Run ``beam-place``: the first placement of ``dpm_beam`` at 9.71 ns, on the
synthesized netlist of commit 82b0adf with scan flops swapped in after the
floorplan and four chains stitched after global placement.

The partition placed at +0.64 ns setup and +0.09 ns hold with ideal clocks,
at 52.9% utilization on a core of 1,702.6 x 1,704.8 um. The worst paths ran
from the SRAM read data (7.65 ns clock-to-output at the slow corner) into
the accumulate registers. A trial global route showed 599 gcell edges over
capacity by one track, all in the 20 um gap between S2 and S3 and the strip
west of S2, which carry the wires between the north band and the product
channel past the upper SRAM row.

The plan puts the products and the accumulate in the channel between the
SRAM rows. Run ``beam-place-region`` held the product and accumulate
registers there with a placement region::

  worst slack max -0.65
  tns max -27.4

and global routing overflowed over the upper SRAM row, because the
products' operands come from the input and history registers in the north
band. The region was dropped. Without it the accumulate registers still
settle in the channel beside the SRAM pins, and the products stay in the
north band. The floorplan notes record the deviation.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Global route
   * - ``beam-place``
     - +0.64
     - 0
     - 599 one-track overflows
   * - ``beam-place-region``
     - -0.65
     - -27.4
     - overflow over the upper SRAM row
