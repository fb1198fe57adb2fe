.. ==========================================================================
.. rtl_freeze.rst : RTL freeze and final outlines
.. ==========================================================================

==========
RTL freeze
==========

1 Freeze
========

The RTL is frozen at commit ``c6119a3``. Both benches pass on it, with 99.7%
(partition) and 99.0% (top) of lines and 98.6% and 98.1% of branches covered
and 30 of 30 and 27 of 30 mutants caught, and both levels route to GDS from
it. A later RTL change needs a reason from a report, a review or a failing
test. The one open failing figure that may call for one was the sustained
throughput (3.750 translations per cycle against 3.96), and section 3 lists
the changes that followed.

2 Outlines
==========

The outlines that the utilization targets give are listed below. The core
is the row area, 1.08 um inside the die on every side.

==========  ====================  ====================  ==================
Level       Die (um)              Core (um)             Utilization
==========  ====================  ====================  ==================
atu_port    121.554 x 130.140     119.394 x 127.980     54.3% routed
atu_slice   551.502 x 275.670     549.342 x 273.510     52% target
==========  ====================  ====================  ==================

The top's die is wider than the planned 470 x 235 um because the partition
grew to 121.6 x 130.1 um at 16 decoders and the filter's own logic is
43,000 cells rather than the planned 16,000 (the four lanes' trackers and
per-way check logic).

3 Changes after the freeze
==========================

The RTL changed twice after the freeze, each time for a failing figure or a
review finding. The records are in ``top_signoff.rst``.

===========  ================================================  ==========================
Commit       Change                                            Reason
===========  ================================================  ==========================
``aa6c905``  Shared buffer of 15 entries, aging limit of 32     goal check: 3.750
             cycles, direct request on parking, shorter          translations per cycle
             snoop relay                                         against 3.96
``20306f8``  Writebacks go first on ``sf_req``                  review finding R3-1
===========  ================================================  ==========================

The larger buffer moved the outlines, which are now as below.

==========  ====================  ====================  ==================
Level       Die (um)              Core (um)             Utilization
==========  ====================  ====================  ==================
atu_port    123.714 x 132.300     121.554 x 130.140     54.6% routed
atu_slice   559.116 x 279.450     556.956 x 277.290     51.4% routed
==========  ====================  ====================  ==================

