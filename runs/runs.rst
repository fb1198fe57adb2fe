.. ==========================================================================
.. runs.rst : table of layout runs
.. ==========================================================================

===========
Layout runs
===========

1 Table
=======

Each row below is one run of the flow that decided something. Slack is at
the SS corner (setup) and the FF corner (hold), in ps. Figures marked "sign-off"
come from the sign-off command's report of that run, the others from the
flow's own reports. Area is standard-cell area without fill. Records of
the runs are in the files named in the last column.

=====  =========  ===============  ========  ======  ======  ========  =====  =======  ======  ==========================
Run    Level      Stage reached    WNS       TNS     Hold    Overflow  DRC    Area     Util.   Record
                                                                               (um2)    (%)
=====  =========  ===============  ========  ======  ======  ========  =====  =======  ======  ==========================
P1     atu_port   placement        +97.7     0       --      --        --     7,305    51.0    port_first_place.rst
P2     atu_port   detailed route   --        --      --      0         2      --       --      port_first_route.rst
P3     atu_port   GDS, sign-off    +41.3     0       +7.9    0         0      --       53.0    port_first_route.rst
P4     atu_port   detailed route   --        --      --      0         --     --       57.0    port_outline.rst
P5     atu_port   GDS, sign-off    +54.2     0       +12.4   0         0      5,410    54.2    port_outline.rst
T1     atu_slice  global route     -220      --      --      >0        --     --       51.0    top_global_route.rst
P6     atu_port   GDS, sign-off    +59.9     0       +12.2   0         0      --       54.3    port_outline.rst
T2     atu_slice  GDS, timing      +65.5     0       +9.5    0         --     --       51.0    top_global_route.rst
T3     atu_slice  GDS, sign-off    +75.7     0       +8.3    0         0      9,018    51.4    top_signoff.rst
T4     atu_slice  GDS              +41.5     0       +9.5    0         0      --       51.4    top_signoff.rst
P7     atu_port   GDS              +35.8     0       +12.9   0         0      --       56.3    top_signoff.rst
P8     atu_port   GDS              +49.0     0       +12.6   0         0      8,602    54.5    top_signoff.rst
T5     atu_slice  GDS              +62.6     0       +10.3   0         0      79,209   51.4    top_signoff.rst
P9     atu_port   GDS, sign-off    +48.3     0       +12.8   0         0      5,764    54.6    top_signoff.rst
T6     atu_slice  GDS, sign-off    +43.7     0       +8.8    0         0      9,024    51.6    top_signoff.rst
T7     atu_slice  sign-off         +43.7     0       +8.8    0         0      9,024    51.6    top_signoff.rst
P10    atu_port   GDS, sign-off    +57.6     0       +12.5   0         0      5,727    54.3    closure.rst
T8     atu_slice  GDS, checks      +57.2     0       +9.9    0         0      --       --      closure.rst
P11    atu_port   sign-off         +57.6     0       +12.5   0         0      5,727    54.3    closure.rst
P12    atu_port   GDS, sign-off    +57.6     0       +12.5   0         0      5,727    54.3    closure.rst
T9     atu_slice  GDS, sign-off    +56.7     0       +9.8    0         0      8,935    51.4    closure.rst
R1     atu_port   GDS, sign-off    +57.6     0       +12.5   0         0      5,727    54.3    release.rst
R1     atu_slice  GDS, sign-off    +56.7     0       +9.8    0         0      8,935    51.4    release.rst
E1     atu_port   ECO, sign-off    +57.4     0       +12.5   0         0      5,738    54.4    eco1.rst
E2     atu_port   sign-off         +57.4     0       +12.5   0         0      5,738    54.4    eco1.rst
E3     atu_slice  GDS, sign-off    +56.7     0       +9.8    0         0      8,935    51.4    eco1.rst
E4     atu_slice  frozen check     --        --      --      --        --     --       --      eco1.rst
R2     atu_port   ECO, sign-off    +57.4     0       +12.5   0         0      5,738    54.4    release_1_1.rst
R2     atu_slice  GDS, sign-off    +56.7     0       +9.8    0         0      8,935    51.4    release_1_1.rst
G1     atu_port   GDS, timing      -0.8      --      +10.3   0         0      --       --      grade_1100.rst
G1     atu_slice  GDS, timing      +12.7     0       +7.8    0         0      --       --      grade_1100.rst
G2     atu_port   GDS              +0.7      0       +12.0   0         0      --       --      grade_1100.rst
G3     atu_port   GDS              +10.5     0       +12.2   0         0      --       --      grade_1100.rst
G3     atu_slice  GDS              -3.6      --      --      0         0      --       --      grade_1100.rst
G4     atu_slice  GDS              +17.9     0       +9.6    0         0      --       --      grade_1100.rst
GP1    atu_port   sign-off         +9.7      0       +8.2    0         0      5,768    54.6    grade_1100.rst
L1     atu_port   GDS, sign-off    +33.9     0       +12.1   0         0      5,752    54.5    release_1_3.rst
L1     atu_slice  GDS, sign-off    +45.9     0       +10.1   0         0      8,858    51.3    release_1_3.rst
=====  =========  ===============  ========  ======  ======  ========  =====  =======  ======  ==========================

P1 to P3 ran with ``DECODERS`` at 8, before the sizing recorded in
``sizing.rst``. P6 is the current partition (16 decoders, BISnp parity, the
partition's negative input hold budget), from the flow of commit
``691eec7``. T2 is the top after the fixes of run T1, judged by the sign-off
command's slack, electrical and clocks checks: timing is met in every mode
and corner, and 29 pins of the scan-enable tree break the slew limit.

T3 is the first whole sign-off run of the top, on the layouts of commit
``8d0a3f7``. T4 to T6 and P7 to P9 follow its fixes: the top's port buffers
in a north band, the larger shared buffer and its outline, the top's power
grid and writebacks first on ``sf_req``. P9 and T6 were the layouts of
commit ``20306f8`` and later. T7 is the top's second whole run on T6's
layouts, with the testbench of commit ``9f8672d``; it and P9 gave SIGNOFF
PASS and are recorded in ``signoff.csv``.

P10 to P12 are the layouts with buffer trees from synthesis and wire values
calibrated on the frozen outlines. P10 is the partition's whole run at
commit ``31cdb13``, not recorded. T8 is the top of commit ``66f0b72``, judged
by every layout, timing and deck check in runs of selected groups; its M7
capacitance read -5.2% against the estimate, and the top's values were taken
again as the mean of two layouts. P11 and T9 are the recorded whole runs of
commit ``f01f504`` on the same partition layout as P10, and both gave SIGNOFF
PASS with the lock check applied (``closure.rst``). P12 is the partition's
whole run on that commit rebuilt from an empty build folder, whose report the
top's check of the levels reads; its layout and recorded figures equal P11's.

R1 is the release run of release 1.0, commit ``173a1cc``: both levels rebuilt
from a clean clone with an empty build folder, and the whole runs of both
with the release bars (``release.rst``). Its layouts are those of P11 and T9
(the same DEF), and its figures equal theirs.

E1 is ECO 1 on the released partition (commit ``672eed5``): the decoder
lock made by script on the routed database of release 1.0, which make
rebuilt with the same DEF as R1, and the whole run of the partition's ECO
configuration, recorded in ``signoff.csv`` (``eco1.rst``). E2 is the
partition's whole ECO run with the release bars on the same layout. E3 is the
top of release 1.1, the layout of T9 and R1 merged with E1's partition, and
the whole run of the top's ECO configuration, recorded: 29 checks passed and
``frozen`` failed, because its start was the final DEF itself. E4 is the
frozen check alone, with the released routed database before fill as its
start: no cell, pin or wire changed.

R2 is the release run of release 1.1, commit ``083e75e``: release 1.0
rebuilt from a clean clone with an empty build folder (the same DEFs as R1),
ECO 1 applied (the same partition DEF as E1), and the whole runs of both ECO
configurations with the release bars, on the top's corrected configuration
(``release_1_1.rst``). Both gave SIGNOFF PASS, and their figures equal those
of E1 and E3.

L1 is the first layout of both levels of release 1.3 (reset synchronizers),
from RTL at 1.0 GHz with the released stage scripts and release 1.0's pins,
in the folder ``build/r13/build``. Its figures are from the whole runs of
both levels (the top's second, T2, after the first failed gatesim on a
power-up window of the bench), recorded in ``signoff.csv``.

G1 to G4 are the layouts of the 1.1 GHz grade (release 1.2), with ``clk``
at 909 ps. G1's figures are from sign-off's slack check, G2 to G4's from the
flow's own timing after routing, in the folder ``build/1100/build``. GP1 is
the whole sign-off run of G3's partition, recorded in ``signoff.csv``; its
hold figure is the worst of both modes (+12.1 ps in ``func``).

Area columns mix two figures, as before: the flow's design area (T5, P8) and
the sign-off command's cell area (T3, P9, T6 and later sign-off runs).

