QUIVER-DPM interface
====================

QUIVER-DPM takes copolar and cross-polar I/Q samples of four radar beams on
four lanes at its west edge and delivers six 16-bit moments per range gate on
one stream at its east edge. A host programs it over APB at the north edge.
This document gives what is seen at the ports of ``dpm_top`` and of the beam
partition ``dpm_beam``, and the register map. The arithmetic behind every
moment word is in the plan, section "Moment arithmetic". Everything a testbench
needs to predict an output is here or there.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 40 to 103 MHz (9.71 ns at 103 MHz). Rising edge only.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously inside.
   * - ``apb_clk``
     - in
     - APB clock, 30 to 50 MHz, asynchronous to ``clk``. It may stop while
       no transfer is in progress and neither reset is low.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asserted asynchronously, released synchronously
       inside.

Each reset must stay low for at least 4 cycles of ``apb_clk`` (80 ns at
50 MHz), with both clocks running. That is long enough for either reset to
reach the far end of the APB handshake through its synchronizer. No word is
accepted at the first 3 rising edges of ``clk`` after ``rst_n`` rises, and
the first APB transfer that succeeds completes no earlier than 3 ``apb_clk``
cycles after it. After ``apb_rst_n`` rises, the first APB transfer may start
at once, and the APB end serves it from the 4th rising edge of ``apb_clk``
after the release.

What a reset of one domain alone does:

* ``rst_n`` low clears the whole core: lane distributor, partitions (not the
  SRAM contents), arbiter, moment unit, output stage and the register file. All
  configuration returns to its reset value. ``lane_ready`` and ``mom_valid``
  are low while it is low and until the core leaves reset. Any gate or
  moment in flight is lost. While the core is in reset (as seen in the APB
  domain, through a synchronizer), every APB transfer completes in its first
  access cycle, or in the first one that the APB end serves, with
  ``apb_pslverr`` high, ``apb_prdata`` zero and no effect. A transfer still
  waiting for the core 3 ``apb_clk`` cycles after ``rst_n`` falls completes
  with ``apb_pslverr`` high. Its write may or may not have taken effect
  before the reset cleared the register file; either way the register file
  holds its reset values afterwards.
* ``apb_rst_n`` low clears only the APB end. ``apb_pready`` is low while it
  is low. A transfer in progress is abandoned; a write either takes effect
  whole or not at all (order is free). The core keeps running and keeps its
  configuration. The core end of the handshake returns to idle within 4
  ``clk`` cycles of the synchronized reset, with no register written.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - High in scan test. Selects ``clk`` for the APB domain and bypasses the
       reset synchronizers. Low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 20
     - Chain inputs: bits 3 to 0 for the top's own chains, bits 4b+7 to 4b+4
       for the chains of beam partition b.
   * - ``scan_out``
     - out
     - 20
     - Chain outputs, numbered as ``scan_in``. Zero in the RTL; the layout
       stitches the chains.

Beamformer lanes
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lane_data``
     - in
     - 256
     - Lane b occupies bits 64b+63 to 64b.
   * - ``lane_tag``
     - in
     - 48
     - Lane b occupies bits 12b+11 to 12b.
   * - ``lane_valid``
     - in
     - 4
     - Bit b qualifies lane b.
   * - ``lane_ready``
     - out
     - 4
     - Bit b, registered.

A word is accepted on lane b at a rising edge of ``clk`` where
``lane_valid[b]`` and ``lane_ready[b]`` are both high. The beamformer may
change or drop an offered word at any time; only accepted words count.
Lane b feeds beam partition b.

Word layout (within one lane):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - data 15:0
     - copolar I, two's complement
   * - data 31:16
     - copolar Q
   * - data 47:32
     - cross-polar I
   * - data 63:48
     - cross-polar Q
   * - tag 8:0
     - gate number
   * - tag 9
     - transmit polarization, 0 for H and 1 for V
   * - tag 10
     - first pulse of a dwell
   * - tag 11
     - last pulse of a dwell

The copolar receiver is the one that matches the transmit polarization.

``lane_ready[b]`` is paced. It is never high in two consecutive cycles,
whether or not a word was accepted, because the lane's inputs go straight
into registers and the pacer learns of an acceptance only a cycle later.
That gives one word every 2 cycles at most. After an accepted word with its
last-pulse flag set, it stays low for the next 3 cycles (one word every 4
cycles at most). It is also low while the core is in reset and while the
partition behind the lane cannot take more words (the readout is stalled).
With the readout free, a saturated lane runs at exactly these rates. The
lane is paced and accepted in the same way whether or not the beam is
enabled; words for a disabled beam are dropped.

Moment stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mom_data``
     - out
     - 107
     - One moment word, registered.
   * - ``mom_valid``
     - out
     - 1
     - Registered.
   * - ``mom_ready``
     - in
     - 1
     - From the consumer.

A word is transferred at a rising edge where ``mom_valid`` and ``mom_ready``
are both high. While ``mom_valid`` is high and ``mom_ready`` low,
``mom_valid`` and ``mom_data`` hold. ``mom_ready`` may stay low for any time
without loss.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 106:105
     - beam
   * - 104:96
     - gate
   * - 95:80
     - power H, signed, 0.01 dB
   * - 79:64
     - power V, signed, 0.01 dB
   * - 63:48
     - ZDR, signed, 0.01 dB
   * - 47:32
     - LDR, signed, 0.01 dB
   * - 31:16
     - rhoHV, unsigned, 1/32768
   * - 15:0
     - PhiDP, signed, 360/65536 degrees, -90 to +90 degrees

A gate whose SNR is below the threshold carries the reserved code 0x8000 in
all six moment fields; beam and gate are still valid. No other word carries
0x8000 in any moment field.

Each beam's moments leave in gate order, 0 to G-1, one word per gate of the
dwell. Between beams the order follows the arbiter's round robin and is not
otherwise specified. A beam whose dwell ends while another beam is being read
out waits; no word is lost or repeated.

Latency is counted from the rising edge at which a last-pulse word is
accepted on its lane to the rising edge after which its moment word is first
valid on ``mom_data``. With no other beam reading out and ``mom_ready`` high,
it is at most 30 cycles for every gate of the last pulse, including a
saturated lane.

APB
---

APB3, 32-bit, with ``apb_paddr`` (12), ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_pwdata`` (32), ``apb_prdata`` (32), ``apb_pready`` and
``apb_pslverr``. Address bits 1:0 are ignored. A transfer takes a setup cycle
and at least one access cycle; ``apb_pready`` is high for exactly one cycle
at its end. Transfers cross to the core through a request and acknowledge
handshake, so a normal transfer takes several ``apb_clk`` cycles.
``apb_pslverr`` is high, with no effect and ``apb_prdata`` zero, for an
unmapped address, a write to a read-only register, a write of an out-of-range
value and any transfer while the core is in reset.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44504D01
     - identification
   * - 0x004
     - ``SNR_THRESHOLD``
     - RW
     - 0x00008000
     - 15:0 threshold, signed, 0.01 dB; 31:16 read 0
   * - 0x008
     - ``STATUS``
     - RW1C, RO
     - 0
     - 3:0 ``TAG_ERROR`` per beam, sticky, write 1 to clear; 11:8 ``ACTIVE``
       per beam, read only
   * - 0x100 + 0x10 b
     - ``BEAM_CTRL``
     - RW
     - 0
     - 0 ``ENABLE``
   * - 0x104 + 0x10 b
     - ``BEAM_DWELL``
     - RW
     - 0x02000200
     - 9:0 ``PULSES`` N, 4 to 512; 25:16 ``GATES`` G, 16 to 512
   * - 0x108 + 0x10 b
     - ``NOISE_H``
     - RW
     - 0
     - 31:0 noise power of the H receiver per sample, in ADC units squared
   * - 0x10C + 0x10 b
     - ``NOISE_V``
     - RW
     - 0
     - 31:0 noise power of the V receiver per sample

A ``BEAM_DWELL`` write with N or G out of range fails with ``apb_pslverr``
and leaves the register unchanged. Writes to ``ID`` fail. Bits that a field
does not use read 0 and ignore writes. ``STATUS.ACTIVE[b]`` is high while
partition b is inside a dwell (from its start word until its last pulse's
last gate has been taken, or an error ends the dwell).

When a register write takes effect:

* ``ENABLE`` acts on the next word the partition takes. Clearing it ends the
  dwell in progress: the partition drops every later word and returns to
  waiting for a dwell start. Gates already past its input complete, and their
  moments, if it was a last pulse, are delivered.
* ``BEAM_DWELL`` is latched by the partition at each dwell start. A write
  never changes a dwell already started. A write that completes more than
  8 ``clk`` cycles before the start word is accepted on the lane applies to
  that dwell; a write closer to it may apply to this dwell or the next (order
  is free).
* ``NOISE_H``, ``NOISE_V`` and ``SNR_THRESHOLD`` are latched per beam when
  gate 0 of that beam's readout enters the moment unit, and hold for the
  whole dwell's readout. A write that completes before the first word of the
  dwell's last pulse is accepted on the lane applies to that dwell; a write
  that completes after gate 0's moment word has left applies to the next
  one; in between, order is free.

A read and a write of the same register from APB are ordered by the bus.
A ``STATUS`` write of 1 to ``TAG_ERROR[b]`` in the same cycle as a new error
on beam b leaves the bit set.

Dwell protocol on a lane
------------------------

A dwell is N pulses, n = 0 to N-1, each of G words for gates 0 to G-1 in
order. Pulse n has transmit polarization H when n is even and V when it is
odd. The first-pulse flag is set on every word of pulse 0 and the last-pulse
flag on every word of pulse N-1. N and G are those latched at the dwell's
start.

A partition is idle after reset, after ``ENABLE`` rises and after an error.
While idle it drops every word except a start word: first-pulse flag set,
gate 0 and polarization H. A start word starts a dwell. The last-pulse flag
of a start word is ignored. A partition that starts in the middle of a first
pulse therefore waits for the next dwell.

Inside a dwell, each word must carry the expected gate, polarization,
first-pulse flag and last-pulse flag. A word that does not is a malformed
word: it is dropped, ``STATUS.TAG_ERROR[b]`` is set, and the partition goes
idle. A start word inside a dwell where it is not expected is a malformed
word too, except that it starts a new dwell at once. The sums of an abandoned
dwell are never read out; the next dwell's first two pulses overwrite them.
Gates of a last pulse taken before the malformed word are still delivered.

Beam partition ``dpm_beam``
---------------------------

Every port is registered inside the partition, and every port of the
partition is driven or captured by a register at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - partition chains
   * - ``in_data``, ``in_tag``, ``in_valid``
     - in
     - 64, 12, 1
     - lane word, as on the top's lanes
   * - ``in_ready``
     - out
     - 1
     - credit return
   * - ``rd_data``
     - out
     - 240
     - one beat of sums
   * - ``rd_gate``
     - out
     - 9
     - gate of the beat
   * - ``rd_beat``
     - out
     - 1
     - 0 for the H sums, 1 for the V sums
   * - ``rd_pulses``
     - out
     - 10
     - the dwell's N
   * - ``rd_valid``
     - out
     - 1
     - a gate is waiting
   * - ``rd_ready``
     - in
     - 1
     - grant
   * - ``cfg_enable``
     - in
     - 1
     - beam enable
   * - ``cfg_pulses``, ``cfg_gates``
     - in
     - 10, 10
     - N and G, latched at each dwell start
   * - ``st_tag_error``
     - out
     - 1
     - one-cycle pulse for each malformed word
   * - ``st_active``
     - out
     - 1
     - inside a dwell

The partition has no synchronizer and no clock mux, so it has no
``test_mode`` input.

Input lane: ``in_valid`` high for one cycle delivers one word. The partition
holds an input queue of 4 words, and pulses ``in_ready`` for one cycle each
time it takes a word out of that queue. The sender starts with 4 credits after
reset, spends one per word and regains one per ``in_ready`` pulse, so the
queue never overflows.

Readout: ``rd_valid`` is high while the partition holds at least one complete
gate (both beats) that has not been granted. ``rd_ready`` high for one cycle
(cycle g) grants one whole gate. The partition then drives beat 0 (H sums) in
cycle g+2 and beat 1 (V sums) in cycle g+3, with ``rd_gate`` and
``rd_pulses`` valid in both, and the arbiter captures them at the ends of
those cycles. ``rd_valid`` in cycle g+2 and later already counts the granted
gate as gone; in cycle g+1 it may still count it. The arbiter grants a
partition only after seeing its ``rd_valid`` high in the previous cycle, and
never grants any partition twice in 4 cycles. Outside the two beat cycles
``rd_data``, ``rd_gate``, ``rd_beat`` and ``rd_pulses`` are undefined.

Sum beat layout, for one polarization p (40-bit two's complement each):

.. list-table::
   :header-rows: 1

   * - Bits
     - Sum
   * - 39:0
     - ``pco``, copolar power
   * - 79:40
     - ``pcx``, cross-polar power
   * - 119:80
     - ``r2`` real
   * - 159:120
     - ``r2`` imaginary
   * - 199:160
     - ``r1`` real
   * - 239:200
     - ``r1`` imaginary
