Builds that follow content, not dates
=====================================

The release 1.5 record noted that a working build which kept a typical
extraction of the partition from an earlier layout wrote another typical
view of the partition, and that the top's ECO, which reads that view, then
gave another DEF than a fresh checkout. That was reproduced on the flow of
c6c2925 and its cause removed, and every stage of the build now depends on the
content of the files it reads instead of their dates.

Cause
-----

There were two causes, one in the views and one in make.

- ``flow/lib/abstract.tcl`` looked for ``6_eco_typ.spef`` by name and read
  the nominal ``6_eco.spef`` only when none was there. The partition's last
  stage writes no typical file, so a clean run read the nominal one. A file
  left by ``make build/pnr/dla_pair/6_eco_typ.spef`` of an earlier layout
  was never remade, since nothing asked for it, and the view read it.
- Make compared dates. Each stage after the floorplan listed only its own
  script and the database before it, although every stage also reads the
  flow's procedures, the level's setup, the constraints, the hooks, the kit
  and, at the top, the partition's views. Constraints were a prerequisite of
  the floorplan alone, and ``constraints/grade.sdc`` of nothing. A stage
  whose database came out the same would still rebuild everything after
  it, and a touched file rebuilt as much as an edited one. Synthesis and
  layout took ``DLA_GRADE`` from whatever the shell held.

Fix
---

- The views read only the SPEF file that make names in ``ABSTRACT_SPEF``,
  each corner its own, the typical corner the nominal extraction (its scale
  is 1), and fail without one (631f3b5).
- Every result depends on a content stamp beside it, for instance
  ``build/pnr/dla_pair/stamps/6_eco.odb.stamp``. The stamp holds the
  settings that change the result and the sha256 of every file the result
  reads. Its rule runs on every call, after the files it hashes are made,
  and rewrites the stamp only when that text changes (4f06c5d, aefe607).
- ``FLOW_GRADE`` (133 by default) is passed to synthesis and to every layout
  session as ``DLA_GRADE``.
- The versions of synthesis and of the router are read once a call
  (f1e1d63), and KLayout's in ``flow/flow.mk``.

A stamp of the partition's ECO begins with the router's version line
(``PNR_VERSION``) and goes on::

    PNR_THREADS=4
    FLOW_GRADE=133
    SDC_dla_pair=constraints/dla_pair.flow.sdc
    3ddc6e9183e5ab48...  build/pnr/dla_pair/5_route.odb
    3130c153d0f15acf...  flow/dla_pair/eco.tcl

What each result now hashes:

======================== ===================================================== ==========================
Result                   Files                                                 Settings
======================== ===================================================== ==========================
Synthesis of a level     the RTL that the design file lists, the level's       synthesis version, grade
                         ``grade.sdc``, the sign-off helper ``sdc.tcl``, the
                         synthesis script, the kit's slow Liberty files and
                         technology LEF
Every layout session     ``flow/lib/flow.tcl``, ``fill.json``, the level's     router version, threads,
                         ``setup.tcl``, all of the level's constraints with    grade, the level's SDC
                         ``grade.sdc`` and the sign-off helper, the kit's
                         LEFs, Liberty files at three corners, ``setRC.tcl``
                         and extraction rules
Stages 1 to 6            the session files above, the stage's script, the      as above, and the
                         database before it (the netlist for the floorplan),   TopMetal2 rows for the
                         the scan and spare scripts where sourced, every hook  top's power stage
                         file, and at the top the partition's LEF and the
                         models of the session's corners (slow, slow and fast
                         from the tree on, all three in the ECO)
Partition and top views  session files, the stage's database, the corner's     as for the stages
                         SPEF, ``abstract.tcl``, the partition's views of the
                         corner at the top
Typical SPEF             the nominal SPEF and ``flow.tcl``                     none
Mode SDCs                session files, final database and slow SPEF,          as for the stages
                         ``modes.tcl``, the partition's slow views at the top
GDS                      final DEF, layer map, LEFs, cell and partition GDS,   KLayout version, the
                         ``stream.py``, at the top ``activ_fill.py`` and the   TopMetal2 rows for the
                         kit's filler script, fill macro and technology        partition
Base check               the base hashes and the four files they list          none
Metal ECO patch          base check, new netlist, ``eco_patch.py`` and the     none
                         netlist reader, typical Liberty, the base's netlist,
                         DEF and scan chains
Metal ECO                patch, start DEF, its three scripts and helpers,      as for the stages, and
                         session files, hooks, the partition's slow and fast   the ECO's top layer
                         views
Hand-off models          session files, final database, sign-off's SPEF, the   as for the stages
                         partition's LEF and hand-off model
======================== ===================================================== ==========================

Files that a stage writes beside its database (DEF, netlist, SPEF files,
scan chains) are made by that stage's rule, so a result that hashes them
waits for it.

Runs
----

All layout ran with ``PNR_CPUS=8-11 TOOL_CPUS=8-11 CHECK_CPUS=8-11
PNR_THREADS=4``. Build A is the working build ``build`` of this branch,
built from an empty folder on aefe607 with ``make synth`` and then ``make
pnr-gds dla_pair-abstract``, and then changed and rebuilt as below. Build B
is a clone checked out at aefe607 with its own empty build folder under
``/var/cache``, built the same way once. The old flow ran in a third clone
at c6c2925.

The hazard on the old flow. After a fresh build, the partition's
tree was set to ``-sink_clustering_max_diameter 100`` in ``flow/dla_pair/clock.tcl``
and ``make dla_pair-eco build/pnr/dla_pair/6_eco_typ.spef`` ran, which left
that layout's typical extraction. The file was then restored and ``make
pnr-gds dla_pair-abstract`` ran. The partition came back to its fresh layout,
but its typical view read the kept file::

    read build/pnr/dla_pair/6_eco_typ.spef

The top's ECO then placed 294 cells other than fillers elsewhere and routed
differently. The counts of its hold cells stayed the same (349, 37 and 0 in
its three rounds). A first try with the placement density at 0.60 instead
of the tree change also left a stale file and another typical view, but the
same top DEF.

The same steps on build A. ``clock.tcl`` was changed in the same way, the build ran
with the typical SPEF, and the file was restored and built again. The kept file is still
in the folder (``76c2b96541f8...``, the same as the old flow's), and the
view read the nominal extraction::

    read build/pnr/dla_pair/6_eco.spef

Hashes (first twelve digits) of the base files and the typical view:

============================== ============ ============ ============ ============ ============
File                           c6c2925      c6c2925,     aefe607 A,   aefe607 A,   aefe607 B,
                               fresh        stale typ    changed      restored     fresh
                                            SPEF kept                 (stale kept)
============================== ============ ============ ============ ============ ============
``dla_pair/6_eco.def``         d7318c93c5fe d7318c93c5fe 64c9b9e38751 d7318c93c5fe d7318c93c5fe
``dla_pair/dla_pair.gds``      ee34b670d5e9 ee34b670d5e9 24a71bda60ce ee34b670d5e9 ee34b670d5e9
``dla_top/6_eco.def``          d9691aa7eb4d 236790fbcd9e ea97c862593a d9691aa7eb4d d9691aa7eb4d
``dla_top/dla_top.gds``        8af386bd80f8 ce37070072a9 91416de4042f 8af386bd80f8 8af386bd80f8
``dla_pair/dla_pair_typ.lib``  98571b2f24b6 b487e4710a18 cea4c0a9431d 98571b2f24b6 98571b2f24b6
============================== ============ ============ ============ ============ ============

In full, build A after the restore and build B gave the same sums, and the
same as ``flow/dla_top/release_1.5.sha256`` (whose ``dla_top_base.gds``
matches ``dla_top.gds`` here)::

    d7318c93c5fe0752dc8e52facf1879e2955e00e23c5438469bf69fc921394fd3  dla_pair/6_eco.def
    ee34b670d5e9d2ec131d49d1754399d207258a301f75fdca61afb2bb451d61ae  dla_pair/dla_pair.gds
    d9691aa7eb4dd9f30df5dfbe47362bbd93f1fe030102cbb9a4bb498ddd94b245  dla_top/6_eco.def
    8af386bd80f8c9dc576d993d5ebe6006e278e1747e21c8fe4abfe732f3e5921f  dla_top/dla_top.gds

Every stamp of B but the hook paths matched A's, and the databases and
DEF files of all twelve stages were the same in both. The partition's LEF, slow and fast models were
equal in every column but A's changed one, where they were not taken.

What each incremental call ran on build A, from its log:

============================================= ======================================= =========
Change                                        Ran                                     Time
============================================= ======================================= =========
none                                          nothing                                 1.9 s
touch of ``place.tcl``, ``flow.tcl``,         nothing                                 1.8 s
``grade.sdc``, ``dla_pair.sv`` and
``repair.tcl``
comment added to ``flow/dla_top/eco.tcl``     top ``6_eco`` (same DEF, so no GDS)     50 s
comment removed                               top ``6_eco``                           48 s
tree diameter 100 in the partition            partition ``4_clock`` to ``6_eco``,     167 s
                                              its GDS and three views, top
                                              ``1_floorplan`` to ``6_eco``, top GDS,
                                              typical SPEF
diameter restored                             the same, without the typical SPEF      174 s
``FLOW_GRADE=150 make synth-pair``            partition synthesis                     3 s
back to 133, ``make synth`` and the           partition synthesis, same netlist, no   4 s
layout targets                                layout stage
============================================= ======================================= =========

The top's ECO database came out byte for byte the same with and without
the comment, so the GDS, which hashes its DEF, was not streamed again. A
result whose inputs are unchanged in content is skipped even when the stage
before it ran again.

On A, ``make dla_top-metal-eco-check`` also ran, with the three mode SDCs of
both levels and the top's LEF and three models. The base check passed
(``OK`` for all four files), the patch was empty (``registers added:
none``), the metal ECO ran its three sessions and the comparison turned its
bad case down. A second call of all of these ran nothing in 3.2 s.

Release 1.6
-----------

The same stamps then carried the 150 MHz work. The working build
(``/var/cache/dla-build`` behind ``build``) was reused across every change
of that work, with stages rerun only where their inputs' content changed:
the grade, the partition's budgets and layout constraints, the reset tree,
the tree builder's skew bound set to 0.10 ns at the top and back, the
top's routing and crossing hold settings, its grid, and one whole layout
folder copied back from an earlier run. At commit 43efacd the working build
and the clean run of 6ffb65d in a fresh clone with an empty ``build/``
gave the same final DEF and GDS of both levels (``PNR_CPUS`` 0-3 in both,
four threads)::

    5ceaaa77d70852ef3a32ce3eef3c4218451f24944ec338f3efbe8f821eccec42  dla_pair/6_eco.def
    9a0487b84e479929dbadefef5748a2fc3137b4b077d743c592e5eef3f72a5392  dla_pair/dla_pair.gds
    b048d6d6a2cd41cad772873665300836295522d9d3f432a806e33fb70512c172  dla_top/6_eco.def
    fc05d906588fc1a4e0e558e6b79065bc9161bd5ded0ea2ee74fce418956eece8  dla_top/dla_top.gds

No layout input changed between 43efacd and 6ffb65d.

Left out and unchecked
----------------------

- Tools are known by their version lines, not by their binaries. A new
  build of the router or of synthesis with the same version line, a new
  KLayout binary behind the same version, Python, tclsh and shared
  libraries change no stamp.
- Stamps hash more than a stage strictly reads. Every stage hashes its
  level's whole constraint set, the kit at three corners and every hook, so
  a change to, say, ``dla_pair.bist.sdc`` runs synthesis and every stage of
  the partition again.
- ``PNR_CPUS`` and the folder paths are not in any stamp. No run checked
  that other CPUs or an absolute ``PNR_ROOT`` give the same layout. The
  thread count is in the stamps, and other counts were not tried.
- The first runs built no layout at grade 150, only the partition's
  synthesis; release 1.6 builds both levels at 150 MHz (above).
- The hand-off models are stamped but were not built, since they need
  sign-off's extraction, and no sign-off ran. The checks in
  ``scripts/checks.mk``, the reports, the layout pictures and the
  hand-off's copies still go by dates or always run.
