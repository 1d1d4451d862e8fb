Decap cells after routing and timing-aware metal fill
=====================================================

Release 1.4 placed its decap cells before detailed routing and filled
Metal1 to TopMetal1 up to 0.45 um from every signal wire. The fill took
0.370 ns of setup from ``read_pointer[3]`` in the partition and 0.310 ns from
``A_ADDR[7]`` of capture macro B at the top, so ``make check-fill-timing`` left
+0.249 ns and +0.114 ns on sign-off's setup slack. That check also timed the
functional mode alone.

Three things changed:

- Plain filler goes in before detailed routing, and the four-site fillers
  become ``sg13g2_decap_4`` after it. The router's check runs on the whole
  die, and a decap cell near a marker goes back to filler
  (``flow_place_decaps``).
- The metal fill keeps 1 um from the wires of clock nets, of nets at macro
  and partition pins, of nets under 0.6 ns of setup slack and of the paths
  that fill slows by more than 0.15 ns, and off their footprint on the
  layers above and below (``flow_metal_fill``). The last set comes from the
  timer, which compares each endpoint's slack with and without the fill and
  fills again until no path loses more.
- ``make check-fill-timing`` times every ``[[mode]]`` of the level's sign-off
  configuration at slow and fast and bounds setup and hold in each, and
  ``check-fill-timing-mode-case`` shows that a log without one mode at one
  corner fails.

All runs were made on a working tree of commit d91d22e with this change, on
CPUs 4 to 7 with four threads (``PNR_CPUS=4-7 TOOL_THREADS=4
TOOL_CPUS=4-7``). The build started from a copy of the release 1.4 build, and
both levels were laid out again from the floorplan. The top was measured on
its base, ``6_eco``: the metal-only stage ``7_metal_eco`` was not run, and
``base.ok`` no longer matches release 1.3, as expected for a new base. A
second run of both levels from the floorplan gave byte-identical DEF and GDS
files.

Decap cells
-----------

No decap cell had to go back to filler at either level:

================= ============== ================== ===============
Level and stage   Four-site      Decap cells        Router markers
                  fillers        after the check    after the check
================= ============== ================== ===============
dla_pair 5_route  39,580         39,580             0
dla_pair 6_eco    39,561         39,561             0
dla_top 5_route   26,020         26,020             0
dla_top 6_eco     25,477         25,477             0
================= ============== ================== ===============

The decap cells cost no routing. The partition's ``5_route.def`` has the
same ``NETS`` section as release 1.4's, whose decap cells stood in the rows
during routing. At the top, the route stage was run a second time from the
same ``4_clock.odb`` with the decap cells placed before detailed routing, and
its ``NETS`` section is the same as well (same checksum), with the same
slack (+0.284 ns without fill, +0.268 ns with it). In a scratch session of
the partition, a Metal1 wire added across one decap cell gave two markers,
and that cell alone went back to filler::

    decap round 0: 2 markers, 1 decap cells back to filler
    decap cells in place of filler: 39560 of 39561 four-site fillers, 1 left as filler beside routed Metal1

Route-stage setup
-----------------

``5_route.log`` times the routed database with the fill, and
``5_route.fill_nets.rpt`` without it. The release 1.4 figures without fill
come from the same extraction of its ``5_route.odb`` with the fill removed.

========== ===================== ===================== ===================== =====================
Level      1.4, with fill        1.4, without fill     This run, with fill   This run, without fill
========== ===================== ===================== ===================== =====================
dla_pair   +0.503 ns             +0.565 ns             +0.517 ns             +0.565 ns
dla_top    -0.075 ns             +0.000 ns             +0.268 ns             +0.284 ns
========== ===================== ===================== ===================== =====================

The partition gains only what the lighter fill gives. The top's gain does
not come from the decap cells, as shown above. The partition's timing model
changed with its fill, so the top was placed differently from ``3_place`` on
(-0.200 ns then, -0.126 ns now), and its clock stage ends at +0.566 ns
against +0.251 ns. The top entered its ECO at +0.289 ns (``6_eco_before``,
+0.005 ns in 1.4).

Final timing
------------

The flow's figures are the last lines of ``6_eco.log``, with the fill.
Sign-off's come from ``signoff run signoff/dla_pair.toml --only timing`` and
from the same run on a copy of ``signoff/dla_top.toml`` that names the
top's ``6_eco.def`` and ``dla_top_base.gds``. Release 1.4's sign-off timed
``7_metal_eco``.

========== ======================= ======================= ======================= =======================
Level      Flow 1.4 (setup, hold)  Flow now                Sign-off 1.4            Sign-off now
========== ======================= ======================= ======================= =======================
dla_pair   +0.503, +0.072 ns       +0.517, +0.073 ns       +0.619, +0.059 ns       +0.620, +0.059 ns
dla_top    +0.168, +0.066 ns       +0.454, +0.068 ns       +0.424, +0.066 ns       +0.623, +0.067 ns
========== ======================= ======================= ======================= =======================

The top's ECO needed 200 hold buffers in the shift round and 179 in the
functional round (372 and 288 in 1.4), and no crossing delay cell (6 in
1.4). Its route stage added 148 crossing delay cells and 683 hold buffers
(44 and 537 in 1.4), so the top's hold cells are not fewer on the whole.

Fill
----

``5_route.fill_nets.rpt`` of the top::

    nets kept clear of fill: 1543 clock, 1646 at macro or partition pins, 396 under 0.60 ns of setup slack
    round 0: 3585 nets kept clear, 166485 keep-outs, largest loss 0.161 ns at u_output_stage.out_sample[6]$_DFF_PN0_/D, 3 endpoints lose over 0.150 ns, 5 nets added
    round 1: 3590 nets kept clear, 166758 keep-outs, largest loss 0.154 ns at u_calibration.u_buffer.g_macro[1].u_sram.u_macro/A_ADDR[5], 2 endpoints lose over 0.150 ns, 4 nets added
    round 2: 3594 nets kept clear, 167105 keep-outs, largest loss 0.133 ns at u_output_stage.out_sample[5]$_DFF_PN0_/SCD, 0 endpoints lose over 0.150 ns, 0 nets added

The partition needs two rounds (1,293 nets, then 1,542). Its fill now
raises the total net capacitance by 7.6% (9.8% in 1.4) and the top's by
1.7% (3.6%). Before the widths were chosen, the fill alone was tried on the
partition's ``6_eco.odb`` with other keep-outs:

=============================== ============= ============ ============ ============
Keep-out (own layer, across),   Largest loss  Metal2 fill  Metal3 fill  Metal4 fill
budget                          (flow)        (die share)  (die share)  (die share)
=============================== ============= ============ ============ ============
none (release 1.4)              0.370 ns      27.85%       28.01%       36.31%
1.0 um, 0, 0.15 ns (chosen)     0.148 ns      25.34%       25.40%       32.21%
1.0 um, 0, 0.10 ns              0.120 ns      24.16%       24.14%       30.43%
1.5 um, 0.5 um, 0.15 ns         0.140 ns      23.87%       24.00%       30.48%
2.0 um, 1.0 um, 0.15 ns         0.146 ns      22.57%       22.55%       28.73%
2.0 um, 1.0 um, 0.08 ns         0.072 ns      19.83%       17.92%       22.19%
=============================== ============= ============ ============ ============

With its wires the partition's Metal2 reads 12.2% more than its fill and
Metal3 14.0% more, so the last two rows would have broken Mn.j (35%) on
Metal2 (34.8% and 32.1%), and the last on Metal3 as well (31.9%). These
totals are estimated from the fill reports, and the density deck ran on
the chosen widths alone. The chosen widths keep the most fill for a loss
under the budget.

Fill bounds
-----------

``make check-fill-timing`` with the new check on release 1.4's layouts
(partition ``6_eco``, top ``7_metal_eco``, with 1.4's sign-off reports) and on
this run's (both ``6_eco``, ``TOP_FINAL=6_eco``, with the sign-off runs
above). Each entry is sign-off's slack less the largest loss at one
endpoint, setup and hold, in ns. ``bist`` reads the same as ``func`` at both
levels.

========== ====== ====== ================== ================== ================== ==================
Level      Mode   Corner 1.4 setup          Now setup          1.4 hold           Now hold
========== ====== ====== ================== ================== ================== ==================
dla_pair   func   slow   0.619-0.370=0.249  0.620-0.149=0.471  0.222              0.230
dla_pair   func   fast   2.471              2.545              0.059-0.006=0.053  0.059-0.002=0.057
dla_pair   shift  slow   2.972              3.193              0.222              0.230
dla_pair   shift  fast   3.637              3.711              0.053              0.057
dla_top    func   slow   0.424-0.310=0.114  0.623-0.136=0.487  0.177              0.215
dla_top    func   fast   1.778              1.825              0.066-0.016=0.050  0.067-0.005=0.062
dla_top    shift  slow   6.770              6.956              0.177              0.215
dla_top    shift  fast   7.241              7.297              0.050              0.062
========== ====== ====== ================== ================== ================== ==================

The largest setup loss is now at ``low_partial[5]`` of a tap multiplier in
the partition and at ``u_mbist_controller.finished`` at the top. The top's
largest hold loss at slow, 0.013 ns at ``out_sample[48]``, comes from the
Activ and GatPoly fill, which the check adds as Metal1 plates.
``check-fill-timing-case``, ``check-fill-timing-gds-case`` and
``check-fill-timing-mode-case`` each failed their bad input with the
expected line::

    FAIL: dla_pair func setup at slow: sign-off slack 0.010 ns less the fill loss of 0.149 ns leaves -0.139 ns
    FAIL: build/checks/cases/fill_timing_no_tm2.gds has no fill on 134/22 in dla_pair
    FAIL: dla_pair: build/checks/cases/fill_timing_no_shift_fast.session: without fill is not timed in mode shift at fast

Density
-------

The PDK's density deck (``rule_decks/density.drc``, deep mode, as sign-off
runs it) on each level's own GDS found no marker, the 800 um windows
included. Release 1.4's figures are those of its sign-off, whose top GDS is
``dla_top.gds``; this run's top GDS is ``dla_top_base.gds``.

============ ======= ======= ======= ======= ======= ======= ======= ========= =========
Level        Activ   GatPoly Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1 TopMetal2
============ ======= ======= ======= ======= ======= ======= ======= ========= =========
Limits       35-55%  15% min 35-60%  35-60%  35-60%  35-60%  35-60%  25-70%    25-70%
pair, 1.4    38.89%  22.56%  43.36%  40.08%  41.96%  48.64%  43.88%  55.19%    26.48%
pair, now    38.89%  22.56%  42.90%  37.57%  39.35%  44.53%  42.05%  49.87%    26.48%
top, 1.4     36.85%  21.16%  46.26%  42.53%  42.87%  49.68%  41.30%  51.77%    58.94%
top, now     36.85%  21.16%  45.67%  38.89%  40.82%  44.22%  39.79%  45.51%    58.94%
============ ======= ======= ======= ======= ======= ======= ======= ========= =========

Routing
-------

The router ended with 0 violations at both stages of both levels, and
``check_antennas`` found none. The router's check on each final
``6_eco.odb``, fill included, found 0 markers, and ``check_antennas`` 0
violations.

Not run
-------

- No whole ``make signoff``. Of sign-off only the ``timing`` group ran, and
  the density deck by hand. DRC's main and extra rules, LVS, the routing and
  antenna checks of sign-off, IR and power were not run on these layouts.
- The top's metal-only stage. It refills the layers that its patch changes
  with plain ``density_fill``, without the keep-outs, so a metal change
  made on this base would lose them on those layers.
- The flat timing check and the other own checks.
