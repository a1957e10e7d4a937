.. ----------------------------------------------------------------------
.. r07_m7_bands_and_closure.rst   M7 bands, ECO targets, C9 closure
.. ----------------------------------------------------------------------

================================================
R18 to R22 M7 bands, ECO targets and C9 closure
================================================

1. Reserved M7 bands (R18)
==========================

Until R15 the top level's third of M7 was only a global-route capacity
adjustment of 0.40, the detailed router could use every M7 track, and the
abstract covered M7 whole. R18 (commit 0527394, the R15 netlist) holds eight
full-height bands of 224 tracks over the payload columns with routing
obstructions from the floorplan on. R15's M7 wiring showed why there: over
the columns each 4 um of width carried under 250 um of M7, against up to
6,400 um in the channels. The supply grid drops its M7 straps inside the
bands (five of sixteen pairs, all over the wings), and M7 keeps the 0.20
reserve of the layers below.

.. code-block:: text

    m7_reserve: 8 bands, 1792 of 5240 M7 tracks (34.2%)
    route: global route overflow on 0 gcell edges
    [INFO GRT-9011] Tightest area (310.1, 83.2) (312.4, 85.5) um: 104% of what detailed routing can fill
    PASS  m7_free_tracks             2411 of 5240 tracks hold no shape of the block (46.0%, at least 33.3%)
    PASS  abstract_m7_open           0 of 1792 reserved tracks covered in the abstract

The route closed with no overflow and no router violations, at +4.5 ps setup
and +5.1 ps hold after the ECO round in the flow's own timing.

2. ECO targets (R19)
====================

R15's ECO round ended at +2.0 ps setup and +4.5 ps hold, and sign-off (R16)
read +5.5 ps and +1.7 ps. The flow's timer was loaded with the R15 database
three ways and the worst hold path of sign-off was timed in each. With the
flow's own extraction it read +5.64 ps, with that extraction written and read
back for each corner the same, and with sign-off's own SPEF +1.75 ps, against
sign-off's +1.74 ps. Timer, derates, slew and the memories' derate therefore
agree, and the whole difference is extraction. Sign-off extracts a database
rebuilt from the DEF with another build of the extractor and cut resistances
set. Net totals agree within 1% to 5%, but the RC networks of the clock nets
differ: on that path the capture clock arrives 7.7 ps later at sign-off and
the launch clock 4.2 ps later.

.. table:: Worst hold path of sign-off on R15, timed three ways

   ================================== ========== ==============
   Parasitics                         Hold (ps)  Setup (ps)
   ================================== ========== ==============
   flow extraction                    +5.64      +2.04
   flow extraction, per corner SPEF   +5.64      +2.04
   sign-off SPEF                      +1.75      +4.69
   sign-off run R16                   +1.74      +5.47
   ================================== ========== ==============

The ECO round now aims 1 ps past targets of +2 ps setup and +8 ps hold and
fails under them. Sign-off then sits about 4 ps of hold and 2 ps or more of
setup clear of failing. On the R18 placement, R19 ended at +4.5 ps setup and
+9.0 ps hold with 717 hold buffers and no router violations.

3. C9 netlist (R20 to R22)
==========================

The lock-loss counter of C9 adds 54 flops. Its netlist (109,734 synthesized
cells) moved the placement enough to bring back the pin field's pressure
point.

R20: the top gcell row overflowed by one track on three edges at x = 87 to
91 um, just west of the cell_in pin field, where the nets of the field's end
pins turn into the wing. The top rows there held 122 cells packed up to the
soft blockage of the field. The blockage now reaches 12 um past each end of
the spine.

R21: no overflow, but clock-tree repair stopped 74 ps short on the
resequencer's stream-entry compare (head to ahead, 16 levels) with
16,900 um2 of the rows free. Its message gave the reason: further steps were
judged not worth their area at its default weight. The ECO round then ended
at -4.1 ps, under its target, and the stage failed as it must.

R22: with area weighted at ``area_per_period 10``, the lower end of what the
repair suggests where area counts for little, the clock-tree stage ended at
+1.7 ps, and the ECO round at +3.6 ps setup and +8.6 ps hold with 344 hold
buffers and no router violations.

.. table:: Closure of the C9 netlist

   ===== ============================== ========= =========== ========== ========== =========
   Run   Change                         Overflow  CTS setup   ECO setup  ECO hold   DRC
   ===== ============================== ========= =========== ========== ========== =========
   R20   C9 netlist                     3 edges   n/a         not run    not run    not run
   R21   pin-field blockage + 12 um     0         -72.7 ps    -4.1 ps    +8.9 ps    0
   R22   repair area weight 10          0         +1.7 ps     +3.6 ps    +8.6 ps    0
   ===== ============================== ========= =========== ========== ========== =========

R22's database was timed once more with parasitics extracted as sign-off
extracts them (the open extractor on a database read from the DEF, cut
resistances set) to foresee sign-off. It read +6.95 ps setup and +4.93 ps
hold in both modes. Its grid check by the sign-off command passed 7 of 7
items. R22 was built in a scratch tree from the RTL and flow scripts of
commit a8da2f0, but for the wording of one comment in the clock-tree script,
and the whole sign-off run R23 rebuilds it from a clean checkout.

4. Not run
==========

R18 to R22 were judged by the flow's own checks and the figures above. The
sign-off command's timing, drop, DRC and LVS checks were not run on them;
R23 runs them all.
