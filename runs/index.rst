.. ----------------------------------------------------------------------
.. index.rst   Ottawa-STK table of implementation runs
.. ----------------------------------------------------------------------

====================
Ottawa-STK run table
====================

Every run that decided something is listed below, with its record. Timing is
core_clk at the slow corner (SS) unless a clock is named, and hold is the
worst of both modes at the fast corner (FF). Figures before routing use
parasitics estimated from placement, and all figures through the memories rest
on their typical-only views, so they are estimates.

.. table:: Runs

   ==== ===================== ============== ========== ============ ========== ========== ===== ============ ============ ====================================
   Run  Stage reached         Cells          WNS (ps)   TNS (ns)     Hold (ps)  Overflow   DRC   Area (um2)   Commit       Record
   ==== ===================== ============== ========== ============ ========== ========== ===== ============ ============ ====================================
   R01  synthesis             87,612         -886       n/a          n/a        n/a        n/a   40,016       none         ``r01_first_synthesis.rst``
   R02  placement             87,612         -792       -2,994       -5.1       n/a        n/a   40,016       none         ``r02_placed_timing.rst``
   R03  placement, repaired   about 115,000  +9.7       0.0          n/a        n/a        n/a   45,274       a1cc6f2 RTL  ``r02_placed_timing.rst``
   R04  clock tree            120,239        +15.0      0.0          +10.0      n/a        n/a   about 46,600 a1cc6f2 RTL  ``r03_route_trial.rst``
   R05  global route          120,239        +5.3       0.0          -6.3       96 edges   n/a   about 46,600 a1cc6f2 RTL  ``r03_route_trial.rst``
   R06  detailed route, trial 120,239        +14.7      0.0          -4.3       accepted   36    about 46,600 a1cc6f2 RTL  ``r03_route_trial.rst``
   R07  ECO on R06, trial     120,258        +14.4      0.0          +5.4       accepted   36    about 46,600 a1cc6f2 RTL  ``r03_route_trial.rst``
   R08  clock tree, protocol  131,952        -108.4     -13.3        +1.0       n/a        n/a   n/a          none         ``r04_route_closure.rst``
   R09  global route          131,952        -5.5       0.0          -19.5      32 edges   n/a   n/a          none         ``r04_route_closure.rst``
   R10  ECO, first GDS        131,414        +1.7       0.0          +5.4       none       0     n/a          fc9d1d6 flow ``r04_route_closure.rst``
   R11  ECO, 12 um channels   134,127        +14.4      0.0          +5.3       none       0     n/a          a244b6f      ``r04_route_closure.rst``
   R12  ECO, M8 and M9 pitch  132,525        +1.7       0.0          +5.4       none       0     48,271       ba81659      ``r04_route_closure.rst``
   R13  sign-off of R12 with  132,525        +5.5       0.0          +2.1       none       0     n/a          35b0cb3      ``r04_route_closure.rst``
        an ECO slew margin
   R14  sign-off ir on R12    132,525        n/a        n/a          n/a        none       0     48,271       unknown      ``r05_supply_and_tests.rst``
        rebuilt
   R15  ECO, narrow-macro     132,527        +2.0       0.0          +4.5       none       0     48,271       6c50a69      ``r05_supply_and_tests.rst``
        M7 pairs
   R16  sign-off of R15       132,527        +5.5       0.0          +1.7       none       0     n/a          55227cf      ``r05_supply_and_tests.rst``
   R17  timing audit of R15,  132,527        n/a        n/a          n/a        n/a        n/a   n/a          704d324      ``r05_supply_and_tests.rst``
        four checks pass
   R18  ECO, M7 bands         135,157        +4.5       0.0          +5.1       none       0     n/a          0527394      ``r07_m7_bands_and_closure.rst``
   R19  ECO with targets      135,555        +4.5       0.0          +9.0       none       0     n/a          aba11ea      ``r07_m7_bands_and_closure.rst``
   R20  global route, C9      132,392        n/a        n/a          n/a        3 edges    n/a   n/a          a8da2f0 RTL  ``r07_m7_bands_and_closure.rst``
        netlist
   R21  ECO, pin-field band   134,282        -4.1       -0.008       +8.9       none       0     n/a          a8da2f0 RTL  ``r07_m7_bands_and_closure.rst``
   R22  ECO, repair area      133,900        +3.6       0.0          +8.6       none       0     n/a          a8da2f0      ``r07_m7_bands_and_closure.rst``
        weight
   R23  whole sign-off, PASS  133,842        +7.9       0.0          +4.8       none       0     n/a          39f2d96      ``r08_whole_signoff.rst``
   R24  release 1.0, PASS     133,842        +7.9       0.0          +4.8       none       0     n/a          2d59fac      ``r09_release.rst``
   R25  release 1.1 ECO,      134,232        +7.9       0.0          +4.9       none       0     n/a          c28c9dd      ``r10_release_1_1.rst``
        all but record
   R26  release 1.1 ECO,      134,232        +7.9       0.0          +4.9       none       0     n/a          0ec9b53      ``r10_release_1_1.rst``
        PASS, recorded
   R27  release 1.1 ECO,      134,232        +7.9       0.0          +4.9       none       0     n/a          b3e3fbe      ``r10_release_1_1.rst``
        release bars, PASS
   R28  release 1.0 again,    133,842        +7.9       0.0          +4.8       none       0     n/a          b3e3fbe      ``r10_release_1_1.rst``
        PASS
   R29  release 1.1, release  134,232        +7.9       0.0          +4.9       none       0     n/a          9359bea      ``r10_release_1_1.rst``
        bars, PASS
   R30  baseline of 1.2,      138,022        +12.3      0.0          +0.9       none       0     49,104       5ac9b04      ``r11_release_1_2.rst``
        whole sign-off, FAIL
   R31  memory clock gates,   135,648        +25.7      0.0          +8.4       none       0     48,821       36f241a RTL  ``r11_release_1_2.rst``
        to GDS
   R32  clock tree, power     135,378        -2.3       -0.002       +10.0      n/a        n/a   48,800       none         ``r11_release_1_2.rst``
        recovery, taken back
   R33  clock tree, delay     133,665        -2.3       -0.002       +9.9       n/a        n/a   48,496       36f241a      ``r11_release_1_2.rst``
        cells for hold
   R34  whole sign-off of the 133,903        +32.6      0.0          +6.3       none       0     48,510       633b7b9      ``r11_release_1_2.rst``
        gated layout, FAIL
   R35  tree skew bound 25 ps 135,129        +18.1      0.0          +9.1       none       0     48,606       none         ``r11_release_1_2.rst``
   R36  tree with BUFx16f     134,766        +2.5       0.0          +9.1       none       0     48,444       none         ``r11_release_1_2.rst``
   R37  release 1.2 layout,   134,766        +7.5       0.0          +6.3       none       0     48,444       3d52c35      ``r11_release_1_2.rst``
        whole sign-off, PASS
   R38  release 1.2, release  134,766        +7.5       0.0          +6.3       none       0     48,444       1361bf5      ``r11_release_1_2.rst``
        bars, PASS
   R39  release 1.2 layout    134,766        +7.5       0.0          +6.3       none       n/a   48,444       f8b15f4      ``r12_release_1_3.rst``
        rebuilt, hold split
   R40  chains by arrival     129,048        -10.3      n/a          +4.3       n/a        n/a   48,471       none         ``r12_release_1_3.rst``
   R41  chains by tree walk   126,046        +2.9       0.0          +8.2       1 edge     0     47,896       none         ``r12_release_1_3.rst``
   R42  walk, chains shared   126,367        -20.3      n/a          +5.3       n/a        n/a   48,342       none         ``r12_release_1_3.rst``
   R43  walk, nearest in leaf 126,271        -18.2      n/a          -2.5       1 edge     n/a   48,310       none         ``r12_release_1_3.rst``
   R44  hold margins by class 125,466        +4.3       0.0          +8.1       none       0     48,258       none         ``r12_release_1_3.rst``
   R45  R41 order, margins    125,119        +2.5       0.0          +8.1       none       0     47,839       none         ``r12_release_1_3.rst``
   R46  size recovery, eco    125,119        +2.5       0.0          +8.1       none       0     47,839       none         ``r12_release_1_3.rst``
   R47  placement repair off  124,054        -6.1       n/a          -7.5       1 edge     n/a   47,858       none         ``r12_release_1_3.rst``
   R48  review fixes          125,016        -8.7       n/a          -2.5       1 edge     n/a   47,979       none         ``r12_release_1_3.rst``
   R49  shared walk, nearest  124,980        +2.9       0.0          +9.0       none       0     47,892       none         ``r12_release_1_3.rst``
   R50  R49 in strips         125,527        +3.1       0.0          +9.0       none       0     47,961       none         ``r12_release_1_3.rst``
   R51  R49 with spare cells  126,569        -65.5      n/a          -13.1      1 edge     n/a   48,027       none         ``r12_release_1_3.rst``
   R52  second setup repair   127,375        +2.8       0.0          +8.9       none       0     48,094       f8440de      ``r12_release_1_3.rst``
   R53  release 1.3 layout,   127,376        +6.0       0.0          +5.1       none       0     48,094       bb317ec      ``r12_release_1_3.rst``
        whole sign-off, PASS
   R54  release 1.3, release  127,376        +6.0       0.0          +5.1       none       0     48,094       28ba3f0      ``r12_release_1_3.rst``
        bars, PASS
   R55  release 1.4 first     131,252        +7.5       0.0          +3.3       none       0     48,625       4be08cc      ``r13_release_1_4.rst``
        mends, some checks
   R56  R55, stamper clock    129,840        -13.7      -0.14        -9.0       2 edges    n/a   n/a          none         ``r13_release_1_4.rst``
        gates
   R57  second mends          131,867        +5.9       0.0          -16.7      1 edge     n/a   n/a          none         ``r13_release_1_4.rst``
   R58  R57, density 0.48     131,867        +5.9       0.0          -16.7      1 edge     n/a   n/a          none         ``r13_release_1_4.rst``
   R59  R57, 18% reserve      131,867        +5.7       0.0          -13.1      1 edge     n/a   n/a          none         ``r13_release_1_4.rst``
   R60  R57, routability      130,247        -0.4       0.0          +9.1       none       0     48,586       none         ``r13_release_1_4.rst``
        target 0.85
   R61  release 1.4 layout,   130,247        +5.2       0.0          +5.3       none       0     48,586       826638d      ``r13_release_1_4.rst``
        whole sign-off, PASS
   R62  release 1.5 held      132,235        +2.9       0.0          +9.0       none       0     48,823       none         ``r14_release_1_5.rst``
        cell and rotation
   R63  R62 with the lag      133,562        +2.7       0.0          +9.0       none       0     49,314       none         ``r14_release_1_5.rst``
        count
   R64  R63, lag set by       133,248        +2.4       0.0          +9.1       none       0     49,102       6d58d55      ``r14_release_1_5.rst``
        ignored records
   R65  release 1.5 layout,   133,248        +5.9       0.0          +5.2       none       0     49,102       d826424      ``r14_release_1_5.rst``
        whole sign-off, PASS
   R66  bench probe, one      n/a            n/a        n/a          n/a        n/a        n/a   n/a          05497c0      ``r15_interface_statements.rst``
        stream looped back
   R67  bench probe, moved    n/a            n/a        n/a          n/a        n/a        n/a   n/a          05497c0      ``r15_interface_statements.rst``
        cell order
   R68  release 1.5 release   133,248        +5.9       0.0          +5.2       none       0     49,102       4bdb432      ``r14_release_1_5.rst``
        run, PASS
   ==== ===================== ============== ========== ============ ========== ========== ===== ============ ============ ====================================

Cells are synthesized cells for R01 and R02 and placed instances without
fill for the later runs. R13, R16, R23 to R30, R34, R37 to R39, R53 to R55, R61, R65 and R68 give
sign-off's own slack, and the other runs the flow's. The report excerpt of R13 is in
``r04_route_closure.rst``, and those of R23 and R24 are in their records.

The commit column names the commit that a run's figures come from. For R03 to
R07 only the RTL is known to be that commit's, and for R10 only the flow. No
commit holds the RTL of R01, R02, R08 and R09, and the commit of the R14
rebuild was not recorded. Their records were written at commits b635ac6 (R01
and R02), 5bdd6f6 (R08 and R09) and 4e8ac7f (R14). R66 and R67 are runs of
the bench of commit 05497c0 with the probes of their record, and have no
layout figures.
