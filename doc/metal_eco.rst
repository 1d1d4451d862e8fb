Metal-only changes
==================

The flow can change the top in metal alone, on the spare cells and the
revision cells of a released base. It rebuilds the base from the committed
top netlist, checks both levels against the release by hash, maps the
current RTL's netlist onto the spare cells and the revision cells as a
patch, and routes the patch with every other wire held.

Release 1.4 was such a change of release 1.3's top (tag 1.4 keeps its
files). Releases 1.5, 1.6, 1.7 and 1.9 are new bases, and tags 1.5 and 1.6
keep their own netlists and hashes. The base is now release 1.9, laid out at
the 150 MHz grade: its top netlist is ``flow/dla_top/release_1.9.v``, which
synthesis of the 1.9 RTL at that grade gives, and the hashes of both levels'
final DEF and GDS are in ``flow/dla_top/release_1.9.sha256``. Release 1.9
keeps the partition of 1.6 and changes the top's RTL. On release 1.9 itself
the patch is empty, since every register and output of the synthesized
netlist matches the base, and ``make dla_top-metal-eco-check`` runs the stage
on it as a check of the path. A patch must be signed off at both grades,
since the new gates and wires change the timing of each.

Release 1.7's netlist and hashes (``flow/dla_top/release_1.7.v`` and
``release_1.7.sha256``) stay in the tree outside the build. They were the
base of tag 1.8 (commit cb62fa9), and the bad case of ``make
check-core-reset`` reads the netlist.

The next change starts from the 1.9 base:

#. Change the RTL, and keep ``flow/dla_top/release_1.9.v`` and
   ``flow/dla_top/release_1.9.sha256``.
#. Set ``TOP_FINAL`` to ``7_metal_eco`` in ``flow/flow.mk``, and give
   ``signoff/dla_top.toml`` the ``[frozen]`` section of tag 1.4, which holds
   the base layers, ports, pins, their order, the outline and Via4 to
   TopMetal2 against ``$layout/6_eco.def``, with its ``def`` pointing at
   ``7_metal_eco.def``.
#. ``make signoff``: the flow rebuilds the base, checks its hashes, writes
   the patch, routes it and signs the result off at both grades, with
   ``equiv`` proving the patched netlist equal to the new one. The
   ``[frozen]`` section goes into ``signoff/dla_top.level.toml``, which both
   grades' configurations include.

Flow
----

With ``TOP_FINAL`` at ``7_metal_eco``, ``make pnr-gds`` runs these steps
after the top's ``6_eco`` (``make dla_top-metal-eco`` runs them at any time):

#. ``build/pnr/base.ok``: the DEF of both levels, the partition's GDS and
   the top's base GDS (``dla_top_base.gds``) must equal the hashes in
   ``flow/dla_top/release_1.9.sha256``.
#. ``eco_edits.tcl``: ``flow/lib/eco_patch.py`` compares the base netlist
   with the new RTL's synthesized netlist and writes the patch, the scan
   chains after it (``7_metal_eco.scan_chains.txt``) and
   ``reports/eco_patch.rpt``.
#. ``7_metal_eco.odb``: the metal ECO stage applies the patch, routes the
   touched nets and fills the changed layers again.
#. ``dla_top.gds`` is streamed from ``7_metal_eco.def``. Every check,
   sign-off, the hand-off and the pictures then read ``7_metal_eco`` as the
   top's final layout.

Patch
-----

``eco_patch.py`` gives every net of both netlists a signature: its value
over 81,920 patterns of the registers, macro outputs and input ports, which
are drawn with a one in 2, 8 and 32 and seven in 8 and 31 in 32, so that
address decodes show ones. A register whose next state (the clock gate's
enable choosing between D and Q) differs, or that the base lacks, is a
target.

- Revision bits: a bit whose tie cell differs moves to the other cell of
  its pair, and the cell that lets go takes over its partner's open net.
- New registers take the spare flop nearest the registers of the same name.
  Clock, reset and scan enable come from the nearest register that shares
  them in the new netlist; a synchronous reset takes the cluster's spare
  tie-high.
- A new register's next state is built from the new netlist, taking every
  net whose signature (or its inverse) a base net has. Each remaining gate
  becomes spare gates of the cluster kinds.
- A changed register keeps its old next state and ORs in a term of existing
  nets and a new register's output, found by signature. The term is taken
  ahead of the last hold delay cell where the old value passes two or more,
  so that the change costs the crossing no setup slack; the two gates of
  the term stand in for that delay.
- A new register that reads the other clock gets a spare delay cell on D,
  as the flow gives every crossing endpoint. A base net whose driver lies
  over 60 um from the register is tapped through a spare buffer beside the
  driver. No net is taken over a fanout of 8, and no net with wiring above
  Metal4 is tapped or loses a pin.
- Each new register joins a scan chain of its clock after the nearest
  register whose nets stay below Metal5, ahead of any hold buffer on that
  register's scan output.

Last, the patched base netlist must give every register of the new netlist
its next state and reset, and every output its value, over all patterns.
Sign-off's ``equiv`` then proves the routed result equal to the new
netlist.

The patch is a Tcl file of ``eco_disconnect INST PIN`` and ``eco_connect INST
PIN NET`` calls. A net left without a pin is removed, and the stage fails if
the number of instances changes.

Routing
-------

The stage (``flow/dla_top/metal_eco_patch.tcl``, ``flow/lib/metal_eco.py
prune``, ``flow/dla_top/metal_eco_route.tcl``, ``flow/lib/metal_eco.py
splice`` and ``flow/dla_top/metal_eco.tcl``) runs three router sessions and
two Python steps:

#. The patch is applied to the start DEF, which lists, for each touched
   net, the pins that it keeps and those that left it.
#. A touched net that lost a pin and has no wiring above Metal4 loses all
   its wiring. A longer net loses only the stubs to the pins that left it,
   back to the first junction.
#. In a scratch session from the DEF, every other net becomes a special net
   with its shapes as special wires, so the router cannot move them, and
   the fill of Metal1 to Metal4 is removed. The router completes the
   touched nets on Metal2 to Metal4, with antennas cured by metal bridges
   alone.
#. The touched nets' entries of the routed DEF replace theirs in the start
   DEF, and every other line is copied unchanged.
#. The last session removes the fill of the metal layers whose wiring
   changed and fills them again over the whole die, from the same rules.
   The fill is deterministic, so a refilled layer changes only beside the
   new wiring. It then counts the router's violations and antennas, saves,
   extracts and times.

``scripts/checks/metal_diff.py`` compares the result with the start:
components, ports, supply nets, blockages, regions, the wiring of every net
by layer and the fill shapes by layer. It fails when a net outside the
patch or a layer outside the changed ones differs. ``make
dla_top-metal-eco-check`` also runs it on a copy in which an unpatched net
moved by one track, which must fail.

Sign-off's ``[frozen]`` check compares the final layout with the rebuilt
base: the base layers (every cell and fill cell in its place), ports, pins,
their order and the outline, and the layers named in ``layers``. The command
holds the named layers unchanged, so the list names the layers above the
change (Via4 to TopMetal2); the masks of the respin are the others that the
stage reports. In release 1.4 it counted one cell as added: the tie-high
cell of spare cluster 4, which the base leaves unconnected and the patch
tied to a spare flop's reset (``runs/release_1.4.rst``).

Limits
------

- The stage reads the DEF, so its database lacks the marks that only the
  start database held, such as dont_touch.
- A rerouted clock net gets the LEF's spacing where the router cannot keep
  its non-default rule.
- Antennas are cured by metal bridges only. A patch whose new route still
  breaks a rule must be routed differently.
- The stage refills the changed layers with the plain fill rules, without
  the keep-outs that the flow's fill gives clock nets, macro pins and nets of
  low slack (``doc/floorplan.rst``, Routing and fill). A change that moves
  wiring beside such a net must be checked with ``make check-fill-timing``.
- The signatures are simulation, not proof. A net that is wrongly reused
  would show in the last comparison or, failing that, in sign-off's
  ``equiv``.
