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
6   162d264    dla_pair sign-off  +0.803   0.000    +0.054   0        0     325,968         dla_pair_signoff.rst
7   162d264    dla_top  sign-off  -0.159   -0.833   -0.005   0        0     322,910         dla_top_signoff.rst
8   162d264    dla_top  timing    +0.328   0.000    +0.053   0        n/a   n/a             dla_top_signoff.rst
9   9c9dbc0    dla_pair sign-off  +0.803   0.000    +0.057   0        0     326,289         dla_top_signoff.rst
                        (rebuilt)
10  9c9dbc0    dla_top  sign-off  +0.328   0.000    +0.053   0        0     314,388         dla_top_signoff.rst
                        (rebuilt)
11  b12e5d9    dla_top  sign-off  +0.224   0.000    +0.075   0        0     322,377         dla_top_signoff.rst
                        (band)
12  b12e5d9    dla_top  sign-off  +0.400   0.000    +0.075   0        0     324,290         dla_top_signoff.rst
                        (band)
13  4ed050b    dla_top  sign-off  +0.427   0.000    +0.072   0        0     326,026         dla_top_signoff.rst
                        (50 um
                        straps)
14  3994dd5    dla_top  sign-off  +0.223   0.000    +0.079   0        0     320,603         clean_signoff.rst
                        (2.2:1)
15  29d9b37    dla_pair sign-off  +0.803   0.000    +0.057   0        0     326,289         clean_signoff.rst
                        (clean)
16  29d9b37    dla_top  sign-off  +0.223   0.000    +0.079   0        0     320,603         clean_signoff.rst
                        (clean)
17  cea938c    dla_pair sign-off  +0.803   0.000    +0.057   0        0     326,290         release_1.0.rst
                        (release)
18  cea938c    dla_top  sign-off  +0.223   0.000    +0.079   0        0     320,600         release_1.0.rst
                        (release)
19  496d55a    dla_pair sign-off  +0.803   0.000    +0.057   0        0     326,289         release_1.1.rst
                        (clean)
20  496d55a    dla_top  sign-off  +0.498   0.000    +0.069   0        0     351,920         release_1.1.rst
                        (clean)
21  b43ab84    dla_pair sign-off  +0.803   0.000    +0.057   0        0     326,289         release_1.1.rst
                        (clean)
22  b43ab84    dla_top  sign-off  +0.547   0.000    +0.069   0        0     351,270         release_1.1.rst
                        (clean)
23  7e3a038    dla_pair sign-off  +0.803   0.000    +0.057   0        0     326,289         release_1.1.rst
                        (release)
24  7e3a038    dla_top  sign-off  +0.547   0.000    +0.069   0        0     351,270         release_1.1.rst
                        (release)
25  767a688    dla_pair sign-off  +0.804   0.000    +0.057   0        0     326,178         release_1.2.rst
                        (clean)
26  767a688    dla_top  sign-off  +0.459   0.000    +0.005   0        0     348,421         release_1.2.rst
                        (clean)
27  295de26    dla_pair sign-off  +0.804   0.000    +0.057   0        0     326,178         release_1.2.rst
                        (clean)
28  295de26    dla_top  sign-off  +0.436   0.000    +0.074   0        0     349,321         release_1.2.rst
                        (clean)
29  a0a3863    dla_pair sign-off  +0.804   0.000    +0.057   0        0     326,178         release_1.2.rst
                        (release)
30  a0a3863    dla_top  sign-off  +0.436   0.000    +0.074   0        0     349,321         release_1.2.rst
                        (release)
31  98ea557    dla_pair sign-off  +0.619   0.000    +0.059   0        0     329,573         release_1.3.rst
                        (clean)
32  98ea557    dla_top  sign-off  +0.418   0.000    +0.066   0        0     354,924         release_1.3.rst
                        (clean)
33  00ca384    dla_pair sign-off  +0.619   0.000    +0.059   0        0     329,573         release_1.3.rst
                        (release)
34  00ca384    dla_top  sign-off  +0.418   0.000    +0.066   0        0     354,924         release_1.3.rst
                        (release)
35  2999e1c    dla_pair sign-off  +0.619   0.000    +0.059   0        0     329,573         release_1.4.rst
                        (clean)
36  2999e1c    dla_top  sign-off  +0.424   0.000    +0.066   0        0     354,924         release_1.4.rst
                        (clean)
37  3acad9e    dla_pair sign-off  +0.619   0.000    +0.059   0        0     329,573         release_1.4.rst
                        (release)
38  3acad9e    dla_top  sign-off  +0.424   0.000    +0.066   0        0     354,924         release_1.4.rst
                        (release)
39  d91d22e    dla_pair timing    +0.620   0.000    +0.059   n/a      n/a   n/a             fill_and_decap.rst
40  d91d22e    dla_top  timing    +0.623   0.000    +0.067   n/a      n/a   n/a             fill_and_decap.rst
41  798263a    dla_pair timing    +1.078   0.000    +0.054   n/a      n/a   331,964         spare_placement.rst
42  f90b735    dla_pair sign-off  +1.010   0.000    +0.064   0        0     331,422         release_1.5.rst
                        (clean)
43  f90b735    dla_top  sign-off  +0.554   0.000    +0.105   0        0     335,564         release_1.5.rst
                        (clean)
44  f8592ac    dla_pair sign-off  +1.010   0.000    +0.064   0        0     331,422         release_1.5.rst
                        (release)
45  f8592ac    dla_top  sign-off  +0.554   0.000    +0.105   0        0     335,564         release_1.5.rst
                        (release)
46  c6c2925    dla_pair timing    +0.201   0.000    +0.064   n/a      n/a   n/a             release_1.6.rst
                        (150, 1.5
                        layout)
47  c6c2925    dla_top  timing    -0.230   -0.329   +0.105   n/a      n/a   n/a             release_1.6.rst
                        (150, 1.5
                        layout)
48  9bcda11    dla_pair slack     +0.390   0.000    +0.061   n/a      n/a   n/a             release_1.6.rst
                        (150)
49  9bcda11    dla_top  slack     +0.366   0.000    +0.095   n/a      n/a   n/a             release_1.6.rst
                        (150)
50  b434253    dla_pair slack     +0.393   0.000    +0.068   n/a      n/a   n/a             release_1.6.rst
                        (150)
51  b434253    dla_top  slack     +0.420   0.000    +0.094   n/a      n/a   n/a             release_1.6.rst
                        (150)
52  11f4c62    dla_top  slack     +0.507   0.000    +0.091   n/a      n/a   n/a             release_1.6.rst
                        (150)
53  6ffb65d    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.6.rst
                        (clean)
54  6ffb65d    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.6.rst
                        (clean,
                        150)
55  6ffb65d    dla_top  sign-off  +1.101   0.000    +0.074   0        0     346,173         release_1.6.rst
                        (clean)
56  6ffb65d    dla_top  sign-off  +0.317   0.000    +0.074   0        0     346,173         release_1.6.rst
                        (clean,
                        150)
57  65525bc    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.6.rst
                        (release)
58  65525bc    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.6.rst
                        (release,
                        150)
59  65525bc    dla_top  sign-off  +1.101   0.000    +0.074   0        0     346,173         release_1.6.rst
                        (release)
60  65525bc    dla_top  sign-off  +0.317   0.000    +0.074   0        0     346,173         release_1.6.rst
                        (release,
                        150)
61  e3e7db6    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.7.rst
                        (clean)
62  e3e7db6    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.7.rst
                        (clean,
                        150)
63  e3e7db6    dla_top  sign-off  +1.094   0.000    +0.103   0        0     346,739         release_1.7.rst
                        (clean)
64  e3e7db6    dla_top  sign-off  +0.310   0.000    +0.103   0        0     346,739         release_1.7.rst
                        (clean,
                        150)
65  300d680    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.7.rst
                        (clean)
66  300d680    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.7.rst
                        (clean,
                        150)
67  300d680    dla_top  sign-off  +1.098   0.000    +0.103   0        0     346,790         release_1.7.rst
                        (clean)
68  300d680    dla_top  sign-off  +0.314   0.000    +0.103   0        0     346,790         release_1.7.rst
                        (clean,
                        150)
69  f55cd07    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.7.rst
                        (release)
70  f55cd07    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.7.rst
                        (release,
                        150)
71  f55cd07    dla_top  sign-off  +1.098   0.000    +0.103   0        0     346,790         release_1.7.rst
                        (release)
72  f55cd07    dla_top  sign-off  +0.314   0.000    +0.103   0        0     346,790         release_1.7.rst
                        (release,
                        150)
73  44bafc0    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.8.rst
                        (clean)
74  44bafc0    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.8.rst
                        (clean,
                        150)
75  44bafc0    dla_top  sign-off  +1.098   0.000    +0.103   0        0     346,790         release_1.8.rst
                        (clean)
76  44bafc0    dla_top  sign-off  +0.314   0.000    +0.103   0        0     346,790         release_1.8.rst
                        (clean,
                        150)
77  cb62fa9    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.8.rst
                        (release)
78  cb62fa9    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.8.rst
                        (release,
                        150)
79  cb62fa9    dla_top  sign-off  +1.098   0.000    +0.103   0        0     346,790         release_1.8.rst
                        (release)
80  cb62fa9    dla_top  sign-off  +0.314   0.000    +0.103   0        0     346,790         release_1.8.rst
                        (release,
                        150)
81  93633d5    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.9.rst
                        (clean)
82  93633d5    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.9.rst
                        (clean,
                        150)
83  93633d5    dla_top  sign-off  +1.176   0.000    +0.076   0        0     338,821         release_1.9.rst
                        (clean)
84  93633d5    dla_top  sign-off  +0.579   0.000    +0.076   0        0     338,821         release_1.9.rst
                        (clean,
                        150)
85  92a8329    dla_pair sign-off  +1.202   0.000    +0.068   0        0     328,604         release_1.9.rst
                        (release)
86  92a8329    dla_pair sign-off  +0.393   0.000    +0.068   0        0     328,604         release_1.9.rst
                        (release,
                        150)
87  92a8329    dla_top  sign-off  +1.176   0.000    +0.076   0        0     338,821         release_1.9.rst
                        (release)
88  92a8329    dla_top  sign-off  +0.579   0.000    +0.076   0        0     338,821         release_1.9.rst
                        (release,
                        150)
=== ========== ======== ========= ======== ======== ======== ======== ===== =============== ==============================

Rows 6 to 14 are whole sign-off runs (or ``--only timing``) made in a
working tree with uncommitted changes on top of the named commit, so they
cannot be repeated from that commit alone. Rows 15 and 16 come from one
``make signoff`` in a fresh checkout of commit 29d9b37 with an empty
``build/``, and rows 17 and 18 from ``make signoff SIGNOFF_FLAGS=--release``
in a fresh checkout of release 1.0. Rows 19 to 22 are clean ``make
signoff`` runs of the two commits named, with the 0.5 ns pin skew between
``clk`` and ``axi_clk`` in the SDC; rows 21 and 22 sign off release 1.1,
and rows 23 and 24 are its release run from a fresh checkout of tag 1.1.
Rows 25 to 28 are clean ``make signoff`` runs with the fill, the kit's extra
DRC rules, its density rules and its antenna deck; rows 27 and 28 sign off
release 1.2, and rows 29 and 30 are its release run from a fresh checkout of
tag 1.2, without the extra rules. Rows 31 and 32 are the clean ``make
signoff`` of release 1.3, with the spare cells and revision cells, and rows
33 and 34 its release run from a fresh checkout of tag 1.3. Rows 35 and 36
are the clean ``make signoff`` of release 1.4, whose top is the metal-only
change of 1.3, signed off with ``frozen`` against it, and rows 37 and 38
its release run from a fresh checkout of tag 1.4. Rows 39 to 41 are
``signoff run --only timing`` of working trees with uncommitted changes on
top of the named commits, before the register file moved onto the core
clock (row 40 times the top's base, 6_eco, of the 1.3 netlist). Rows 42
and 43 are the clean ``make signoff`` of release 1.5, a new base of both
levels, and rows 44 and 45 its release run from a fresh checkout of tag 1.5. Rows 46 and 47 time release 1.5's layouts with the 150 MHz
configurations of c6c2925 (``--only timing``), and rows 48 to 52 are
``--only slack`` runs of the 150 MHz configurations on layouts of the
working build at the named commits. Rows 53 to 56 are the clean ``make
signoff`` of release 1.6, one layout of each level signed off at 133.33
and 150 MHz; rows 54 and 56 end OPEN on the bench's pending ``bist`` run. Rows 57 to 60 are its release run from a fresh checkout of tag 1.6 with
``--release``, under which rows 58 and 60 fail on those pending items. Rows
61 to 64 are the first clean ``make signoff`` of release 1.7, with the
capture mode and the ECO's hold cells on paths from ungated to gated flops;
its own checks found flat capture hold short with the kit's cells 0.1.4.
Rows 65 to 68 are the clean ``make signoff`` of release 1.7 with
``scan_en`` repaired as well, all four SIGNOFF PASS. Rows 69 to 72 are its release run
from a fresh checkout of tag 1.7 with ``--release``, every recorded figure
equal. Rows 73 to 76 are the clean ``make signoff`` of release 1.8, the same
layouts with the stuck-at patterns among the own checks, all four SIGNOFF
PASS with every recorded figure equal to 1.7's, and rows 77 to 80 its
release run from a fresh checkout of tag 1.8 with ``--release``. Rows 81
to 84 are the clean ``make signoff`` of release 1.9, the top laid out again
from its mended RTL and the partition's layout of 1.7, all four SIGNOFF
PASS, and rows 85 to 88 its release run from a fresh checkout of tag 1.9
with ``--release``, every recorded figure equal.
Sign-off reads the DRC count from the kit's deck and the
overflow from the router. Hold at placement is
read with ideal clocks before any hold repair, so
negative values there are expected; hold is repaired after the clock tree.
