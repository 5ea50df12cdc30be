cts-4: the clock tree without the tree builder's dummy loads
============================================================

route-5 kept 1,028 cells named ``clkload*`` in its final layout. They are the tree builder's dummy loads: buffers
and inverters whose input hangs on a leaf net and whose output drives nothing. The builder adds them to even out
the capacitance of its leaf clusters, so that the leaf buffers of one level see about the same load. Counted on
route-5's final database, and in the signoff command's per-instance power table of the workload run::

   dummy loads                       1,028 (372 BUFx4, 348 BUFx8, 308 inverters, 14 masters in all)
   area                              124.5 um2 (1.7% of the standard cell area)
   input capacitance                 1.11 pF on the clk leaf nets (kit's typical Liberty)
   their own power                   0.53 mW (internal power of a toggling input)
   charging their inputs             about 0.46 mW (1.11 pF x 0.7 V squared x 850 MHz)
   clock tree cells, all             4.85 mW (tree buffers, leaf-balance and macro-branch
                                     buffers, clock gates and dummy loads)

So the dummy loads drew about 1.0 mW, a fifth of the clock tree's cell power and 1.6% of the 63.1 mW that
sign-off reported for the workload.

Our own tree stage (flow/cts_post.tcl) balances the leaves again after the builder: registers that arrive
more than 12 ps before the 98th percentile go behind delay buffers of their own. The question was whether that
step still holds the plan's skew and macro lead once the builder's balancing loads are gone.

How it ran
----------

Variant ``nodummy`` started from route-5's placed database (3_place.odb, the same synthesis, floorplan and
placement) and ran the tree stage at four threads, with ``-dont_use_dummy_load`` added to the builder's options
and everything else as in route-5. ``make clock-report CLOCK_STAGE=4_cts`` then measured both trees on their
4_cts.odb with the placement estimate.

Results
-------

=============================================  ==============  ==============
                                               route-5 tree    nodummy
=============================================  ==============  ==============
dummy loads                                    1,028           0
leaf-balance delay buffers                     1,552           1,569
clk registers after the leaf balance (log)     482.8 to 515.1  479.3 to 510.4 ps
clk insertion, register mean                   504.8 ps        502.2 ps
clk skew at the registers                      32.3 ps         32.7 ps
cfg_clk skew                                   9.4 ps          10.8 ps
cfg_clk against clk                            -7.3 ps         -5.4 ps
macro lead                                     74.6 ps         72.0 ps
hold endpoints found at the tree               1,036           1,017
hold buffers inserted at the tree              1,014           1,003
worst setup, placement estimate                +5.1 ps         +8.2 ps
worst hold, placement estimate                 +8.8 ps         +9.0 ps
tree stage, minutes                            23.3 (14 thr.)  23.3 (4 thr.)
=============================================  ==============  ==============

The tree without dummy loads holds the plan: the skew moves by 0.4 ps, the macro lead stays inside the 60 to
100 ps band of scripts/clock_report.tcl and the cfg_clk registers stay within 20 ps of clk. The leaf balance
adds 17 delay buffers, and hold repair needs 11 fewer. The builder's options now carry
``-dont_use_dummy_load`` (flow/cts_pre.tcl, commit 112a51a), and the whole run route-6 builds its tree so.

Not checked here: the tree was not routed in this variant. Its routed figures are route-6's.
