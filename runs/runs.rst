Runs
====

Each row is one run that decided something.  Setup figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, with
ideal clocks in the rows before the clock tree.  Hold is the worst over the
corners.  T1's DRC count is of markers in rules that stock blocks keep clean.  A dash means that the stage did not give
the figure.  In the S1 rows the area is that of the synthesized netlist: the
bank's standard cells alone, and the top's standard cells with its ten SRAMs.
The other rows give the die area.  The record of each run is in this folder
under its name.

=====  ===============  ==================  ========  ===========  ======  ========  ===  ===================
Run    Level            Stage reached       WNS (ps)  TNS (ps)     Hold    Overflow  DRC  Area (um2)
=====  ===============  ==================  ========  ===========  ======  ========  ===  ===================
S1     gmvc_bank        synthesis           -27       -317         \-      \-        \-   3,081 std cells
S1     gmvc             synthesis           -134      -829         \-      \-        \-   10,181 cells, SRAMs
P1     gmvc_bank        placement           -3,283    -6,407       \-      \-        \-   10,379 die
P2     gmvc_bank        placement           +49.9     0            \-      \-        \-   10,379 die
P3     gmvc             placement           +118.9    0            \-      \-        \-   71,626 die
R1     gmvc_bank        sign-off, PASS      +46.2     0            +6.6    0         0    10,379 die
T1     gmvc             sign-off, FAIL      +89.5     0            +8.8    0         130  71,625 die
S2     gmvc_bank        synthesis x 5       -25.8 to  \-           \-      \-        \-   5,145 to 5,649 cells
                                            -62.6                                             with SRAMs
I1     gmvc_bank        partial (ir)        \-        \-           \-      \-        \-   10,814 die
D1     gmvc_bank        kit deck, M4        \-        \-           \-      \-        0    10,814 die
C1     gmvc_bank        sign-off, PASS      +36.1     0            +4.8    0         0    10,814 die
C1     gmvc             sign-off, PASS      +71.3     0            +11.8   0         0    73,867 die
E1     gmvc_bank        partial (power)     +36.8     0            +6.2    \-        \-   10,156 die
E1     gmvc             partial (power)     \-        \-           \-      \-        \-   70,454 die
C2     gmvc_bank        sign-off, PASS      +36.8     0            +6.2    0         0    10,156 die
C2     gmvc             sign-off, stopped   \-        \-           \-      \-        \-   70,454 die
C3     gmvc_bank        sign-off, PASS      +36.8     0            +6.2    0         0    10,156 die
C3     gmvc             sign-off, PASS      +84.9     0            +11.4   0         0    70,454 die
R3     gmvc_bank        release, PASS       +36.8     0            +6.2    0         0    10,156 die
R3     gmvc             release, PASS       +84.9     0            +11.4   0         0    70,454 die
D2     gmvc             DRC seed 13, FAIL   \-        \-           \-      \-        4    70,454 die
C4     gmvc_bank        sign-off, PASS      +36.8     0            +6.2    0         0    10,156 die
C4     gmvc             sign-off, PASS      +84.9     0            +11.4   0         0    70,454 die
R4     gmvc_bank        release, PASS       +36.8     0            +6.2    0         0    10,156 die
R4     gmvc             release, PASS       +84.9     0            +11.4   0         0    70,454 die
P4     gmvc_bank        sign-off, FAIL      +42.0     0            +8.2    0         0    10,262 die
                        (record only)
P4     gmvc             partial, no drc     +70.8     0            +10.4   0         \-   71,012 die
C5     gmvc_bank        sign-off, PASS      +42.0     0            +8.2    0         0    10,262 die
C5     gmvc             sign-off, PASS      +70.8     0            +10.4   0         0    71,012 die
R5     gmvc_bank        release, PASS       +42.0     0            +8.2    0         0    10,262 die
R5     gmvc             release, PASS       +70.8     0            +10.4   0         0    71,012 die
C8     gmvc_bank        sign-off, PASS      +42.0     0            +8.2    0         0    10,262 die
C8     gmvc             sign-off, PASS      +70.8     0            +10.4   0         0    71,012 die
C8     gmvc_bank_eco    sign-off, PASS      +42.0     0            +8.2    0         0    10,262 die
C8     gmvc_eco         sign-off, OPEN      +70.8     0            +10.4   0         0    71,012 die
D4     gmvc_bank_eco    DRC seeds 22, 26    \-        \-           \-      \-        0    10,262 die
R6     gmvc_bank_eco    release, PASS       +42.0     0            +8.2    0         0    10,262 die
R6     gmvc_eco         release, FAIL       +70.8     0            +10.4   0         0    71,012 die
R7     gmvc_bank_eco    release, PASS       +42.0     0            +8.2    0         0    10,262 die
R7     gmvc_eco         release, FAIL       +70.8     0            +10.4   0         0    71,012 die
C9     gmvc_bank        sign-off, PASS      +42.0     0            +8.2    0         0    10,262 die
C9     gmvc             sign-off, PASS      +70.8     0            +10.4   0         0    71,012 die
C9     gmvc_bank_eco    sign-off, PASS      +42.0     0            +8.2    0         0    10,262 die
C9     gmvc_eco         sign-off, PASS      +70.8     0            +10.4   0         0    71,012 die
R8     gmvc_bank_eco    release, PASS       +42.0     0            +8.2    0         0    10,262 die
R8     gmvc_eco         release, PASS       +70.8     0            +10.4   0         0    71,012 die
P5     gmvc_bank        placement, 1.1 GHz  +36.2     0            \-      0         \-   10,262 die
P5     gmvc             placement, 1.1 GHz  +96.5     0            \-      0         \-   71,012 die
P5     both, flat       placement, 1.1 GHz  +36.2     0            \-      \-        \-   71,012 die
P5     gmvc_bank        placement, 1.0 GHz  +35.0     0            \-      \-        \-   10,262 die
P5     gmvc             placement, 1.0 GHz  +133.2    0            \-      \-        \-   71,012 die
P6     gmvc_bank        routed, 1.1 GHz     +30.4     0            +8.8    0         0    10,262 die
P6     gmvc             routed, repair of   +1.7      0            +12.8   0         0    71,012 die
                        failing paths
P6     gmvc             routed, every cell  +38.6     0            +10.6   0         0    71,012 die
C10    gmvc_bank        sign-off, PASS      +35.4     0            +8.6    0         0    10,262 die
C10    gmvc             sign-off, PASS      +35.3     0            +10.7   0         0    71,012 die
R9     gmvc_bank        release, PASS       +35.4     0            +8.6    0         0    10,262 die
R9     gmvc             release, PASS       +35.3     0            +10.7   0         0    71,012 die
P7     gmvc_bank_tall   placement           +32.0     0            \-      \-        \-   10,262 die
P7     gmvc_tall        placement           +52.7     0            \-      \-        \-   71,099 die
C11    gmvc_bank_tall   sign-off, PASS      +37.2     0            +7.2    0         0    10,262 die
C11    gmvc_tall        sign-off, FAIL      +29.2     0            +9.9    0         0    71,099 die
                        (electrical)
C12    gmvc_bank_tall   sign-off, PASS      +37.2     0            +7.2    0         0    10,262 die
C12    gmvc_tall        sign-off, PASS      +11.1     0            +9.3    0         0    71,099 die
R10    gmvc_bank_tall   release, PASS       +37.2     0            +7.2    0         0    10,262 die
R10    gmvc_tall        release, PASS       +11.1     0            +9.3    0         0    71,099 die
C13    gmvc_bank        release, PASS       +35.4     0            +8.6    0         0    10,262 die
C13    gmvc             release, PASS       +35.3     0            +10.7   0         0    71,012 die
C14    gmvc_bank        sign-off, PASS      +35.4     0            +8.6    0         0    10,262 die
C14    gmvc             sign-off, PASS      +22.1     0            +9.1    0         0    71,012 die
C15    gmvc_bank_tall   sign-off, PASS      +37.2     0            +7.2    0         0    10,262 die
C15    gmvc_tall        sign-off, PASS      +17.9     0            +9.6    0         0    71,099 die
R11    gmvc_bank        release, PASS       +35.4     0            +8.6    0         0    10,262 die
R11    gmvc             release, PASS       +22.1     0            +9.1    0         0    71,012 die
R11    gmvc_bank_tall   release, PASS       +37.2     0            +7.2    0         0    10,262 die
R11    gmvc_tall        release, PASS       +17.9     0            +9.6    0         0    71,099 die
C16    gmvc_bank        sign-off, PASS      +35.4     0            +8.6    0         0    10,262 die
C16    gmvc             sign-off, PASS      +30.7     0            +10.2   0         0    71,012 die
C17    gmvc_bank_tall   sign-off, PASS      +37.2     0            +7.2    0         0    10,262 die
C17    gmvc_tall        sign-off, PASS      +8.6      0            +10.5   0         0    71,099 die
R12    gmvc_bank        release, PASS       +35.4     0            +8.6    0         0    10,262 die
R12    gmvc             release, PASS       +30.7     0            +10.2   0         0    71,012 die
R12    gmvc_bank_tall   release, PASS       +37.2     0            +7.2    0         0    10,262 die
R12    gmvc_tall        release, PASS       +8.6      0            +10.5   0         0    71,099 die
=====  ===============  ==================  ========  ===========  ======  ========  ===  ===================

Verification runs:

=====  =====================================================  ========================
Run    What                                                   Result
=====  =====================================================  ========================
V1     protocol models, both                                  pass, 220k and 52k states
V2     bench on the RTL, eleven runs, both levels             pass
M1     bank mutants with the workload run alone               80% and 60%, fail
M2     bank mutants with all eleven runs                      pass
G1     placement gate check on a doctored database            fails as it must
M3     mutants after directed cases for the survivors         top 27/30, 20/20; bank pass
F1     flat timing, scan shift, measurements, both levels     pass
C1     closing checks after both sign-offs: scan shift, flat  pass
       timing, measurements, four-state reset, hand-off
E1     power by unit and class, 1.0 and each change           bank 31.69 to 24.37 mW
C3     closing checks after both sign-offs                    pass, top scan shift after
                                                              its model fix
D2     DRC group with four more seeds, both levels            one top sample fails
C4     closing checks after both sign-offs                    pass
R4     release run of 1.1 (v1.1), hand-off and its check      pass, 93 of 93
V3     top bench with every SRAM clock gate held open         fails as it must, 11 of 11
                                                              runs
F2     flat shift timing with scan_en free, 1.1 layouts       pass, 26,805 of 26,805
                                                              scan flops timed
E2     ECO rehearsal on a development bank, four pairs        routing, frozen, equiv,
                                                              rtl pass
E3     ECO rehearsal on the release candidate's bank          routing, frozen, equiv,
                                                              rtl pass
C5     closing checks after both sign-offs                    pass, measure after its
                                                              parser fix
R5     release run of 1.2 (v1.2), hand-off and its check      pass, 97 of 97
D3     DRC group with four more seeds, both levels, 1.2       pass, 74 of 121 and 268
                                                              of 736 windows
E4     ECO rehearsal on the top, spares of four groups        routing, frozen, equiv,
                                                              rtl pass
E5     parity-count ECO on the rebuilt 1.2 bank               checksums equal; 29
                                                              pass, record not yet
V4     case parity_saturate on 1.3's and 1.2's RTL            pass on 1.3, fails on
                                                              1.2 as it must
C8     closing checks on 1.2's and on 1.3's layouts           pass
D4     DRC around the ECO's wires, seeds 22 and 26            pass, 3 of 3 windows
R6     release run of 1.3 with the first bench patch          bank pass; top fails on
                                                              its tool item; a bank-3
                                                              mutant survives
R7     release run of 1.3 with every bank saturated, then     bank pass; top fails on
       the top's whole run, hand-off and its check            its tool item, then
                                                              OPEN; hand-off 97 of 97
V5     parity_saturate on a scratch RTL whose saturated       fails as it must
       count survives core reset
C9     closing checks on 1.2's and on 1.3's layouts           pass
R8     release run of 1.3 with the top's netlist frozen,      pass, both; hand-off 97
       hand-off and its check                                 of 97
B1     rebuild of v1.3.1 from its tag, layouts and views      base 4 of 4, netlists,
                                                              SPEF and LEF equal
C10    closing checks of release 1.4 after both sign-offs     pass
E6     ECO rehearsal on release 1.4, both levels              frozen, equiv, rtl,
                                                              timing, drc pass
R9     release run of 1.4, hand-off and its check             pass, both; hand-off 97
                                                              of 97
D5     DRC group with four more seeds, both levels, 1.4       pass, 75 of 121 and 271
                                                              of 736 windows
P7     tall outline placed and judged, budgets set from its   pass; port groups >= +68.6
       legs, then both tall levels built to GDS               ps; ms_* budget 300 ps
B2     base outline rebuilt from the 1.5 tree, twice          23 of 23 files equal
                                                              release 1.4's; 4 of 4 sums
C11    first closing run of the tall outline                  bank pass; top fails
                                                              electrical (slew, port
                                                              buffers)
C12    closing run of the tall outline, both sign-offs        pass, both; every
       and the closing checks                                 closing check passes
B3     tall layouts rebuilt from the final tree               4 of 4 sums equal C12's
R10    release run of 1.5, tall levels, hand-off, renaming    pass, both; hand-off 97
       and its check and proofs                               of 97; rename 23, 12
                                                              cases
C13    base outline rebuilt and signed off under the          pass, both; every
       release bars, closing checks, hand-off                 closing check; hand-off
                                                              equals R9's
C14    closing run of release 1.6, base outline, both         pass, both; every
       sign-offs and the closing checks                       closing check passes
C15    closing run of release 1.6, tall outline, both         pass, both; every
       sign-offs and the closing checks                       closing check passes
R11    release run of 1.6, both outlines, hand-offs,          pass, all four; hand-off
       renaming and its check and proofs                      97 of 97 each; rename 23
V6     power-up load from 40 random start states of the top,  1.6's RTL: 7 lost, fail;
       on release 1.6's and 1.7's RTL                         1.7's: 40 of 40 pass
C16    closing run of release 1.7, base outline, both         pass, both; every
       sign-offs and the closing checks                       closing check passes
C17    closing run of release 1.7, tall outline, both         pass, both; every
       sign-offs and the closing checks                       closing check passes
R12    release run of 1.7, both outlines, hand-offs,          pass, all four; hand-off
       renaming, its check, proofs and cases                  97 of 97 each; rename
                                                              23, 12 cases
=====  =====================================================  ========================
