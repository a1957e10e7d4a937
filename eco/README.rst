.. ----------------------------------------------------------------------
.. README.rst   Release 1.1 as a functional ECO
.. ----------------------------------------------------------------------

==========================
Ottawa-STK release 1.1 ECO
==========================

These files run only from a checkout of commit ``9359bea``, where the Makefile
includes ``eco/eco.mk``, ``tools/layout_eco.mk`` holds the router's options
and the sign-off configuration is ``signoff/ottawa_stk_eco.toml`` (kept here
as ``ottawa_stk_eco.toml``). Release 1.2 applied the patches to ``rtl/`` and
``tb/``, and no later build or CI step reads this folder.

Release 1.1 is built as a functional ECO on the routed block of release 1.0.
The frozen RTL and scripts of release 1.0 stay as they are, so that make
rebuilds the release's database unchanged. The RTL and testbench changes of
release 1.1 are patches in this folder, applied by make to a copy, and the
ECO is a script on the release's routed database with a sign-off
configuration of its own, ``signoff/ottawa_stk_eco.toml``.

1. Changes
==========

The series lists the patches, which are applied in order to a copy of
``rtl/``, ``tb/`` and any other folder that a patch touches, in
``build/release_1_1/src/``.

.. table:: Patches of release 1.1

   ========================= ==================================================
   Patch                     Change
   ========================= ==================================================
   ``l5_good_slot.patch``    findings L5, L4, R11-7 and T1: a marker slot
                             counts only after a passing frame read without a
                             pause, never on a control word, and with both
                             lanes' markers until the link aligns (interface
                             specification, section 7.1, item 3), in both
                             links' deskew
   ``id_revision.patch``     revision 0x02 in the ID register (interface
                             specification, section 10.2)
   ``c10_clear_view.patch``  findings C10, L1, R11-1 and R11-2: a restarting
                             marker with another epoch clears a view that
                             holds one (section 7.2), in both links' view
   ``tb_release_1_1.patch``  the testbench of release 1.1
   ========================= ==================================================

A listed patch that does not exist stops the build. While one is still being
written, ``ECO_ALLOW_MISSING=1`` skips it with a warning.

2. Build
========

The patched copy is synthesized with the release's synthesis script and
settings. ``cones.py`` then compares the new netlist with the release's
synthesized netlist, endpoint by endpoint (register, clock-gate and macro
inputs and output ports), and writes the patch. Registers keep their names
in both syntheses, but gates and nets do not, so an endpoint is judged by
the function of its cone over the named sources: equal structure, a
difference in a random simulation, or a read of a new register. The cones
of the changed endpoints and of the new registers are copied from the new
netlist, up to the registers, ports, macro pins and clock-gate outputs that
stay.

``eco.tcl`` applies the patch to the release's routed database. It adds the
cells and nets, reconnects the changed register inputs, sweeps the gates
that then drive nothing, and gives each new cell a start place between the
cells it connects. Each new register takes the clock net of the nearest
register of its module that the new netlist clocks from the same net. The
new registers are plain flops outside the scan chains, so the chains and
their list are the release's. The new cells are legalized with every other
cell locked, and the nets whose pins changed lose their wires and are routed
again incrementally. The patch is timed on its global routes, then routed
in detail, and a timing round repairs it to the targets of the release's ECO
round (2 ps of setup and 8 ps of hold in the flow's own extraction) without
moving a placed cell. Fill and the supply connections follow, and
``flow/final.tcl`` writes the final database, netlist and abstract.

The release database holds no spare cells, so the patch is made of new
cells and not of metal alone. ASAP7 has no antenna rules, so the detailed
route needs no antenna repair rounds.

.. table:: Make targets of the ECO

   ========================== =====================================================
   Target                     Result
   ========================== =====================================================
   ``make eco-sources``       the patched copy of the sources
   ``make eco-synth``         its synthesized netlist
   ``make eco-cones``         the patch, with the changed and new registers listed
                              in ``cones/cones.txt``
   ``make eco-layout``        the ECO stage on the release's routed database
   ``make eco-final``         final database, DEF, netlist and abstract
   ``make eco-gds``           the merged GDS
   ``make eco-check-m7``      the reserved M7 bands of the ECO's block and abstract
   ``make eco-equiv``         equivalence of the ECO's netlist with the patched RTL
   ``make eco-checks``        the project's checks on the ECO's layout
   ``make eco-signoff``       a clean build of release 1.0 and the ECO, the
                              project's checks on the ECO's layout and the whole
                              sign-off run (``SIGNOFF_FLAGS=--release`` for the
                              release bars)
   ``make eco-signoff-part``  the frozen, logic, slack, electrical, placement and
                              routing checks of sign-off
   ========================== =====================================================

Every step keeps its outputs in ``build/release_1_1/STEP/`` and runs again
only when the content of its inputs changes. ``eco-checks`` and
``eco-equiv`` run the flow's own rules with ``FLOW_BUILD`` set to the ECO's
folder and take its final database as built.

3. Targets
==========

The sign-off configuration freezes the release's ports, pins and their
order, the outline and the place of every cell that stays, against the
routed DEF of release 1.0. The supply grid is compared on V7, M8, V8 and M9,
which carry no signal, and the gates that the patch sweeps are listed as
exceptions. The ECO's own targets are goals on the figures of the frozen
check, as the table gives them.

.. table:: ECO targets

   ================== ======= ==========================================================
   Figure             Bound   Reason
   ================== ======= ==========================================================
   cells_added        700     the patch brings some 600 cells, with room for the
                              timing round's buffers
   cells_removed      300     the old logic of the changed register inputs
   cells_resized      50      sizes and flavours of the timing round
   cells_moved        0       the placement is frozen
   nets_rerouted      2000    the nets of the patch and those the router moves
   ================== ======= ==========================================================

The goals are judged in a whole sign-off run, since a run with ``--only``
lacks the other goals' figures.
