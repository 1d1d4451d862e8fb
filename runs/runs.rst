Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% setup uncertainty; at placement the
clocks are ideal. Area is standard-cell area without fill, with the
level's macros in brackets. Records of the runs are beside this file.

=== ========== ======== ========= ======== ======== ======== ======== ===== =============== ==============================
No. Commit     Level    Stage     WNS (ns) TNS (ns) Hold     Overflow DRC   Area (um2)      Record
=== ========== ======== ========= ======== ======== ======== ======== ===== =============== ==============================
1   705336a    dla_pair synthesis n/a      n/a      n/a      n/a      n/a   14,320 cells    first_synthesis.rst
2   de209dd    dla_pair synthesis n/a      n/a      n/a      n/a      n/a   16,980 cells    first_synthesis.rst
3   de209dd    dla_top  synthesis n/a      n/a      n/a      n/a      n/a   11,021 cells    first_synthesis.rst
4   94a5ce2    dla_pair placement +0.540   0.000    -0.426   n/a      n/a   425,338 (incl.  placement.rst
                                                                            115,041 macros)
5   94a5ce2    dla_top  placement +0.444   0.000    -0.624   n/a      n/a   see record      placement.rst
=== ========== ======== ========= ======== ======== ======== ======== ===== =============== ==============================

Hold at placement is read with ideal clocks before any hold repair, so
negative values there are expected; hold is repaired after the clock tree.
