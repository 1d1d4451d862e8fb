Clean sign-off of both levels
=============================

Commit 29d9b37 was cloned into a fresh folder, with ``build/`` pointed at
an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt synthesis, both layouts to GDS and the partition's views, ran the
whole sign-off of ``dla_pair`` and then of ``dla_top``, and ended with the
project's own checks. It took 31 minutes of wall time on four threads a
tool. ``runs/signoff.csv`` is the file that this run recorded.

Sign-off
--------

Both levels passed::

    SIGNOFF PASS dla_pair: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dla_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` had nothing to compare in the fresh folder, because the locked
limits sit beside the working checkout only. ``signoff run --only lock`` on
each level in the working checkout passed (2 of 2 items each, and ``signoff
lock`` reports 0 of 2 locked files missing or changed). ``record`` wrote the
figures instead of comparing them. The top's ``levels`` check read the
partition's PASS from the same run.

==================================== ====================== ======================
Figure                               Before                 This run
==================================== ====================== ======================
``dla_pair`` verdict                 OPEN (mutants 25/30)   PASS
``dla_pair`` mutants, all / control  25 of 30 / 16 of 20    26 of 30 / 19 of 20
``dla_pair`` setup / hold            +0.803 / +0.057 ns     +0.803 / +0.057 ns
``dla_top`` verdict                  OPEN (levels)          PASS
``dla_top`` mutants, all / control   26 of 30 / 18 of 20    28 of 30 / 20 of 20
``dla_top`` setup / hold             +0.427 / +0.072 ns     +0.223 / +0.079 ns
``dla_top`` die                      3,164.16 x 1,447.74 um 3,164.16 x 1,436.40 um
                                     (4,580,881 um2)        (4,544,999 um2)
``dla_top`` IR drop, VDD / VSS       0.98% / 1.16%          0.91% / 1.13%
``dla_top`` cell area                326,026 um2            320,603 um2
``dla_top`` power (sustained)        154.4 mW               154.4 mW
==================================== ====================== ======================

The "before" column is the partition's run at the RTL of 9c9dbc0 and the
top's at commit 4ed050b (rows 9 and 13 of ``runs/runs.rst``). The top's
setup fell by 0.2 ns when the link band moved into the south strip, which
left that strip 11.34 um lower. The worst path is still the AXI register
``u_register_file.delay_register[3][0]`` into ``u_core_access``, whose hold
buffers on the crossing take 1.4 ns of the cycle. The larger drop is on VSS,
at ``u_pair2``, as before (the earlier record named it VDD), and it leaves
0.07% of the top's 1.2%.

Own checks
----------

In this run every own check passed except flat timing, which read
-0.009 ns of setup in ``func`` and ``bist`` at the slow corner, on the same
path that sign-off reads at +0.223 ns. The delays differed stage by stage,
with the same parasitics and derates. The cause was the cell Liberty: the own
checks read the kit's copy (revision 0.1.4), while the flow and sign-off
read the flow platform's (revision 0.1.3). Commit 1db0f73 points the own
checks at the platform's copy. That commit was checked out in the same folder
and the own checks ran again on the same build with ``make -k own-checks
CHECK_VIEWS=signoff``::

    PASS: 11961 of 12507 flops behind clock gates (95.6%, least 90%)
    PASS: idle 12.4%, partial 35.0% of full load
    SCAN PASS: 20 chains flushed with 793 shifts
    XPROP PASS: no control output unknown in 520 cycles after reset
    BIST PASS: March C- clean on all twelve macros
    mode   corner  setup ns   hold ns
    func   slow       0.235     0.205
    func   fast       1.634     0.057
    shift  slow       6.347     0.205
    shift  fast       7.040     0.058
    bist   slow       0.235     0.205
    bist   fast       1.634     0.057
    PASS: setup and hold met across the hierarchy in 6 mode and corner sessions
    PASS: every TopMetal2 line wider than 5 um keeps 5 um from neighbours that run beside it for over 50 um
    clock-path slew: not required, because no SDC in constraints/ sets set_max_transition -clock_path.
    PASS: 60 of 60 enable pins of 12 macros low from 8745 to 16995 ns
    PASS: none of 154 AXI-reset flops reaches a clk flop, a partition input or a clk clock-gate pin, other than through a listed synchronizer

Each check also turned down its bad input from ``tests/cases/checks`` (ten
cases, each ending "the check turns its bad input down, as it must"). The
power ratios moved from 12.2% and 34.6% to 12.4% and 35.0% with the
platform's library. The clock slew check has nothing to judge, since no
mode's SDC limits the slew on clock paths; sign-off's own clock slew item
reads 76 ps at the top and 55 ps in the partition against its 150 ps.

``make handoff`` passed in the same checkout at 29d9b37 (each level's views
timed as a macro at three corners, and the renamed-pin case turned down),
and ``make
reports CHECK_VIEWS=signoff`` wrote ``runs/power.rst``, ``runs/ir.rst`` and
``runs/test.rst`` and ``doc/images/dla_top_ir.png`` at commit 1db0f73.

The later revision of the cell library remains a risk that this sign-off
does not cover. Timed with it, the top's worst setup path is 0.2 ns longer
and misses by 9 ps.

Not checked
-----------

- The kit's extra DRC rules and the density rules, which the sign-off
  configuration leaves out above 10,000 cells and without metal fill.
- Metal fill, and the stricter antenna deck of the machine's notes.
- Glitch power, since activity comes from simulations without cell delays.
