Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time from the same documents after
the specification was written. Each row is a case that failed on the plan as
it then stood, the fix that the specification now carries, and the test or
run that covers it. Bench runs are those of the top-level testbench (see the
testbench page); "scan" is the project's scan shift simulation.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - V sums were never cleared between dwells, because only pulse 0 took
       the old sum as zero. With N = 4 the V power of the next dwell read 1.5
       times too high.
     - high
     - Pulses 0 and 1 both take the old sum as zero. After reset or enable
       the partition drops words until a start word.
     - bench ``test=dwells`` (back-to-back dwells with V power changing
       tenfold), ``test=reset`` (first dwell after each reset)
   * - D2
     - Latency over 30 cycles once last-pulse words queued behind a
       registered ready, and a one-edge SRAM read that needs two.
     - high
     - A pacer admits words at the partition's own rate, the distributor has
       one stage, the SRAM read data has its own register, and latency is
       counted from acceptance at the west pins.
     - bench ``test=workload``, figure ``latency_cycles``
   * - D3
     - Reset synchronizers in the scan chains cleared every register during
       shift.
     - high
     - In test mode the synchronizer wrapper passes the reset pin through;
       the shift constraints hold both resets inactive.
     - scan shift simulation of every chain at both levels
   * - D4
     - A change of N while gates of the previous dwell were still draining
       shifted their powers by the new count.
     - medium
     - The partition latches N at the dwell start and sends it with every
       readout gate.
     - bench ``test=dwell_write`` (BEAM_DWELL written at 51 points of a
       last pulse drained by four contending beams)
   * - D5
     - A core reset alone held the APB bus for the length of the reset.
     - medium
     - The APB side sees a synchronized copy of the core reset and completes
       every transfer at once with an error. Either reset clears both ends
       of the handshake. Minimum reset length is 4 ``apb_clk`` cycles.
     - bench ``test=reset``, ``test=reset_sweep``
   * - D6
     - Noise subtraction gave negative powers for weak gates, read as strong
       echoes, and rhoHV above 1.
     - medium
     - Corrected powers are held at a floor of 1, an SNR threshold marks weak
       gates with 0x8000 in every moment, and rhoHV saturates.
     - bench ``test=moments`` (noise-only gates, gates at the threshold)
   * - D7
     - PhiDP was wrong by 180 degrees at high Doppler velocity.
     - medium
     - PhiDP is computed from the difference of the two lag-1 phases, which
       has a single 180-degree ambiguity, and is given from -90 to +90
       degrees.
     - bench ``test=moments`` (velocities on both sides of half the Nyquist
       velocity, PhiDP near both ends)
   * - D8
     - Dwell lengths were limited to powers of two.
     - medium
     - Any N from 4 to 512, with the term counts of the plan and division by
       subtracting the logarithm of the count.
     - bench ``test=dwells`` (N = 4, 5, 100), ``test=long`` (N = 512)
   * - D9
     - Partition port budgets left nothing for the derate on unshared clock
       paths.
     - medium
     - 4.5 ns outside and 4.4 ns inside, with hold budgets on every port.
     - flat timing across both levels at both corners and in both modes
       (``make check-flat-timing``, runs ``release-2`` and ``release-10``):
       every path meets, and each side keeps its setup budget and its part
       of the hold contract (0.25 ns each side until release 1.1; since
       release 1.2 a sender holds 0.20 ns and a receiver from 0.10 ns after
       the partition's mean clock)
   * - D10
     - Boundary hold against the hold-buffer limit, with only the skew
       limit to bound the offset between the levels' clock arrivals.
     - medium
     - Mean arrivals at the top's registers lie within 150 ps of the
       partitions', at both corners.
     - ``make check-clock`` and ``make check-hold-share`` (run
       ``release-2``): offset +1 ps slow and -29 ps fast, hold buffers 7.38%
       of the top's cell area with the top padding its own hold share; run
       ``release-10``: offset +103 ps slow and -26 ps fast, hold buffers
       4.63%
   * - D11
     - The spine was too narrow for the arbiter and the moment unit.
     - medium
     - Arms of about 250 um, a die of about 3.7 mm, no Metal5 straps in the
       spine.
     - the top's first placement, with its congestion map
   * - D12
     - The SRAM wrapper tied a pin that the single-port macros lack.
     - low
     - The wrappers tie only A_DLY high.
     - elaboration of the wrappers against the kit's models in every bench
       compile

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A partition enabled, or leaving reset, at gate 100 of a first pulse
       started there, so gates 0 to 99 added to stale sums with no error.
     - high
     - A dwell starts only at a start word: first-pulse flag, gate 0 and
       polarization H. Everything before it is dropped.
     - bench ``test=registers`` (ENABLE set at gate 100 of a first pulse),
       ``test=reset`` (core reset released at gate 30 of a first pulse)
   * - R2
     - A ``rd_ready`` registered inside the partition lost and repeated
       readout beats when the arbiter switched beams.
     - high
     - ``rd_ready`` is a grant for one whole gate, with the beats at fixed
       cycles after it, and grants at least 4 cycles apart.
     - bench ``test=contention``
   * - R3
     - rhoHV read low in wide spectra, because the lag-1 correlation of the
       signal was not removed.
     - medium
     - rhoHV is divided by the fourth root of the lag-2 correlation of the
       signal, both normalized by their counts and the noise-corrected
       powers.
     - bench ``test=moments`` (wide and narrow spectra)
   * - R4
     - An APB reset during a write could load partial or wrong data into a
       core register.
     - medium
     - Address and data are held in registers without reset while a request
       is pending, and each end of the handshake is cleared from the other
       domain only through a synchronizer, so a write is whole or absent.
     - bench ``test=reset_sweep`` (each reset asserted at every cycle of a
       write)
   * - R5
     - Noise and threshold writes during a dwell's readout changed part of
       that dwell.
     - medium
     - The moment unit keeps a working copy per beam, loaded when gate 0 of
       the readout enters it.
     - bench ``test=contention`` (noise and threshold written at random
       points of the readouts), ``test=registers`` (written after gate 0
       has left)

Partition floorplan review
--------------------------

After the first full pass the partition's floorplan was redrawn: the upper
SRAMs moved to the core's edges and leave a corridor between the north band
and the product channel, the read-data registers are fixed at the SRAM pins,
and the readout FIFO is fenced in the channel. A reviewer who had no part in
it read the new floorplan against the data flow and the top's pins, from the
placed and globally routed partition, before it was routed. The design was
then changed as below and routed (run ``beam-corridor``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The FIFO's fence also held the 262 readout port registers, 1.5 mm of
       wire from their pins on average; the worst ``rd_*`` output path lost
       0.55 ns of its 4.4 ns, and the tightest global-route area was the
       readout wires turning east at the corridor's mouth.
     - medium
     - The port registers sit in their own region along the readout pins.
       The 240 read-multiplexer outputs still cross, so the crossing count
       is unchanged.
     - sign-off ``slack`` and ``electrical`` of ``dpm_beam``; flat timing's
       partition-side budget on the readout paths
   * - F2
     - The fence held the FIFO's registers but not its logic, the gates
       feeding the port registers packed the rows next to it to 83 and 87%,
       and the band's edges fell in mid-row, so two rows across the whole
       width held nothing.
     - low
     - The band's edges fall on rows, and with the port registers moved the
       read multiplexer's gates no longer press on the band. The FIFO's
       other gates are left free.
     - global route of ``beam-corridor`` (tightest area 114%)
   * - F3
     - The strip of 116 um east of S1 held one cell, a plain channel over
       40 um; the floorplan check did not measure it. The corridor passed
       the check only because it held some cells (9.6% of its rows).
     - medium
     - S1 moves to the core's east edge too, and the FIFO's fence takes in
       the pocket between S0 and S1 (13% of its rows used). The check now
       measures every space beside an SRAM row and calls one of 40 um or
       more plain when under 5% of its rows hold cells. The corridor held
       about 6%, since the wires that cross the upper row take most of its
       tracks, and fell to 3% once the scan chains were stitched by clock
       gate. The products' sample operand registers are now held in the
       corridor, where that operand crosses (about 11% of its rows).
     - ``make check-floorplan`` in CI
   * - F4
     - S3 overhung the core by 0.10 um, because place_macro rounds its
       origin up; the check's 0.5 um tolerance passed it.
     - low
     - The east SRAMs are placed half a micron inside the core, and the
       check fails any SRAM past the core's edge.
     - ``make check-floorplan``
   * - F5
     - Stale text: the global-route settings still spoke of the old strips
       and channel, and the floorplan notes gave the clock pin at 861 um
       instead of 863.04 um.
     - low
     - Both corrected.
     - reading
   * - F6
     - Every SRAM read-data net gets a buffer, since the flow takes the
       SRAMs' load limit of 6.4e-14 pF literally; about 0.11 ns on the read
       path.
     - low
     - Not changed: the read path has 1.0 ns of slack at global route, the
       buffer sits at the pin, and sign-off holds these pins to the
       constraints' 64 fF.
     - sign-off ``electrical`` (macro pins listed)

Review of the calibration ECO
-----------------------------

The plan for release 1.4 (calibration offsets added to the routed top by a
functional ECO) was reviewed once, from the requirements, the plan, the
specification and the released RTL. The patched bench runs are those of the
ECO's testbench (``eco/test.patch``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Beam 0 alone, N = 4, G = 16, with ``mom_ready`` held low: dwell B's
       gate 0 reloads the held copy while A's gates 14 and 15 are still in
       the moment unit, and an offset applied in the output stage reaches
       them. A subtraction after the weak-gate fill also turns 0x8000 into
       0x8001.
     - high
     - The offsets are read from the held copy at step 3 with the threshold
       and travel with the gate; ZDR and PhiDP are corrected ahead of the
       weak-gate fill, which replaces them.
     - bench ``test=calibration_write`` (the case itself, five kinds of
       write, and a write swept over 76 points of a readout),
       ``test=calibration`` (weak gates with offsets), every word checked
       for 0x8000 in all six fields or none; the released bench unchanged
       on the patched RTL
   * - E2
     - An incremental route moves neighbours and the clock trunk whatever
       their wire type, so the frozen TopMetal1 wiring and the tap arrivals
       would not survive.
     - high
     - Only new and changed nets are routed, on Metal2 to Metal5, in a
       scratch session; held nets with wire within 1 um of their pins may
       be moved aside by the router, every other net is special wiring.
       Nets with TopMetal1 or TopMetal2 wire, a partition pin or a
       non-default rule are never moved, and the patch and the route stop
       on such a net. The global route keeps 2 um off the arms' east-west
       segments.
     - sign-off ``frozen`` of ``dpm_top-cal`` on TopMetal1 and TopMetal2
       passes; ``make check-clock`` on the ECO top: taps 16 ps (slow) and
       7 ps (fast) later than release 1.3's, where the plan asks for them
       unchanged (layout ``eco-3``, ``signoff/pending``)
   * - E3
     - A new clock gate on a leaf is one gate delay late against 41 ps of
       skew margin, and spare flip-flops left for a tree builder that
       never runs float.
     - medium
     - No clock gate is added: the held copies sit on the per-beam copy
       gates' trees and the other new registers on the nearest leaves.
       Spare flip-flops have every input tied, the clock pin too. Every
       leaf of the copy gates' trees already drove eight flops, so new
       flops also hang on copies of leaf buffers; the plan's "no tree cell"
       is not kept.
     - ``make check-clock`` on the ECO top: offset +0.038 / -0.009 ns, skew
       0.458 / 0.203 ns at slow / fast, over the ECO's target of 0.35 ns
       (layout ``eco-3``, ``signoff/pending``); the [frozen] clock-tree
       exceptions list the added flops, spares and copied buffers
