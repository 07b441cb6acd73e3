synth-depth: choosing the ingress depth
=======================================

The RTL of 676a2e8 was synthesized three times with ``make synth``, changing
only ``INGRESS_DEPTH`` in ``fca_pkg``. The counts are the flow's own count by
unit (``synth_units.txt``), with the mapper's buffers apart, since the floorplan
step removes them.

=============  =========  =========  =========
Unit           Depth 1    Depth 2    Depth 3
=============  =========  =========  =========
port_west      121        121        121
ingress (16)   5,494      7,338      11,405
timebase       286        286        286
allocator      6,573      8,593      11,413
crossbar       17,162     17,162     17,162
bank (8)       2,168      2,168      2,168
drain          1,348      1,326      1,361
regfile        1,489      1,474      1,497
reg_port       379        379        379
clocks         29         29         29
**logic**      35,050     38,877     45,822
buffers        3,495      3,988      4,596
=============  =========  =========  =========

Depth 1 comes nearest 31,000 but fails review case R3: one site failing on
every vector loses every other fail, because the loop from FIFO write to pop
takes two cycles. The bench run ``single_site`` shows no loss at depth 2. Of
the depths that pass R3, depth 2 is nearest, so ``INGRESS_DEPTH`` stays 2.

The design is 25% above the planned 31,000 cells at depth 2. The crossbar is
the largest unit: its eight 16-to-1 selects of 60 bits are mapped as
AND-OR trees of NAND2 and NAND3 cells (14,428 of its 17,162 cells) rather
than as multiplexer cells. The figure is reported as it is; nothing was
padded or cut to reach the plan.
