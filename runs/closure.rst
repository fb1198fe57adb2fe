.. ==========================================================================
.. closure.rst : flow results, mutants and own checks of the final layouts
.. ==========================================================================

=====================================
Closure of both levels on one commit
=====================================

1 Outlines and limits
=====================

The locked limits carry a goal on the die area of each level: at most
16,400 um2 for ``atu_port`` and 156,300 um2 for ``atu_slice``. The outlines
stay as frozen, 123.714 x 132.300 um (16,367 um2) and 559.116 x 279.450 um
(156,245 um2). The whole runs of this record were made in the project
checkout, where the sign-off command's lock check applies.

2 Stage margins
===============

The partition's synthesis and floorplan stages were timed at -225.4 and
-228.5 ps against +48.3 ps signed off, outside their margins of 150 and 120
ps. Synthesis left the buffers of 107 nets that drive many register data
pins to layout (the ring write data reaches the 16 decoders with a fan-out of
119), and its netlist was timed without them. The path report of that
synthesis shows the cause:

.. code-block:: text

     delay       time   fanout  pins (cell)
   87.4986    87.4986 v      3  u_ring_node.u_access.reg_wdata[4]$_SDFFE_PP0P_/CLK -> QN (DFFHQNx1_ASAP7_75t_R)
  799.1059   886.6045 ^    118  _27226_/A -> Y (INVx1_ASAP7_75t_R)

Synthesis now builds the buffer trees of nets into 16 or more register data
pins, and the flow keeps them (the synthesis script, section "Constraints").
The margins stay as written. The table gives each stage of both levels on
the final layouts of commit ``f01f504``, against the setup WNS of the whole
runs P12 and T9 on the same layouts. The partition's synthesis now reads
+79.4 ps where it read -225.4 ps. The flow has no ECO stage, since no
violation was left after routing.

=========  =========  ======  =============  ======  =========  ======
Level      Stage      WNS ps  Signed off ps  Gap ps  Margin ps  Result
=========  =========  ======  =============  ======  =========  ======
atu_port   synth      +79.4   +57.6          +21.7   150        within
atu_port   floorplan  +67.3   +57.6          +9.7    120        within
atu_port   place      +111.7  +57.6          +54.1   80         within
atu_port   cts        +26.2   +57.6          -31.4   50         within
atu_port   route      +55.5   +57.6          -2.1    30         within
atu_slice  synth      +140.3  +56.7          +83.6   150        within
atu_slice  floorplan  +140.3  +56.7          +83.6   120        within
atu_slice  place      +102.9  +56.7          +46.2   80         within
atu_slice  cts        +61.3   +56.7          +4.6    50         within
atu_slice  route      +45.4   +56.7          -11.4   30         within
=========  =========  ======  =============  ======  =========  ======

3 Per-layer wire values
=======================

The estimate of each routing layer is one R and one C per um. R follows the
drawn width and held within 0.7% on every layout. C did not: a third to more
than half of it couples to neighbouring signal wires, and that share follows
how densely the router packs the layer. Values taken on a layout of an
earlier outline were therefore off on the final ones, by -5.7% on the
partition's M6 and -6.2% on the top's M3. The coupling share, now a column of
the table, shows it.

The values are now taken on the final layouts of the frozen outlines. The
partition's, from its layout of commit ``e300142``, held within 2.8% on the
layout that they built. On the top's layout of commit ``66f0b72``, M7 still
read -5.2% and M3 +3.9%: the two layers carry little wire (1 to 4% of their
tracks), and their coupling share moved between two layouts of the same
outline (M7 from 27.9% to 35.0%). The top therefore takes the mean of its two
layouts, which keeps either within 2.8%. Via resistance is not judged, since
the extraction keeps only some cuts as segments of their own. On the final
layouts of commit ``f01f504``, measured by ``make correlation``, every layer of
both levels lies within 2.8%.

=========  =====  =========  =====  =====  ========
Level      Layer  Length um  R dev  C dev  Coupling
=========  =====  =========  =====  =====  ========
atu_port   M2     44,956     +0.2%  -1.2%  30.6%
atu_port   M3     85,439     +0.0%  -1.6%  47.6%
atu_port   M4     52,316     +0.1%  -2.8%  41.9%
atu_port   M5     53,211     +0.0%  -0.7%  53.9%
atu_port   M6     22,639     +0.1%  -0.2%  40.2%
atu_slice  M2     99,373     -0.3%  +0.2%  35.8%
atu_slice  M3     153,117    -0.0%  -0.7%  47.2%
atu_slice  M4     158,172    +0.1%  -0.8%  58.6%
atu_slice  M5     140,497    +0.1%  +0.7%  44.0%
atu_slice  M6     80,774     +0.1%  -2.7%  57.0%
atu_slice  M7     38,013     -0.0%  -0.5%  30.8%
=========  =====  =========  =====  =====  ========

4 Global-route slack
====================

Setup slack at global route is set beside extracted slack on the routed
netlist of each level, for the endpoints within 150 ps of failing.

=========  =========  ============  ======  =============  ================
Level      Endpoints  Within 30 ps  Share   Mean diff. ps  Largest diff. ps
=========  =========  ============  ======  =============  ================
atu_port   812        812           100.0%  +0.1           +19.8
atu_slice  2,621      2,606         99.4%   -3.0           -51.0
=========  =========  ============  ======  =============  ================

The largest difference at the top is the scan output ``scan_out[2]``, a port
path of the shift mode that the router lengthens after global route.

The complete tables of both levels, as the correlation check writes them,
are ``correlation_atu_port.txt`` and ``correlation_atu_slice.txt`` in this
folder, each naming its generator, commit and sign-off report at its head.

5 Surviving mutants
===================

The sign-off mutant runs P9 and T7 left three survivors in the partition
and five at the top. Each was taken up again: a new check in a run of the
testbench where the mutant can be reached, or a proof that it changes no
output. Every new check failed on a copy of the RTL with the mutation
applied by hand and passed on the RTL, in Verilator and in the simulator.
The survivors are listed below with the first error on the mutant.

====  =========  ============  ==================================================
No.   Level      Run           Check, and the first error on the mutant
====  =========  ============  ==================================================
95    partition  shared        The writeback in entry 14 is retried once, "age
                               order: still busy after 4000 cycles"
100   partition  slow_core     Register accesses with ``clk`` at 40 ns, four
                               times the ring period, "ring read 0103 at node
                               0: status 0, expected 2"
102   partition  none          Proved equivalent (``make proofs``,
                               ``survivor_102``)
5     top        backpressure  Two writebacks granted in one cycle behind 13
                               parked reads leave first; on the mutant port 1
                               sends all-zero headers
16    top        backpressure  BISnp held in each sender's skid register while
                               its host accepts one snoop in ten, "traffic
                               still outstanding after 4000 cycles"
18    top        filter_ecc    A single-bit error at every bit of every way of
                               every lane (1,024), "2 BISnp while single-bit
                               errors were corrected in full sets"
91    top        none          Proved equivalent (``make proofs``,
                               ``survivor_91``)
2     top        none          Proved equivalent under an environment
                               assumption (``make proofs``, ``survivor_2``)
====  =========  ============  ==================================================

The proofs compare the RTL module with its mutated copy by PDR, from reset.
Mutant 102 changes only when ``reg_status`` loads, and its inputs hold still
from the start of a register access to its acknowledge. The proof assumes,
as the decoder bank does, that the staged granularity of the selected
decoder changes only after a write to it or a change of selection. Mutant 91
only adds loads into an empty head entry of the request arbiter, which the
next real load overwrites. That proof takes the clock gates as enables. The
proof of 91 fails when the mutated arbiter drops its skid term instead
(fault ``visible_mutant_91``).

Mutant 2 holds the ring access's ``abandoned`` flag at 0. It differs only if
a ring request falls and rises again within one register access, which takes
at most five core cycles, while a new request after a ring reset takes at
least nine ring cycles. With the clocks of the specification this cannot
happen, so no test catches it. The proof ``survivor_2`` compares the ring
access with its mutated copy, with the register block's answer free, under
one assumption taken from this argument: while an access is busy, a request
that has fallen does not rise again before the access ends. Under it the
outputs are equal (PDR, 2 s). Without it the proof fails on ``ack`` (run with
``NO_ENVIRONMENT`` defined), as it must. The proof therefore rests on the
clock relation of the specification, and says nothing of a core clock much
slower than the ring clock. The check ``slow_core`` catches mutant 100 only
with the core clock slower than the ring, which the handshake must still
serve; it does not reset the ring during an access, so it does not reach
mutant 2 either.

The sign-off command still counts 2, 91 and 102 as survivors, since its own
proof does not decide them in its time. The mutant counts of the whole runs
are given in section 8.

6 Own checks on bad input
=========================

Each own check of the Makefile was given one bad input, which a script in
``tests/faults`` plants in a copy of the project and its build. The sign-off
faults check runs each command on a clean copy, where it must pass, and on
the damaged copy, where it must fail and print the expected text. The
failures of the runs ``faults_port3`` (six faults, 269 s), ``faults_slice2``
and ``faults_slice3`` (two faults, 90 s) are listed below. Each fault is also
an entry of the sign-off configuration, so every whole run repeats it.

======================  ===========================================  ==================================================
Check                   Bad input                                    Failure printed
======================  ===========================================  ==================================================
scan-shift-atu_port     scan input of flop 600 of chain 3 tied low   ``scan_shift: FAIL, 1 of 8 chains do not return
                                                                     their pattern``
clock-check-atu_port    resistance of ``clknet_leaf_0_clk`` raised   ``clock_tree: FAIL clk skew 180.3 ps over 100 ps``
                        20 times
flat-timing-atu_port    10 fF at the D pin of the worst setup        ``flat_timing: FAIL setup WNS -47.7 ps in func at
                        endpoint                                     ss``
four-state-atu_port     reset removed from bit 2 of the ring link    ``four_state: FAIL, 1 of 9 control outputs unknown
                        state register                               after reset``
correlation-atu_port    the partition's M4 capacitance 10% high      ``correlation: FAIL a: M4 capacitance off by
                                                                     +10.0%``
floorplan, atu_port     SLVT limit lowered to 2%                     ``FAIL threshold voltage``
floorplan, atu_slice    ``u_port3`` moved 3 um east                  ``FAIL channel widths: 10.014 10.014 13.014 um
                                                                     between partitions, at most 12``
proofs, atu_slice       mutant 91's arbiter drops its skid term      ``proofs: FAIL survivor_91``
======================  ===========================================  ==================================================

Two weaknesses were found on the way. The flat timing check fails only on a
negative flat slack: it prints the sign-off figures beside its own but does
not judge how far they lie apart (17.5 ps in shift at SS on the layouts of
run T7).
The SLVT limit of the technology set-up was read by no check until the
floorplan check gained its threshold voltage item.

7 Worst paths
=============

The three worst setup paths at SS and hold paths at FF of the functional
mode are listed below for each level, as ``runs/worst_paths.py`` prints them
from the timing reports of the whole runs P12 (the partition, the same layout
as P11) and T9 (the top). Each row gives the cell's delay and the arrival in
ps. An input path starts at the clock arrival of the register that its port
budget counts from, followed by the input delay of the budget.

7.1 Partition
-------------

.. code-block:: text

   Setup at SS, from signoff_port_full/timing/func/SS/setup.rpt

     +57.6 ps  clk: birsp_valid -> u_snoop.sf_rsp_msg[9]$_DFF_P_
             1.6    195.3 ^ u_pipeline.s6_attr[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
             1.4    696.7 v birsp_valid (in)
            20.7    717.4 v input1775/Y (BUFx2_ASAP7_75t_SL)
            34.0    751.4 v _38841_/Y (AND2x2_ASAP7_75t_SL)
            49.6    800.9 v hold3406/Y (BUFx2_ASAP7_75t_R)
            33.4    834.4 v hold3407/Y (BUFx2_ASAP7_75t_R)
            27.4    861.8 ^ _38844_/Y (INVx2_ASAP7_75t_SL)
            17.8    879.5 v rebuffer2456/Y (INVx1_ASAP7_75t_SL)
            67.1    946.6 v _38860_/Y (AO32x1_ASAP7_75t_R)
            40.6    987.2 v hold3476/Y (BUFx2_ASAP7_75t_R)
            28.4   1015.6 v hold3477/Y (BUFx2_ASAP7_75t_R)
            39.1   1054.7 v hold3478/Y (BUFx4_ASAP7_75t_R)
             0.0   1054.8 v u_snoop.sf_rsp_msg[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

     +58.4 ps  clk: birsp_valid -> u_snoop.sf_rsp_msg[14]$_DFF_P_
             1.6    195.3 ^ u_pipeline.s6_attr[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
             1.4    696.7 v birsp_valid (in)
            20.7    717.4 v input1775/Y (BUFx2_ASAP7_75t_SL)
            34.0    751.4 v _38841_/Y (AND2x2_ASAP7_75t_SL)
            49.6    800.9 v hold3406/Y (BUFx2_ASAP7_75t_R)
            33.4    834.4 v hold3407/Y (BUFx2_ASAP7_75t_R)
            27.4    861.8 ^ _38844_/Y (INVx2_ASAP7_75t_SL)
            17.8    879.5 v rebuffer2456/Y (INVx1_ASAP7_75t_SL)
            76.6    956.1 v _38870_/Y (AO32x1_ASAP7_75t_R)
            61.8   1017.9 v hold3467/Y (BUFx4_ASAP7_75t_R)
            41.3   1059.2 v hold3468/Y (BUFx4_ASAP7_75t_R)
             0.0   1059.3 v u_snoop.sf_rsp_msg[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

     +60.6 ps  clk: xbar_ready -> u_merge.u_queue.out_data[36]$_DFFE_PP_
             1.6    195.3 ^ u_pipeline.s6_attr[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
             2.8    898.1 v xbar_ready (in)
            19.8    917.9 v input2016/Y (BUFx6f_ASAP7_75t_SL)
            40.8    958.7 v remap2557/Y (OR2x4_ASAP7_75t_SL)
            34.5    993.2 v rebuffer1731/Y (BUFx3_ASAP7_75t_SL)
            33.3   1026.5 v remap2783/Y (AO22x1_ASAP7_75t_L)
            30.1   1056.6 v hold6335/Y (BUFx2_ASAP7_75t_R)
             0.0   1056.6 v u_merge.u_queue.out_data[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

   Hold at FF, from signoff_port_full/timing/func/FF/hold.rpt

     +12.5 ps  clk: u_shared.sf_req_msg[49]$_DFFE_PP_ -> u_merge.u_queue.store[1][34]$_DFFE_PP_
             1.1    107.0 ^ u_shared.sf_req_msg[49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            30.8    137.7 v u_shared.sf_req_msg[49]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
             0.2    137.9 v u_merge.u_queue.store[1][34]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)

     +12.6 ps  clk: u_snoop.b_tag[7]$_DFFE_PP_ -> u_pipeline.s6_code[44]$_DFFE_PP_
             0.8    104.5 ^ u_snoop.b_tag[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
            37.3    141.8 v u_snoop.b_tag[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
             0.1    141.9 v u_pipeline.s6_code[44]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)

     +12.6 ps  clk: u_snoop.u_bisnp.out_data[45]$_DFFE_PP_ -> u_snoop.u_bisnp.skid_data[47]$_DFFE_PP_
             2.4    112.6 ^ u_snoop.u_bisnp.out_data[45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            29.3    141.9 v u_snoop.u_bisnp.out_data[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
             0.0    141.9 v u_snoop.u_bisnp.skid_data[47]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)

- **birsp_valid to sf_rsp_msg[9] and [14] (+57.6 and +58.4 ps).** The host
  input arrives 500 ps after the reference clock, and five of the eleven
  cells after it are hold buffers (``hold3406`` to ``hold3478``, about 190
  ps). They meet the least input delay of -45 ps at FF, which allows for the
  top clocking the partition's registers up to 45 ps after its own, taken at
  every corner. Next to try: a least input delay for each corner from the
  flat clock arrivals there, smaller at FF, where the tree is faster, so
  that the hold repair needs fewer of them.
- **xbar_ready to the output queue (+60.6 ps).** The crossbar's ready comes
  700 ps after the reference clock, the budget that leaves the top room for
  its bus, and four cells reach the queue register. Next to try: register
  ``xbar_ready`` at the partition's edge, at a cycle of latency, or move
  budget from the top's side.
- **Hold (+12.5 to +12.6 ps).** All three are scan-shift paths from one flop's
  ``QN`` to the next flop's ``SI`` with no cell between. The hold repair of
  the flow stops at its margin of 13 ps before routing and 5 ps after, and
  these are the endpoints that routing left just under the first. Next to
  try: order each chain by clock arrival, so that no link runs from a late
  leaf to an early one.

7.2 Top
-------

.. code-block:: text

   Setup at SS, from signoff_slice_full/timing/func/SS/setup.rpt

     +56.7 ps  clk: u_sf.g_lane[3].u_lane.f2_dropped[3]$_DFF_P_ -> u_sf.g_lane[3].g_way[2].u_ram.u_ram
             1.5    429.0 ^ u_sf.g_lane[3].u_lane.f2_dropped[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            83.5    512.5 ^ u_sf.g_lane[3].u_lane.f2_dropped[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
            35.5    548.0 ^ rebuffer4932/Y (BUFx2_ASAP7_75t_R)
            15.6    563.6 v _050139_/Y (INVx1_ASAP7_75t_L)
            25.0    588.6 ^ _050222_/Y (AOI21x1_ASAP7_75t_R)
            39.5    628.1 ^ _050223_/Y (AND2x2_ASAP7_75t_R)
            14.7    642.8 v _050225_/Y (AOI21x1_ASAP7_75t_R)
            38.1    680.9 v _050234_/Y (AO32x1_ASAP7_75t_SL)
            24.4    705.4 ^ _050235_/Y (NOR2x2_ASAP7_75t_SL)
            31.0    736.4 ^ _050427_/Y (AO21x1_ASAP7_75t_SL)
            21.1    757.5 v _050747_/Y (NOR2x1_ASAP7_75t_R)
            30.2    787.7 v _050748_/Y (AO21x1_ASAP7_75t_L)
            50.4    838.1 v _050749_/Y (OA222x2_ASAP7_75t_R)
            53.0    891.1 v _050750_/Y (OA22x2_ASAP7_75t_R)
            67.4    958.5 ^ _050831_/Y (XOR2x2_ASAP7_75t_R)
            17.1    975.7 v _050832_/Y (INVx1_ASAP7_75t_L)
            42.7   1018.4 v _050833_/Y (AO32x1_ASAP7_75t_L)
            39.6   1057.9 v _050943_/Y (XNOR2x1_ASAP7_75t_R)
            16.2   1074.2 ^ _050945_/Y (INVx1_ASAP7_75t_L)
            40.0   1114.2 ^ _050962_/Y (AO221x1_ASAP7_75t_L)
            32.6   1146.7 ^ _050964_/Y (XOR2x1_ASAP7_75t_R)
            37.9   1184.7 ^ _050965_/Y (AND2x2_ASAP7_75t_L)
            51.3   1235.9 ^ rebuffer16819/Y (BUFx2_ASAP7_75t_L)
            48.1   1284.0 ^ load_slew26265/Y (BUFx2_ASAP7_75t_L)
             2.2   1286.2 ^ u_sf.g_lane[3].g_way[2].u_ram.u_ram/wdata_in[62] (fakeregfile_128x64)

     +58.2 ps  clk: u_sf.g_lane[1].g_way[3].u_ram.u_ram -> u_sf.g_lane[1].u_lane.f2_repair_word[47]$_DFF_P_
             5.7      5.7 ^ clk (in)
            30.2    204.9 ^ clock_pad_filter21748/Y (BUFx4_ASAP7_75t_SL)
            27.0    231.9 ^ clock_pad_filter21750/Y (BUFx4_ASAP7_75t_SL)
            28.8    400.7 ^ clkbuf_5_4__f_clock_branch_filter_021366/Y (BUFx8_ASAP7_75t_SL)
             2.5    432.0 ^ u_sf.g_lane[1].g_way[3].u_ram.u_ram/rclk (fakeregfile_128x64)
           239.8    671.8 ^ u_sf.g_lane[1].g_way[3].u_ram.u_ram/rdata_out[38] (fakeregfile_128x64)
            18.5    690.3 v _048740_/Y (INVx1_ASAP7_75t_L)
            62.6    752.8 v _048807_/Y (AO32x1_ASAP7_75t_R)
            59.8    812.7 ^ _048809_/Y (XOR2x2_ASAP7_75t_R)
            35.4    848.1 v _048810_/Y (XOR2x2_ASAP7_75t_L)
            43.7    891.7 v _048831_/Y (XOR2x1_ASAP7_75t_R)
            42.2    933.9 v _048832_/Y (XOR2x1_ASAP7_75t_R)
            48.2    982.1 ^ _048840_/Y (XOR2x2_ASAP7_75t_L)
            17.0    999.2 v _055066_/Y (INVx1_ASAP7_75t_L)
            46.9   1046.1 v _055276_/Y (AND2x2_ASAP7_75t_R)
            34.7   1080.8 ^ _061548_/Y (NAND2x2_ASAP7_75t_R)
            40.5   1121.3 ^ _062063_/Y (OR2x2_ASAP7_75t_R)
            54.1   1175.4 v _062064_/Y (XNOR2x2_ASAP7_75t_R)
            49.0   1224.4 v _062067_/Y (AO32x1_ASAP7_75t_R)
            72.0   1296.4 v _062072_/Y (AO222x2_ASAP7_75t_R)
             0.3   1296.7 v u_sf.g_lane[1].u_lane.f2_repair_word[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

     +59.0 ps  clk: u_sf.g_lane[1].g_way[3].u_ram.u_ram -> u_sf.g_lane[1].u_lane.f2_repair_word[45]$_DFF_P_
             5.7      5.7 ^ clk (in)
            30.2    204.9 ^ clock_pad_filter21748/Y (BUFx4_ASAP7_75t_SL)
            27.0    231.9 ^ clock_pad_filter21750/Y (BUFx4_ASAP7_75t_SL)
            28.8    400.7 ^ clkbuf_5_4__f_clock_branch_filter_021366/Y (BUFx8_ASAP7_75t_SL)
             2.5    432.0 ^ u_sf.g_lane[1].g_way[3].u_ram.u_ram/rclk (fakeregfile_128x64)
           239.8    671.8 ^ u_sf.g_lane[1].g_way[3].u_ram.u_ram/rdata_out[38] (fakeregfile_128x64)
            18.5    690.3 v _048740_/Y (INVx1_ASAP7_75t_L)
            62.6    752.8 v _048807_/Y (AO32x1_ASAP7_75t_R)
            59.8    812.7 ^ _048809_/Y (XOR2x2_ASAP7_75t_R)
            35.4    848.1 v _048810_/Y (XOR2x2_ASAP7_75t_L)
            43.7    891.7 v _048831_/Y (XOR2x1_ASAP7_75t_R)
            42.2    933.9 v _048832_/Y (XOR2x1_ASAP7_75t_R)
            48.2    982.1 ^ _048840_/Y (XOR2x2_ASAP7_75t_L)
            17.0    999.2 v _055066_/Y (INVx1_ASAP7_75t_L)
            46.9   1046.1 v _055276_/Y (AND2x2_ASAP7_75t_R)
            32.4   1078.5 ^ _061722_/Y (NAND2x1_ASAP7_75t_L)
            42.1   1120.6 ^ _062042_/Y (OR2x2_ASAP7_75t_R)
            53.2   1173.8 v _062043_/Y (XNOR2x2_ASAP7_75t_R)
            47.8   1221.6 v _062044_/Y (AO32x1_ASAP7_75t_R)
            73.7   1295.3 v _062051_/Y (AO222x2_ASAP7_75t_R)
             0.7   1296.0 v u_sf.g_lane[1].u_lane.f2_repair_word[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

   Hold at FF, from signoff_slice_full/timing/func/FF/hold.rpt

     +9.8 ps  clk: u_sf.g_lane[3].u_lane.f2_words[51]$_DFF_P_ -> u_sf.g_lane[3].u_lane.f2_words[50]$_DFF_P_
             1.8    248.6 ^ u_sf.g_lane[3].u_lane.f2_words[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            30.8    279.4 v u_sf.g_lane[3].u_lane.f2_words[51]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             0.1    279.4 v u_sf.g_lane[3].u_lane.f2_words[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

     +9.9 ps  clk: u_sf.g_lane[1].u_lane.u_tracker.g_entry[5].allocator_q[1]$_DFF_P_ -> u_sf.g_lane[1].u_lane.u_tracker.g_entry[3].allocator_q[1]$_DFF_P_
             0.2    240.8 ^ u_sf.g_lane[1].u_lane.u_tracker.g_entry[5].allocator_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            34.8    275.6 v u_sf.g_lane[1].u_lane.u_tracker.g_entry[5].allocator_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
             0.0    275.6 v u_sf.g_lane[1].u_lane.u_tracker.g_entry[3].allocator_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

     +9.9 ps  clk: u_sf.g_lane[1].u_lane.hold_apply$_DFFE_PP_ -> u_sf.g_lane[1].u_lane.u_tracker.offer_entry_q[1]$_SDFF_PP0_
             0.4    249.2 ^ u_sf.g_lane[1].u_lane.hold_apply$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
            38.3    287.5 v u_sf.g_lane[1].u_lane.hold_apply$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
             0.1    287.6 v u_sf.g_lane[1].u_lane.u_tracker.offer_entry_q[1]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)

- **Lane 3's update into the SRAM of way 2 (+56.7 ps).** The flag
  ``f2_dropped`` of F2 passes about twenty cells of merge and SEC-DED
  encoding, 857 ps from the clock pin, before the write data reaches
  ``wdata_in``, whose setup the typical-only SRAM view gives with the 10%
  derate of the constraints. Next to try: encode both candidate words ahead
  of the drop decision, which then only selects between them.
- **SRAM read of lane 1, way 3, into the repair word (+58.2 and +59.0 ps).**
  The read takes 240 ps in the SRAM view, and the syndrome's XOR tree and the
  correction take the rest of the cycle. Since the same SRAMs bound both
  their write (above) and their read, within 3 ps of each other, skewing
  their clock would only trade one for the other. Next to try: a syndrome
  tree balanced for depth, which synthesis builds as a chain here.
- **Hold (+9.8 to +9.9 ps).** All three are scan-shift links from ``QN`` to
  ``SI`` inside a filter lane with no cell between, at the top's repair
  margin of 8 ps before routing and 0 after. Next to try: as in the
  partition, chain order by clock arrival.

8 Whole runs
============

The whole runs P11, P12 and T9 of this record were made at commit
``f01f504``, and the release run R1 at commit ``173a1cc``, in the project
checkout, with the locked limits and the lock check applied, one at a time.
Their verdicts and main figures are listed below; the recorded figures of P11
and T9 stand in ``runs/signoff.csv``.

=====  =========  ========  =========  =========  ========  =======  ========  =====
Run    Level      Recorded  Checks     Duration   Setup SS  Hold FF  Power     Util.
=====  =========  ========  =========  =========  ========  =======  ========  =====
P11    atu_port   yes       29 passed  1,228 s    +57.6 ps  +12.5    35.9 mW   54.3%
P12    atu_port   no        30 passed  1,973 s    +57.6 ps  +12.5    35.9 mW   54.3%
T9     atu_slice  yes       30 passed  12,014 s   +56.7 ps  +9.8     289.9 mW  51.4%
R1     atu_port   no        30 passed  1,373 s    +57.6 ps  +12.5    35.9 mW   54.3%
R1     atu_slice  no        31 passed  10,305 s   +56.7 ps  +9.8     289.9 mW  51.4%
=====  =========  ========  =========  =========  ========  =======  ========  =====

Each ended in SIGNOFF PASS, with frozen, antenna and rebuilt not applicable
(the configuration freezes nothing, the kit has no antenna rules, no view is
rebuilt); the partition's check of the levels has no hardened block to read.
P11 and T9 wrote the record, so their record check was not applicable; P12
compared its figures with P11's record and passed. P12 rebuilt the commit from an empty build folder at the flow's four threads
and gave P11's layout and figures; the top's check of the levels reads its
report. The runs' last lines:

.. code-block:: text

   P12, build/signoff_port_full:
   figures: bench_cycles=11306 bench_port_translations_per_cycle=0.999 synth_cells=26244 die_area_um2=16367 core_area_um2=15819 cell_area_um2=5727 wire_length_um=2.5857e+05 power_mw=35.934 period_ns=1 setup_slack_ns=0.057643 hold_slack_ns=0.012538 timed_endpoints=36060 exceptions=16 excepted_endpoints=3108 max_delays_ns=6
   SIGNOFF PASS atu_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   T9, build/signoff_slice_full:
   figures: bench_cycles=9787 bench_translations_per_cycle=3.992 bench_translations_per_cycle_overflow=2.698 synth_cells=43653 die_area_um2=1.5624e+05 core_area_um2=1.5444e+05 cell_area_um2=8934.6 wire_length_um=6.6995e+05 power_mw=289.88 period_ns=1 setup_slack_ns=0.056744 hold_slack_ns=0.009761 timed_endpoints=40286 exceptions=16 excepted_endpoints=3704 max_delays_ns=6
   SIGNOFF PASS atu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, record

R1 is the release run of commit ``173a1cc``, made with the release bars
from a clean clone with an empty build folder; it rebuilt the layouts of
commit ``f01f504`` (the same DEF for both levels), and its whole runs compared
their figures with the record of P11 and T9 and passed. Its last lines are in
``release.rst``, section 1.

The mutant checks of the whole runs caught 30 of 30 and 19 of 20 control
mutants in the partition and 29 of 30 and 19 of 20 at the top.
The survivors are 102 in the partition and 2 and 91 at the top, each
discussed in section 5. The faults check of each whole run planted the
faults of section 6 again and passed (6 of 6 and 2 of 2).
