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
grid and writebacks first on ``sf_req``. P9 and T6 are the current layouts
(commit ``20306f8`` and later). T7 is the top's second whole run on T6's
layouts, with the testbench of commit ``9f8672d``; it and P9 gave SIGNOFF
PASS and are recorded in ``signoff.csv``. Area columns mix two figures, as before: the flow's design
area (T5, P8) and the sign-off command's cell area (T3, P9, T6).

