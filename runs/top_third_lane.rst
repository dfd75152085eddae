=====================================
Top on the third lane's views
=====================================

1. Run
======

The top is built from its netlist on the views of the third lane build
(lane third build record, sections 8 to 10) with the new power grid (top
power grid record), in the same build folder as that lane (``make
top-final``, eight threads, commit 47beb41). The spine's tree is padded to
the lane's mean flop arrival read from the routed lane's own database
(252.5 ps at SS and 175.0 ps at FF inside the lane). Figures are at SS
unless FF is named.

2. Tree step and global route
=============================

Placement took 15 minutes, the tree step 25 and global route 29. The
first route ended with no overflow.

=====================================  ================  ================
Item                                   Tree step         Global route
=====================================  ================  ================
setup WNS (TNS)                        +13.4 ps (0)      +41.4 ps (0)
hold WNS, worst corner                 +24.9 ps          +22.2 ps
lane taps, mean (spread)               --                234.5 to 238.7
                                                         (4.2)
insertion to the latest lane flop      --                576.6 ps
lane flops, mean                       488.2             489.1
spine flops, mean                      502.9             492.3
hold SRAMs' lead at FF                 --                43.8 to 45.7
spread over all sinks                  --                187.2 ps
=====================================  ================  ================

The hook's clock slew mend left four nets over 50 ps, each a branch that
feeds a lane or a hold SRAM and is left to the tree (73.4 ps at most,
``clk_branch_south``). The spread over all sinks, on the router's
estimate and the lane's views, takes in the lane's own flop spread of
98.5 ps at SS (lane third build record, section 8) and the SRAMs' lead;
flat timing over both levels measures it after extraction.

3. Open
=======

Detailed routing started from this global route (eight threads) and was in
its third pass at this stop, with 10,018 violations after its second; the
stage restarts from the global route's database. The lane's next build
(lane third build record, section 12) will change the lane's views, so
this top is not the top of record; it shows the new grid and the spine's
padding on the third lane's views through global route.
