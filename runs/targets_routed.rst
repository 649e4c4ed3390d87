Own targets on the routed database
==================================

``make targets WORK_HOME=build/closure`` ran signoff/scripts/targets.tcl on
the routed database of runs/route_final.rst.
The first run failed its floorplan and scan item:

.. code-block:: text

   targets:   check_floorplan: FAIL 971 flops or latches are not scan flops

The 971 cells were the hold repair's delay cells (sg13g2_dlygate4sd*), which
flow/check_floorplan.tcl counted with the latches because both names start
with dl.
The check now counts only dlh and dll cells as latches, and the second run
passed every item.
The clock rows are reported for reference and judged by the sign-off's clocks
check:

.. code-block:: text

   Item                                                       Corner  Measured                                              Target                       
   ---------------------------------------------------------  ------  ----------------------------------------------------  ---------------------------  
   Utilization at the floorplan                               -       47.94%                                                48% within 1 point           
   Die height/width                                           -       1.300000 (1682.400 x 2187.120 um)                     exactly 1.3                  
   Floorplan and scan check                                   -       0 failures                                            no failure                   
   Clock tree clk                                             -       2258 buffers, 16 levels, 5568 sinks, widest net 8     built, no net over 32 sinks  
   Clock tree rpc_clk                                         -       267 buffers, 10 levels, 705 sinks, widest net 6       built, no net over 32 sinks  
   Insertion delay clk                                        slow    1.409 to 1.695 ns, mean 1.600, 5568 sinks, extracted  judged by signoff            
   Skew clk                                                   slow    0.287 ns                                              judged by signoff            
   Insertion delay rpc_clk                                    slow    0.921 to 1.021 ns, mean 0.974, 705 sinks, extracted   judged by signoff            
   Skew rpc_clk                                               slow    0.100 ns                                              judged by signoff            
   Insertion delay clk                                        typ     0.901 to 1.078 ns, mean 1.020, 5568 sinks, extracted  judged by signoff            
   Skew clk                                                   typ     0.177 ns                                              judged by signoff            
   Insertion delay rpc_clk                                    typ     0.593 to 0.656 ns, mean 0.626, 705 sinks, extracted   judged by signoff            
   Skew rpc_clk                                               typ     0.063 ns                                              judged by signoff            
   Insertion delay clk                                        fast    0.618 to 0.746 ns, mean 0.703, 5568 sinks, extracted  judged by signoff            
   Skew clk                                                   fast    0.128 ns                                              judged by signoff            
   Insertion delay rpc_clk                                    fast    0.402 to 0.446 ns, mean 0.426, 705 sinks, extracted   judged by signoff            
   Skew rpc_clk                                               fast    0.044 ns                                              judged by signoff            

All 375 selector leaves listed in runs/eco_leaves.txt have at most 6 sinks on the routed database.
