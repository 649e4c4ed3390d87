Global route with the fitted wire RC
====================================

Two runs judged the fitted wire RC, the block's electrical limits and the
stage margins (runs/rc_correlation.rst, flow/config.mk) at global route
before any detailed routing, both with 8 threads.
``build/try_rc`` ran the flow of commit 8a49d40 on the RTL before the
per-unit stage markers, to global route only.
``build/flow`` of a clean clone at commit ae365cb (then 3b8bc4b for the
repair round) is the clean rebuild, with the markers; its later stages are in
runs/route_fifth.rst.

The flow's own SDC leaves scan_en and test_mode free, so that the scan_en
tree is held to a 1 ns input budget against the core period.
Its worst slack after the tree is therefore on scan-enable pins (-0.523 ns at
rpc.fifo.g_word[2].word_data[19] in the rebuild), which the sign-off's
functional mode holds at 0 and its shift mode times at 50 ns.
With scan_en and test_mode at 0 the rebuild's tree stage read +0.084 ns of
setup and -0.014 ns of hold on the placement estimate.

============================================ ============ ============ ============
Figure                                       fourth pass  try_rc       rebuild
============================================ ============ ============ ============
Wire RC                                      platform     fitted       fitted
Electrical margins                           10%          40%          40%
Buffers from repair_design after placement   259          834          479
Setup endpoints before repair, global route  107          4            37
WNS before repair, global route (ns)         -0.612       -0.172       -0.876
WNS after repair, global route (ns)          +0.012       +0.107       -0.131
Hold buffers, global route                   480          31           66
Global route overflow                        0            0            0
Global route stage (min)                     21           8            9
============================================ ============ ============ ============

The worst endpoint of the rebuild at global route is
lanes[4].fit_lane.sum_zx[11], at the end of a sg13g2_xor2_1 that drives
163 fF on one long net to its flip-flop (2.08 ns of transition on a fresh
global route), the same shape as the fourth pass's worst path.
The marker copy now costs that path 0.54 ns of clock-to-output and one
buffer of 0.32 ns before the first gate, against 0.51 ns and three buffers of
0.88 ns on the fourth pass.
The setup repair at global route stopped at -0.131 ns with three endpoints,
all of this kind, so detailed routing went ahead, and the routed repair round
now splits every net over the block's transition limit of 1.5 ns on
extraction (commit 3b8bc4b), which selects that net.
