Release 1.0
===========

Release 1.0 is tag ``1.0`` on commit cea938c. That commit was cloned into a
fresh folder beside the working checkout, so that sign-off could compare the
locked limits, pointed ``build/`` at an empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The first took 25 minutes of wall time, the second under a minute.
``--release`` holds both levels to the release bars, with nothing allowed
open, and its ``record`` check compares the main figures with
``runs/signoff.csv``, which the clean run of commit 29d9b37 wrote
(``runs/clean_signoff.rst``).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 364 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 573 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure that ``record`` compares came out equal to the clean run's, to
the digits printed:

=================== ================== ==================
Figure              ``dla_pair``       ``dla_top``
=================== ================== ==================
setup slack         +0.803 ns          +0.223 ns
hold slack          +0.057 ns          +0.079 ns
die area            802,691 um2        4,544,999 um2
cell area           326,290 um2        320,600 um2
wire length         790,640 um         2,191,000 um
power (sustained)   33.625 mW          154.36 mW
synthesized cells   16,997             11,001
=================== ================== ==================

Own checks
----------

The own checks at the end of ``make signoff`` all passed, with the figures of
``runs/clean_signoff.rst``::

    PASS: 11961 of 12507 flops behind clock gates (95.6%, least 90%)
    PASS: idle 12.4%, partial 35.0% of full load
    SCAN PASS: 20 chains flushed with 793 shifts
    XPROP PASS: no control output unknown in 520 cycles after reset
    BIST PASS: March C- clean on all twelve macros
    PASS: setup and hold met across the hierarchy in 6 mode and corner sessions
    PASS: every TopMetal2 line wider than 5 um keeps 5 um from neighbours that run beside it for over 50 um
    PASS: 60 of 60 enable pins of 12 macros low from 8745 to 16995 ns
    PASS: none of 154 AXI-reset flops reaches a clk flop, a partition input or a clk clock-gate pin, other than through a listed synchronizer

Flat timing read setup +0.235 ns and hold +0.057 ns again, and each of the
ten bad inputs was turned down.

Hand-off
--------

``make handoff`` built the views of both levels and timed each as a macro at
the three corners::

    HANDOFF CHECK PASS: dla_pair, 3 corners
    HANDOFF CHECK PASS: dla_top, 3 corners
    handoff_pin_renamed: the check turns its bad input down, as it must

Not run
-------

The power, IR and test reports were not generated again in this run; those
in ``runs/`` come from the build of the clean run. The kit's extra DRC rules
and density rules, metal fill and the stricter antenna deck were not run.
