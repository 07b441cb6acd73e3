r4a: the committed flow of f8c0978 through the tree and global route
====================================================================

This run took 8e02e4f (flow of f8c0978) from synthesis through placement,
the clock tree and the flow's global route on 8 threads. Placement and the
tree took 16 minutes. Global routing ran 30 rounds of rip-up at each of its
incremental steps, took 54 minutes and stopped with GRT-0116, so nothing
was routed in detail.

What the tools said
-------------------

Placement (``3_report_func``, ``3_report_shift``)::

   func slow setup_wns -4.836 setup_tns -7.091 hold_wns -0.701
   cells 51807 cell_area_um2 772187 free_row_area_um2 1497506 utilization_pct 51.6
   shift slow setup_wns 16.623 setup_tns 0.000 hold_wns -0.701

After the tree (``report_stage.tcl``, one corner a session)::

   4_cts func slow setup_wns -6.434 setup_tns -227.1 hold_wns 0.034
   clk_cap  5668 sinks  min 1.761  mean 2.050  max 2.261  skew 0.587
   clk_drn   207 sinks  min 2.218  mean 2.454  max 2.554  skew 0.336
   4_cts func fast setup_wns -5.080 hold_wns -0.013
   4_cts shift fast hold_wns -0.430 hold_tns -22.75
   4_cts shift slow hold_wns -0.234 hold_tns -8.72
   hold_cells 1486 hold_area_um2 24266 cell_area_um2 881309 hold_pct 2.75

Global route (``5_1_grt``)::

   Metal2          251432        161330           64.16%             0 /  1 /  1
   Metal3          375506        220980           58.85%             1 /  0 / 125
   Metal4          345907        144409           41.75%             1 /  1 / 104
   Metal5          481672        148627           30.86%             2 /  1 / 179
   Total          1454517        675346           46.43%             4 /  3 / 409

Diagnosis
---------

* The worst setup path, -6.434 ns, starts at ``scan_in[7]``, which the SDC
  timed against clk_cap, and ends on ``u_timebase.ts_sample[30]``, the
  first clk_ts register of chain 7 since the chain order of f8c0978. The
  nearest clk_cap to clk_ts edges are 1.667 ns apart.
* Every scan enable pin missed by up to 0.79 ns: the 8.333 ns bound on
  ``scan_en`` counted from an input delay referred to the clk_cap mean
  latency, so about 4.5 ns of the bound was gone at the port.
* The worst functional paths run from ``u_drain.drain_count`` into the
  enables of the copy clock gate's clones (-0.699 ns) and from
  ``u_allocator.grant_base_q`` into the crossbar (-0.315 ns).
* In shift, the register port inputs missed hold by 0.43 ns at fast: the
  flow repairs hold in func only, where those inputs are timed against
  clk_reg. A session with the shift SDC alone on this tree found 105
  endpoints and repaired them with 189 buffers (-0.430 to +0.030 ns).
* The overflowed gcells of the report have a capacity of 0 and lie over the
  four upright north banks and in the hub. Over a bank only Metal5 runs
  east-west (the macro blocks Metal1 to Metal4), and the supply via stacks
  from the bank's Metal4 pins to the TopMetal1 straps stand every 11.24 um
  along each strap column.

What changed after this run (a37ab11, 2fcf5d4)
---------------------------------------------

* ``scan_in[7]`` timed against clk_ts; ``scan_en`` given an input delay
  of 0 against the clk_cap edge, so its bound of one clk_cap period counts
  from the port.
* ``flow/shift_hold.tcl`` repairs hold with the shift SDC after the tree
  (stage ``4_2_shift_hold``, which becomes ``4_cts``).
* Global routing stops after ten rounds and leaves its overflow to the
  detailed router; every global route call in the stage allows congestion.
  Repair at global route is skipped.
