Faults of the last March element
================================

DR-10 asks that a fault which only the last element of March C- reads, the
r0 after the last write element, still fails the BIST run. Every fault that
``bist_faults`` planted before was found earlier in the march, so the order
of fail before done rested on the RTL alone. Coupling faults were added to the
bench's SRAM models and to the planted copies of the kit's models. The
aggressor word lies below the victim, so the victim goes wrong only at the
element 4 write of the aggressor, after its own element 4 visit
(``doc/verification.rst``, Last March element).

All runs below were made on a working tree of commit 1d5f673 with the
changes that this record comes with, on CPUs 12 to 14.

Faults
------

============================= ============================== ====== ========= ====== ==============
Run                           Macro                          Bit    Aggressor Victim Writes through
============================= ============================== ====== ========= ====== ==============
``bist_faults`` (RTL)         capture macro B (one-port)     47     254       255    port A
``bist_faults`` (RTL)         ``u_pair3`` channel 1 buffer   15     0         128    either port
``bist_faults`` (RTL)         ``u_pair1`` channel 0 buffer   7      254       255    port B
``check-bist-case`` (netlist) coefficient macro 0 (one-port) 47     254       255    either port
``check-bist-case`` (netlist) ``u_pair0`` channel 0 buffer   7      254       255    port B
============================= ============================== ====== ========= ====== ==============

The eight older faults of ``bist_faults`` and the two stuck cells of
``check-bist-case`` are kept.

Results
-------

``make bench TOOL_CPUS=12-14 TOOL_THREADS=3`` passed all twelve runs. The new
runs of ``bist_faults`` ended::

    NOTE 389673.0 ns, cycle 51956: bist_faults: buffer.macro1.couple.47.254.255: status 0x201
    NOTE 433113.0 ns, cycle 57748: bist_faults: pair3.channel1.couple.15.0.128: status 0x021
    NOTE 476553.0 ns, cycle 63540: bist_faults: pair1.channel0.coupleb.7.254.255: status 0x009
    NOTE 525753.0 ns, cycle 70100: bist_faults: clean run after traffic: status 0x001
    FIGURE cycles 70370

A Verilator build of the same bench (``--binary --timing --x-initial unique
--x-assign unique``, run with ``+verilator+rand+reset+2``), as sign-off
builds it, gave the same statuses and notes for ``bist_faults``.

``make check-bist check-bist-case TOOL_CPUS=12-14 TOOL_THREADS=3
CHECK_CPUS=12-14 CHECK_VIEWS=signoff
FINAL_NETLIST_dla_pair=build/pnr/dla_pair/6_eco.v
FINAL_NETLIST_dla_top=build/pnr/dla_top/6_eco.v`` passed on the layout's
final netlists. The build held no ``6_eco_typ.spef``, which the file check
of every own check asks for, so sign-off's parasitics stood in for that
check alone. The BIST bench reads no parasitics. The clean run read
``MBIST_STAT 0x001 after 5677 cycles``, and the planted run::

    MBIST_STAT 0x255 after 5677 cycles, then 0x255
    FATAL: scripts/checks/bist_tb.sv:107: BIST FAIL: compare failed in u_pair0 lane buffers, u_pair2 lane buffers, coefficient macro 0, capture macro B
    fault trace: ...u_coefficient_bank.g_macro[0]... BIST cycle 1793, port A read 4 of word 255, bit 47 reads 1
    fault trace: ...u_coefficient_bank.g_macro[0]... BIST cycle 1796, port A write of 0 to word 254 sets word 255 bit 47, which held 0
    fault trace: ...u_coefficient_bank.g_macro[0]... BIST cycle 2560, port A read 5 of word 255, bit 47 reads 1
    fault trace: ...u_pair0.g_channel[0]... BIST cycle 4353, port B read 4 of word 255, bit 7 reads 1
    fault trace: ...u_pair0.g_channel[0]... BIST cycle 4356, port B write of 0 to word 254 sets word 255 bit 7, which held 0
    fault trace: ...u_pair0.g_channel[0]... BIST cycle 5120, port B read 5 of word 255, bit 7 reads 1

The cycles are those of the RTL run. The same targets with
``CHECK_VIEWS=signoff`` alone, on sign-off's ``final.v`` of both levels, gave
the same lines.

Last element kept out of fail
-----------------------------

To show that no earlier element reads these faults, a copy of the engine
registers a flag with every issue of element 5 and clears the read from the
compare pipeline with it, so that element 5 never sets fail::

    mkdir -p build/mutants/last_element
    sed -e 's/^  logic \[2:0\]              check_pipe;     \/\/ \[k\]: a read issued k + 1 cycles ago$/&\n  logic                    final_read;/' \
        -e 's/^      check_pipe <= 3'"'"'d0;$/&\n      final_read <= 1'"'"'b0;/' \
        -e 's/^      check_pipe <= {check_pipe\[1:0\], a_read || b_read};$/      final_read <= issue \&\& element == 3'"'"'d5;\n      check_pipe <= {check_pipe[1:0], (a_read || b_read) \&\& !final_read};/' \
        rtl/mbist_engine.sv > build/mutants/last_element/mbist_engine.sv
    make bench TOOL_CPUS=12-14 TOOL_THREADS=3 BENCH_ROOT=build/mutants/last_element/sim \
      TOP_RTL="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
        | sed 's#rtl/mbist_engine.sv#build/mutants/last_element/mbist_engine.sv#')"

``make bench`` failed, as it must, on ``bist_faults`` alone. The eleven other
runs passed, and so did the eight older faults::

    ERROR 389673.0 ns, cycle 51956: bist_faults: buffer.macro1.couple.47.254.255: status 0x001 then 0x001, expected 0x201
    ERROR 433113.0 ns, cycle 57748: bist_faults: pair3.channel1.couple.15.0.128: status 0x001 then 0x001, expected 0x021
    ERROR 476553.0 ns, cycle 63540: bist_faults: pair1.channel0.coupleb.7.254.255: status 0x001 then 0x001, expected 0x009
    BENCH FAIL bist_faults: buffer.macro1.couple.47.254.255: status 0x001 then 0x001, expected 0x201 (3 errors)

========================================= ===================== ===================
Case                                      Engine as designed    Element 5 kept out
========================================= ===================== ===================
eight older faults of ``bist_faults``     reported              reported
three coupling faults of ``bist_faults``  reported              missed (0x001)
clean run after traffic                   0x001                 0x001
========================================= ===================== ===================

Bench log names
---------------

With the longer ``+sram_fault`` list, the log that ``make bench`` named
after the whole run string was longer than a file name may be. The run left
no log, and ``make bench`` still passed, since it only read the logs that
exist. Each log is now named after its test, and the target fails unless
every run has left one.

Not run
-------

Sign-off's bench, coverage and mutants with the new fault list, the engine
copy on the netlists, and any run with delays.
