diff -ruN doc/interface.rst ../tbwork/doc/interface.rst
--- doc/interface.rst
+++ doc/interface.rst
@@ -212,9 +212,14 @@
    * - 15:0
      - PhiDP, signed, 360/65536 degrees, -90 to +90 degrees
 
+ZDR and PhiDP leave with their beam's calibration offsets removed, as the
+plan's "Moment arithmetic" gives: ZDR less ``ZDR_OFFSET``, saturated to
+-32767 .. +32767, and PhiDP less ``PHIDP_OFFSET``, folded into -90 .. +90
+degrees. With both offsets at 0 every word is the same as without them.
+
 A gate whose SNR is below the threshold carries the reserved code 0x8000 in
 all six moment fields; beam and gate are still valid. No other word carries
-0x8000 in any moment field.
+0x8000 in any moment field, whatever the offsets.
 
 Each beam's moments leave in gate order, 0 to G-1, one word per gate of the
 dwell. Between beams the order follows the arbiter's round robin and is not
@@ -284,6 +289,22 @@
      - RW
      - 0
      - 31:0 noise power of the V receiver per sample
+   * - 0x180 + 0x10 b
+     - ``ZDR_OFFSET``
+     - RW
+     - 0
+     - 15:0 ZDR calibration offset of beam b, signed, 0.01 dB; 31:16 read 0
+   * - 0x184 + 0x10 b
+     - ``PHIDP_OFFSET``
+     - RW
+     - 0
+     - 15:0 PhiDP calibration offset of beam b, signed, 360/65536 degrees;
+       31:16 read 0
+
+The calibration block at 0x180 to 0x1BC holds two registers per beam.
+Offsets 0x188 + 0x10 b and 0x18C + 0x10 b in it are unmapped. Every value of
+an offset register is legal, so a write to one never fails while the core
+runs.
 
 A ``BEAM_DWELL`` write with N or G out of range fails with ``apb_pslverr``
 and leaves the register unchanged. Writes to ``ID`` fail. Bits that a field
@@ -302,12 +323,17 @@
   8 ``clk`` cycles before the start word is accepted on the lane applies to
   that dwell; a write closer to it may apply to this dwell or the next (order
   is free).
-* ``NOISE_H``, ``NOISE_V`` and ``SNR_THRESHOLD`` are latched per beam when
+* ``NOISE_H``, ``NOISE_V``, ``SNR_THRESHOLD``, ``ZDR_OFFSET`` and
+  ``PHIDP_OFFSET`` are latched per beam when
   gate 0 of that beam's readout enters the moment unit, and hold for the
   whole dwell's readout. A write that completes before the first word of the
   dwell's last pulse is accepted on the lane applies to that dwell; a write
   that completes after gate 0's moment word has left applies to the next
   one; in between, order is free.
+  Each gate of a readout keeps the values latched for its own dwell up to
+  its moment word, even where the next dwell's gate 0 of the same beam
+  enters the moment unit while it is still in flight (``mom_ready`` held
+  low).
 
 A read and a write of the same register from APB are ordered by the bus.
 A ``STATUS`` write of 1 to ``TAG_ERROR[b]`` in the same cycle as a new error
diff -ruN doc/plan.rst ../tbwork/doc/plan.rst
--- doc/plan.rst
+++ doc/plan.rst
@@ -175,13 +175,22 @@
    * - power V
      - sat(dB(lV))
    * - ZDR
-     - sat(dB(lH - lV))
+     - sat(sat(dB(lH - lV)) - ZO)
    * - LDR
      - sat(dB(L(XH) - L(PH)))
    * - rhoHV
      - 32767 if lr >= 0, else min(32767, E(lr))
    * - PhiDP
-     - floor(d / 2), with d as a signed 16-bit number (-16384 to 16383)
+     - F(floor(d / 2) - PO), with d as a signed 16-bit number
+
+ZO and PO are the beam's ``ZDR_OFFSET`` and ``PHIDP_OFFSET`` as signed 16-bit
+numbers, and F(x) = ((x + 16384) mod 32768) - 16384 folds a phase into the
+180-degree range of the field, as the Doppler removal folds PhiDP itself.
+floor(d / 2) lies within -16384 .. 16383. For example, with PO = 1000 a gate whose
+floor(d / 2) is -16000 leaves as F(-17000) = 15768. Both offsets are removed
+before the weak-gate test below replaces the fields, so that a weak gate
+keeps 0x8000, and a gate that is not weak never gets it (ZDR stops at
+-32767, and PhiDP lies within -16384 .. 16383).
 
 SNR threshold: the gate is weak when sat(dB(lH - L(nH))) < T, with T the
 signed 16-bit threshold. A weak gate gets 0x8000 in all six moment fields.
diff -ruN model/dpm_model.py ../tbwork/model/dpm_model.py
--- model/dpm_model.py
+++ model/dpm_model.py
@@ -60,8 +60,16 @@
     return v - 65536 if v & 0x8000 else v
 
 
-def moments(n_pulses, sums_h, sums_v, noise_h, noise_v, threshold):
-    """sums_*: dict with pco, pcx, r2re, r2im, r1re, r1im. Returns six 16-bit codes."""
+def fold(x):
+    return ((x + 16384) % 32768) - 16384
+
+
+def moments(n_pulses, sums_h, sums_v, noise_h, noise_v, threshold, zdr_offset=0,
+            phidp_offset=0):
+    """sums_*: dict with pco, pcx, r2re, r2im, r1re, r1im. Returns six 16-bit codes.
+
+    The offsets are the beam's ZDR_OFFSET and PHIDP_OFFSET, read as signed 16-bit numbers.
+    """
     c_h = (n_pulses + 1) // 2
     c_v = n_pulses // 2
     c1 = n_pulses - 1
@@ -80,8 +88,10 @@
     lr = l1 - (l2 >> 2)
     rho = 32767 if lr >= 0 else min(32767, exp2_fixed(lr))
     d = signed16(a1v - a1h)
-    out = [sat(db(l_h)), sat(db(l_v)), sat(db(l_h - l_v)),
-           sat(db(log2_fixed(x_h) - log2_fixed(p_h))), rho, d >> 1]
+    zdr = sat(sat(db(l_h - l_v)) - signed16(zdr_offset))
+    phidp = fold((d >> 1) - signed16(phidp_offset))
+    out = [sat(db(l_h)), sat(db(l_v)), zdr,
+           sat(db(log2_fixed(x_h) - log2_fixed(p_h))), rho, phidp]
     if sat(db(l_h - log2_fixed(max(1, noise_h)))) < threshold:
         return [RESERVED] * 6
     return [v & 0xFFFF for v in out]
diff -ruN tb/README.rst ../tbwork/tb/README.rst
--- tb/README.rst
+++ tb/README.rst
@@ -12,8 +12,9 @@
      - Contents
    * - ``dpm_tb_model.sv``
      - package ``dpm_tb_model``: the bit-exact moment arithmetic (log and
-       exponential tables, CORDIC, noise floor, SNR threshold) and a class
-       per partition that follows the dwell protocol and forms the sums
+       exponential tables, CORDIC, noise floor, SNR threshold, calibration
+       offsets) and a class per partition that follows the dwell protocol
+       and forms the sums
    * - ``dpm_tb_stimulus.sv``
      - package ``dpm_tb_stimulus``: per-gate scenes (echo with Doppler,
        PhiDP, ZDR, cross-polar leak, noise and spectrum width, noise alone,
@@ -36,10 +37,18 @@
 predicts the readout gates of every last pulse. Each moment word is checked
 bit-exact against the head of its beam's queue, so a lost, repeated or
 reordered gate fails at once, and every queue must be empty at the end of a
-run. Noise powers and the threshold are taken as the specification allows:
-the values in force when the dwell's last pulse started, or any value written
-between then and the moment its gate 0 left. Every candidate stays in play
-until a gate tells them apart, and all gates of a dwell must agree on one.
+run. Noise powers, the threshold and the two calibration offsets are taken as
+the specification allows: the values in force when the dwell's last pulse
+started, or any set of values written between then and the moment its gate 0
+left. Every candidate stays in play until a gate tells them apart, and all
+gates of a dwell must agree on one. A value written after gate 0 has left
+is never a candidate for that dwell, however long its later gates stay in
+flight.
+
+Every moment word carries the reserved code 0x8000 in all six fields or in
+none. This is checked apart from the model, so a weak gate that loses the
+code to an offset, or a strong gate that gets it, fails even where the model
+agrees.
 
 The order between beams is free, but the arbiter is a round robin, so no
 beam may be served five times in a row while another beam holds a gate whose
@@ -58,6 +67,9 @@
 zero, a transfer near a reset edge may fail, and any other transfer must
 succeed unless its address or value is illegal.
 
+Only the two calibration runs read or write the calibration block. The other
+ten runs see the register map of release 1.3, with every offset at 0.
+
 The bench also checks the lane pacing after every accepted word, that
 ``lane_ready`` and ``mom_valid`` are low in reset and ``lane_ready`` for 3
 cycles after, that ``mom_data`` holds while stalled, that ``apb_pready`` is
@@ -69,7 +81,12 @@
 The model was checked against the Python model in ``model/`` on 600 gates
 (random, noise-only, full-scale and echo gates at N from 4 to 512, with
 thresholds at and next to each gate's own SNR) and on the table, logarithm,
-exponential and CORDIC edge cases. It agreed on every vector.
+exponential and CORDIC edge cases. It agreed on every vector. A second set of
+600 gates with random sums and both offsets repeated that check. Its offsets
+were drawn from 0, -32768, +32767, random values, and values set from each
+gate's own ZDR and PhiDP codes to land on, or one step past, -32767, +32767,
+-16384 and +16383, including -32768 before the ZDR saturation and -32768 and
++32768 before the PhiDP fold. About a third of those gates were weak.
 
 Runs
 ----
@@ -131,8 +148,9 @@
    * - ``+test=moments``
      - Doppler shifts on both sides of half the Nyquist velocity with PhiDP
        near -90 and +90 degrees, spectra from narrow to wide, extreme codes,
-       powers stepped by half an octave per gate, then noise-only gates with the threshold placed on a gate's own SNR
-       code and one above it, and the noise floor with the threshold off.
+       powers stepped by half an octave per gate, then noise-only gates with
+       the threshold placed on a gate's own SNR code and one above it, and
+       the noise floor with the threshold off.
      - D6, D7, R3
    * - ``+test=dwells``
      - First, one beam alone after reset with N = 4 and 5 alternating and the
@@ -147,6 +165,36 @@
        largest sums, beside N = 511 and 300 with powers stepped by half an
        octave per gate, and N = 256, 200 and 150 with extreme codes.
      - D8
+   * - ``+test=calibration``
+     - The calibration block: reset values, ignored address bits, bits 31:16,
+       ``pslverr`` for 0x188 and 0x18C of every beam and for the words around
+       the block, extreme values, an APB reset that keeps the offsets, writes
+       inside a core reset that fail at once, and the offsets back at 0
+       after it. Then dwells on four beams whose offsets are chosen from the
+       planned codes, so that ZDR lands on +32767 and -32767 and passes both
+       (-32768 before saturation among them), and PhiDP lands on -16384 and
+       +16383 and wraps across both ends (-32768 and +32768 before the fold
+       among them). Then noise-only gates at two thresholds with nonzero
+       offsets on every beam. Last, four beams with their own offsets ending
+       dwells together with ``mom_ready`` stalls, and offsets, noise and
+       threshold rewritten at random points. Fails if an end of either field
+       or a weak gate with offsets was never reached.
+     - E1
+   * - ``+test=calibration_write``
+     - Beam 0 alone with N = 4 and G = 16. An offset is written after dwell
+       A's gate 0 has left, and ``mom_ready`` is held low from just after A's
+       last word until dwell B's last pulse has started, so that B's gate 0
+       follows A's last gates into the moment unit. A's gates 14 and 15 must
+       keep A's offset. This is done for ``ZDR_OFFSET0`` (1 dB), for
+       ``PHIDP_OFFSET0``, for both at their extreme values and for
+       ``NOISE_H``. The run stops with a sequencing fault if A's gate 14 has
+       left before B's last pulse starts. A scratch copy of the bench that
+       gave A's gates 14 and 15 the newest values failed in all five cases
+       against the design. Then an offset write swept in 4-cycle steps over 300
+       cycles from the start of A's third pulse, past B's readout, with one
+       beam alone (half of those points with B queued behind A) or four beams
+       ending together.
+     - E1
 
 D3 is covered by the scan shift simulation, not here. D9 to D11 are timing
 and floorplan checks. D12 is covered by every build of the bench, which
@@ -166,10 +214,23 @@
 * ``TAG_ERROR`` for words sent to a disabled beam beyond the well-formed
   dwell of ``test=registers``.
 * Scan ports and ``test_mode``, which stay low.
+* An offset write and a ``BEAM_DWELL`` or ``ENABLE`` write close together,
+  and offset writes on two beams in the same readout, beyond what the random
+  writes of ``test=calibration`` give.
 
 Surviving mutants
 -----------------
 
+At the default seed the mutant check of ``dpm_top`` catches all 50 drawn
+mutants. Over that draw and the draws of seeds 2 to 9, 18 mutants fell in the
+calibration logic (the block's address decode, the offset registers, their
+read multiplexer and the ZDR offset carried with a gate), and every one was
+caught. No draw fell in the subtraction, the saturation or the fold. The
+survivors of the other seeds all lie in logic of release 1.3, and at seeds 5
+and 9 they leave 25 of 30, one short of the bar. Among them are the APB clock
+multiplexer's select, the rounding constant and one product bit of the
+decibel scaling, and one bit of the rhoHV exponential.
+
 The sign-off command's mutant check of ``dpm_beam`` leaves three mutants
 alive at the default seed. None of them can change what the partition shows
 at its ports under inputs that the interface specification allows. A scratch
diff -ruN tb/dpm_tb.sv ../tbwork/tb/dpm_tb.sv
--- tb/dpm_tb.sv
+++ tb/dpm_tb.sv
@@ -23,6 +23,8 @@
   localparam logic [11:0] ADDR_BEAM_DWELL = 12'h104;
   localparam logic [11:0] ADDR_NOISE_H = 12'h108;
   localparam logic [11:0] ADDR_NOISE_V = 12'h10C;
+  localparam logic [11:0] ADDR_ZDR_OFFSET = 12'h180;
+  localparam logic [11:0] ADDR_PHIDP_OFFSET = 12'h184;
   localparam logic [31:0] ID_VALUE = 32'h44504D01;
   localparam logic [15:0] THRESHOLD_RESET = 16'h8000;
 
@@ -227,6 +229,8 @@
   int shadow_gates[BEAMS];
   logic [31:0] shadow_noise_h[BEAMS];
   logic [31:0] shadow_noise_v[BEAMS];
+  logic [15:0] shadow_zdr_offset[BEAMS];
+  logic [15:0] shadow_phidp_offset[BEAMS];
   bit predicted_tag_error[BEAMS];
   real dwell_write_time[BEAMS];
   bit dwell_write_busy[BEAMS];
@@ -237,8 +241,14 @@
     logic [31:0] noise_h;
     logic [31:0] noise_v;
     logic [15:0] threshold;
+    logic [15:0] zdr_offset;
+    logic [15:0] phidp_offset;
   } readout_config_t;
 
+  // Only the calibration runs touch the offset block, so the other runs read the same map
+  // on every release
+  bit read_calibration = 1'b0;
+
   readout_config_t config_log[BEAMS][$];
   readout_config_t candidates[BEAMS][$];
 
@@ -249,6 +259,8 @@
       shadow_gates[b] = 512;
       shadow_noise_h[b] = '0;
       shadow_noise_v[b] = '0;
+      shadow_zdr_offset[b] = '0;
+      shadow_phidp_offset[b] = '0;
       predicted_tag_error[b] = 1'b0;
       dwell_write_time[b] = -1.0e9;
       dwell_write_busy[b] = 1'b0;
@@ -262,6 +274,8 @@
     entry.noise_h = shadow_noise_h[b];
     entry.noise_v = shadow_noise_v[b];
     entry.threshold = shadow_threshold;
+    entry.zdr_offset = shadow_zdr_offset[b];
+    entry.phidp_offset = shadow_phidp_offset[b];
     config_log[b].push_back(entry);
     if (config_log[b].size() > 256) void'(config_log[b].pop_front());
   endfunction
@@ -274,6 +288,8 @@
       shadow_gates[b] = 512;
       shadow_noise_h[b] = '0;
       shadow_noise_v[b] = '0;
+      shadow_zdr_offset[b] = '0;
+      shadow_phidp_offset[b] = '0;
       predicted_tag_error[b] = 1'b0;
       log_readout_config(b);
     end
@@ -283,9 +299,14 @@
     logic [11:0] word;
     word = {address[11:2], 2'b00};
     if (word == ADDR_ID || word == ADDR_SNR_THRESHOLD || word == ADDR_STATUS) return 1'b1;
+    if (word >= 12'h180 && word <= 12'h1BC) return word[3] == 1'b0;
     return word >= 12'h100 && word <= 12'h13C;
   endfunction
 
+  function automatic bit in_calibration_block(logic [11:0] address);
+    return address >= 12'h180 && address <= 12'h1BF;
+  endfunction
+
   function automatic bit dwell_in_range(logic [31:0] value);
     return value[9:0] >= 4 && value[9:0] <= 512 && value[25:16] >= 16 && value[25:16] <= 512;
   endfunction
@@ -296,7 +317,8 @@
     if (!mapped(address)) return 1'b1;
     if (!write) return 1'b0;
     if (word == ADDR_ID) return 1'b1;
-    if (word >= 12'h100 && word[3:0] == 4'h4 && !dwell_in_range(data)) return 1'b1;
+    if (word >= 12'h100 && word <= 12'h13C && word[3:0] == 4'h4 && !dwell_in_range(data))
+      return 1'b1;
     return 1'b0;
   endfunction
 
@@ -317,6 +339,10 @@
       end
       return value;
     end
+    if (in_calibration_block(word)) begin
+      b = (word - 12'h180) / 16;
+      return {16'h0000, word[2] ? shadow_phidp_offset[b] : shadow_zdr_offset[b]};
+    end
     case (word[3:0])
       4'h0: return {31'b0, shadow_enable[b]};
       4'h4: return {6'b0, 10'(shadow_gates[b]), 6'b0, 10'(shadow_pulses[b])};
@@ -340,6 +366,13 @@
       return;
     end
     if (word < 12'h100) return;
+    if (in_calibration_block(word)) begin
+      b = (word - 12'h180) / 16;
+      if (word[2]) shadow_phidp_offset[b] = data[15:0];
+      else shadow_zdr_offset[b] = data[15:0];
+      log_readout_config(b);
+      return;
+    end
     case (word[3:0])
       4'h0: begin
         if (data[0] != shadow_enable[b]) begin
@@ -478,14 +511,29 @@
   int run_beam = -1;
   int run_length = 0;
 
+  // Field ends reached with nonzero offsets, over checked words
+  int zdr_top_seen = 0;
+  int zdr_bottom_seen = 0;
+  int phidp_top_seen = 0;
+  int phidp_bottom_seen = 0;
+  int weak_offset_seen = 0;
+
   function automatic string fields(logic [95:0] value);
     return $sformatf("pH %h pV %h zdr %h ldr %h rho %h phi %h", value[95:80], value[79:64],
                      value[63:48], value[47:32], value[31:16], value[15:0]);
   endfunction
 
+  function automatic int reserved_fields(logic [95:0] value);
+    int count;
+    count = 0;
+    for (int i = 0; i < 6; i++) if (value[16 * i +: 16] == RESERVED) count++;
+    return count;
+  endfunction
+
   function automatic logic [95:0] predict(expected_t entry, readout_config_t setting);
     return moments(entry.pulses, entry.sums_h, entry.sums_v, longint'(setting.noise_h),
-                   longint'(setting.noise_v), int'($signed(setting.threshold)));
+                   longint'(setting.noise_v), int'($signed(setting.threshold)),
+                   setting.zdr_offset, setting.phidp_offset);
   endfunction
 
   function automatic void check_moment(logic [106:0] word, longint first_cycle);
@@ -500,6 +548,9 @@
     b = word[106:105];
     gate = word[104:96];
     moments_seen[b]++;
+    if (reserved_fields(word[95:0]) != 0 && reserved_fields(word[95:0]) != 6)
+      fail($sformatf("beam %0d gate %0d: reserved code in %0d of six fields, %s", b, gate,
+                     reserved_fields(word[95:0]), fields(word[95:0])));
     if (expected[b].size() == 0) begin
       fail($sformatf("unexpected moment word: beam %0d gate %0d %s", b, gate, fields(word[95:0])));
       return;
@@ -527,9 +578,9 @@
           fail($sformatf("beam %0d served %0d times in a row while gate %0d of beam %0d waited",
                          b, run_length, expected[other][0].gate, other));
 
-    // Noise and threshold as latched for this dwell's readout. Several settings can give the
-    // same codes, so every setting that the dwell may have latched stays in play until a gate
-    // tells them apart.
+    // Noise, threshold and offsets as latched for this dwell's readout. Several settings can
+    // give the same codes, so every setting that the dwell may have latched stays in play until
+    // a gate tells them apart.
     if (entry.gate == 0) begin
       gate0_seen[b]++;
       candidates[b].delete();
@@ -544,10 +595,19 @@
     foreach (candidates[b][i])
       if (predict(entry, candidates[b][i]) == word[95:0]) survivors.push_back(candidates[b][i]);
     matched = survivors.size() > 0;
-    if (matched) candidates[b] = survivors;
-    else
+    if (matched) begin
+      candidates[b] = survivors;
+      if (survivors[0].zdr_offset != 0 || survivors[0].phidp_offset != 0) begin
+        if (reserved_fields(word[95:0]) == 6) weak_offset_seen++;
+        if (word[63:48] == 16'h7FFF) zdr_top_seen++;
+        if (word[63:48] == 16'h8001) zdr_bottom_seen++;
+        if (word[15:0] == 16'h3FFF) phidp_top_seen++;
+        if (word[15:0] == 16'hC000) phidp_bottom_seen++;
+      end
+    end else begin
       fail($sformatf("beam %0d gate %0d N %0d: expected %s, seen %s", b, gate, entry.pulses,
                      fields(want), fields(word[95:0])));
+    end
 
     latency = int'(first_cycle - 1 - entry.accept_cycle);
     if (window_open[b] && latency > window_latency[b]) window_latency[b] = latency;
@@ -813,7 +873,7 @@
 
   typedef enum int {
     WEATHER, NOISE_FIELD, DOPPLER_GRID, SPECTRUM_WIDTH, AMPLITUDE_SWEEP, EXTREMES, PEAKS, LOUD_V,
-    QUIET_V
+    QUIET_V, ZDR_PHASE_SPREAD
   } style_t;
 
   function automatic dwell_scene make_scene(style_t style, int gates, real sigma);
@@ -870,6 +930,14 @@
         for (int g = 0; g < gates; g++)
           scene.gates[g] = dwell_scene::fixed_kind(g % 3 == 0 ? FULL_SCALE : PEAK);
       end
+      // ZDR from +20 to -20 dB and PhiDP over the whole field, both stepped by gate
+      ZDR_PHASE_SPREAD: begin
+        for (int g = 0; g < gates; g++)
+          scene.gates[g] = dwell_scene::echo(2500.0, $pow(10.0, (g % 16) / 7.5 - 1.0),
+                                             uniform(-170.0, 170.0),
+                                             -89.5 + 179.0 * ((7 * g) % gates) / gates, 0.01,
+                                             2.0);
+      end
       LOUD_V, QUIET_V: begin
         for (int g = 0; g < gates; g++)
           scene.gates[g] = dwell_scene::echo($pow(10.0, uniform(2.0, 3.6)),
@@ -939,6 +1007,31 @@
     end
   endfunction
 
+  // Moments of a planned dwell with the threshold off and no offsets
+  function automatic void plan_moments(lane_word_t words[$], int pulses, int gates,
+                                       logic [31:0] noise_h, logic [31:0] noise_v,
+                                       ref moments_t raw[$]);
+    beam_model planner;
+    beam_model::outcome_t outcome;
+    planner = new();
+    raw.delete();
+    foreach (words[i]) begin
+      outcome = planner.take(words[i].data, words[i].tag, pulses, gates);
+      if (outcome == beam_model::LAST_GATE)
+        raw.push_back(moments(pulses, planner.out_h, planner.out_v, longint'(noise_h),
+                              longint'(noise_v), -32768));
+    end
+  endfunction
+
+  // The middle one of the codes within low .. high, or fallback where there is none
+  function automatic int pick_code(int codes[$], int low, int high, int fallback);
+    int in_range[$];
+    foreach (codes[i]) if (codes[i] >= low && codes[i] <= high) in_range.push_back(codes[i]);
+    if (in_range.size() == 0) return fallback;
+    in_range.sort();
+    return in_range[in_range.size() / 2];
+  endfunction
+
   //--------------------------------------------------------------------------
   // Sequences. They live in a class so that the simulator keeps each task as one
   // routine instead of copying it into every caller.
@@ -946,6 +1039,7 @@
   class bench_sequences;
 
     bit writer_stop = 1'b0;
+    bit writer_offsets = 1'b0;
     bit traffic_on[BEAMS];
 
     // One transfer. With immediate set it starts off the clock edge, now, so that its setup
@@ -1065,6 +1159,11 @@
       check_reg(ADDR_STATUS, with_active ? 32'hFFFF_FFFF : 32'hFFFF_F0FF);
       for (int b = 0; b < BEAMS; b++)
         for (int r = 0; r < 4; r++) check_reg(12'h100 + 12'(16 * b + 4 * r));
+      if (read_calibration)
+        for (int b = 0; b < BEAMS; b++) begin
+          check_reg(ADDR_ZDR_OFFSET + 12'(16 * b));
+          check_reg(ADDR_PHIDP_OFFSET + 12'(16 * b));
+        end
     endtask
 
     task set_dwell(int b, int pulses, int gates);
@@ -1080,6 +1179,11 @@
       write_reg(ADDR_NOISE_V + 12'(16 * b), noise_v);
     endtask
 
+    task set_offsets(int b, logic [15:0] zdr_offset, logic [15:0] phidp_offset);
+      write_reg(ADDR_ZDR_OFFSET + 12'(16 * b), {16'h0000, zdr_offset});
+      write_reg(ADDR_PHIDP_OFFSET + 12'(16 * b), {16'h0000, phidp_offset});
+    endtask
+
     task configure(int b, int pulses, int gates, logic [31:0] noise_h,
                    logic [31:0] noise_v, bit enable);
       set_dwell(b, pulses, gates);
@@ -1263,10 +1367,12 @@
       while (!writer_stop) begin
         wait_cycles($urandom_range(150, 500));
         b = $urandom_range(BEAMS - 1);
-        case ($urandom_range(2))
+        case ($urandom_range(writer_offsets ? 4 : 2))
           0: write_reg(ADDR_NOISE_H + 12'(16 * b), $urandom_range(4000));
           1: write_reg(ADDR_NOISE_V + 12'(16 * b), $urandom_range(4000));
-          default: write_reg(ADDR_SNR_THRESHOLD, 32'($urandom_range(1200)) - 32'd200);
+          2: write_reg(ADDR_SNR_THRESHOLD, 32'($urandom_range(1200)) - 32'd200);
+          3: write_reg(ADDR_ZDR_OFFSET + 12'(16 * b), $urandom());
+          default: write_reg(ADDR_PHIDP_OFFSET + 12'(16 * b), $urandom());
         endcase
       end
     endtask
@@ -1858,6 +1964,368 @@
       wait_drained(40000);
     endtask
 
+    //------------------------------------------------------------------------
+    // Calibration offsets
+
+    // Offset block: reset values, fields, unmapped words and writes in a core reset
+    task calibration_registers();
+      apb_result_t result;
+      logic [11:0] unmapped[$];
+      lane_word_t words[$];
+      dwell_scene scene;
+
+      check_all_regs(1'b1);
+      check_reg(12'h181);
+      check_reg(12'h186);
+      check_reg(12'h1B7);
+
+      unmapped = '{12'h140, 12'h170, 12'h17C, 12'h188, 12'h18C, 12'h198, 12'h19C, 12'h1A8,
+                   12'h1AC, 12'h1B8, 12'h1BB, 12'h1BC, 12'h1C0, 12'h1C4, 12'h1FC};
+      foreach (unmapped[i]) begin
+        check_reg(unmapped[i]);
+        write_reg(unmapped[i], 32'hFFFF_FFFF);
+      end
+      check_all_regs(1'b1);
+
+      // Every value is legal, and bits 31:16 read 0
+      for (int b = 0; b < BEAMS; b++) begin
+        write_reg(ADDR_ZDR_OFFSET + 12'(16 * b), 32'hFFFF_8000);
+        write_reg(ADDR_PHIDP_OFFSET + 12'(16 * b), 32'h1234_7FFF);
+        check_reg(ADDR_ZDR_OFFSET + 12'(16 * b));
+        check_reg(ADDR_PHIDP_OFFSET + 12'(16 * b));
+        write_reg(ADDR_ZDR_OFFSET + 12'(16 * b), 32'h8000_7FFF);
+        write_reg(ADDR_PHIDP_OFFSET + 12'(16 * b), 32'hFFFF_FFFF);
+        check_reg(ADDR_ZDR_OFFSET + 12'(16 * b));
+        check_reg(ADDR_PHIDP_OFFSET + 12'(16 * b));
+      end
+      for (int b = 0; b < BEAMS; b++) begin
+        write_reg(ADDR_ZDR_OFFSET + 12'(16 * b) + 12'd3, 32'(16'h1111 * (b + 1)));
+        write_reg(ADDR_PHIDP_OFFSET + 12'(16 * b) + 12'd1, 32'(16'hF0F0 >> b));
+      end
+      check_all_regs(1'b1);
+
+      // An APB reset alone keeps the offsets
+      pulse_resets(1'b0, 1'b1, RESET_MIN);
+      check_all_regs(1'b1);
+
+      // Writes inside a core reset fail at once and leave the reset values
+      fork
+        pulse_resets(1'b1, 1'b0, 1000.0);
+        begin
+          #(RESET_MIN + 30.0);
+          for (int b = 0; b < BEAMS; b++) begin
+            apb_transfer(1'b1, ADDR_ZDR_OFFSET + 12'(16 * b), 32'h0000_2222, 1'b0, result);
+            if (!result.error || result.access_cycles != 1)
+              fail("ZDR_OFFSET write inside a core reset did not fail at once");
+            apb_transfer(1'b1, ADDR_PHIDP_OFFSET + 12'(16 * b), 32'h0000_3333, 1'b0, result);
+            if (!result.error || result.access_cycles != 1)
+              fail("PHIDP_OFFSET write inside a core reset did not fail at once");
+          end
+        end
+      join
+      apb_transfer(1'b1, ADDR_PHIDP_OFFSET + 12'h030, 32'h0000_4444, 1'b1, result);
+      write_reg_retry(ADDR_NOISE_H + 12'h030, 32'h0);
+      check_all_regs(1'b1);
+
+      // One dwell per beam with the offsets back at 0
+      for (int b = 0; b < BEAMS; b++) begin
+        configure(b, 5, 16, 32'(600), 32'(600), 1'b1);
+        scene = make_scene(ZDR_PHASE_SPREAD, 16, 2.0);
+        make_dwell(b, 5, 16, scene, words);
+        push_words(b, words);
+      end
+      wait_drained();
+    endtask
+
+    // ZDR saturated and PhiDP folded at both ends. Each dwell's offsets are chosen from its
+    // planned codes, so that one gate lands exactly on an end and others pass it.
+    task calibration_edges();
+      lane_word_t words[BEAMS][$];
+      lane_word_t dwell_words[$];
+      dwell_scene scene;
+      moments_t raw[$];
+      int zdr[$];
+      int phidp[$];
+      int zdr_offset;
+      int phidp_offset;
+      int pulses;
+
+      for (int round = 0; round < 2; round++) begin
+        for (int b = 0; b < BEAMS; b++) begin
+          pulses = 6 + b;
+          if (round == 0) configure(b, pulses, 32, 32'(8), 32'(8), 1'b1);
+          scene = make_scene(ZDR_PHASE_SPREAD, 32, 2.0);
+          make_dwell(b, pulses, 32, scene, dwell_words);
+          words[b] = dwell_words;
+          plan_moments(words[b], pulses, 32, 32'(8), 32'(8), raw);
+          zdr.delete();
+          phidp.delete();
+          foreach (raw[g]) begin
+            zdr.push_back(int'($signed(raw[g].zdr)));
+            phidp.push_back(int'($signed(raw[g].phi_dp)));
+          end
+          case (4 * round + b)
+            0: begin
+              zdr_offset = pick_code(zdr, 0, 32767, 0) - 32767;
+              phidp_offset = pick_code(phidp, -16384, 16383, 0) + 16384;
+            end
+            1: begin
+              // One gate at -32768 before saturation, which must not leave as 0x8000
+              zdr_offset = pick_code(zdr, -32768, -1, -1) + 32768;
+              phidp_offset = pick_code(phidp, -16384, 16383, 0) - 16383;
+            end
+            2: begin
+              zdr_offset = -32768;
+              phidp_offset = pick_code(phidp, -16384, 16382, 0) + 16385;
+            end
+            3: begin
+              zdr_offset = 32767;
+              phidp_offset = -32768;
+            end
+            4: begin
+              zdr_offset = pick_code(zdr, -32768, 0, 0) + 32767;
+              phidp_offset = 32767;
+            end
+            5: begin
+              // PhiDP at -32768 before the fold, which a 16-bit wrap would leave as 0x8000
+              zdr_offset = pick_code(zdr, 0, 32767, 0) - 32768;
+              phidp_offset = pick_code(phidp, -16384, -1, -1) + 32768;
+            end
+            6: begin
+              zdr_offset = 1234;
+              phidp_offset = pick_code(phidp, 0, 16383, 0) - 32768;
+            end
+            default: begin
+              zdr_offset = pick_code(zdr, -32768, 32767, 0);
+              phidp_offset = pick_code(phidp, -16384, 16383, 0) - 1;
+            end
+          endcase
+          set_offsets(b, 16'(zdr_offset), 16'(phidp_offset));
+        end
+        for (int b = 0; b < BEAMS; b++) push_words(b, words[b]);
+        wait_drained();
+      end
+    endtask
+
+    // Weak gates with nonzero offsets, and strong gates driven to the ends beside them
+    task calibration_weak();
+      lane_word_t words[BEAMS][$];
+      lane_word_t dwell_words[$];
+      dwell_scene scene;
+      moments_t raw[$];
+      longint snr[$];
+      longint sorted[$];
+      int zdr[$];
+      int phidp[$];
+      real sigma;
+      logic [31:0] noise;
+      longint threshold;
+
+      sigma = 300.0;
+      noise = 32'($rtoi(2.0 * sigma * sigma));
+      for (int b = 0; b < BEAMS; b++) configure(b, 12, 32, noise, noise, 1'b1);
+      for (int round = 0; round < 2; round++) begin
+        for (int b = 0; b < BEAMS; b++) begin
+          scene = make_scene(NOISE_FIELD, 32, sigma);
+          make_dwell(b, 12, 32, scene, dwell_words);
+          words[b] = dwell_words;
+        end
+        plan_snr(words[0], 12, 32, noise, snr);
+        sorted = snr;
+        sorted.sort();
+        threshold = sorted[round == 0 ? 16 : 24];
+        write_reg(ADDR_SNR_THRESHOLD, 32'(16'(threshold)));
+
+        // Offsets taken from the gates that stay above the threshold
+        for (int b = 0; b < BEAMS; b++) begin
+          plan_moments(words[b], 12, 32, noise, noise, raw);
+          plan_snr(words[b], 12, 32, noise, snr);
+          zdr.delete();
+          phidp.delete();
+          foreach (raw[g]) begin
+            if (snr[g] < threshold) continue;
+            zdr.push_back(int'($signed(raw[g].zdr)));
+            phidp.push_back(int'($signed(raw[g].phi_dp)));
+          end
+          case (b)
+            0: set_offsets(b, 16'(pick_code(zdr, -32768, -1, -1) + 32768),
+                           16'(pick_code(phidp, -16384, -1, -1) + 32768));
+            1: set_offsets(b, 16'h8000, 16'h8000);
+            2: set_offsets(b, 16'h7FFF, 16'h7FFF);
+            default: set_offsets(b, 16'(pick_code(zdr, 0, 32767, 0) - 32767),
+                                 16'(pick_code(phidp, -16384, 16383, 0) + 16384));
+          endcase
+        end
+        for (int b = 0; b < BEAMS; b++) push_words(b, words[b]);
+        wait_drained();
+      end
+      write_reg(ADDR_SNR_THRESHOLD, 32'h0000_8000);
+    endtask
+
+    // Four beams with their own offsets ending dwells together, offsets rewritten at random
+    task calibration_contention();
+      dwell_plan_t plans[BEAMS][$];
+      int pulses;
+      int dwells_before;
+      stall_percent = 8;
+      stall_longest = 30;
+      gap_percent = 5;
+      for (int k = 0; k < 6; k++) begin
+        pulses = $urandom_range(4, 8);
+        for (int b = 0; b < BEAMS; b++)
+          plans[b].push_back(plan(pulses, 20, k % 2 == 0 ? ZDR_PHASE_SPREAD : WEATHER, 10.0));
+      end
+      for (int b = 0; b < BEAMS; b++) begin
+        configure(b, plans[b][0].pulses, 20, 32'(400 + 100 * b), 32'(500), 1'b1);
+        set_offsets(b, 16'(b % 2 == 0 ? 700 * (b + 1) : -900 * b), 16'(9000 * b - 13000));
+      end
+      dwells_before = gate0_seen[0] + gate0_seen[1] + gate0_seen[2] + gate0_seen[3];
+      writer_stop = 1'b0;
+      writer_offsets = 1'b1;
+      fork
+        config_writer();
+        begin
+          fork
+            stream_dwells(0, plans[0]);
+            stream_dwells(1, plans[1]);
+            stream_dwells(2, plans[2]);
+            stream_dwells(3, plans[3]);
+          join
+          wait_drained();
+          writer_stop = 1'b1;
+        end
+      join
+      writer_offsets = 1'b0;
+      stall_percent = 0;
+      gap_percent = 0;
+      if (gate0_seen[0] + gate0_seen[1] + gate0_seen[2] + gate0_seen[3] - dwells_before != 24)
+        fail($sformatf("%0d dwells read out, expected 24",
+                       gate0_seen[0] + gate0_seen[1] + gate0_seen[2] + gate0_seen[3]
+                       - dwells_before));
+    endtask
+
+    task test_calibration();
+      read_calibration = 1'b1;
+      write_reg_retry(ADDR_SNR_THRESHOLD, 32'h0000_8000);
+      calibration_registers();
+      calibration_edges();
+      calibration_weak();
+      calibration_contention();
+      check_all_regs(1'b1);
+      $display("ends reached: zdr +32767 %0d, -32767 %0d, phidp +16383 %0d, -16384 %0d, weak %0d",
+               zdr_top_seen, zdr_bottom_seen, phidp_top_seen, phidp_bottom_seen,
+               weak_offset_seen);
+      if (zdr_top_seen == 0 || zdr_bottom_seen == 0 || phidp_top_seen == 0
+          || phidp_bottom_seen == 0 || weak_offset_seen == 0)
+        fail("a ZDR or PhiDP end, or a weak gate with offsets, was never reached");
+    endtask
+
+    // Dwell B's gate 0 reloads the held offsets while A's last gates are still in flight: a
+    // value written once A's gate 0 has left must not reach A's gates 14 and 15. The stall
+    // starts just after A's last word, since an earlier one fills the partition's readout
+    // queue and holds B's words on the lane.
+    task calibration_overlap(logic [11:0] address, logic [31:0] value);
+      lane_word_t words[$];
+      dwell_scene scene;
+      int seen;
+      int dwell_a;
+      int dwell_b;
+      for (int k = 0; k < 2; k++) begin
+        scene = make_scene(WEATHER, 16, 15.0);
+        make_dwell(0, 4, 16, scene, words);
+        push_words(0, words);
+        if (k == 0) dwell_a = words[0].dwell;
+      end
+      dwell_b = words[0].dwell;
+      seen = gate0_seen[0];
+      while (gate0_seen[0] == seen) @(posedge clk);
+      write_reg(address, value);
+      wait_word(0, dwell_a, 3, 15);
+      wait_cycles(12);
+      stall_left = 100000;
+      wait_word(0, dwell_b, 3, 0);
+      if (!(expected[0].size() > 0 && expected[0][0].last_pulse_time != last_pulse_time[0]
+            && expected[0][0].gate <= 14))
+        bench_fault("dwell B's last pulse started after dwell A's gate 14 had left");
+      wait_cycles(30);
+      stall_left = 0;
+      wait_drained();
+    endtask
+
+    // Offset writes swept over two back-to-back readouts, with one beam alone or four
+    task calibration_sweep();
+      lane_word_t words[$];
+      dwell_scene scene;
+      int target;
+      int points;
+      int first_dwell;
+      int seen;
+      bit alone;
+      logic [15:0] value;
+
+      for (int b = 0; b < BEAMS; b++) configure(b, 4, 16, 32'(700), 32'(700), 1'b1);
+      points = 0;
+      for (int offset = 0; offset <= 300; offset += 4) begin
+        target = points % BEAMS;
+        alone = (points / BEAMS) % 2 == 0;
+        for (int b = 0; b < BEAMS; b++) begin
+          if (alone && b != target) continue;
+          for (int k = 0; k < 2; k++) begin
+            scene = make_scene(WEATHER, 16, 15.0);
+            make_dwell(b, 4, 16, scene, words);
+            push_words(b, words);
+            if (b == target && k == 0) first_dwell = words[0].dwell;
+          end
+        end
+        case (points % 5)
+          0: value = 16'h8000;
+          1: value = 16'h7FFF;
+          default: value = 16'($urandom());
+        endcase
+        wait_word(target, first_dwell, 2, 0);
+        seen = gate0_seen[target];
+        fork
+          begin
+            wait_cycles(offset);
+            if (points % 2 == 0) write_reg(ADDR_ZDR_OFFSET + 12'(16 * target), {16'hA5A5, value});
+            else write_reg(ADDR_PHIDP_OFFSET + 12'(16 * target), {16'h5A5A, value});
+          end
+          begin
+            // Every other lone point stalls the stream, so that dwell B's gate 0 queues
+            // behind A's last gates
+            if (alone && points % 2 == 1) begin
+              while (gate0_seen[target] == seen) @(posedge clk);
+              wait_cycles(4 * (points % 12));
+              stall_left = 200;
+            end
+          end
+        join
+        wait_drained();
+        points++;
+      end
+      $display("offsets written at %0d points of a readout", points);
+    endtask
+
+    task test_calibration_write();
+      read_calibration = 1'b1;
+      write_reg_retry(ADDR_SNR_THRESHOLD, 32'h0000_8000);
+      for (int b = 1; b < BEAMS; b++) set_enable(b, 1'b0);
+      configure(0, 4, 16, 32'(800), 32'(800), 1'b1);
+
+      // ZDR_OFFSET0 moved by 1 dB between dwells A and B, then PHIDP_OFFSET0, then both ends
+      set_offsets(0, 16'(250), -16'(3000));
+      calibration_overlap(ADDR_ZDR_OFFSET, 32'(350));
+      calibration_overlap(ADDR_PHIDP_OFFSET, 32'(12000));
+      set_offsets(0, 16'h7FFF, 16'h7FFF);
+      calibration_overlap(ADDR_ZDR_OFFSET, 32'h0000_8000);
+      calibration_overlap(ADDR_PHIDP_OFFSET, 32'h0000_8000);
+      calibration_overlap(ADDR_NOISE_H, 32'(40000));
+      check_all_regs(1'b1);
+
+      calibration_sweep();
+      check_all_regs(1'b1);
+    endtask
+
   endclass
 
   bench_sequences run = new();
@@ -1873,6 +2341,8 @@
       "reset_sweep": return 300.0;
       "registers": return 500.0;
       "long": return 600.0;
+      "calibration": return 600.0;
+      "calibration_write": return 1500.0;
       default: return 400.0;
     endcase
   endfunction
@@ -1916,6 +2386,8 @@
       "moments": run.test_moments();
       "dwells": run.test_dwells();
       "long": run.test_long();
+      "calibration": run.test_calibration();
+      "calibration_write": run.test_calibration_write();
       default: bench_fault({"unknown test ", test_name});
     endcase
 
diff -ruN tb/dpm_tb_model.sv ../tbwork/tb/dpm_tb_model.sv
--- tb/dpm_tb_model.sv
+++ tb/dpm_tb_model.sv
@@ -80,6 +80,11 @@
     return exp_table[j] >>> (-k);
   endfunction
 
+  // Phase folded into the 180-degree range of the PhiDP field
+  function automatic longint fold(longint x);
+    return ((x + 16384) & 64'sh7FFF) - 16384;
+  endfunction
+
   // CORDIC in vectoring mode
   function automatic void cordic(input longint x_in, input longint y_in,
                                  output longint magnitude, output int shift, output int angle);
@@ -123,7 +128,9 @@
 
   // Six moment codes of one readout gate
   function automatic moments_t moments(int pulses, sums_t h, sums_t v,
-                                       longint noise_h, longint noise_v, int threshold);
+                                       longint noise_h, longint noise_v, int threshold,
+                                       logic [15:0] zdr_offset = '0,
+                                       logic [15:0] phidp_offset = '0);
     longint count_h;
     longint count_v;
     longint power_h;
@@ -176,10 +183,10 @@
 
     result.power_h = 16'(sat(db(log_h)));
     result.power_v = 16'(sat(db(log_v)));
-    result.zdr = 16'(sat(db(log_h - log_v)));
+    result.zdr = 16'(sat(sat(db(log_h - log_v)) - longint'($signed(zdr_offset))));
     result.ldr = 16'(sat(db(log2_fixed(cross_h) - log2_fixed(power_h))));
     result.rho_hv = 16'(rho);
-    result.phi_dp = 16'(difference >>> 1);
+    result.phi_dp = 16'(fold((difference >>> 1) - longint'($signed(phidp_offset))));
 
     if (snr_code(pulses, h, noise_h) < threshold) result = {6{RESERVED}};
     return result;
