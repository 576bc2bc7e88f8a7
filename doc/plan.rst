QUIVER-DPM plan
===============

QUIVER-DPM is the dual-polarization moment estimator of a four-beam weather
radar receiver, in IHP SG13G2 at 103 MHz (9.71 ns) at the slow corner. Each
beam has a hardened partition, ``dpm_beam``, that turns every range gate's
copolar and cross-polar samples into 40-bit sums over a dwell. At the end of
a dwell the partitions hand their sums to the top, ``dpm_top``, where one
shared moment unit turns each gate's sums into six 16-bit moments. The ports
and registers are in the interface document; this document is the
specification of what happens inside, with the floorplan and clocking.

Partition data path
-------------------

Each partition takes one word every two cycles (every four on a last pulse).
For pulse n of the dwell, with transmit polarization p (H for even n), and
for its gate, let co(n) be the copolar sample (I + jQ) and cx(n) the
cross-polar one. Samples of -32768 are clamped to -32767 at the partition's
input, in all four fields. The partition adds these terms to the sums of
(p, gate):

.. list-table::
   :header-rows: 1

   * - Sum
     - Term
     - Taken in pulses
   * - ``pco``
     - I*I + Q*Q of co(n)
     - every pulse
   * - ``pcx``
     - I*I + Q*Q of cx(n)
     - every pulse
   * - ``r2``
     - co(n) * conj(co(n-2)), as (Ia*Ib + Qa*Qb) + j(Qa*Ib - Ia*Qb)
     - n >= 2
   * - ``r1``
     - co(n) * conj(co(n-1)), the same form
     - n >= 1

In pulses 0 and 1 the old sum is taken as zero, so both polarizations start
clean without a clearing pass. A skipped lag term is zero. With a dwell of N
pulses the term counts are:

.. list-table::
   :header-rows: 1

   * - Polarization
     - ``pco``, ``pcx``
     - ``r1``
     - ``r2``
   * - H
     - cH = ceil(N/2)
     - cH - 1
     - cH - 1
   * - V
     - cV = floor(N/2)
     - cV
     - cV - 1

No count exceeds 256, and 256 x 2 x 32767^2 < 2^39, so no 40-bit sum
overflows. The sums of (p, gate) live in four 1024x64 SRAMs at address
{p, gate}, 240 of the 256 bits used, laid out as the readout beat. The
history SRAM (512x64) holds co(n-1) in bits 31:0 and co(n-2) in bits 63:32
at address gate, I in the low half of each. On the last pulse the partition
reads (p, gate), adds the last terms, reads the other polarization's sums and
queues both as one readout gate. The last pulse's sums are not written back.

``MULTIPLIERS`` of ``dpm_beam`` is 6, so the 12 products of a gate take two
cycles. The other allowed value, 4, takes three and fails the throughput
target, so it is not built.

Moment arithmetic
-----------------

The moment unit takes one readout gate (beam, gate, N, H sums, V sums) at a
time, at most one every four cycles, together with the beam's latched noise
powers nH, nV and threshold T. All of it is integer arithmetic, and the
result is bit-exact; any pipeline that computes these formulas is correct.

Log and exponential
~~~~~~~~~~~~~~~~~~~

L(x) is a base-2 logarithm with 10 fractional bits, for an integer x. For
x <= 0 it is 0, as for x = 1. For x >= 1, let e be the position of the
leading one (x >= 2^e, x < 2^(e+1)) and m the 8 bits below it:
m = floor(x * 2^(8-e)) - 256, which pads with zeros when e < 8. Then
L(x) = 1024 e + TL[m], with the table TL[m] = round(1024 log2(1 + m/256)),
m = 0 to 255 (TL[0] = 0, TL[255] = 1021). Because m is truncated,
L(x * 2^k) = L(x) + 1024 k exactly.

dB(y) turns a log value y (signed) into 0.01 dB:
dB(y) = floor((y * 19266 + 32768) / 65536), where 19266 = round(65536 x
100 x 10 log10(2) / 1024). sat(v) clamps v to -32767 to 32767.

E(y), for y < 0 with 10 fractional bits, is 2^(y/1024) in units of 1/32768:
with k = floor(y / 1024) (so k <= -1) and j = floor((y - 1024 k) / 4)
(0 to 255), E(y) = floor(TE[j] / 2^(-k)), where TE[j] = round(32768 x
2^(j/256)). E(y) is 0 when -k >= 16.

Magnitude and phase
~~~~~~~~~~~~~~~~~~~

V(x, y) is a CORDIC in vectoring mode on a complex integer (x, y) of up to 42
bits signed. It returns a magnitude R and a shift s, so that R x 2^s is
K ``|x + jy|`` with K = 1.64676, and an angle A in 16-bit binary angle units
(65536 for 360 degrees).

1. ``M = max(|x|, |y|)``. s is the smallest s >= 0 with floor(M / 2^s) < 2^20.
   x' = floor(x / 2^s), y' = floor(y / 2^s) (arithmetic shifts).
2. If x' < 0: x0 = -x', y0 = -y', z0 = 32768. Otherwise x0 = x', y0 = y',
   z0 = 0.
3. For i = 0 to 13: if y_i >= 0, x_(i+1) = x_i + floor(y_i / 2^i),
   y_(i+1) = y_i - floor(x_i / 2^i), z_(i+1) = z_i + a_i; otherwise
   x_(i+1) = x_i - floor(y_i / 2^i), y_(i+1) = y_i + floor(x_i / 2^i),
   z_(i+1) = z_i - a_i. a_i = round(65536 atan(2^-i) / (2 pi)), so
   a = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
   All z arithmetic is modulo 65536. x and y fit in 24 bits signed.
4. R = x_14, A = z_14.

The log of the magnitude is LV = L(R) + 1024 s, and LK = 737 is
round(1024 log2(K)) for the 14 iterations.

Moments
~~~~~~~

Counts: cH = ceil(N/2), cV = floor(N/2), c1 = N - 1 (the two ``r1`` counts
together), c2 = N - 2 (the two ``r2`` counts together).

Noise subtraction, in 42-bit signed arithmetic, with the floor at 1:

* PH = max(1, pco_H - cH nH), the H copolar power
* PV = max(1, pco_V - cV nV), the V copolar power
* XH = max(1, pcx_H - cH nV), the cross-polar power of H pulses, taken on
  the V receiver

The lag sums need no noise subtraction, since noise does not correlate from
pulse to pulse.

Logs: lH = L(PH) - L(cH), lV = L(PV) - L(cV), the powers per pulse, and
lP = floor((lH + lV) / 2), their geometric mean.

Magnitudes and phases, three CORDIC uses a gate:

* (R1h, s1h, A1h) = V(r1_H), (R1v, s1v, A1v) = V(r1_V)
* (R2, s2, A2) = V(r2_H + r2_V)

Doppler removal. The Doppler phase per pulse is psi = A2/2. It is known only
modulo 180 degrees. The V-pulse cross-correlation r1_V has phase psi + phi,
and the H-pulse one r1_H has phase psi - phi, where phi is PhiDP. With psi
removed, each gives an estimate of phi with a 180-degree ambiguity, and their
mean, (A1v - A1h) / 2, needs no psi at all and has a single 180-degree
ambiguity. So PhiDP is computed from the difference d = (A1v - A1h) modulo
65536, read as a signed 16-bit number, and halved. The Doppler phase also
drops out of the magnitudes, so A2 is not used.

The lag-1 correlation of the signal, from both polarizations:
l1 = L(R1h 2^s1h + R1v 2^s1v) - LK - L(c1) - lP.
The lag-2 correlation of the signal, which measures spectrum width:
l2 = min(0, L(R2) + 1024 s2 - LK - L(c2) - lP).
For a Gaussian spectrum the lag-1 correlation of the signal is the fourth
root of the lag-2 one, and rhoHV is the lag-1 cross-correlation divided by
it: lr = l1 - floor(l2 / 4).

Outputs:

.. list-table::
   :header-rows: 1

   * - Moment
     - Code
   * - power H
     - sat(dB(lH))
   * - power V
     - sat(dB(lV))
   * - ZDR
     - sat(dB(lH - lV))
   * - LDR
     - sat(dB(L(XH) - L(PH)))
   * - rhoHV
     - 32767 if lr >= 0, else min(32767, E(lr))
   * - PhiDP
     - floor(d / 2), with d as a signed 16-bit number (-16384 to 16383)

SNR threshold: the gate is weak when sat(dB(lH - L(nH))) < T, with T the
signed 16-bit threshold. A weak gate gets 0x8000 in all six moment fields.
With T = -32768 (the reset value) no gate is weak.

Example: a noise-free gate of N = 4 with co = 1000 + j0 and cx = 0 on every
pulse. Then pco_H = pco_V = 2,000,000, cH = cV = 2, r1_H = 10^6 (one term),
r1_V = 2 x 10^6 (two terms) and r2_H = r2_V = 10^6. L(2000000) = 20480 +
TL[232] = 21433, so lH = lV = 20409 and power H and V are both 6000 (60.00
dB). ZDR and PhiDP are 0, LDR is dB(0 - 21433) = -6301, and rhoHV is 32679
(0.9973, the loss of the 8-bit tables).

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Job
   * - ``dpm_lane_distributor``
     - west arm
     - per lane an input register and a skid buffer at the west pins with a
       registered ``lane_ready``, one stage to the partition pins, the pacer
       and the credit count of the partition's input queue
   * - ``dpm_apb_regs``
     - north arm
     - APB slave in the ``apb_clk`` domain, request and acknowledge
       handshake into the register file in the ``clk`` domain
   * - ``dpm_readout_arbiter``
     - centre
     - round robin over the four readout ports, one whole gate per grant,
       grants at least 4 cycles apart, credits for the output stage
   * - ``dpm_moment_unit``
     - east arm, next to the centre
     - the moment arithmetic, one gate every four cycles, with a working
       copy of each beam's noise powers and threshold
   * - ``dpm_moment_output``
     - east arm, at the east pins
     - output register and skid buffer for ``mom_valid`` and ``mom_ready``

The pacer admits one word every two cycles, and one every four from the
first word of a last pulse, so an admitted word waits in a queue only while
the readout is stalled, or behind one word that an earlier stall left there
on a lane that has stayed saturated since. The partition's input queue of 4
words covers the round trip of its credits.

Latency
-------

The bound is 30 cycles from the edge that accepts a last-pulse word at the
west pins to the edge after which its moment word is valid at the east pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Lane input register
     - 1
   * - Distributor stage to the partition pins
     - 1
   * - Partition, input register to ``rd_valid``
     - 7, 8 when a gate waits for a free SRAM slot, or 9 when an earlier
       stall of the readout left a word in the input queue of a lane that
       has stayed saturated since
   * - ``rd_valid`` register, grant, the two-cycle beat delay, capture of
       beat 1
     - 6
   * - Moment unit
     - 11
   * - Output register
     - 1
   * - Total
     - 29 at most

The figure measured by the workload is in the README.

Clocks
------

The core clock enters at the middle of the south edge. The H-tree script
(``flow/clock/htree.tcl``) places the trunk's buffers at fixed points,
mirrored about the die centre, and runs the trunk north on TopMetal1 to the
centre and east and west on Metal5 along the horizontal arm, ending in a tap
at each partition's clock pin. The top's own registers hang from the trunk
in five groups (west, east, south and north arm, and the clock gates). The
tree builder builds each group's tree, and the balance script pads each
group's root until its mean arrival meets the partitions' mean arrival,
which is the tap arrival plus the partition's internal insertion delay from
its timing view. Inside the partition the tree starts at the clock pin in
the middle of the north edge, and the SRAMs' clock pins join the register
tree.

.. list-table:: Clock figures of both levels, flat with extracted parasitics
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - Tap arrivals, u_beam0 to u_beam3 (ns)
     - within 0.1 of each other
     - 0.950 to 0.955
     - 0.414 to 0.419
   * - Insertion delay (ns)
     - 5.1
     - 2.480
     - 1.092
   * - Skew over all registers of both levels (ns)
     - 0.7
     - 0.262
     - 0.142
   * - Mean arrival, top minus partitions (ns)
     - within 0.15
     - +0.001
     - -0.029

These come from ``make check-clock`` on the layouts of run ``release-2``,
which times both levels' routed netlists flat with the flow's parasitics.

In ``shift`` mode ``test_mode`` selects ``clk`` for the APB domain through
``dpm_clock_mux``, so every chain shifts on the core tree at 25 MHz. Clock
gates take ``scan_en`` on their test input.

Resets
------

Each reset asserts asynchronously and is released through its own
synchronizer (``dpm_reset_sync``). While ``test_mode`` is high the
synchronizer passes the reset pin straight through, and the ``shift``
constraints hold both reset pins inactive, so a shifted zero never clears a
chain. The APB side sees a synchronized copy of the core reset. The two ends
of the APB handshake are cleared from the other domain only through a
synchronizer, so that a write takes effect whole or not at all. The minimum
length of each reset, 4 cycles of ``apb_clk`` (80 ns), covers the two-stage
synchronizer into the slower domain with one cycle to spare.

Test
----

Full scan, with chains kept inside one level: four chains in each partition
and four for the top's own registers. The scan ports are declared in the RTL
with outputs tied low, and the layout stitches them after a first global
placement, keeping the flops of each clock gate together and ordering them by
location. No chain ends on a synchronizer's first stage. The scan
shift simulation (``make check-scan``) shifts a random pattern through all
20 chains of the placed top, partitions included, with both resets held
inactive.

Sizes
-----

``MULTIPLIERS`` is 6, the only value that meets a gate every two cycles. The
first synthesis of each level, flat at the slow corner with every register
kept, gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Without buffers and ties
     - Registers
   * - ``dpm_beam``
     - 17,000
     - 13,583
     - 13,191
     - 3,143
   * - ``dpm_top``, own logic
     - 14,000
     - 20,236
     - 19,570
     - 4,437

The partition comes out a fifth under its estimate and the top nearly half
over it. Of the top's cells the moment unit alone takes about 13,000: the
CORDIC 4,200, the noise subtraction's 10x32 multiplies 1,550, the four
tables 1,200, the two dB scalers 730 and the per-beam working copies of
noise and threshold 320 flops. The arbiter's capture banks and the output
FIFO take most of the rest. Neither level was padded or cut to reach its
estimate; both stay well inside the sign-off bar of twice the estimate.
After scan, placement and repair the partition holds 17,725 cells, of which
2,245 are buffers and 1,546 ties.

Floorplan and power
-------------------

The outline of both levels is derived in the floorplan notes ("Floorplan",
in the flow folder), which the floorplan scripts follow. At RTL freeze the
partition's netlist holds 305,868 um2 of cells with the scan flops counted
and 1,205,887 um2 of SRAM. At 52% that gives a core of 1,705.44 x
1,708.56 um on the site grid (51.9% as drawn) and, with the ring around it,
the outline below. The top's die is square, twice the partition plus the
spine, with spine arms about 260 um wide.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - die_area_um2
   * - ``dpm_beam``
     - 1,725.60 x 1,731.24
     - 2,987,428
   * - ``dpm_top``
     - 3,719.52 x 3,719.52
     - 13,834,829

These come from the floorplan of the build that ``make signoff`` made from a
clean checkout at the freeze (run ``release-1`` in the runs table). The partition's
port budgets are derived in the notes on port budgets ("Port budgets").
